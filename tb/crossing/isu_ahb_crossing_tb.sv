// AHB slave crossing against resets

`timescale 1ns/1ps

module isu_ahb_crossing_tb;

  localparam real HCLK_PERIOD = 2.5;
  localparam real DRIVE_DELAY = 0.1;
  localparam int WAIT_LIMIT = 10;
  localparam int REPORT_LIMIT = 12;

  localparam int EFFECT_BASE = 0;
  localparam int EFFECT_CLEAR = 1;
  localparam int EFFECT_POST = 2;

  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  // Clocks and resets
  real clk_period = 1.0;
  real reset_ns = 20.0;
  int rounds = 300;
  int seed = 1;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n;

  // Fabric
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // Core
  logic [63:0]  base;
  logic [7:0]   illegal_clear;
  logic [127:0] illegal_count = '0;
  logic         debug_request;
  logic [3:0]   debug_bank;
  logic [7:0]   debug_address;
  logic         debug_done = 1'b0;
  logic [127:0] debug_data = '0;

  isu_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  isu_ahb dut (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .base          (base),
    .illegal_clear (illegal_clear),
    .illegal_count (illegal_count),
    .debug_request (debug_request),
    .debug_bank    (debug_bank),
    .debug_address (debug_address),
    .debug_done    (debug_done),
    .debug_data    (debug_data)
  );

  // Random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  // A delay drawn in whole picoseconds
  function automatic real uniform(real low, real high);
    return low + real'(below(int'((high - low) * 1000.0) + 1)) / 1000.0;
  endfunction

  // Settings
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 20.0;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 300;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    random_state ^= 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
    if (random_state == 0) random_state = 1;
  end

  // Move every clk edge by up to 3% so that the two clocks slide past each other
  initial begin
    #0;
    #(uniform(0.0, clk_period));
    forever begin
      real period;
      period = clk_period * (1.0 + uniform(-0.03, 0.03));
      #(period / 2.0) clk = 1'b1;
      #(period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #0;
    #(uniform(0.0, HCLK_PERIOD));
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Failures
  int failures = 0;
  int scenario_failures = 0;
  string first_failure = "";

  function automatic void fail(string message);
    failures++;
    if (failures == 1) first_failure = $sformatf("%s (at %0.3f ns)", message, $realtime);
    if (failures - scenario_failures <= REPORT_LIMIT) $display("FAIL [%0.3f ns] %s", $realtime, message);
  endfunction

  // Reset history
  int core_falls = 0;
  real core_fall_time = -1.0e9;
  real core_rise_time = -1.0e9;
  int toggles = 0;

  task automatic core_reset();
    rst_n = 1'b0;
    core_falls++;
    core_fall_time = $realtime;
    toggles = 0;
    #(reset_ns);
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  // Release the fabric reset just after an hclk edge
  //
  // An assertion between edges is placed in the last 1.2 ns before an hclk edge, where the core can
  // see it in the same clk cycle as the request toggle that it clears. Such a reset lasts up to one
  // hclk period longer than reset_ns.
  task automatic fabric_reset(bit anywhere);
    real release_time;
    if (anywhere) #(uniform(HCLK_PERIOD - DRIVE_DELAY - 1.2, HCLK_PERIOD - DRIVE_DELAY));
    hresetn = 1'b0;
    toggles = 0;
    release_time = $realtime + reset_ns;
    if (anywhere) begin
      while ($realtime < release_time) @(posedge hclk);
      #(DRIVE_DELAY);
    end else #(reset_ns);
    hresetn = 1'b1;
  endtask

  // Core stand-in: illegal counters and debug reads
  int debug_delay = -1;
  logic [11:0] debug_target;
  int unsigned debug_serial = 0;

  always @(posedge clk) begin
    debug_done <= 1'b0;
    if (core_rst_n !== 1'b1) begin
      illegal_count <= '0;
      debug_delay = -1;
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (illegal_clear[w] === 1'b1) illegal_count[16*w +: 16] <= '0;
        else if (below(12) == 0) illegal_count[16*w +: 16] <= illegal_count[16*w +: 16] + 16'd1;
      end
      if (debug_request === 1'b1) begin
        debug_delay = 1 + below(5);
        debug_target = {debug_bank, debug_address};
      end else if (debug_delay > 0) debug_delay--;
      if (debug_delay == 0) begin
        debug_serial++;
        debug_done <= 1'b1;
        debug_data <= {debug_serial, 20'd0, debug_target, random32(), random32()};
        debug_delay = -1;
      end
    end
  end

  // Transfers
  class transfer_record;
    int          id;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    real         start;
    real         finish;
    bit          open;
    bit          error;
    int          waits;
    int          expected;
    int          falls_at_start;
    int          effects;
    bit          judged;
    logic [31:0] held [$];
  endclass

  transfer_record current;
  transfer_record finished [$];
  int transfer_count = 0;
  int okay_count = 0;
  int error_count = 0;

  function automatic string register_name(logic [11:0] addr);
    int word;
    word = int'(addr[11:2]);
    if (word < 8) return $sformatf("BASE_%0d", word);
    if (word < 16) return $sformatf("ILLEGAL_%0d", word - 8);
    if (word == 16) return "DBG_ADDR";
    if (word == 17) return "DBG_STATUS";
    if (word >= 20 && word < 24) return $sformatf("DBG_DATA_%0d", word - 20);
    return $sformatf("0x%03h", addr);
  endfunction

  function automatic string describe(transfer_record record);
    return $sformatf("%s %0d of %s%s", record.write ? "write" : "read", record.id, register_name(record.addr),
                     record.write ? $sformatf(" (0x%0h)", record.data) : "");
  endfunction

  // Shadow of the slave's debug registers, built from its ports
  logic debug_pending = 1'b0;
  logic debug_finished = 1'b0;
  logic [127:0] debug_word = '0;

  function automatic logic [31:0] register_value(logic [11:0] addr);
    int word;
    word = int'(addr[11:2]);
    if (word < 8) return {24'd0, base[8*word +: 8]};
    if (word < 16) return {16'd0, illegal_count[16*(word - 8) +: 16]};
    if (word == 16) return {20'd0, debug_bank, debug_address};
    if (word == 17) return {30'd0, debug_finished, debug_pending};
    if (word >= 20 && word < 24) return debug_word[32*(word - 20) +: 32];
    return 32'd0;
  endfunction

  // Match an access seen at the core against the write whose window holds it
  function automatic void effect(int kind, int key, logic [7:0] value, real at);
    transfer_record owner;
    string what;
    case (kind)
      EFFECT_BASE:  what = $sformatf("BASE_%0d set to 0x%02h", key, value);
      EFFECT_CLEAR: what = $sformatf("ILLEGAL_%0d cleared", key);
      default:      what = $sformatf("debug read of bank %0d word %0d posted", key >> 8, key & 255);
    endcase
    if (current != null) begin
      if (current.start <= at) owner = current;
    end
    if (owner == null)
      foreach (finished[i])
        if (finished[i].start <= at && at <= finished[i].finish) owner = finished[i];
    if (owner == null) begin
      fail($sformatf("phantom access: %s at %0.3f ns with no transfer in progress", what, at));
      return;
    end
    if (!owner.write
        || (kind == EFFECT_BASE && !(owner.addr[11:5] == 7'd0 && int'(owner.addr[4:2]) == key
                                     && owner.data[7:0] == value))
        || (kind == EFFECT_CLEAR && !(owner.addr[11:5] == 7'd1 && int'(owner.addr[4:2]) == key))
        || (kind == EFFECT_POST && !(owner.addr[11:2] == 10'h010 && int'(owner.data[11:0]) == key))) begin
      fail($sformatf("phantom access: %s at %0.3f ns during %s", what, at, describe(owner)));
      return;
    end
    owner.effects++;
    if (owner.effects > 1)
      fail($sformatf("repeated access: %s %0d times by %s, last at %0.3f ns", what, owner.effects,
                     describe(owner), at));
  endfunction

  // Watch the core side one edge behind
  logic [63:0] base_before;
  logic running_before = 1'b0;
  logic done_before = 1'b0;
  logic [127:0] data_before;
  real edge_before = 0.0;

  always @(posedge clk) begin
    logic pending_next;
    logic finished_next;

    // Accesses made at the last edge
    for (int w = 0; w < 8; w++)
      if (illegal_clear[w] === 1'b1) effect(EFFECT_CLEAR, w, 8'd0, edge_before);
    if (debug_request === 1'b1) effect(EFFECT_POST, int'({debug_bank, debug_address}), 8'd0, edge_before);
    if (running_before === 1'b1)
      for (int w = 0; w < 8; w++)
        if (base[8*w +: 8] !== base_before[8*w +: 8]) effect(EFFECT_BASE, w, base[8*w +: 8], edge_before);

    // Follow the debug registers through the last edge
    pending_next = debug_pending;
    finished_next = debug_finished;
    if (running_before !== 1'b1) begin
      pending_next = 1'b0;
      finished_next = 1'b0;
      debug_word = '0;
    end else begin
      if (debug_request === 1'b1) begin
        pending_next = 1'b1;
        finished_next = 1'b0;
      end
      if (done_before === 1'b1 && debug_pending) begin
        debug_word = data_before;
        pending_next = 1'b0;
        finished_next = 1'b1;
      end
    end
    debug_pending = pending_next;
    debug_finished = finished_next;

    // Values that a read may take at this edge, until a core reset cuts it
    if (current != null) begin
      if (!current.write && core_rst_n === 1'b1 && current.falls_at_start == core_falls) begin
        logic [31:0] value;
        bit known;
        value = register_value(current.addr);
        known = 0;
        foreach (current.held[i]) if (current.held[i] === value) known = 1;
        if (!known) current.held.push_back(value);
      end
    end

    // Judge writes a few edges after their end
    foreach (finished[i])
      if (!finished[i].judged && finished[i].write && $realtime > finished[i].finish + 3.0 * clk_period) begin
        finished[i].judged = 1;
        if (!finished[i].error && finished[i].effects != 1)
          fail($sformatf("%s ended OKAY and took effect %0d times", describe(finished[i]), finished[i].effects));
      end
    while (finished.size() > 8) void'(finished.pop_front());

    base_before = base;
    running_before = core_rst_n;
    done_before = debug_done;
    data_before = debug_data;
    edge_before = $realtime;
  end

  // Wait for an hclk edge and the drive delay after it
  task automatic hclk_steps(int count);
    repeat (count) @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // Outcome that the interface allows, from the core reset history
  function automatic int expectation(real start, bit reset_at_address);
    if (reset_at_address || core_rise_time > start - HCLK_PERIOD) return EXPECT_ERROR;
    if (core_rise_time <= start - 6.0 * HCLK_PERIOD) return EXPECT_OKAY;
    return EXPECT_EITHER;
  endfunction

  // One transfer, driven from a drive point and ended at one
  task automatic transfer(bit write, logic [11:0] addr, logic [31:0] data, output transfer_record record);
    bit error_first;
    record = new();
    record.id = transfer_count++;
    record.write = write;
    record.addr = addr;
    record.data = data;
    record.open = 1;
    record.effects = 0;
    record.judged = 0;
    record.waits = 0;

    // Address phase
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresetn !== 1'b1) fail($sformatf("slave not ready for %s", describe(record)));
    record.start = $realtime;
    record.falls_at_start = core_falls;
    record.expected = expectation(record.start, rst_n !== 1'b1);
    current = record;
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : random32();

    // Data phase
    error_first = 0;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) fail($sformatf("fabric reset during %s", describe(record)));
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !error_first) fail($sformatf("%s: ERROR response without its first cycle", describe(record)));
        if (hresp === 1'b0 && error_first) fail($sformatf("%s: ERROR response cut to one cycle", describe(record)));
        record.error = (hresp === 1'b1);
        break;
      end
      if (hresp === 1'b1) error_first = 1;
      else if (error_first) fail($sformatf("%s: ERROR response dropped after its first cycle", describe(record)));
      else record.waits++;
      if (record.waits > 200) begin
        fail($sformatf("%s never answered", describe(record)));
        break;
      end
    end
    record.finish = $realtime;
    record.open = 0;
    current = null;
    finished.push_back(record);
    if (record.error) error_count++;
    else okay_count++;
    if (!record.error && core_falls == record.falls_at_start) toggles++;

    // Response against the reset history
    if (record.expected == EXPECT_ERROR && !record.error)
      fail($sformatf("%s ended OKAY, but its address phase came in core reset or in the first hclk cycle after it",
                     describe(record)));
    if (record.expected == EXPECT_OKAY && core_falls == record.falls_at_start) begin
      if (record.error) fail($sformatf("%s ended with ERROR while the core was running", describe(record)));
      else if (record.waits > WAIT_LIMIT) fail($sformatf("%s took %0d wait states", describe(record), record.waits));
    end

    // Read data against the values that the register held before any core reset
    if (!write && !record.error) begin
      bit known;
      string held;
      known = 0;
      held = "";
      foreach (record.held[i]) begin
        if (record.held[i] === hrdata) known = 1;
        held = {held, $sformatf(" 0x%0h", record.held[i])};
      end
      if (record.held.size() == 0) held = " nothing";
      if (!known)
        fail($sformatf("%s ended OKAY with 0x%0h, but the register held%s before %s", describe(record), hrdata, held,
                       (core_falls != record.falls_at_start) ? "the core reset" : "the end"));
    end
    #(DRIVE_DELAY);
  endtask

  // Random traffic over the whole map
  function automatic logic [7:0] fresh_base(int wave);
    logic [7:0] value;
    do value = 8'(random32());
    while (value == base[8*wave +: 8] || value == 8'(32 * wave));
    return value;
  endfunction

  task automatic write_something(output transfer_record record);
    int roll;
    int wave;
    roll = below(10);
    wave = below(8);
    if (roll < 4) transfer(1, 12'(4 * wave), (random32() & 32'hFFFF_FF00) | 32'(fresh_base(wave)), record);
    else if (roll < 8 || debug_pending) transfer(1, 12'h020 + 12'(4 * wave), random32(), record);
    else transfer(1, 12'h040, (random32() & 32'hFFFF_F000) | 32'(below(4096)), record);
  endtask

  task automatic read_something(output transfer_record record);
    int roll;
    roll = below(10);
    if (roll < 4) transfer(0, 12'(4 * below(8)), 32'd0, record);
    else if (roll < 7) transfer(0, 12'h020 + 12'(4 * below(8)), 32'd0, record);
    else if (roll == 7) transfer(0, 12'h040 + 12'(4 * below(2)), 32'd0, record);
    else transfer(0, 12'h050 + 12'(4 * below(4)), 32'd0, record);
  endtask

  task automatic traffic(int count);
    transfer_record record;
    for (int n = 0; n < count; n++) begin
      if (below(2) == 0) write_something(record);
      else read_something(record);
      if (below(3) == 0) hclk_steps(1 + below(3));
    end
  endtask

  // Give both sides time to leave reset and every crossing time to settle
  task automatic settle();
    hclk_steps(8);
  endtask

  // Counts for one scenario
  int scenario_okay;
  int scenario_error;

  task automatic scenario_begin(string text);
    scenario_okay = 0;
    scenario_error = 0;
    scenario_failures = failures;
    $display("[%0.1f ns] %s", $realtime, text);
  endtask

  task automatic tally(transfer_record record);
    if (record.error) scenario_error++;
    else scenario_okay++;
  endtask

  // A read that waits when a core reset arrives
  task automatic scenario_read();
    transfer_record record;
    transfer_record tested;
    scenario_begin($sformatf("a: %0d reads of BASE_w, each met by a core reset of %0.1f ns", rounds, reset_ns));
    for (int round = 0; round < rounds; round++) begin
      int wave;
      wave = below(8);

      // Leave the toggles at 1, or at 0 for a third of the rounds
      transfer(1, 12'(4 * wave), 32'(fresh_base(wave)), record);
      if (below(3) == 0) transfer(1, 12'h020 + 12'(4 * below(8)), 32'd0, record);

      fork
        transfer(0, 12'(4 * wave), 32'd0, tested);
        begin
          #(uniform(0.0, 17.0));
          core_reset();
        end
      join
      tally(tested);
      settle();
    end
    $display("[%0.1f ns] a: reads OKAY %0d, ERROR %0d, failures %0d", $realtime, scenario_okay, scenario_error,
             failures - scenario_failures);
  endtask

  // A write that waits when a core reset arrives
  task automatic scenario_write();
    transfer_record record;
    transfer_record tested;
    int landed;
    landed = 0;
    scenario_begin($sformatf("b: %0d writes, each met by a core reset of %0.1f ns", rounds, reset_ns));
    for (int round = 0; round < rounds; round++) begin
      case (below(3))
        0: read_something(record);
        1: write_something(record);
        default: ;
      endcase
      fork
        write_something(tested);
        begin
          #(uniform(0.0, 17.0));
          core_reset();
        end
      join
      tally(tested);
      settle();
      if (tested.error && tested.effects > 0) landed++;
    end
    $display("[%0.1f ns] b: writes OKAY %0d, ERROR %0d (%0d of them had taken effect), failures %0d", $realtime,
             scenario_okay, scenario_error, landed, failures - scenario_failures);
  endtask

  // Resets of each side with the toggles at 1 or at 0, then traffic
  task automatic scenario_idle_resets();
    transfer_record record;
    int found [2][2];
    scenario_begin($sformatf("c: %0d idle resets of %0.1f ns, core and fabric, toggles at 1 and at 0, then traffic",
                             rounds, reset_ns));
    found = '{'{0, 0}, '{0, 0}};
    for (int round = 0; round < rounds; round++) begin
      bit fabric;
      int wanted;
      int failures_before;
      fabric = round % 2;
      wanted = (round / 2) % 2;

      // End on a write, with the toggles at the wanted level
      traffic(below(3));
      if ((toggles + 1) % 2 != wanted) read_something(record);
      write_something(record);
      if (toggles % 2 != wanted) fail($sformatf("bench lost count of the toggles (%0d)", toggles));

      failures_before = failures;
      #(uniform(0.0, 10.0));
      if (fabric) begin
        hclk_steps(1);
        fabric_reset((round / 4) % 2 == 1);
      end else begin
        core_reset();
        case (below(3))
          0: ;
          1: #(uniform(0.0, 3.0));
          default: hclk_steps(6 + below(4));
        endcase
      end

      // Start the traffic in the first hclk cycle after the release, soon after, or once the link is up
      for (int n = 0; n < 4; n++) begin
        if (n % 2) write_something(record);
        else read_something(record);
        tally(record);
      end
      settle();
      found[fabric][wanted] += failures - failures_before;
    end
    $display("[%0.1f ns] c: transfers after the resets OKAY %0d, ERROR %0d, failures %0d", $realtime,
             scenario_okay, scenario_error, failures - scenario_failures);
    $display("[%0.1f ns] c: failures after core resets %0d (toggles at 0) and %0d (at 1), after fabric resets %0d and %0d",
             $realtime, found[0][0], found[0][1], found[1][0], found[1][1]);
  endtask

  initial begin
    #0;
    $display("crossing: seed %0d, clk %0.3f ns +-3%%, hclk %0.1f ns, resets of %0.1f ns, %0d rounds a scenario",
             seed, clk_period, HCLK_PERIOD, reset_ns, rounds);

    // Start both sides from reset
    #(30.0);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    #(uniform(0.0, 5.0));
    rst_n = 1'b1;
    core_rise_time = $realtime;
    #(20.0);
    settle();

    scenario_read();
    scenario_write();
    scenario_idle_resets();

    #(20.0);
    foreach (isu_sync_model_pkg::late_samples[name])
      $display("%s: %0d samples resolved late", name, isu_sync_model_pkg::late_samples[name]);
    $display("transfers %0d: OKAY %0d, ERROR %0d; failures %0d", transfer_count, okay_count, error_count, failures);
    if (failures > 0) begin
      $error("%s", first_failure);
      $display("BENCH FAIL: %0d failures, first: %s", failures, first_failure);
    end else $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0e6);
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
