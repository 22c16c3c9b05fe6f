module alf_ahb_slave (
  input  logic         fabric_clk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         core_running,
  input  logic         request_clear_n,
  output logic         request,
  output logic         request_coef,
  output logic         request_write,
  output logic [7:0]   request_address,
  output logic [127:0] request_data,
  input  logic         acknowledge,
  input  logic         response_error,
  input  logic [31:0]  response_data
);

  localparam logic [31:0] UNIT_ID = 32'h414C_4601;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CHECK,
    STATE_WAIT,
    STATE_SENT,
    STATE_BUSY,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t      state;
  logic        stage_pending;
  logic [1:0]  stage_lane;
  logic [95:0] staging;
  logic        access_coef;
  logic        access_write;
  logic [7:0]  access_address;
  logic [2:0]  settle_count;

  // address phase decode
  logic address_phase;
  logic word_access;
  logic id_hit;
  logic register_hit;
  logic coef_hit;
  logic lane3;
  logic read_only;
  logic needs_core;
  logic access_error;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign id_hit = ahb_haddr[15:2] == 14'd0;
  assign register_hit = (ahb_haddr[15:6] == 10'd0) & (ahb_haddr[5:2] != 4'd0) & (ahb_haddr[5:2] <= 4'd8);
  assign coef_hit = ahb_haddr[15:12] == 4'h1;
  assign lane3 = ahb_haddr[3:2] == 2'd3;
  assign read_only = id_hit | (register_hit & (ahb_haddr[5:2] == 4'd5));
  assign needs_core = register_hit | (coef_hit & lane3);

  assign access_error = ~word_access
                      | ~(id_hit | register_hit | coef_hit)
                      | (ahb_hwrite & read_only)
                      | (~ahb_hwrite & coef_hit)
                      | (needs_core & ~core_running);

  // handshake launch and completion
  logic accept;
  logic launch;
  logic complete;
  logic abandon;

  assign accept = address_phase & ahb_hreadyout;
  assign launch = (state == STATE_WAIT) & core_running & ~acknowledge & (settle_count == 3'd7);
  assign complete = (state == STATE_SENT || state == STATE_BUSY) & acknowledge;
  assign abandon = (state == STATE_SENT || state == STATE_BUSY) & ~core_running;

  // An access that sees the core reset before its acknowledge ends with an error. The view is at least
  // one edge behind the pin, so an acknowledge that arrives with it can come from a request that the
  // core served after the pin fell, and the reset undoes it.
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      state <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      stage_pending <= 1'b0;
    end else begin
      stage_pending <= accept & ~access_error & ahb_hwrite & coef_hit & ~lane3;

      case (state)
        STATE_CHECK: begin
          if (!core_running) begin
            ahb_hresp <= 1'b1;
            state <= STATE_ERROR_FIRST;
          end else begin
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (!core_running) begin
            ahb_hresp <= 1'b1;
            state <= STATE_ERROR_FIRST;
          end else if (launch) begin
            state <= STATE_SENT;
          end
        end

        STATE_SENT,
        STATE_BUSY: begin
          if (abandon) begin
            ahb_hresp <= 1'b1;
            state <= STATE_ERROR_FIRST;
          end else if (complete) begin
            if (response_error) begin
              ahb_hresp <= 1'b1;
              state <= STATE_ERROR_FIRST;
            end else begin
              ahb_hreadyout <= 1'b1;
              state <= STATE_IDLE;
            end
          end else begin
            state <= STATE_BUSY;
          end
        end

        STATE_ERROR_FIRST: begin
          ahb_hreadyout <= 1'b1;
          state <= STATE_ERROR_SECOND;
        end

        default: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          state <= STATE_IDLE;
          if (accept) begin
            if (access_error) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
              state <= STATE_ERROR_FIRST;
            end else if (needs_core) begin
              ahb_hreadyout <= 1'b0;
              state <= STATE_CHECK;
            end
          end
        end
      endcase
    end
  end

  // The pin clears the request at once, so that the core never sees a request launched after the pin
  // fell. The state machine learns of the reset from the view an edge or two later.
  always_ff @(posedge fabric_clk or negedge request_clear_n) begin
    if (!request_clear_n) begin
      request <= 1'b0;
    end else if (!ahb_hresetn) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (complete || abandon) begin
      request <= 1'b0;
    end
  end

  // After either reset, launch only after eight cycles of acknowledge low, because the acknowledge of an
  // abandoned request can still be on its way back. Eight cycles cover a core clock up to twice the fabric period.
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn || !core_running) begin
      settle_count <= 3'd0;
    end else if (settle_count != 3'd7) begin
      if (acknowledge) begin
        settle_count <= 3'd0;
      end else begin
        settle_count <= settle_count + 3'd1;
      end
    end
  end

  // data phase
  always_ff @(posedge fabric_clk) begin
    if (accept) begin
      stage_lane <= ahb_haddr[3:2];
      access_coef <= coef_hit;
      access_write <= ahb_hwrite;
      access_address <= coef_hit ? ahb_haddr[11:4] : {4'd0, ahb_haddr[5:2]};
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (stage_pending) begin
      case (stage_lane)
        2'd0: staging[31:0] <= ahb_hwdata;
        2'd1: staging[63:32] <= ahb_hwdata;
        default: staging[95:64] <= ahb_hwdata;
      endcase
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (accept & id_hit) begin
      ahb_hrdata <= UNIT_ID;
    end else if (complete) begin
      ahb_hrdata <= response_data;
    end
  end

  // request payload, held from launch to the next launch
  always_ff @(posedge fabric_clk) begin
    if (launch) begin
      request_coef <= access_coef;
      request_write <= access_write;
      request_address <= access_address;
      request_data <= {ahb_hwdata, staging};
    end
  end

endmodule
