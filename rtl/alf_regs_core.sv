module alf_regs_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  input  logic         request_coef,
  input  logic         request_write,
  input  logic [7:0]   request_address,
  input  logic [127:0] request_data,
  output logic         acknowledge,
  output logic         response_error,
  output logic [31:0]  response_data,
  output logic [9:0]   cfg_width8_m1,
  output logic [9:0]   cfg_height8_m1,
  output logic [1:0]   cfg_ctu_size,
  output logic [29:0]  cfg_virtual_columns,
  output logic [29:0]  cfg_virtual_rows,
  output logic         run,
  output logic         coef_wr_valid,
  output logic [7:0]   coef_wr_addr,
  output logic [127:0] coef_wr_data,
  output logic         coef_wr_bank,
  output logic         bank_active,
  output logic         bank_for_picture,
  input  logic         picture_start,
  input  logic [1:0]   bank_inflight,
  input  logic         rule_break,
  input  logic [2:0]   drops
);

  localparam logic [3:0] INDEX_PICTURE_SIZE = 4'd1;
  localparam logic [3:0] INDEX_CTU_SIZE = 4'd2;
  localparam logic [3:0] INDEX_BANK = 4'd3;
  localparam logic [3:0] INDEX_STATUS = 4'd4;
  localparam logic [3:0] INDEX_CONTROL = 4'd6;
  localparam logic [3:0] INDEX_VIRTUAL_COLUMNS = 4'd7;
  localparam logic [3:0] INDEX_VIRTUAL_ROWS = 4'd8;

  logic        armed;
  logic [1:0]  arm_count;
  logic        swap_pending;
  logic        rule_error;
  logic        drop_error;
  logic        core_reset_status;
  logic [15:0] rule_count;
  logic [15:0] drop_count;

  // request service
  logic        old_bank_busy;
  logic        bank_writable;
  logic        pending;
  logic        serve;
  logic        reject;
  logic        refuse_coef;
  logic        register_write;
  logic [3:0]  index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] read_data;

  assign old_bank_busy = bank_inflight[~bank_active];
  assign bank_writable = ~(swap_pending | old_bank_busy);
  assign pending = request & ~acknowledge;
  assign serve = pending & armed;

  // After a reset the core serves only once the synchronized request has been low for four cycles.
  // A request launched before the reset can still be in the synchronizer when the reset ends, and
  // the slave has ended it with an error, so it is answered with an error and not carried out.
  assign reject = pending & ~armed;

  // A coefficient word for a bank that is still read, or is about to be, gets an error response
  // and is not written. Holding it instead could stall the bus until the stream frees the bank.
  assign refuse_coef = request_coef & ~bank_writable;

  assign index = request_address[3:0];
  assign write_data = request_data[127:96];
  assign register_write = serve & request_write & ~request_coef;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      arm_count <= 2'd0;
      acknowledge <= 1'b0;
    end else if (!request) begin
      acknowledge <= 1'b0;
      if (arm_count == 2'd3) begin
        armed <= 1'b1;
      end else begin
        arm_count <= arm_count + 2'd1;
      end
    end else begin
      if (!armed) begin
        arm_count <= 2'd0;
      end
      if (serve || reject) begin
        acknowledge <= 1'b1;
      end
    end
  end

  always_comb begin
    case (index)
      INDEX_PICTURE_SIZE: read_data = {6'd0, cfg_height8_m1, 6'd0, cfg_width8_m1};
      INDEX_CTU_SIZE: read_data = {30'd0, cfg_ctu_size};
      INDEX_BANK: read_data = {28'd0, bank_writable, old_bank_busy, swap_pending, bank_active};
      INDEX_STATUS: read_data = {29'd0, core_reset_status, drop_error, rule_error};
      INDEX_CONTROL: read_data = {31'd0, run};
      INDEX_VIRTUAL_COLUMNS: read_data = {2'd0, cfg_virtual_columns};
      INDEX_VIRTUAL_ROWS: read_data = {2'd0, cfg_virtual_rows};
      default: read_data = {drop_count, rule_count};
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve || reject) begin
      response_error <= reject | refuse_coef;
      response_data <= read_data;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_width8_m1 <= 10'd0;
      cfg_height8_m1 <= 10'd0;
      cfg_ctu_size <= 2'd0;
      cfg_virtual_columns <= 30'd0;
      cfg_virtual_rows <= 30'd0;
      run <= 1'b0;
    end else if (register_write) begin
      if (index == INDEX_PICTURE_SIZE) begin
        cfg_width8_m1 <= write_data[9:0];
        cfg_height8_m1 <= write_data[25:16];
      end
      if (index == INDEX_CTU_SIZE) begin
        cfg_ctu_size <= write_data[1:0];
      end
      if (index == INDEX_CONTROL) begin
        run <= write_data[0];
      end
      if (index == INDEX_VIRTUAL_COLUMNS) begin
        cfg_virtual_columns <= write_data[29:0];
      end
      if (index == INDEX_VIRTUAL_ROWS) begin
        cfg_virtual_rows <= write_data[29:0];
      end
    end
  end

  // bank swap
  logic swap_request;
  logic offered_bank;

  assign swap_request = register_write & (index == INDEX_BANK) & write_data[1];

  // The stripe takes a picture's bank at the edge that accepts its first beat, one edge before
  // picture_start arrives here. The bank offered at that edge decides whether the swap was taken,
  // so a request served at that very edge stays pending instead of swapping under the picture.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_active <= 1'b0;
      swap_pending <= 1'b0;
      offered_bank <= 1'b0;
    end else begin
      offered_bank <= bank_for_picture;
      if (picture_start) begin
        bank_active <= offered_bank;
      end

      if (swap_request) begin
        swap_pending <= 1'b1;
      end else if (picture_start && offered_bank != bank_active) begin
        swap_pending <= 1'b0;
      end
    end
  end

  assign bank_for_picture = bank_active ^ swap_pending;

  // status and error counts
  logic clear_rule;
  logic clear_drop;
  logic clear_core_reset;

  assign clear_rule = register_write & (index == INDEX_STATUS) & write_data[0];
  assign clear_drop = register_write & (index == INDEX_STATUS) & write_data[1];
  assign clear_core_reset = register_write & (index == INDEX_STATUS) & write_data[2];

  // several windows can be dropped at one edge
  logic [16:0] drop_sum;

  assign drop_sum = {1'b0, drop_count} + {14'd0, drops};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_error <= 1'b0;
      drop_error <= 1'b0;
      core_reset_status <= 1'b1;
      rule_count <= 16'd0;
      drop_count <= 16'd0;
    end else begin
      rule_error <= rule_break | (rule_error & ~clear_rule);
      drop_error <= (drops != 3'd0) | (drop_error & ~clear_drop);
      core_reset_status <= core_reset_status & ~clear_core_reset;

      if (clear_rule) begin
        rule_count <= {15'd0, rule_break};
      end else if (rule_break && rule_count != 16'hFFFF) begin
        rule_count <= rule_count + 16'd1;
      end

      if (clear_drop) begin
        drop_count <= {13'd0, drops};
      end else if (drop_sum[16]) begin
        drop_count <= 16'hFFFF;
      end else begin
        drop_count <= drop_sum[15:0];
      end
    end
  end

  // coefficient word into the inactive bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_wr_valid <= 1'b0;
    end else begin
      coef_wr_valid <= serve & request_coef & bank_writable;
    end
  end

  always_ff @(posedge clk) begin
    if (serve && request_coef) begin
      coef_wr_addr <= request_address;
      coef_wr_data <= request_data;
      coef_wr_bank <= ~bank_active;
    end
  end

endmodule
