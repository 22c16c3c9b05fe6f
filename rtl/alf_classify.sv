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
  localparam int FIRST_ROWS = 8;

  localparam int VERTICAL = 0;
  localparam int HORIZONTAL = 1;
  localparam int DIAGONAL0 = 2;
  localparam int DIAGONAL1 = 3;

  // |2 * middle - first - second|
  // The 3:2 row over 2 * middle + 1, ~first and ~second gives the Laplacian less one. One prefix
  // network gives both that sum and the sum with a carry in of one, so the magnitude is either the
  // second sum or the inverted first one, and no correction is left over for the trees.
  function automatic logic [10:0] laplacian(logic [9:0] middle, logic [9:0] first, logic [9:0] second);
    logic [11:0] doubled;
    logic [11:0] first_inverted;
    logic [11:0] second_inverted;
    logic [11:0] row_sum;
    logic [11:0] row_carry;
    logic [11:0] bit_propagate;
    logic [11:0] group_propagate;
    logic [11:0] group_generate;
    logic [10:0] below;
    logic [11:0] difference;
    doubled = {1'b0, middle, 1'b1};
    first_inverted = ~{2'b00, first};
    second_inverted = ~{2'b00, second};
    row_sum = doubled ^ first_inverted ^ second_inverted;
    row_carry = {(doubled[10:0] & first_inverted[10:0])
               | (doubled[10:0] & second_inverted[10:0])
               | (first_inverted[10:0] & second_inverted[10:0]), 1'b0};
    bit_propagate = row_sum ^ row_carry;
    group_propagate = bit_propagate;
    group_generate = row_sum & row_carry;

    for (int span = 1; span < 12; span = span * 2) begin
      for (int index = 0; index < 12; index++) begin
        if ((index / span) % 2 == 1) begin
          group_generate[index] = group_generate[index]
                                | (group_propagate[index] & group_generate[(index / span) * span - 1]);
          group_propagate[index] = group_propagate[index] & group_propagate[(index / span) * span - 1];
        end
      end
    end

    below = bit_propagate[10:0] ^ {group_generate[9:0], 1'b0};
    difference = bit_propagate ^ {group_generate[10:0] | group_propagate[10:0], 1'b1};
    return difference[11] ? ~below : difference[10:0];
  endfunction

  // Four rows to two in three gate levels, because the pair sums run beside the first carries.
  // The two free lowest bits of the carry rows take the ones of an inverted pair.
  function automatic logic [1:0][WIDTH-1:0] compress(logic [3:0][WIDTH-1:0] rows, logic [1:0] ones);
    logic [WIDTH-2:0] first_sum;
    logic [WIDTH-1:0] first_carry;
    logic [WIDTH-1:0] carry;
    first_sum = rows[0][WIDTH-2:0] ^ rows[1][WIDTH-2:0] ^ rows[2][WIDTH-2:0];
    first_carry = {(rows[0][WIDTH-2:0] & rows[1][WIDTH-2:0])
                 | (rows[0][WIDTH-2:0] & rows[2][WIDTH-2:0])
                 | (rows[1][WIDTH-2:0] & rows[2][WIDTH-2:0]), ones[0]};
    carry = {(first_sum & rows[3][WIDTH-2:0])
           | (first_sum & first_carry[WIDTH-2:0])
           | (rows[3][WIDTH-2:0] & first_carry[WIDTH-2:0]), ones[1]};
    return {carry, ((rows[0] ^ rows[1]) ^ (rows[2] ^ rows[3])) ^ first_carry};
  endfunction

  // Laplacians and first two compression levels
  logic                                  group_enable [4];
  logic [3:0][31:0][WIDTH-1:0]           magnitude;
  logic [3:0][FIRST_ROWS-1:0][WIDTH-1:0] first_rows;
  logic [3:0][FIRST_ROWS-1:0][WIDTH-1:0] stage1_rows;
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
    logic [3:0][10:0] value;

    assign value[VERTICAL] = laplacian(window[CENTER], window[CENTER-10], window[CENTER+10]);
    assign value[HORIZONTAL] = laplacian(window[CENTER], window[CENTER-1], window[CENTER+1]);
    assign value[DIAGONAL0] = laplacian(window[CENTER], window[CENTER-11], window[CENTER+11]);
    assign value[DIAGONAL1] = laplacian(window[CENTER], window[CENTER-9], window[CENTER+9]);

    for (genvar direction = 0; direction < 4; direction++) begin : masked
      assign magnitude[direction][position] = group_enable[position/8] ? WIDTH'(value[direction]) : '0;
    end
  end

  for (genvar direction = 0; direction < 4; direction++) begin : first_levels
    logic [15:0][WIDTH-1:0] sixteen;

    for (genvar group = 0; group < 8; group++) begin : to_sixteen
      assign sixteen[2*group+:2] = compress(magnitude[direction][4*group+:4], 2'b00);
    end

    for (genvar group = 0; group < 4; group++) begin : to_eight
      assign first_rows[direction][2*group+:2] = compress(sixteen[4*group+:4], 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    stage1_rows <= first_rows;
    stage1_scaled <= vb_mode == 2'd1 || vb_mode == 2'd2;
  end

  // direction sums, comparisons and ordering
  logic [3:0][1:0][WIDTH-1:0] pair;
  logic [3:0][15:0]           total;
  logic [1:0][WIDTH-1:0]      hv_difference_rows;
  logic [1:0][WIDTH-1:0]      d_difference_rows;
  logic [1:0][WIDTH-1:0]      hv_sum_rows;
  logic [WIDTH-1:0]           hv_difference;
  logic [WIDTH-1:0]           d_difference;
  logic                       vertical_wins;
  logic                       diagonal0_wins;
  logic [3:0][8:0]            digit_one;
  logic [3:0][8:0]            digit_two;
  logic [3:0][8:0]            digit_negative;
  logic [15:0]                stage2_hv_high;
  logic [15:0]                stage2_hv_low;
  logic [15:0]                stage2_d_high;
  logic [15:0]                stage2_d_low;
  logic [8:0]                 stage2_hv_low_one;
  logic [8:0]                 stage2_hv_low_two;
  logic [8:0]                 stage2_hv_low_negative;
  logic [8:0]                 stage2_d_low_one;
  logic [8:0]                 stage2_d_low_two;
  logic [8:0]                 stage2_d_low_negative;
  logic [16:0]                stage2_hv_sum;
  logic                       stage2_vertical_wins;
  logic                       stage2_diagonal0_wins;
  logic                       stage2_scaled;

  // every sum is Booth encoded before the ordering, so that the encoders run beside the compares
  for (genvar direction = 0; direction < 4; direction++) begin : second_tree
    logic [3:0][WIDTH-1:0] four;

    for (genvar group = 0; group < 2; group++) begin : to_four
      assign four[2*group+:2] = compress(stage1_rows[direction][4*group+:4], 2'b00);
    end

    assign pair[direction] = compress(four, 2'b00);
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

  // sumH - sumV and sumD1 - sumD0 from the carry-save pairs, where the two ones complete the
  // inverted pair
  assign hv_difference_rows = compress({~pair[VERTICAL][1], ~pair[VERTICAL][0],
                                        pair[HORIZONTAL][1], pair[HORIZONTAL][0]}, 2'b11);
  assign d_difference_rows = compress({~pair[DIAGONAL0][1], ~pair[DIAGONAL0][0],
                                       pair[DIAGONAL1][1], pair[DIAGONAL1][0]}, 2'b11);
  assign hv_sum_rows = compress({pair[VERTICAL], pair[HORIZONTAL]}, 2'b00);

  assign hv_difference = hv_difference_rows[0] + hv_difference_rows[1];
  assign d_difference = d_difference_rows[0] + d_difference_rows[1];
  assign vertical_wins = hv_difference[WIDTH-1];
  assign diagonal0_wins = d_difference[WIDTH-1];

  always_ff @(posedge clk) begin
    if (vertical_wins) begin
      stage2_hv_high <= total[VERTICAL];
      stage2_hv_low <= total[HORIZONTAL];
      stage2_hv_low_one <= digit_one[HORIZONTAL];
      stage2_hv_low_two <= digit_two[HORIZONTAL];
      stage2_hv_low_negative <= digit_negative[HORIZONTAL];
    end else begin
      stage2_hv_high <= total[HORIZONTAL];
      stage2_hv_low <= total[VERTICAL];
      stage2_hv_low_one <= digit_one[VERTICAL];
      stage2_hv_low_two <= digit_two[VERTICAL];
      stage2_hv_low_negative <= digit_negative[VERTICAL];
    end
    if (diagonal0_wins) begin
      stage2_d_high <= total[DIAGONAL0];
      stage2_d_low <= total[DIAGONAL1];
      stage2_d_low_one <= digit_one[DIAGONAL1];
      stage2_d_low_two <= digit_two[DIAGONAL1];
      stage2_d_low_negative <= digit_negative[DIAGONAL1];
    end else begin
      stage2_d_high <= total[DIAGONAL1];
      stage2_d_low <= total[DIAGONAL0];
      stage2_d_low_one <= digit_one[DIAGONAL0];
      stage2_d_low_two <= digit_two[DIAGONAL0];
      stage2_d_low_negative <= digit_negative[DIAGONAL0];
    end
    stage2_hv_sum <= hv_sum_rows[0] + hv_sum_rows[1];
    stage2_vertical_wins <= vertical_wins;
    stage2_diagonal0_wins <= diagonal0_wins;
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

  logic [DIGITS-1:0][PRODUCT_WIDTH-1:0]      hv_product_rows;
  logic [DIGITS-1:0][PRODUCT_WIDTH-1:0]      d_product_rows;
  logic                                      hv_product_increment;
  logic                                      d_product_increment;
  logic [2*DIGITS:0][PRODUCT_WIDTH-1:0]      compare_rows;
  logic [1:0][PRODUCT_WIDTH-1:0]             compare_sums;
  logic [PRODUCT_WIDTH-1:0]                  compare_difference;
  logic                                      diagonal_main;
  logic [1:0]                                hv_strength;
  logic [1:0]                                d_strength;
  logic [9:0]                                activity_scaled;
  logic [3:0]                                activity;
  logic [2:0]                                average_variation;
  logic [4:0]                                hv_class;
  logic [4:0]                                d_class;

  alf_booth_rows #(
    .DIGITS             (DIGITS),
    .MULTIPLICAND_WIDTH (17),
    .WIDTH              (PRODUCT_WIDTH)
  ) u_hv_product (
    .one           (stage2_d_low_one),
    .two           (stage2_d_low_two),
    .negative      (stage2_d_low_negative),
    .multiplicand  ({1'b0, stage2_hv_high}),
    .negate        (1'b0),
    .rows          (hv_product_rows),
    .top_increment (hv_product_increment)
  );

  alf_booth_rows #(
    .DIGITS             (DIGITS),
    .MULTIPLICAND_WIDTH (17),
    .WIDTH              (PRODUCT_WIDTH)
  ) u_d_product (
    .one           (stage2_hv_low_one),
    .two           (stage2_hv_low_two),
    .negative      (stage2_hv_low_negative),
    .multiplicand  ({1'b0, stage2_d_high}),
    .negate        (1'b1),
    .rows          (d_product_rows),
    .top_increment (d_product_increment)
  );

  // The diagonal direction is the main one when hv1 * d0 - d1 * hv0 is negative. The two top
  // increments add at bit 16, below the lowest bit of the offsets.
  assign compare_rows[2*DIGITS-1:0] = {d_product_rows, hv_product_rows};
  assign compare_rows[2*DIGITS] = -(booth_offset() << 1)
                                | (PRODUCT_WIDTH'(hv_product_increment & d_product_increment) << 17)
                                | (PRODUCT_WIDTH'(hv_product_increment ^ d_product_increment) << 16);

  alf_csa_tree #(
    .ROWS     (2 * DIGITS + 1),
    .WIDTH    (PRODUCT_WIDTH),
    .OUT_ROWS (2)
  ) u_compare (
    .rows     (compare_rows),
    .carry_in ('0),
    .sums     (compare_sums)
  );

  assign compare_difference = compare_sums[0] + compare_sums[1];
  assign diagonal_main = compare_difference[PRODUCT_WIDTH-1];

  function automatic logic [1:0] strength(logic [15:0] high, logic [15:0] low);
    if (20'({high, 1'b0}) > 20'(low) * 20'd9) begin
      return 2'd2;
    end else if (17'(high) > {low, 1'b0}) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  assign hv_strength = strength(stage2_hv_high, stage2_hv_low);
  assign d_strength = strength(stage2_d_high, stage2_d_low);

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

  // The class is chosen after the register, because the register then sits beside the product
  // comparison and the wire to the coefficient address goes into the next cycle.
  logic       stage3_diagonal_main;
  logic [4:0] stage3_hv_class;
  logic [4:0] stage3_d_class;

  always_ff @(posedge clk) begin
    stage3_diagonal_main <= diagonal_main;
    stage3_hv_class <= hv_class;
    stage3_d_class <= d_class;
  end

  assign class_idx = stage3_diagonal_main ? stage3_d_class : stage3_hv_class;

  // transposeTable[2 * dir1 + (dir2 >> 1)] depends on the two comparisons alone
  always_ff @(posedge clk) begin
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
