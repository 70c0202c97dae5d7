// Operand collector capture check

`timescale 1ns/1ps

module isu_collector_check
  import isu_model_pkg::*;
(
  input logic         clk,
  input logic         core_rst_n,
  input logic         bundle_valid,
  input logic         bundle_ready,
  input logic [447:0] bundle_data,
  input logic [9:0]   bank_enable,
  input logic [9:0]   bank_write,
  input logic [11:0]  pair0_capture,
  input logic [23:0]  pair1_capture,
  input logic [5:0]   const_capture
);

  typedef struct packed {
    bit        accepted;
    bit [2:0]  lines;
    bit [11:0] reads;
  } read_plan_t;

  localparam int PLAN_DEPTH = 10;

  read_plan_t read_plans [PLAN_DEPTH];
  int plan_sets [PLAN_DEPTH][2];
  logic [9:0] banks_read_before = '0;
  bit checking = 0;
  bit failed = 0;
  longint cycle = 0;

  // Stop the run at the first failure
  task automatic fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s (time %0t, cycle %0d)", message, $realtime, cycle);
      $error("%s", message);
      $finish;
    end
  endtask

  // Register reads by component and read cycle, constant lines by read cycle
  // A reserved swizzle gives no read cycle, so its register sources may be read in any of the three.
  function automatic read_plan_t plan_reads(logic [447:0] data);
    read_plan_t plan;
    logic [7:0] lines [$];
    plan = '0;
    for (int slot = 0; slot < 5; slot++) begin
      operation_t op;
      op = slot_operation(data, slot);
      if (op.opcode == 8'd0) continue;
      for (int k = 0; k < 3; k++) begin
        source_t source;
        bit seen;
        source = op.source[k];
        if (source.kind == 3'(KIND_REGISTER)) begin
          if (op.swizzle > 3'd5) plan.reads[3*source.component +: 3] = 3'b111;
          else plan.reads[3*source.component + read_cycle(op.swizzle, k)] = 1'b1;
        end
        if (source.kind == 3'(KIND_CONSTANT)) begin
          seen = 0;
          foreach (lines[i]) if (lines[i] == source.index) seen = 1;
          if (!seen) begin
            if (lines.size() < 3) plan.lines[lines.size()] = 1'b1;
            lines.push_back(source.index);
          end
        end
      end
    end
    return plan;
  endfunction

  // Check one capture against its bundle's reads, its bank's pins and its set
  // Each bundle keeps one set of a two-set collector, and the bundle of the next frame takes the other.
  // two_set is -1 for quarter pair 0, which has one set.
  task automatic check_capture(string collector, int two_set, int set, int group, int read, bit planned,
                               bit bank_read);
    string name;
    int age;
    name = $sformatf("%s.g_set[%0d].g_group[%0d].g_cycle[%0d]", collector, set, group, read);
    age = read + 3;
    if (!planned)
      fail($sformatf("%s captured with no bundle reading its bank in read cycle %0d", name, read));
    else if (!bank_read)
      fail($sformatf("%s captured, but its bank was not read at the edge before", name));
    else if (two_set >= 0) begin
      if (plan_sets[age][two_set] < 0) plan_sets[age][two_set] = set;
      if (plan_sets[age][two_set] != set)
        fail($sformatf("%s captured reads of a bundle that set %0d holds", name, plan_sets[age][two_set]));
      else if (read_plans[age + 4].accepted && plan_sets[age + 4][two_set] == set)
        fail($sformatf("%s captured while its set holds the bundle of the frame before", name));
    end
  endtask

  // Read cycle n of a bundle accepted at E0 is read at E2+n and captured at E3+n.
  // The enables are unknown until the core reset has acted, so checking starts at the edge after the
  // first one that finds the core out of reset.
  always @(posedge clk) begin
    int age;
    bit planned;

    cycle++;

    // Age the plans and add the bundle accepted at this edge
    for (int a = PLAN_DEPTH - 1; a > 0; a--) begin
      read_plans[a] = read_plans[a - 1];
      plan_sets[a] = plan_sets[a - 1];
    end
    read_plans[0] = '0;
    if (bundle_valid === 1'b1 && bundle_ready === 1'b1) begin
      read_plans[0] = plan_reads(bundle_data);
      read_plans[0].accepted = 1'b1;
    end
    plan_sets[0] = '{-1, -1};

    // Check the captures against the bundle accepted three to five edges before
    if (checking) begin
      for (int n = 0; n < 3; n++) begin
        age = n + 3;
        for (int g = 0; g < 4; g++) begin
          planned = read_plans[age].accepted && read_plans[age].reads[3*g + n];
          if (pair0_capture[3*g + n] === 1'b1)
            check_capture("u_collector_pair0", -1, 0, g, n, planned, banks_read_before[g]);
          for (int s = 0; s < 2; s++)
            if (pair1_capture[12*s + 3*g + n] === 1'b1)
              check_capture("u_collector_pair1", 0, s, g, n, planned, banks_read_before[4 + g]);
        end
        planned = read_plans[age].accepted && read_plans[age].lines[n];
        for (int s = 0; s < 2; s++)
          if (const_capture[3*s + n] === 1'b1)
            check_capture("u_collector_const", 1, s, 0, n, planned, &banks_read_before[9:8]);
      end
    end

    banks_read_before = bank_enable & ~bank_write;
    if (core_rst_n === 1'b1) checking = 1;
  end

endmodule

// Bank pins in the order x, y, z, w of quarter pair 0, the same of quarter pair 1, then constants xy and zw
// Capture enables in the order 12 set + 3 group + read cycle
bind isu_slice isu_collector_check u_collector_check (
  .clk           (clk),
  .core_rst_n    (core_rst_n),
  .bundle_valid  (bundle_valid),
  .bundle_ready  (bundle_ready),
  .bundle_data   (bundle_data),
  .bank_enable   ({u_const_zw.chip_enable, u_const_xy.chip_enable,
                   u_bank_w_1.chip_enable, u_bank_z_1.chip_enable, u_bank_y_1.chip_enable, u_bank_x_1.chip_enable,
                   u_bank_w_0.chip_enable, u_bank_z_0.chip_enable, u_bank_y_0.chip_enable, u_bank_x_0.chip_enable}),
  .bank_write    ({u_const_zw.write_enable, u_const_xy.write_enable,
                   u_bank_w_1.write_enable, u_bank_z_1.write_enable, u_bank_y_1.write_enable, u_bank_x_1.write_enable,
                   u_bank_w_0.write_enable, u_bank_z_0.write_enable, u_bank_y_0.write_enable, u_bank_x_0.write_enable}),
  .pair0_capture ({u_collector_pair0.g_set[0].g_group[3].g_cycle[2].capture,
                   u_collector_pair0.g_set[0].g_group[3].g_cycle[1].capture,
                   u_collector_pair0.g_set[0].g_group[3].g_cycle[0].capture,
                   u_collector_pair0.g_set[0].g_group[2].g_cycle[2].capture,
                   u_collector_pair0.g_set[0].g_group[2].g_cycle[1].capture,
                   u_collector_pair0.g_set[0].g_group[2].g_cycle[0].capture,
                   u_collector_pair0.g_set[0].g_group[1].g_cycle[2].capture,
                   u_collector_pair0.g_set[0].g_group[1].g_cycle[1].capture,
                   u_collector_pair0.g_set[0].g_group[1].g_cycle[0].capture,
                   u_collector_pair0.g_set[0].g_group[0].g_cycle[2].capture,
                   u_collector_pair0.g_set[0].g_group[0].g_cycle[1].capture,
                   u_collector_pair0.g_set[0].g_group[0].g_cycle[0].capture}),
  .pair1_capture ({u_collector_pair1.g_set[1].g_group[3].g_cycle[2].capture,
                   u_collector_pair1.g_set[1].g_group[3].g_cycle[1].capture,
                   u_collector_pair1.g_set[1].g_group[3].g_cycle[0].capture,
                   u_collector_pair1.g_set[1].g_group[2].g_cycle[2].capture,
                   u_collector_pair1.g_set[1].g_group[2].g_cycle[1].capture,
                   u_collector_pair1.g_set[1].g_group[2].g_cycle[0].capture,
                   u_collector_pair1.g_set[1].g_group[1].g_cycle[2].capture,
                   u_collector_pair1.g_set[1].g_group[1].g_cycle[1].capture,
                   u_collector_pair1.g_set[1].g_group[1].g_cycle[0].capture,
                   u_collector_pair1.g_set[1].g_group[0].g_cycle[2].capture,
                   u_collector_pair1.g_set[1].g_group[0].g_cycle[1].capture,
                   u_collector_pair1.g_set[1].g_group[0].g_cycle[0].capture,
                   u_collector_pair1.g_set[0].g_group[3].g_cycle[2].capture,
                   u_collector_pair1.g_set[0].g_group[3].g_cycle[1].capture,
                   u_collector_pair1.g_set[0].g_group[3].g_cycle[0].capture,
                   u_collector_pair1.g_set[0].g_group[2].g_cycle[2].capture,
                   u_collector_pair1.g_set[0].g_group[2].g_cycle[1].capture,
                   u_collector_pair1.g_set[0].g_group[2].g_cycle[0].capture,
                   u_collector_pair1.g_set[0].g_group[1].g_cycle[2].capture,
                   u_collector_pair1.g_set[0].g_group[1].g_cycle[1].capture,
                   u_collector_pair1.g_set[0].g_group[1].g_cycle[0].capture,
                   u_collector_pair1.g_set[0].g_group[0].g_cycle[2].capture,
                   u_collector_pair1.g_set[0].g_group[0].g_cycle[1].capture,
                   u_collector_pair1.g_set[0].g_group[0].g_cycle[0].capture}),
  .const_capture ({u_collector_const.g_set[1].g_group[0].g_cycle[2].capture,
                   u_collector_const.g_set[1].g_group[0].g_cycle[1].capture,
                   u_collector_const.g_set[1].g_group[0].g_cycle[0].capture,
                   u_collector_const.g_set[0].g_group[0].g_cycle[2].capture,
                   u_collector_const.g_set[0].g_group[0].g_cycle[1].capture,
                   u_collector_const.g_set[0].g_group[0].g_cycle[0].capture})
);
