module alf_filter_sum #(
  parameter int TAPS       = 12,
  parameter bit LATE_INDEX = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [9:0]           center,
  input  logic [TAPS-1:0][9:0] pair_a,
  input  logic [TAPS-1:0][9:0] pair_b,
  input  logic [TAPS-1:0][7:0] coef,
  input  logic [TAPS-1:0][1:0] clip_idx,
  input  logic                 vb_row,
  input  logic                 enable,
  output logic                 out_valid,
  output logic [9:0]           filtered
);

  // The centre sample and the rounding offset are added into the tree as center << shift plus
  // 1 << (shift - 1), so that the shifted sum is already the filtered sample. Twelve products of
  // at most 128 * 2046 and 1023 << 10 fit in 23 bits signed.
  localparam int WIDTH = 23;
  localparam int DIGITS = 4;
  localparam int ROWS = TAPS * (DIGITS + 1) + 2;

  // limits of clipping indices 1 to 3, index 0 never clips a 10-bit difference
  localparam logic signed [11:0] LIMIT [4] = '{12'sd0, 12'sd128, 12'sd32, 12'sd8};

  // inversion offset of the Booth rows
  function automatic logic [WIDTH-1:0] booth_offset();
    logic [WIDTH-1:0] offset;
    offset = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      offset = offset + (WIDTH'(1) << (12 + 2 * digit));
    end
    return WIDTH'(TAPS) * offset;
  endfunction

  // The clip decisions compare the sample with bounds around the centre rather than testing the
  // difference, so that they run beside the subtraction and the pair sum starts earlier.
  function automatic logic signed [11:0] clipped_difference(logic [9:0] sample, logic [9:0] centre, logic [1:0] index,
                                                           logic signed [11:0] upper, logic signed [11:0] lower);
    logic signed [11:0] value;
    value = $signed({2'b00, sample});
    if (index != 2'd0 && value > upper) begin
      return LIMIT[index];
    end else if (index != 2'd0 && value < lower) begin
      return -LIMIT[index];
    end
    return value - $signed({2'b00, centre});
  endfunction

  // The same clipping with every bound compared first, for a clipping index that arrives late.
  function automatic logic signed [11:0] late_clipped_difference(logic [9:0] sample, logic [9:0] centre, logic [1:0] index,
                                                                logic [3:0][11:0] upper, logic [3:0][11:0] lower);
    logic signed [11:0] value;
    logic [3:0]         above;
    logic [3:0]         below;
    value = $signed({2'b00, sample});
    above[0] = 1'b0;
    below[0] = 1'b0;
    for (int k = 1; k < 4; k++) begin
      above[k] = value > $signed(upper[k]);
      below[k] = value < $signed(lower[k]);
    end
    if (above[index]) begin
      return LIMIT[index];
    end else if (below[index]) begin
      return -LIMIT[index];
    end
    return value - $signed({2'b00, centre});
  endfunction

  // clipped pair sums
  logic signed [3:0][11:0]     upper;
  logic signed [3:0][11:0]     lower;
  logic [TAPS-1:0][11:0]       stage1_pair_sum;
  logic [TAPS-1:0][DIGITS-1:0] stage1_one;
  logic [TAPS-1:0][DIGITS-1:0] stage1_two;
  logic [TAPS-1:0][DIGITS-1:0] stage1_negative;
  logic [9:0]                  stage1_center;
  logic                        stage1_vb_row;

  for (genvar index = 0; index < 4; index++) begin : bound
    assign upper[index] = $signed({2'b00, center}) + LIMIT[index];
    assign lower[index] = $signed({2'b00, center}) - LIMIT[index];
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : pair
    logic signed [11:0] clipped_a;
    logic signed [11:0] clipped_b;
    logic [7:0]         tap_coef;
    logic [DIGITS-1:0]  one;
    logic [DIGITS-1:0]  two;
    logic [DIGITS-1:0]  negative;

    if (LATE_INDEX) begin : late
      assign clipped_a = late_clipped_difference(pair_a[tap], center, clip_idx[tap], upper, lower);
      assign clipped_b = late_clipped_difference(pair_b[tap], center, clip_idx[tap], upper, lower);
    end else begin : early
      logic signed [11:0] tap_upper;
      logic signed [11:0] tap_lower;

      assign tap_upper = upper[clip_idx[tap]];
      assign tap_lower = lower[clip_idx[tap]];
      assign clipped_a = clipped_difference(pair_a[tap], center, clip_idx[tap], tap_upper, tap_lower);
      assign clipped_b = clipped_difference(pair_b[tap], center, clip_idx[tap], tap_upper, tap_lower);
    end

    // a disabled filter gets zero coefficients, which return the centre sample
    assign tap_coef = enable ? coef[tap] : 8'd0;

    // the coefficient holds still for a block, so its Booth digits are ready before the register
    alf_booth_encode #(
      .MULTIPLIER_WIDTH (8)
    ) u_encode (
      .multiplier (tap_coef),
      .one        (one),
      .two        (two),
      .negative   (negative)
    );

    always_ff @(posedge clk) begin
      stage1_pair_sum[tap] <= clipped_a + clipped_b;
      stage1_one[tap] <= one;
      stage1_two[tap] <= two;
      stage1_negative[tap] <= negative;
    end
  end

  always_ff @(posedge clk) begin
    stage1_center <= center;
    stage1_vb_row <= vb_row;
  end

  // Booth rows and the first four 3:2 levels
  function automatic int rows_after_levels(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Synthesis merges the Booth digit registers of the two luma lanes, which share their
  // coefficients, and the wires to both lanes take much of stage 2. The compression therefore
  // ends in stage 3, and the final addition is in stage 4.
  localparam int STAGE2_ROWS = rows_after_levels(4);

  logic [ROWS-1:0][WIDTH-1:0]        product_rows;
  logic [STAGE2_ROWS-1:0][WIDTH-1:0] stage2_sums;
  logic [STAGE2_ROWS-1:0][WIDTH-1:0] stage2_rows;
  logic                              stage2_vb_row;

  // Rows of equal weight sit next to each other, so that the 3:2 steps add aligned rows.
  for (genvar tap = 0; tap < TAPS; tap++) begin : product
    logic [DIGITS-1:0][WIDTH-1:0] rows;
    logic                         top_increment;

    alf_booth_rows #(
      .DIGITS             (DIGITS),
      .MULTIPLICAND_WIDTH (12),
      .WIDTH              (WIDTH)
    ) u_booth (
      .one           (stage1_one[tap]),
      .two           (stage1_two[tap]),
      .negative      (stage1_negative[tap]),
      .multiplicand  (stage1_pair_sum[tap]),
      .negate        (1'b0),
      .rows          (rows),
      .top_increment (top_increment)
    );

    for (genvar digit = 0; digit < DIGITS; digit++) begin : digit_row
      assign product_rows[TAPS*digit+tap] = rows[digit];
    end
    assign product_rows[TAPS*DIGITS+tap] = WIDTH'(top_increment) << (2 * DIGITS - 2);
  end

  // centre with rounding, and the Booth offset
  assign product_rows[ROWS-2] = stage1_vb_row ? WIDTH'({stage1_center, 1'b1, 9'd0})
                                              : WIDTH'({stage1_center, 1'b1, 6'd0});
  assign product_rows[ROWS-1] = -booth_offset();

  alf_csa_tree #(
    .ROWS     (ROWS),
    .WIDTH    (WIDTH),
    .OUT_ROWS (STAGE2_ROWS)
  ) u_stage2_tree (
    .rows     (product_rows),
    .carry_in ('0),
    .sums     (stage2_sums)
  );

  always_ff @(posedge clk) begin
    stage2_rows <= stage2_sums;
    stage2_vb_row <= stage1_vb_row;
  end

  // rest of the compression
  logic [1:0][WIDTH-1:0] stage3_sums;
  logic                  low_carry;
  logic [1:0][15:0]      stage3_rows;
  logic                  stage3_carry;
  logic                  stage3_vb_row;

  alf_csa_tree #(
    .ROWS     (STAGE2_ROWS),
    .WIDTH    (WIDTH),
    .OUT_ROWS (2)
  ) u_stage3_tree (
    .rows     (stage2_rows),
    .carry_in ('0),
    .sums     (stage3_sums)
  );

  // bits 6 to 0 are shifted out, so only their carry into bit 7 is kept
  assign low_carry = 1'((8'(stage3_sums[0][6:0]) + 8'(stage3_sums[1][6:0])) >> 7);

  always_ff @(posedge clk) begin
    stage3_rows[0] <= stage3_sums[0][WIDTH-1:7];
    stage3_rows[1] <= stage3_sums[1][WIDTH-1:7];
    stage3_carry <= low_carry;
    stage3_vb_row <= stage2_vb_row;
  end

  // final addition, shift and clip
  logic [8:0]         low_byte;
  logic [7:0]         high_byte;
  logic [7:0]         high_byte_plus;
  logic [15:0]        scaled;
  logic signed [15:0] shifted;

  // This stage runs over long wires towards the output, so the upper byte of the sum is formed
  // for both carries out of the lower byte and picked by that carry, which keeps the carry
  // chain to eight bits. The second sum takes its carry in through an extra low bit, so that
  // synthesis does not build it as an increment of the first.
  assign low_byte = 9'(stage3_rows[0][7:0]) + 9'(stage3_rows[1][7:0]) + 9'(stage3_carry);
  assign high_byte = stage3_rows[0][15:8] + stage3_rows[1][15:8];
  assign high_byte_plus = 8'(({stage3_rows[0][15:8], 1'b1} + {stage3_rows[1][15:8], 1'b1}) >> 1);
  assign scaled = {low_byte[8] ? high_byte_plus : high_byte, low_byte[7:0]};
  assign shifted = stage3_vb_row ? 16'($signed(scaled[15:3])) : $signed(scaled);

  always_ff @(posedge clk) begin
    if (shifted < 0) begin
      filtered <= 10'd0;
    end else if (shifted > 16'sd1023) begin
      filtered <= 10'd1023;
    end else begin
      filtered <= shifted[9:0];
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
