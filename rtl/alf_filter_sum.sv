module alf_filter_sum #(
  parameter int TAPS = 12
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
  localparam int STAGE_ROWS = 4;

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

  // three operands in one 3:2 step and one carry chain, the carry input in the free bit
  function automatic logic [11:0] add_three(logic [11:0] first, logic [11:0] second, logic [11:0] third,
                                       logic carry_in);
    logic [11:0] sum;
    logic [11:0] carry;
    sum = first ^ second ^ third;
    carry = {(first[10:0] & second[10:0]) | (first[10:0] & third[10:0]) | (second[10:0] & third[10:0]),
             carry_in};
    return sum + carry;
  endfunction

  function automatic logic negative_sum(logic [11:0] first, logic [11:0] second, logic [11:0] third);
    return 1'(add_three(first, second, third, 1'b0) >> 11);
  endfunction

  // clipped pair sums
  logic [11:0]                 center_inverted;
  logic [TAPS-1:0][11:0]       stage1_pair_sum;
  logic [TAPS-1:0][DIGITS-1:0] stage1_one;
  logic [TAPS-1:0][DIGITS-1:0] stage1_two;
  logic [TAPS-1:0][DIGITS-1:0] stage1_negative;
  logic [9:0]                  stage1_center;
  logic                        stage1_vb_row;

  assign center_inverted = ~{2'b00, center};

  // Every pair sum the clip decisions can select is formed beside them, and each sum or
  // decision takes one 3:2 step and one carry chain, so that only a multiplexer follows them.
  // With the inverted center, sample - center - limit - 1 >= 0 means the sample clips high and
  // sample - center + limit < 0 that it clips low.
  for (genvar tap = 0; tap < TAPS; tap++) begin : pair
    logic [11:0]        sample_a;
    logic [11:0]        sample_b;
    logic [11:0]        limit;
    logic [11:0]        plus_a;
    logic [11:0]        minus_a;
    logic [11:0]        plus_b;
    logic [11:0]        minus_b;
    logic               clip;
    logic               high_a;
    logic               low_a;
    logic               high_b;
    logic               low_b;
    logic [11:0]        pair_sum;
    logic [7:0]         tap_coef;
    logic [DIGITS-1:0]  one;
    logic [DIGITS-1:0]  two;
    logic [DIGITS-1:0]  negative;

    assign sample_a = {2'b00, pair_a[tap]};
    assign sample_b = {2'b00, pair_b[tap]};
    assign limit = LIMIT[clip_idx[tap]];
    assign clip = clip_idx[tap] != 2'd0;

    assign plus_a = add_three(sample_a, center_inverted, limit, 1'b1);
    assign minus_a = add_three(sample_a, center_inverted, -limit, 1'b1);
    assign plus_b = add_three(sample_b, center_inverted, limit, 1'b1);
    assign minus_b = add_three(sample_b, center_inverted, -limit, 1'b1);
    assign high_a = clip && !negative_sum(sample_a, center_inverted, -limit);
    assign low_a = clip && plus_a[11];
    assign high_b = clip && !negative_sum(sample_b, center_inverted, -limit);
    assign low_b = clip && plus_b[11];

    always_comb begin
      if (high_a && high_b) begin
        pair_sum = limit << 1;
      end else if (low_a && low_b) begin
        pair_sum = -(limit << 1);
      end else if ((high_a && low_b) || (low_a && high_b)) begin
        pair_sum = '0;
      end else if (high_a) begin
        pair_sum = plus_b;
      end else if (low_a) begin
        pair_sum = minus_b;
      end else if (high_b) begin
        pair_sum = plus_a;
      end else if (low_b) begin
        pair_sum = minus_a;
      end else begin
        pair_sum = add_three(sample_a, sample_b, ~{1'b0, center, 1'b0}, 1'b1);
      end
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
      stage1_pair_sum[tap] <= pair_sum;
      stage1_one[tap] <= one;
      stage1_two[tap] <= two;
      stage1_negative[tap] <= negative;
    end
  end

  always_ff @(posedge clk) begin
    stage1_center <= center;
    stage1_vb_row <= vb_row;
  end

  // Booth rows and most of the compression
  logic [ROWS-1:0][WIDTH-1:0]       product_rows;
  logic [STAGE_ROWS-1:0][WIDTH-1:0] stage2_sums;
  logic [STAGE_ROWS-1:0][WIDTH-1:0] stage2_rows;
  logic                             stage2_vb_row;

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
    .OUT_ROWS (STAGE_ROWS)
  ) u_stage2_tree (
    .rows     (product_rows),
    .carry_in ('0),
    .sums     (stage2_sums)
  );

  always_ff @(posedge clk) begin
    stage2_rows <= stage2_sums;
    stage2_vb_row <= stage1_vb_row;
  end

  // last compression and the low part of the final addition
  localparam int LOW_WIDTH = 11;
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  logic [1:0][WIDTH-1:0]      stage3_sums;
  logic [LOW_WIDTH:0]         low_sum;
  logic [LOW_WIDTH-8:0]       stage3_low;
  logic                       stage3_carry;
  logic [1:0][HIGH_WIDTH-1:0] stage3_high;
  logic                       stage3_vb_row;

  alf_csa_tree #(
    .ROWS     (STAGE_ROWS),
    .WIDTH    (WIDTH),
    .OUT_ROWS (2)
  ) u_stage3_tree (
    .rows     (stage2_rows),
    .carry_in ('0),
    .sums     (stage3_sums)
  );

  assign low_sum = stage3_sums[0][LOW_WIDTH-1:0] + stage3_sums[1][LOW_WIDTH-1:0];

  // the upper bits are added in the next stage, so that neither stage holds the whole carry chain
  always_ff @(posedge clk) begin
    stage3_low <= low_sum[LOW_WIDTH-1:7];
    stage3_carry <= low_sum[LOW_WIDTH];
    stage3_high[0] <= stage3_sums[0][WIDTH-1:LOW_WIDTH];
    stage3_high[1] <= stage3_sums[1][WIDTH-1:LOW_WIDTH];
    stage3_vb_row <= stage2_vb_row;
  end

  // high part of the final addition, shift and clip
  logic [HIGH_WIDTH-1:0] high_sum;
  logic [15:0]           scaled;
  logic signed [15:0]    shifted;

  assign high_sum = stage3_high[0] + stage3_high[1] + HIGH_WIDTH'(stage3_carry);
  assign scaled = {high_sum, stage3_low};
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
