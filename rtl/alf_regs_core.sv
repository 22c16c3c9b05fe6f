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

  localparam logic [2:0] INDEX_PICTURE_SIZE = 3'd1;
  localparam logic [2:0] INDEX_CTU_SIZE = 3'd2;
  localparam logic [2:0] INDEX_BANK = 3'd3;
  localparam logic [2:0] INDEX_STATUS = 3'd4;

  logic        armed;
  logic        swap_pending;
  logic        rule_error;
  logic        drop_error;
  logic [15:0] rule_count;
  logic [15:0] drop_count;

  // request service
  logic        old_bank_busy;
  logic        coef_hold;
  logic        pending;
  logic        serve;
  logic        reject;
  logic        register_write;
  logic [2:0]  index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] read_data;

  assign old_bank_busy = bank_inflight[~bank_active];
  assign coef_hold = swap_pending | old_bank_busy;
  assign pending = request & ~acknowledge;
  assign serve = pending & armed & ~(request_coef & coef_hold);

  // A request still high from before a core reset is answered with an error and not carried out,
  // because the slave may already have ended it with an error response.
  assign reject = pending & ~armed;

  assign index = request_address[2:0];
  assign write_data = request_data[127:96];
  assign register_write = serve & request_write & ~request_coef;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
        acknowledge <= 1'b0;
      end else if (serve || reject) begin
        acknowledge <= 1'b1;
      end
    end
  end

  always_comb begin
    case (index)
      INDEX_PICTURE_SIZE: read_data = {6'd0, cfg_height8_m1, 6'd0, cfg_width8_m1};
      INDEX_CTU_SIZE: read_data = {30'd0, cfg_ctu_size};
      INDEX_BANK: read_data = {29'd0, old_bank_busy, swap_pending, bank_active};
      INDEX_STATUS: read_data = {30'd0, drop_error, rule_error};
      default: read_data = {drop_count, rule_count};
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve || reject) begin
      response_error <= reject;
      response_data <= read_data;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_width8_m1 <= 10'd0;
      cfg_height8_m1 <= 10'd0;
      cfg_ctu_size <= 2'd0;
    end else if (register_write) begin
      if (index == INDEX_PICTURE_SIZE) begin
        cfg_width8_m1 <= write_data[9:0];
        cfg_height8_m1 <= write_data[25:16];
      end
      if (index == INDEX_CTU_SIZE) begin
        cfg_ctu_size <= write_data[1:0];
      end
    end
  end

  // bank swap
  logic swap_request;

  assign swap_request = register_write & (index == INDEX_BANK) & write_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_active <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (picture_start && swap_pending) begin
        bank_active <= ~bank_active;
      end

      // a request written at the swap edge waits for the next picture
      if (swap_request) begin
        swap_pending <= 1'b1;
      end else if (picture_start) begin
        swap_pending <= 1'b0;
      end
    end
  end

  assign bank_for_picture = bank_active ^ swap_pending;

  // status and error counts
  logic clear_rule;
  logic clear_drop;

  assign clear_rule = register_write & (index == INDEX_STATUS) & write_data[0];
  assign clear_drop = register_write & (index == INDEX_STATUS) & write_data[1];

  // several windows can be dropped at one edge
  logic [16:0] drop_sum;

  assign drop_sum = {1'b0, drop_count} + {14'd0, drops};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_error <= 1'b0;
      drop_error <= 1'b0;
      rule_count <= 16'd0;
      drop_count <= 16'd0;
    end else begin
      rule_error <= rule_break | (rule_error & ~clear_rule);
      drop_error <= (drops != 3'd0) | (drop_error & ~clear_drop);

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
      coef_wr_valid <= serve & request_coef;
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
