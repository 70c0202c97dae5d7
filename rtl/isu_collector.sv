// Operand collector

module isu_collector #(
  parameter int GROUPS = 4,
  parameter int SETS = 1
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic [1:0]                   phase,
  input  logic [GROUPS*3-1:0]          read_enable,
  input  logic                         set_select,
  input  logic [GROUPS*128-1:0]        read_data,
  output logic [SETS*GROUPS*384-1:0]   word
);

  for (genvar set = 0; set < SETS; set++) begin : g_set
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      for (genvar n = 0; n < 3; n++) begin : g_cycle
        logic         capture;
        logic         capture_clk;
        logic [127:0] held;

        // Capture read cycle n in the cycle after its read edge
        assign capture = read_enable[3*g+n] & (phase == 2'((n + 2) % 4))
                       & ((SETS == 1) | (set_select == 1'(set)));

        isu_clock_gate u_gate (
          .clk       (clk),
          .enable    (capture),
          .scan_en   (scan_en),
          .gated_clk (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
          held <= read_data[128*g +: 128];
        end

        assign word[128*(3*(GROUPS*set+g)+n) +: 128] = held;
      end
    end
  end

endmodule
