`timescale 1ns/1ps
module vvc_alf_fourstate_tb;

  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ahb_hresetn = 1'b0;
  reg in_valid = 1'b0;
  reg [271:0] in_data = {272{1'b0}};
  reg ahb_hsel = 1'b0;
  reg [15:0] ahb_haddr = 16'h0000;
  reg [1:0] ahb_htrans = 2'b00;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'b010;
  reg [31:0] ahb_hwdata = 32'h0000_0000;
  reg ahb_hready = 1'b1;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [7:0] scan_in = 8'h00;
  wire out_valid;
  wire [271:0] out_data;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [7:0] scan_out;
  integer cycle;
  integer unknown;

  always #0.5 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  vvc_alf dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .ahb_hresetn(ahb_hresetn),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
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

  // a run with +no_reset never asserts either reset, which must fail
  initial begin
    unknown = 0;
    if (!$test$plusargs("no_reset")) begin
      core_rst_n = 1'b0;
      ahb_hresetn = 1'b0;
    end else begin
      core_rst_n = 1'b1;
      ahb_hresetn = 1'b1;
    end
    repeat (20) @(posedge core_clk);
    @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // control outputs after reset
    for (cycle = 0; cycle < 100; cycle = cycle + 1) begin
      @(posedge core_clk);
      #0.1;
      if (^{out_valid, ahb_hreadyout, ahb_hresp, scan_out} === 1'bx) begin
        if (unknown < 5)
          $display("unknown control output at cycle %0d: out_valid %b hreadyout %b hresp %b scan_out %b",
                   cycle, out_valid, ahb_hreadyout, ahb_hresp, scan_out);
        unknown = unknown + 1;
      end
    end

    if (unknown == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
