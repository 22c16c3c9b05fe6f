module alf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_clear,
  output logic rst_n_out
);

  logic catch_stage;
  logic sync_stage;

  // The pin clears the first stage at once, and the first stage stays low until the second has taken
  // the low level, so that a pulse of any width reaches the second stage. The second stage has no
  // asynchronous clear: the reset it gives falls and rises only at clock edges, because logic that
  // takes it as data would otherwise see the fall at different edges.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      catch_stage <= 1'b0;
    end else begin
      catch_stage <= catch_stage | ~sync_stage;
    end
  end

  always_ff @(posedge clk) begin
    sync_stage <= catch_stage;
  end

  // scan bypass
  assign rst_n_clear = scan_mode ? rst_n_in : catch_stage;
  assign rst_n_out = scan_mode ? rst_n_in : sync_stage;

endmodule
