module vvc_alf
  import alf_pkg::*;
(
  input  logic                 core_clk,
  // raw reset into the reset synchronizer and the fabric side's view of the core reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                 fabric_clk,

  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_data,
  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_data,

  input  logic                 ahb_hresetn,
  input  logic                 ahb_hsel,
  input  logic [15:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hresp,

  input  logic                 scan_en,
  input  logic                 scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // core reset
  logic rst_n;
  /* verilator lint_off UNUSEDSIGNAL */
  logic rst_n_clear;
  /* verilator lint_on UNUSEDSIGNAL */

  alf_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_clear (rst_n_clear),
    .rst_n_out   (rst_n)
  );

  // registers and coefficient writes
  logic [9:0]   cfg_width8_m1;
  logic [9:0]   cfg_height8_m1;
  logic [1:0]   cfg_ctu_size;
  logic [29:0]  cfg_virtual_columns;
  logic [29:0]  cfg_virtual_rows;
  logic         run;
  logic         coef_wr_valid;
  logic [7:0]   coef_wr_addr;
  logic [127:0] coef_wr_data;
  logic         coef_wr_bank;
  logic         bank_for_picture;
  logic         picture_start;
  logic [1:0]   bank_inflight;
  logic         rule_break;
  logic [2:0]   drops;

  alf_regs u_regs (
    .fabric_clk          (fabric_clk),
    .core_clk            (core_clk),
    .core_rst_n_raw      (core_rst_n),
    .core_rst_n          (rst_n),
    .scan_mode           (scan_mode),
    .ahb_hresetn         (ahb_hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .cfg_width8_m1       (cfg_width8_m1),
    .cfg_height8_m1      (cfg_height8_m1),
    .cfg_ctu_size        (cfg_ctu_size),
    .cfg_virtual_columns (cfg_virtual_columns),
    .cfg_virtual_rows    (cfg_virtual_rows),
    .run                 (run),
    .coef_wr_valid       (coef_wr_valid),
    .coef_wr_addr        (coef_wr_addr),
    .coef_wr_data        (coef_wr_data),
    .coef_wr_bank        (coef_wr_bank),
    /* verilator lint_off PINCONNECTEMPTY */
    .bank_active         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .bank_for_picture    (bank_for_picture),
    .picture_start       (picture_start),
    .bank_inflight       (bank_inflight),
    .rule_break          (rule_break),
    .drops               (drops)
  );

  // clock gate of the classifier and the lanes, held open while the core is in reset
  logic engine_busy;
  logic engine_clk;

  alf_clock_gate u_engine_gate (
    .clk         (core_clk),
    .enable      (engine_busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // stripes, windows and taps
  logic                          block_valid;
  logic                          block_coef_bank;
  logic [4:0]                    block_luma_set;
  logic [2:0]                    block_cb_alt;
  logic [2:0]                    block_cr_alt;
  logic [2:0]                    block_cc_cb;
  logic [2:0]                    block_cc_cr;
  logic [1:0]                    class_vb_mode;
  logic [99:0][SAMPLE_BITS-1:0]  class_window;
  logic                          tap_valid;
  logic [2:0]                    tap_step;
  logic [31:0]                   tap_side;
  logic [1:0][SAMPLE_BITS-1:0]   luma_center;
  logic [1:0][11:0][SAMPLE_BITS-1:0] luma_pair_a;
  logic [1:0][11:0][SAMPLE_BITS-1:0] luma_pair_b;
  logic                          luma_vb_row;
  logic                          luma_enable;
  logic [SAMPLE_BITS-1:0]        chroma_center;
  logic [5:0][SAMPLE_BITS-1:0]   chroma_pair_a;
  logic [5:0][SAMPLE_BITS-1:0]   chroma_pair_b;
  logic                          chroma_vb_row;
  logic                          chroma_is_cr;
  logic                          chroma_enable;
  logic [7:0][SAMPLE_BITS-1:0]   cc_taps;
  logic                          cc_enable;

  alf_stripe u_stripe (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .cfg_width8_m1       (cfg_width8_m1),
    .cfg_height8_m1      (cfg_height8_m1),
    .cfg_ctu_size        (cfg_ctu_size),
    .cfg_virtual_columns (cfg_virtual_columns),
    .cfg_virtual_rows    (cfg_virtual_rows),
    .run                 (run),
    .bank_for_picture    (bank_for_picture),
    .picture_start       (picture_start),
    .bank_inflight       (bank_inflight),
    .rule_break          (rule_break),
    .drops               (drops),
    .lane_clk            (engine_clk),
    .engine_busy         (engine_busy),
    .block_valid         (block_valid),
    .block_coef_bank     (block_coef_bank),
    .block_luma_set      (block_luma_set),
    .block_cb_alt        (block_cb_alt),
    .block_cr_alt        (block_cr_alt),
    .block_cc_cb         (block_cc_cb),
    .block_cc_cr         (block_cc_cr),
    .class_vb_mode       (class_vb_mode),
    .class_window        (class_window),
    .tap_valid           (tap_valid),
    .tap_step            (tap_step),
    .tap_side            (tap_side),
    .luma_center         (luma_center),
    .luma_pair_a         (luma_pair_a),
    .luma_pair_b         (luma_pair_b),
    .luma_vb_row         (luma_vb_row),
    .luma_enable         (luma_enable),
    .chroma_center       (chroma_center),
    .chroma_pair_a       (chroma_pair_a),
    .chroma_pair_b       (chroma_pair_b),
    .chroma_vb_row       (chroma_vb_row),
    .chroma_is_cr        (chroma_is_cr),
    .chroma_enable       (chroma_enable),
    .cc_taps             (cc_taps),
    .cc_enable           (cc_enable)
  );

  // classification
  logic       class_valid;
  logic [4:0] class_idx;
  logic [1:0] transpose;

  alf_classify u_classify (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .in_valid  (block_valid),
    .window    (class_window),
    .vb_mode   (class_vb_mode),
    .out_valid (class_valid),
    .class_idx (class_idx),
    .transpose (transpose)
  );

  // coefficients of each block
  logic [11:0][7:0] luma_coef;
  logic [11:0][1:0] luma_clip;
  logic [5:0][7:0]  cb_coef;
  logic [5:0][1:0]  cb_clip;
  logic [5:0][7:0]  cr_coef;
  logic [5:0][1:0]  cr_clip;
  logic [6:0][3:0]  cc_cb_code;
  logic [6:0][3:0]  cc_cr_code;

  alf_coef u_coef (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .wr_valid       (coef_wr_valid),
    .wr_addr        (coef_wr_addr),
    .wr_data        (coef_wr_data),
    .wr_bank        (coef_wr_bank),
    .req_valid      (block_valid),
    .bank           (block_coef_bank),
    .cb_alt         (block_cb_alt),
    .cr_alt         (block_cr_alt),
    .cc_cb          (block_cc_cb),
    .cc_cr          (block_cc_cr),
    .luma_set       (block_luma_set),
    .class_valid    (class_valid),
    .class_idx      (class_idx),
    .transpose      (transpose),
    .luma_coef      (luma_coef),
    .luma_clip      (luma_clip),
    .cb_coef        (cb_coef),
    .cb_clip        (cb_clip),
    .cr_coef        (cr_coef),
    .cr_clip        (cr_clip),
    .cc_cb_code     (cc_cb_code),
    .cc_cr_code     (cc_cr_code),
    // the lanes take their enables with each sample from the side information
    /* verilator lint_off PINCONNECTEMPTY */
    .luma_filter_on (),
    .cc_cb_on       (),
    .cc_cr_on       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // filter lanes, whose valid bits are not needed beside the step pipeline below
  logic [1:0][SAMPLE_BITS-1:0] luma_result;
  logic [SAMPLE_BITS-1:0]      chroma_result;
  logic [10:0]                 cc_correction;

  for (genvar lane = 0; lane < 2; lane++) begin : g_luma
    alf_luma_lane u_luma_lane (
      .clk       (engine_clk),
      .rst_n     (rst_n),
      .in_valid  (tap_valid),
      .center    (luma_center[lane]),
      .pair_a    (luma_pair_a[lane]),
      .pair_b    (luma_pair_b[lane]),
      .coef      (luma_coef),
      .clip_idx  (luma_clip),
      .vb_row    (luma_vb_row),
      .enable    (luma_enable),
      /* verilator lint_off PINCONNECTEMPTY */
      .out_valid (),
      /* verilator lint_on PINCONNECTEMPTY */
      .result    (luma_result[lane])
    );
  end

  alf_ccalf u_ccalf (
    .clk        (engine_clk),
    .rst_n      (rst_n),
    .in_valid   (tap_valid),
    .center     (cc_taps[0]),
    .taps       (cc_taps[7:1]),
    .codes      (chroma_is_cr ? cc_cr_code : cc_cb_code),
    .enable     (cc_enable),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_valid  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .correction (cc_correction)
  );

  alf_chroma_lane u_chroma_lane (
    .clk           (engine_clk),
    .rst_n         (rst_n),
    .in_valid      (tap_valid),
    .center        (chroma_center),
    .pair_a        (chroma_pair_a),
    .pair_b        (chroma_pair_b),
    .coef          (chroma_is_cr ? cr_coef : cb_coef),
    .clip_idx      (chroma_is_cr ? cr_clip : cb_clip),
    .vb_row        (chroma_vb_row),
    .enable        (chroma_enable),
    .cc_correction (cc_correction),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_valid     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .result        (chroma_result)
  );

  // output beat: results of the eight steps, the last two luma and the last Cr straight from the lanes
  localparam int LANE_LATENCY = 5;

  logic [LANE_LATENCY-1:0]      result_valid;
  logic [LANE_LATENCY-1:0][2:0] result_step;
  logic [31:0]                  result_side;
  logic [13:0][SAMPLE_BITS-1:0] held_luma;
  logic [3:0][SAMPLE_BITS-1:0]  held_cb;
  logic [2:0][SAMPLE_BITS-1:0]  held_cr;
  logic                         result_last;
  logic [2:0]                   step;

  assign step = result_step[LANE_LATENCY-1];
  assign result_last = result_valid[LANE_LATENCY-1] && step == 3'd7;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      result_valid <= {result_valid[LANE_LATENCY-2:0], tap_valid};
      out_valid <= result_last;
    end
  end

  always_ff @(posedge core_clk) begin
    result_step <= {result_step[LANE_LATENCY-2:0], tap_step};
    if (tap_valid && tap_step == 3'd7) begin
      result_side <= tap_side;
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_held
    logic held_step;

    assign held_step = result_valid[LANE_LATENCY-1] && step == 3'(k);

    always_ff @(posedge core_clk) begin
      if (held_step) begin
        held_luma[2*k] <= luma_result[0];
        held_luma[2*k + 1] <= luma_result[1];
      end
    end

    if (k % 2 == 0) begin : g_cb
      always_ff @(posedge core_clk) begin
        if (held_step) begin
          held_cb[k / 2] <= chroma_result;
        end
      end
    end else begin : g_cr
      always_ff @(posedge core_clk) begin
        if (held_step) begin
          held_cr[k / 2] <= chroma_result;
        end
      end
    end
  end

  // out_data holds through a core reset
  always_ff @(posedge core_clk) begin
    if (result_last && rst_n) begin
      out_data <= {result_side, chroma_result, held_cr, held_cb, luma_result, held_luma};
    end
  end

endmodule
