module alf_chroma_lane (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [9:0]      center,
  input  logic [5:0][9:0] pair_a,
  input  logic [5:0][9:0] pair_b,
  input  logic [5:0][7:0] coef,
  input  logic [5:0][1:0] clip_idx,
  input  logic            vb_row,
  input  logic            enable,
  input  logic [10:0]     cc_correction,
  output logic            out_valid,
  output logic [9:0]      result
);

  logic       filter_valid;
  logic [9:0] filtered;

  // the clipping indices of both components come from the coefficient registers, far from the lane
  alf_filter_sum #(
    .TAPS       (6),
    .LATE_INDEX (1'b1)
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

  // cross-component correction, zero when CC-ALF is off
  logic signed [11:0] corrected;

  assign corrected = $signed({2'b00, filtered}) + 12'($signed(cc_correction));

  always_ff @(posedge clk) begin
    if (corrected < 0) begin
      result <= 10'd0;
    end else if (corrected > 12'sd1023) begin
      result <= 10'd1023;
    end else begin
      result <= corrected[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= filter_valid;
    end
  end

endmodule
