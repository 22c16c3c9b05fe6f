module alf_coef (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             wr_valid,
  input  logic [7:0]       wr_addr,
  input  logic [127:0]     wr_data,
  input  logic             wr_bank,
  input  logic             req_valid,
  input  logic             bank,
  input  logic [2:0]       cb_alt,
  input  logic [2:0]       cr_alt,
  input  logic [2:0]       cc_cb,
  input  logic [2:0]       cc_cr,
  input  logic [4:0]       luma_set,
  input  logic             class_valid,
  input  logic [4:0]       class_idx,
  input  logic [1:0]       transpose,
  output logic [11:0][7:0] luma_coef,
  output logic [11:0][1:0] luma_clip,
  output logic             luma_filter_on,
  output logic [5:0][7:0]  cb_coef,
  output logic [5:0][1:0]  cb_clip,
  output logic [5:0][7:0]  cr_coef,
  output logic [5:0][1:0]  cr_clip,
  output logic [6:0][3:0]  cc_cb_code,
  output logic             cc_cb_on,
  output logic [6:0][3:0]  cc_cr_code,
  output logic             cc_cr_on
);

  localparam logic [7:0] FIXED_WORD = 8'd175;
  localparam logic [7:0] CHROMA_WORD = 8'd239;
  localparam logic [7:0] CC_CB_WORD = 8'd246;
  localparam logic [7:0] CC_CR_WORD = 8'd250;

  // coefficient k of a transposed filter is coefficient TRANSPOSE_INDEX[transpose][k] of the word
  localparam int TRANSPOSE_INDEX [4][12] = '{
    '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11},
    '{9, 4, 10, 8, 1, 5, 11, 7, 3, 0, 2, 6},
    '{0, 3, 2, 1, 8, 7, 6, 5, 4, 9, 10, 11},
    '{9, 8, 10, 4, 3, 7, 11, 5, 1, 0, 2, 6}
  };

  // One word is read a cycle from the block's bank, with the address in the cycle after the
  // edge given:
  //   s+2  Cb alternative, staged
  //   s+3  CC-ALF Cb filter, staged
  //   s+4  CC-ALF Cr filter, staged
  //   s+5  luma class filter, transposed into the outputs at s+7
  //   s+6  Cr alternative, into its outputs at s+8
  // The request arrives at s+2, so only four reads fit before the luma word. The Cr outputs
  // change one edge after the others, which is still before the first Cr sample needs them.
  logic [4:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 5'd0;
    end else begin
      phase <= {phase[3:0], req_valid};
    end
  end

  // request fields for the later reads
  logic       held_bank;
  logic [2:0] held_cr_alt;
  logic [2:0] held_cc_cb;
  logic [2:0] held_cc_cr;
  logic       held_cc_cb_on;
  logic       held_cc_cr_on;
  logic       held_fixed;
  logic       held_luma_on;
  logic [3:0] held_fixed_set;
  logic [7:0] held_aps_base;

  always_ff @(posedge clk) begin
    if (req_valid) begin
      held_bank <= bank;
      held_cr_alt <= cr_alt;
      held_cc_cb <= cc_cb;
      held_cc_cr <= cc_cr;
      held_cc_cb_on <= cc_cb >= 3'd1 && cc_cb <= 3'd4;
      held_cc_cr_on <= cc_cr >= 3'd1 && cc_cr <= 3'd4;
      held_fixed <= luma_set < 5'd16;
      held_luma_on <= luma_set <= 5'd22;
      held_fixed_set <= luma_set[3:0];
      held_aps_base <= 8'(luma_set[2:0]) * 8'd25;
    end
  end

  // Word address of every class of the block's set, loaded while the classifier runs, so that
  // the class only picks one of 25 registers on its way to the macro.
  logic [24:0][7:0] class_address;

  for (genvar k = 0; k < 25; k++) begin : g_class_address
    logic [5:0] fixed_filter;

    alf_fixed_map u_fixed_map (
      .set       (held_fixed_set),
      .class_idx (5'(k)),
      .filter    (fixed_filter)
    );

    always_ff @(posedge clk) begin
      if (phase[0]) begin
        class_address[k] <= held_fixed ? FIXED_WORD + 8'(fixed_filter) : held_aps_base + 8'(k);
      end
    end
  end

  // read port, with the luma address in the last select
  logic       read_enable;
  logic       read_bank;
  logic       luma_read;
  logic [7:0] other_address;
  logic [7:0] read_address;

  assign luma_read = class_valid && !req_valid && !phase[0] && !phase[1];

  always_comb begin
    read_enable = 1'b0;
    read_bank = held_bank;
    other_address = 8'd0;
    if (req_valid) begin
      read_enable = 1'b1;
      read_bank = bank;
      other_address = CHROMA_WORD + 8'(cb_alt);
    end else if (phase[0]) begin
      read_enable = held_cc_cb_on;
      other_address = CC_CB_WORD + 8'(held_cc_cb);
    end else if (phase[1]) begin
      read_enable = held_cc_cr_on;
      other_address = CC_CR_WORD + 8'(held_cc_cr);
    end else if (class_valid) begin
      read_enable = held_luma_on;
    end else if (phase[3]) begin
      read_enable = 1'b1;
      other_address = CHROMA_WORD + 8'(held_cr_alt);
    end
  end

  assign read_address = luma_read ? class_address[class_idx] : other_address;

  // Both banks share the write port from alf_regs, which never writes the bank being read.
  logic [1:0]        write_here;
  logic [1:0]        read_here;
  logic [1:0][127:0] bank_rdata;

  assign write_here = {wr_valid & wr_bank, wr_valid & ~wr_bank};
  assign read_here = {read_enable & read_bank, read_enable & ~read_bank};

  alf_sram_sp u_coef_bank0 (
    .clk   (clk),
    .ce    (write_here[0] | read_here[0]),
    .we    (write_here[0]),
    .addr  (write_here[0] ? wr_addr : read_address),
    .wdata (wr_data),
    .rdata (bank_rdata[0])
  );

  alf_sram_sp u_coef_bank1 (
    .clk   (clk),
    .ce    (write_here[1] | read_here[1]),
    .we    (write_here[1]),
    .addr  (write_here[1] ? wr_addr : read_address),
    .wdata (wr_data),
    .rdata (bank_rdata[1])
  );

  // bits 127 to 120 of a luma word are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign word = bank_rdata[held_bank];

  // words read before the outputs may change
  logic [5:0][7:0] staged_cb_coef;
  logic [5:0][1:0] staged_cb_clip;
  logic [6:0][3:0] staged_cc_cb_code;
  logic [6:0][3:0] staged_cc_cr_code;
  logic [1:0]      held_transpose;

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      staged_cb_coef <= word[47:0];
      staged_cb_clip <= word[59:48];
    end
    if (phase[1]) begin
      staged_cc_cb_code <= word[27:0];
    end
    if (phase[2]) begin
      staged_cc_cr_code <= word[27:0];
    end
    if (class_valid) begin
      held_transpose <= transpose;
    end
  end

  // outputs
  always_ff @(posedge clk) begin
    if (phase[3]) begin
      for (int k = 0; k < 12; k++) begin
        luma_coef[k] <= word[8*TRANSPOSE_INDEX[held_transpose][k]+:8];
        luma_clip[k] <= word[96+2*TRANSPOSE_INDEX[held_transpose][k]+:2];
      end
      luma_filter_on <= held_luma_on;
      cb_coef <= staged_cb_coef;
      cb_clip <= staged_cb_clip;
      cc_cb_code <= staged_cc_cb_code;
      cc_cb_on <= held_cc_cb_on;
      cc_cr_code <= staged_cc_cr_code;
      cc_cr_on <= held_cc_cr_on;
    end
    if (phase[4]) begin
      cr_coef <= word[47:0];
      cr_clip <= word[59:48];
    end
  end

endmodule
