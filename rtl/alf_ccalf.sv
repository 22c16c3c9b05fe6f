module alf_ccalf (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [9:0]      center,
  input  logic [6:0][9:0] taps,
  input  logic [6:0][3:0] codes,
  input  logic            enable,
  output logic            out_valid,
  output logic [10:0]     correction
);

  // Seven shifted differences of at most 1023 << 6 and the rounding offset fit in 20 bits signed.
  localparam int WIDTH = 20;

  // differences, signed by the coefficient
  logic [6:0][10:0] stage1_difference;
  logic [6:0][2:0]  stage1_shift;

  for (genvar tap = 0; tap < 7; tap++) begin : difference
    always_ff @(posedge clk) begin
      if (codes[tap][3]) begin
        stage1_difference[tap] <= {1'b0, center} - {1'b0, taps[tap]};
      end else begin
        stage1_difference[tap] <= {1'b0, taps[tap]} - {1'b0, center};
      end
      // a disabled filter gets zero codes, which give a zero correction
      stage1_shift[tap] <= enable ? codes[tap][2:0] : 3'd0;
    end
  end

  // power-of-two terms and compression
  logic [7:0][WIDTH-1:0] terms;
  logic [1:0][WIDTH-1:0] stage2_sums;
  logic [1:0][WIDTH-1:0] stage2_rows;

  // code m gives 0 for m = 0 and 1 << (m - 1) otherwise
  for (genvar tap = 0; tap < 7; tap++) begin : term
    logic signed [WIDTH-1:0] extended;

    assign extended = WIDTH'($signed(stage1_difference[tap]));
    assign terms[tap] = (stage1_shift[tap] == 3'd0) ? '0 : extended << (stage1_shift[tap] - 3'd1);
  end

  // rounding offset
  assign terms[7] = WIDTH'(64);

  alf_csa_tree #(
    .ROWS     (8),
    .WIDTH    (WIDTH),
    .OUT_ROWS (2)
  ) u_tree (
    .rows     (terms),
    .carry_in ('0),
    .sums     (stage2_sums)
  );

  always_ff @(posedge clk) begin
    stage2_rows <= stage2_sums;
  end

  // final addition and scaling
  logic signed [12:0] stage3_scaled;

  always_ff @(posedge clk) begin
    stage3_scaled <= 13'((stage2_rows[0] + stage2_rows[1]) >> 7);
  end

  // clip to 10 bits signed
  always_ff @(posedge clk) begin
    if (stage3_scaled < -13'sd512) begin
      correction <= -11'sd512;
    end else if (stage3_scaled > 13'sd511) begin
      correction <= 11'sd511;
    end else begin
      correction <= 11'(stage3_scaled);
    end
  end

  // valid pipeline
  logic [2:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[1:0], in_valid};
      out_valid <= valid[2];
    end
  end

endmodule
