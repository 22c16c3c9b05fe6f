module alf_classify (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [99:0][9:0] window,
  input  logic [1:0]       vb_mode,
  output logic             out_valid,
  output logic [4:0]       class_idx,
  output logic [1:0]       transpose
);

  // Sums of 32 Laplacians of at most 2046 fit in 16 bits. Differences of two sums are taken
  // modulo 2^17, where bit 16 is their sign.
  localparam int WIDTH = 17;
  localparam int FIRST_ROWS = 10;

  // corrections 0 and 1 form an extra row, the next ones fill the slots of the first tree and
  // the last ones wait for the second tree
  localparam int FIRST_SLOTS = 33 - FIRST_ROWS;
  localparam int LATE_CORRECTIONS = 30 - FIRST_SLOTS;

  localparam int VERTICAL = 0;
  localparam int HORIZONTAL = 1;
  localparam int DIAGONAL0 = 2;
  localparam int DIAGONAL1 = 3;

  // |2 * middle - first - second| as an increment bit and the magnitude in ones' complement, so
  // that the true magnitude is the returned value plus the increment. A 3:2 step and one carry
  // chain give 2 * middle - first - second - 1, where the free carry bit adds one of the two
  // ones of the inverted operands.
  function automatic logic [11:0] laplacian(logic [9:0] middle, logic [9:0] first, logic [9:0] second);
    logic [11:0] doubled;
    logic [11:0] first_inverted;
    logic [11:0] second_inverted;
    logic [11:0] sum;
    logic [11:0] carry;
    logic [11:0] difference;
    doubled = {1'b0, middle, 1'b0};
    first_inverted = ~{2'b00, first};
    second_inverted = ~{2'b00, second};
    sum = doubled ^ first_inverted ^ second_inverted;
    carry = {(doubled[10:0] & first_inverted[10:0]) | (doubled[10:0] & second_inverted[10:0])
             | (first_inverted[10:0] & second_inverted[10:0]), 1'b1};
    difference = sum + carry;
    return {~difference[11], difference[10:0] ^ {11{difference[11]}}};
  endfunction

  // Laplacians and first compression levels
  logic                                  group_enable [4];
  logic [3:0][31:0][WIDTH-1:0]           magnitude;
  logic [3:0][31:0]                      increment;
  logic [3:0][FIRST_ROWS-1:0][WIDTH-1:0] first_sums;
  logic [3:0][FIRST_ROWS-1:0][WIDTH-1:0] stage1_rows;
  logic [3:0][LATE_CORRECTIONS-1:0]      stage1_increment;
  logic                                  stage1_scaled;

  // the block next to a virtual boundary leaves out the two rows on the far side of it
  assign group_enable[0] = vb_mode != 2'd2;
  assign group_enable[1] = 1'b1;
  assign group_enable[2] = 1'b1;
  assign group_enable[3] = vb_mode != 2'd1;

  // positions of equal row and column parity in window rows and columns 1 to 8
  for (genvar position = 0; position < 32; position++) begin : site
    localparam int ROW = 1 + position / 4;
    localparam int COLUMN = 2 * (position % 4) + 2 - ROW % 2;
    localparam int CENTER = 10 * ROW + COLUMN;
    logic [3:0][11:0] value;

    assign value[VERTICAL] = laplacian(window[CENTER], window[CENTER-10], window[CENTER+10]);
    assign value[HORIZONTAL] = laplacian(window[CENTER], window[CENTER-1], window[CENTER+1]);
    assign value[DIAGONAL0] = laplacian(window[CENTER], window[CENTER-11], window[CENTER+11]);
    assign value[DIAGONAL1] = laplacian(window[CENTER], window[CENTER-9], window[CENTER+9]);

    for (genvar direction = 0; direction < 4; direction++) begin : masked
      assign magnitude[direction][position] = group_enable[position/8] ? WIDTH'(value[direction][10:0]) : '0;
      assign increment[direction][position] = group_enable[position/8] & value[direction][11];
    end
  end

  // The ones' complement corrections go into the free carry bits of the trees. Two of them form
  // an extra two-bit row, because the trees have one slot too few for 32 corrections.
  for (genvar direction = 0; direction < 4; direction++) begin : first_tree
    logic [32:0][WIDTH-1:0] rows;

    assign rows[31:0] = magnitude[direction];
    assign rows[32][1] = increment[direction][0] & increment[direction][1];
    assign rows[32][0] = increment[direction][0] ^ increment[direction][1];
    assign rows[32][WIDTH-1:2] = '0;

    alf_csa_tree #(
      .ROWS     (33),
      .WIDTH    (WIDTH),
      .OUT_ROWS (FIRST_ROWS)
    ) u_tree (
      .rows     (rows),
      .carry_in (increment[direction][2+:FIRST_SLOTS]),
      .sums     (first_sums[direction])
    );
  end

  always_ff @(posedge clk) begin
    for (int direction = 0; direction < 4; direction++) begin
      stage1_rows[direction] <= first_sums[direction];
      stage1_increment[direction] <= increment[direction][31-:LATE_CORRECTIONS];
    end
    stage1_scaled <= vb_mode == 2'd1 || vb_mode == 2'd2;
  end

  // direction sums and comparisons
  logic [3:0][1:0][WIDTH-1:0] pair;
  logic [3:0][15:0]           total;
  logic [1:0][WIDTH-1:0]      hv_difference_rows;
  logic [1:0][WIDTH-1:0]      d_difference_rows;
  logic [1:0][WIDTH-1:0]      hv_sum_rows;
  logic [WIDTH-1:0]           hv_difference;
  logic [WIDTH-1:0]           d_difference;
  logic [3:0][8:0]            digit_one;
  logic [3:0][8:0]            digit_two;
  logic [3:0][8:0]            digit_negative;
  logic [3:0][15:0]           stage2_total;
  logic [3:0][8:0]            stage2_one;
  logic [3:0][8:0]            stage2_two;
  logic [3:0][8:0]            stage2_negative;
  logic [16:0]                stage2_hv_sum;
  logic                       stage2_vertical_wins;
  logic                       stage2_diagonal0_wins;
  logic                       stage2_scaled;

  // every sum is Booth encoded, so that the encoders run beside the compares
  for (genvar direction = 0; direction < 4; direction++) begin : second_tree
    alf_csa_tree #(
      .ROWS     (FIRST_ROWS),
      .WIDTH    (WIDTH),
      .OUT_ROWS (2)
    ) u_tree (
      .rows     (stage1_rows[direction]),
      .carry_in ({1'b0, stage1_increment[direction]}),
      .sums     (pair[direction])
    );

    assign total[direction] = 16'(pair[direction][0] + pair[direction][1]);

    alf_booth_encode #(
      .MULTIPLIER_WIDTH (18)
    ) u_encode (
      .multiplier ({2'b00, total[direction]}),
      .one        (digit_one[direction]),
      .two        (digit_two[direction]),
      .negative   (digit_negative[direction])
    );
  end

  // sumH - sumV and sumD1 - sumD0 from the carry-save pairs, where the two slots add the 2 that
  // completes the inverted pair
  alf_csa_tree #(
    .ROWS     (4),
    .WIDTH    (WIDTH),
    .OUT_ROWS (2)
  ) u_hv_difference (
    .rows     ({~pair[VERTICAL][1], ~pair[VERTICAL][0], pair[HORIZONTAL][1], pair[HORIZONTAL][0]}),
    .carry_in (2'b11),
    .sums     (hv_difference_rows)
  );

  alf_csa_tree #(
    .ROWS     (4),
    .WIDTH    (WIDTH),
    .OUT_ROWS (2)
  ) u_d_difference (
    .rows     ({~pair[DIAGONAL0][1], ~pair[DIAGONAL0][0], pair[DIAGONAL1][1], pair[DIAGONAL1][0]}),
    .carry_in (2'b11),
    .sums     (d_difference_rows)
  );

  alf_csa_tree #(
    .ROWS     (4),
    .WIDTH    (WIDTH),
    .OUT_ROWS (2)
  ) u_hv_sum (
    .rows     ({pair[VERTICAL], pair[HORIZONTAL]}),
    .carry_in (2'b00),
    .sums     (hv_sum_rows)
  );

  assign hv_difference = hv_difference_rows[0] + hv_difference_rows[1];
  assign d_difference = d_difference_rows[0] + d_difference_rows[1];

  // The sums are kept in direction order and the ordering is left to the next stage, where
  // the comparison results come straight from registers.
  always_ff @(posedge clk) begin
    stage2_total <= total;
    stage2_one <= digit_one;
    stage2_two <= digit_two;
    stage2_negative <= digit_negative;
    stage2_hv_sum <= hv_sum_rows[0] + hv_sum_rows[1];
    stage2_vertical_wins <= hv_difference[WIDTH-1];
    stage2_diagonal0_wins <= d_difference[WIDTH-1];
    stage2_scaled <= stage1_scaled;
  end

  // main direction, strength, activity and class
  localparam int PRODUCT_WIDTH = 33;
  localparam int DIGITS = 9;

  // inversion offset of one product's Booth rows
  function automatic logic [PRODUCT_WIDTH-1:0] booth_offset();
    logic [PRODUCT_WIDTH-1:0] offset;
    offset = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      offset = offset + (PRODUCT_WIDTH'(1) << (17 + 2 * digit));
    end
    return offset;
  endfunction

  logic                                      same_order;
  logic [1:0][2*DIGITS:0][PRODUCT_WIDTH-1:0] compare_rows;
  logic [1:0][1:0][PRODUCT_WIDTH-1:0]        compare_sums;
  logic [1:0]                                compare_negative;
  logic                                      diagonal_main;
  logic [1:0]                                hv_strength;
  logic [1:0]                                d_strength;
  logic [9:0]                                activity_scaled;
  logic [3:0]                                activity;
  logic [2:0]                                average_variation;
  logic [4:0]                                hv_class;
  logic [4:0]                                d_class;

  // The diagonal direction is the main one when hv1 * d0 - d1 * hv0 is negative. With V, H, D0
  // and D1 for the direction sums, that difference is V * D1 - H * D0 when both comparisons
  // pick the first sum and V * D0 - H * D1 when only the first one does, or the negation of
  // these when the picks are swapped. Both are formed, and each is tested for being negative
  // and for being positive, so that the ordering only selects a result bit at the end.
  assign same_order = stage2_vertical_wins == stage2_diagonal0_wins;

  for (genvar order = 0; order < 2; order++) begin : compare
    localparam int VERTICAL_DIGITS = order == 0 ? DIAGONAL1 : DIAGONAL0;
    localparam int HORIZONTAL_DIGITS = order == 0 ? DIAGONAL0 : DIAGONAL1;
    logic [DIGITS-1:0][PRODUCT_WIDTH-1:0] vertical_rows;
    logic [DIGITS-1:0][PRODUCT_WIDTH-1:0] horizontal_rows;
    logic                                 vertical_increment;
    logic                                 horizontal_increment;
    logic [PRODUCT_WIDTH-1:0]             difference;
    logic                                 zero;

    alf_booth_rows #(
      .DIGITS             (DIGITS),
      .MULTIPLICAND_WIDTH (17),
      .WIDTH              (PRODUCT_WIDTH)
    ) u_vertical_product (
      .one           (stage2_one[VERTICAL_DIGITS]),
      .two           (stage2_two[VERTICAL_DIGITS]),
      .negative      (stage2_negative[VERTICAL_DIGITS]),
      .multiplicand  ({1'b0, stage2_total[VERTICAL]}),
      .negate        (1'b0),
      .rows          (vertical_rows),
      .top_increment (vertical_increment)
    );

    alf_booth_rows #(
      .DIGITS             (DIGITS),
      .MULTIPLICAND_WIDTH (17),
      .WIDTH              (PRODUCT_WIDTH)
    ) u_horizontal_product (
      .one           (stage2_one[HORIZONTAL_DIGITS]),
      .two           (stage2_two[HORIZONTAL_DIGITS]),
      .negative      (stage2_negative[HORIZONTAL_DIGITS]),
      .multiplicand  ({1'b0, stage2_total[HORIZONTAL]}),
      .negate        (1'b1),
      .rows          (horizontal_rows),
      .top_increment (horizontal_increment)
    );

    // the two top increments add at bit 16, below the lowest bit of the offsets
    assign compare_rows[order][2*DIGITS-1:0] = {horizontal_rows, vertical_rows};
    assign compare_rows[order][2*DIGITS] = -(booth_offset() << 1)
                                         | (PRODUCT_WIDTH'(vertical_increment & horizontal_increment) << 17)
                                         | (PRODUCT_WIDTH'(vertical_increment ^ horizontal_increment) << 16);

    alf_csa_tree #(
      .ROWS     (2 * DIGITS + 1),
      .WIDTH    (PRODUCT_WIDTH),
      .OUT_ROWS (2)
    ) u_tree (
      .rows     (compare_rows[order]),
      .carry_in ('0),
      .sums     (compare_sums[order])
    );

    // The pair adds up to zero when a 3:2 step with all ones gives rows without common bits, a
    // test that needs no carry chain.
    assign difference = compare_sums[order][0] + compare_sums[order][1];
    assign zero = ((compare_sums[order][0] ^ compare_sums[order][1])
                   ^ {compare_sums[order][0][PRODUCT_WIDTH-2:0] | compare_sums[order][1][PRODUCT_WIDTH-2:0], 1'b0}) == '0;
    assign compare_negative[order] = stage2_vertical_wins ? difference[PRODUCT_WIDTH-1]
                                                          : !difference[PRODUCT_WIDTH-1] && !zero;
  end

  assign diagonal_main = same_order ? compare_negative[0] : compare_negative[1];

  function automatic logic [1:0] strength(logic [15:0] high, logic [15:0] low);
    if (20'({high, 1'b0}) > 20'(low) * 20'd9) begin
      return 2'd2;
    end else if (17'(high) > {low, 1'b0}) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // strengths for either order, chosen by the registered comparisons
  assign hv_strength = stage2_vertical_wins ? strength(stage2_total[VERTICAL], stage2_total[HORIZONTAL])
                                            : strength(stage2_total[HORIZONTAL], stage2_total[VERTICAL]);
  assign d_strength = stage2_diagonal0_wins ? strength(stage2_total[DIAGONAL0], stage2_total[DIAGONAL1])
                                            : strength(stage2_total[DIAGONAL1], stage2_total[DIAGONAL0]);

  // (sumH + sumV) * 64 >> 14, or * 96 >> 14 next to a virtual boundary
  assign activity_scaled = stage2_scaled ? 10'((19'(stage2_hv_sum) * 19'd3) >> 9) : 10'(stage2_hv_sum >> 8);
  assign activity = (activity_scaled > 10'd15) ? 4'd15 : activity_scaled[3:0];

  always_comb begin
    case (activity)
      4'd0: average_variation = 3'd0;
      4'd1: average_variation = 3'd1;
      4'd2, 4'd3, 4'd4, 4'd5, 4'd6: average_variation = 3'd2;
      4'd15: average_variation = 3'd4;
      default: average_variation = 3'd3;
    endcase
  end

  // class for either main direction, chosen when the product comparison ends
  always_comb begin
    case (hv_strength)
      2'd1: hv_class = 5'(average_variation) + 5'd15;
      2'd2: hv_class = 5'(average_variation) + 5'd20;
      default: hv_class = 5'(average_variation);
    endcase
    case (d_strength)
      2'd1: d_class = 5'(average_variation) + 5'd5;
      2'd2: d_class = 5'(average_variation) + 5'd10;
      default: d_class = 5'(average_variation);
    endcase
  end

  // transposeTable[2 * dir1 + (dir2 >> 1)] depends on the two comparisons alone
  always_ff @(posedge clk) begin
    class_idx <= diagonal_main ? d_class : hv_class;
    transpose <= {~stage2_diagonal0_wins, ~stage2_vertical_wins};
  end

  // valid pipeline
  logic [1:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[0], in_valid};
      out_valid <= valid[1];
    end
  end

endmodule
