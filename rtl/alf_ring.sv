module alf_ring
  import alf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // beat being taken at this edge, for the take flags
  input  logic                               in_valid,
  input  logic                               in_start,
  input  logic                               context_open,
  input  logic                               extra_context_open,
  input  logic                               main_open,
  input  logic                               extra_open,
  input  logic                               context_advance,

  // beat taken at the previous edge, for the stripe buffers and the context
  input  logic                               beat_valid,
  input  logic [BLOCK_BITS-1:0]              beat_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  beat_position_t                     beat_position,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][BLOCK_BITS-1:0]         store_blocks,

  output logic [2:0][2:0][BLOCK_BITS-1:0]    window_context,
  output logic [2:0][BLOCK_BITS-1:0]         extra_rows
);

  // a stripe buffer entry holds one row of a tile column: four luma samples and
  // two chroma samples, Cb on even entries and Cr on odd ones
  function automatic logic [63:0] entry_of(input logic [BLOCK_BITS-1:0] block, input logic [1:0] row);
    logic [63:0] entry;
    entry = '0;
    entry[39:0] = block[40*row +: 40];
    if (row[0]) begin
      entry[59:40] = block[CR_BASE + 20*row[1] +: 20];
    end else begin
      entry[59:40] = block[CB_BASE + 20*row[1] +: 20];
    end
    return entry;
  endfunction

  function automatic logic [BLOCK_BITS-1:0] block_of(input logic [3:0][59:0] rows);
    logic [BLOCK_BITS-1:0] block;
    block[39:0] = rows[0][39:0];
    block[79:40] = rows[1][39:0];
    block[119:80] = rows[2][39:0];
    block[159:120] = rows[3][39:0];
    block[CB_BASE +: 20] = rows[0][59:40];
    block[CB_BASE + 20 +: 20] = rows[2][59:40];
    block[CR_BASE +: 20] = rows[1][59:40];
    block[CR_BASE + 20 +: 20] = rows[3][59:40];
    return block;
  endfunction

  // writes: the rows of each beat, and at a column start the rows from the line store
  logic       write_active;
  logic [2:0] write_count;
  logic [4:0] write_row;
  logic [1:0] write_slot;
  logic       write_store;
  logic       write_last;

  assign write_last = write_count == (write_store ? 3'd7 : 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_count <= 3'd0;
    end else if (beat_valid && beat_position.main) begin
      write_active <= 1'b1;
      write_count <= 3'd0;
    end else if (write_active) begin
      write_active <= !write_last;
      write_count <= write_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_position.main) begin
      write_row <= beat_position.row;
      write_slot <= beat_position.slot;
      write_store <= beat_position.column_start && !beat_position.first_ctu_row;
    end
  end

  logic [6:0]  write_address;
  logic [63:0] write_data;

  assign write_address = write_count[2] ? {5'd0, write_count[1:0]} : {write_row, write_count[1:0]};
  assign write_data = entry_of(write_count[2] ? store_blocks[beat_position.column[0]] : beat_data, write_count[1:0]);

  // reads: the next block row of the two columns on the left, and the first two rows
  // of the next window column ahead of its first beat
  logic       stage_active;
  logic [1:0] stage_count;
  logic [4:0] stage_row;
  logic [1:0] stage_left_slot;
  logic [1:0] stage_centre_slot;
  logic       fill_pending;
  logic [3:0] fill_delay;
  logic [2:0] fill_count;
  logic [1:0] fill_left_slot;
  logic [1:0] fill_centre_slot;
  logic       fill_issue;
  logic       stage_trigger;
  logic       fill_trigger;

  assign stage_trigger = beat_valid && beat_position.main && !beat_position.first_column
                         && beat_position.row != 5'd0 && !beat_position.last_row;
  assign fill_trigger = beat_valid && beat_position.main && beat_position.row == 5'd1
                        && !beat_position.last_column;
  assign fill_issue = fill_pending && fill_delay == 4'd0 && !stage_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_active <= 1'b0;
      stage_count <= 2'd0;
    end else if (stage_trigger) begin
      stage_active <= 1'b1;
      stage_count <= 2'd0;
    end else if (stage_active) begin
      stage_active <= stage_count != 2'd3;
      stage_count <= stage_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_trigger) begin
      stage_row <= beat_position.row + 5'd1;
      stage_left_slot <= beat_position.slot_far;
      stage_centre_slot <= beat_position.slot_before;
    end
  end

  // the prefill waits until the column's first rows are written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
      fill_delay <= 4'd0;
      fill_count <= 3'd0;
    end else if (fill_trigger) begin
      fill_pending <= 1'b1;
      fill_delay <= 4'd8;
      fill_count <= 3'd0;
    end else begin
      if (fill_delay != 4'd0) begin
        fill_delay <= fill_delay - 4'd1;
      end
      if (fill_issue) begin
        fill_pending <= fill_count != 3'd7;
        fill_count <= fill_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_trigger) begin
      fill_left_slot <= beat_position.slot_before;
      fill_centre_slot <= beat_position.slot;
    end
  end

  logic [2:0]       read_enable;
  logic [2:0][6:0]  read_address;
  logic [2:0][63:0] read_data;
  logic [2:0][59:0] read_rows;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    assign read_enable[s] = stage_active ? (stage_left_slot == 2'(s) || stage_centre_slot == 2'(s))
                                         : fill_issue && (fill_left_slot == 2'(s) || fill_centre_slot == 2'(s));
    assign read_address[s] = stage_active ? {stage_row, stage_count} : {4'd0, fill_count};

    alf_sram_2p u_stripe_buf (
      .clk   (clk),
      .ren   (read_enable[s]),
      .raddr (read_address[s]),
      .rdata (read_data[s]),
      .wen   (write_active && write_slot == 2'(s)),
      .waddr (write_address),
      .wdata (write_data)
    );

    assign read_rows[s] = read_data[s][59:0];
  end

  // read data shifts straight into the staging and prefill rows
  logic       stage_read;
  logic [1:0] stage_read_left;
  logic [1:0] stage_read_centre;
  logic       fill_read;
  logic       fill_read_second;
  logic [1:0] fill_read_left;
  logic [1:0] fill_read_centre;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_read <= 1'b0;
      fill_read <= 1'b0;
    end else begin
      stage_read <= stage_active;
      fill_read <= fill_issue;
    end
  end

  always_ff @(posedge clk) begin
    stage_read_left <= stage_left_slot;
    stage_read_centre <= stage_centre_slot;
    fill_read_second <= fill_count[2];
    fill_read_left <= fill_left_slot;
    fill_read_centre <= fill_centre_slot;
  end

  logic                  stage_clk;
  logic                  first_fill_clk;
  logic                  second_fill_clk;
  logic [1:0][3:0][59:0] stage_rows;
  logic [1:0][3:0][59:0] first_fill_rows;
  logic [1:0][3:0][59:0] second_fill_rows;

  alf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // each prefill row is complete after its own four reads
  alf_clock_gate u_first_fill_gate (
    .clk         (clk),
    .enable      ((fill_read && !fill_read_second) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_fill_clk)
  );

  alf_clock_gate u_second_fill_gate (
    .clk         (clk),
    .enable      ((fill_read && fill_read_second) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_fill_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_rows[0] <= {read_rows[stage_read_left], stage_rows[0][3:1]};
    stage_rows[1] <= {read_rows[stage_read_centre], stage_rows[1][3:1]};
  end

  always_ff @(posedge first_fill_clk) begin
    first_fill_rows[0] <= {read_rows[fill_read_left], first_fill_rows[0][3:1]};
    first_fill_rows[1] <= {read_rows[fill_read_centre], first_fill_rows[1][3:1]};
  end

  always_ff @(posedge second_fill_clk) begin
    second_fill_rows[0] <= {read_rows[fill_read_left], second_fill_rows[0][3:1]};
    second_fill_rows[1] <= {read_rows[fill_read_centre], second_fill_rows[1][3:1]};
  end

  // Context of the window column: three block rows of the columns left of, at and right of it.
  // In the last tile column it also serves the windows of that column, read one column to the
  // right. After the last window above the stripe bottom has been loaded it advances once more,
  // so that the bottom window is read like any other.

  // The stream counters advance once for each beat taken, so the position of the next beat
  // follows from the registered position of the last one. The flags of the next beat are decoded
  // from that position and registered once more, so they are valid two edges after the beat and
  // a beat is taken into the context only at the 8-cycle spacing. The first beat of a picture
  // is never taken into the context.
  logic next_column_start;
  logic next_first_ctu_row;
  logic next_column_odd;
  logic next_row_one;
  logic next_row_after_one;

  assign next_column_start = beat_position.column_end;
  assign next_first_ctu_row = beat_position.first_ctu_row && !beat_position.row_end;
  assign next_column_odd = beat_position.column[0] ^ beat_position.column_end;
  assign next_row_one = beat_position.column_end ? !next_first_ctu_row : beat_position.row == 5'd0;
  assign next_row_after_one = !beat_position.column_end && beat_position.row != 5'd0;

  // blocks that the next beat writes
  logic top_ready;
  logic middle_ready;
  logic bottom_ready;
  logic extra_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_ready <= 1'b0;
      middle_ready <= 1'b0;
      bottom_ready <= 1'b0;
      extra_ready <= 1'b0;
    end else begin
      top_ready <= context_open && next_row_after_one;
      middle_ready <= context_open && (next_row_after_one || next_column_start);
      bottom_ready <= context_open && (next_row_after_one || next_row_one);
      extra_ready <= extra_context_open;
    end
  end

  // The context is written one edge after the beat, from the input register, so that in_data
  // reaches no register here and in_valid with the start flag reaches only the take flags below.
  // Each block and each gate takes its own flag, kept in synthesis, which would otherwise merge
  // the equal flops. A beat that breaks the 8-cycle spacing is not taken (main_open, extra_open).
  logic beat_taken;
  logic take_main;
  logic take_extra;

  assign beat_taken = in_valid && !in_start;
  assign take_main = beat_taken && main_open;
  assign take_extra = beat_taken && extra_open && extra_ready;

  logic top_gate_open;
  logic middle_gate_open;
  logic bottom_gate_open;
  logic extra_gate_open;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_gate_open <= 1'b0;
      middle_gate_open <= 1'b0;
      bottom_gate_open <= 1'b0;
      extra_gate_open <= 1'b0;
    end else begin
      top_gate_open <= take_main && top_ready;
      middle_gate_open <= take_main && middle_ready;
      bottom_gate_open <= take_main && bottom_ready;
      extra_gate_open <= take_extra;
    end
  end

  // context clock gates
  logic top_clk;
  logic middle_clk;
  logic bottom_clk;
  logic extra_clk;

  alf_clock_gate u_top_gate (
    .clk         (clk),
    .enable      (top_gate_open || context_advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  alf_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (middle_gate_open || context_advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  alf_clock_gate u_bottom_gate (
    .clk         (clk),
    .enable      (bottom_gate_open || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bottom_clk)
  );

  // A window can load at the edge that writes the beat, so the window reads each block as it is
  // after this edge's write. The engine's advance falls on that edge when the window completed by
  // a column's last-row beat starts at once, and it then moves the blocks as written.
  logic [2:0][BLOCK_BITS-1:0] context_top;
  logic [2:0][BLOCK_BITS-1:0] context_middle;
  logic [2:0][BLOCK_BITS-1:0] context_bottom;

  for (genvar g = 0; g < 3; g++) begin : g_context
    logic                  top_take;
    logic                  middle_take;
    logic                  bottom_take;
    logic                  middle_from_fill;
    logic [BLOCK_BITS-1:0] top;
    logic [BLOCK_BITS-1:0] middle;
    logic [BLOCK_BITS-1:0] bottom;
    logic [BLOCK_BITS-1:0] middle_written;
    logic [BLOCK_BITS-1:0] bottom_written;
    logic [BLOCK_BITS-1:0] top_after;
    logic [BLOCK_BITS-1:0] middle_after;
    logic [BLOCK_BITS-1:0] bottom_after;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        top_take <= 1'b0;
        middle_take <= 1'b0;
        bottom_take <= 1'b0;
      end else begin
        top_take <= take_main && top_ready;
        middle_take <= take_main && middle_ready;
        bottom_take <= take_main && bottom_ready;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      middle_from_fill <= next_column_start;
    end

    if (g < 2) begin : g_left
      logic bottom_from_stage;

      (* keep *)
      always_ff @(posedge clk) begin
        bottom_from_stage <= next_row_after_one;
      end

      assign middle_written = middle_from_fill ? block_of(first_fill_rows[g]) : bottom;
      assign bottom_written = bottom_from_stage ? block_of(stage_rows[g]) : block_of(second_fill_rows[g]);
    end else begin : g_right
      logic first_from_store;
      logic store_odd;

      (* keep *)
      always_ff @(posedge clk) begin
        first_from_store <= !next_first_ctu_row;
        store_odd <= next_column_odd;
      end

      assign middle_written = middle_from_fill ? (first_from_store ? store_blocks[store_odd] : beat_data) : bottom;
      assign bottom_written = beat_data;
    end

    assign top_after = top_take ? middle : top;
    assign middle_after = middle_take ? middle_written : middle;
    assign bottom_after = bottom_take ? bottom_written : bottom;

    always_ff @(posedge top_clk) begin
      if (context_advance) begin
        top <= middle_after;
      end else if (top_take) begin
        top <= middle;
      end
    end

    always_ff @(posedge middle_clk) begin
      if (context_advance) begin
        middle <= bottom_after;
      end else if (middle_take) begin
        middle <= middle_written;
      end
    end

    always_ff @(posedge bottom_clk) begin
      if (bottom_take) begin
        bottom <= bottom_written;
      end
    end

    assign context_top[g] = top_after;
    assign context_middle[g] = middle_after;
    assign context_bottom[g] = bottom_after;
  end

  assign window_context = {context_bottom, context_middle, context_top};

  // four-row stripe of a full-height bottom CTU row, one block row of the last three columns
  alf_clock_gate u_extra_gate (
    .clk         (clk),
    .enable      (extra_gate_open || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (extra_clk)
  );

  logic [2:0][BLOCK_BITS-1:0] extra_held;

  for (genvar g = 0; g < 3; g++) begin : g_extra
    logic                  extra_take;
    logic [BLOCK_BITS-1:0] row_written;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        extra_take <= 1'b0;
      end else begin
        extra_take <= take_extra;
      end
    end

    if (g == 2) begin : g_newest
      assign row_written = beat_data;
    end else begin : g_older
      assign row_written = extra_held[g + 1];
    end

    always_ff @(posedge extra_clk) begin
      if (extra_take) begin
        extra_held[g] <= row_written;
      end
    end

    assign extra_rows[g] = extra_take ? row_written : extra_held[g];
  end

endmodule
