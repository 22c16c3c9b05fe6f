module alf_window
  import alf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                lane_clk,

  input  logic                                start,
  input  window_t                             start_window,
  /* verilator lint_off UNUSEDSIGNAL */
  input  window_t [7:0]                       start_copies,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0][2:0][BLOCK_BITS-1:0]     window_context,
  input  logic [2:0][BLOCK_BITS-1:0]          extra_rows,
  output logic                                context_advance,

  output logic                                block_valid,
  output logic                                block_coef_bank,
  output logic [4:0]                          block_luma_set,
  output logic [2:0]                          block_cb_alt,
  output logic [2:0]                          block_cr_alt,
  output logic [2:0]                          block_cc_cb,
  output logic [2:0]                          block_cc_cr,
  output logic [1:0]                          class_vb_mode,
  output logic [99:0][SAMPLE_BITS-1:0]        class_window,

  output logic                                tap_valid,
  output logic [2:0]                          tap_step,
  output logic [31:0]                         tap_side,
  output logic [1:0][SAMPLE_BITS-1:0]         luma_center,
  output logic [1:0][11:0][SAMPLE_BITS-1:0]   luma_pair_a,
  output logic [1:0][11:0][SAMPLE_BITS-1:0]   luma_pair_b,
  output logic                                luma_vb_row,
  output logic                                luma_enable,
  output logic [SAMPLE_BITS-1:0]              chroma_center,
  output logic [5:0][SAMPLE_BITS-1:0]         chroma_pair_a,
  output logic [5:0][SAMPLE_BITS-1:0]         chroma_pair_b,
  output logic                                chroma_vb_row,
  output logic                                chroma_is_cr,
  output logic                                chroma_enable,
  output logic [7:0][SAMPLE_BITS-1:0]         cc_taps,
  output logic                                cc_enable
);

  typedef logic [SAMPLE_BITS-1:0] sample_t;

  // column offset and row offset selector (0, r1, r2, r3) of each luma tap
  function automatic int luma_dx(input int tap);
    case (tap)
      1: return 1;
      3: return -1;
      4: return 2;
      5: return 1;
      7: return -1;
      8: return -2;
      9: return 3;
      10: return 2;
      11: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int luma_dy(input int tap);
    case (tap)
      0: return 3;
      1, 2, 3: return 2;
      4, 5, 6, 7, 8: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int chroma_dx(input int tap);
    case (tap)
      1: return 1;
      3: return -1;
      4: return 2;
      5: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int chroma_dy(input int tap);
    case (tap)
      0: return 2;
      1, 2, 3: return 1;
      default: return 0;
    endcase
  endfunction

  // cc-alf taps: row selector 0 is the centre row, 1 is m1, 2 is p1, 3 is p2
  function automatic int cc_dx(input int tap);
    case (tap)
      1, 3: return -1;
      2, 5: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int cc_dy(input int tap);
    case (tap)
      0: return 1;
      3, 4, 5: return 2;
      6: return 3;
      default: return 0;
    endcase
  endfunction

  // row offsets next to the virtual boundary; boundary case 0 is none, 1 above the block, 2 below it
  function automatic int luma_offset(input int row, input int which, input int boundary);
    int distance;
    case (boundary)
      1: distance = row;
      2: distance = 3 - row;
      default: distance = 3;
    endcase
    if (distance == 0) begin
      return 0;
    end else if (distance == 1) begin
      return (which == 0) ? 0 : 1;
    end else if (distance == 2) begin
      return (which == 3) ? 2 : which;
    end
    return which;
  endfunction

  function automatic int chroma_offset(input int row, input int which, input int boundary);
    if ((boundary == 1 && row == 0) || (boundary == 2 && row == 1)) begin
      return 0;
    end else if (boundary != 0) begin
      return (which == 0) ? 0 : 1;
    end
    return which;
  endfunction

  // cc-alf rows m1, p1, p2 for chroma row 0 or 1 of the block
  function automatic int cc_offset(input int row, input int which, input int boundary);
    if (boundary == 1 && row == 0) begin
      return 0;
    end else if (boundary == 2 && row == 1 && which == 3) begin
      return 1;
    end
    case (which)
      1: return -1;
      2: return 1;
      3: return 2;
      default: return 0;
    endcase
  endfunction

  // the boundary cases and sample rows in which band d of a step reads window row r
  function automatic logic [11:0] luma_cases(input int d, input int r);
    logic [11:0] cases;
    cases = '0;
    for (int boundary = 0; boundary < 3; boundary++) begin
      for (int i = 0; i < 4; i++) begin
        int row;
        if (d < 3) begin
          row = 3 + i - luma_offset(i, 3 - d, boundary);
        end else begin
          row = 3 + i + luma_offset(i, d - 3, boundary);
        end
        cases[4*boundary + i] = row == r;
      end
    end
    return cases;
  endfunction

  function automatic logic [5:0] chroma_cases(input int d, input int r);
    logic [5:0] cases;
    cases = '0;
    for (int boundary = 0; boundary < 3; boundary++) begin
      for (int qi = 0; qi < 2; qi++) begin
        int row;
        if (d < 2) begin
          row = 2 + qi - chroma_offset(qi, 2 - d, boundary);
        end else begin
          row = 2 + qi + chroma_offset(qi, d - 2, boundary);
        end
        cases[2*boundary + qi] = row == r;
      end
    end
    return cases;
  endfunction

  function automatic logic [5:0] cc_cases(input int d, input int r);
    logic [5:0] cases;
    cases = '0;
    for (int boundary = 0; boundary < 3; boundary++) begin
      for (int qi = 0; qi < 2; qi++) begin
        cases[2*boundary + qi] = 3 + 2*qi + cc_offset(qi, d, boundary) == r;
      end
    end
    return cases;
  endfunction

  // one sample out of a column of rows, by a one-hot row select
  function automatic sample_t select_row(input logic [11:0] select, input logic [12*SAMPLE_BITS-1:0] rows);
    sample_t sample;
    sample = '0;
    for (int r = 0; r < 12; r++) begin
      sample = sample | ({SAMPLE_BITS{select[r]}} & rows[SAMPLE_BITS*r +: SAMPLE_BITS]);
    end
    return sample;
  endfunction

  // raw samples around the window column: luma rows 1 to 10 of the context by 12 columns,
  // 6 by 6 per chroma component
  sample_t [9:0][11:0]     raw_luma;
  sample_t [1:0][5:0][5:0] raw_chroma;

  for (genvar p = 0; p < 3; p++) begin : g_raw_row
    for (genvar g = 0; g < 3; g++) begin : g_raw_column
      /* verilator lint_off UNUSEDSIGNAL */
      logic [BLOCK_BITS-1:0] block;
      /* verilator lint_on UNUSEDSIGNAL */

      if (p == 1) begin : g_extra
        assign block = start_copies[5 + g].extra ? extra_rows[g] : window_context[p][g];
      end else begin : g_context
        assign block = window_context[p][g];
      end

      for (genvar r = 0; r < 4; r++) begin : g_luma_row
        if (4*p + r >= 1 && 4*p + r <= 10) begin : g_used
          for (genvar c = 0; c < 4; c++) begin : g_luma_column
            assign raw_luma[4*p + r - 1][4*g + c] = block[SAMPLE_BITS*(4*r + c) +: SAMPLE_BITS];
          end
        end
      end

      for (genvar r = 0; r < 2; r++) begin : g_chroma_row
        for (genvar c = 0; c < 2; c++) begin : g_chroma_column
          assign raw_chroma[0][2*p + r][2*g + c] = block[CB_BASE + SAMPLE_BITS*(2*r + c) +: SAMPLE_BITS];
          assign raw_chroma[1][2*p + r][2*g + c] = block[CR_BASE + SAMPLE_BITS*(2*r + c) +: SAMPLE_BITS];
        end
      end
    end
  end

  // padding: rows first, then columns, which keeps the corner rule on the row it reads.
  // A window of the last tile column reads its rows one column group to the right, and always
  // pads its right columns. The three luma row bands, the two chroma components and the three
  // extra blocks each take their selects from their own copy of the start window.
  sample_t [9:0][11:0]     luma_rows;
  sample_t [9:0][11:0]     luma_shifted;
  sample_t [9:0][9:0]      luma_window;
  sample_t [1:0][5:0][5:0] chroma_rows;
  sample_t [1:0][5:0][5:0] chroma_shifted;
  sample_t [1:0][5:0][5:0] chroma_window;

  for (genvar wr = 0; wr < 10; wr++) begin : g_luma_window_row
    localparam int COPY = (wr < 3) ? 0 : (wr > 6) ? 2 : 1;

    logic pad_left;
    logic pad_right;

    if (wr < 3) begin : g_top
      assign luma_rows[wr] = start_copies[COPY].pad_top ? raw_luma[3] : raw_luma[wr];
      assign pad_left = start_copies[COPY].pad_left || start_copies[COPY].corner_top_left;
      assign pad_right = start_copies[COPY].pad_right;
    end else if (wr > 6) begin : g_bottom
      assign luma_rows[wr] = start_copies[COPY].pad_bottom ? raw_luma[6] : raw_luma[wr];
      assign pad_left = start_copies[COPY].pad_left;
      assign pad_right = start_copies[COPY].pad_right || start_copies[COPY].corner_bottom_right;
    end else begin : g_middle
      assign luma_rows[wr] = raw_luma[wr];
      assign pad_left = start_copies[COPY].pad_left;
      assign pad_right = start_copies[COPY].pad_right;
    end

    assign luma_shifted[wr] = start_copies[COPY].right_edge ? {luma_rows[wr][11:8], luma_rows[wr][11:4]} : luma_rows[wr];

    for (genvar wx = 0; wx < 10; wx++) begin : g_column
      if (wx < 3) begin : g_left
        assign luma_window[wr][wx] = pad_left ? luma_shifted[wr][4] : luma_shifted[wr][1 + wx];
      end else if (wx > 6) begin : g_right
        assign luma_window[wr][wx] = pad_right ? luma_shifted[wr][7] : luma_shifted[wr][1 + wx];
      end else begin : g_middle
        assign luma_window[wr][wx] = luma_shifted[wr][1 + wx];
      end
    end
  end

  for (genvar component = 0; component < 2; component++) begin : g_chroma_window
    localparam int COPY = 3 + component;

    for (genvar wr = 0; wr < 6; wr++) begin : g_row
      logic pad_left;
      logic pad_right;

      if (wr < 2) begin : g_top
        assign chroma_rows[component][wr] = start_copies[COPY].pad_top ? raw_chroma[component][2] : raw_chroma[component][wr];
        assign pad_left = start_copies[COPY].pad_left || start_copies[COPY].corner_top_left;
        assign pad_right = start_copies[COPY].pad_right;
      end else if (wr > 3) begin : g_bottom
        assign chroma_rows[component][wr] = start_copies[COPY].pad_bottom ? raw_chroma[component][3] : raw_chroma[component][wr];
        assign pad_left = start_copies[COPY].pad_left;
        assign pad_right = start_copies[COPY].pad_right || start_copies[COPY].corner_bottom_right;
      end else begin : g_middle
        assign chroma_rows[component][wr] = raw_chroma[component][wr];
        assign pad_left = start_copies[COPY].pad_left;
        assign pad_right = start_copies[COPY].pad_right;
      end

      assign chroma_shifted[component][wr] = start_copies[COPY].right_edge
                                             ? {chroma_rows[component][wr][5:4], chroma_rows[component][wr][5:2]}
                                             : chroma_rows[component][wr];

      for (genvar wx = 0; wx < 6; wx++) begin : g_column
        if (wx < 2) begin : g_left
          assign chroma_window[component][wr][wx] = pad_left ? chroma_shifted[component][wr][2]
                                                             : chroma_shifted[component][wr][wx];
        end else if (wx > 3) begin : g_right
          assign chroma_window[component][wr][wx] = pad_right ? chroma_shifted[component][wr][3]
                                                              : chroma_shifted[component][wr][wx];
        end else begin : g_middle
          assign chroma_window[component][wr][wx] = chroma_shifted[component][wr][wx];
        end
      end
    end
  end

  assign context_advance = start && start_window.advance_after;

  // Two window banks: the classifier reads the window from its load, the lanes from a copy
  // taken when they start. The lanes of one block end as those of the next one start, so the
  // copy never changes under them.
  logic                    window_clk;
  logic                    lane_window_clk;
  sample_t [9:0][9:0]      new_luma;
  sample_t [1:0][5:0][5:0] new_chroma;
  sample_t [9:0][9:0]      lane_luma;
  sample_t [1:0][5:0][5:0] lane_chroma;
  logic [3:0]              lane_delay;

  alf_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  alf_clock_gate u_lane_window_gate (
    .clk         (clk),
    .enable      (lane_delay[3] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_window_clk)
  );

  always_ff @(posedge window_clk) begin
    new_luma <= luma_window;
    new_chroma <= chroma_window;
  end

  always_ff @(posedge lane_window_clk) begin
    lane_luma <= new_luma;
    lane_chroma <= new_chroma;
  end

  assign class_window = new_luma;

  // block control, from the window load onwards
  window_t block_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      block_window <= start_window;
    end
  end

  assign block_coef_bank = block_window.bank;
  assign block_luma_set = block_window.side[SIDE_LUMA_SET +: 5];
  assign block_cb_alt = block_window.side[SIDE_CB_ALT +: 3];
  assign block_cr_alt = block_window.side[SIDE_CR_ALT +: 3];
  assign block_cc_cb = block_window.side[SIDE_CC_CB +: 3];
  assign block_cc_cr = block_window.side[SIDE_CC_CR +: 3];
  assign class_vb_mode = {block_window.boundary_above, block_window.boundary_below};

  // lane steps: the window is read from four edges after its load for eight edges
  logic        lane_active;
  logic [2:0]  lane_step;
  logic [2:0]  lane_step_next;
  /* verilator lint_off UNUSEDSIGNAL */
  window_t     lane_window;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    if (!rst_n || lane_delay[3]) begin
      lane_step_next = 3'd0;
    end else if (lane_active) begin
      lane_step_next = lane_step + 3'd1;
    end else begin
      lane_step_next = lane_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_delay <= 4'd0;
      lane_active <= 1'b0;
    end else begin
      lane_delay <= {lane_delay[2:0], start};
      if (lane_delay[3]) begin
        lane_active <= 1'b1;
      end else if (lane_active) begin
        lane_active <= lane_step != 3'd7;
      end
    end
    lane_step <= lane_step_next;
  end

  always_ff @(posedge clk) begin
    if (lane_delay[3]) begin
      lane_window <= block_window;
    end
  end

  // Each step reads rows chosen by the step's sample row and the boundary case: seven luma rows
  // shared by both lanes, five chroma rows and the four cc-alf rows. A step then only picks
  // its columns. Rows are chosen with one-hot selects, so that rows equal in several cases
  // share one input. Every select is decoded from the next step and boundary case and comes
  // from its own flop, one for each band and row and one column select for each group of taps.
  // The flops are kept, because synthesis would otherwise merge the equal copies.
  logic        boundary_above_next;
  logic        boundary_below_next;
  logic [2:0]  boundary_hit;
  logic [11:0] luma_step_case;
  logic [5:0]  chroma_step_case;

  assign boundary_above_next = lane_delay[3] ? block_window.boundary_above : lane_window.boundary_above;
  assign boundary_below_next = lane_delay[3] ? block_window.boundary_below : lane_window.boundary_below;

  assign boundary_hit[1] = boundary_above_next;
  assign boundary_hit[2] = boundary_below_next && !boundary_above_next;
  assign boundary_hit[0] = !boundary_hit[1] && !boundary_hit[2];

  for (genvar boundary = 0; boundary < 3; boundary++) begin : g_step_case
    for (genvar i = 0; i < 4; i++) begin : g_luma
      assign luma_step_case[4*boundary + i] = boundary_hit[boundary] && lane_step_next[2:1] == 2'(i);
    end
    for (genvar qi = 0; qi < 2; qi++) begin : g_chroma
      assign chroma_step_case[2*boundary + qi] = boundary_hit[boundary] && lane_step_next[2] == 1'(qi);
    end
  end

  // Column selects: luma by band group, chroma by tap pair, cc-alf alone. A luma tap that
  // equals a tap of the other lane or pair reads the same band, so it keeps the same select and
  // the two registers still merge.
  logic [2:0] luma_column_odd;
  logic [1:0] chroma_column_odd;
  logic       cc_column_odd;

  for (genvar group = 0; group < 3; group++) begin : g_luma_column_select
    logic column_odd;

    (* keep *)
    always_ff @(posedge clk) begin
      column_odd <= lane_step_next[0];
    end

    assign luma_column_odd[group] = column_odd;
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_chroma_column_select
    logic column_odd;

    (* keep *)
    always_ff @(posedge clk) begin
      column_odd <= lane_step_next[1];
    end

    assign chroma_column_odd[pair] = column_odd;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    cc_column_odd <= lane_step_next[1];
  end

  // vb rows
  logic luma_vb_row_next;
  logic chroma_vb_row_next;
  logic step_luma_vb_row;
  logic step_chroma_vb_row;

  assign luma_vb_row_next = (boundary_hit[1] && lane_step_next[2:1] == 2'd0) || (boundary_hit[2] && lane_step_next[2:1] == 2'd3);
  assign chroma_vb_row_next = (boundary_hit[1] && !lane_step_next[2]) || (boundary_hit[2] && lane_step_next[2]);

  always_ff @(posedge clk) begin
    step_luma_vb_row <= luma_vb_row_next;
    step_chroma_vb_row <= chroma_vb_row_next;
  end

  sample_t [6:0][9:0] luma_band;
  sample_t [4:0][5:0] chroma_band;
  sample_t [3:0][9:0] cc_band;

  for (genvar d = 0; d < 7; d++) begin : g_luma_band
    logic [11:0] select;

    for (genvar r = 0; r < 12; r++) begin : g_select
      if (r < 10) begin : g_row
        localparam logic [11:0] CASES = luma_cases(d, r);

        if (CASES != '0) begin : g_used
          logic row_select;

          (* keep *)
          always_ff @(posedge clk) begin
            row_select <= |(CASES & luma_step_case);
          end

          assign select[r] = row_select;
        end else begin : g_unused
          assign select[r] = 1'b0;
        end
      end else begin : g_none
        assign select[r] = 1'b0;
      end
    end

    for (genvar x = 0; x < 10; x++) begin : g_column
      logic [12*SAMPLE_BITS-1:0] rows;

      for (genvar r = 0; r < 12; r++) begin : g_row
        if (r < 10) begin : g_sample
          assign rows[SAMPLE_BITS*r +: SAMPLE_BITS] = lane_luma[r][x];
        end else begin : g_none
          assign rows[SAMPLE_BITS*r +: SAMPLE_BITS] = '0;
        end
      end

      assign luma_band[d][x] = select_row(select, rows);
    end
  end

  for (genvar d = 0; d < 4; d++) begin : g_cc_band
    logic [11:0] select;

    for (genvar r = 0; r < 12; r++) begin : g_select
      if (r < 10) begin : g_row
        localparam logic [5:0] CASES = cc_cases(d, r);

        if (CASES != '0) begin : g_used
          logic row_select;

          (* keep *)
          always_ff @(posedge clk) begin
            row_select <= |(CASES & chroma_step_case);
          end

          assign select[r] = row_select;
        end else begin : g_unused
          assign select[r] = 1'b0;
        end
      end else begin : g_none
        assign select[r] = 1'b0;
      end
    end

    for (genvar x = 0; x < 10; x++) begin : g_column
      logic [12*SAMPLE_BITS-1:0] rows;

      for (genvar r = 0; r < 12; r++) begin : g_row
        if (r < 10) begin : g_sample
          assign rows[SAMPLE_BITS*r +: SAMPLE_BITS] = lane_luma[r][x];
        end else begin : g_none
          assign rows[SAMPLE_BITS*r +: SAMPLE_BITS] = '0;
        end
      end

      assign cc_band[d][x] = select_row(select, rows);
    end
  end

  // chroma rows 0 to 5 are Cb and 6 to 11 Cr; Cb runs on even steps
  for (genvar d = 0; d < 5; d++) begin : g_chroma_band
    logic [11:0] select;

    for (genvar component = 0; component < 2; component++) begin : g_component
      for (genvar r = 0; r < 6; r++) begin : g_select
        localparam logic [5:0] CASES = chroma_cases(d, r);

        if (CASES != '0) begin : g_used
          logic row_select;

          (* keep *)
          always_ff @(posedge clk) begin
            row_select <= |(CASES & chroma_step_case) && lane_step_next[0] == 1'(component);
          end

          assign select[6*component + r] = row_select;
        end else begin : g_unused
          assign select[6*component + r] = 1'b0;
        end
      end
    end

    for (genvar x = 0; x < 6; x++) begin : g_column
      logic [12*SAMPLE_BITS-1:0] rows;

      for (genvar component = 0; component < 2; component++) begin : g_component
        for (genvar r = 0; r < 6; r++) begin : g_row
          assign rows[SAMPLE_BITS*(6*component + r) +: SAMPLE_BITS] = lane_chroma[component][r][x];
        end
      end

      assign chroma_band[d][x] = select_row(select, rows);
    end
  end

  // columns of the step: luma column 2 * step[0] + lane, chroma and cc-alf column step[1]
  sample_t [1:0]        step_luma_center;
  sample_t [1:0][11:0]  step_luma_a;
  sample_t [1:0][11:0]  step_luma_b;
  sample_t              step_chroma_center;
  sample_t [5:0]        step_chroma_a;
  sample_t [5:0]        step_chroma_b;
  sample_t [7:0]        step_cc;

  // band group 0 is bands 0 to 2, 1 the centre band, 2 bands 4 to 6
  for (genvar lane = 0; lane < 2; lane++) begin : g_luma_lane
    assign step_luma_center[lane] = luma_column_odd[1] ? luma_band[3][5 + lane] : luma_band[3][3 + lane];

    for (genvar t = 0; t < 12; t++) begin : g_tap
      localparam int DX = luma_dx(t);
      localparam int DY = luma_dy(t);
      localparam int A_GROUP = (DY == 0) ? 1 : 2;
      localparam int B_GROUP = (DY == 0) ? 1 : 0;

      assign step_luma_a[lane][t] = luma_column_odd[A_GROUP] ? luma_band[3 + DY][5 + lane + DX] : luma_band[3 + DY][3 + lane + DX];
      assign step_luma_b[lane][t] = luma_column_odd[B_GROUP] ? luma_band[3 - DY][5 + lane - DX] : luma_band[3 - DY][3 + lane - DX];
    end
  end

  assign step_chroma_center = chroma_column_odd[0] ? chroma_band[2][3] : chroma_band[2][2];

  for (genvar t = 0; t < 6; t++) begin : g_chroma_tap
    localparam int DX = chroma_dx(t);
    localparam int DY = chroma_dy(t);

    assign step_chroma_a[t] = chroma_column_odd[0] ? chroma_band[2 + DY][3 + DX] : chroma_band[2 + DY][2 + DX];
    assign step_chroma_b[t] = chroma_column_odd[1] ? chroma_band[2 - DY][3 - DX] : chroma_band[2 - DY][2 - DX];
  end

  assign step_cc[0] = cc_column_odd ? cc_band[0][5] : cc_band[0][3];

  for (genvar t = 0; t < 7; t++) begin : g_cc_tap
    localparam int DX = cc_dx(t);
    localparam int DY = cc_dy(t);

    assign step_cc[t + 1] = cc_column_odd ? cc_band[DY][5 + DX] : cc_band[DY][3 + DX];
  end

  // lane input registers
  logic luma_on;
  logic cb_on;
  logic cr_on;
  logic cc_cb_on;
  logic cc_cr_on;

  assign luma_on = lane_window.side[SIDE_LUMA_ENABLE] && lane_window.side[SIDE_LUMA_SET +: 5] <= 5'd22;
  assign cb_on = lane_window.side[SIDE_CB_ENABLE];
  assign cr_on = lane_window.side[SIDE_CR_ENABLE];
  assign cc_cb_on = lane_window.side[SIDE_CC_CB +: 3] != 3'd0 && lane_window.side[SIDE_CC_CB +: 3] <= 3'd4;
  assign cc_cr_on = lane_window.side[SIDE_CC_CR +: 3] != 3'd0 && lane_window.side[SIDE_CC_CR +: 3] <= 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= lane_active;
    end
  end

  always_ff @(posedge lane_clk) begin
    tap_step <= lane_step;
    tap_side <= lane_window.side;
    luma_center <= step_luma_center;
    luma_pair_a <= step_luma_a;
    luma_pair_b <= step_luma_b;
    luma_vb_row <= step_luma_vb_row;
    luma_enable <= luma_on;
    chroma_center <= step_chroma_center;
    chroma_pair_a <= step_chroma_a;
    chroma_pair_b <= step_chroma_b;
    chroma_vb_row <= step_chroma_vb_row;
    chroma_is_cr <= lane_step[0];
    chroma_enable <= lane_step[0] ? cr_on : cb_on;
    cc_taps <= step_cc;
    cc_enable <= lane_step[0] ? cc_cr_on : cc_cb_on;
  end

endmodule
