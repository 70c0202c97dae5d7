// Core reset synchronizer

module isu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // Assert and release on clk edges, so that every core register takes the reset at the same edge.
  // An asynchronous clear here would let the assertion reach the core registers at different edges.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // Pass the raw pin in test mode so that scan controls the reset
  assign rst_n_sync = test_mode ? rst_n : second_stage;

endmodule
