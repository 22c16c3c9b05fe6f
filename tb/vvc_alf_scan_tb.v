`timescale 1ns/10ps
module vvc_alf_scan_tb;
  localparam PAT = 256;
  localparam MAXBITS = 8192;

  reg core_clk = 1'b1, fabric_clk = 1'b1;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire [271:0] out_data;
  wire [31:0] ahb_hrdata;
  wire out_valid, ahb_hreadyout, ahb_hresp;

  vvc_alf dut (
    .core_clk(core_clk), .core_rst_n(1'b1), .fabric_clk(fabric_clk),
    .in_valid(1'b0), .in_data(272'd0), .out_valid(out_valid), .out_data(out_data),
    .ahb_hresetn(1'b1), .ahb_hsel(1'b0), .ahb_haddr(16'd0), .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0), .ahb_hsize(3'd0), .ahb_hwdata(32'd0), .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  // both clocks at 10 ns, fabric offset by 3 ns
  always #5 core_clk = ~core_clk;
  initial begin
    #3;
    forever #5 fabric_clk = ~fabric_clk;
  end

  integer len [0:7];
  integer inv [0:7];
  integer good [0:7];
  integer bad [0:7];
  integer first_bad [0:7];
  reg pat [0:7][0:MAXBITS-1];
  integer core_edges = 0, fabric_edges = 0;
  integer i, j, seed, longest, failed, arg;

  initial begin
    longest = 0;
    for (i = 0; i < 8; i = i + 1) begin
      len[i] = $value$plusargs($sformatf("len%0d=%%d", i), arg) ? arg : 0;
      inv[i] = $value$plusargs($sformatf("inv%0d=%%d", i), arg) ? arg : 0;
      good[i] = 0;
      bad[i] = 0;
      first_bad[i] = -1;
      seed = 1000 + i;
      for (j = 0; j < MAXBITS; j = j + 1) pat[i][j] = $random(seed);
      if (len[i] > longest) longest = len[i];
    end
  end

  task shift(input integer c, input integer edges);
    integer k;
    begin
      k = edges - len[c];
      if (len[c] > 0 && k >= 0 && k < PAT) begin
        if (scan_out[c] === (pat[c][k] ^ inv[c][0])) good[c] = good[c] + 1;
        else begin
          bad[c] = bad[c] + 1;
          if (first_bad[c] < 0) first_bad[c] = k;
        end
      end
      scan_in[c] = edges < MAXBITS ? pat[c][edges] : 1'b0;
    end
  endtask

  // sample and drive at the falling edge
  always @(negedge core_clk)
    for (i = 0; i < 7; i = i + 1) shift(i, core_edges);
  always @(negedge fabric_clk) shift(7, fabric_edges);
  always @(posedge core_clk) core_edges = core_edges + 1;
  always @(posedge fabric_clk) fabric_edges = fabric_edges + 1;

  initial begin
    #1;
    if (longest + PAT > MAXBITS) begin
      $display("SCAN FAIL: chain of %0d flops exceeds the pattern store", longest);
      $finish;
    end
    wait (core_edges >= longest + PAT + 2 && fabric_edges >= longest + PAT + 2);
    @(negedge fabric_clk);
    failed = 0;
    for (i = 0; i < 8; i = i + 1) begin
      if (len[i] == 0 || good[i] != PAT) failed = 1;
      $display("chain %0d (%0s): %0d flops, %0s, %0d/%0d bits ok%0s", i,
               i < 7 ? "core_clk" : "fabric_clk", len[i], inv[i] ? "inverting" : "non-inverting",
               good[i], PAT, first_bad[i] < 0 ? "" : $sformatf(", first bad bit %0d", first_bad[i]));
    end
    $display("%s: %0d core_clk and %0d fabric_clk shift cycles, %0d-bit pattern",
             failed ? "SCAN FAIL" : "SCAN PASS", core_edges, fabric_edges, PAT);
    $finish;
  end
endmodule
