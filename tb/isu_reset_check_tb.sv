// Core reset spread check

`timescale 1ns/1ps

module isu_reset_check_tb;
  import isu_model_pkg::*;

  localparam real PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.5;

  // Bank control and issue see the core reset this much later than the rest of the core, as the far end of
  // a reset net that reaches about 13,600 registers would
  localparam real SPREAD = 0.5 * PERIOD;

  // rst_n falls this long before the edge that a round names
  localparam real LEAD = 0.25 * PERIOD;

  // Edges from the acceptance of the bundle under test to its write
  localparam int WRITE_EDGE = 17;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // West edge
  logic         bundle_valid = 1'b0;
  logic [2:0]   bundle_wave = '0;
  logic [447:0] bundle_data = '0;
  logic         bundle_ready;
  logic         const_ready;
  logic         fetch_valid = 1'b0;
  logic [2:0]   fetch_wave = '0;
  logic [4:0]   fetch_reg = '0;
  logic         fetch_half = 1'b0;
  logic         fetch_qpair = 1'b0;
  logic [255:0] fetch_data = '0;
  logic         fetch_ready;

  // East edge
  logic         alu_valid;
  logic [2:0]   alu_wave;
  logic [1:0]   alu_quarter;
  logic         alu_illegal;
  logic [959:0] alu_operand;
  logic [79:0]  alu_opcode;
  logic [319:0] res_data;

  // North edge
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [16:0]  scan_out;

  isu_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .bundle_valid (bundle_valid),
    .bundle_wave  (bundle_wave),
    .bundle_data  (bundle_data),
    .bundle_ready (bundle_ready),
    .const_valid  (1'b0),
    .const_addr   (8'd0),
    .const_data   (128'd0),
    .const_ready  (const_ready),
    .fetch_valid  (fetch_valid),
    .fetch_wave   (fetch_wave),
    .fetch_reg    (fetch_reg),
    .fetch_half   (fetch_half),
    .fetch_qpair  (fetch_qpair),
    .fetch_data   (fetch_data),
    .fetch_ready  (fetch_ready),
    .alu_valid    (alu_valid),
    .alu_wave     (alu_wave),
    .alu_quarter  (alu_quarter),
    .alu_illegal  (alu_illegal),
    .alu_operand  (alu_operand),
    .alu_opcode   (alu_opcode),
    .res_data     (res_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'b010),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (17'd0),
    .scan_out     (scan_out)
  );

  // Clocks, with hclk edges away from those of clk
  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Spread of the core reset net
  wire late_core_rst_n;
  assign #(SPREAD) late_core_rst_n = dut.core_rst_n;

  initial begin
    force dut.u_bank_ctrl.core_rst_n = late_core_rst_n;
    force dut.u_issue.core_rst_n = late_core_rst_n;
  end

  real early_fall = -1.0;
  real late_fall = -1.0;

  always @(negedge dut.u_forward.core_rst_n) early_fall = $realtime;
  always @(negedge dut.u_bank_ctrl.core_rst_n) late_fall = $realtime;

  // ALU on the east edge
  logic [319:0] alu_stage [6];

  always @(posedge clk) begin
    alu_stage[0] <= alu_result(alu_operand, alu_opcode);
    for (int k = 1; k < 6; k++) alu_stage[k] <= alu_stage[k - 1];
  end

  assign res_data = alu_stage[5];

  // Failure and progress
  bit failed = 0;

  task automatic fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s (time %0t)", message, $realtime);
      $error("%s", message);
      $finish;
    end
  endtask

  task automatic phase(string text);
    $display("[%0.1f ns] reset check: %s", $realtime, text);
  endtask

  // Index of the clk edge at or just before the current time, edge n rising at (n + 0.5) periods
  function automatic longint edge_now();
    return longint'($floor($realtime / PERIOD - 0.5));
  endfunction

  // alu_valid as sampled at each edge
  bit valid_seen [longint];

  always @(posedge clk) valid_seen[edge_now()] = (alu_valid === 1'b1);

  // AHB-Lite transfer, one at a time
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] data);
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= write_data;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    if (hresp !== 1'b0) fail($sformatf("AHB %s of 0x%03h ended with ERROR", write ? "write" : "read", address));
    data = hrdata;
  endtask

  // Debug read of one bank word
  task automatic debug_word(int bank, int word, output logic [127:0] value);
    logic [31:0] data;
    int polls;
    ahb_transfer(1, 12'h040, {20'd0, 4'(bank), 8'(word)}, data);
    polls = 0;
    do begin
      ahb_transfer(0, 12'h044, 32'd0, data);
      polls++;
      if (polls > 50) fail($sformatf("debug read of bank %0d word %0d never finished", bank, word));
    end while (data !== 32'd2);
    for (int i = 0; i < 4; i++) begin
      ahb_transfer(0, 12'h050 + 12'(4*i), 32'd0, data);
      value[32*i +: 32] = data;
    end
  endtask

  // Fetch beat, held until it is taken
  task automatic send_beat(int wave, int register, int half, int qpair, logic [255:0] data);
    @(posedge clk);
    fetch_valid <= 1'b1;
    fetch_wave <= 3'(wave);
    fetch_reg <= 5'(register);
    fetch_half <= 1'(half);
    fetch_qpair <= 1'(qpair);
    fetch_data <= data;
    do @(posedge clk); while (!(fetch_valid === 1'b1 && fetch_ready === 1'b1));
    fetch_valid <= 1'b0;
  endtask

  // Bundles back to back, each held until it is taken
  longint accept_edge [$];

  task automatic send_bundles(int waves [$], logic [447:0] bundles [$]);
    accept_edge.delete();
    @(posedge clk);
    foreach (bundles[i]) begin
      bundle_valid <= 1'b1;
      bundle_wave <= 3'(waves[i]);
      bundle_data <= bundles[i];
      do @(posedge clk); while (!(bundle_valid === 1'b1 && bundle_ready === 1'b1));
      accept_edge.push_back(edge_now());
    end
    bundle_valid <= 1'b0;
  endtask

  // Bundle of literal sources in every slot, whose slots x to w write their own component of one register
  // where writes has a bit set
  function automatic logic [447:0] literal_bundle(int register, bit [3:0] writes);
    logic [447:0] bundle;
    for (int s = 0; s < 5; s++) begin
      operation_t op;
      op = {$urandom, $urandom};
      op.opcode = 8'($urandom_range(1, 255));
      op.swizzle = 3'($urandom_range(0, 5));
      op.write = (s < 4) && writes[s];
      op.dest_component = 2'(s % 4);
      op.dest_register = 5'(register);
      for (int k = 0; k < 3; k++) op.source[k].kind = 3'(KIND_LITERAL);
      bundle[64*s +: 64] = op;
    end
    for (int c = 0; c < 4; c++) bundle[320 + 32*c +: 32] = $urandom;
    return bundle;
  endfunction

  task automatic wait_core_running();
    int guard;
    guard = 0;
    while (fetch_ready !== 1'b1) begin
      @(posedge clk);
      guard++;
      if (guard > 100) fail("core never left reset");
    end
  endtask

  // Release rst_n away from the clk edges and wait until transfers complete normally
  task automatic release_reset();
    @(posedge clk);
    #(0.3 * PERIOD);
    rst_n = 1'b1;
    wait_core_running();
    repeat (8) @(posedge hclk);
  endtask

  // One round: a bundle of wave other is accepted at E-4 and takes store entry 0, then bundle B of wave takes
  // entry 1 at E14 and writes every component of register at E17. Three more bundles follow. rst_n falls LEAD
  // before E(fall_edge), so the core takes the reset at E(fall_edge + 2).
  task automatic round(int number, int fall_edge);
    int wave;
    int other;
    int register;
    int word;
    int waves [$];
    logic [447:0] bundles [$];
    logic [255:0] beat [2][2];
    logic [127:0] old_value [8];
    logic [127:0] result [8];
    longint first;
    longint reset_edge;
    bit lands;

    wave = $urandom_range(0, 7);
    other = (wave + 1 + $urandom_range(0, 6)) % 8;
    register = $urandom_range(0, 31);
    word = 32*wave + register;
    lands = fall_edge + 2 >= WRITE_EDGE;
    phase($sformatf("round %0d, register %0d of wave %0d (word %0d), rst_n falls %0.2f ns before E%0d", number,
                    register, wave, word, LEAD, fall_edge));

    // Load the old contents of the register through four fetch beats
    for (int half = 0; half < 2; half++)
      for (int qpair = 0; qpair < 2; qpair++) begin
        beat[half][qpair] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        send_beat(wave, register, half, qpair, beat[half][qpair]);
      end
    repeat (12) @(posedge clk);
    for (int bank = 0; bank < 8; bank++) begin
      logic [127:0] value;
      old_value[bank] = beat[(bank % 4) / 2][bank / 4][128*(bank % 2) +: 128];
      debug_word(bank, word, value);
      if (value !== old_value[bank])
        fail($sformatf("bank %0d word %0d holds %h after its fetch beat, expected %h", bank, word, value,
                       old_value[bank]));
    end
    phase("old contents of the eight bank words read back");

    // Present the bundles and drop rst_n in the frame of the write
    waves = '{other, wave, other, wave, other};
    bundles = '{literal_bundle(0, 4'b0000), literal_bundle(register, 4'b1111), literal_bundle(0, 4'b0000),
                literal_bundle(0, 4'b0000), literal_bundle(0, 4'b0000)};
    for (int bank = 0; bank < 8; bank++) result[bank] = literal_result(bundles[1], bank % 4);
    fork
      send_bundles(waves, bundles);
      begin
        real fall_time;
        while (accept_edge.size() < 2) @(posedge clk);
        first = accept_edge[1];
        fall_time = (real'(first + fall_edge) + 0.5) * PERIOD - LEAD;
        #(fall_time - $realtime);
        rst_n = 1'b0;
      end
      begin
        while (accept_edge.size() < 2) @(posedge clk);
        #((real'(accept_edge[1] + 15) + 0.6) * PERIOD - $realtime);
        if (dut.u_forward.taken !== 1'b1) fail("bundle B did not take store entry 1 at E14");
      end
    join
    for (int i = 1; i < 5; i++)
      if (accept_edge[i] != accept_edge[0] + 4*i)
        fail($sformatf("bundle %0d accepted at edge %0d, expected %0d", i, accept_edge[i], accept_edge[0] + 4*i));
    reset_edge = first + fall_edge + 2;
    phase($sformatf("bundle B accepted at edge %0d and took store entry 1, reset edge %0d (E%0d)", first, reset_edge,
                    fall_edge + 2));

    // Hold rst_n low for 25 cycles, beyond the 20 ns minimum
    #(25.0 * PERIOD);
    if (late_fall - early_fall < SPREAD - 0.001 || late_fall - early_fall > SPREAD + 0.001)
      fail($sformatf("bank control saw the core reset %0.3f ns after the store, expected %0.3f ns",
                     late_fall - early_fall, SPREAD));
    release_reset();
    phase($sformatf("core out of reset, the core reset reached bank control and issue %0.2f ns after the store",
                    late_fall - early_fall));

    // Check that every word written by B holds its old value or the whole result, and which of the two
    for (int bank = 0; bank < 8; bank++) begin
      logic [127:0] value;
      debug_word(bank, word, value);
      if (value !== old_value[bank] && value !== result[bank])
        fail($sformatf("bank %0d word %0d holds %h, neither its old value %h nor the whole result %h of bundle B",
                       bank, word, value, old_value[bank], result[bank]));
      if (lands && value !== result[bank])
        fail($sformatf("bank %0d word %0d holds its old value, though the write of E17 was due by the reset edge",
                       bank, word));
      if (!lands && value !== old_value[bank])
        fail($sformatf("bank %0d word %0d holds the result of bundle B, though the write of E17 came after the reset",
                       bank, word));
    end
    phase($sformatf("the eight words hold %s", lands ? "the result of bundle B" : "their old values"));

    // Check alu_valid from the first bundle on: quarters load at E2 to E21 up to the edge before the reset edge
    for (longint n = accept_edge[0]; n <= reset_edge + 12; n++) begin
      bit expected;
      expected = n >= accept_edge[0] + 7 && n <= reset_edge && n <= accept_edge[4] + 10;
      if (valid_seen[n] != expected)
        fail($sformatf("alu_valid %b before edge %0d, expected %b with the reset edge at %0d", valid_seen[n], n,
                       expected, reset_edge));
    end
    phase($sformatf("alu_valid 1 up to edge %0d and 0 from the reset edge on", reset_edge));
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    process::self().srandom(seed);
    $display("reset check, seed %0d, clk period %0.3f ns, spread %0.3f ns", seed, PERIOD, SPREAD);

    repeat (12) @(posedge hclk);
    hresetn <= 1'b1;
    release_reset();
    phase("reset released");

    // The split of interest first, then the reset edge before, at and after the write
    round(1, 16);
    round(2, 14);
    round(3, 15);
    round(4, 17);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(20000.0 * PERIOD);
    fail("watchdog expired");
  end

endmodule
