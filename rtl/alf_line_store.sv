module alf_line_store
  import alf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  beat_valid,
  input  logic [BEAT_BITS-1:0]  beat_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  beat_position_t        beat_position,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [1:0][BLOCK_BITS-1:0] store_blocks,
  output logic [1:0][31:0]           store_sides
);

  // word layouts: luma pair {odd side, even side, odd luma, even luma}, chroma {Cr, Cb}
  localparam int LUMA_BITS = 160;
  localparam int CHROMA_BITS = 80;

  // even tile column of a pair, held until the odd one arrives
  logic [LUMA_BITS-1:0] even_luma;
  logic [31:0]          even_side;
  logic                 write_beat;
  logic                 even_clk;

  assign write_beat = beat_valid && beat_position.line_store;

  alf_clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((write_beat && !beat_position.column[0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_luma <= beat_data[LUMA_BITS-1:0];
    even_side <= beat_data[SIDE_BASE +: 32];
  end

  // fetch of the next tile column, one read of each store
  logic       fetch_pending;
  logic [3:0] fetch_delay;
  logic [9:0] fetch_column;
  logic       fetch_luma;
  logic       fetch_issue;

  assign fetch_issue = fetch_pending && fetch_delay == 4'd0 && !write_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      fetch_delay <= 4'd0;
      fetch_column <= 10'd0;
      fetch_luma <= 1'b0;
    end else if (beat_valid && beat_position.row_end) begin
      fetch_pending <= 1'b1;
      fetch_delay <= 4'd0;
      fetch_column <= 10'd0;
      fetch_luma <= 1'b1;
    end else if (beat_valid && beat_position.column_start && !beat_position.last_column) begin
      // the current column reads its store data until its first beat has been written to the ring
      fetch_pending <= 1'b1;
      fetch_delay <= 4'd7;
      fetch_column <= beat_position.column + 10'd1;
      fetch_luma <= beat_position.column[0];
    end else if (fetch_issue) begin
      fetch_pending <= 1'b0;
    end else if (fetch_delay != 4'd0) begin
      fetch_delay <= fetch_delay - 4'd1;
    end
  end

  // luma line store: two groups of three macros, a group per half of the picture width
  logic [1:0]            luma_ce;
  logic [7:0]            luma_address;
  logic [383:0]          luma_write_data;
  logic [1:0][383:0]     luma_read_data;
  logic                  luma_write;

  assign luma_write = write_beat && beat_position.column[0];
  assign luma_write_data = {beat_data[SIDE_BASE +: 32], even_side, beat_data[LUMA_BITS-1:0], even_luma};

  always_comb begin
    if (write_beat) begin
      luma_address = beat_position.column[8:1];
      luma_ce[0] = luma_write && !beat_position.column[9];
      luma_ce[1] = luma_write && beat_position.column[9];
    end else begin
      luma_address = fetch_column[8:1];
      luma_ce[0] = fetch_issue && fetch_luma && !fetch_column[9];
      luma_ce[1] = fetch_issue && fetch_luma && fetch_column[9];
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_luma_group
    alf_sram_sp u_luma_ls0 (
      .clk   (clk),
      .ce    (luma_ce[g]),
      .we    (write_beat),
      .addr  (luma_address),
      .wdata (luma_write_data[127:0]),
      .rdata (luma_read_data[g][127:0])
    );

    alf_sram_sp u_luma_ls1 (
      .clk   (clk),
      .ce    (luma_ce[g]),
      .we    (write_beat),
      .addr  (luma_address),
      .wdata (luma_write_data[255:128]),
      .rdata (luma_read_data[g][255:128])
    );

    alf_sram_sp u_luma_ls2 (
      .clk   (clk),
      .ce    (luma_ce[g]),
      .we    (write_beat),
      .addr  (luma_address),
      .wdata (luma_write_data[383:256]),
      .rdata (luma_read_data[g][383:256])
    );
  end

  // chroma line store: a macro per quarter of the tile columns
  logic [3:0]            chroma_ce;
  logic [7:0]            chroma_address;
  logic [127:0]          chroma_write_data;
  logic [3:0][127:0]     chroma_read_data;

  assign chroma_write_data = {48'd0, beat_data[CB_BASE +: CHROMA_BITS]};

  always_comb begin
    chroma_ce = 4'd0;
    if (write_beat) begin
      chroma_address = beat_position.column[7:0];
      chroma_ce[beat_position.column[9:8]] = 1'b1;
    end else begin
      chroma_address = fetch_column[7:0];
      chroma_ce[fetch_column[9:8]] = fetch_issue;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_chroma
    alf_sram_sp u_chroma_ls (
      .clk   (clk),
      .ce    (chroma_ce[m]),
      .we    (write_beat),
      .addr  (chroma_address),
      .wdata (chroma_write_data),
      .rdata (chroma_read_data[m])
    );
  end

  // read data: a register beside the macros, then one beside the ring
  logic                   read_valid;
  logic                   read_luma;
  logic [1:0]             read_macro;
  logic                   near_valid;
  logic                   near_luma;
  logic [383:0]           near_luma_data;
  logic [CHROMA_BITS-1:0] near_chroma_data;
  logic [383:0]           pair_data;
  logic [CHROMA_BITS-1:0] chroma_data;
  logic                   near_clk;
  logic                   pair_clk;
  logic                   chroma_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      near_valid <= 1'b0;
    end else begin
      read_valid <= fetch_issue;
      near_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      read_luma <= fetch_luma;
      read_macro <= fetch_column[9:8];
    end
    if (read_valid) begin
      near_luma <= read_luma;
    end
  end

  alf_clock_gate u_near_gate (
    .clk         (clk),
    .enable      (read_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (near_clk)
  );

  alf_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      ((near_valid && near_luma) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  alf_clock_gate u_chroma_gate (
    .clk         (clk),
    .enable      (near_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chroma_clk)
  );

  logic [3:0][CHROMA_BITS-1:0] chroma_read_rows;

  for (genvar m = 0; m < 4; m++) begin : g_chroma_read
    assign chroma_read_rows[m] = chroma_read_data[m][CHROMA_BITS-1:0];
  end

  always_ff @(posedge near_clk) begin
    near_luma_data <= luma_read_data[read_macro[1]];
    near_chroma_data <= chroma_read_rows[read_macro];
  end

  always_ff @(posedge pair_clk) begin
    pair_data <= near_luma_data;
  end

  always_ff @(posedge chroma_clk) begin
    chroma_data <= near_chroma_data;
  end

  // line-store rows of the pair's two tile columns, with the chroma of the column that starts next
  assign store_blocks[0] = {chroma_data, pair_data[LUMA_BITS-1:0]};
  assign store_blocks[1] = {chroma_data, pair_data[2*LUMA_BITS-1:LUMA_BITS]};
  assign store_sides[0] = pair_data[351:320];
  assign store_sides[1] = pair_data[383:352];

endmodule
