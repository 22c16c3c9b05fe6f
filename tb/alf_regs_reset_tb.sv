`timescale 1ps/1ps

module alf_regs_reset_tb;

  localparam longint FABRIC_PERIOD = 2500;
  localparam longint CORE_PERIOD = 1000;
  localparam longint CORE_START = 1551;
  localparam longint DRIVE_DELAY = 200;
  localparam longint PHASE_STEP = FABRIC_PERIOD % CORE_PERIOD;

  // Core edges lie at odd picoseconds and falls at even ones, so that no fall meets a core edge
  // exactly and the served edge is always clearly before or after the fall.
  int phases [2] = '{301, 551};
  localparam int FIRST_EDGE = 1;
  localparam int LAST_EDGE = 6;
  localparam int LATEST_FALL = 60;
  localparam int EARLIEST_FALL = -160;
  localparam int FALL_STEP = 2;

  localparam int WAIT_LIMIT = 40;
  localparam int TRACE_LIMIT = 12;
  localparam int POLL_LIMIT = 40;
  localparam int WAITS_FIRST = 16;
  localparam int WAITS_CROSSING = 9;

  localparam logic [15:0] ID_REG = 16'h0000;
  localparam logic [15:0] STATUS_REG = 16'h0010;
  localparam logic [15:0] VIRTUAL_COLUMNS_REG = 16'h001C;
  localparam logic [31:0] ID_VALUE = 32'h414C4601;
  localparam logic [31:0] CORE_RESET = 32'h4;
  localparam logic [31:0] SWEEP_DATA = 32'h155;
  localparam logic [31:0] CHECK_DATA = 32'h2AA;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef enum int {OKAY, ERROR, HANG, SHAPE, UNKNOWN} outcome_t;

  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;
  logic core_rst_n_raw = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire core_rst_n;

  wire [9:0] cfg_width8_m1;
  wire [9:0] cfg_height8_m1;
  wire [1:0] cfg_ctu_size;
  wire [29:0] cfg_virtual_columns;
  wire [29:0] cfg_virtual_rows;
  wire run;
  wire coef_wr_valid;
  wire [7:0] coef_wr_addr;
  wire [127:0] coef_wr_data;
  wire coef_wr_bank;
  wire bank_active;
  wire bank_for_picture;

  // single slave, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  // core reset, made as the top level makes it
  alf_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_raw),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  alf_regs dut (
    .fabric_clk          (fabric_clk),
    .core_clk            (core_clk),
    .core_rst_n_raw      (core_rst_n_raw),
    .core_rst_n          (core_rst_n),
    .scan_mode           (1'b0),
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
    .bank_active         (bank_active),
    .bank_for_picture    (bank_for_picture),
    .picture_start       (1'b0),
    .bank_inflight       (2'b00),
    .rule_break          (1'b0),
    .drops               (3'd0)
  );

  // clocks
  longint core_stretch = 0;
  longint core_edge_time = 0;

  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // A stretched low phase moves the core edges against the fabric edges, which sets the next phase
  // offset without restarting the clocks.
  initial begin
    #(CORE_START);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
      if (core_stretch > 0) begin
        #(core_stretch);
        core_stretch = 0;
      end
    end
  end

  always @(posedge core_clk) core_edge_time = $time;

  // the core edge that serves the swept access, taken from the core's acknowledge
  logic watch_acknowledge = 1'b0;
  longint served_time = -1;

  always @(posedge dut.acknowledge) begin
    if (watch_acknowledge && served_time < 0) begin
      served_time = core_edge_time;
    end
  end

  function automatic longint core_phase(longint at);
    return CORE_PERIOD - (at - core_edge_time) % CORE_PERIOD;
  endfunction

  function automatic string outcome_name(outcome_t outcome);
    case (outcome)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      HANG: return "no response";
      SHAPE: return "malformed response";
      default: return "unknown response";
    endcase
  endfunction

  // AHB-Lite master, one transfer at a time. Every task starts and ends DRIVE_DELAY after a
  // fabric edge. The trace lists hreadyout and hresp at each edge of the data phase.
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output outcome_t outcome, output logic [31:0] read_data, output int waits,
                          output string trace);
    int index;
    logic done;
    logic error_first;

    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    outcome = HANG;
    read_data = 'x;
    waits = 0;
    trace = "";
    done = 1'b0;
    error_first = 1'b0;
    if (ahb_hreadyout !== 1'b1) begin
      outcome = SHAPE;
      trace = $sformatf(" hreadyout %b at the address phase", ahb_hreadyout);
      done = 1'b1;
    end

    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = write ? data : 32'h0;

    index = 0;
    while (!done) begin
      @(posedge fabric_clk);
      index++;
      if (index <= TRACE_LIMIT) begin
        trace = {trace, $sformatf(" A+%0d:%b%b", index, ahb_hreadyout, ahb_hresp)};
      end else if (index == TRACE_LIMIT + 1) begin
        trace = {trace, " ..."};
      end
      // Icarus 13 gives $isunknown of a concatenation as 1, so a reduction looks for unknown bits
      if ((^{ahb_hreadyout, ahb_hresp, ahb_hrdata}) === 1'bx) begin
        outcome = UNKNOWN;
        done = 1'b1;
      end else if (error_first) begin
        if (ahb_hreadyout && ahb_hresp) begin
          outcome = ERROR;
        end else begin
          outcome = SHAPE;
        end
        done = 1'b1;
      end else begin
        case ({ahb_hreadyout, ahb_hresp})
          2'b00: begin
            waits++;
            if (waits > WAIT_LIMIT) begin
              outcome = HANG;
              done = 1'b1;
            end
          end
          2'b10: begin
            outcome = OKAY;
            read_data = ahb_hrdata;
            done = 1'b1;
          end
          2'b01: error_first = 1'b1;
          default: begin
            outcome = SHAPE;
            done = 1'b1;
          end
        endcase
      end
    end

    #(DRIVE_DELAY);
  endtask

  // an access that must end OKAY within a bound of wait states
  task automatic expect_okay(input logic write, input logic [15:0] address, input logic [31:0] data,
                             input logic [31:0] expected, input int bound, input string name,
                             inout string reason);
    outcome_t outcome;
    logic [31:0] read_data;
    int waits;
    string trace;

    if (reason != "") begin
      return;
    end
    transfer(write, address, data, outcome, read_data, waits, trace);
    if (outcome != OKAY) begin
      reason = $sformatf("%s ended with %s, response%s", name, outcome_name(outcome), trace);
    end else if (waits > bound) begin
      reason = $sformatf("%s took %0d wait states, more than %0d", name, waits, bound);
    end else if (!write && read_data !== expected) begin
      reason = $sformatf("%s read %h, expected %h", name, read_data, expected);
    end
  endtask

  // STATUS poll, then the core's registers again
  task automatic check_recovery(inout string reason);
    outcome_t outcome;
    logic [31:0] read_data;
    int waits;
    string trace;
    int polls;

    polls = 0;
    outcome = ERROR;
    while (outcome == ERROR && polls < POLL_LIMIT) begin
      transfer(1'b0, STATUS_REG, 32'h0, outcome, read_data, waits, trace);
      polls++;
    end
    if (outcome != OKAY) begin
      reason = $sformatf("STATUS poll %0d ended with %s, response%s", polls, outcome_name(outcome), trace);
      return;
    end
    if (waits > WAITS_FIRST) begin
      reason = $sformatf("first STATUS read after the reset took %0d wait states, more than %0d", waits,
                         WAITS_FIRST);
      return;
    end
    if ((read_data & CORE_RESET) == 0) begin
      reason = $sformatf("STATUS read %h after the reset, CORE_RESET clear", read_data);
      return;
    end

    expect_okay(1'b0, VIRTUAL_COLUMNS_REG, 32'h0, 32'h0, WAITS_CROSSING, "VIRTUAL_COLUMNS read after the reset",
                reason);
    expect_okay(1'b1, STATUS_REG, CORE_RESET, 32'h0, WAITS_CROSSING, "STATUS write", reason);
    expect_okay(1'b1, VIRTUAL_COLUMNS_REG, CHECK_DATA, 32'h0, WAITS_CROSSING, "VIRTUAL_COLUMNS write", reason);
    expect_okay(1'b0, VIRTUAL_COLUMNS_REG, 32'h0, CHECK_DATA, WAITS_CROSSING, "VIRTUAL_COLUMNS read back",
                reason);
  endtask

  // both resets and the first accesses
  task automatic start_up(inout string reason);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hresetn = 1'b0;
    core_rst_n_raw = 1'b0;
    repeat (4) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    core_rst_n_raw = 1'b1;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b1;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    expect_okay(1'b0, ID_REG, 32'h0, ID_VALUE, 0, "ID read", reason);
    if (reason == "") begin
      check_recovery(reason);
    end
  endtask

  // phase offset of the swept fabric edges
  task automatic set_phase(input int phase);
    longint next_phase;

    next_phase = core_phase($time - DRIVE_DELAY + FABRIC_PERIOD);
    core_stretch = ((phase - next_phase) % PHASE_STEP + PHASE_STEP) % PHASE_STEP;
    repeat (3) @(posedge fabric_clk);
    #(DRIVE_DELAY);
  endtask

  // run settings
  string encoding = "rtl";
  string access = "write";
  int width = 3000;

  // failure kinds, each counted and the first two of each printed
  localparam int OKAY_UNSERVED = 0;
  localparam int ERROR_SERVED = 1;
  localparam int MALFORMED = 2;
  localparam int NO_RESPONSE = 3;
  localparam int UNKNOWN_RESPONSE = 4;
  localparam int READ_DATA = 5;
  localparam int AFTER_RESET = 6;
  localparam int KINDS = 7;
  localparam int PRINT_LIMIT = 2;

  int falls = 0;
  int passes = 0;
  int okays = 0;
  int errors = 0;
  int kind_counts [KINDS];
  int kind_printed [KINDS];
  int phase_failures [2];
  logic aborted = 1'b0;

  task automatic sweep_fall(input int phase_index, input int edge_index, input int offset);
    logic write;
    longint address_time;
    longint fall_time;
    outcome_t outcome;
    logic [31:0] read_data;
    int waits;
    string trace;
    int kind;
    string reason;
    string restart;
    string side;
    string served;

    write = access == "write";
    while (core_phase($time - DRIVE_DELAY + FABRIC_PERIOD) != phases[phase_index]) begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
    end
    address_time = $time - DRIVE_DELAY + FABRIC_PERIOD;
    fall_time = address_time + edge_index * FABRIC_PERIOD + offset;

    fork
      begin
        #(fall_time - $time);
        core_rst_n_raw = 1'b0;
        #(width);
        core_rst_n_raw = 1'b1;
      end
    join_none

    served_time = -1;
    watch_acknowledge = 1'b1;
    transfer(write, VIRTUAL_COLUMNS_REG, SWEEP_DATA, outcome, read_data, waits, trace);
    watch_acknowledge = 1'b0;
    falls++;

    // response against the fall and the edge that served the access
    reason = "";
    kind = -1;
    case (outcome)
      OKAY: begin
        okays++;
        if (served_time < 0 || served_time > fall_time) begin
          kind = OKAY_UNSERVED;
          reason = "OKAY, but the core did not serve the access before the fall";
        end else if (!write && read_data !== CHECK_DATA) begin
          kind = READ_DATA;
          reason = $sformatf("OKAY read %h, expected %h", read_data, CHECK_DATA);
        end
      end
      ERROR: begin
        errors++;
        if (served_time >= 0 && served_time < fall_time - 3 * FABRIC_PERIOD) begin
          kind = ERROR_SERVED;
          reason = "ERROR, but the core served the access more than three fabric periods before the fall";
        end
      end
      HANG: begin
        kind = NO_RESPONSE;
        reason = $sformatf("no response within %0d wait states", WAIT_LIMIT);
      end
      SHAPE: begin
        kind = MALFORMED;
        reason = "malformed response";
      end
      default: begin
        kind = UNKNOWN_RESPONSE;
        reason = "unknown hreadyout, hresp or hrdata";
      end
    endcase

    // a response before the fall is possible, so the poll starts only after it
    while ($time <= fall_time) begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
    end

    if (reason == "") begin
      check_recovery(reason);
      if (reason != "") begin
        kind = AFTER_RESET;
      end
    end

    if (reason == "") begin
      passes++;
      return;
    end

    kind_counts[kind]++;
    phase_failures[phase_index]++;
    if (kind_printed[kind] < PRINT_LIMIT) begin
      kind_printed[kind]++;
      if (offset < 0) begin
        side = $sformatf("%0d ps before", -offset);
      end else begin
        side = $sformatf("%0d ps after", offset);
      end
      if (served_time < 0) begin
        served = "no acknowledge";
      end else begin
        served = $sformatf("acknowledged at A+%0d ps", served_time - address_time);
      end
      $display("FAIL %s encoding, %s, %0d ps pulse, phase %0d ps: fall %s edge A+%0d (A+%0d ps), %s: %s",
               encoding, access, width, phases[phase_index], side, edge_index, fall_time - address_time, served,
               reason);
      $display("     swept access response%s", trace);
    end

    // A failed case can leave the slave in any state, so both resets start the next one afresh.
    restart = "";
    wait (core_rst_n_raw === 1'b1);
    start_up(restart);
    if (restart != "") begin
      $display("FAIL restart after a failed case: %s", restart);
      aborted = 1'b1;
    end
  endtask

  initial begin
    string reason;
    int expected_falls;

    void'($value$plusargs("encoding=%s", encoding));
    void'($value$plusargs("access=%s", access));
    void'($value$plusargs("width=%d", width));
    if (access != "write" && access != "read") begin
      $display("FAIL unknown access %s", access);
      $display("SWEEP FAIL");
      $finish;
    end

    expected_falls = 2 * (LAST_EDGE - FIRST_EDGE + 1) * ((LATEST_FALL - EARLIEST_FALL) / FALL_STEP + 1);
    reason = "";
    start_up(reason);
    if (reason != "") begin
      $display("FAIL start-up: %s", reason);
      aborted = 1'b1;
    end

    for (int phase_index = 0; phase_index < 2 && !aborted; phase_index++) begin
      set_phase(phases[phase_index]);
      for (int edge_index = FIRST_EDGE; edge_index <= LAST_EDGE && !aborted; edge_index++) begin
        for (int offset = LATEST_FALL; offset >= EARLIEST_FALL && !aborted; offset -= FALL_STEP) begin
          sweep_fall(phase_index, edge_index, offset);
        end
      end
    end

    if (falls != expected_falls) begin
      aborted = 1'b1;
    end
    $display("%s encoding, %s sweep, %0d ps pulse: %0d of %0d falls, %0d pass, %0d fail (phase %0d ps %0d, phase %0d ps %0d); swept access OKAY %0d, ERROR %0d; OKAY unserved %0d, ERROR served %0d, malformed %0d, no response %0d, unknown %0d, read data %0d; after the reset %0d",
             encoding, access, width, falls, expected_falls, passes, falls - passes, phases[0], phase_failures[0],
             phases[1], phase_failures[1], okays, errors, kind_counts[OKAY_UNSERVED], kind_counts[ERROR_SERVED],
             kind_counts[MALFORMED], kind_counts[NO_RESPONSE], kind_counts[UNKNOWN_RESPONSE], kind_counts[READ_DATA],
             kind_counts[AFTER_RESET]);
    if (!aborted && passes == falls) begin
      $display("SWEEP PASS");
    end else begin
      $display("SWEEP FAIL");
    end
    $finish;
  end

endmodule
