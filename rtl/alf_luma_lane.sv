module alf_luma_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [9:0]       center,
  input  logic [11:0][9:0] pair_a,
  input  logic [11:0][9:0] pair_b,
  input  logic [11:0][7:0] coef,
  input  logic [11:0][1:0] clip_idx,
  input  logic             vb_row,
  input  logic             enable,
  output logic             out_valid,
  output logic [9:0]       result
);

  logic       filter_valid;
  logic [9:0] filtered;

  alf_filter_sum #(
    .TAPS (12)
  ) u_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .center    (center),
    .pair_a    (pair_a),
    .pair_b    (pair_b),
    .coef      (coef),
    .clip_idx  (clip_idx),
    .vb_row    (vb_row),
    .enable    (enable),
    .out_valid (filter_valid),
    .filtered  (filtered)
  );

  // luma has no correction to add, so its last stage only aligns it with the chroma lane
  always_ff @(posedge clk) begin
    result <= filtered;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= filter_valid;
    end
  end

endmodule
