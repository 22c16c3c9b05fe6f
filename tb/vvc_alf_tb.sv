`timescale 1ns/1ps

module vvc_alf_tb;

  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_WRITES = 4096;
  localparam int MAX_TRANSFERS = 4096;
  localparam int MAX_CAPTURE = 1024;
  localparam int MAX_PICTURES = 64;
  localparam int PRINT_LIMIT = 15;

  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE = 0.37;
  localparam real SAMPLE_LEAD = 0.05;
  localparam real PULSE_LEAD = 0.15;
  localparam real PULSE_TAIL = 0.08;

  localparam int SLOT = 8;
  localparam int RULE_GAP = 16;
  localparam int ENGINE_DEPTH = 20;
  localparam int MAX_WAIT = 24;
  localparam int LATENCY_BOUND = 28;
  localparam int PICTURE_START = 266;
  localparam int LANE3_BOUND = 64;
  localparam int EDGE_SWEEP_LIMIT = 64;

  localparam logic [15:0] ID_REG = 16'h0000;
  localparam logic [15:0] PICTURE_SIZE_REG = 16'h0004;
  localparam logic [15:0] CTU_SIZE_REG = 16'h0008;
  localparam logic [15:0] BANK_REG = 16'h000C;
  localparam logic [15:0] STATUS_REG = 16'h0010;
  localparam logic [15:0] ERROR_COUNT_REG = 16'h0014;
  localparam logic [15:0] CONTROL_REG = 16'h0018;
  localparam logic [15:0] VIRTUAL_COLUMNS_REG = 16'h001C;
  localparam logic [15:0] VIRTUAL_ROWS_REG = 16'h0020;
  localparam logic [15:0] COEF_BASE = 16'h1000;
  localparam logic [15:0] COEF_LAST = 16'h1FFC;
  localparam logic [31:0] ID_VALUE = 32'h414C4601;
  localparam logic [31:0] CORE_RESET = 32'h4;

  // engine starts and blocks (2 * column + row) of the first overload picture
  localparam int OVERLOAD_STARTS [7] = '{3, 11, 19, 27, 35, 43, 51};
  localparam int OVERLOAD_BLOCKS [7] = '{0, 1, 2, 3, 8, 16, 24};

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [271:0] in_data = '0;
  logic out_valid;
  logic [271:0] out_data;

  logic fabric_clk = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // another slave's wait state, for the hready term of the address decode
  logic force_hready_low = 1'b0;
  assign ahb_hready = ahb_hreadyout && !force_hready_low;

  vvc_alf dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .fabric_clk(fabric_clk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // core reset level asked for by the test steps
  logic core_reset_level = 1'b0;
  event core_reset_change;

  // clocks

  real core_period = 1.0;
  longint core_edge = 0;
  longint fabric_edge = 0;

  // a test can slow fabric_clk down, which takes fabric_period_next at its next rising edge; each period it has
  // run at is kept with its first edge and the moment of that edge
  real fabric_period = FABRIC_PERIOD;
  real fabric_period_next = FABRIC_PERIOD;
  longint fabric_segment_edge [$] = '{1};
  realtime fabric_segment_time [$] = '{FABRIC_PHASE};
  real fabric_segment_period [$] = '{FABRIC_PERIOD};

  // verdict

  int failures = 0;
  bit finished = 1'b0;

  realtime watchdog_deadline = 50000.0;

  // input stream

  longint stream_edge [MAX_BEATS];
  logic [271:0] stream_data [MAX_BEATS];
  longint stream_head = 0;
  longint stream_tail = 0;

  // output check

  longint expect_edge [MAX_BEATS];
  logic [271:0] expect_data [MAX_BEATS];
  bit expect_capture [MAX_BEATS];
  bit expect_exact [MAX_BEATS];
  longint expect_head = 0;
  longint expect_tail = 0;
  longint expect_last_edge = 0;

  longint observed_edge [MAX_BEATS];
  logic [271:0] observed_data [MAX_BEATS];
  int observed_count = 0;
  int edge_only_count = 0;
  logic [271:0] captured [MAX_CAPTURE];
  int captured_count = 0;
  int output_errors = 0;
  longint play_origin = 0;

  bit core_judged = 1'b0;
  bit held_known = 1'b0;

  // every output is recorded and judged afterwards, where the outcome depends on an unknown serving edge
  bit free_outputs = 1'b0;
  logic [271:0] expected_by_beat [int];
  logic [271:0] held_out_data = '0;

  // AHB-Lite master

  logic [15:0] transfer_address [MAX_TRANSFERS];
  logic transfer_write [MAX_TRANSFERS];
  logic [31:0] transfer_wdata [MAX_TRANSFERS];
  logic [2:0] transfer_size [MAX_TRANSFERS];
  logic [1:0] transfer_trans [MAX_TRANSFERS];
  logic transfer_select [MAX_TRANSFERS];
  int transfer_hold [MAX_TRANSFERS];
  int transfer_wait_limit [MAX_TRANSFERS];
  bit transfer_accepted [MAX_TRANSFERS];
  bit transfer_done [MAX_TRANSFERS];
  bit transfer_lost [MAX_TRANSFERS];
  logic transfer_error [MAX_TRANSFERS];
  logic [31:0] transfer_rdata [MAX_TRANSFERS];
  int transfer_waits [MAX_TRANSFERS];
  realtime transfer_accept_time [MAX_TRANSFERS];
  realtime transfer_end_time [MAX_TRANSFERS];
  int transfers_issued = 0;
  int transfers_presented = 0;

  bit bus_reset = 1'b1;
  bit fabric_judged = 1'b0;
  realtime bus_release_time = 0.0;

  // test cases

  logic [303:0] beat_lines [MAX_BEATS];
  logic [303:0] expect_lines [MAX_BEATS];
  logic [47:0] regs_lines [MAX_WRITES];
  logic [47:0] regs_b_lines [MAX_WRITES];
  logic [303:0] expect_b_lines [MAX_CAPTURE];
  int beat_count = 0;
  int expect_count = 0;
  int regs_count = 0;
  int regs_b_count = 0;
  int expect_b_count = 0;
  string case_name = "";
  string info_lines [$];
  bit regs_set_virtual = 1'b0;
  bit regs_run_last = 1'b0;

  // stream model: window completion and engine schedule of the interface specification

  longint source_edge [MAX_BEATS];
  logic [271:0] source_data [MAX_BEATS];
  int source_count = 0;
  logic [31:0] picture_size_of [MAX_PICTURES];
  logic [31:0] ctu_code_of [MAX_PICTURES];
  logic [31:0] virtual_columns_of [MAX_PICTURES];
  logic [31:0] virtual_rows_of [MAX_PICTURES];

  longint model_edge [MAX_BEATS];
  longint model_complete [MAX_BEATS];
  int model_source [MAX_BEATS];
  bit model_steady [MAX_BEATS];
  bit model_exact [MAX_BEATS];
  int model_count = 0;
  int model_drops = 0;
  int model_rule_breaks = 0;
  int model_extra_at_edge = 0;
  int model_pictures = 0;
  int picture_first_beat [MAX_PICTURES];

  int picture_width = 8;
  int picture_height = 8;
  int ctu_size = 32;
  int tile_columns = 2;
  int ctu_rows = 1;

  // playback

  int active_bank = 0;
  logic [31:0] bypass_side = 32'h0000_00F8;

  // core reset

  bit traffic_stop = 1'b0;
  // moments of the last fall and rise of core_rst_n, from which the edges R, C, G and F of the interface
  // specification (section Resets) follow
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  realtime core_down_time = 1.0e12;
  realtime core_up_time = 1.0e12;
  int traffic_count = 0;
  int traffic_refused = 0;
  int traffic_served = 0;
  int accesses_refused = 0;
  int polls_refused = 0;
  int earliest_served = 1000;
  int latest_served = 0;

  // picture start placed in the first core cycle after the response of a RUN write
  int run_watch_id = -1;
  logic [271:0] run_watch_beat = '0;
  longint run_watch_edge = 0;

  // test steps are class methods, which Verilator compiles once rather than at every call
  // a method never writes a design input, because Verilator does not wake the design's logic on that write
  class bench_runner;

    // clock edges

    function realtime core_edge_time(longint index);
      return (index - 0.5) * core_period;
    endfunction

    function int fabric_segment_of_edge(longint index);
      int segment;
      segment = fabric_segment_edge.size() - 1;
      while (segment > 0 && fabric_segment_edge[segment] > index)
        segment--;
      return segment;
    endfunction

    function realtime fabric_edge_time(longint index);
      int segment;
      segment = fabric_segment_of_edge(index);
      return fabric_segment_time[segment] + (index - fabric_segment_edge[segment]) * fabric_segment_period[segment];
    endfunction

    function longint first_core_edge_after(realtime moment);
      longint index;
      index = longint'($floor(moment / core_period + 0.5)) + 1;
      while (core_edge_time(index - 1) > moment)
        index--;
      while (core_edge_time(index) <= moment)
        index++;
      return index;
    endfunction

    task wait_core_edge(longint index);
      while (core_edge < index)
        @(posedge core_clk);
    endtask

    task wait_fabric_edge(longint index);
      while (fabric_edge < index)
        @(posedge fabric_clk);
    endtask

    function void drive_core_reset(logic level);
      if (level !== core_reset_level) begin
        if (level)
          core_rise_time = $realtime;
        else
          core_fall_time = $realtime;
      end
      core_reset_level = level;
      -> core_reset_change;
    endfunction

    // edges of the last core reset
    // R and C are the first core_clk edges after the fall and the rise of core_rst_n, and G and F the first
    // fabric_clk edges. A pulse between two edges gives C = R or F = G. The output register still takes a beat
    // at R, the core's registers take the reset at R+1 and leave it after C+2, beats are taken from C+3, and the
    // slave's view is low from G to F+2. The bench keeps every fall and rise away from the clock edges.
    function longint reset_r_edge();
      return first_core_edge_after(core_fall_time);
    endfunction

    function longint reset_c_edge_for(realtime rise);
      return first_core_edge_after(rise);
    endfunction

    function longint reset_c_edge();
      return reset_c_edge_for(core_rise_time);
    endfunction

    function longint reset_g_edge();
      return fabric_edge_after(core_fall_time);
    endfunction

    function longint reset_f_edge();
      return fabric_edge_after(core_rise_time);
    endfunction

    // verdict

    // $finish lets the calling process run on to its next wait, so nothing prints after the verdict
    function void note(string message);
      if (!finished)
        $display("%s", message);
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= PRINT_LIMIT)
        note($sformatf("FAIL at %.1f ns: %s", $realtime, message));
    endfunction

    function void finish_run();
      if (finished)
        return;
      if (failures > PRINT_LIMIT)
        note($sformatf("%0d failures in all", failures));
      note(failures == 0 ? "BENCH PASS" : "BENCH FAIL");
      finished = 1'b1;
      $finish;
    endfunction

    function void abort(string message);
      fail(message);
      finish_run();
    endfunction

    function void arm_watchdog(realtime span);
      watchdog_deadline = $realtime + span;
    endfunction

    function realtime case_span(realtime extra);
      realtime edges;
      edges = real'(expect_lines[expect_count][303:272]) + 4000.0;
      return extra + edges * core_period;
    endfunction

    function logic [271:0] random_beat();
      logic [287:0] bits;
      bits = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      return bits[271:0];
    endfunction

    // input stream

    function int ring(longint index);
      return int'(index % MAX_BEATS);
    endfunction

    function void stream_push(longint at_edge, logic [271:0] data);
      if (stream_tail - stream_head >= MAX_BEATS)
        abort("bench: input queue full");
      if (stream_tail > stream_head && at_edge <= stream_edge[ring(stream_tail - 1)])
        abort($sformatf("bench: beat at edge %0d queued out of order", at_edge));
      stream_edge[ring(stream_tail)] = at_edge;
      stream_data[ring(stream_tail)] = data;
      stream_tail++;
    endfunction

    function void stream_cut(longint from_edge);
      while (stream_tail > stream_head && stream_edge[ring(stream_tail - 1)] >= from_edge)
        stream_tail--;
    endfunction

    // output check

    function void expect_push(longint at_edge, logic [271:0] data, bit capture, bit exact);
      if (expect_tail - expect_head >= MAX_BEATS)
        abort("bench: output queue full");
      if (expect_tail > expect_head && at_edge <= expect_edge[ring(expect_tail - 1)])
        abort($sformatf("bench: output at edge %0d expected out of order", at_edge));
      expect_edge[ring(expect_tail)] = at_edge;
      expect_data[ring(expect_tail)] = data;
      expect_capture[ring(expect_tail)] = capture;
      expect_exact[ring(expect_tail)] = exact;
      expect_tail++;
      if (at_edge > expect_last_edge)
        expect_last_edge = at_edge;
    endfunction

    function void expect_cut(longint after_edge);
      while (expect_tail > expect_head && expect_edge[ring(expect_tail - 1)] > after_edge)
        expect_tail--;
      if (expect_last_edge > after_edge)
        expect_last_edge = after_edge;
    endfunction

    function string fields_differing(logic [271:0] expected, logic [271:0] actual);
      string names;
      names = "";
      if (expected[159:0] !== actual[159:0])
        names = {names, " luma"};
      if (expected[199:160] !== actual[199:160])
        names = {names, " cb"};
      if (expected[239:200] !== actual[239:200])
        names = {names, " cr"};
      if (expected[271:240] !== actual[271:240])
        names = {names, " side"};
      return names;
    endfunction

    function void check_output(longint at_edge);
      int slot;
      if (free_outputs) begin
        if (out_valid === 1'b1) begin
          if (observed_count < MAX_BEATS) begin
            observed_edge[observed_count] = at_edge;
            observed_data[observed_count] = out_data;
          end
          observed_count++;
        end else if (out_valid !== 1'b0) begin
          output_errors++;
          fail($sformatf("out_valid unknown at edge %0d", at_edge));
        end else if (held_known && out_data !== held_out_data) begin
          output_errors++;
          fail($sformatf("out_data changed at edge %0d while out_valid was low", at_edge));
        end
        held_out_data = out_data;
        held_known = 1'b1;
        return;
      end
      if (expect_head < expect_tail && expect_edge[ring(expect_head)] < at_edge)
        abort("bench: output check fell behind");
      if (expect_head < expect_tail && expect_edge[ring(expect_head)] == at_edge) begin
        slot = ring(expect_head);
        expect_head++;
        if (out_valid !== 1'b1) begin
          output_errors++;
          fail($sformatf("output %0d missing: out_valid low at edge %0d", observed_count, at_edge - play_origin));
        end else begin
          if (expect_capture[slot]) begin
            if (captured_count < MAX_CAPTURE)
              captured[captured_count] = out_data;
            captured_count++;
          end else if (!expect_exact[slot]) begin
            edge_only_count++;
          end else if (out_data !== expect_data[slot]) begin
            output_errors++;
            fail($sformatf("output %0d at edge %0d:%s differ, expected %h got %h", observed_count,
                           at_edge - play_origin, fields_differing(expect_data[slot], out_data),
                           expect_data[slot], out_data));
          end
          if (observed_count < MAX_BEATS) begin
            observed_edge[observed_count] = at_edge;
            observed_data[observed_count] = out_data;
          end
          observed_count++;
        end
      end else if (out_valid !== 1'b0) begin
        output_errors++;
        fail($sformatf("out_valid high at edge %0d where no output is due", at_edge - play_origin));
      end else if (held_known && out_data !== held_out_data) begin
        output_errors++;
        fail($sformatf("out_data changed at edge %0d while out_valid was low", at_edge - play_origin));
      end
      held_out_data = out_data;
      held_known = 1'b1;
    endfunction

    task wait_outputs(longint tail);
      while (stream_head < stream_tail || expect_head < expect_tail || core_edge < expect_last_edge + tail)
        @(posedge core_clk);
    endtask

    // AHB-Lite master

    function int tslot(int id);
      return id % MAX_TRANSFERS;
    endfunction

    function int ahb_issue(logic [15:0] address, logic write, logic [31:0] wdata,
                                     logic [2:0] size = 3'd2, logic [1:0] trans = NONSEQ,
                                     logic select = 1'b1, int hold = 0, int wait_limit = 2000);
      int id;
      int slot;
      id = transfers_issued;
      slot = tslot(id);
      if (id - transfers_presented >= MAX_TRANSFERS - 4)
        abort("bench: transfer queue full");
      transfer_address[slot] = address;
      transfer_write[slot] = write;
      transfer_wdata[slot] = wdata;
      transfer_size[slot] = size;
      transfer_trans[slot] = trans;
      transfer_select[slot] = select;
      transfer_hold[slot] = hold;
      transfer_wait_limit[slot] = wait_limit;
      transfer_accepted[slot] = 1'b0;
      transfer_done[slot] = 1'b0;
      transfer_lost[slot] = 1'b0;
      transfer_error[slot] = 1'b0;
      transfer_rdata[slot] = '0;
      transfer_waits[slot] = 0;
      transfer_accept_time[slot] = 0.0;
      transfer_end_time[slot] = 0.0;
      transfers_issued++;
      return id;
    endfunction

    task ahb_wait(int id);
      while (!transfer_done[tslot(id)])
        @(posedge fabric_clk);
    endtask

    task ahb_wait_accepted(int id);
      while (!transfer_accepted[tslot(id)] && !transfer_done[tslot(id)])
        @(posedge fabric_clk);
    endtask

    task ahb_wait_idle();
      if (transfers_issued > 0)
        ahb_wait(transfers_issued - 1);
    endtask

    function string transfer_name(int id);
      int slot;
      slot = tslot(id);
      return $sformatf("%s %h (size %0d, htrans %0d)", transfer_write[slot] ? "write of" : "read of",
                       transfer_address[slot], transfer_size[slot], transfer_trans[slot]);
    endfunction

    // times are sums of real periods, so equal moments can differ in the last bit
    function bit same_moment(realtime first, realtime second);
      return first - second < 0.01 && second - first < 0.01;
    endfunction

    function void finish_transfer(int id, logic error, logic [31:0] rdata, bit lost);
      int slot;
      slot = tslot(id);
      transfer_error[slot] = error;
      transfer_rdata[slot] = rdata;
      transfer_lost[slot] = lost;
      transfer_end_time[slot] = $realtime + SAMPLE_LEAD;
      transfer_done[slot] = 1'b1;
    endfunction


    // register access

    function logic [31:0] readable_bits(logic [15:0] address);
      case (address)
        PICTURE_SIZE_REG: return 32'h03FF03FF;
        CTU_SIZE_REG: return 32'h00000003;
        BANK_REG: return 32'h0000000F;
        STATUS_REG: return 32'h00000007;
        CONTROL_REG: return 32'h00000001;
        VIRTUAL_COLUMNS_REG, VIRTUAL_ROWS_REG: return 32'h3FFFFFFF;
        default: return 32'hFFFFFFFF;
      endcase
    endfunction

    function bit coefficient_lane_write(logic [15:0] address, logic write);
      return write && address >= COEF_BASE && address <= COEF_LAST && address[3:2] != 2'd3;
    endfunction

    function bit zero_wait_access(logic [15:0] address, logic write);
      return (!write && address == ID_REG) || coefficient_lane_write(address, write);
    endfunction

    function void check_okay(int id, string what);
      int slot;
      slot = tslot(id);
      if (transfer_lost[slot])
        fail($sformatf("%s%s got no response", what, transfer_name(id)));
      else if (transfer_error[slot])
        fail($sformatf("%s%s got ERROR", what, transfer_name(id)));
      else if (zero_wait_access(transfer_address[slot], transfer_write[slot]) && transfer_waits[slot] != 0)
        fail($sformatf("%s%s took %0d wait states", what, transfer_name(id), transfer_waits[slot]));
      else if (!zero_wait_access(transfer_address[slot], transfer_write[slot]) && transfer_waits[slot] == 0)
        fail($sformatf("%s%s took no wait state to cross", what, transfer_name(id)));
      else if (!transfer_write[slot] && (transfer_rdata[slot] & ~readable_bits(transfer_address[slot])) != 0)
        fail($sformatf("%s%s returned %h with reserved bits set", what, transfer_name(id), transfer_rdata[slot]));
    endfunction

    task reg_write(logic [15:0] address, logic [31:0] data, string what = "");
      int id;
      id = ahb_issue(address, 1'b1, data);
      ahb_wait(id);
      check_okay(id, what);
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] data, input string what = "");
      int id;
      id = ahb_issue(address, 1'b0, '0);
      ahb_wait(id);
      check_okay(id, what);
      data = transfer_rdata[tslot(id)];
    endtask

    task reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1, string what = "");
      logic [31:0] value;
      reg_read(address, value, what);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%sregister %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    endtask

    task expect_error(logic [15:0] address, logic write, logic [31:0] data, logic [2:0] size = 3'd2,
                                string what = "");
      int id;
      id = ahb_issue(address, write, data, size);
      ahb_wait(id);
      if (transfer_lost[tslot(id)] || !transfer_error[tslot(id)])
        fail($sformatf("%s%s was not answered with ERROR", what, transfer_name(id)));
      else if (transfer_waits[tslot(id)] != 0)
        fail($sformatf("%s%s took %0d wait states before ERROR", what, transfer_name(id), transfer_waits[tslot(id)]));
    endtask

    task write_word(int word, logic [127:0] value, string what = "");
      for (int lane = 0; lane < 4; lane++)
        reg_write(COEF_BASE + 16'(16 * word + 4 * lane), value[32 * lane +: 32], what);
    endtask

    // a lane-3 write while the inactive bank is not free must end with ERROR within LANE3_BOUND fabric cycles
    // of its address phase, several times the crossing and the longer first wait after a reset, and a write
    // still open then is left to the caller to release
    task lane3_refused(int word, logic [31:0] data, string what, output int id);
      int slot;
      id = ahb_issue(COEF_BASE + 16'(16 * word + 12), 1'b1, data, 3'd2, NONSEQ, 1'b1, 0, 1000000);
      slot = tslot(id);
      ahb_wait_accepted(id);
      for (int cycle = 0; cycle < LANE3_BOUND && !transfer_done[slot]; cycle++)
        @(posedge fabric_clk);
      if (!transfer_done[slot])
        fail($sformatf("%slane-3 write of word %0d still open %0d fabric cycles after its address phase", what, word,
                       LANE3_BOUND));
      else if (transfer_lost[slot] || !transfer_error[slot])
        fail($sformatf("%slane-3 write of word %0d was not answered with ERROR", what, word));
      else
        note($sformatf("%slane 3 refused %0d fabric cycles after its address phase", what,
                       int'((transfer_end_time[slot] - transfer_accept_time[slot]) / fabric_period + 0.5)));
    endtask

    // test cases

    function bit file_exists(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        return 1'b0;
      $fclose(handle);
      return 1'b1;
    endfunction

    function void need_file(string path);
      if (!file_exists(path))
        abort($sformatf("cannot read %s", path));
    endfunction

    task load_case(string name);
      string folder;
      string path;
      string line;
      int handle;
      folder = {"tests/cases/", name};
      case_name = name;

      path = {folder, "/beats.hex"};
      need_file(path);
      foreach (beat_lines[i])
        beat_lines[i] = '1;
      $readmemh(path, beat_lines);
      beat_count = int'(beat_lines[0][31:0]);
      if (beat_count > MAX_BEATS - 2 || beat_lines[beat_count] === '1 || beat_lines[beat_count + 1] !== '1)
        abort($sformatf("%s does not hold the beats that its first line gives", path));

      path = {folder, "/expect.hex"};
      need_file(path);
      foreach (expect_lines[i])
        expect_lines[i] = '1;
      $readmemh(path, expect_lines);
      expect_count = int'(expect_lines[0][31:0]);
      if (expect_count > MAX_BEATS - 2 || expect_lines[expect_count] === '1 || expect_lines[expect_count + 1] !== '1)
        abort($sformatf("%s does not hold the outputs that its first line gives", path));

      path = {folder, "/regs.hex"};
      need_file(path);
      foreach (regs_lines[i])
        regs_lines[i] = '1;
      $readmemh(path, regs_lines);
      regs_count = int'(regs_lines[0][31:0]);
      if (regs_count > MAX_TRANSFERS / 2 || regs_lines[regs_count] === '1 || regs_lines[regs_count + 1] !== '1)
        abort($sformatf("%s does not hold the writes that its first line gives", path));

      regs_b_count = 0;
      path = {folder, "/regs_b.hex"};
      if (file_exists(path)) begin
        foreach (regs_b_lines[i])
          regs_b_lines[i] = '1;
        $readmemh(path, regs_b_lines);
        regs_b_count = int'(regs_b_lines[0][31:0]);
        if (regs_b_count > MAX_TRANSFERS / 2 || regs_b_lines[regs_b_count] === '1 || regs_b_lines[regs_b_count + 1] !== '1)
          abort($sformatf("%s does not hold the writes that its first line gives", path));
      end

      // the same outputs from the other coefficient bank
      expect_b_count = 0;
      path = {folder, "/expect_b.hex"};
      if (file_exists(path)) begin
        foreach (expect_b_lines[i])
          expect_b_lines[i] = '1;
        $readmemh(path, expect_b_lines);
        expect_b_count = int'(expect_b_lines[0][31:0]);
        if (expect_b_count != expect_count || expect_b_count > MAX_CAPTURE - 2 ||
            expect_b_lines[expect_b_count] === '1 || expect_b_lines[expect_b_count + 1] !== '1)
          abort($sformatf("%s does not hold the outputs of expect.hex", path));
        for (int i = 1; i <= expect_b_count; i++)
          if (expect_b_lines[i][303:272] != expect_lines[i][303:272] || expect_b_lines[i][271:240] != expect_lines[i][271:240])
            abort($sformatf("%s: output %0d differs from expect.hex in its edge or side information", path, i - 1));
      end

      path = {folder, "/info.txt"};
      need_file(path);
      info_lines.delete();
      handle = $fopen(path, "r");
      while ($fgets(line, handle) > 0)
        info_lines.push_back(line);
      $fclose(handle);

      for (int i = 2; i <= beat_count; i++)
        if (beat_lines[i][303:272] <= beat_lines[i - 1][303:272])
          abort($sformatf("%s: beat %0d does not follow the one before it", name, i - 1));
      for (int i = 2; i <= expect_count; i++)
        if (expect_lines[i][303:272] <= expect_lines[i - 1][303:272])
          abort($sformatf("%s: output %0d does not follow the one before it", name, i - 1));
    endtask

    function bit info_number(string key, output real value);
      string name;
      value = 0.0;
      foreach (info_lines[i])
        if ($sscanf(info_lines[i], "%s %f", name, value) == 2 && name == key)
          return 1'b1;
      return 1'b0;
    endfunction

    function real info_required(string key);
      real value;
      if (!info_number(key, value))
        abort($sformatf("%s: info.txt gives no %s", case_name, key));
      return value;
    endfunction

    // register values in info.txt are written in hex
    function bit info_register(string key, output logic [31:0] value);
      string name;
      value = '0;
      foreach (info_lines[i])
        if ($sscanf(info_lines[i], "%s %h", name, value) == 2 && name == key)
          return 1'b1;
      value = '0;
      return 1'b0;
    endfunction

    function void configuration_from_info(int picture, output logic [31:0] size, output logic [31:0] code,
                                          output logic [31:0] columns, output logic [31:0] rows);
      int width;
      int height;
      int ctu;
      width = int'(info_required($sformatf("picture%0d_width", picture)));
      height = int'(info_required($sformatf("picture%0d_height", picture)));
      ctu = int'(info_required($sformatf("picture%0d_ctu_size", picture)));
      size = {6'd0, 10'(height / 8 - 1), 6'd0, 10'(width / 8 - 1)};
      code = ctu == 32 ? 32'd0 : ctu == 64 ? 32'd1 : 32'd2;
      if (!info_register($sformatf("picture%0d_virtual_columns", picture), columns))
        fail($sformatf("%s: info.txt gives no picture%0d_virtual_columns", case_name, picture));
      if (!info_register($sformatf("picture%0d_virtual_rows", picture), rows))
        fail($sformatf("%s: info.txt gives no picture%0d_virtual_rows", case_name, picture));
    endfunction

    // stream model: window completion and engine schedule of the interface specification

    function void set_geometry(logic [31:0] picture_size, logic [31:0] ctu_code);
      picture_width = (int'(picture_size[9:0]) + 1) * 8;
      picture_height = (int'(picture_size[25:16]) + 1) * 8;
      ctu_size = ctu_code[1:0] == 2'd0 ? 32 : ctu_code[1:0] == 2'd1 ? 64 : 128;
      tile_columns = picture_width / 4;
      ctu_rows = (picture_height + ctu_size - 1) / ctu_size;
    endfunction

    function int row_height(int ctu_row);
      return ctu_row == ctu_rows - 1 ? picture_height - ctu_row * ctu_size : ctu_size;
    endfunction

    function int beat_index(int column, int row);
      int ctu_row;
      ctu_row = row / ctu_size;
      return tile_columns * ctu_row * (ctu_size / 4) + column * (row_height(ctu_row) / 4) + (row % ctu_size) / 4;
    endfunction

    function void beat_place(int beat, output int column, output int row);
      int per_ctu_row;
      int ctu_row;
      int offset;
      int per_column;
      per_ctu_row = tile_columns * (ctu_size / 4);
      ctu_row = beat / per_ctu_row;
      if (ctu_row > ctu_rows - 1)
        ctu_row = ctu_rows - 1;
      offset = beat - ctu_row * per_ctu_row;
      per_column = row_height(ctu_row) / 4;
      column = offset / per_column;
      row = ctu_row * ctu_size + (offset % per_column) * 4;
    endfunction

    function int completing_beat(int column, int row);
      int boundary_row;
      int last_row;
      int needed_row;
      int needed_column;
      boundary_row = (row + 4) / ctu_size;
      if (boundary_row < ctu_rows - 1 || (boundary_row == ctu_rows - 1 && picture_height % ctu_size == 0))
        last_row = (boundary_row + 1) * ctu_size - 5;
      else
        last_row = picture_height - 1;
      needed_row = row + 6 < last_row ? row + 6 : last_row;
      needed_column = column + 1 < tile_columns ? column + 1 : tile_columns - 1;
      return beat_index(needed_column, needed_row - needed_row % 4);
    endfunction

    function int required_gap(int beat);
      int column;
      int row;
      int previous_column;
      int previous_row;
      bit new_column;
      if (beat == 0)
        return SLOT;
      beat_place(beat, column, row);
      beat_place(beat - 1, previous_column, previous_row);
      new_column = column != previous_column || row / ctu_size != previous_row / ctu_size;
      if (new_column && previous_row >= (ctu_rows - 1) * ctu_size)
        return RULE_GAP;
      if (column == tile_columns - 1 && !new_column)
        return RULE_GAP;
      return SLOT;
    endfunction

    function void run_model();
      longint keys [$];
      longint last_start;
      longint previous_edge;
      longint complete;
      longint start;
      bit engine_started;
      int first;
      int last;
      int beats;
      int completion;
      int column;
      int row;
      int done_column;
      int done_row;
      bit broken;

      model_count = 0;
      model_drops = 0;
      model_rule_breaks = 0;
      model_extra_at_edge = 0;
      model_pictures = 0;
      engine_started = 1'b0;
      last_start = 0;
      previous_edge = -1000;
      first = 0;
      while (first < source_count && !source_data[first][PICTURE_START])
        first++;

      while (first < source_count) begin
        last = first + 1;
        while (last < source_count && !source_data[last][PICTURE_START])
          last++;
        beats = last - first;
        if (model_pictures >= MAX_PICTURES)
          abort("bench: too many pictures in one stream");
        picture_first_beat[model_pictures] = first;
        set_geometry(picture_size_of[model_pictures], ctu_code_of[model_pictures]);
        model_pictures++;
        if (beats > tile_columns * picture_height / 4)
          abort($sformatf("bench: a %0dx%0d picture cannot hold %0d beats", picture_width, picture_height, beats));

        broken = 1'b0;
        for (int n = 0; n < beats; n++) begin
          if (source_edge[first + n] - previous_edge < required_gap(n)) begin
            model_rule_breaks++;
            broken = 1'b1;
          end
          previous_edge = source_edge[first + n];
        end

        keys.delete();
        for (column = 0; column < tile_columns; column++)
          for (row = 0; row < picture_height; row += 4) begin
            completion = completing_beat(column, row);
            if (completion < beats)
              keys.push_back((longint'(completion) << 24) | (longint'(row / 4) << 11) | longint'(column));
          end
        keys.sort();

        foreach (keys[i]) begin
          completion = int'(keys[i] >> 24);
          row = int'((keys[i] >> 11) & 'h7FF) * 4;
          column = int'(keys[i] & 'h7FF);
          complete = source_edge[first + completion];
          start = engine_started && last_start + SLOT > complete ? last_start + SLOT : complete;
          if (start - complete > MAX_WAIT) begin
            model_drops++;
            continue;
          end
          engine_started = 1'b1;
          last_start = start;
          beat_place(completion, done_column, done_row);
          model_edge[model_count] = start + ENGINE_DEPTH;
          model_complete[model_count] = complete;
          model_source[model_count] = first + beat_index(column, row);
          model_steady[model_count] = done_column > 0 && done_column < tile_columns - 1 &&
                                      done_row / ctu_size > 0 && done_row / ctu_size < ctu_rows - 1;
          model_exact[model_count] = !broken;
          model_count++;

          // windows of the four-row bottom stripe that load while their own beat is being written
          if (picture_height % ctu_size == 0 && row >= picture_height - 4 && start == complete)
            model_extra_at_edge++;
        end
        first = last;
      end
    endfunction

    function void source_from_case();
      source_count = beat_count;
      for (int i = 0; i < beat_count; i++) begin
        source_edge[i] = longint'(beat_lines[i + 1][303:272]);
        source_data[i] = beat_lines[i + 1][271:0];
      end
    endfunction

    function void configuration_from_case();
      logic [15:0] address;
      logic [31:0] size;
      logic [31:0] code;
      logic [31:0] columns;
      logic [31:0] rows;
      bit size_found;
      bit code_found;
      bit columns_found;
      bit rows_found;
      int swap_line;
      int run_line;
      size = '0;
      code = '0;
      columns = '0;
      rows = '0;
      size_found = 1'b0;
      code_found = 1'b0;
      columns_found = 1'b0;
      rows_found = 1'b0;
      swap_line = 0;
      run_line = 0;
      for (int i = 1; i <= regs_count; i++) begin
        address = regs_lines[i][47:32];
        if (address == PICTURE_SIZE_REG) begin
          size = regs_lines[i][31:0];
          size_found = 1'b1;
        end
        if (address == CTU_SIZE_REG) begin
          code = regs_lines[i][31:0];
          code_found = 1'b1;
        end
        if (address == VIRTUAL_COLUMNS_REG) begin
          columns = regs_lines[i][31:0];
          columns_found = 1'b1;
        end
        if (address == VIRTUAL_ROWS_REG) begin
          rows = regs_lines[i][31:0];
          rows_found = 1'b1;
        end
        if (address == BANK_REG && regs_lines[i][1])
          swap_line = i;
        if (address == CONTROL_REG)
          run_line = regs_lines[i][0] ? i : 0;
      end
      if (!size_found || !code_found)
        abort($sformatf("%s: regs.hex does not set the picture and CTU size", case_name));
      regs_set_virtual = columns_found && rows_found;
      regs_run_last = run_line == regs_count && swap_line > 0 && swap_line < run_line;
      picture_size_of[0] = size;
      ctu_code_of[0] = code;
      virtual_columns_of[0] = columns;
      virtual_rows_of[0] = rows;
      for (int i = 1; i <= regs_b_count; i++) begin
        address = regs_b_lines[i][47:32];
        if (address == PICTURE_SIZE_REG)
          size = regs_b_lines[i][31:0];
        if (address == CTU_SIZE_REG)
          code = regs_b_lines[i][31:0];
        if (address == VIRTUAL_COLUMNS_REG)
          columns = regs_b_lines[i][31:0];
        if (address == VIRTUAL_ROWS_REG)
          rows = regs_b_lines[i][31:0];
      end
      for (int p = 1; p < MAX_PICTURES; p++) begin
        picture_size_of[p] = size;
        ctu_code_of[p] = code;
        virtual_columns_of[p] = columns;
        virtual_rows_of[p] = rows;
      end
    endfunction

    function void same_configuration(logic [31:0] size, logic [31:0] code);
      for (int p = 0; p < MAX_PICTURES; p++) begin
        picture_size_of[p] = size;
        ctu_code_of[p] = code;
        virtual_columns_of[p] = '0;
        virtual_rows_of[p] = '0;
      end
    endfunction

    // the case's own file against the schedule that the bench derives from its beats
    task check_case_against_model();
      logic [31:0] columns;
      logic [31:0] rows;
      real value;
      run_model();
      if (model_count != expect_count)
        fail($sformatf("%s: the schedule gives %0d outputs, expect.hex %0d", case_name, model_count, expect_count));
      for (int k = 0; k < model_count && k < expect_count; k++)
        if (model_edge[k] != longint'(expect_lines[k + 1][303:272])) begin
          fail($sformatf("%s: the schedule puts output %0d at edge %0d, expect.hex at %0d", case_name, k,
                         model_edge[k], expect_lines[k + 1][303:272]));
          break;
        end
      if (int'(info_required("beats")) != beat_count || int'(info_required("outputs")) != expect_count)
        fail($sformatf("%s: info.txt counts differ from the files", case_name));
      if (int'(info_required("rule_breaks")) != model_rule_breaks)
        fail($sformatf("%s: %0d rule breaks in the stream, info.txt gives %0d", case_name, model_rule_breaks,
                       int'(info_required("rule_breaks"))));
      if (int'(info_required("drops")) != model_drops)
        fail($sformatf("%s: %0d drops by the schedule, info.txt gives %0d", case_name, model_drops,
                       int'(info_required("drops"))));
      if (info_number("extra_windows_at_beat_edge", value) && int'(value) != model_extra_at_edge)
        fail($sformatf("%s: %0d extra-row windows start at their beat's edge, info.txt gives %0d", case_name,
                       model_extra_at_edge, int'(value)));
      for (int p = 0; p < model_pictures; p++) begin
        set_geometry(picture_size_of[p], ctu_code_of[p]);
        if (int'(info_required($sformatf("picture%0d_width", p))) != picture_width ||
            int'(info_required($sformatf("picture%0d_height", p))) != picture_height ||
            int'(info_required($sformatf("picture%0d_ctu_size", p))) != ctu_size)
          fail($sformatf("%s: picture %0d size differs between regs.hex and info.txt", case_name, p));
      end

      // virtual boundaries as written by regs.hex against info.txt
      if (!regs_set_virtual)
        fail($sformatf("%s: regs.hex does not write VIRTUAL_COLUMNS and VIRTUAL_ROWS", case_name));
      if (!regs_run_last)
        fail($sformatf("%s: regs.hex does not end with a write of RUN after the swap request", case_name));
      for (int p = 0; p < model_pictures; p++) begin
        if (!info_register($sformatf("picture%0d_virtual_columns", p), columns) ||
            !info_register($sformatf("picture%0d_virtual_rows", p), rows))
          fail($sformatf("%s: info.txt gives no virtual boundaries for picture %0d", case_name, p));
        else if (columns !== virtual_columns_of[p] || rows !== virtual_rows_of[p])
          fail($sformatf("%s: picture %0d virtual boundaries differ between regs.hex (%h %h) and info.txt (%h %h)",
                         case_name, p, virtual_columns_of[p], virtual_rows_of[p], columns, rows));
      end
    endtask

    // playback

    function void push_source(longint origin);
      for (int i = 0; i < source_count; i++)
        stream_push(origin + source_edge[i], source_data[i]);
    endfunction

    // a picture with a broken slot rule has only the edges of its outputs judged
    function void push_case_outputs(longint origin, int count = -1);
      for (int k = 1; k <= (count < 0 ? expect_count : count); k++)
        expect_push(origin + longint'(expect_lines[k][303:272]), expect_lines[k][271:0], 1'b0,
                    k > model_count || model_exact[k - 1]);
    endfunction

    function void push_model_outputs(longint origin, bit capture);
      for (int k = 0; k < model_count; k++)
        expect_push(origin + model_edge[k], source_data[model_source[k]], capture, model_exact[k]);
    endfunction

    task start_stream(output longint origin);
      @(posedge core_clk);
      origin = core_edge + 1;
      play_origin = origin;
      observed_count = 0;
      edge_only_count = 0;
      captured_count = 0;
    endtask

    // bank covers the swap request and the write of RUN that follows it
    task program_case(bit second_list, bit coefficients, bit configuration, bit bank, bit skip_run = 1'b0);
      int first_id;
      int last_id;
      int id;
      int count;
      logic [47:0] line;
      bit chosen;
      first_id = -1;
      last_id = -1;
      count = second_list ? regs_b_count : regs_count;
      for (int i = 1; i <= count; i++) begin
        line = second_list ? regs_b_lines[i] : regs_lines[i];
        if (line[47:32] >= COEF_BASE)
          chosen = coefficients;
        else if (line[47:32] == BANK_REG || line[47:32] == CONTROL_REG)
          chosen = bank && !(skip_run && line[47:32] == CONTROL_REG);
        else
          chosen = configuration;
        if (chosen) begin
          id = ahb_issue(line[47:32], 1'b1, line[31:0]);
          if (first_id < 0)
            first_id = id;
          last_id = id;
        end
      end
      for (id = first_id; id >= 0 && id <= last_id; id++) begin
        ahb_wait(id);
        check_okay(id, {case_name, ": "});
      end
    endtask

    function logic [31:0] status_value(int rule_breaks, int drops);
      return {30'd0, drops > 0, rule_breaks > 0};
    endfunction

    function logic [31:0] bank_value(int active, bit pending, bit busy);
      return {28'd0, !(pending || busy), busy, pending, 1'(active)};
    endfunction

    function logic [31:0] error_count_value(int rule_breaks, int drops);
      return {16'(drops > 65535 ? 65535 : drops), 16'(rule_breaks > 65535 ? 65535 : rule_breaks)};
    endfunction

    task report_figures();
      longint start;
      int waiting;
      int stall_free;
      int queued;
      int stall_free_max;
      int queued_max;
      longint gap_sum;
      int gap_count;
      real block_cycles;
      if (observed_count != model_count)
        abort("workload: outputs missing, no figures");
      stall_free_max = 0;
      queued_max = 0;
      gap_sum = 0;
      gap_count = 0;
      for (int k = 0; k < observed_count; k++) begin
        start = observed_edge[k] - play_origin - ENGINE_DEPTH;
        waiting = 0;
        for (int j = k - 1; j >= 0 && observed_edge[j] - play_origin - ENGINE_DEPTH > model_complete[k]; j--)
          waiting++;
        queued = int'(start + ENGINE_DEPTH - model_complete[k]);
        stall_free = queued - SLOT * waiting;
        if (stall_free > stall_free_max)
          stall_free_max = stall_free;
        if (queued > queued_max)
          queued_max = queued;
        if (k > 0 && model_steady[k] && model_steady[k - 1]) begin
          gap_sum += observed_edge[k] - observed_edge[k - 1];
          gap_count++;
        end
      end
      if (gap_count == 0)
        abort("workload: no steady-state outputs, no block interval");
      block_cycles = real'(gap_sum) / gap_count;
      note($sformatf("FIGURE block_cycles %.3f", block_cycles));
      note($sformatf("FIGURE max_latency_cycles %0d", stall_free_max));
      note($sformatf("FIGURE max_queued_latency_cycles %0d", queued_max));
      if (stall_free_max > LATENCY_BOUND)
        fail($sformatf("stall-free latency %0d exceeds %0d cycles", stall_free_max, LATENCY_BOUND));
      if (block_cycles > SLOT)
        fail($sformatf("steady output interval %.3f exceeds %0d cycles", block_cycles, SLOT));
      if (stall_free_max != int'(info_required("max_stall_free_latency")))
        fail("stall-free latency differs from the model's figure");
      if (queued_max != int'(info_required("max_latency_with_waits")))
        fail("latency with waits differs from the model's figure");
      if (block_cycles - info_required("mean_output_interval_steady") > 0.001 ||
          info_required("mean_output_interval_steady") - block_cycles > 0.001)
        fail("steady output interval differs from the model's figure");
    endtask

    // a whole case: its writes, a swap to the bank they filled, its stream and its outputs
    task play_case(string name, bit figures = 1'b0, bit coefficients = 1'b1);
      longint origin;
      load_case(name);
      source_from_case();
      configuration_from_case();
      check_case_against_model();
      arm_watchdog(case_span(20000.0));
      program_case(1'b0, coefficients, 1'b1, 1'b1);
      reg_expect(BANK_REG, bank_value(active_bank, 1'b1, 1'b0), 32'hB, {name, ": swap request: "});
      reg_expect(VIRTUAL_COLUMNS_REG, virtual_columns_of[0], '1, {name, ": "});
      reg_expect(VIRTUAL_ROWS_REG, virtual_rows_of[0], '1, {name, ": "});
      start_stream(origin);
      push_source(origin);
      push_case_outputs(origin);
      wait_outputs(64);
      active_bank ^= 1;
      note($sformatf("%s: %0d beats, %0d outputs checked, %0d of them by edge only, %0d output errors", name, beat_count,
                     observed_count, edge_only_count, output_errors));
      reg_expect(STATUS_REG, status_value(model_rule_breaks, model_drops), '1, {name, ": "});
      reg_expect(ERROR_COUNT_REG, error_count_value(model_rule_breaks, model_drops), '1, {name, ": "});
      reg_expect(BANK_REG, bank_value(active_bank, 1'b0, 1'b0), '1, {name, ": "});
      if (figures)
        report_figures();
    endtask

    // own pictures with every filter off, so that each block leaves as it came

    function logic [271:0] bypass_beat(logic [31:0] side, bit start);
      logic [271:0] beat;
      beat = random_beat();
      beat[271:240] = side;
      beat[PICTURE_START] = start;
      return beat;
    endfunction

    function logic [31:0] random_side(logic [31:0] fields);
      logic [31:0] side;
      side = fields;
      side[31:27] = 5'($urandom);
      side[25:20] = 6'($urandom);
      side[26] = 1'b0;
      return side;
    endfunction

    // appends one picture to the source, at the given gaps or at the rules' minimum when gap is 0
    function void add_picture(logic [31:0] size, logic [31:0] code, logic [31:0] side, longint first_edge,
                                        int beats, int gap);
      longint at_edge;
      int pictures;
      pictures = 0;
      for (int i = 0; i < source_count; i++)
        if (source_data[i][PICTURE_START])
          pictures++;
      picture_size_of[pictures] = size;
      ctu_code_of[pictures] = code;
      set_geometry(size, code);
      if (beats <= 0)
        beats = tile_columns * picture_height / 4;
      at_edge = first_edge;
      for (int n = 0; n < beats; n++) begin
        if (n > 0)
          at_edge += gap > 0 ? gap : required_gap(n);
        source_edge[source_count] = at_edge;
        source_data[source_count] = bypass_beat(side, n == 0);
        source_count++;
      end
    endfunction

    function longint source_last_edge();
      return source_count > 0 ? source_edge[source_count - 1] : 0;
    endfunction

    task play_source(bit capture, output longint origin);
      run_model();
      start_stream(origin);
      push_source(origin);
      push_model_outputs(origin, capture);
    endtask

    // first transfer after each reset, and the reset values

    // picture starts at C to C+2, in reset, and at C+3, the first edge that takes beats, and an 8x8 picture from
    // C+5, all to be ignored without RUN, would break the spacing and leave outputs if taken
    function void beats_at_release(realtime release_time);
      longint first_edge;
      logic [31:0] side;
      first_edge = reset_c_edge_for(release_time);
      side = random_side(bypass_side);
      stream_cut(first_edge);
      for (int k = 0; k < 4; k++)
        stream_push(first_edge + k, bypass_beat(side, 1'b1));
      for (int n = 0; n < 4; n++)
        stream_push(first_edge + 5 + longint'(SLOT * n), bypass_beat(side, n == 0));
    endfunction

    task reset_all(bit run = 1'b1, bit release_beats = 1'b0);
      int id;
      drive_core_reset(1'b0);
      bus_reset = 1'b1;
      arm_watchdog(20000.0);
      repeat (3) @(negedge fabric_clk);
      if (release_beats)
        beats_at_release($realtime + fabric_period + 0.3);
      @(negedge fabric_clk);
      core_judged = 1'b1;
      fabric_judged = 1'b1;
      #(0.3);
      drive_core_reset(1'b1);
      active_bank = 0;
      repeat (3) @(posedge fabric_clk);
      id = ahb_issue(PICTURE_SIZE_REG, 1'b1, 32'h0011_0022);
      bus_reset = 1'b0;
      ahb_wait(id);
      check_okay(id, "first transfer after ahb_hresetn: ");
      if (!same_moment(transfer_accept_time[tslot(id)], bus_release_time))
        fail("first address phase after ahb_hresetn was not taken at the first edge");
      reg_expect(PICTURE_SIZE_REG, 32'h0011_0022, '1, "first transfer after ahb_hresetn: ");
      reg_expect(ID_REG, ID_VALUE);
      reg_expect(CTU_SIZE_REG, 32'h0);
      reg_expect(VIRTUAL_COLUMNS_REG, 32'h0);
      reg_expect(VIRTUAL_ROWS_REG, 32'h0);
      reg_expect(BANK_REG, bank_value(0, 1'b0, 1'b0));
      reg_expect(STATUS_REG, CORE_RESET);
      reg_expect(ERROR_COUNT_REG, 32'h0);
      reg_expect(CONTROL_REG, 32'h0);
      reg_write(PICTURE_SIZE_REG, 32'h0);
      if (run) begin
        reg_write(STATUS_REG, CORE_RESET);
        reg_expect(STATUS_REG, 32'h0, '1, "CORE_RESET cleared: ");
        reg_write(CONTROL_REG, 32'h1);
      end
    endtask

    task run_workload();
      reset_all();
      play_case("workload", 1'b1);
    endtask

    // the bottom stripe's beats of extra_gaps come 16 to 40 cycles apart, so its extra-row windows start at
    // the edge of their beat instead of one slot later
    task run_ctu32();
      reset_all();
      play_case("ctu32");
      play_case("extra_gaps");
      if (model_extra_at_edge == 0)
        fail("extra_gaps: no extra-row window starts at its beat's edge");
      note($sformatf("extra_gaps: %0d extra-row windows started at their beat's edge", model_extra_at_edge));
    endtask

    task run_ctu128();
      reset_all();
      if (file_exists("tests/cases/ctu128/beats.hex")) begin
        play_case("ctu128");
      end else begin
        play_case("ctu128_full");
        play_case("ctu128_short");
      end
    endtask

    // right-edge order: each observed output is named by the block whose expected output it carries, so the
    // order is judged on the blocks that left and not on the positions of expect.hex

    function string block_name(int stripe, int top, int beat);
      int column;
      int row;
      beat_place(beat, column, row);
      return $sformatf("stripe %0d block row %0d column %0d", stripe, (row - top) / 4, column);
    endfunction

    function void check_right_edge_order();
      int stripe_top [$];
      int stripe_bottom [$];
      int order [$];
      int four [$];
      int left [$];
      int output_of [int];
      int beat_of [int];
      bit in_stripe [int];
      int top;
      int bottom;
      int beat;
      int observed;
      int blocks;
      int fours;
      int confirmed;
      bit on_time;
      longint complete;
      logic [31:0] side;

      set_geometry(picture_size_of[0], ctu_code_of[0]);
      top = 0;
      for (int n = 0; n < ctu_rows; n++)
        if (n < ctu_rows - 1 || picture_height % ctu_size == 0) begin
          stripe_top.push_back(top);
          stripe_bottom.push_back((n + 1) * ctu_size - 5);
          top = (n + 1) * ctu_size - 4;
        end
      if (top < picture_height) begin
        stripe_top.push_back(top);
        stripe_bottom.push_back(picture_height - 1);
      end

      // name each observed output after the block of the last two tile columns whose expected output it carries
      for (int m = 0; m < model_count; m++)
        output_of[model_source[m]] = m;
      for (int j = 0; j < observed_count && j < MAX_BEATS; j++)
        for (int column = tile_columns - 2; column < tile_columns; column++)
          for (int row = 0; row < picture_height; row += 4) begin
            beat = beat_index(column, row);
            if (output_of.exists(beat) && observed_data[j] === expect_lines[output_of[beat] + 1][271:0]) begin
              if (beat_of.exists(j))
                fail($sformatf("right-edge order: output %0d matches the expected output of two blocks", j));
              beat_of[j] = beat;
            end
          end

      blocks = 0;
      fours = 0;
      confirmed = 0;
      foreach (stripe_top[s]) begin
        top = stripe_top[s];
        bottom = stripe_bottom[s];

        // block row by block row, column J-2 before column J-1
        order.delete();
        in_stripe.delete();
        for (int row = top; row <= bottom; row += 4)
          for (int column = tile_columns - 2; column < tile_columns; column++) begin
            order.push_back(beat_index(column, row));
            in_stripe[beat_index(column, row)] = 1'b1;
          end
        left.delete();
        for (int j = 0; j < observed_count && j < MAX_BEATS; j++)
          if (beat_of.exists(j) && in_stripe.exists(beat_of[j]))
            left.push_back(j);
        foreach (order[i]) begin
          if (i >= left.size()) begin
            fail($sformatf("right-edge order: %s did not leave", block_name(s, top, order[i])));
            break;
          end
          if (beat_of[left[i]] != order[i]) begin
            fail($sformatf("right-edge order: %s left where %s was due", block_name(s, top, beat_of[left[i]]),
                           block_name(s, top, order[i])));
            break;
          end
          blocks++;
        end

        // the four blocks that complete on the beat holding the stripe's last rows in column J-1
        if (bottom - top >= 7 && left.size() >= 4) begin
          four = '{beat_index(tile_columns - 2, bottom - 7), beat_index(tile_columns - 1, bottom - 7),
                   beat_index(tile_columns - 2, bottom - 3), beat_index(tile_columns - 1, bottom - 3)};
          complete = play_origin + source_edge[beat_index(tile_columns - 1, bottom - 3)];
          on_time = 1'b1;
          foreach (four[i]) begin
            observed = left[left.size() - 4 + i];
            beat = beat_of[observed];
            if (beat != four[i]) begin
              fail($sformatf("right-edge order: %s left as block %0d of the bottom four, where %s was due",
                             block_name(s, top, beat), i, block_name(s, top, four[i])));
              on_time = 1'b0;
              break;
            end
            if (observed_edge[observed] != complete + longint'(ENGINE_DEPTH) + longint'(SLOT * i)) begin
              fail($sformatf("right-edge order: %s left %0d cycles after its completing beat, expected %0d",
                             block_name(s, top, beat), observed_edge[observed] - complete, ENGINE_DEPTH + SLOT * i));
              on_time = 1'b0;
              break;
            end
          end
          if (on_time)
            fours++;
        end

        // where a block's luma is not filtered, its expected luma must be its own input
        foreach (order[i]) begin
          side = source_data[order[i]][271:240];
          if (output_of.exists(order[i]) && (!side[0] || side[7:3] > 5'd22)) begin
            if (expect_lines[output_of[order[i]] + 1][159:0] !== source_data[order[i]][159:0])
              fail($sformatf("right-edge order: expect.hex gives %s luma other than its unfiltered input",
                             block_name(s, top, order[i])));
            confirmed++;
          end
        end
      end
      note($sformatf("%s: right-edge order: %0d stripes, %0d blocks of columns %0d and %0d in order, %0d bottom fours on time",
                     case_name, stripe_top.size(), blocks, tile_columns - 2, tile_columns - 1, fours));
      note($sformatf("%s: right-edge order: %0d blocks named by their unfiltered luma", case_name, confirmed));
    endfunction

    task run_wide();
      reset_all();
      play_case("wide");
      check_right_edge_order();
    endtask

    // swap: BANK reads, lane 3 refused while a bank is not free, the busy old bank, and configuration written
    // in mid-picture

    function int word_read_by(logic [31:0] side);
      if (side[1])
        return 239 + int'(side[10:8]);
      if (side[2])
        return 239 + int'(side[13:11]);
      if (side[16:14] >= 3'd1 && side[16:14] <= 3'd4)
        return 246 + int'(side[16:14]);
      if (side[19:17] >= 3'd1 && side[19:17] <= 3'd4)
        return 250 + int'(side[19:17]);
      return 239 + int'(side[10:8]);
    endfunction

    // one of three distinct candidates always differs from both values
    function logic [31:0] other_value(logic [31:0] first, logic [31:0] second, logic [31:0] candidates [3]);
      foreach (candidates[i])
        if (candidates[i] != first && candidates[i] != second)
          return candidates[i];
      return candidates[0];
    endfunction

    task write_configuration(logic [31:0] size, logic [31:0] code, logic [31:0] columns, logic [31:0] rows,
                             string what);
      reg_write(PICTURE_SIZE_REG, size, what);
      reg_write(CTU_SIZE_REG, code, what);
      reg_write(VIRTUAL_COLUMNS_REG, columns, what);
      reg_write(VIRTUAL_ROWS_REG, rows, what);
    endtask

    task run_swap();
      longint origin;
      longint second_start;
      longint last_beat;
      longint swap_edge;
      realtime second_start_time;
      realtime first_end_time;
      int second_index;
      int first_outputs;
      int word;
      int id;
      logic [127:0] garbage;
      logic [31:0] first_size;
      logic [31:0] first_code;
      logic [31:0] first_columns;
      logic [31:0] first_rows;
      logic [31:0] size;
      logic [31:0] code;
      logic [31:0] columns;
      logic [31:0] rows;
      logic [31:0] next_size;

      reset_all();
      load_case("swap");
      if (regs_b_count == 0)
        abort("swap: regs_b.hex missing");
      source_from_case();
      configuration_from_case();
      first_size = picture_size_of[0];
      first_code = ctu_code_of[0];
      first_columns = virtual_columns_of[0];
      first_rows = virtual_rows_of[0];

      // the second picture's configuration, which the bench writes while the first picture streams
      configuration_from_info(1, size, code, columns, rows);
      for (int p = 1; p < MAX_PICTURES; p++) begin
        picture_size_of[p] = size;
        ctu_code_of[p] = code;
        virtual_columns_of[p] = columns;
        virtual_rows_of[p] = rows;
      end
      check_case_against_model();
      if (model_pictures != 2)
        abort("swap: the case must hold two pictures");
      if (columns == first_columns && rows == first_rows)
        fail("swap: both pictures have the same virtual boundaries, so a change between pictures goes unseen");
      second_index = picture_first_beat[1];
      first_outputs = 0;
      for (int k = 0; k < model_count; k++)
        if (model_source[k] < second_index)
          first_outputs++;
      arm_watchdog(case_span(100000.0));

      program_case(1'b0, 1'b1, 1'b1, 1'b1);
      reg_expect(BANK_REG, bank_value(0, 1'b1, 1'b0), 32'hB, "swap: first request: ");
      start_stream(origin);
      push_source(origin);
      push_case_outputs(origin);
      second_start = origin + source_edge[second_index];
      second_start_time = core_edge_time(second_start);
      first_end_time = core_edge_time(origin + source_edge[second_index - 1]);

      wait_core_edge(origin + source_edge[0] + 4);
      reg_expect(BANK_REG, bank_value(1, 1'b0, 1'b0), '1, "swap: first picture: ");

      // size change: other values early in the first picture, then the second picture's own halfway through
      write_configuration(other_value(first_size, size, '{32'h0003_0005, 32'h0005_0003, 32'h0001_0001}),
                          other_value(first_code, code, '{32'h0, 32'h1, 32'h2}),
                          other_value(first_columns, columns, '{32'h0000_1402, 32'h0000_0C01, 32'h0000_0003}),
                          other_value(first_rows, rows, '{32'h0000_1803, 32'h0000_0802, 32'h0000_0005}),
                          "swap: other configuration: ");
      wait_core_edge(origin + (source_edge[0] + source_edge[second_index - 1]) / 2);
      write_configuration(size, code, columns, rows, "swap: second configuration: ");
      reg_expect(PICTURE_SIZE_REG, size, '1, "swap: second configuration: ");
      reg_expect(CTU_SIZE_REG, code, '1, "swap: second configuration: ");
      reg_expect(VIRTUAL_COLUMNS_REG, columns, '1, "swap: second configuration: ");
      reg_expect(VIRTUAL_ROWS_REG, rows, '1, "swap: second configuration: ");
      if ($realtime > first_end_time)
        fail("bench: the configuration writes did not end within the first picture");

      program_case(1'b1, 1'b1, 1'b1, 1'b1);
      reg_write(BANK_REG, 32'h2, "swap: ");
      reg_expect(BANK_REG, bank_value(1, 1'b1, 1'b0), 32'hB, "swap: second request: ");
      if ($realtime > second_start_time - 100.0)
        fail("swap: the bank writes did not end before the second picture");

      // lane 3 of a word that the second picture reads, refused in the bank that it will read
      word = word_read_by(source_data[second_index][271:240]);
      garbage = {$urandom, $urandom, $urandom, $urandom};
      for (int lane = 0; lane < 3; lane++)
        reg_write(COEF_BASE + 16'(16 * word + 4 * lane), garbage[32 * lane +: 32], "swap: ");
      lane3_refused(word, garbage[127:96], "swap: swap pending: ", id);
      ahb_wait(id);
      reg_expect(BANK_REG, bank_value(1, 1'b1, 1'b0), '1, "swap: after the refused write: ");
      wait_core_edge(second_start + 4);
      reg_expect(BANK_REG, bank_value(0, 1'b0, 1'b0), '1, "swap: second picture: ");
      wait_outputs(64);
      active_bank = 0;
      note($sformatf("swap: %0d beats, %0d outputs checked, %0d output errors", beat_count, observed_count, output_errors));
      reg_expect(STATUS_REG, 32'h0, '1, "swap: ");
      reg_expect(ERROR_COUNT_REG, 32'h0, '1, "swap: ");

      // four blocks of an 8x8 picture are still in the engine when the next picture, of the size and CTU size
      // written during the 8x8 one, takes a swap
      reg_write(PICTURE_SIZE_REG, 32'h0);
      reg_write(CTU_SIZE_REG, 32'h0);
      next_size = 32'h0004_0001;
      source_count = 0;
      add_picture(32'h0, 32'h0, random_side(bypass_side), 0, 4, 200);
      last_beat = source_last_edge();
      add_picture(next_size, 32'h1, random_side(bypass_side), last_beat + RULE_GAP, 0, 0);
      play_source(1'b0, origin);
      wait_core_edge(origin + 2);
      write_configuration(next_size, 32'h1, 32'h0000_0C01, 32'h0000_0802, "swap: 16x40 picture: ");
      reg_write(BANK_REG, 32'h2, "swap: ");
      reg_expect(BANK_REG, bank_value(0, 1'b1, 1'b0), 32'hB, "swap: third request: ");
      if ($realtime > core_edge_time(origin + last_beat))
        fail("bench: the writes for the 16x40 picture did not end within the 8x8 picture");
      swap_edge = origin + last_beat + RULE_GAP;
      wait_core_edge(swap_edge + 6);
      id = ahb_issue(BANK_REG, 1'b0, '0);
      ahb_wait(id);
      check_okay(id, "swap: ");
      if (transfer_end_time[tslot(id)] > core_edge_time(origin + last_beat + 44))
        fail("swap: a BANK read outlasts the busy old bank, so BANK[2] went unchecked");
      else if (transfer_rdata[tslot(id)] !== bank_value(1, 1'b0, 1'b1))
        fail($sformatf("swap: BANK reads %h while the earlier picture's blocks are in the engine, expected %h",
                       transfer_rdata[tslot(id)], bank_value(1, 1'b0, 1'b1)));
      wait_outputs(64);
      active_bank = 1;
      note($sformatf("swap: 16x40 picture in CTU 64 after an 8x8 one, %0d outputs checked, %0d output errors",
                     observed_count, output_errors));
      reg_expect(BANK_REG, bank_value(1, 1'b0, 1'b0), '1, "swap: old bank released: ");

      // lane 3 served while the old bank, which holds the first picture's coefficients, is still read
      reg_write(PICTURE_SIZE_REG, 32'h0);
      reg_write(CTU_SIZE_REG, 32'h0);
      source_count = 0;
      add_picture(32'h0, 32'h0, random_side(bypass_side), 0, 4, 200);
      last_beat = source_last_edge();
      add_picture(32'h0, 32'h0, random_side(bypass_side), last_beat + longint'(SLOT), 0, 0);
      play_source(1'b0, origin);
      wait_core_edge(origin + 2);
      reg_write(BANK_REG, 32'h2, "swap: ");
      word = word_read_by(beat_lines[1][271:240]);
      garbage = {$urandom, $urandom, $urandom, $urandom};
      for (int lane = 0; lane < 3; lane++)
        reg_write(COEF_BASE + 16'(16 * word + 4 * lane), garbage[32 * lane +: 32], "swap: ");
      swap_edge = origin + last_beat + longint'(SLOT);
      if (core_edge > swap_edge)
        fail("bench: the staged lanes were not written before the busy old bank");
      wait_core_edge(swap_edge + 1);
      lane3_refused(word, garbage[127:96], "swap: old bank busy: ", id);
      ahb_wait(id);
      if (transfer_end_time[tslot(id)] > core_edge_time(origin + last_beat + 44))
        fail("swap: the lane-3 write outlasts the busy old bank, so BANK[2] went unchecked");
      wait_outputs(64);
      active_bank = 0;
      reg_expect(BANK_REG, bank_value(0, 1'b0, 1'b0), '1, "swap: old bank released again: ");

      // the first picture again from the bank that the refused write aimed at
      write_configuration(first_size, first_code, first_columns, first_rows, "swap: first configuration: ");
      reg_write(BANK_REG, 32'h2, "swap: ");
      source_from_case();
      source_count = second_index;
      same_configuration(first_size, first_code);
      run_model();
      if (model_count != first_outputs)
        abort("bench: the first picture alone gives another schedule");
      start_stream(origin);
      push_source(origin);
      push_case_outputs(origin, first_outputs);
      wait_outputs(64);
      active_bank = 1;
      note($sformatf("swap: first picture again after the refused writes, %0d outputs checked, %0d output errors",
                     observed_count, output_errors));
      reg_expect(BANK_REG, bank_value(1, 1'b0, 1'b0), '1, "swap: first picture again: ");

      // the active bank now holds the words of regs.hex and the other bank those of regs_b.hex
      swap_at_picture_start(active_bank);
    endtask

    // swap request against a picture start

    function void play_edge_picture(longint origin);
      play_origin = origin;
      observed_count = 0;
      edge_only_count = 0;
      captured_count = 0;
      push_source(origin);
      for (int k = 1; k <= expect_count; k++)
        expect_push(origin + longint'(expect_lines[k][303:272]), expect_lines[k][271:0], 1'b1, 1'b1);
    endfunction

    function int blocks_from_bank(int bank, int expect_bank);
      int count;
      count = 0;
      for (int k = 0; k < captured_count && k < expect_count; k++)
        if (captured[k] === (bank == expect_bank ? expect_lines[k + 1][271:0] : expect_b_lines[k + 1][271:0]))
          count++;
      return count;
    endfunction

    function void judge_edge_picture(int bank, int expect_bank, string what);
      int from_bank;
      int from_other;
      from_bank = blocks_from_bank(bank, expect_bank);
      from_other = blocks_from_bank(bank ^ 1, expect_bank);
      if (captured_count != expect_count || from_bank != expect_count)
        fail($sformatf("%s%0d of %0d blocks left, %0d of them filtered with bank %0d, which BANK names, and %0d with bank %0d",
                       what, captured_count, expect_count, from_bank, bank, from_other, bank ^ 1));
    endfunction

    // the length of the crossing is not specified, so the edge that serves a BANK write is known only to lie
    // between its address phase and the end of its response, and the picture start is swept across that
    // window one core edge at a time, at both phases of the two clocks, to meet the serving edge once
    task swap_at_picture_start(int expect_bank);
      longint origin;
      longint start_edge;
      longint fabric_index;
      longint earliest;
      longint latest;
      logic [31:0] value;
      string what;
      int offset;
      int id;
      int cases;
      int first_taken;
      int pending;
      bit past_window;
      real lead;

      load_case("swap_edge");
      if (expect_b_count != expect_count)
        abort("swap_edge: expect_b.hex missing");
      source_from_case();
      configuration_from_case();
      check_case_against_model();
      program_case(1'b0, 1'b0, 1'b1, 1'b0);

      for (int phase = 0; phase < 2; phase++) begin
        first_taken = -1;
        pending = 0;
        cases = 0;
        past_window = 1'b0;
        lead = 0.0;
        for (offset = -1; !past_window; offset++) begin
          what = $sformatf("swap_edge: picture start %0d edges after the request's address phase: ", offset);
          if (offset > EDGE_SWEEP_LIMIT)
            abort($sformatf("bench: a BANK write still open %0d core edges after its address phase", EDGE_SWEEP_LIMIT));
          arm_watchdog(20000.0);
          ahb_wait_idle();
          fabric_index = fabric_edge + 4;
          if (fabric_index % 2 != phase)
            fabric_index++;
          start_edge = first_core_edge_after(fabric_edge_time(fabric_index)) + offset;
          lead = fabric_edge_time(fabric_index) - core_edge_time(start_edge - offset - 1);
          origin = start_edge - source_edge[0];
          play_edge_picture(origin);
          wait_fabric_edge(fabric_index - 1);
          id = ahb_issue(BANK_REG, 1'b1, 32'h2);
          ahb_wait(id);
          check_okay(id, what);
          if (!same_moment(transfer_accept_time[tslot(id)], fabric_edge_time(fabric_index)))
            abort("bench: the swap request missed its address phase");
          earliest = first_core_edge_after(transfer_accept_time[tslot(id)]);
          latest = first_core_edge_after(transfer_end_time[tslot(id)]) - 1;
          past_window = latest < start_edge;
          wait_outputs(64);
          cases++;

          reg_read(BANK_REG, value, what);
          if (value === bank_value(active_bank ^ 1, 1'b0, 1'b0)) begin
            if (earliest >= start_edge)
              fail({what, "a request that cannot have reached the core before the picture start swapped the banks for that picture"});
            if (first_taken < 0)
              first_taken = offset;
            active_bank ^= 1;
            judge_edge_picture(active_bank, expect_bank, what);
          end else if (value === bank_value(active_bank, 1'b1, 1'b0)) begin
            if (latest < start_edge)
              fail({what, "a request answered before the picture start was left pending"});
            pending++;
            judge_edge_picture(active_bank, expect_bank, what);

            // the request left pending goes to the next picture start
            start_stream(origin);
            play_edge_picture(origin);
            wait_outputs(64);
            active_bank ^= 1;
            reg_expect(BANK_REG, bank_value(active_bank, 1'b0, 1'b0), '1, {what, "next picture: "});
            judge_edge_picture(active_bank, expect_bank, {what, "next picture: "});
          end else begin
            fail($sformatf("%sBANK reads %h, neither the swap done (%h) nor pending (%h)", what, value,
                           bank_value(active_bank ^ 1, 1'b0, 1'b0), bank_value(active_bank, 1'b1, 1'b0)));
            active_bank = int'(value[0]);
          end
        end
        note($sformatf("swap_edge: fabric edges %.2f ns past a core edge: %0d picture starts from 1 edge before a swap request's address phase to %0d edges after it, %0d left the request pending, the first to take it came %0d edges after",
                       lead, cases, offset - 1, pending, first_taken));
      end
    endtask

    // slot rules: counts, RW1C, and a swap after a picture that lost blocks

    task run_slot_rules();
      longint origin;
      int rule_breaks;
      int drops;
      int id;
      int second_outputs;
      string name;
      string rule_name;
      string drop_name;
      int rule_bit;
      int drop_bit;
      logic [31:0] size;
      bit found;

      reset_all();
      play_case("slot_rules");
      rule_breaks = model_rule_breaks;
      drops = model_drops;
      if (rule_breaks == 0 || drops == 0)
        fail("slot_rules: the case breaks no rule or drops no block");
      second_outputs = 0;
      for (int k = 0; k < model_count; k++)
        if (model_source[k] >= picture_first_beat[1])
          second_outputs++;
      if (second_outputs != beat_count - picture_first_beat[1] ||
          second_outputs != int'(info_required("picture1_outputs")))
        fail("slot_rules: the second picture does not keep every block");
      found = 1'b0;
      foreach (info_lines[i])
        if ($sscanf(info_lines[i], "%s %s %d %s %d", name, rule_name, rule_bit, drop_name, drop_bit) == 5 &&
            name == "status_expected") begin
          found = 1'b1;
          if (status_value(rule_breaks, drops) != {30'd0, 1'(drop_bit), 1'(rule_bit)})
            fail("slot_rules: the status in info.txt differs from the counts");
        end
      if (!found)
        fail("slot_rules: info.txt gives no status_expected");

      reg_write(STATUS_REG, 32'h0, "slot_rules: ");
      reg_expect(STATUS_REG, 32'h3, '1, "slot_rules: write of 0: ");
      reg_expect(ERROR_COUNT_REG, error_count_value(rule_breaks, drops), '1, "slot_rules: write of 0: ");
      reg_write(STATUS_REG, 32'h1, "slot_rules: ");
      reg_expect(STATUS_REG, 32'h2, '1, "slot_rules: rule error cleared: ");
      reg_expect(ERROR_COUNT_REG, error_count_value(0, drops), '1, "slot_rules: rule error cleared: ");
      reg_write(STATUS_REG, 32'h2, "slot_rules: ");
      reg_expect(STATUS_REG, 32'h0, '1, "slot_rules: drop error cleared: ");
      reg_expect(ERROR_COUNT_REG, 32'h0, '1, "slot_rules: drop error cleared: ");

      // a 16x64 picture at one beat a cycle for three tile columns, then a clean one that takes a swap
      size = 32'h0007_0001;
      reg_write(PICTURE_SIZE_REG, size);
      reg_write(CTU_SIZE_REG, 32'h0);
      source_count = 0;
      add_picture(size, 32'h0, random_side(bypass_side), 0, 24, 1);
      add_picture(size, 32'h0, random_side(bypass_side), source_last_edge() + 600, 0, 0);
      play_source(1'b0, origin);
      wait_core_edge(origin + 1);
      reg_write(BANK_REG, 32'h2, "slot_rules: ");
      for (int lane = 0; lane < 3; lane++)
        reg_write(COEF_BASE + 16'(16 * 255 + 4 * lane), $urandom, "slot_rules: ");
      lane3_refused(255, $urandom, "slot_rules: swap pending: ", id);
      ahb_wait(id);
      wait_outputs(64);
      active_bank ^= 1;
      reg_write(COEF_BASE + 16'(16 * 255 + 12), $urandom, "slot_rules: lane 3 again after the swap: ");
      if (model_drops == 0)
        fail("bench: the one-beat-a-cycle picture lost no block");
      note($sformatf("slot_rules: own pictures with %0d rule breaks and %0d drops, %0d outputs checked, %0d of them by edge only",
               model_rule_breaks, model_drops, observed_count, edge_only_count));
      reg_expect(BANK_REG, bank_value(active_bank, 1'b0, 1'b0), '1, "slot_rules: swap after drops: ");
      reg_expect(STATUS_REG, status_value(model_rule_breaks, model_drops), '1, "slot_rules: own pictures: ");
      reg_expect(ERROR_COUNT_REG, error_count_value(model_rule_breaks, model_drops), '1, "slot_rules: own pictures: ");
      reg_write(STATUS_REG, 32'h3, "slot_rules: ");
      reg_expect(STATUS_REG, 32'h0, '1, "slot_rules: both cleared: ");
      reg_expect(ERROR_COUNT_REG, 32'h0, '1, "slot_rules: both cleared: ");

      load_case("clear_run");
      source_from_case();
      configuration_from_case();
      check_case_against_model();
      for (int k = 0; k < model_count; k++)
        expected_by_beat[model_source[k]] = expect_lines[k + 1][271:0];
      program_case(1'b0, 1'b1, 1'b1, 1'b1, 1'b1);
      clear_run_near_beat(24);
      clear_run_near_beat(28);
      reg_expect(BANK_REG, bank_value(active_bank, 1'b0, 1'b0), '1, "clear_run: ");
    endtask

    // RUN cleared next to an extra-row beat

    // the observed outputs against the schedule of the first beats of the source, exactly or by edge only
    function bit outputs_match(longint origin, int beats, bit edges_only);
      source_count = beats;
      run_model();
      if (observed_count != model_count)
        return 1'b0;
      for (int k = 0; k < model_count; k++) begin
        if (observed_edge[k] != origin + model_edge[k])
          return 1'b0;
        if (!edges_only && observed_data[k] !== expected_by_beat[model_source[k]])
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // In the 16x32 picture of clear_run, the beat X of tile column 2 that holds rows 24 to 27 completes two
    // windows of column 1, and the one that holds the extra rows 28 to 31 completes a third. Either way
    // the last of them waits one slot for the engine. A beat two cycles after X is ignored when RUN is
    // cleared at X or X+1, and the windows that X completed must still leave as the model gives them. X
    // is swept across the serving window of the RUN write one core edge at a time, at both fabric phases,
    // because the serving edge is known only to lie between the address phase and the end of the response.
    task clear_run_near_beat(int row);
      int extra_beat;
      longint origin;
      longint beat_edge;
      longint fabric_index;
      longint earliest;
      longint latest;
      logic [31:0] status;
      logic [31:0] counts;
      string what;
      int id;
      int outcome;
      int last_outcome;
      int outcomes [3];
      bit past_window;

      source_from_case();
      set_geometry(picture_size_of[0], ctu_code_of[0]);
      extra_beat = beat_index(2, row);
      if (picture_width != 16 || picture_height != 32 || ctu_size != 32 || required_gap(extra_beat) != SLOT)
        abort("bench: clear_run is not a 16x32 picture in CTU 32");
      source_edge[extra_beat + 1] = source_edge[extra_beat] + 2;
      source_data[extra_beat + 1] = bypass_beat(random_side(bypass_side), 1'b0);

      for (int phase = 0; phase < 2; phase++) begin
        outcomes = '{0, 0, 0};
        last_outcome = 0;
        past_window = 1'b0;
        for (int offset = -3; !past_window; offset++) begin
          what = $sformatf("clear_run: beat X of row %0d %0d edges after the RUN write's address phase: ", row, offset);
          if (offset > EDGE_SWEEP_LIMIT)
            abort($sformatf("bench: a RUN write still open %0d core edges after its address phase", EDGE_SWEEP_LIMIT));
          arm_watchdog(20000.0);
          ahb_wait_idle();
          reg_write(CONTROL_REG, 32'h1, what);

          // the picture up to X and one more beat, then RUN cleared near X
          fabric_index = fabric_edge + 100;
          if (fabric_index % 2 != phase)
            fabric_index++;
          beat_edge = first_core_edge_after(fabric_edge_time(fabric_index)) + offset;
          origin = beat_edge - source_edge[extra_beat];
          if (origin <= core_edge + 4)
            abort("bench: no time to queue the picture ahead of its beat X");
          free_outputs = 1'b1;
          observed_count = 0;
          for (int i = 0; i <= extra_beat + 1; i++)
            stream_push(origin + source_edge[i], source_data[i]);
          wait_fabric_edge(fabric_index - 1);
          id = ahb_issue(CONTROL_REG, 1'b1, 32'h0);
          ahb_wait(id);
          check_okay(id, what);
          if (!same_moment(transfer_accept_time[tslot(id)], fabric_edge_time(fabric_index)))
            abort("bench: the RUN write missed its address phase");
          earliest = first_core_edge_after(transfer_accept_time[tslot(id)]);
          latest = first_core_edge_after(transfer_end_time[tslot(id)]) - 1;
          while (stream_head < stream_tail || core_edge < beat_edge + 64)
            @(posedge core_clk);
          free_outputs = 1'b0;

          // 0: the beat after X was taken and broke the spacing, 1: X was taken and the beat after it
          // ignored, 2: X was ignored
          if (outcomes[0] + outcomes[1] + outcomes[2] == 0 && phase == 0 && row == 24)
            active_bank ^= 1;
          reg_read(STATUS_REG, status, what);
          reg_read(ERROR_COUNT_REG, counts, what);
          if (status == 32'h1) begin
            outcome = 0;
            if (counts != 32'h1)
              fail($sformatf("%sERROR_COUNT reads %h after one rule break", what, counts));
            if (latest < beat_edge + 2)
              fail({what, "the beat after X was taken although RUN was cleared before it"});
            if (!outputs_match(origin, extra_beat + 2, 1'b1))
              fail($sformatf("%s%0d outputs do not leave at the edges of the picture with its rule break", what,
                             observed_count));
            reg_write(STATUS_REG, 32'h1, what);
          end else begin
            if (status != 32'h0 || counts != 32'h0)
              fail($sformatf("%sSTATUS reads %h and ERROR_COUNT %h without a rule break", what, status, counts));
            if (outputs_match(origin, extra_beat + 1, 1'b0)) begin
              outcome = 1;
              if (earliest > beat_edge + 1 || latest < beat_edge)
                fail({what, "X was taken and the beat after it ignored, which the RUN write cannot have caused"});
            end else if (outputs_match(origin, extra_beat, 1'b0)) begin
              outcome = 2;
              if (earliest > beat_edge - 1)
                fail({what, "X was ignored although RUN was cleared after it"});
            end else begin
              outcome = -1;
              fail($sformatf("%s%0d outputs match neither X taken nor X ignored", what, observed_count));
            end
          end
          if (outcome >= 0) begin
            if (outcome < last_outcome)
              fail($sformatf("%soutcome %0d after outcome %0d at an earlier X", what, outcome, last_outcome));
            last_outcome = outcome;
            outcomes[outcome]++;
          end
          past_window = outcome == 2;
        end
        note($sformatf("clear_run: row %0d, phase %0d: beat after X taken %0d times, X taken and the beat after it ignored %0d times, X ignored %0d times",
                       row, phase, outcomes[0], outcomes[1], outcomes[2]));
        if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
          fail("clear_run: the sweep did not cross the serving edge of the RUN write");
      end
      reg_expect(STATUS_REG, 32'h0, '1, "clear_run: ");
    endtask

    // core reset

    function void judge_traffic(int id);
      int slot;
      realtime accept;
      bit in_reset;
      slot = tslot(id);
      accept = transfer_accept_time[slot];
      in_reset = accept > core_down_time && accept < core_up_time - 0.01;
      traffic_count++;
      if (transfer_lost[slot]) begin
        fail($sformatf("core_reset: %s got no response", transfer_name(id)));
      end else if (zero_wait_access(transfer_address[slot], transfer_write[slot])) begin
        check_okay(id, "core_reset: ");
        if (transfer_address[slot] == ID_REG && transfer_rdata[slot] !== ID_VALUE)
          fail($sformatf("core_reset: ID read returned %h", transfer_rdata[slot]));
        if (in_reset)
          traffic_served++;
      end else if (in_reset) begin
        // an address phase at G finds the view still high and ends with ERROR after wait states, one from G+1
        // to F+2 gets ERROR without wait states
        if (!transfer_error[slot])
          fail($sformatf("core_reset: %s while the core is in reset was not refused", transfer_name(id)));
        else if (same_moment(accept, fabric_edge_time(reset_g_edge())) && transfer_waits[slot] == 0)
          fail($sformatf("core_reset: %s with its address phase at G got ERROR without a wait state",
                         transfer_name(id)));
        else if (!same_moment(accept, fabric_edge_time(reset_g_edge())) && transfer_waits[slot] != 0)
          fail($sformatf("core_reset: %s with its address phase after G took %0d wait states before ERROR",
                         transfer_name(id), transfer_waits[slot]));
        traffic_refused++;
      end else if (transfer_write[slot] && transfer_address[slot] >= COEF_BASE && accept < core_down_time) begin
        // the swap requested before the reset is still pending, so lane 3 is refused however the reset meets it
        if (!transfer_error[slot])
          fail($sformatf("core_reset: %s with a swap pending was not refused", transfer_name(id)));
        traffic_refused++;
      end else if (transfer_end_time[slot] < core_down_time || accept > core_up_time - 0.01) begin
        if (transfer_error[slot])
          fail($sformatf("core_reset: %s got ERROR with the core running", transfer_name(id)));
      end else if (transfer_error[slot]) begin
        // accepted before the fall: the reset falls during the access, so any ERROR comes after wait states
        if (transfer_waits[slot] == 0)
          fail($sformatf("core_reset: %s met by the reset got ERROR without a wait state", transfer_name(id)));
        traffic_refused++;
      end
    endfunction

    task core_traffic();
      int id;
      int step;
      step = 0;
      while (!traffic_stop) begin
        case (step % 4)
          0: id = ahb_issue(ID_REG, 1'b0, '0);
          1: id = ahb_issue(CTU_SIZE_REG, 1'b0, '0);
          2: id = ahb_issue(COEF_BASE + 16'(16 * 255), 1'b1, $urandom);
          default: id = ahb_issue(COEF_BASE + 16'(16 * 255 + 12), 1'b1, $urandom, 3'd2, NONSEQ, 1'b1, 0, 20000);
        endcase
        step++;
        ahb_wait(id);
        judge_traffic(id);
      end
    endtask

    task release_core_at(longint fabric_index);
      wait_fabric_edge(fabric_index);
      #(0.3);
      drive_core_reset(1'b1);
    endtask

    // software restores the configuration, requests the swap and sets RUN after a core reset, and the case's
    // picture start comes in the first core cycle after the response of the RUN write
    task restore_and_run(string what, bit coefficients);
      longint origin;
      source_from_case();
      configuration_from_case();
      run_model();
      if (!source_data[0][PICTURE_START])
        abort($sformatf("bench: %s does not begin with a picture start", case_name));
      if (stream_head < stream_tail)
        abort("bench: beats still queued before the write of RUN");
      reg_expect(STATUS_REG, CORE_RESET, '1, {what, "before RUN: "});
      reg_expect(CONTROL_REG, 32'h0, '1, {what, "before RUN: "});
      program_case(1'b0, coefficients, 1'b1, 1'b1, 1'b1);
      run_watch_beat = source_data[0];
      run_watch_edge = 0;
      run_watch_id = ahb_issue(CONTROL_REG, 1'b1, 32'h1);
      ahb_wait(run_watch_id);
      check_okay(run_watch_id, what);
      if (run_watch_edge == 0)
        abort($sformatf("%sno picture start followed the write of RUN", what));
      origin = run_watch_edge - source_edge[0];
      play_origin = origin;
      observed_count = 0;
      edge_only_count = 0;
      captured_count = 0;
      for (int i = 1; i < source_count; i++)
        stream_push(origin + source_edge[i], source_data[i]);
      push_case_outputs(origin);
      wait_outputs(64);
      active_bank ^= 1;
      note($sformatf("%s%s from a picture start %.2f ns after the RUN response, %0d outputs checked, %0d output errors",
                     what, case_name, core_edge_time(run_watch_edge) - transfer_end_time[tslot(run_watch_id)],
                     observed_count, output_errors));
      reg_expect(CONTROL_REG, 32'h1, '1, what);
      reg_expect(BANK_REG, bank_value(active_bank, 1'b0, 1'b0), '1, what);
      reg_expect(ERROR_COUNT_REG, error_count_value(model_rule_breaks, model_drops), '1, what);

      // CORE_RESET is write-one-to-clear like the other bits
      reg_expect(STATUS_REG, CORE_RESET | status_value(model_rule_breaks, model_drops), '1, what);
      reg_write(STATUS_REG, 32'h3, what);
      reg_expect(STATUS_REG, CORE_RESET, '1, {what, "writes of the other bits: "});
      reg_write(STATUS_REG, CORE_RESET, what);
      reg_expect(STATUS_REG, 32'h0, '1, {what, "CORE_RESET cleared: "});
    endtask

    task run_core_reset();
      longint origin;
      longint reset_edge;
      longint release_edge;
      longint first_edge;
      longint quiet_edge;
      longint pulse_edge;
      longint pulse_fabric_edge;
      realtime release_time;
      logic [31:0] side;
      int middle;
      int id_idle;
      int id_identifier;
      int id_write;
      int id_read;
      int id;

      reset_all();
      load_case("reset_after");
      source_from_case();
      configuration_from_case();
      check_case_against_model();
      arm_watchdog(300000.0);

      // coefficients and a swap request, taken by a two-beat picture with one spacing break
      program_case(1'b0, 1'b1, 1'b0, 1'b1);
      side = random_side(bypass_side);
      source_count = 0;
      add_picture(32'h0, 32'h0, side, 0, 2, 4);
      play_source(1'b0, origin);
      wait_outputs(16);
      active_bank = 1;
      reg_expect(STATUS_REG, 32'h1, '1, "core_reset: before reset: ");
      reg_expect(ERROR_COUNT_REG, 32'h1, '1, "core_reset: before reset: ");
      reg_expect(BANK_REG, bank_value(1, 1'b0, 1'b0), '1, "core_reset: before reset: ");
      reg_expect(CONTROL_REG, 32'h1, '1, "core_reset: before reset: ");

      // the case, cut in mid-picture while a swap is pending and the bus is busy
      program_case(1'b0, 1'b0, 1'b1, 1'b0);
      load_case("reset_after");
      source_from_case();
      configuration_from_case();
      run_model();
      start_stream(origin);
      push_source(origin);
      push_case_outputs(origin);
      middle = expect_count / 2;
      reset_edge = origin + longint'(expect_lines[middle][303:272]) + 3;
      if (longint'(expect_lines[middle + 1][303:272]) + origin < reset_edge + 3)
        abort("bench: no quiet edge for the core reset");
      wait_core_edge(origin + 2);
      reg_write(BANK_REG, 32'h2, "core_reset: ");
      reg_expect(BANK_REG, bank_value(1, 1'b1, 1'b0), 32'hB, "core_reset: pending swap: ");
      traffic_stop = 1'b0;
      traffic_count = 0;
      traffic_refused = 0;
      traffic_served = 0;
      core_down_time = 1.0e12;
      core_up_time = 1.0e12;
      fork
        core_traffic();
        begin
          wait_core_edge(reset_edge - 1);
          #(core_period * 0.7);
          drive_core_reset(1'b0);
          core_down_time = $realtime;
          if (reset_r_edge() != reset_edge)
            abort("bench: the core reset missed its edge R");
          // the output register takes its reset at R+1, so outputs due up to R+1 still leave
          expect_cut(reset_edge + 1);
          if (observed_count == 0)
            fail("bench: the core reset came before any output");
          repeat (150) @(posedge core_clk);
          traffic_stop = 1'b1;
        end
      join

      // picture starts at C to C+3, then the whole case in the reset configuration, none of them taken without RUN
      release_edge = fabric_edge + 4;
      release_time = fabric_edge_time(release_edge) + 0.3;
      first_edge = reset_c_edge_for(release_time);
      stream_cut(first_edge);
      for (int k = 0; k < 4; k++)
        stream_push(first_edge + k, bypass_beat(side, 1'b1));
      source_from_case();
      push_source(first_edge + 5);
      play_origin = first_edge;
      observed_count = 0;
      edge_only_count = 0;

      // address phases at F, F+2 for ID and F+3 after the release
      wait_fabric_edge(release_edge);
      id_write = ahb_issue(PICTURE_SIZE_REG, 1'b1, 32'h0005_0006);
      id_identifier = ahb_issue(ID_REG, 1'b0, '0);
      id_read = ahb_issue(PICTURE_SIZE_REG, 1'b0, '0);
      #(0.3);
      drive_core_reset(1'b1);
      if (reset_c_edge() != first_edge)
        abort("bench: the release missed its edge C");
      core_up_time = fabric_edge_time(reset_f_edge() + 3);
      ahb_wait(id_read);
      if (!same_moment(transfer_accept_time[tslot(id_write)], fabric_edge_time(reset_f_edge())) ||
          !same_moment(transfer_accept_time[tslot(id_identifier)], fabric_edge_time(reset_f_edge() + 2)) ||
          !same_moment(transfer_accept_time[tslot(id_read)], fabric_edge_time(reset_f_edge() + 3)))
        abort("bench: address phases missed F, F+2 and F+3");
      if (!transfer_error[tslot(id_write)])
        fail("core_reset: an address phase at F was served");
      else if (transfer_waits[tslot(id_write)] != 0)
        fail($sformatf("core_reset: an address phase at F took %0d wait states before ERROR",
                       transfer_waits[tslot(id_write)]));
      check_okay(id_identifier, "core_reset: ID at F+2: ");
      if (transfer_rdata[tslot(id_identifier)] !== ID_VALUE)
        fail($sformatf("core_reset: ID reads %h at F+2", transfer_rdata[tslot(id_identifier)]));
      check_okay(id_read, "core_reset: address phase at F+3: ");
      if (transfer_rdata[tslot(id_read)] !== 32'h0)
        fail($sformatf("core_reset: PICTURE_SIZE reads %h after the reset", transfer_rdata[tslot(id_read)]));
      wait_outputs(64);
      active_bank = 0;
      note($sformatf("core_reset: %0d accesses around the reset, %0d refused, %0d served in it, %0d outputs of %0d beats without RUN",
                     traffic_count, traffic_refused, traffic_served, observed_count, source_count + 4));
      if (traffic_refused == 0 || traffic_served == 0)
        fail("core_reset: the reset saw no refused access or no served one");
      reg_expect(STATUS_REG, CORE_RESET, '1, "core_reset: after reset: ");
      reg_expect(CONTROL_REG, 32'h0, '1, "core_reset: after reset: ");
      reg_expect(ERROR_COUNT_REG, 32'h0, '1, "core_reset: after reset: ");
      reg_expect(BANK_REG, bank_value(0, 1'b0, 1'b0), '1, "core_reset: after reset: ");
      reg_expect(PICTURE_SIZE_REG, 32'h0, '1, "core_reset: after reset: ");
      reg_expect(CTU_SIZE_REG, 32'h0, '1, "core_reset: after reset: ");
      reg_expect(VIRTUAL_COLUMNS_REG, 32'h0, '1, "core_reset: after reset: ");
      reg_expect(VIRTUAL_ROWS_REG, 32'h0, '1, "core_reset: after reset: ");

      // the case again, from the bank that kept its contents through the reset
      restore_and_run("core_reset: restored: ", 1'b0);

      // a core reset shorter than a core cycle, in mid-picture with RUN set
      start_stream(origin);
      push_source(origin);
      push_case_outputs(origin);
      beats_at_release(core_edge_time(origin + source_last_edge() + 8));
      wait_core_edge(origin + 2);
      reg_write(CTU_SIZE_REG, 32'h2, "core_reset: short pulse: ");
      reg_write(VIRTUAL_COLUMNS_REG, 32'h0000_0401, "core_reset: short pulse: ");
      reg_write(VIRTUAL_ROWS_REG, 32'h0000_0802, "core_reset: short pulse: ");
      middle = expect_count / 2;
      quiet_edge = origin + longint'(expect_lines[middle][303:272]) + 1;

      // the pulse covers one fabric edge G and no core edge, so that C = R and F = G+1
      pulse_fabric_edge = fabric_edge + 1;
      while (fabric_edge_time(pulse_fabric_edge) - PULSE_LEAD <= core_edge_time(quiet_edge) ||
             first_core_edge_after(fabric_edge_time(pulse_fabric_edge) - PULSE_LEAD) !=
             first_core_edge_after(fabric_edge_time(pulse_fabric_edge) + PULSE_TAIL))
        pulse_fabric_edge++;
      pulse_edge = first_core_edge_after(fabric_edge_time(pulse_fabric_edge));
      if (longint'(expect_lines[middle + 1][303:272]) + origin < pulse_edge + 3)
        abort("bench: no quiet edge for the short core reset");
      wait_fabric_edge(pulse_fabric_edge - 1);
      #(fabric_edge_time(pulse_fabric_edge) - PULSE_LEAD - $realtime);
      drive_core_reset(1'b0);
      // the output register takes its reset at R+1, so outputs due up to R+1 still leave
      expect_cut(pulse_edge + 1);
      #(PULSE_LEAD + PULSE_TAIL);
      drive_core_reset(1'b1);
      if (reset_r_edge() != pulse_edge || reset_c_edge() != pulse_edge ||
          reset_g_edge() != pulse_fabric_edge || reset_f_edge() != pulse_fabric_edge + 1)
        abort("bench: the short core reset missed its edges R, C, G and F");

      // address phases at F, at F+2 for ID and at F+3
      id_write = ahb_issue(PICTURE_SIZE_REG, 1'b1, 32'h0005_0006);
      id_identifier = ahb_issue(ID_REG, 1'b0, '0);
      id_read = ahb_issue(PICTURE_SIZE_REG, 1'b0, '0);
      ahb_wait(id_read);
      if (!same_moment(transfer_accept_time[tslot(id_write)], fabric_edge_time(reset_f_edge())) ||
          !same_moment(transfer_accept_time[tslot(id_identifier)], fabric_edge_time(reset_f_edge() + 2)) ||
          !same_moment(transfer_accept_time[tslot(id_read)], fabric_edge_time(reset_f_edge() + 3)))
        abort("bench: address phases missed F, F+2 and F+3 after the short pulse");
      if (!transfer_error[tslot(id_write)])
        fail("core_reset: short pulse: an address phase at F was served");
      else if (transfer_waits[tslot(id_write)] != 0)
        fail($sformatf("core_reset: short pulse: an address phase at F took %0d wait states before ERROR",
                       transfer_waits[tslot(id_write)]));
      check_okay(id_identifier, "core_reset: short pulse: ID at F+2: ");
      if (transfer_rdata[tslot(id_identifier)] !== ID_VALUE)
        fail($sformatf("core_reset: short pulse: ID reads %h at F+2", transfer_rdata[tslot(id_identifier)]));
      check_okay(id_read, "core_reset: short pulse: address phase at F+3: ");
      if (transfer_rdata[tslot(id_read)] !== 32'h0)
        fail($sformatf("core_reset: short pulse: PICTURE_SIZE reads %h", transfer_rdata[tslot(id_read)]));

      // the rest of the picture and a new one, all ignored without RUN
      wait_outputs(64);
      active_bank = 0;
      note($sformatf("core_reset: short pulse before edge %0d, %0d of %0d outputs before it, none after",
                     pulse_edge - origin, observed_count, expect_count));
      reg_expect(STATUS_REG, CORE_RESET, '1, "core_reset: short pulse: ");
      reg_expect(CONTROL_REG, 32'h0, '1, "core_reset: short pulse: ");
      reg_expect(ERROR_COUNT_REG, 32'h0, '1, "core_reset: short pulse: ");
      reg_expect(BANK_REG, bank_value(0, 1'b0, 1'b0), '1, "core_reset: short pulse: ");
      reg_expect(CTU_SIZE_REG, 32'h0, '1, "core_reset: short pulse: ");
      reg_expect(VIRTUAL_COLUMNS_REG, 32'h0, '1, "core_reset: short pulse: ");
      reg_expect(VIRTUAL_ROWS_REG, 32'h0, '1, "core_reset: short pulse: ");

      // address phases at F+1 and F+3, after a reset that also loses the virtual boundaries
      reg_write(VIRTUAL_COLUMNS_REG, 32'h0000_0401, "core_reset: ");
      reg_write(VIRTUAL_ROWS_REG, 32'h0000_0802, "core_reset: ");
      drive_core_reset(1'b0);
      repeat (20) @(posedge core_clk);
      release_edge = fabric_edge + 2;
      wait_fabric_edge(release_edge);
      id_idle = ahb_issue(PICTURE_SIZE_REG, 1'b1, 32'h0001_0001, 3'd2, IDLE);
      id_write = ahb_issue(PICTURE_SIZE_REG, 1'b1, 32'h0005_0006);
      id_read = ahb_issue(PICTURE_SIZE_REG, 1'b0, '0);
      #(0.3);
      drive_core_reset(1'b1);
      ahb_wait(id_read);
      if (!same_moment(transfer_accept_time[tslot(id_write)], fabric_edge_time(reset_f_edge() + 1)) ||
          !same_moment(transfer_accept_time[tslot(id_read)], fabric_edge_time(reset_f_edge() + 3)))
        abort("bench: address phases missed F+1 and F+3");
      if (transfer_error[tslot(id_idle)] || transfer_waits[tslot(id_idle)] != 0)
        fail("core_reset: an IDLE transfer was not given a zero-wait OKAY");
      if (!transfer_error[tslot(id_write)])
        fail("core_reset: an address phase at F+1 was served");
      else if (transfer_waits[tslot(id_write)] != 0)
        fail($sformatf("core_reset: an address phase at F+1 took %0d wait states before ERROR",
                       transfer_waits[tslot(id_write)]));
      check_okay(id_read, "core_reset: address phase at F+3: ");
      if (transfer_rdata[tslot(id_read)] !== 32'h0)
        fail("core_reset: a write at F+1 changed PICTURE_SIZE");

      // accesses that wait for the core when its reset falls end with ERROR after wait states or complete. The
      // request passes two core_clk flops, so the core can serve it at the third core edge after the address
      // phase at the earliest; a reset with R no later than that edge leaves ERROR as the only outcome.
      for (int delay = 0; delay < 6; delay++) begin
        reg_write(PICTURE_SIZE_REG, 32'h0003_0004, "core_reset: ");
        id = ahb_issue(PICTURE_SIZE_REG, 1'(delay % 2), 32'h0007_0008);
        ahb_wait_accepted(id);
        #(0.2 + 0.9 * delay);
        drive_core_reset(1'b0);
        ahb_wait(id);
        if (transfer_lost[tslot(id)])
          fail("core_reset: an access waiting for the core got no response");
        else if (!transfer_error[tslot(id)] && delay % 2 == 0 && transfer_rdata[tslot(id)] !== 32'h0003_0004)
          fail("core_reset: a read completed over the reset with a wrong value");
        else if (transfer_error[tslot(id)] && transfer_waits[tslot(id)] == 0)
          fail($sformatf("core_reset: %s met by a reset %.1f ns after its address phase got ERROR without a wait state",
                         transfer_name(id), 0.2 + 0.9 * delay));
        else if (!transfer_error[tslot(id)] &&
                 reset_r_edge() - first_core_edge_after(transfer_accept_time[tslot(id)]) <= 2)
          fail($sformatf("core_reset: %s completed with OKAY though the reset fell %.1f ns after its address phase",
                         transfer_name(id), 0.2 + 0.9 * delay));
        repeat (10) @(posedge core_clk);
        #(0.3);
        drive_core_reset(1'b1);
        repeat (4) @(posedge fabric_clk);
      end
      reg_expect(PICTURE_SIZE_REG, 32'h0, '1, "core_reset: after the last reset: ");
      reg_expect(STATUS_REG, CORE_RESET, '1, "core_reset: after the last reset: ");
      reg_expect(CONTROL_REG, 32'h0, '1, "core_reset: after the last reset: ");
      reg_expect(VIRTUAL_COLUMNS_REG, 32'h0, '1, "core_reset: after the last reset: ");
      reg_expect(VIRTUAL_ROWS_REG, 32'h0, '1, "core_reset: after the last reset: ");
      reg_expect(ID_REG, ID_VALUE);

      // with RUN set, beats still wait for a picture start, and these two would break the spacing if taken
      reg_write(CONTROL_REG, 32'h1, "core_reset: RUN without a picture: ");
      side = random_side(bypass_side);
      source_count = 0;
      same_configuration(32'h0, 32'h0);
      add_picture(32'h0, 32'h0, side, 4, 0, 0);
      run_model();
      start_stream(origin);
      stream_push(origin, bypass_beat(side, 1'b0));
      stream_push(origin + 2, bypass_beat(side, 1'b0));
      push_source(origin);
      push_model_outputs(origin, 1'b0);
      wait_outputs(64);
      note($sformatf("core_reset: two beats before a picture start with RUN set, %0d outputs of the picture checked",
                     observed_count));
      reg_expect(STATUS_REG, CORE_RESET, '1, "core_reset: beats before a picture start: ");
      reg_expect(ERROR_COUNT_REG, 32'h0, '1, "core_reset: beats before a picture start: ");
    endtask

    // fabric reset

    task cut_transfer(int id, int cycles);
      ahb_wait_accepted(id);
      repeat (cycles) @(posedge fabric_clk);
      bus_reset = 1'b1;
      repeat (2) @(posedge fabric_clk);
    endtask

    task coefficient_cuts();
      logic [271:0] reference_old [MAX_CAPTURE];
      logic [271:0] reference_new [MAX_CAPTURE];
      logic [127:0] old_word;
      logic [127:0] new_word;
      logic [127:0] content [2];
      logic [31:0] size;
      logic [31:0] side;
      longint origin;
      int word;
      int target;
      int id;
      int blocks;
      int old_count;
      int new_count;
      bit same_old;
      bit same_new;

      word = 239 + 3;
      size = 32'h0001_0001;
      side = random_side(32'h0000_03FA);
      old_word = {$urandom, $urandom, $urandom, $urandom};
      new_word = {$urandom, $urandom, $urandom, $urandom};
      reg_write(PICTURE_SIZE_REG, size);
      reg_write(CTU_SIZE_REG, 32'h0);
      source_count = 0;
      add_picture(size, 32'h0, side, 0, 0, 0);

      // outputs of a 16x16 picture whose only filter is Cb alternative 3, after clean writes of each word
      write_word(word, new_word, "fabric_reset: ");
      reg_write(BANK_REG, 32'h2);
      play_source(1'b1, origin);
      wait_outputs(64);
      active_bank ^= 1;
      content[active_bank] = new_word;
      blocks = captured_count;
      for (int k = 0; k < blocks; k++)
        reference_new[k] = captured[k];
      write_word(word, old_word, "fabric_reset: ");
      reg_write(BANK_REG, 32'h2);
      play_source(1'b1, origin);
      wait_outputs(64);
      active_bank ^= 1;
      content[active_bank] = old_word;
      same_old = 1'b1;
      for (int k = 0; k < blocks; k++) begin
        reference_old[k] = captured[k];
        if (captured[k] !== reference_new[k])
          same_old = 1'b0;
      end
      if (blocks != model_count || captured_count != blocks || same_old)
        abort("fabric_reset: the two Cb filters give no distinct outputs to judge from");

      old_count = 0;
      new_count = 0;
      for (int cycles = 0; cycles < 8; cycles++) begin
        target = active_bank ^ 1;
        if (content[target] !== old_word) begin
          write_word(word, old_word, "fabric_reset: ");
          content[target] = old_word;
        end
        for (int lane = 0; lane < 3; lane++)
          reg_write(COEF_BASE + 16'(16 * word + 4 * lane), new_word[32 * lane +: 32], "fabric_reset: ");
        id = ahb_issue(COEF_BASE + 16'(16 * word + 12), 1'b1, new_word[127:96]);
        cut_transfer(id, cycles);
        id = ahb_issue(BANK_REG, 1'b1, 32'h2);
        bus_reset = 1'b0;
        ahb_wait(id);
        check_okay(id, "fabric_reset: first write after release: ");
        play_source(1'b1, origin);
        wait_outputs(64);
        active_bank = target;
        reg_expect(BANK_REG, bank_value(active_bank, 1'b0, 1'b0), '1, "fabric_reset: swap requested in the first cycle: ");
        same_old = captured_count == blocks;
        same_new = captured_count == blocks;
        for (int k = 0; k < blocks; k++) begin
          if (captured[k] !== reference_old[k])
            same_old = 1'b0;
          if (captured[k] !== reference_new[k])
            same_new = 1'b0;
        end
        if (same_new) begin
          new_count++;
          content[target] = new_word;
        end else if (same_old) begin
          old_count++;
        end else begin
          fail($sformatf("fabric_reset: a reset %0d cycles into a lane-3 write left a word that is neither old nor new",
                         cycles));
          content[target] = '1;
        end
      end
      note($sformatf("fabric_reset: reset during a coefficient word write, %0d left the old word, %0d wrote the new one",
               old_count, new_count));
    endtask

    task run_fabric_reset();
      longint origin;
      logic [31:0] previous_value;
      logic [31:0] pattern;
      logic [31:0] value;
      int id;
      int written;
      int old_count;
      int new_count;

      reset_all();
      load_case("ctu32");
      source_from_case();
      configuration_from_case();
      check_case_against_model();
      arm_watchdog(case_span(300000.0));
      program_case(1'b0, 1'b1, 1'b1, 1'b1);
      start_stream(origin);
      push_source(origin);
      push_case_outputs(origin);
      wait_core_edge(origin + 2);

      // register writes cut at each cycle of their handshake while the picture is filtered
      previous_value = picture_size_of[0];
      old_count = 0;
      new_count = 0;
      for (int cycles = 0; cycles < 8; cycles++) begin
        pattern = cycles % 2 == 1 ? 32'h015A_02A5 : 32'h02A5_015A;
        written = ahb_issue(PICTURE_SIZE_REG, 1'b1, pattern);
        cut_transfer(written, cycles);
        id = ahb_issue(PICTURE_SIZE_REG, 1'b0, '0);
        bus_reset = 1'b0;
        ahb_wait(id);
        check_okay(id, "fabric_reset: first read after release: ");
        if (!same_moment(transfer_accept_time[tslot(id)], bus_release_time))
          fail("fabric_reset: the first address phase after release was not taken");
        value = transfer_rdata[tslot(id)];
        if (value === pattern)
          new_count++;
        else if (value === previous_value)
          old_count++;
        else
          fail($sformatf("fabric_reset: PICTURE_SIZE reads %h after a cut write of %h over %h", value, pattern, previous_value));
        if (!transfer_lost[tslot(written)] && value !== pattern)
          fail("fabric_reset: a write answered before the reset did not take effect");
        previous_value = value;
      end
      note($sformatf("fabric_reset: reset during a register write, %0d kept the old value, %0d took the new one",
               old_count, new_count));

      for (int cycles = 0; cycles < 4; cycles++) begin
        id = ahb_issue(CTU_SIZE_REG, 1'b0, '0);
        cut_transfer(id, cycles);
        bus_reset = 1'b0;
        reg_expect(CTU_SIZE_REG, ctu_code_of[0], '1, "fabric_reset: after a cut read: ");
      end

      bus_reset = 1'b1;
      repeat (2) @(posedge fabric_clk);
      id = ahb_issue(PICTURE_SIZE_REG, 1'b1, 32'h0009_000A);
      bus_reset = 1'b0;
      ahb_wait(id);
      check_okay(id, "fabric_reset: first write after release: ");
      if (!same_moment(transfer_accept_time[tslot(id)], bus_release_time))
        fail("fabric_reset: the first address phase after release was not taken");
      reg_expect(PICTURE_SIZE_REG, 32'h0009_000A, '1, "fabric_reset: first write after release: ");
      if (core_edge > origin + source_last_edge())
        fail("bench: the fabric resets did not all fall within the picture");
      wait_outputs(64);
      active_bank = 1;
      note($sformatf("ctu32: %0d outputs checked across the fabric resets, %0d output errors", observed_count, output_errors));

      coefficient_cuts();
    endtask

    // AHB-Lite responses

    task run_ahb_errors();
      longint origin;
      logic [31:0] side;
      int ids [6];
      int id;

      reset_all();
      arm_watchdog(100000.0);

      // reserved bits
      reg_write(PICTURE_SIZE_REG, '1);
      reg_expect(PICTURE_SIZE_REG, 32'h03FF_03FF);
      reg_write(CTU_SIZE_REG, '1);
      reg_expect(CTU_SIZE_REG, 32'h3);
      reg_write(BANK_REG, 32'hFFFF_FFF9);
      reg_expect(BANK_REG, bank_value(0, 1'b0, 1'b0));
      reg_write(STATUS_REG, '1);
      reg_expect(STATUS_REG, 32'h0);
      reg_expect(ERROR_COUNT_REG, 32'h0);
      reg_write(CONTROL_REG, '1);
      reg_expect(CONTROL_REG, 32'h1);
      reg_write(VIRTUAL_COLUMNS_REG, '1);
      reg_expect(VIRTUAL_COLUMNS_REG, 32'h3FFF_FFFF);
      reg_write(VIRTUAL_ROWS_REG, '1);
      reg_expect(VIRTUAL_ROWS_REG, 32'h3FFF_FFFF);

      // every failing access, each of which must leave the registers alone
      reg_write(PICTURE_SIZE_REG, 32'h00AB_00CD);
      reg_write(CTU_SIZE_REG, 32'h1);
      reg_write(VIRTUAL_COLUMNS_REG, 32'h0120_3405);
      reg_write(VIRTUAL_ROWS_REG, 32'h0230_4506);
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          expect_error(PICTURE_SIZE_REG, 1'b1, 32'h0012_0034, 3'(size), "size: ");
          expect_error(BANK_REG, 1'b1, 32'h2, 3'(size), "size: ");
          expect_error(COEF_BASE + 16'h000C, 1'b1, $urandom, 3'(size), "size: ");
          expect_error(CONTROL_REG, 1'b1, 32'h0, 3'(size), "size: ");
          expect_error(VIRTUAL_COLUMNS_REG, 1'b1, 32'h0000_0001, 3'(size), "size: ");
          expect_error(VIRTUAL_ROWS_REG, 1'b1, 32'h0000_0001, 3'(size), "size: ");
        end
      expect_error(PICTURE_SIZE_REG, 1'b0, '0, 3'd1, "size: ");
      expect_error(ID_REG, 1'b0, '0, 3'd0, "size: ");
      expect_error(COEF_BASE, 1'b1, $urandom, 3'd1, "size: ");
      expect_error(16'h0005, 1'b1, 32'h0012_0034, 3'd2, "alignment: ");
      expect_error(16'h0006, 1'b1, 32'h0012_0034, 3'd2, "alignment: ");
      expect_error(16'h0007, 1'b1, 32'h0012_0034, 3'd2, "alignment: ");
      expect_error(16'h000E, 1'b1, 32'h2, 3'd2, "alignment: ");
      expect_error(16'h0001, 1'b0, '0, 3'd2, "alignment: ");
      expect_error(16'h1002, 1'b1, $urandom, 3'd2, "alignment: ");
      expect_error(16'h100F, 1'b1, $urandom, 3'd2, "alignment: ");
      expect_error(16'h001A, 1'b1, 32'h0, 3'd2, "alignment: ");
      expect_error(16'h0021, 1'b1, 32'h0012_0034, 3'd2, "alignment: ");
      expect_error(16'h0024, 1'b1, 32'h0012_0034, 3'd2, "unmapped: ");
      expect_error(16'h0028, 1'b1, 32'h1, 3'd2, "unmapped: ");
      expect_error(16'h002C, 1'b1, 32'h2, 3'd2, "unmapped: ");
      expect_error(16'h0084, 1'b1, 32'h0012_0034, 3'd2, "unmapped: ");
      expect_error(16'h0104, 1'b1, 32'h0012_0034, 3'd2, "unmapped: ");
      expect_error(16'h0804, 1'b1, 32'h0012_0034, 3'd2, "unmapped: ");
      expect_error(16'h0FFC, 1'b1, 32'h0012_0034, 3'd2, "unmapped: ");
      expect_error(16'h2004, 1'b1, 32'h0012_0034, 3'd2, "unmapped: ");
      expect_error(16'h400C, 1'b1, 32'h2, 3'd2, "unmapped: ");
      expect_error(16'h8004, 1'b1, 32'h0012_0034, 3'd2, "unmapped: ");
      expect_error(16'hFFFC, 1'b1, 32'h0012_0034, 3'd2, "unmapped: ");
      expect_error(16'h0024, 1'b0, '0, 3'd2, "unmapped: ");
      expect_error(16'h0FFC, 1'b0, '0, 3'd2, "unmapped: ");
      expect_error(16'h2000, 1'b0, '0, 3'd2, "unmapped: ");
      expect_error(16'hF000, 1'b0, '0, 3'd2, "unmapped: ");
      expect_error(ID_REG, 1'b1, 32'h0, 3'd2, "read-only: ");
      expect_error(ERROR_COUNT_REG, 1'b1, 32'hFFFF_FFFF, 3'd2, "read-only: ");
      expect_error(COEF_BASE, 1'b0, '0, 3'd2, "coefficient read: ");
      expect_error(COEF_BASE + 16'h0004, 1'b0, '0, 3'd2, "coefficient read: ");
      expect_error(COEF_BASE + 16'h0008, 1'b0, '0, 3'd2, "coefficient read: ");
      expect_error(COEF_BASE + 16'h000C, 1'b0, '0, 3'd2, "coefficient read: ");
      expect_error(COEF_LAST, 1'b0, '0, 3'd2, "coefficient read: ");
      reg_expect(PICTURE_SIZE_REG, 32'h00AB_00CD, '1, "after failed writes: ");
      reg_expect(CTU_SIZE_REG, 32'h1, '1, "after failed writes: ");
      reg_expect(BANK_REG, bank_value(0, 1'b0, 1'b0), '1, "after failed writes: ");
      reg_expect(STATUS_REG, 32'h0, '1, "after failed writes: ");
      reg_expect(ERROR_COUNT_REG, 32'h0, '1, "after failed writes: ");
      reg_expect(CONTROL_REG, 32'h1, '1, "after failed writes: ");
      reg_expect(VIRTUAL_COLUMNS_REG, 32'h0120_3405, '1, "after failed writes: ");
      reg_expect(VIRTUAL_ROWS_REG, 32'h0230_4506, '1, "after failed writes: ");

      // an ERROR among pipelined transfers
      ids[0] = ahb_issue(ID_REG, 1'b0, '0);
      ids[1] = ahb_issue(16'h0028, 1'b1, 32'h1);
      ids[2] = ahb_issue(PICTURE_SIZE_REG, 1'b0, '0);
      ids[3] = ahb_issue(COEF_BASE, 1'b0, '0);
      ids[4] = ahb_issue(ID_REG, 1'b0, '0);
      ids[5] = ahb_issue(CTU_SIZE_REG, 1'b0, '0);
      ahb_wait(ids[5]);
      check_okay(ids[0], "pipelined: ");
      check_okay(ids[2], "pipelined: ");
      check_okay(ids[4], "pipelined: ");
      check_okay(ids[5], "pipelined: ");
      if (!transfer_error[tslot(ids[1])] || !transfer_error[tslot(ids[3])])
        fail("pipelined: a failing access between others was not answered with ERROR");
      if (transfer_rdata[tslot(ids[0])] !== ID_VALUE || transfer_rdata[tslot(ids[4])] !== ID_VALUE ||
          transfer_rdata[tslot(ids[2])] !== 32'h00AB_00CD || transfer_rdata[tslot(ids[5])] !== 32'h1)
        fail("pipelined: reads around an ERROR returned wrong data");

      // transfers that the slave must not take
      ids[0] = ahb_issue(PICTURE_SIZE_REG, 1'b1, 32'h0001_0001, 3'd2, IDLE);
      ids[1] = ahb_issue(PICTURE_SIZE_REG, 1'b1, 32'h0001_0001, 3'd2, BUSY);
      ids[2] = ahb_issue(PICTURE_SIZE_REG, 1'b1, 32'h0001_0001, 3'd2, NONSEQ, 1'b0);
      ids[3] = ahb_issue(PICTURE_SIZE_REG, 1'b1, 32'h0001_0001, 3'd2, NONSEQ, 1'b1, 3);
      ids[4] = ahb_issue(16'h0028, 1'b1, 32'h1, 3'd2, IDLE);
      ahb_wait(ids[4]);
      for (int i = 0; i < 5; i++)
        if (i != 3 && (transfer_error[tslot(ids[i])] || transfer_waits[tslot(ids[i])] != 0))
          fail($sformatf("a transfer that is not taken (%0d) was not given a zero-wait OKAY", i));
      reg_expect(PICTURE_SIZE_REG, 32'h00AB_00CD, '1, "after transfers not taken: ");
      id = ahb_issue(PICTURE_SIZE_REG, 1'b1, 32'h0012_0013, 3'd2, SEQ);
      ahb_wait(id);
      check_okay(id, "SEQ: ");
      reg_expect(PICTURE_SIZE_REG, 32'h0012_0013, '1, "SEQ: ");

      // STATUS is write-one-to-clear, and failed writes leave it
      reg_write(PICTURE_SIZE_REG, 32'h0);
      reg_write(CTU_SIZE_REG, 32'h0);
      side = random_side(bypass_side);
      source_count = 0;
      add_picture(32'h0, 32'h0, side, 0, 2, 4);
      play_source(1'b0, origin);
      wait_outputs(16);
      reg_expect(STATUS_REG, 32'h1, '1, "one rule break: ");
      reg_expect(ERROR_COUNT_REG, 32'h1, '1, "one rule break: ");
      expect_error(STATUS_REG, 1'b1, 32'h1, 3'd0, "size: ");
      expect_error(16'h0011, 1'b1, 32'h1, 3'd2, "alignment: ");
      reg_write(STATUS_REG, 32'h0);
      reg_write(STATUS_REG, 32'h2);
      reg_expect(STATUS_REG, 32'h1, '1, "writes that clear nothing: ");
      reg_expect(ERROR_COUNT_REG, 32'h1, '1, "writes that clear nothing: ");
      reg_write(STATUS_REG, 32'h1);
      reg_expect(STATUS_REG, 32'h0, '1, "cleared: ");
      reg_expect(ERROR_COUNT_REG, 32'h0, '1, "cleared: ");

      // a swap request survives a write of 0, and with no stream to take it lane 3 is refused rather than held
      reg_write(BANK_REG, 32'h2);
      reg_write(BANK_REG, 32'h0);
      reg_expect(BANK_REG, bank_value(0, 1'b1, 1'b0), '1, "swap request after a write of 0: ");
      for (int lane = 0; lane < 3; lane++)
        reg_write(COEF_BASE + 16'(16 * 255 + 4 * lane), $urandom, "pending swap: ");
      lane3_refused(255, $urandom, "stream stopped, swap pending: ", id);
      source_count = 0;
      add_picture(32'h0, 32'h0, side, 0, 0, 0);
      play_source(1'b0, origin);
      ahb_wait(id);
      wait_outputs(64);
      reg_expect(BANK_REG, bank_value(1, 1'b0, 1'b0), '1, "after the swap: ");
      reg_write(COEF_BASE + 16'(16 * 255 + 12), $urandom, "lane 3 again after the swap: ");
      reg_expect(ID_REG, ID_VALUE);
    endtask

    // both domains reset in mid-picture; the banks keep their words

    task run_both_resets();
      longint origin;
      longint reset_edge;
      int middle;
      int id;

      reset_all();
      play_case("reset_after");
      arm_watchdog(100000.0);
      source_from_case();
      run_model();
      start_stream(origin);
      push_source(origin);
      push_case_outputs(origin);
      middle = expect_count / 2;
      reset_edge = origin + longint'(expect_lines[middle][303:272]) + 3;
      if (longint'(expect_lines[middle + 1][303:272]) + origin < reset_edge + 3)
        abort("bench: no quiet edge for the reset");
      wait_core_edge(origin + 2);
      reg_write(CTU_SIZE_REG, 32'h2);
      id = ahb_issue(PICTURE_SIZE_REG, 1'b1, 32'h0013_0013);
      wait_core_edge(reset_edge - 1);
      #(core_period * 0.7);
      drive_core_reset(1'b0);
      bus_reset = 1'b1;
      if (reset_r_edge() != reset_edge)
        abort("bench: the core reset missed its edge R");
      // the output register takes its reset at R+1, so outputs due up to R+1 still leave
      expect_cut(reset_edge + 1);
      stream_cut(reset_edge + 8);
      reset_all(1'b0, 1'b1);
      restore_and_run("both_resets: restored: ", 1'b0);
    endtask

    // both counters past saturation, and a clear that meets a rule break

    task run_counters();
      longint origin;
      longint last_beat;
      logic [31:0] size;
      logic [31:0] value;
      int id;
      int low;
      int high;

      reset_all();
      size = 32'h0007_01FF;
      reg_write(PICTURE_SIZE_REG, size);
      reg_write(CTU_SIZE_REG, 32'h0);
      source_count = 0;
      for (int picture = 0; picture < 5; picture++)
        add_picture(size, 32'h0, random_side(bypass_side), picture == 0 ? 0 : source_last_edge() + 1, 0, 1);
      last_beat = source_last_edge();
      arm_watchdog(100000.0 + real'(last_beat) * core_period);

      play_source(1'b0, origin);
      if (model_rule_breaks <= 65535 || model_drops <= 65535)
        abort("bench: the stream does not saturate both counters");
      wait_core_edge(origin + 68000);
      reg_expect(ERROR_COUNT_REG, 32'h0000_FFFF, 32'h0000_FFFF, "counters: saturated rule breaks: ");
      reg_expect(STATUS_REG, 32'h3, '1, "counters: ");
      id = ahb_issue(STATUS_REG, 1'b1, 32'h1);
      ahb_wait(id);
      check_okay(id, "counters: clear during breaks: ");
      low = int'(last_beat + origin - first_core_edge_after(transfer_end_time[tslot(id)])) + 1;
      high = int'(last_beat + origin - first_core_edge_after(transfer_accept_time[tslot(id)])) + 1;
      wait_outputs(64);
      note($sformatf("counters: %0d beats, %0d rule breaks, %0d drops, %0d output edges checked",
                     source_count, model_rule_breaks, model_drops, observed_count));
      reg_expect(STATUS_REG, 32'h3, '1, "counters: rule error set again at the clear: ");
      reg_read(ERROR_COUNT_REG, value, "counters: ");
      if (value[31:16] !== 16'hFFFF)
        fail($sformatf("counters: DROPS reads %0d after %0d drops", value[31:16], model_drops));
      if (int'(value[15:0]) < low || int'(value[15:0]) > high)
        fail($sformatf("counters: RULE_BREAKS reads %0d after a clear, expected %0d to %0d", value[15:0], low, high));
      reg_write(STATUS_REG, 32'h3);
      reg_expect(STATUS_REG, 32'h0, '1, "counters: cleared: ");
      reg_expect(ERROR_COUNT_REG, 32'h0, '1, "counters: cleared: ");
    endtask

    // engine schedule under overload

    // every block of the clean picture that follows an overloaded one
    function void check_second_picture(string what);
      int outputs;
      outputs = 0;
      for (int k = 0; k < model_count; k++)
        if (model_source[k] >= picture_first_beat[1])
          outputs++;
      if (outputs != source_count - picture_first_beat[1] || outputs != int'(info_required("picture1_outputs")))
        fail($sformatf("%s: the schedule keeps %0d of the %0d blocks of the second picture", what, outputs,
                       source_count - picture_first_beat[1]));
    endfunction

    task run_overload();
      int started;
      int outputs;
      int at_limit;
      int column;
      int row;

      reset_all();
      play_case("overload");
      check_second_picture("overload");

      // the case's schedule against the one worked out by hand for its first picture
      set_geometry(picture_size_of[0], ctu_code_of[0]);
      started = 0;
      for (int k = 0; k < model_count; k++)
        if (model_source[k] < picture_first_beat[1]) begin
          beat_place(model_source[k], column, row);
          if (started >= 7 || model_edge[k] != OVERLOAD_STARTS[started] + ENGINE_DEPTH ||
              model_source[k] != OVERLOAD_BLOCKS[started])
            fail($sformatf("overload: the schedule starts column %0d row %0d at edge %0d, not as worked out by hand",
                           column, row / 4, model_edge[k] - ENGINE_DEPTH));
          started++;
        end
      if (started != 7 || model_drops != 21)
        fail($sformatf("overload: the schedule keeps %0d blocks of the first picture and drops %0d, expected 7 and 21",
                       started, model_drops));
      outputs = 0;
      for (int j = 0; j < observed_count && j < MAX_BEATS; j++)
        if (observed_edge[j] - play_origin < source_edge[picture_first_beat[1]])
          outputs++;
      if (outputs != 7)
        fail($sformatf("overload: %0d output beats of the first picture, expected 7", outputs));
      note($sformatf("overload: first picture, %0d output beats and %0d drops", outputs, model_drops));

      reg_write(STATUS_REG, 32'h3, "overload: ");
      reg_expect(STATUS_REG, 32'h0, '1, "overload: cleared: ");
      reg_expect(ERROR_COUNT_REG, 32'h0, '1, "overload: cleared: ");

      // a longer picture, whose blocks wait up to exactly 24 cycles or are dropped
      play_case("overload_long");
      check_second_picture("overload_long");
      at_limit = 0;
      for (int k = 0; k < model_count; k++)
        if (model_edge[k] - ENGINE_DEPTH - model_complete[k] == MAX_WAIT)
          at_limit++;
      if (at_limit == 0 || at_limit != int'(info_required("waits_at_limit")))
        fail($sformatf("overload_long: %0d blocks wait exactly %0d cycles, info.txt gives %0d", at_limit, MAX_WAIT,
                       int'(info_required("waits_at_limit"))));
      note($sformatf("overload_long: %0d drops, %0d blocks started after a wait of exactly %0d", model_drops, at_limit,
                     MAX_WAIT));
    endtask

    // out_data through a core reset that meets an output register load

    // E1 is the edge at which the output register would take the next block's beat, due at E1+1. When the reset
    // falls lead ns into the cycle before E1-1, R = E1-1 and the output register takes its reset at E1, the very
    // edge of the load: out_valid must be low and out_data must hold the beat that left last from E1+1 on. When it
    // falls in the cycle before E1 (leaves), R = E1: the beat taken at E1 still leaves at E1+1, and out_valid must
    // be low and out_data hold that beat from E1+2 on. The rest of the picture is ignored, as RUN is cleared.
    task output_across_reset(real lead, bit leaves, string what);
      longint origin;
      longint load_edge;
      longint edge_r;
      logic [271:0] last_beat;
      int next;
      int held;
      bit changed;

      start_stream(origin);
      push_source(origin);
      push_case_outputs(origin);
      next = expect_count / 2;
      load_edge = origin + longint'(expect_lines[next + 1][303:272]) - 1;
      edge_r = leaves ? load_edge : load_edge - 1;
      if (longint'(expect_lines[next][303:272]) + origin > edge_r - 2)
        abort("bench: no quiet edge before the core reset");
      wait_core_edge(edge_r - 1);
      #(core_period * lead);
      drive_core_reset(1'b0);
      if (reset_r_edge() != edge_r)
        abort("bench: the core reset missed its edge R");
      // outputs due up to R+1 still leave
      expect_cut(edge_r + 1);
      active_bank = 0;
      if (observed_count != next)
        abort($sformatf("bench: %0d outputs left before the reset, expected %0d", observed_count, next));
      // the output check reports a beat taken at R that does not leave at R+1
      if (leaves)
        wait_core_edge(edge_r + 1);
      last_beat = observed_data[observed_count - 1];

      held = 0;
      changed = 1'b0;
      while (core_edge < load_edge + 40) begin
        @(negedge core_clk);
        if (core_edge + 1 > edge_r + 1 && !changed) begin
          if (out_valid !== 1'b0 || out_data !== last_beat) begin
            fail($sformatf("%sat edge %0d (R+%0d), out_valid is %b and out_data %0s the beat that left last",
                           what, core_edge + 1 - origin, core_edge + 1 - edge_r, out_valid,
                           out_data === last_beat ? "still holds" : "no longer holds"));
            changed = 1'b1;
          end
          held++;
        end
      end
      drive_core_reset(1'b1);
      wait_outputs(64);
      if (!changed && out_data !== last_beat)
        fail({what, "out_data changed after the core reset, with RUN cleared"});
      note($sformatf("%sreset %.1f ns into the cycle before edge %0d (R), the load at %0d %0s, %0d of %0d outputs left, out_data checked at %0d edges",
                     what, lead, edge_r - origin, load_edge - origin, leaves ? "left" : "stopped", observed_count,
                     expect_count, held));
    endtask

    task run_output_hold();
      reset_all();
      load_case("reset_after");
      source_from_case();
      configuration_from_case();
      check_case_against_model();
      arm_watchdog(case_span(150000.0));
      program_case(1'b0, 1'b1, 1'b1, 1'b1);
      output_across_reset(0.3, 1'b0, "output_hold: ");
      restore_and_run("output_hold: restored: ", 1'b0);
      output_across_reset(0.8, 1'b0, "output_hold: ");
      restore_and_run("output_hold: restored: ", 1'b0);
      output_across_reset(0.5, 1'b1, "output_hold: ");
      restore_and_run("output_hold: restored: ", 1'b0);
    endtask

    // core reset during an access

    function int fabric_segment_at(realtime moment);
      int segment;
      segment = fabric_segment_time.size() - 1;
      while (segment > 0 && fabric_segment_time[segment] > moment + 0.01)
        segment--;
      return segment;
    endfunction

    function longint fabric_edge_after(realtime moment);
      longint index;
      int segment;
      segment = fabric_segment_at(moment);
      index = fabric_segment_edge[segment] +
              longint'($floor((moment - fabric_segment_time[segment]) / fabric_segment_period[segment])) + 1;
      while (index > 1 && fabric_edge_time(index - 1) > moment)
        index--;
      while (fabric_edge_time(index) <= moment)
        index++;
      return index;
    endfunction

    // the conversion rounds to the nearest edge
    function longint fabric_edge_at(realtime moment);
      int segment;
      segment = fabric_segment_at(moment);
      return fabric_segment_edge[segment] +
             longint'((moment - fabric_segment_time[segment]) / fabric_segment_period[segment]);
    endfunction

    // a fabric edge at least two ahead with more than half a core cycle to the next core edge, so that a
    // reset falling 0.3 ns after it comes before that core edge
    function longint late_fabric_edge();
      longint index;
      index = fabric_edge + 2;
      while (core_edge_time(first_core_edge_after(fabric_edge_time(index))) - fabric_edge_time(index) < core_period / 2.0)
        index++;
      return index;
    endfunction

    // an access that needs the core and is accepted at G or earlier ends with ERROR after wait states, one with
    // its address phase from G+1 to F+2 with ERROR without wait states
    function void expect_refused(int id, string what);
      int slot;
      bit after_g;
      slot = tslot(id);
      after_g = transfer_accept_time[slot] > fabric_edge_time(reset_g_edge()) + 0.01;
      if (transfer_lost[slot])
        fail($sformatf("%s%s got no response", what, transfer_name(id)));
      else if (!transfer_error[slot])
        fail($sformatf("%s%s ended with OKAY%s", what, transfer_name(id),
                       transfer_write[slot] ? "" : $sformatf(" and returned %h", transfer_rdata[slot])));
      else if (!after_g && transfer_waits[slot] == 0)
        fail($sformatf("%s%s accepted at G or earlier got ERROR without a wait state", what, transfer_name(id)));
      else if (after_g && transfer_waits[slot] != 0)
        fail($sformatf("%s%s with its address phase after G took %0d wait states before ERROR", what,
                       transfer_name(id), transfer_waits[slot]));
      else
        accesses_refused++;
    endfunction

    // STATUS polled until it answers OKAY, which it must from an address phase at F+3, and refused without wait
    // states before; the first poll can already be on the bus (first_id)
    task poll_after_reset(int first_id, string what);
      longint index;
      int id;
      int slot;
      int polls;
      bit served;
      served = 1'b0;
      for (polls = 0; polls < 40 && !served; polls++) begin
        id = polls == 0 && first_id >= 0 ? first_id : ahb_issue(STATUS_REG, 1'b0, '0);
        ahb_wait(id);
        slot = tslot(id);
        index = fabric_edge_at(transfer_accept_time[slot]) - reset_f_edge();
        if (index < 3 && !transfer_error[slot])
          fail($sformatf("%sa STATUS read with its address phase at F%s%0d was not refused", what,
                         index < 0 ? "-" : "+", index < 0 ? -index : index));
        if (index < 3 && transfer_error[slot] && transfer_waits[slot] != 0)
          fail($sformatf("%sa STATUS read with its address phase at F%s%0d took %0d wait states before ERROR", what,
                         index < 0 ? "-" : "+", index < 0 ? -index : index, transfer_waits[slot]));
        if (index >= 3 && (transfer_lost[slot] || transfer_error[slot]))
          fail($sformatf("%sa STATUS read with its address phase at F+%0d was refused", what, index));
        if (transfer_error[slot])
          polls_refused++;
        if (!transfer_lost[slot] && !transfer_error[slot]) begin
          if (index < earliest_served)
            earliest_served = int'(index);
          if (index > latest_served)
            latest_served = int'(index);
          check_okay(id, what);
          if (transfer_rdata[slot] !== CORE_RESET)
            fail($sformatf("%sSTATUS reads %h after the reset, expected %h", what, transfer_rdata[slot], CORE_RESET));
          served = 1'b1;
        end
      end
      if (!served)
        fail($sformatf("%sSTATUS still refused after %0d polls", what, polls));
      reg_expect(VIRTUAL_COLUMNS_REG, 32'h0, '1, what);
    endtask

    // An access to VIRTUAL_COLUMNS has its address phase at fabric edge A = G-1, and core_rst_n falls 0.3 ns
    // later, before the next core edge, and rises low_time after that. The first STATUS poll waits on the bus
    // behind the access, so that it comes at A+4. That is F+3 for a rise before A+1, F+2 for one before A+2 and
    // F+1 for a later one.
    task access_across_reset(bit write, real low_time, string what);
      longint access_edge;
      int id;
      int id_poll;

      ahb_wait_idle();
      if (!write)
        reg_write(VIRTUAL_COLUMNS_REG, 32'h155, what);
      access_edge = late_fabric_edge();
      wait_fabric_edge(access_edge - 1);
      id = ahb_issue(VIRTUAL_COLUMNS_REG, write, 32'h155);
      wait_fabric_edge(access_edge);
      if (!same_moment(transfer_accept_time[tslot(id)], fabric_edge_time(access_edge)))
        abort("bench: the access missed its address phase at A");
      #(0.3);
      drive_core_reset(1'b0);
      #(low_time);
      drive_core_reset(1'b1);
      if (reset_g_edge() != access_edge + 1)
        abort("bench: the core reset did not fall before G = A+1");
      id_poll = ahb_issue(STATUS_REG, 1'b0, '0);
      ahb_wait(id);
      expect_refused(id, what);
      poll_after_reset(id_poll, what);
    endtask

    // A pulse between fabric edges A and A+1 reaches the slave with G = F = A+1. After reads_first reads of ID,
    // which need no core, a write of VIRTUAL_COLUMNS has its address phase at G (refused after wait states) or
    // at F+1 or F+2 (refused without wait states), and a read after it at F+3 or later must be served.
    task pulse_before_access(int reads_first, string what);
      longint pulse_edge;
      int id_identifier [2];
      int id_write;
      int id_read;

      ahb_wait_idle();
      pulse_edge = late_fabric_edge();
      wait_fabric_edge(pulse_edge);
      for (int i = 0; i < reads_first; i++)
        id_identifier[i] = ahb_issue(ID_REG, 1'b0, '0);
      id_write = ahb_issue(VIRTUAL_COLUMNS_REG, 1'b1, 32'h2AA);
      id_read = ahb_issue(VIRTUAL_COLUMNS_REG, 1'b0, '0);
      #(0.3);
      drive_core_reset(1'b0);
      #(1.2);
      drive_core_reset(1'b1);
      if (reset_g_edge() != pulse_edge + 1 || reset_f_edge() != pulse_edge + 1)
        abort("bench: the core reset pulse did not fall between two fabric edges");
      ahb_wait(id_read);
      if (!same_moment(transfer_accept_time[tslot(id_write)], fabric_edge_time(reset_g_edge() + reads_first)))
        abort("bench: the write missed its address phase after the pulse");
      for (int i = 0; i < reads_first; i++) begin
        check_okay(id_identifier[i], what);
        if (transfer_rdata[tslot(id_identifier[i])] !== ID_VALUE)
          fail($sformatf("%sID reads %h", what, transfer_rdata[tslot(id_identifier[i])]));
      end
      expect_refused(id_write, what);
      if (fabric_edge_at(transfer_accept_time[tslot(id_read)]) < reset_f_edge() + 3) begin
        // only after a write that was not kept waiting as it should be
        expect_refused(id_read, what);
      end else begin
        check_okay(id_read, what);
        if (transfer_rdata[tslot(id_read)] !== 32'h0)
          fail($sformatf("%sVIRTUAL_COLUMNS reads %h after a refused write", what, transfer_rdata[tslot(id_read)]));
      end
      reg_expect(STATUS_REG, CORE_RESET, '1, what);
    endtask

    task run_core_reset_access();
      real low_times [9] = '{2.7, 3.0, 3.4, 3.7, 4.1, 4.5, 5.0, 5.5, 6.0};
      reset_all();
      arm_watchdog(100000.0);
      foreach (low_times[i]) begin
        access_across_reset(1'b1, low_times[i], $sformatf("core_reset_access: write, reset low %.1f ns: ", low_times[i]));
        access_across_reset(1'b0, low_times[i], $sformatf("core_reset_access: read, reset low %.1f ns: ", low_times[i]));
      end
      access_across_reset(1'b1, 1.2, "core_reset_access: write, pulse between fabric edges: ");
      access_across_reset(1'b0, 1.2, "core_reset_access: read, pulse between fabric edges: ");
      pulse_before_access(0, "core_reset_access: pulse, write at G: ");
      pulse_before_access(1, "core_reset_access: pulse, write at F+1: ");
      pulse_before_access(2, "core_reset_access: pulse, write at F+2: ");
      reg_expect(ID_REG, ID_VALUE);
      note($sformatf("core_reset_access: %0d accesses refused across core resets of 1.2 to 6.0 ns, %0d STATUS polls refused, the first served at F+%0d to F+%0d",
                     accesses_refused, polls_refused, earliest_served, latest_served));
    endtask

    // core reset with a slow fabric clock

    function bit clear_of_edges(realtime moment);
      longint core_index;
      longint fabric_index;
      core_index = first_core_edge_after(moment);
      fabric_index = fabric_edge_after(moment);
      return core_edge_time(core_index) - moment >= 0.15 && moment - core_edge_time(core_index - 1) >= 0.15 &&
             fabric_edge_time(fabric_index) - moment >= 0.15 &&
             (fabric_index == 1 || moment - fabric_edge_time(fabric_index - 1) >= 0.15);
    endfunction

    // the bus is idle, so that no transfer spans two periods
    task set_fabric_period(real period);
      ahb_wait_idle();
      fabric_period_next = period;
      for (int n = 0; n < 2 && fabric_period != period; n++)
        @(posedge fabric_clk);
      if (fabric_period != period)
        abort("bench: fabric_clk did not take its new period");
    endtask

    // the slave launches the request of a VIRTUAL_COLUMNS write at fabric edge G, and core_rst_n falls about
    // lead ns before G and rises width ns later. The view still shows the core running at G, and with a slow
    // fabric_clk the core can be out of reset and ready before the request reaches it. Only the clear of the
    // request at the pin then keeps the write from landing after the reset.
    task launch_across_reset(real lead, real width, string what);
      longint launch_edge;
      realtime fall;
      int id;
      int id_poll;

      reg_write(VIRTUAL_COLUMNS_REG, 32'h155, what);
      reg_write(STATUS_REG, CORE_RESET, what);
      reg_expect(STATUS_REG, 32'h0, '1, what);
      launch_edge = fabric_edge + 5;
      fall = fabric_edge_time(launch_edge) - lead;
      while (!clear_of_edges(fall) || !clear_of_edges(fall + width))
        fall -= 0.05;
      if (fall < fabric_edge_time(launch_edge - 1) + 0.15)
        abort("bench: no moment for the core reset between G-1 and G");

      // address phase at G-2, so that the slave launches the request at G
      wait_fabric_edge(launch_edge - 3);
      id = ahb_issue(VIRTUAL_COLUMNS_REG, 1'b1, 32'h2AA);
      #(fall - $realtime);
      drive_core_reset(1'b0);
      #(width);
      drive_core_reset(1'b1);
      if (reset_g_edge() != launch_edge)
        abort("bench: the core reset did not fall between G-1 and G");
      id_poll = ahb_issue(STATUS_REG, 1'b0, '0);
      ahb_wait(id);
      if (!same_moment(transfer_accept_time[tslot(id)], fabric_edge_time(launch_edge - 2)))
        abort("bench: the write missed its address phase at G-2");
      expect_refused(id, what);
      poll_after_reset(id_poll, what);
    endtask

    task run_core_reset_slow_fabric();
      real periods [2] = '{10.0, 20.0};
      real widths [3] = '{0.2, 0.6, 3.0};
      int cases;
      reset_all();
      arm_watchdog(250000.0);
      accesses_refused = 0;
      polls_refused = 0;
      earliest_served = 1000;
      latest_served = 0;
      cases = 0;
      foreach (periods[p]) begin
        set_fabric_period(periods[p]);
        for (int k = 0; 0.3 + 1.3 * k < periods[p] - 0.8; k++) begin
          foreach (widths[w]) begin
            launch_across_reset(0.3 + 1.3 * k, widths[w],
                                $sformatf("core_reset_slow_fabric: fabric_clk %.0f ns, reset %.1f ns before G for %.1f ns: ",
                                          periods[p], 0.3 + 1.3 * k, widths[w]));
            cases++;
          end
        end
      end
      set_fabric_period(FABRIC_PERIOD);
      reg_expect(ID_REG, ID_VALUE);
      note($sformatf("core_reset_slow_fabric: %0d core resets around a launch at G, %0d writes refused, %0d STATUS polls refused, the first served at F+%0d to F+%0d",
                     cases, accesses_refused, polls_refused, earliest_served, latest_served));
    endtask

  endclass

  bench_runner bench = new;

  always @(core_reset_change)
    core_rst_n = core_reset_level;

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      core_edge = core_edge + 1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // the fabric edges fall 0.37 ns and 0.87 ns past the core edges, never on them
  initial begin
    #(FABRIC_PHASE);
    forever begin
      if (fabric_period_next != fabric_period) begin
        fabric_period = fabric_period_next;
        fabric_segment_edge.push_back(fabric_edge + 1);
        fabric_segment_time.push_back($realtime);
        fabric_segment_period.push_back(fabric_period);
      end
      fabric_clk = 1'b1;
      fabric_edge = fabric_edge + 1;
      #(fabric_period / 2.0);
      fabric_clk = 1'b0;
      #(fabric_period / 2.0);
    end
  end

  // watchdog
  initial begin
    forever begin
      #500;
      if ($realtime > watchdog_deadline)
        bench.abort("watchdog expired");
    end
  end

  // beats are driven half a cycle ahead of the edge that takes them
  always @(negedge core_clk) begin
    if (stream_head < stream_tail && stream_edge[bench.ring(stream_head)] <= core_edge)
      bench.abort($sformatf("bench: beat for edge %0d was not driven in time", stream_edge[bench.ring(stream_head)]));
    if (stream_head < stream_tail && stream_edge[bench.ring(stream_head)] == core_edge + 1) begin
      in_valid = 1'b1;
      in_data = stream_data[bench.ring(stream_head)];
      stream_head++;
    end else begin
      in_valid = 1'b0;
      in_data = bench.random_beat();
    end
  end

  // the value seen now is the one that the next rising edge takes
  always @(negedge core_clk) begin
    if (core_judged)
      bench.check_output(core_edge + 1);
  end

  // AHB-Lite address phase
  function automatic void drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'($urandom);
    ahb_haddr = 16'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
  endfunction

  function automatic void drive_address(int id);
    int slot;
    slot = bench.tslot(id);
    ahb_hsel = transfer_select[slot];
    ahb_haddr = transfer_address[slot];
    ahb_htrans = transfer_trans[slot];
    ahb_hwrite = transfer_write[slot];
    ahb_hsize = transfer_size[slot];
  endfunction

  // the first core edge after the response can come before the next falling core edge, so the beat is then
  // driven right away instead of being queued
  function automatic void place_run_start();
    longint at_edge;
    at_edge = bench.first_core_edge_after($realtime + SAMPLE_LEAD);
    run_watch_edge = at_edge;
    if (stream_head < stream_tail)
      bench.abort("bench: beats queued across the write of RUN");
    if (bench.core_edge_time(at_edge) - core_period / 2.0 > $realtime) begin
      bench.stream_push(at_edge, run_watch_beat);
    end else begin
      in_valid = 1'b1;
      in_data = run_watch_beat;
    end
  endfunction

  // inputs change at the falling edge and outputs are read just before the rising one
  initial begin : ahb_master
    int address_id;
    int data_id;
    int hold_left;
    bit error_first;
    logic ready;
    logic response;
    logic [31:0] read_data;
    address_id = -1;
    data_id = -1;
    hold_left = 0;
    error_first = 1'b0;
    drive_idle();
    forever begin
      @(negedge fabric_clk);
      if (bus_reset) begin
        if (address_id >= 0)
          bench.finish_transfer(address_id, 1'b0, '0, 1'b1);
        if (data_id >= 0)
          bench.finish_transfer(data_id, 1'b0, '0, 1'b1);
        address_id = -1;
        data_id = -1;
        hold_left = 0;
        force_hready_low = 1'b0;
        ahb_hresetn = 1'b0;
        drive_idle();
      end else begin
        if (!ahb_hresetn)
          bus_release_time = $realtime + fabric_period / 2.0;
        ahb_hresetn = 1'b1;
        if (address_id < 0 && transfers_presented < transfers_issued &&
            !(transfer_hold[bench.tslot(transfers_presented)] > 0 && data_id >= 0)) begin
          address_id = transfers_presented;
          transfers_presented++;
          hold_left = transfer_hold[bench.tslot(address_id)];
        end
        if (address_id >= 0)
          drive_address(address_id);
        else
          drive_idle();
        force_hready_low = hold_left > 0;
        if (data_id >= 0 && transfer_write[bench.tslot(data_id)])
          ahb_hwdata = transfer_wdata[bench.tslot(data_id)];
        else
          ahb_hwdata = $urandom;

        #(fabric_period / 2.0 - SAMPLE_LEAD);
        ready = ahb_hreadyout;
        response = ahb_hresp;
        read_data = ahb_hrdata;

        if (data_id >= 0) begin
          if (!error_first) begin
            if (ready === 1'b1 && response === 1'b0) begin
              bench.finish_transfer(data_id, 1'b0, read_data, 1'b0);
              if (data_id == run_watch_id)
                place_run_start();
              data_id = -1;
            end else if (ready === 1'b0 && response === 1'b0) begin
              transfer_waits[bench.tslot(data_id)]++;
              if (transfer_waits[bench.tslot(data_id)] > transfer_wait_limit[bench.tslot(data_id)])
                bench.abort($sformatf("%s hung in wait states", bench.transfer_name(data_id)));
            end else if (ready === 1'b0 && response === 1'b1) begin
              error_first = 1'b1;
            end else begin
              bench.fail($sformatf("%s: ERROR response without its first cycle", bench.transfer_name(data_id)));
              bench.finish_transfer(data_id, 1'b1, read_data, 1'b0);
              data_id = -1;
            end
          end else if (ready === 1'b1 && response === 1'b1) begin
            bench.finish_transfer(data_id, 1'b1, read_data, 1'b0);
            if (data_id == run_watch_id)
              place_run_start();
            data_id = -1;
          end else begin
            bench.fail($sformatf("%s: ERROR response not followed by its second cycle", bench.transfer_name(data_id)));
            bench.finish_transfer(data_id, 1'b1, read_data, 1'b0);
            data_id = -1;
          end
        end else if (fabric_judged && (ready !== 1'b1 || response !== 1'b0)) begin
          bench.fail("hreadyout low or hresp high outside a data phase");
        end

        if (address_id >= 0) begin
          if (hold_left > 0) begin
            hold_left--;
            if (hold_left == 0) begin
              bench.finish_transfer(address_id, 1'b0, '0, 1'b0);
              address_id = -1;
            end
          end else if (ready === 1'b1) begin
            data_id = address_id;
            address_id = -1;
            error_first = 1'b0;
            transfer_accepted[bench.tslot(data_id)] = 1'b1;
            transfer_accept_time[bench.tslot(data_id)] = $realtime + SAMPLE_LEAD;
          end
        end
      end
    end
  end

  // protocol properties

  assert property (@(posedge fabric_clk) disable iff (!fabric_judged)
                   (!ahb_hresetn && $past(!ahb_hresetn)) |-> (ahb_hreadyout && !ahb_hresp))
    else bench.fail("hreadyout low or hresp high while ahb_hresetn is low");

  assert property (@(posedge fabric_clk) disable iff (!fabric_judged || !ahb_hresetn)
                   (ahb_hresp && !ahb_hreadyout) |=> (ahb_hresp && ahb_hreadyout))
    else bench.fail("ERROR response without its second cycle");

  // core_rst_n sampled low at three edges in a row, the first of them R: out_valid is the value after R+1 or
  // later, when the output register has taken the reset; a beat that it took at R is still valid until R+1
  assert property (@(posedge core_clk) disable iff (!core_judged)
                   (!core_rst_n && $past(!core_rst_n) && $past(!core_rst_n, 2)) |-> !out_valid)
    else bench.fail("out_valid high during core reset");

  // a run can name several tests, separated by commas, which play one after the other
  initial begin : main
    string tests;
    string test;
    int first;
    if (!$value$plusargs("test=%s", tests))
      bench.abort("no +test given");
    first = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i < tests.len() && tests[i] != ",")
        continue;
      test = tests.substr(first, i - 1);
      first = i + 1;
      bench.note($sformatf("test %s, core clock %.3f ns", test, core_period));
      case (test)
        "workload": bench.run_workload();
        "ctu32": bench.run_ctu32();
        "ctu64", "main_direction": begin
          bench.reset_all();
          bench.play_case(test);
        end
        "wide": bench.run_wide();
        "ctu128": bench.run_ctu128();
        "swap": bench.run_swap();
        "slot_rules": bench.run_slot_rules();
        "core_reset": bench.run_core_reset();
        "fabric_reset": bench.run_fabric_reset();
        "ahb_errors": bench.run_ahb_errors();
        "both_resets": bench.run_both_resets();
        "counters": bench.run_counters();
        "overload": bench.run_overload();
        "output_hold": bench.run_output_hold();
        "core_reset_access": bench.run_core_reset_access();
        "core_reset_slow_fabric": bench.run_core_reset_slow_fabric();
        default: bench.abort($sformatf("unknown test %s", test));
      endcase
    end
    bench.finish_run();
  end

endmodule
