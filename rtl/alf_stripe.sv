module alf_stripe
  import alf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         in_valid,
  input  logic [BEAT_BITS-1:0]         in_data,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]                   cfg_width8_m1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]                   cfg_height8_m1,
  input  logic [1:0]                   cfg_ctu_size,
  input  logic [29:0]                  cfg_virtual_columns,
  input  logic [29:0]                  cfg_virtual_rows,
  input  logic                         run,
  input  logic                         bank_for_picture,
  output logic                         picture_start,
  output logic [1:0]                   bank_inflight,
  output logic                         rule_break,
  output logic [2:0]                   drops,

  input  logic                         lane_clk,
  output logic                         engine_busy,

  output logic                         block_valid,
  output logic                         block_coef_bank,
  output logic [4:0]                   block_luma_set,
  output logic [2:0]                   block_cb_alt,
  output logic [2:0]                   block_cr_alt,
  output logic [2:0]                   block_cc_cb,
  output logic [2:0]                   block_cc_cr,
  output logic [1:0]                   class_vb_mode,
  output logic [99:0][SAMPLE_BITS-1:0] class_window,

  output logic                         tap_valid,
  output logic [2:0]                   tap_step,
  output logic [31:0]                  tap_side,
  output logic [1:0][SAMPLE_BITS-1:0]  luma_center,
  output logic [1:0][11:0][SAMPLE_BITS-1:0] luma_pair_a,
  output logic [1:0][11:0][SAMPLE_BITS-1:0] luma_pair_b,
  output logic                         luma_vb_row,
  output logic                         luma_enable,
  output logic [SAMPLE_BITS-1:0]       chroma_center,
  output logic [5:0][SAMPLE_BITS-1:0]  chroma_pair_a,
  output logic [5:0][SAMPLE_BITS-1:0]  chroma_pair_b,
  output logic                         chroma_vb_row,
  output logic                         chroma_is_cr,
  output logic                         chroma_enable,
  output logic [7:0][SAMPLE_BITS-1:0]  cc_taps,
  output logic                         cc_enable
);

  // picture geometry, latched at each picture start
  logic       picture_open;
  logic [1:0] ctu_code;
  logic [9:0] last_column;
  logic [7:0] last_ctu_row;
  logic [4:0] bottom_beats_m1;
  logic       bottom_full;
  logic       picture_bank;

  // virtual boundaries in units of 8 luma samples, each with a flag for a field that takes effect
  logic [2:0]      virtual_column_on;
  logic [2:0][8:0] virtual_column;
  logic [2:0]      virtual_row_on;
  logic [2:0][9:0] virtual_row;

  logic [1:0] new_ctu_code;
  logic [7:0] new_last_ctu_row;
  logic [3:0] new_row_rest;
  logic       new_bottom_full;

  assign new_ctu_code = cfg_ctu_size[1] ? 2'd2 : cfg_ctu_size;

  always_comb begin
    case (new_ctu_code)
      2'd0: begin
        new_last_ctu_row = cfg_height8_m1[9:2];
        new_row_rest = {2'd0, cfg_height8_m1[1:0]};
        new_bottom_full = &cfg_height8_m1[1:0];
      end
      2'd1: begin
        new_last_ctu_row = {1'b0, cfg_height8_m1[9:3]};
        new_row_rest = {1'b0, cfg_height8_m1[2:0]};
        new_bottom_full = &cfg_height8_m1[2:0];
      end
      default: begin
        new_last_ctu_row = {2'd0, cfg_height8_m1[9:4]};
        new_row_rest = cfg_height8_m1[3:0];
        new_bottom_full = &cfg_height8_m1[3:0];
      end
    endcase
  end

  // Stream position of the next beat. The registers hold the position of the previous beat
  // while the advance past it is pending, so that in_valid, which arrives late, only sets the
  // pending flag and selects the start values.
  logic [9:0] saved_column;
  logic [4:0] saved_beat;
  logic [7:0] saved_ctu_row;
  logic [1:0] saved_slot;
  logic       saved_open;
  logic       advance;
  logic [4:0] saved_column_beats_m1;
  logic       saved_bottom_row;
  logic       column_advance;
  logic       saved_last_column;

  logic [9:0] column;
  logic [4:0] beat;
  logic [7:0] ctu_row;
  logic [1:0] slot;

  logic [4:0] column_beats_m1;
  logic [4:0] ctu_beats_m1;
  logic [4:0] column_mask;
  logic       bottom_row;
  logic       last_beat_of_ctu;
  beat_position_t position;

  always_comb begin
    case (ctu_code)
      2'd0: column_mask = 5'd7;
      2'd1: column_mask = 5'd15;
      default: column_mask = 5'd31;
    endcase
  end

  assign ctu_beats_m1 = column_mask;

  assign saved_bottom_row = saved_ctu_row == last_ctu_row;
  assign saved_column_beats_m1 = (saved_bottom_row && !bottom_full) ? bottom_beats_m1 : ctu_beats_m1;
  assign column_advance = advance && saved_beat == saved_column_beats_m1;
  assign saved_last_column = saved_column == last_column;

  always_comb begin
    column = saved_column;
    beat = saved_beat;
    ctu_row = saved_ctu_row;
    slot = saved_slot;
    picture_open = saved_open && run;
    if (column_advance) begin
      beat = 5'd0;
      slot = (saved_slot == 2'd2) ? 2'd0 : saved_slot + 2'd1;
      if (saved_last_column) begin
        column = 10'd0;
        ctu_row = saved_ctu_row + 8'd1;
        if (saved_bottom_row) begin
          picture_open = 1'b0;
        end
      end else begin
        column = saved_column + 10'd1;
      end
    end else if (advance) begin
      beat = saved_beat + 5'd1;
    end
  end

  // Virtual boundaries against the tile column and block row of the next beat. Field n lies on the
  // left edge of tile column 2n and on the top edge of block row 2n, so the upper bits are compared,
  // and bit 0 tells whether the edge is the beat's own or that of the column or row before it.
  // The saved position is compared, which keeps the compares off the advance path. It is the next
  // beat's own from the second edge after a beat, so only a beat that breaks the spacing rule can
  // see the flags of the one before, and the samples of such a picture are not specified.
  logic [9:0] row_pair;
  logic       column_on_boundary;
  logic       row_on_boundary;

  always_comb begin
    case (ctu_code)
      2'd0: row_pair = {saved_ctu_row, saved_beat[2:1]};
      2'd1: row_pair = {saved_ctu_row[6:0], saved_beat[3:1]};
      default: row_pair = {saved_ctu_row[5:0], saved_beat[4:1]};
    endcase
  end

  always_comb begin
    column_on_boundary = 1'b0;
    row_on_boundary = 1'b0;
    for (int n = 0; n < 3; n++) begin
      column_on_boundary = column_on_boundary || (virtual_column_on[n] && saved_column[9:1] == virtual_column[n]);
      row_on_boundary = row_on_boundary || (virtual_row_on[n] && row_pair == virtual_row[n]);
    end
  end

  assign bottom_row = ctu_row == last_ctu_row;
  assign column_beats_m1 = (bottom_row && !bottom_full) ? bottom_beats_m1 : ctu_beats_m1;
  assign last_beat_of_ctu = beat == ctu_beats_m1;

  always_comb begin
    position.column = column;
    position.first_ctu_row = ctu_row == 8'd0;
    position.row = beat + {4'd0, ctu_row != 8'd0};
    position.line_store = !bottom_row && last_beat_of_ctu;
    position.extra = bottom_row && bottom_full && last_beat_of_ctu;
    position.main = !position.line_store && !position.extra;
    position.first_column = column == 10'd0;
    position.last_column = column == last_column;
    position.column_start = beat == 5'd0;
    position.column_end = beat == column_beats_m1;
    position.row_end = position.column_end && position.last_column;
    if (bottom_row && !bottom_full) begin
      position.last_row = beat == bottom_beats_m1;
    end else begin
      position.last_row = beat == ctu_beats_m1 - 5'd1;
    end
    position.boundary_below = !(bottom_row && !bottom_full);
    position.ctb_left = (column[4:0] & column_mask) == 5'd0;
    position.ctb_right = (column[4:0] & column_mask) == column_mask;
    position.ctb_left_before = (column[4:0] & column_mask) == 5'd1;
    position.ctb_right_before = (column[4:0] & column_mask) == 5'd0;
    position.virtual_left = column_on_boundary && !saved_column[0];
    position.virtual_left_before = column_on_boundary && saved_column[0];
    position.virtual_top = row_on_boundary && !saved_beat[0];
    position.virtual_top_above = row_on_boundary && saved_beat[0];
    position.slot = slot;
    position.slot_before = (slot == 2'd0) ? 2'd2 : slot - 2'd1;
    position.slot_far = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    position.bank = picture_bank;
  end

  // the first beat of a picture takes the new geometry
  logic [1:0] start_slot;
  beat_position_t start_position;

  assign start_slot = (beat == 5'd0) ? slot : position.slot_far;

  always_comb begin
    start_position = '0;
    start_position.main = 1'b1;
    start_position.first_ctu_row = 1'b1;
    start_position.first_column = 1'b1;
    start_position.column_start = 1'b1;
    start_position.boundary_below = !(new_last_ctu_row == 8'd0 && !new_bottom_full);
    start_position.ctb_left = 1'b1;
    start_position.slot = start_slot;
    start_position.slot_before = (start_slot == 2'd0) ? 2'd2 : start_slot - 2'd1;
    start_position.slot_far = (start_slot == 2'd2) ? 2'd0 : start_slot + 2'd1;
    start_position.bank = bank_for_picture;
  end

  // beat acceptance
  logic start_flag;
  logic accept;
  logic accept_start;

  assign start_flag = in_data[SIDE_BASE + SIDE_PICTURE_START];
  assign accept = in_valid && (picture_open || (run && start_flag));
  assign accept_start = in_valid && run && start_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saved_open <= 1'b0;
      ctu_code <= 2'd0;
      last_column <= 10'd0;
      last_ctu_row <= 8'd0;
      bottom_beats_m1 <= 5'd0;
      bottom_full <= 1'b0;
      picture_bank <= 1'b0;
      saved_column <= 10'd0;
      saved_beat <= 5'd0;
      saved_ctu_row <= 8'd0;
      saved_slot <= 2'd0;
      advance <= 1'b0;
    end else if (accept_start) begin
      saved_open <= 1'b1;
      ctu_code <= new_ctu_code;
      last_column <= {cfg_width8_m1[8:0], 1'b1};
      last_ctu_row <= new_last_ctu_row;
      bottom_beats_m1 <= {new_row_rest, 1'b1};
      bottom_full <= new_bottom_full;
      picture_bank <= bank_for_picture;
      saved_column <= 10'd0;
      saved_beat <= 5'd1;
      saved_ctu_row <= 8'd0;
      saved_slot <= start_slot;
      advance <= 1'b0;
    end else begin
      saved_open <= picture_open;
      saved_column <= column;
      saved_beat <= beat;
      saved_ctu_row <= ctu_row;
      saved_slot <= slot;
      advance <= accept;
    end
  end

  // The boundaries load one edge after the picture start, from the values seen at that start, to keep
  // them off the late accept net. A column field of 512 or more lies beyond the widest picture.
  logic [29:0] seen_columns;
  logic [29:0] seen_rows;

  always_ff @(posedge clk) begin
    seen_columns <= cfg_virtual_columns;
    seen_rows <= cfg_virtual_rows;
    if (picture_start) begin
      for (int n = 0; n < 3; n++) begin
        virtual_column_on[n] <= seen_columns[10*n +: 10] != 10'd0 && !seen_columns[10*n + 9];
        virtual_column[n] <= seen_columns[10*n +: 9];
        virtual_row_on[n] <= seen_rows[10*n +: 10] != 10'd0;
        virtual_row[n] <= seen_rows[10*n +: 10];
      end
    end
  end

  // input register
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  beat_position_t       beat_position;
  beat_position_t       next_position;
  logic                 beat_clk;

  // under accept, the start flag alone marks a picture start
  assign next_position = start_flag ? start_position : position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      picture_start <= 1'b0;
      beat_position <= '0;
    end else begin
      beat_valid <= accept;
      picture_start <= accept_start;
      if (accept) begin
        beat_position <= next_position;
      end
    end
  end

  // in_valid selects the data behind a gate that opens at 8-cycle spacing, as in the ring
  logic [4:0] beat_gap;
  logic       spacing_open;

  assign spacing_open = beat_gap >= 5'd8;

  alf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (spacing_open || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (accept) begin
      beat_data <= in_data;
    end
  end

  // slot rules
  logic       gap_after_column;
  logic       needs_rule_gap;

  assign needs_rule_gap = !accept_start && (gap_after_column || (position.last_column && !position.column_start));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_gap <= 5'd16;
      gap_after_column <= 1'b0;
      rule_break <= 1'b0;
    end else begin
      rule_break <= accept && (beat_gap < 5'd8 || (needs_rule_gap && beat_gap < 5'd16));
      if (accept) begin
        beat_gap <= 5'd1;
        gap_after_column <= !accept_start && bottom_row && position.column_end && !position.last_column;
      end else if (beat_gap != 5'd16) begin
        beat_gap <= beat_gap + 5'd1;
      end
    end
  end

  // line store and stripe buffers, with the window context
  logic [1:0][BLOCK_BITS-1:0]      store_blocks;
  logic [1:0][31:0]                store_sides;
  logic [31:0]                     store_side;
  logic [2:0][2:0][BLOCK_BITS-1:0] window_context;
  logic [2:0][BLOCK_BITS-1:0]      extra_rows;
  logic                            main_open;
  logic                            extra_open;
  logic                            context_advance;

  // The kind of the next beat's position is deep logic, so it is registered. It is then valid one
  // cycle after the counters advance, well ahead of a beat that keeps the 8-cycle spacing.
  logic main_position;
  logic extra_position;

  always_ff @(posedge clk) begin
    main_position <= position.main && !position.first_column;
    extra_position <= position.extra;
  end

  // positions at which the ring can take a beat
  logic context_open;
  logic extra_context_open;

  assign context_open = picture_open && main_position;
  assign extra_context_open = picture_open && extra_position;
  assign main_open = spacing_open && context_open;
  assign extra_open = spacing_open && extra_context_open;
  assign store_side = store_sides[beat_position.column[0]];

  alf_line_store u_line_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_position (beat_position),
    .store_blocks  (store_blocks),
    .store_sides   (store_sides)
  );

  alf_ring u_ring (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_start           (start_flag),
    .context_open       (context_open),
    .extra_context_open (extra_context_open),
    .main_open          (main_open),
    .extra_open         (extra_open),
    .context_advance    (context_advance),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data[BLOCK_BITS-1:0]),
    .beat_position      (beat_position),
    .store_blocks       (store_blocks),
    .window_context     (window_context),
    .extra_rows         (extra_rows)
  );

  // side information of the tile columns in the ring
  logic [2:0][31:0] column_side;
  logic [2:0][31:0] top_side;

  logic [2:0][31:0] column_side_next;
  logic [2:0][31:0] top_side_next;

  for (genvar s = 0; s < 3; s++) begin : g_column_side
    logic column_write;

    assign column_write = beat_valid && beat_position.column_start && beat_position.slot == 2'(s);
    assign column_side_next[s] = column_write ? beat_data[SIDE_BASE +: 32] : column_side[s];
    assign top_side_next[s] = column_write ? store_side : top_side[s];

    always_ff @(posedge clk) begin
      column_side[s] <= column_side_next[s];
      top_side[s] <= top_side_next[s];
    end
  end

  // The first window that a beat completes, in the column before it, can start in the cycle
  // after the beat register. Its padding selects reach about 1,700 window mux bits and its
  // advance reaches the whole ring context, so they are decoded from the next position and the
  // side registers' next values and registered with the beat.
  typedef struct packed {
    logic complete;
    logic advance_after;
    logic extra;
    logic pad_top;
    logic pad_bottom;
    logic pad_left;
    logic pad_right;
    logic corner_top_left;
    logic corner_bottom_right;
  } first_window_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic first_window_t first_window_of(input beat_position_t upcoming, input logic [31:0] column_side_of,
                                                    input logic [31:0] top_side_of);
  /* verilator lint_on UNUSEDSIGNAL */
    first_window_t window;
    logic          top_block;
    logic          ctu_top_block;
    logic          store_top;
    logic [31:0]   side;

    top_block = upcoming.row == 5'd1 && !upcoming.extra;
    ctu_top_block = upcoming.row == 5'd2 && !upcoming.extra && !upcoming.first_ctu_row;
    store_top = top_block && !upcoming.first_ctu_row;
    side = store_top ? top_side_of : column_side_of;

    window.complete = ((upcoming.main && upcoming.row != 5'd0) || upcoming.extra) && !upcoming.first_column;
    window.advance_after = upcoming.main && upcoming.last_row && !upcoming.last_column;
    window.extra = upcoming.extra;
    window.pad_top = top_block || upcoming.extra || (ctu_top_block && side[SIDE_EDGE_TOP]) || upcoming.virtual_top_above;
    window.pad_bottom = upcoming.extra || (store_top && side[SIDE_EDGE_BOTTOM]) || upcoming.virtual_top;
    window.pad_left = upcoming.column == 10'd1 || (side[SIDE_EDGE_LEFT] && upcoming.ctb_left_before) || upcoming.virtual_left_before;
    window.pad_right = (side[SIDE_EDGE_RIGHT] && upcoming.ctb_right_before) || upcoming.virtual_left;
    window.corner_top_left = ctu_top_block && side[SIDE_CORNER_TOP_LEFT] && !side[SIDE_EDGE_TOP]
                             && !upcoming.virtual_top_above && upcoming.ctb_left_before;
    window.corner_bottom_right = store_top && side[SIDE_CORNER_BOTTOM_RIGHT] && !side[SIDE_EDGE_BOTTOM]
                                 && !upcoming.virtual_top && upcoming.ctb_right_before;
    return window;
  endfunction

  first_window_t first_window;

  always_ff @(posedge clk) begin
    if (accept) begin
      first_window <= first_window_of(next_position, column_side_next[next_position.slot_before],
                                      top_side_next[next_position.slot_before]);
    end
  end

  // windows completed by this beat, in engine order
  logic [3:0]          complete;
  window_t [3:0]       completed;
  logic                main_beat;
  logic                extra_beat;
  logic                row_one;
  logic                row_two;
  logic                second_column;

  assign main_beat = beat_valid && beat_position.main;
  assign extra_beat = beat_valid && beat_position.extra;
  assign row_one = beat_position.row == 5'd1;
  assign row_two = beat_position.row == 5'd2;
  assign second_column = beat_position.column == 10'd1;

  assign complete[0] = beat_valid && first_window.complete;
  assign complete[1] = (main_beat && beat_position.row != 5'd0 || extra_beat) && beat_position.last_column;
  assign complete[2] = main_beat && beat_position.last_row && !beat_position.first_column;
  assign complete[3] = main_beat && beat_position.last_row && beat_position.last_column;

  for (genvar k = 0; k < 4; k++) begin : g_completed
    logic        own_column;
    logic        bottom_block;
    logic        top_block;
    logic        store_top;
    logic [31:0] block_side;
    logic [31:0] side;

    assign own_column = k[0];
    assign bottom_block = k[1];
    assign top_block = !bottom_block && row_one && !extra_beat;
    assign store_top = top_block && !beat_position.first_ctu_row;

    if (k[0]) begin : g_own
      assign block_side = store_top ? store_side : beat_data[SIDE_BASE +: 32];
    end else begin : g_before
      assign block_side = store_top ? top_side[beat_position.slot_before] : column_side[beat_position.slot_before];
    end

    assign side[SIDE_PICTURE_START-1:0] = block_side[SIDE_PICTURE_START-1:0];
    assign side[SIDE_PICTURE_START] = block_side[SIDE_PICTURE_START] && top_block && beat_position.first_ctu_row
                                      && second_column && !own_column;
    assign side[31:SIDE_PICTURE_START+1] = block_side[31:SIDE_PICTURE_START+1];

    assign completed[k].right_edge = own_column;

    // only a completed window is read, so the first one takes its padding from the beat's flops
    if (k == 0) begin : g_first_padding
      assign completed[k].advance_after = beat_valid && first_window.advance_after;
      assign completed[k].extra = first_window.extra;
      assign completed[k].pad_top = first_window.pad_top;
      assign completed[k].pad_bottom = first_window.pad_bottom;
      assign completed[k].pad_left = first_window.pad_left;
      assign completed[k].pad_right = first_window.pad_right;
      assign completed[k].corner_top_left = first_window.corner_top_left;
      assign completed[k].corner_bottom_right = first_window.corner_bottom_right;
    end else begin : g_padding
      logic ctu_top_block;
      logic virtual_top;
      logic virtual_bottom;

      assign completed[k].advance_after = !bottom_block && main_beat && beat_position.last_row
                                          && (own_column || !beat_position.last_column);

      assign ctu_top_block = !bottom_block && row_two && !extra_beat && !beat_position.first_ctu_row;

      // The first two slots hold the block row above the beat's rows, the last two the beat's own
      // row, which ends the stripe and pads its bottom anyway. An extra beat pads both edges.
      if (k[1]) begin : g_own_rows
        assign virtual_top = beat_position.virtual_top;
        assign virtual_bottom = 1'b0;
      end else begin : g_rows_above
        assign virtual_top = beat_position.virtual_top_above;
        assign virtual_bottom = beat_position.virtual_top;
      end

      assign completed[k].extra = extra_beat;
      assign completed[k].pad_top = top_block || extra_beat || (ctu_top_block && side[SIDE_EDGE_TOP])
                                    || virtual_top;
      assign completed[k].pad_bottom = bottom_block || extra_beat || (store_top && side[SIDE_EDGE_BOTTOM])
                                       || virtual_bottom;

      if (k[0]) begin : g_own_padding
        assign completed[k].pad_left = (side[SIDE_EDGE_LEFT] && beat_position.ctb_left) || beat_position.virtual_left;
        assign completed[k].pad_right = 1'b1;
        assign completed[k].corner_top_left = ctu_top_block && side[SIDE_CORNER_TOP_LEFT] && !side[SIDE_EDGE_TOP]
                                              && !virtual_top && beat_position.ctb_left;
        assign completed[k].corner_bottom_right = 1'b0;
      end else begin : g_before_padding
        assign completed[k].pad_left = second_column || (side[SIDE_EDGE_LEFT] && beat_position.ctb_left_before)
                                       || beat_position.virtual_left_before;
        assign completed[k].pad_right = (side[SIDE_EDGE_RIGHT] && beat_position.ctb_right_before)
                                        || beat_position.virtual_left;
        assign completed[k].corner_top_left = ctu_top_block && side[SIDE_CORNER_TOP_LEFT] && !side[SIDE_EDGE_TOP]
                                              && !virtual_top && beat_position.ctb_left_before;
        assign completed[k].corner_bottom_right = store_top && side[SIDE_CORNER_BOTTOM_RIGHT] && !side[SIDE_EDGE_BOTTOM]
                                                  && !virtual_bottom && beat_position.ctb_right_before;
      end
    end

    assign completed[k].boundary_above = store_top || extra_beat;
    assign completed[k].boundary_below = bottom_block && beat_position.boundary_below;
    assign completed[k].bank = beat_position.bank;
    assign completed[k].side = side;
  end

  // engine schedule
  logic          start;
  window_t       start_window;
  window_t [7:0] start_copies;

  alf_engine_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .complete      (complete),
    .completed     (completed),
    .start         (start),
    .start_window  (start_window),
    .start_copies  (start_copies),
    .drops         (drops),
    .bank_inflight (bank_inflight),
    .engine_busy   (engine_busy)
  );

  // windows and lane taps
  alf_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_clk        (lane_clk),
    .start           (start),
    .start_window    (start_window),
    .start_copies    (start_copies),
    .window_context  (window_context),
    .extra_rows      (extra_rows),
    .context_advance (context_advance),
    .block_valid     (block_valid),
    .block_coef_bank (block_coef_bank),
    .block_luma_set  (block_luma_set),
    .block_cb_alt    (block_cb_alt),
    .block_cr_alt    (block_cr_alt),
    .block_cc_cb     (block_cc_cb),
    .block_cc_cr     (block_cc_cr),
    .class_vb_mode   (class_vb_mode),
    .class_window    (class_window),
    .tap_valid       (tap_valid),
    .tap_step        (tap_step),
    .tap_side        (tap_side),
    .luma_center     (luma_center),
    .luma_pair_a     (luma_pair_a),
    .luma_pair_b     (luma_pair_b),
    .luma_vb_row     (luma_vb_row),
    .luma_enable     (luma_enable),
    .chroma_center   (chroma_center),
    .chroma_pair_a   (chroma_pair_a),
    .chroma_pair_b   (chroma_pair_b),
    .chroma_vb_row   (chroma_vb_row),
    .chroma_is_cr    (chroma_is_cr),
    .chroma_enable   (chroma_enable),
    .cc_taps         (cc_taps),
    .cc_enable       (cc_enable)
  );

endmodule
