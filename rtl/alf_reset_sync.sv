module alf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_clear,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;
  logic edge_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // The second stage falls with the pin, so it may drive only asynchronous clears. Logic that takes
  // the reset as data gets it one flop later, at a clock edge, or its flops would see the fall at
  // different edges.
  always_ff @(posedge clk) begin
    edge_stage <= sync_stage2;
  end

  // scan bypass
  assign rst_n_clear = scan_mode ? rst_n_in : sync_stage2;
  assign rst_n_out = scan_mode ? rst_n_in : edge_stage;

endmodule
