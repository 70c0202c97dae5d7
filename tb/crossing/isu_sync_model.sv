// Synchronizer with a late first stage

`timescale 1ns/1ps

package isu_sync_model_pkg;
  int unsigned late_samples [string];
endpackage

module isu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] last_input = '0;
  int unsigned random_state;
  string path;

  // Seed each instance from +seed and its own path
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    path = $sformatf("%m");
    random_state = 32'h811C_9DC5;
    foreach (path[i]) random_state = (random_state ^ 32'(path[i])) * 32'h0100_0193;
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    if (random_state == 0) random_state = 1;
    isu_sync_model_pkg::late_samples[path] = 0;
  end

  function automatic bit coin();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[31];
  endfunction

  // Let a bit that changed since the last edge resolve to its old value
  always @(posedge clk) begin
    logic [WIDTH-1:0] late;
    for (int i = 0; i < WIDTH; i++) late[i] = (async_in[i] !== last_input[i]) && coin();
    last_input <= async_in;
    if (!rst_n) begin
      first_stage <= '0;
      second_stage <= '0;
    end else begin
      if (late != '0) isu_sync_model_pkg::late_samples[path]++;
      first_stage <= (async_in & ~late) | (first_stage & late);
      second_stage <= first_stage;
    end
  end

  assign sync_out = second_stage;

endmodule
