// Issue slice testbench

`timescale 1ns/1ps

// Bundle and data stimulus

package isu_stimulus_pkg;
  import isu_model_pkg::*;

  typedef struct {
    int        empty_percent;
    int        registers;
    int        line_first;
    int        lines;
    int        max_lines;
    int        write_percent;
    int        previous_percent;
    int        register_percent;
    bit [11:0] forbidden;
  } recipe_t;

  class isu_stimulus;
    longint unsigned state = 64'h9E37_79B9_7F4A_7C15;
    int claimed [4][3];
    int chosen_lines [$];

    function void seed(int value);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 1;
    endfunction

    function int unsigned random32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return (limit <= 1) ? 0 : int'(random32() % limit);
    endfunction

    function logic [127:0] random128();
      return {random32(), random32(), random32(), random32()};
    endfunction

    function logic [255:0] random256();
      return {random128(), random128()};
    endfunction

    function recipe_t basic_recipe();
      recipe_t recipe;
      recipe.empty_percent = 15;
      recipe.registers = 8;
      recipe.line_first = 0;
      recipe.lines = 16;
      recipe.max_lines = 3;
      recipe.write_percent = 50;
      recipe.previous_percent = 10;
      recipe.register_percent = 50;
      recipe.forbidden = '0;
      return recipe;
    endfunction

    function source_t make_source(recipe_t recipe, logic [2:0] swizzle, int k);
      source_t source;
      int pick;
      source = 15'(random32());
      source.negate = (below(4) == 0);
      source.absolute = (below(4) == 0);
      if (below(100) < recipe.previous_percent) begin
        source.kind = (below(10) < 7) ? 3'(KIND_PV) : 3'(KIND_PS);
        return source;
      end
      pick = below(100);
      if (pick < recipe.register_percent) begin
        int cycle;
        int options [$];
        cycle = read_cycle(swizzle, k);
        for (int c = 0; c < 4; c++) if (!recipe.forbidden[3*c + cycle]) options.push_back(c);
        if (options.size() > 0) begin
          int c;
          c = options[below(options.size())];
          if (claimed[c][cycle] < 0) claimed[c][cycle] = below(recipe.registers);
          source.kind = 3'(KIND_REGISTER);
          source.component = 2'(c);
          source.index[4:0] = 5'(claimed[c][cycle]);
          return source;
        end
        pick = 100;
      end
      pick = below(100);
      if (pick < 40 && recipe.max_lines > 0) begin
        int line;
        if (chosen_lines.size() < recipe.max_lines) begin
          bit seen;
          line = recipe.line_first + below(recipe.lines);
          seen = 0;
          foreach (chosen_lines[i]) if (chosen_lines[i] == line) seen = 1;
          if (!seen) chosen_lines.push_back(line);
        end else line = chosen_lines[below(chosen_lines.size())];
        source.kind = 3'(KIND_CONSTANT);
        source.index = 8'(line);
        return source;
      end
      if (pick < 70) source.kind = 3'(KIND_LITERAL);
      else if (pick < 90) source.kind = 3'(KIND_INLINE);
      else source.kind = 3'(6 + below(2));
      return source;
    endfunction

    function logic [447:0] make_bundle(recipe_t recipe);
      logic [447:0] bundle;
      bit [3:0] written;
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 3; r++)
          claimed[c][r] = -1;
      chosen_lines.delete();
      written = 4'b0;
      for (int s = 0; s < 5; s++) begin
        operation_t op;
        op = {random32(), random32()};
        if (below(100) < recipe.empty_percent) op.opcode = 8'd0;
        else begin
          op.opcode = 8'(1 + below(255));
          op.swizzle = 3'(below(6));
          op.write = 1'b0;
          if (below(100) < recipe.write_percent) begin
            int free [$];
            for (int c = 0; c < 4; c++) if (!written[c]) free.push_back(c);
            if (free.size() > 0) begin
              int c;
              c = free[below(free.size())];
              written[c] = 1'b1;
              op.write = 1'b1;
              op.dest_component = 2'(c);
              op.dest_register = 5'(below(recipe.registers));
            end
          end
          for (int k = 0; k < 3; k++) op.source[k] = make_source(recipe, op.swizzle, k);
        end
        bundle[64*s +: 64] = op;
      end
      for (int c = 0; c < 4; c++) bundle[320 + 32*c +: 32] = random32();
      return bundle;
    endfunction

    function logic [447:0] set_slot(logic [447:0] bundle, int slot, operation_t op);
      bundle[64*slot +: 64] = op;
      return bundle;
    endfunction

    function source_t register_source(int component, int register);
      source_t source;
      source = 15'(random32());
      source.kind = 3'(KIND_REGISTER);
      source.component = 2'(component);
      source.index[4:0] = 5'(register);
      return source;
    endfunction

    function source_t constant_source(int line, int component);
      source_t source;
      source = 15'(random32());
      source.kind = 3'(KIND_CONSTANT);
      source.component = 2'(component);
      source.index = 8'(line);
      return source;
    endfunction

    // Illegal kinds: 0 read-cycle conflict, 1 four constant lines, 2 two writes, 3 swizzle 6 or 7
    function logic [447:0] make_illegal(logic [447:0] bundle, int kind);
      operation_t a;
      operation_t b;
      int slot_a;
      int slot_b;
      slot_a = below(5);
      slot_b = (slot_a + 1 + below(4)) % 5;
      a = slot_operation(bundle, slot_a);
      b = slot_operation(bundle, slot_b);
      if (a.opcode == 8'd0) a.opcode = 8'(1 + below(255));
      if (b.opcode == 8'd0) b.opcode = 8'(1 + below(255));
      case (kind)
        0: begin
          int c;
          int r;
          int k;
          c = below(4);
          r = below(32);
          k = below(3);
          a.swizzle = 3'd0;
          b.swizzle = 3'd0;
          a.source[k] = register_source(c, r);
          b.source[k] = register_source(c, (r + 1 + below(31)) % 32);
        end
        1: begin
          int line;
          line = below(252);
          a.source[0] = constant_source(line, below(4));
          a.source[1] = constant_source(line + 1, below(4));
          a.source[2] = constant_source(line + 2, below(4));
          b.source[below(3)] = constant_source(line + 3, below(4));
        end
        2: begin
          a.write = 1'b1;
          b.write = 1'b1;
          b.dest_component = a.dest_component;
        end
        default: a.swizzle = 3'(6 + below(2));
      endcase
      bundle = set_slot(bundle, slot_a, a);
      bundle = set_slot(bundle, slot_b, b);
      return bundle;
    endfunction

    // Register and constant sources turned into literals
    function operation_t plain_sources(operation_t op);
      for (int k = 0; k < 3; k++)
        if (op.source[k].kind == 3'(KIND_REGISTER) || op.source[k].kind == 3'(KIND_CONSTANT))
          op.source[k].kind = 3'(KIND_LITERAL);
      return op;
    endfunction

    // Bundle that writes every component from slots x to w
    function logic [447:0] all_writes_bundle(int register);
      recipe_t recipe;
      logic [447:0] bundle;
      recipe = basic_recipe();
      recipe.empty_percent = 0;
      recipe.write_percent = 0;
      bundle = make_bundle(recipe);
      for (int s = 0; s < 5; s++) begin
        operation_t op;
        op = slot_operation(bundle, s);
        op.write = (s < 4);
        op.dest_component = 2'(s % 4);
        op.dest_register = 5'(register);
        bundle = set_slot(bundle, s, op);
      end
      return bundle;
    endfunction

    // Bundle whose slots x and y write components x and y of one register
    function logic [447:0] xy_writes_bundle(int register);
      recipe_t recipe;
      logic [447:0] bundle;
      recipe = basic_recipe();
      recipe.empty_percent = 0;
      recipe.write_percent = 0;
      bundle = make_bundle(recipe);
      for (int s = 0; s < 2; s++) begin
        operation_t op;
        op = slot_operation(bundle, s);
        op.write = 1'b1;
        op.dest_component = 2'(s);
        op.dest_register = 5'(register);
        bundle = set_slot(bundle, s, op);
      end
      return bundle;
    endfunction

    // The same with literal sources alone and the other slots empty, so that its results follow from the bundle
    function logic [447:0] literal_xy_bundle(int register);
      logic [447:0] bundle;
      bundle = xy_writes_bundle(register);
      for (int s = 0; s < 5; s++) begin
        operation_t op;
        op = slot_operation(bundle, s);
        if (s < 2)
          for (int k = 0; k < 3; k++) op.source[k].kind = 3'(KIND_LITERAL);
        else op.opcode = 8'd0;
        bundle = set_slot(bundle, s, op);
      end
      return bundle;
    endfunction

    // Bundle whose sources all take previous results
    function logic [447:0] previous_bundle();
      recipe_t recipe;
      recipe = basic_recipe();
      recipe.empty_percent = 0;
      recipe.previous_percent = 100;
      recipe.write_percent = 40;
      return make_bundle(recipe);
    endfunction

    // Bundle that reads one register on every component, in every read cycle
    function logic [447:0] reader_bundle(int register);
      logic [447:0] bundle;
      bundle = previous_bundle();
      for (int s = 0; s < 5; s++) begin
        operation_t op;
        op = slot_operation(bundle, s);
        op.write = 1'b0;
        if (s < 4) begin
          op.swizzle = 3'(below(6));
          for (int k = 0; k < 3; k++) op.source[k] = register_source(s, register);
        end
        bundle = set_slot(bundle, s, op);
      end
      return bundle;
    endfunction

    // Bundle that fills every read and write slot of components x and y
    function logic [447:0] xy_bundle(int registers);
      recipe_t recipe;
      logic [447:0] bundle;
      recipe = basic_recipe();
      recipe.empty_percent = 0;
      recipe.registers = registers;
      recipe.forbidden = 12'b000_000_111_111;
      recipe.write_percent = 70;
      bundle = make_bundle(recipe);
      for (int s = 0; s < 5; s++) begin
        operation_t op;
        op = slot_operation(bundle, s);
        if (s < 2) begin
          op.swizzle = 3'd0;
          for (int k = 0; k < 3; k++) op.source[k] = register_source(s, below(registers));
          op.write = 1'b1;
          op.dest_component = 2'(s);
          op.dest_register = 5'(below(registers));
        end else if (op.write && op.dest_component < 2'd2) op.write = 1'b0;
        bundle = set_slot(bundle, s, op);
      end
      return bundle;
    endfunction

  endclass

endpackage

module isu_slice_tb;
  import isu_model_pkg::*;
  import isu_stimulus_pkg::*;

  // Clocks and resets
  real clk_period = 1.0;
  real hclk_period = 2.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  bit   scoreboard_paused = 0;
  logic hresetn = 1'b0;

  // West edge
  logic         bundle_valid = 1'b0;
  logic [2:0]   bundle_wave = '0;
  logic [447:0] bundle_data = '0;
  logic         bundle_ready;
  logic         const_valid = 1'b0;
  logic [7:0]   const_addr = '0;
  logic [127:0] const_data = '0;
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
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hready;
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
    .const_valid  (const_valid),
    .const_addr   (const_addr),
    .const_data   (const_data),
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
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (17'd0),
    .scan_out     (scan_out)
  );

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Offset hclk so that its edges never meet those of clk at 1 ns
  initial begin
    #0.3;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // Reset pulses after the first release
  real rst_n_fall_time = 0.0;
  real hresetn_fall_time = 0.0;
  bit rst_n_released = 0;
  bit hresetn_released = 0;

  always @(negedge rst_n) rst_n_fall_time = $realtime;

  always @(posedge rst_n) begin
    if (rst_n_released)
      assert ($realtime - rst_n_fall_time >= 20.0)
      else fail($sformatf("rst_n held low for %0.3f ns, less than 20 ns", $realtime - rst_n_fall_time));
    rst_n_released = 1;
  end

  always @(negedge hresetn) hresetn_fall_time = $realtime;

  always @(posedge hresetn) begin
    if (hresetn_released)
      assert ($realtime - hresetn_fall_time >= 20.0)
      else fail($sformatf("hresetn held low for %0.3f ns, less than 20 ns", $realtime - hresetn_fall_time));
    hresetn_released = 1;
  end

  // Random numbers
  isu_stimulus stimulus = new();

  function automatic int unsigned random32();
    return stimulus.random32();
  endfunction

  function automatic int random_below(int limit);
    return stimulus.below(limit);
  endfunction

  function automatic logic [127:0] random128();
    return stimulus.random128();
  endfunction

  function automatic logic [255:0] random256();
    return stimulus.random256();
  endfunction

  // Failure and progress
  isu_model model = new();
  bit failed = 0;

  task automatic fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s (time %0t, cycle %0d)", message, $realtime, model.cycle);
      $error("%s", message);
      $finish;
    end
  endtask

  task automatic phase(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endtask

  // ALU model on the east edge
  logic [319:0] alu_stage [6];

  always @(posedge clk) begin
    alu_stage[0] <= alu_result(alu_operand, alu_opcode);
    for (int k = 1; k < 6; k++) alu_stage[k] <= alu_stage[k - 1];
  end

  assign res_data = alu_stage[5];

  // West drivers
  typedef struct {
    int           wave;
    logic [447:0] data;
    int           gap;
    longint       at_cycle;
    int           position;
  } bundle_item_t;

  typedef struct {
    int           wave;
    int           register;
    int           half;
    int           qpair;
    logic [255:0] data;
    int           gap;
    longint       at_cycle;
  } beat_item_t;

  typedef struct {
    int           line;
    logic [127:0] data;
    int           gap;
    longint       at_cycle;
  } fill_item_t;

  bundle_item_t bundle_items [$];
  beat_item_t beat_items [$];
  fill_item_t fill_items [$];
  bit bundle_presenting = 0;
  bit beat_presenting = 0;
  bit fill_presenting = 0;
  int bundle_gap = -1;
  int beat_gap = -1;
  int fill_gap = -1;
  int presented_bundle_wave = -1;
  int presented_beat_wave = -1;

  function automatic observed_t sample();
    observed_t o;
    o.rst_n = rst_n;
    o.bundle_valid = bundle_valid;
    o.bundle_wave = bundle_wave;
    o.bundle_data = bundle_data;
    o.bundle_ready = bundle_ready;
    o.const_valid = const_valid;
    o.const_addr = const_addr;
    o.const_data = const_data;
    o.const_ready = const_ready;
    o.fetch_valid = fetch_valid;
    o.fetch_wave = fetch_wave;
    o.fetch_reg = fetch_reg;
    o.fetch_half = fetch_half;
    o.fetch_qpair = fetch_qpair;
    o.fetch_data = fetch_data;
    o.fetch_ready = fetch_ready;
    o.alu_valid = alu_valid;
    o.alu_wave = alu_wave;
    o.alu_quarter = alu_quarter;
    o.alu_illegal = alu_illegal;
    o.alu_operand = alu_operand;
    o.alu_opcode = alu_opcode;
    o.res_data = res_data;
    return o;
  endfunction

  task automatic drive_west(observed_t o);
    // Bundles
    if (bundle_presenting && model.last_accept_edge == model.cycle) begin
      bundle_presenting = 0;
      presented_bundle_wave = -1;
    end
    if (!bundle_presenting && bundle_items.size() > 0) begin
      if (bundle_gap < 0) bundle_gap = bundle_items[0].gap;
      if (bundle_gap > 0) bundle_gap--;
      else if (model.cycle >= bundle_items[0].at_cycle
               && (bundle_items[0].position < 0 || bundle_items[0].position == model.position())) begin
        bundle_item_t item;
        item = bundle_items.pop_front();
        bundle_valid <= 1'b1;
        bundle_wave <= 3'(item.wave);
        bundle_data <= item.data;
        presented_bundle_wave = item.wave;
        bundle_presenting = 1;
        bundle_gap = -1;
      end
    end
    if (!bundle_presenting) bundle_valid <= 1'b0;

    // Fetch beats
    if (beat_presenting && o.fetch_valid === 1'b1 && o.fetch_ready === 1'b1) begin
      beat_presenting = 0;
      presented_beat_wave = -1;
    end
    if (!beat_presenting && beat_items.size() > 0) begin
      if (beat_gap < 0) beat_gap = beat_items[0].gap;
      if (beat_gap > 0) beat_gap--;
      else if (model.cycle >= beat_items[0].at_cycle) begin
        beat_item_t item;
        item = beat_items.pop_front();
        fetch_valid <= 1'b1;
        fetch_wave <= 3'(item.wave);
        fetch_reg <= 5'(item.register);
        fetch_half <= 1'(item.half);
        fetch_qpair <= 1'(item.qpair);
        fetch_data <= item.data;
        presented_beat_wave = item.wave;
        beat_presenting = 1;
        beat_gap = -1;
      end
    end
    if (!beat_presenting) fetch_valid <= 1'b0;

    // Constant fills
    if (fill_presenting && o.const_valid === 1'b1 && o.const_ready === 1'b1) fill_presenting = 0;
    if (!fill_presenting && fill_items.size() > 0) begin
      if (fill_gap < 0) fill_gap = fill_items[0].gap;
      if (fill_gap > 0) fill_gap--;
      else if (model.cycle >= fill_items[0].at_cycle) begin
        fill_item_t item;
        item = fill_items.pop_front();
        const_valid <= 1'b1;
        const_addr <= 8'(item.line);
        const_data <= item.data;
        fill_presenting = 1;
        fill_gap = -1;
      end
    end
    if (!fill_presenting) const_valid <= 1'b0;
  endtask

  // Scoreboard and drivers at every clk edge
  always @(posedge clk) begin
    observed_t o;
    string message;
    if (!scoreboard_paused) begin
      o = sample();
      model.now = $realtime;
      message = model.check(o);
      if (message != "") fail($sformatf("east/west mismatch at edge %0d:%s", model.cycle + 1, message));
      model.step(o);
      drive_west(o);
    end
  end

  function automatic void push_bundle(int wave, logic [447:0] data, int gap = 0, longint at_cycle = 0,
                                      int position = -1);
    bundle_item_t item;
    item.wave = wave;
    item.data = data;
    item.gap = gap;
    item.at_cycle = at_cycle;
    item.position = position;
    bundle_items.push_back(item);
  endfunction

  function automatic void push_beat(int wave, int register, int half, int qpair, logic [255:0] data,
                                    int gap = 0, longint at_cycle = 0);
    beat_item_t item;
    item.wave = wave;
    item.register = register;
    item.half = half;
    item.qpair = qpair;
    item.data = data;
    item.gap = gap;
    item.at_cycle = at_cycle;
    beat_items.push_back(item);
  endfunction

  function automatic void push_fill(int line, logic [127:0] data, int gap = 0, longint at_cycle = 0);
    fill_item_t item;
    item.line = line;
    item.data = data;
    item.gap = gap;
    item.at_cycle = at_cycle;
    fill_items.push_back(item);
  endfunction

  function automatic bit west_idle();
    return bundle_items.size() == 0 && !bundle_presenting && beat_items.size() == 0 && !beat_presenting
           && fill_items.size() == 0 && !fill_presenting;
  endfunction

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int guard;
    guard = 0;
    while (!(west_idle() && model.quiet())) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) fail("traffic did not drain");
    end
    wait_clk(4);
  endtask

  task automatic wait_bundles_below(int count);
    while (bundle_items.size() >= count) @(posedge clk);
  endtask

  // Wave that may carry no traffic while its base changes
  bit [7:0] wave_locked = 8'h00;

  function automatic bit wave_busy(int wave);
    foreach (bundle_items[i]) if (bundle_items[i].wave == wave) return 1;
    foreach (beat_items[i]) if (beat_items[i].wave == wave) return 1;
    if (presented_bundle_wave == wave || presented_beat_wave == wave) return 1;
    return model.flight_count(wave) != 0 || model.queued_beats(wave) != 0;
  endfunction

  task automatic wait_wave_idle(int wave);
    int guard;
    guard = 0;
    while (wave_busy(wave)) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) fail($sformatf("wave %0d never went idle", wave));
    end
    wait_clk(2);
  endtask

  // Bundle generation










  // Register and constant set-up through the west edge
  task automatic load_registers(int wave, int first, int count);
    for (int r = first; r < first + count; r++)
      for (int half = 0; half < 2; half++)
        for (int qpair = 0; qpair < 2; qpair++)
          push_beat(wave, r, half, qpair, random256());
  endtask

  task automatic load_lines(int first, int count);
    for (int line = first; line < first + count; line++) push_fill(line, random128());
  endtask

  // AHB-Lite master
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
    bit          other;
    int          other_waits;
    bit          scramble;
    bit          strict_error;
    int          gap;
  } ahb_request_t;

  typedef struct {
    bit          done;
    bit          error;
    bit          dropped;
    logic [31:0] data;
    int          waits;
    real         start;
  } ahb_result_t;

  ahb_request_t ahb_queue [$];
  int ahb_queue_id [$];
  ahb_result_t ahb_results [int];
  int ahb_next_id = 0;
  int ahb_gap = -1;
  bit ahb_noise = 0;
  bit ahb_sequential = 0;
  int wait_limit = 10;
  int ahb_transfers = 0;
  int ahb_errors = 0;
  int ahb_waits_max = 0;

  bit address_active = 0;
  ahb_request_t address_request;
  int address_id;
  bit data_active = 0;
  ahb_request_t data_request;
  int data_id;
  real data_time;
  int data_waits;
  bit error_first;
  int data_rise_edges;
  bit data_in_reset;
  bit data_reset_coming;
  int data_fall_count;
  bit other_phase = 0;
  logic other_ready = 1'b1;
  int other_left = 0;

  assign hready = other_phase ? other_ready : hreadyout;

  // Reset history seen from the fabric side
  int rise_edges = 1000;
  int fall_count = 0;
  int fabric_reset_edges = 0;
  bit fabric_checking = 0;
  event address_taken;
  int fabric_reset_request = 0;
  int fabric_reset_left = 0;
  bit fabric_releasing = 0;

  // Register shadows
  bit base_uncertain [8];
  logic [7:0] base_alternate [8];
  real clear_start [8];
  real clear_end [8];
  logic [11:0] debug_address = 12'd0;
  int debug_state = 0;
  bit debug_saturated = 0;
  bit debug_post_ignored = 0;
  logic [127:0] debug_previous [$];
  bit debug_previous_unknown = 0;
  logic [127:0] debug_final [$];
  bit debug_final_unknown = 0;

  initial begin
    for (int w = 0; w < 8; w++) begin
      base_uncertain[w] = 0;
      clear_start[w] = -1.0;
      clear_end[w] = -1.0;
    end
    debug_previous.push_back(128'd0);
  end

  function automatic int issue_ahb(ahb_request_t request);
    int id;
    id = ahb_next_id++;
    ahb_queue.push_back(request);
    ahb_queue_id.push_back(id);
    return id;
  endfunction

  function automatic ahb_request_t plain_request(bit write, logic [11:0] addr, logic [31:0] data);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.size = 3'b010;
    request.other = 0;
    request.other_waits = 0;
    request.scramble = 0;
    request.strict_error = 0;
    request.gap = 0;
    return request;
  endfunction

  task automatic ahb_wait(int id, output ahb_result_t result);
    int guard;
    guard = 0;
    while (!ahb_results.exists(id)) begin
      @(posedge hclk);
      guard++;
      if (guard > 4000) fail($sformatf("AHB transfer %0d never completed", id));
    end
    result = ahb_results[id];
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_result_t result;
    ahb_wait(issue_ahb(plain_request(1, addr, data)), result);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_result_t result;
    ahb_wait(issue_ahb(plain_request(0, addr, 32'd0)), result);
    data = result.data;
  endtask

  task automatic ahb_access(ahb_request_t request, output ahb_result_t result);
    ahb_wait(issue_ahb(request), result);
  endtask

  // Bounds of ILLEGAL_w for a read between start and finish
  task automatic illegal_bounds(int wave, real start, real finish, output int low, output int high);
    model.illegal_range(wave, clear_start[wave], clear_end[wave], start, finish, 30.0 * clk_period, low, high);
  endtask

  function automatic bit in_list(logic [31:0] value, logic [127:0] list [$], int lane);
    foreach (list[i]) if (list[i][32*lane +: 32] === value) return 1;
    return 0;
  endfunction

  // Expected outcome of a finished transfer
  // The core is in reset from the reset edge, the third clk edge with rst_n low, until it leaves reset. A
  // transfer whose address phase comes between the fall and the reset edge ends with ERROR as well, because
  // its request passes two synchronizer flops and so reaches the core at the reset edge at the earliest.
  task automatic judge_transfer(ahb_request_t request, bit error, logic [31:0] data, int waits);
    int expect_error;
    int word;
    bit reset_met;
    reset_met = data_reset_coming || fall_count != data_fall_count;
    if (data_in_reset || data_reset_coming || data_rise_edges <= 1) expect_error = 1;
    else if (reset_met) expect_error = request.strict_error ? 1 : EITHER;
    else if (data_rise_edges <= 5) expect_error = EITHER;
    else expect_error = 0;
    ahb_transfers++;
    if (error) ahb_errors++;
    if (waits > ahb_waits_max) ahb_waits_max = waits;

    if (expect_error == 1 && !error)
      fail($sformatf("AHB %s of 0x%03h: OKAY, expected ERROR (core reset)", request.write ? "write" : "read", request.addr));
    if (expect_error == 0 && error)
      fail($sformatf("AHB %s of 0x%03h: ERROR, expected OKAY", request.write ? "write" : "read", request.addr));
    if (expect_error == 0 && waits > wait_limit)
      fail($sformatf("AHB transfer to 0x%03h took %0d wait states", request.addr, waits));
    if (error || reset_met) return;

    word = int'(request.addr[11:2]);
    if (!request.write) begin
      logic [31:0] expected;
      bit checked;
      checked = 1;
      expected = 32'd0;
      if (word < 8) begin
        expected = {24'd0, model.base[word]};
        if (base_uncertain[word] && data === {24'd0, base_alternate[word]}) expected = data;
      end else if (word < 16) begin
        int low;
        int high;
        illegal_bounds(word - 8, data_time, $realtime, low, high);
        if (data[31:16] !== 16'd0 || int'(data[15:0]) < low || int'(data[15:0]) > high)
          fail($sformatf("ILLEGAL_%0d read %0d, expected %0d to %0d", word - 8, data, low, high));
        checked = 0;
      end else if (word == 16) expected = {20'd0, debug_address};
      else if (word == 17) begin
        checked = 0;
        if (debug_state == 0 && data !== 32'd0)
          fail($sformatf("DBG_STATUS %h with no read posted", data));
        if (debug_state == 1) begin
          if (debug_saturated && data !== 32'd1)
            fail($sformatf("DBG_STATUS %h while the bank is saturated, expected pending", data));
          else if (data === 32'd2) begin
            debug_state = 2;
            debug_final = model.watch_values;
            debug_final_unknown = model.watch_unknown;
            model.unwatch();
          end else if (data !== 32'd1)
            fail($sformatf("DBG_STATUS %h after a post, expected pending or done", data));
        end else if (debug_state == 2 && data !== 32'd2)
          fail($sformatf("DBG_STATUS %h after done, expected done", data));
      end else if (word >= 20 && word < 24) begin
        int lane;
        bit ok;
        lane = word - 20;
        checked = 0;
        if (debug_state == 2) ok = debug_final_unknown || in_list(data, debug_final, lane);
        else if (debug_state == 1)
          ok = debug_previous_unknown || model.watch_unknown || in_list(data, debug_previous, lane)
               || in_list(data, model.watch_values, lane);
        else ok = in_list(data, debug_previous, lane) || debug_previous_unknown;
        if (!ok) fail($sformatf("DBG_DATA_%0d read %h, not a value of the word read", lane, data));
      end
      if (checked && data !== expected)
        fail($sformatf("AHB read of 0x%03h returned %h, expected %h", request.addr, data, expected));
    end else begin
      if (word < 8) begin
        check_base_write(request, "at the end of the transfer");
        model.base[word] = request.data[7:0];
        base_uncertain[word] = 0;
      end else if (word < 16) begin
        clear_start[word - 8] = data_time;
        clear_end[word - 8] = $realtime;
      end else if (word == 16 && !debug_post_ignored) begin
        debug_address = request.data[11:0];
      end
    end
  endtask

  // Bundles, queued beats and outstanding fetches of a wave, which a base write must not meet
  function automatic string wave_activity(int wave);
    int outstanding;
    outstanding = 0;
    foreach (beat_items[i]) if (beat_items[i].wave == wave) outstanding++;
    if (presented_beat_wave == wave) outstanding++;
    if (model.flight_count(wave) != 0) return $sformatf("bundles in flight (%0d)", model.flight_count(wave));
    if (model.queued_beats(wave) != 0) return $sformatf("fetch beats queued (%0d)", model.queued_beats(wave));
    if (outstanding != 0) return $sformatf("fetch beats not yet returned (%0d)", outstanding);
    return "";
  endfunction

  task automatic check_base_write(ahb_request_t request, string when);
    string activity;
    if (request.other || !request.write || request.addr[11:2] >= 10'd8) return;
    activity = wave_activity(int'(request.addr[4:2]));
    assert (activity == "")
    else fail($sformatf("bench wrote BASE_%0d %s while the wave had %s", request.addr[4:2], when, activity));
  endtask

  // Post of a debug read as its address phase is taken
  task automatic begin_debug_post(ahb_request_t request);
    debug_post_ignored = (debug_state == 1);
    if (debug_state == 1) begin
      if (!debug_saturated) fail("bench posted a debug read over one that may be pending");
      return;
    end
    if (debug_state == 2) begin
      debug_previous = debug_final;
      debug_previous_unknown = debug_final_unknown;
    end
    model.watch(int'(request.data[11:8]), int'(request.data[7:0]));
    debug_state = 1;
  endtask

  task automatic finish_transfer(int id, bit error, bit dropped, logic [31:0] data, int waits, real start);
    ahb_result_t result;
    result.done = 1;
    result.error = error;
    result.dropped = dropped;
    result.data = data;
    result.waits = waits;
    result.start = start;
    ahb_results[id] = result;
  endtask

  task automatic ahb_edge(logic ready_now);
    bit cancel;
    cancel = 0;

    // Slave outputs outside its data phases
    if (fabric_checking && !(data_active && !data_request.other)
        && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("AHB slave not idle: hreadyout %b hresp %b", hreadyout, hresp));

    // Data phase
    if (data_active) begin
      if (data_request.other) begin
        if (ready_now === 1'b1) begin
          finish_transfer(data_id, 0, 0, 32'd0, 0, data_time);
          data_active = 0;
          other_phase <= 1'b0;
        end else begin
          other_left--;
          if (other_left <= 0) other_ready <= 1'b1;
        end
      end else if (hresp === 1'b1 && hreadyout === 1'b0) begin
        if (error_first) fail("ERROR response held its first cycle");
        error_first = 1;
        cancel = 1;
      end else if (hresp === 1'b1 && hreadyout === 1'b1) begin
        if (!error_first) fail("ERROR response without its first cycle");
        judge_transfer(data_request, 1, hrdata, data_waits);
        finish_transfer(data_id, 1, 0, hrdata, data_waits, data_time);
        data_active = 0;
      end else if (hresp === 1'b0 && hreadyout === 1'b1) begin
        if (error_first) fail("ERROR response cut to one cycle");
        judge_transfer(data_request, 0, hrdata, data_waits);
        finish_transfer(data_id, 0, 0, hrdata, data_waits, data_time);
        data_active = 0;
      end else if (hresp === 1'b0 && hreadyout === 1'b0) begin
        data_waits++;
        if (data_waits > 200) fail($sformatf("AHB transfer to 0x%03h never answered", data_request.addr));
        if (data_request.scramble) hwdata <= random32();
      end else fail("hreadyout or hresp unknown in a data phase");
    end

    // Address phase taken
    if (address_active && ready_now === 1'b1) begin
      data_active = 1;
      data_request = address_request;
      data_id = address_id;
      data_waits = 0;
      error_first = 0;
      data_time = $realtime;
      data_rise_edges = rise_edges;
      data_in_reset = model.core_in_reset();
      data_reset_coming = !data_in_reset && (rst_n !== 1'b1 || !model.core_active());
      data_fall_count = fall_count;
      address_active = 0;
      -> address_taken;
      // A write that meets the core reset ends with ERROR, and the reset restores the base
      if (!data_in_reset && !data_reset_coming) check_base_write(address_request, "at the address phase");
      hwdata <= address_request.write ? address_request.data : random32();
      if (address_request.other) begin
        other_phase <= 1'b1;
        other_left = address_request.other_waits;
        other_ready <= (other_left <= 0);
      end else if (address_request.write && address_request.addr[11:2] == 10'h010 && !data_in_reset
                   && !data_reset_coming)
        begin_debug_post(address_request);
    end

    // Cancel the waiting transfer during an ERROR response, as AHB-Lite allows, and retry it later
    if (cancel && address_active) begin
      ahb_queue.push_front(address_request);
      ahb_queue_id.push_front(address_id);
      address_active = 0;
    end

    if (!cancel) ahb_present();
    else idle_bus();
  endtask

  task automatic idle_bus();
    if (ahb_noise) begin
      hsel <= 1'(random_below(2));
      htrans <= 2'(random_below(2));
      haddr <= 12'(random32());
      hwrite <= 1'(random_below(2));
      hsize <= 3'(random_below(8));
    end else begin
      hsel <= 1'b0;
      htrans <= 2'b00;
    end
  endtask

  // Next address phase
  task automatic ahb_present();
    if (!address_active && ahb_queue.size() > 0) begin
      if (ahb_gap < 0) ahb_gap = ahb_queue[0].gap;
      if (ahb_gap > 0) ahb_gap--;
      else begin
        address_request = ahb_queue.pop_front();
        address_id = ahb_queue_id.pop_front();
        address_active = 1;
        ahb_gap = -1;
        hsel <= !address_request.other;
        htrans <= (ahb_sequential && random_below(2) == 0) ? 2'b11 : 2'b10;
        haddr <= address_request.addr;
        hwrite <= address_request.write;
        hsize <= address_request.size;
      end
    end
    if (!address_active) idle_bus();
  endtask

  always @(posedge hclk) begin
    logic ready_now;
    ready_now = hready;
    if (rise_edges < 1000) rise_edges++;
    if (hresetn !== 1'b1) begin
      fabric_reset_edges++;
      if (fabric_reset_edges >= 2) begin
        fabric_checking = 1;
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("AHB slave not idle in fabric reset: hreadyout %b hresp %b", hreadyout, hresp));
      end
      if (address_active) begin
        finish_transfer(address_id, 0, 1, 32'd0, 0, $realtime);
        address_active = 0;
      end
      if (data_active) begin
        if (!data_request.other && data_request.write && data_request.addr[11:2] < 10'd8) begin
          base_uncertain[data_request.addr[4:2]] = 1;
          base_alternate[data_request.addr[4:2]] = data_request.data[7:0];
        end
        finish_transfer(data_id, 0, 1, 32'd0, 0, data_time);
        data_active = 0;
      end
      other_phase <= 1'b0;
      other_ready <= 1'b1;
      if (fabric_releasing && fabric_reset_left > 0) fabric_reset_left--;
      // Release synchronously and present a transfer in the first cycle after it
      if (fabric_releasing && fabric_reset_left == 0) begin
        hresetn <= 1'b1;
        fabric_releasing = 0;
        ahb_present();
      end else begin
        hsel <= 1'b0;
        htrans <= 2'b00;
      end
    end else begin
      fabric_reset_edges = 0;
      if (fabric_reset_request > 0) begin
        hresetn <= 1'b0;
        fabric_reset_left = fabric_reset_request;
        fabric_reset_request = 0;
        fabric_releasing = 1;
      end
      ahb_edge(ready_now);
    end
  end

  // Resets driven by the tests
  task automatic core_reset_assert();
    rst_n = 1'b0;
    fall_count++;
    for (int w = 0; w < 8; w++) begin
      clear_start[w] = $realtime;
      clear_end[w] = 1.0e12;
    end
    debug_state = 0;
    debug_saturated = 0;
    debug_address = 12'd0;
    debug_previous.delete();
    debug_previous.push_back(128'd0);
    debug_previous_unknown = 0;
    model.unwatch();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    rise_edges = 0;
    for (int w = 0; w < 8; w++) begin
      clear_end[w] = $realtime + 4.0 * clk_period;
      base_uncertain[w] = 0;
    end
  endtask

  // Pulse rst_n away from the clk edges
  task automatic core_reset_pulse(int cycles);
    if (clk_period * cycles < 21.0) cycles = int'($ceil(21.0 / clk_period));
    @(posedge clk);
    #(clk_period * 0.3);
    core_reset_assert();
    #(clk_period * cycles);
    core_reset_release();
  endtask

  task automatic fabric_reset_pulse(int cycles);
    fabric_reset_request = cycles;
    while (fabric_reset_request != 0 || fabric_releasing) @(posedge hclk);
  endtask

  task automatic start_up();
    real scale;
    scale = clk_period / 1.0;
    wait_limit = (scale > 1.0) ? int'($ceil(10.0 * scale)) : 10;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (12) @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge clk);
    #(clk_period * 0.3);
    core_reset_release();
    while (!model.core_active()) @(posedge clk);
    repeat (4) @(posedge hclk);
  endtask

  // Debug read of one bank word, polled to completion
  task automatic debug_read(int bank, int word);
    logic [31:0] data;
    int guard;
    ahb_write(12'h040, {20'd0, 4'(bank), 8'(word)});
    guard = 0;
    do begin
      ahb_read(12'h044, data);
      guard++;
      if (guard > 200) fail($sformatf("debug read of bank %0d word %0d never finished", bank, word));
    end while (data !== 32'd2);
    for (int i = 0; i < 4; i++) ahb_read(12'h050 + 12'(4*i), data);
  endtask

  // Debug read that returns the word, for checks of a known value
  task automatic debug_word(int bank, int word, output logic [127:0] value);
    logic [31:0] data;
    int guard;
    ahb_write(12'h040, {20'd0, 4'(bank), 8'(word)});
    guard = 0;
    do begin
      ahb_read(12'h044, data);
      guard++;
      if (guard > 200) fail($sformatf("debug read of bank %0d word %0d never finished", bank, word));
    end while (data !== 32'd2);
    for (int i = 0; i < 4; i++) begin
      ahb_read(12'h050 + 12'(4*i), data);
      value[32*i +: 32] = data;
    end
  endtask

  task automatic read_illegal_counts();
    logic [31:0] data;
    for (int w = 0; w < 8; w++) ahb_read(12'h020 + 12'(4*w), data);
  endtask

  task automatic read_all_registers();
    logic [31:0] data;
    for (int a = 0; a < 24; a++)
      if (a < 18 || a >= 20) ahb_read(12'(4*a), data);
  endtask

  task automatic expect_accept(int from_end, longint target, int wave, string what);
    acceptance_t entry;
    entry = model.accept_log[model.accept_log.size() - 1 - from_end];
    if (entry.cycle != target || entry.wave != wave)
      fail($sformatf("%s: bundle accepted at edge %0d (wave %0d), expected edge %0d (wave %0d)",
                     what, entry.cycle, entry.wave, target, wave));
  endtask

  // Scenario tasks

  function automatic int pick_wave(int first = 0, int count = 4);
    int wave;
    do wave = (random_below(5) == 0) ? random_below(8) : first + random_below(count);
    while (wave_locked[wave]);
    return wave;
  endfunction

  task automatic change_base(int wave, int value);
    wave_locked[wave] = 1;
    wait_wave_idle(wave);
    ahb_write(12'(4*wave), (random32() & 32'hFFFF_FF00) | 32'(value & 255));
    wave_locked[wave] = 0;
  endtask

  function automatic logic [11:0] unmapped_address();
    logic [11:0] choices [10];
    choices = '{12'h018 + 12'h800, 12'h048, 12'h04C, 12'h060, 12'h07C, 12'h080, 12'h100, 12'h440, 12'h850, 12'hFFC};
    return choices[random_below(10)];
  endfunction

  task automatic random_ahb_action();
    logic [31:0] data;
    int roll;
    roll = random_below(10);
    if (roll < 3) begin
      int bank;
      int word;
      bank = random_below(16);
      word = (bank < 8) ? (int'(model.base[random_below(8)]) + random_below(8)) % 256 : random_below(32);
      debug_read(bank, word);
    end else if (roll < 5) ahb_read(12'h020 + 12'(4*random_below(8)), data);
    else if (roll == 5) change_base(random_below(8), 32*random_below(4) + random_below(3));
    else if (roll == 6) ahb_read(12'(4*random_below(8)), data);
    else if (roll == 7) begin
      ahb_read(12'h040, data);
      ahb_read(12'h044, data);
    end else if (roll == 8) ahb_write(12'h020 + 12'(4*random_below(8)), random32());
    else ahb_read(unmapped_address(), data);
  endtask






  task automatic check_legal(logic [447:0] bundle, string what);
    if (illegal_reasons(bundle) != 0) fail($sformatf("bench built an illegal bundle for %s", what));
  endtask

  // Runs

  task automatic test_workload();
    recipe_t recipe;
    int wave_a;
    int wave_b;
    real rate;
    longint span;
    int banks [4];
    wave_a = random_below(8);
    wave_b = (wave_a + 1 + random_below(7)) % 8;
    phase($sformatf("workload: loading constant lines and registers of waves %0d and %0d", wave_a, wave_b));
    load_lines(0, 16);
    load_registers(wave_a, 0, 8);
    load_registers(wave_b, 0, 8);
    wait_quiet();

    phase("workload: full-rate stream of two waves with debug reads");
    recipe = stimulus.basic_recipe();
    recipe.empty_percent = 0;
    recipe.max_lines = 2;
    recipe.write_percent = 60;
    recipe.previous_percent = 15;
    // Leave component w free in read cycle 2 and constant lines to two, so that debug reads find slots
    recipe.forbidden = 12'b1000_0000_0000;
    banks = '{3, 8, 7, 9};
    fork
      begin
        for (int n = 0; n < 600; n++) begin
          wait_bundles_below(3);
          push_bundle((n % 2) ? wave_b : wave_a, stimulus.make_bundle(recipe));
          if (n % 150 == 149) phase($sformatf("workload: %0d bundles queued", n + 1));
        end
      end
      begin
        wait_clk(60);
        for (int n = 0; n < 8; n++) begin
          int bank;
          int word;
          bank = banks[n % 4];
          word = (bank < 8) ? (int'(model.base[(n % 2) ? wave_b : wave_a]) + random_below(8)) % 256
                            : random_below(16);
          debug_read(bank, word);
          wait_clk(30);
        end
        phase("workload: debug reads done");
      end
    join
    wait_quiet();
    span = model.last_issue - model.first_issue + 1;
    rate = real'(model.operands) / real'(span);
    $display("operands %0d over %0d cycles", model.operands, span);
    $display("FIGURE operands_per_cycle %0.2f", rate);
    if (rate < 30.0) fail($sformatf("issue rate %0.2f operands per cycle, expected 30", rate));
  endtask

  task automatic test_random();
    bit running;
    phase("random: loading constant lines and registers");
    load_lines(0, 24);
    for (int w = 0; w < 4; w++) load_registers(w, 0, 10);
    wait_quiet();

    phase("random: mixed traffic");
    running = 1;
    fork
      begin
        for (int n = 0; n < 550; n++) begin
          recipe_t recipe;
          logic [447:0] data;
          int roll;
          wait_bundles_below(3);
          recipe = stimulus.basic_recipe();
          recipe.empty_percent = random_below(40);
          recipe.lines = 24;
          recipe.max_lines = 1 + random_below(3);
          recipe.write_percent = random_below(100);
          recipe.previous_percent = random_below(30);
          data = stimulus.make_bundle(recipe);
          if (random_below(100) < 12) data = stimulus.make_illegal(data, random_below(4));
          roll = random_below(100);
          push_bundle(pick_wave(), data, (roll < 70) ? 0 : (roll < 90) ? random_below(6) : random_below(24), 0,
                      (random_below(10) == 0) ? random_below(4) : -1);
          if (n % 110 == 109) phase($sformatf("random: %0d bundles queued", n + 1));
        end
        running = 0;
      end
      begin
        while (running) begin
          int burst;
          wait_clk(random_below(40));
          burst = (random_below(6) == 0) ? 2 + random_below(5) : 1;
          for (int b = 0; b < burst; b++)
            push_beat(pick_wave(), random_below(8), random_below(2), random_below(2), random256());
          while (beat_items.size() > 2 && running) @(posedge clk);
        end
      end
      begin
        while (running) begin
          wait_clk(random_below(30));
          if (fill_items.size() < 2) push_fill(random_below(24), random128());
        end
      end
      begin
        while (running) begin
          random_ahb_action();
          wait_clk(random_below(40));
        end
      end
    join
    wait_quiet();

    phase("random: counters read and cleared");
    read_illegal_counts();
    for (int w = 0; w < 8; w++) ahb_write(12'h020 + 12'(4*w), random32());
    read_illegal_counts();
    read_all_registers();
  endtask

  task automatic test_forward();
    longint start;
    longint first;
    int a;
    int b;
    int c;
    a = 1;
    b = 2;
    c = 3;
    phase("forward: loading registers");
    load_lines(0, 16);
    for (int w = 1; w < 6; w++) load_registers(w, 0, 8);
    wait_quiet();

    // A at frame 0, B at 1, frame 2 held off, A at 3, B at 4
    phase("forward: PV across a held-off frame");
    for (int round = 0; round < 4; round++) begin
      longint z;
      start = model.edge_at_position(model.cycle + 8, 2);
      z = start + 2;
      push_bundle(5, stimulus.all_writes_bundle(random_below(8)), 0, start);
      push_bundle(a, stimulus.previous_bundle(), 0, z + 10);
      push_bundle(b, stimulus.previous_bundle());
      push_bundle(a, stimulus.previous_bundle());
      push_bundle(b, stimulus.previous_bundle());
      // This beat misses its write slot at z+17, which holds off the frame at z+20
      push_beat(7, random_below(8), 0, random_below(2), random256(), 0, z + 13 - round % 2);
      wait_quiet();
      expect_accept(4, z, 5, "forward held-off case");
      expect_accept(3, z + 12, a, "forward held-off case");
      expect_accept(2, z + 16, b, "forward held-off case");
      expect_accept(1, z + 24, a, "forward held-off case");
      expect_accept(0, z + 28, b, "forward held-off case");
    end

    // Three waves: the third replaces the first entry
    phase("forward: store replacement by a third wave");
    for (int gap = 0; gap < 4; gap++) begin
      start = model.edge_at_position(model.cycle + 8, 2);
      first = start + 2;
      push_bundle(a, stimulus.previous_bundle(), 0, start);
      push_bundle(b, stimulus.previous_bundle());
      push_bundle(c, stimulus.previous_bundle());
      push_bundle(a, stimulus.previous_bundle(), 0, first + 10 + 4*gap);
      push_bundle(b, stimulus.previous_bundle());
      push_bundle(c, stimulus.previous_bundle());
      wait_quiet();
      expect_accept(2, first + 12 + 4*gap, a, "forward replacement case");
    end

    // Alternating chain through the result register, with illegal bundles in between
    phase("forward: result register chain with illegal bundles");
    for (int n = 0; n < 40; n++) begin
      logic [447:0] data;
      data = stimulus.previous_bundle();
      if (n % 7 == 5) data = stimulus.make_illegal(data, random_below(4));
      wait_bundles_below(3);
      push_bundle((n % 2) ? b : a, data);
    end
    for (int n = 0; n < 12; n++) begin
      logic [447:0] data;
      data = stimulus.previous_bundle();
      if (n % 3 == 1) data = stimulus.make_illegal(data, random_below(4));
      wait_bundles_below(3);
      push_bundle(a, data, random_below(6));
    end
    wait_quiet();

    // Random chains of three waves with gaps and hold-offs
    phase("forward: random chains with gaps and hold-offs");
    fork
      begin
        for (int n = 0; n < 160; n++) begin
          logic [447:0] data;
          int roll;
          data = stimulus.previous_bundle();
          if (random_below(8) == 0) data = stimulus.make_illegal(data, random_below(4));
          if (random_below(3) == 0) data = stimulus.all_writes_bundle(random_below(8));
          roll = random_below(100);
          wait_bundles_below(2);
          push_bundle(1 + random_below(3), data, (roll < 60) ? 0 : random_below(12));
        end
      end
      begin
        for (int n = 0; n < 30; n++) begin
          wait_clk(random_below(50));
          push_beat(4 + random_below(2), random_below(8), random_below(2), random_below(2), random256());
        end
      end
    join
    wait_quiet();
  endtask

  task automatic test_fetch();
    int a;
    int b;
    int c;
    a = 0;
    b = 1;
    c = 2;
    phase("fetch: loading registers");
    load_lines(0, 16);
    for (int w = 0; w < 6; w++) load_registers(w, 0, 8);
    wait_quiet();

    // Two waves hold every read and write slot of banks x and y
    phase("fetch: two-beat fetch under a stream that owns banks x and y");
    for (int round = 0; round < 3; round++) begin
      int register;
      register = random_below(8);
      for (int n = 0; n < 12; n++) begin
        wait_bundles_below(2);
        push_bundle((n % 2) ? b : a, stimulus.xy_bundle(8));
      end
      wait_bundles_below(1);
      push_beat(c, register, 0, 0, random256(), 0, model.cycle + 2);
      push_beat(c, register, 0, 1, random256());
      if (round == 0) push_bundle(c, stimulus.reader_bundle(register));
      for (int n = 0; n < 16; n++) begin
        wait_bundles_below(2);
        push_bundle((n % 2) ? b : a, stimulus.xy_bundle(8));
      end
      if (round != 0) push_bundle(c, stimulus.reader_bundle(register));
      for (int n = 0; n < 6; n++) begin
        wait_bundles_below(2);
        push_bundle((n % 2) ? b : a, stimulus.xy_bundle(8));
      end
      wait_quiet();
    end

    // Queue full and hold-offs under full-slot traffic
    phase("fetch: queue full with full-slot traffic");
    fork
      begin
        for (int n = 0; n < 120; n++) begin
          logic [447:0] data;
          wait_bundles_below(2);
          data = (n % 3 == 0) ? stimulus.all_writes_bundle(random_below(8)) : stimulus.xy_bundle(8);
          push_bundle((n % 2) ? b : a, data);
        end
      end
      begin
        for (int burst = 0; burst < 8; burst++) begin
          wait_clk(20 + random_below(30));
          for (int n = 0; n < 6; n++)
            push_beat(3 + random_below(3), random_below(8), random_below(2), random_below(2), random256());
          push_bundle(3 + random_below(3), stimulus.reader_bundle(random_below(8)));
        end
      end
    join
    wait_quiet();

    // A beat taken at the position-3 edge before a bundle of its wave holds the bundle until the beat is
    // written, so the bundle's own writes stand. Waves 0 and 1 write x and y at E1 to E13, where the beat waits.
    for (int qpair = 0; qpair < 2; qpair++) begin
      logic [447:0] held;
      logic [255:0] beat;
      longint first;
      int register;
      int word;
      phase($sformatf("fetch: beat of wave 0 taken at the position-3 edge before a wave-0 bundle, quarter pair %0d",
                      qpair));
      if (model.base[a] !== 8'd0) fail($sformatf("BASE_0 is %h, expected its reset value", model.base[a]));
      register = random_below(8);
      word = int'(model.base[a]) + register;
      held = stimulus.literal_xy_bundle(register);
      check_legal(held, "the bundle behind a beat");
      beat = random256();
      first = model.edge_at_position(model.cycle + 8, 2) + 2;
      for (int n = 0; n < 4; n++)
        push_bundle((n % 2) ? b : a, stimulus.xy_writes_bundle((register + 1 + random_below(7)) % 8), 0,
                    (n == 0) ? first - 2 : 0);
      push_bundle(a, held);
      push_beat(a, register, 0, qpair, beat, 0, first + 14);
      wait_quiet();

      // Check that the bundle's result stands over the beat in both banks, and the frames it was held
      for (int k = 0; k < 2; k++) begin
        logic [127:0] value;
        logic [127:0] expected;
        expected = literal_result(held, k);
        debug_word(4*qpair + k, word, value);
        if (value !== expected)
          fail($sformatf("bank %0d word %0d holds %h%s, expected the held bundle's result %h", 4*qpair + k, word,
                         value, (value === beat[128*k +: 128]) ? " (the beat)" : "", expected));
      end
      expect_accept(0, first + 36, a, "bundle behind a beat taken at its position-3 edge");
      phase($sformatf("fetch: bundle accepted at edge %0d, 20 edges late, and its x and y results stand in word %0d",
                      first + 36, word));
    end

    // A bundle of the fetching wave presented next to the handshake
    phase("fetch: bundles one and two cycles after the handshake");
    for (int offset = 0; offset < 8; offset++) begin
      longint target;
      int register;
      register = random_below(8);
      target = model.edge_at_position(model.cycle + 8, 2);
      push_beat(c, register, random_below(2), random_below(2), random256(), 0, target - 1 + offset % 3);
      push_bundle(c, stimulus.reader_bundle(register), 0, target + offset / 3);
      wait_quiet();
    end

    // Random mix of heavy fetch traffic
    phase("fetch: random fetch pressure");
    fork
      begin
        for (int n = 0; n < 150; n++) begin
          recipe_t recipe;
          wait_bundles_below(2);
          recipe = stimulus.basic_recipe();
          recipe.empty_percent = 0;
          recipe.write_percent = 90;
          push_bundle(pick_wave(0, 6), stimulus.make_bundle(recipe), (random_below(4) == 0) ? random_below(8) : 0);
        end
      end
      begin
        for (int n = 0; n < 70; n++) begin
          wait_clk(random_below(12));
          push_beat(pick_wave(0, 6), random_below(8), random_below(2), random_below(2), random256());
        end
      end
    join
    wait_quiet();

    // The base is added when a beat is written, so BASE_2 moves only once its beat has been written
    phase("fetch: BASE_2 moved from 0x40 to 0x80 between two beats of register 5");
    begin
      logic [255:0] first_beat;
      logic [255:0] second_beat;
      logic [127:0] value;
      logic [127:0] old_contents [2];
      int half;
      int qpair;
      int bank;
      longint taken;
      longint written;
      half = random_below(2);
      qpair = random_below(2);
      bank = 4*qpair + 2*half;
      first_beat = random256();
      second_beat = random256();
      if (model.base[c] !== 8'h40) fail($sformatf("BASE_2 is %h before the base change, expected 40", model.base[c]));
      for (int k = 0; k < 2; k++) debug_word(bank + k, 8'h85, old_contents[k]);

      // Fill every write slot from waves 0 and 1 so that the first beat waits
      fork
        begin
          for (int n = 0; n < 20; n++) begin
            wait_bundles_below(2);
            push_bundle((n % 2) ? b : a, stimulus.all_writes_bundle(random_below(8)));
          end
        end
        begin
          wait_clk(24);
          push_beat(c, 5, half, qpair, first_beat);
          while (model.queued_beats(c) == 0) @(posedge clk);
          taken = model.cycle;
          while (model.queued_beats(c) != 0) @(posedge clk);
          written = model.cycle;
        end
      join
      wait_quiet();
      $display("first beat taken at edge %0d and written at edge %0d", taken, written);
      if (written - taken <= 4) fail("first beat of register 5 was written at its first write slot, expected it to wait");

      // Check the first beat at 0x45 and the old contents of 0x85
      push_bundle(c, stimulus.reader_bundle(5));
      wait_quiet();
      for (int k = 0; k < 2; k++) begin
        debug_word(bank + k, 8'h45, value);
        if (value !== first_beat[128*k +: 128])
          fail($sformatf("bank %0d word 0x45 holds %h after the first beat, expected %h", bank + k, value,
                         first_beat[128*k +: 128]));
      end

      change_base(c, 8'h80);
      for (int k = 0; k < 2; k++) begin
        debug_word(bank + k, 8'h85, value);
        if (value !== old_contents[k])
          fail($sformatf("bank %0d word 0x85 holds %h after the base change, expected its old %h", bank + k, value,
                         old_contents[k]));
      end
      push_bundle(c, stimulus.reader_bundle(5));
      wait_quiet();

      // Check the second beat at 0x85, with 0x45 left as it was
      push_beat(c, 5, half, qpair, second_beat);
      wait_quiet();
      for (int k = 0; k < 2; k++) begin
        debug_word(bank + k, 8'h85, value);
        if (value !== second_beat[128*k +: 128])
          fail($sformatf("bank %0d word 0x85 holds %h after the second beat, expected %h", bank + k, value,
                         second_beat[128*k +: 128]));
        debug_word(bank + k, 8'h45, value);
        if (value !== first_beat[128*k +: 128])
          fail($sformatf("bank %0d word 0x45 holds %h after the second beat, expected %h", bank + k, value,
                         first_beat[128*k +: 128]));
      end
      push_bundle(c, stimulus.reader_bundle(5));
      wait_quiet();
      change_base(c, 8'h40);
    end
  endtask

  task automatic test_illegal();
    logic [447:0] data;
    logic [31:0] value;
    int wave;
    int other;
    phase("illegal: loading registers");
    load_lines(0, 32);
    for (int w = 0; w < 8; w++) load_registers(w, 0, 12);
    wait_quiet();

    // Every kind between two legal bundles that use PV and the would-be destination
    phase("illegal: each illegal kind");
    for (int kind = 0; kind < 5; kind++) begin
      for (int n = 0; n < 3; n++) begin
        logic [447:0] bad;
        wave = (kind + n) % 8;
        other = (wave + 3) % 8;
        bad = stimulus.all_writes_bundle(9);
        if (kind < 3) bad = stimulus.make_illegal(bad, kind);
        else begin
          operation_t op;
          op = slot_operation(bad, n % 5);
          op.opcode = 8'(1 + random_below(255));
          op.swizzle = (kind == 3) ? 3'd6 : 3'd7;
          bad = stimulus.set_slot(bad, n % 5, op);
        end
        if (illegal_reasons(bad) == 0) fail("bench built a legal bundle for an illegal case");
        push_bundle(wave, stimulus.all_writes_bundle(8));
        push_bundle(other, stimulus.previous_bundle());
        push_bundle(wave, bad);
        push_bundle(other, stimulus.previous_bundle());
        push_bundle(wave, stimulus.reader_bundle(9));
        push_bundle(other, stimulus.previous_bundle());
        push_bundle(wave, stimulus.previous_bundle());
        wait_quiet();
      end
    end

    // Illegal bundles back to back on one wave
    phase("illegal: runs of illegal bundles");
    for (int n = 0; n < 24; n++) begin
      data = stimulus.make_illegal(stimulus.make_bundle(stimulus.basic_recipe()), random_below(4));
      wait_bundles_below(2);
      push_bundle((n % 2) ? 6 : 7, data);
    end
    wait_quiet();

    phase("illegal: counters read and cleared");
    read_illegal_counts();
    for (int w = 0; w < 8; w++) begin
      ahb_write(12'h020 + 12'(4*w), 32'hFFFF_FFFF);
      ahb_read(12'h020 + 12'(4*w), value);
      if (value !== 32'd0) fail($sformatf("ILLEGAL_%0d reads %0d after a clear", w, value));
    end

    // Legal bundles close to each rule
    phase("illegal: legal bundles at the edge of each rule");
    for (int n = 0; n < 40; n++) begin
      operation_t x;
      operation_t y;
      operation_t z;
      operation_t t;
      int line;
      int register;
      data = stimulus.make_bundle(stimulus.basic_recipe());
      x = stimulus.plain_sources(slot_operation(data, 0));
      y = stimulus.plain_sources(slot_operation(data, 1));
      z = stimulus.plain_sources(slot_operation(data, 2));
      t = stimulus.plain_sources(slot_operation(data, 4));
      x.opcode = 8'(1 + random_below(255));
      y.opcode = 8'(1 + random_below(255));
      z.opcode = 8'(1 + random_below(255));
      x.swizzle = 3'(random_below(6));
      y.swizzle = 3'(random_below(6));
      z.swizzle = 3'(random_below(6));
      if (t.opcode != 8'd0) t.swizzle = 3'(random_below(6));
      x.write = 1'b0;
      y.write = 1'b0;
      z.write = 1'b0;
      t.write = 1'b0;
      line = random_below(29);
      register = random_below(12);
      case (n % 4)
        0: begin
          // Three lines from slots x, y and z
          for (int k = 0; k < 3; k++) begin
            x.source[k] = stimulus.constant_source(line, random_below(4));
            y.source[k] = stimulus.constant_source(line + 1, random_below(4));
            z.source[k] = stimulus.constant_source(line + 2, random_below(4));
          end
          t.opcode = 8'd0;
        end
        1: begin
          // One register shared in one read cycle, upper index bits differing
          x.swizzle = 3'd0;
          y.swizzle = 3'd2;
          x.source[0] = stimulus.register_source(2, register);
          y.source[1] = stimulus.register_source(2, register);
          x.source[0].index[7:5] = 3'd5;
          y.source[1].index[7:5] = 3'd2;
          z.opcode = 8'd0;
          z.swizzle = 3'd7;
          z.write = 1'b1;
          z.dest_component = x.dest_component;
          z.source[0] = stimulus.register_source(2, (register + 1) % 32);
          x.write = 1'b1;
          y.write = 1'b0;
          y.dest_component = x.dest_component;
          t.write = 1'b0;
        end
        2: begin
          // An empty slot breaks every rule
          t.opcode = 8'd0;
          t.swizzle = 3'd6;
          t.write = 1'b1;
          t.dest_component = x.dest_component;
          x.write = 1'b1;
          for (int k = 0; k < 3; k++) t.source[k] = stimulus.constant_source(200 + k, 0);
          y.write = 1'b0;
          z.write = 1'b0;
        end
        default: begin
          // Three lines used many times over
          for (int k = 0; k < 3; k++) begin
            x.source[k] = stimulus.constant_source(line + k, random_below(4));
            y.source[k] = stimulus.constant_source(line + (k + 1) % 3, random_below(4));
            z.source[k] = stimulus.constant_source(line + (k + 2) % 3, random_below(4));
          end
          t.source[0] = stimulus.constant_source(line, 3);
          t.source[1].kind = 3'(KIND_LITERAL);
          t.source[2].kind = 3'(KIND_INLINE);
        end
      endcase
      data = stimulus.set_slot(data, 0, x);
      data = stimulus.set_slot(data, 1, y);
      data = stimulus.set_slot(data, 2, z);
      data = stimulus.set_slot(data, 4, t);
      data = stimulus.set_slot(data, 3, slot_operation(stimulus.make_bundle(stimulus.basic_recipe()), 3) & 64'h00FF_FFFF_FFFF_FFFF);
      check_legal(data, "a rule edge");
      wait_bundles_below(2);
      push_bundle(n % 8, data);
    end
    wait_quiet();
    read_illegal_counts();
  endtask

  task automatic test_meet();
    logic [31:0] value;
    longint start;
    longint first;
    phase("meet: loading registers and lines");
    load_lines(0, 32);
    for (int w = 0; w < 8; w++) load_registers(w, 0, 8);
    wait_quiet();

    // Visibility at one to five frames, across two waves that share a base
    phase("meet: visibility at two, three and four frames");
    change_base(4, 96);
    for (int round = 0; round < 3; round++) begin
      int register;
      register = random_below(8);
      start = model.edge_at_position(model.cycle + 8, 2);
      first = start + 2;
      push_bundle(3, stimulus.all_writes_bundle(register), 0, start);
      push_bundle(4, stimulus.reader_bundle(register));
      push_bundle(3, stimulus.reader_bundle(register));
      push_bundle(4, stimulus.reader_bundle(register));
      push_bundle(3, stimulus.reader_bundle(register));
      push_bundle(4, stimulus.reader_bundle(register));
      wait_quiet();
      expect_accept(5, first, 3, "visibility case");
      expect_accept(0, first + 20, 4, "visibility case");
    end
    change_base(4, 128);

    // A bundle write and a fetch write of one word, at every offset
    phase("meet: bundle write against fetch write of one word");
    for (int offset = 0; offset < 24; offset++) begin
      int register;
      register = random_below(8);
      start = model.edge_at_position(model.cycle + 8, 2);
      first = start + 2;
      push_bundle(3, stimulus.all_writes_bundle(register), 0, start);
      push_beat(3, register, random_below(2), random_below(2), random256(), 0, first - 4 + offset);
      push_bundle(5, stimulus.previous_bundle(), 0, first + 30);
      push_bundle(3, stimulus.reader_bundle(register));
      wait_quiet();
      debug_read(random_below(8), (int'(model.base[3]) + register) % 256);
    end

    // Two and four beats to one word
    phase("meet: beats to one word");
    for (int n = 0; n < 6; n++) begin
      int register;
      int half;
      int qpair;
      register = random_below(8);
      half = random_below(2);
      qpair = random_below(2);
      for (int k = 0; k < 2 + 2*(n % 2); k++) push_beat(2, register, half, qpair, random256());
      push_bundle(2, stimulus.reader_bundle(register), 1 + random_below(4));
      wait_quiet();
    end

    // A fill against a read of its line
    phase("meet: constant fill against a read of the line");
    for (int offset = -6; offset <= 3; offset++) begin
      logic [447:0] data;
      operation_t op;
      int line;
      line = random_below(32);
      start = model.edge_at_position(model.cycle + 12, 2);
      first = start + 2;
      data = stimulus.previous_bundle();
      op = slot_operation(data, random_below(5));
      for (int k = 0; k < 3; k++) op.source[k] = stimulus.constant_source(line, k);
      data = stimulus.set_slot(data, 0, op);
      push_fill(line, random128(), 0, first - 1 + offset);
      push_bundle(1, data, 0, start);
      push_bundle(2, data);
      push_bundle(1, data);
      wait_quiet();
    end

    // Debug reads of words that a stream keeps writing
    phase("meet: debug reads against writes of the word");
    fork
      begin
        for (int n = 0; n < 60; n++) begin
          wait_bundles_below(2);
          push_bundle((n % 2) ? 1 : 6, stimulus.all_writes_bundle(n % 2));
        end
      end
      begin
        for (int n = 0; n < 4; n++) debug_read(4*(n % 2) + random_below(4), int'(model.base[1]) + n % 2);
      end
    join
    wait_quiet();

    // A bundle of a wave with beats queued is held
    phase("meet: bundle held behind its own beats");
    for (int n = 0; n < 4; n++) begin
      int register;
      register = random_below(8);
      start = model.edge_at_position(model.cycle + 8, 2);
      push_bundle(7, stimulus.all_writes_bundle(random_below(8)), 0, start);
      push_beat(6, register, random_below(2), random_below(2), random256(), 0, start + 1 + n);
      push_bundle(6, stimulus.reader_bundle(register));
      wait_quiet();
    end

    // Two slots on one component and a read-cycle conflict
    phase("meet: illegal bundles");
    push_bundle(2, stimulus.make_illegal(stimulus.all_writes_bundle(3), 2));
    push_bundle(3, stimulus.make_illegal(stimulus.previous_bundle(), 0));
    push_bundle(2, stimulus.reader_bundle(3));
    wait_quiet();

    // Illegal bundles counted near a clear
    phase("meet: illegal counts near a clear");
    fork
      begin
        for (int n = 0; n < 90; n++) begin
          wait_bundles_below(2);
          push_bundle((n % 2) ? 5 : 0, (n % 2) ? stimulus.make_illegal(stimulus.previous_bundle(), random_below(4)) : stimulus.previous_bundle());
        end
      end
      begin
        for (int n = 0; n < 6; n++) begin
          wait_clk(random_below(20));
          ahb_write(12'h034, 32'd0);
          ahb_read(12'h034, value);
        end
      end
    join
    wait_quiet();
    ahb_read(12'h034, value);

    // A DBG_ADDR write while a debug read waits for a slot is ignored
    phase("meet: DBG_ADDR written while a read is pending");
    fork
      begin
        for (int n = 0; n < 90; n++) begin
          wait_bundles_below(3);
          push_bundle((n % 2) ? 1 : 0, stimulus.xy_bundle(8));
        end
      end
      begin
        logic [31:0] address;
        wait_clk(40);
        address = {20'd0, 4'd0, 8'(int'(model.base[0]) + 3)};
        debug_saturated = 1;
        ahb_write(12'h040, address);
        ahb_read(12'h044, value);
        ahb_write(12'h040, {20'd0, 4'd5, 8'd17});
        ahb_read(12'h040, value);
        if (value !== address) fail($sformatf("DBG_ADDR %h after a write while pending, expected %h", value, address));
        ahb_read(12'h044, value);
        debug_saturated = 0;
      end
    join
    wait_quiet();
    begin
      int guard;
      guard = 0;
      do begin
        ahb_read(12'h044, value);
        guard++;
        if (guard > 100) fail("saturated debug read never finished");
      end while (value !== 32'd2);
      for (int i = 0; i < 4; i++) ahb_read(12'h050 + 12'(4*i), value);
    end
  endtask

  // Background traffic for the reset runs
  bit traffic_running = 0;

  task automatic background_traffic(int bundles);
    traffic_running = 1;
    fork
      begin
        for (int n = 0; n < bundles; n++) begin
          recipe_t recipe;
          logic [447:0] data;
          wait_bundles_below(2);
          recipe = stimulus.basic_recipe();
          recipe.previous_percent = 20;
          data = stimulus.make_bundle(recipe);
          if (random_below(10) == 0) data = stimulus.make_illegal(data, random_below(4));
          push_bundle(pick_wave(0, 3), data, (random_below(4) == 0) ? random_below(8) : 0);
        end
        traffic_running = 0;
      end
      begin
        while (traffic_running) begin
          wait_clk(random_below(30));
          if (beat_items.size() < 2)
            push_beat(pick_wave(0, 3), random_below(8), random_below(2), random_below(2), random256());
          if (fill_items.size() < 2) push_fill(random_below(16), random128());
        end
      end
    join
  endtask

  // Fetch beat or constant line presented as rst_n falls, with R1 at a frame position
  task automatic item_at_reset(bit fill, int position);
    int wave;
    int register;
    int half;
    int qpair;
    int word;
    int write_offset;
    bit handed;
    bit written;
    real fall;
    real hold;
    logic [255:0] old_value;
    logic [255:0] new_value;
    logic [255:0] expected;
    wave = 6;
    register = 10 + position;
    half = position % 2;
    qpair = position / 2;

    // Load the old word through the port, so that the model knows it
    if (fill) begin
      word = 200 + position;
      old_value = {128'd0, random128()};
      new_value = {128'd0, random128()};
      push_fill(word, old_value[127:0]);
    end else begin
      word = (int'(model.base[wave]) + register) % 256;
      old_value = random256();
      new_value = random256();
      push_beat(wave, register, half, qpair, old_value);
    end
    wait_quiet();

    // Drop rst_n and raise valid 0.4 of a period ahead of R1
    do @(negedge clk); while (model.position() != (position + 3) % 4);
    #(clk_period * 0.1);
    fall = $realtime;
    core_reset_assert();
    if (fill) begin
      const_valid = 1'b1;
      const_addr = 8'(word);
      const_data = new_value[127:0];
    end else begin
      fetch_valid = 1'b1;
      fetch_wave = 3'(wave);
      fetch_reg = 5'(register);
      fetch_half = 1'(half);
      fetch_qpair = 1'(qpair);
      fetch_data = new_value;
    end
    #(clk_period * 0.3);
    handed = fill ? (const_ready === 1'b1) : (fetch_ready === 1'b1);

    // Withdraw the item just after R1, whether it was taken there or its ready read 0.
    // A non-blocking assignment here would run as a blocking one in Verilator and race the scoreboard at
    // R1, so the change waits until after the edge.
    #(clk_period * 0.2);
    const_valid = 1'b0;
    fetch_valid = 1'b0;

    // Expect the write to land only if it falls at or before the reset edge R1+2
    write_offset = (4 - position) % 4 + 1;
    written = handed && write_offset <= 2;
    expected = written ? new_value : old_value;

    hold = clk_period * $ceil(22.0 / clk_period);
    #(fall + hold - $realtime);
    core_reset_release();
    while (!model.core_active()) @(posedge clk);
    repeat (8) @(posedge hclk);

    // Read both banks that the item writes
    for (int c = 0; c < 2; c++) begin
      int bank;
      logic [127:0] value;
      logic [127:0] want;
      bank = fill ? 8 + c : 4*qpair + 2*half + c;
      want = fill ? {64'd0, expected[64*c +: 64]} : expected[128*c +: 128];
      debug_word(bank, word, value);
      phase($sformatf("core_reset: %s with R1 at position %0d %s, bank %0d word %0d read %h, expected %s %h",
                      fill ? "line" : "beat", position, handed ? "handed over" : "taken back", bank, word,
                      value, written ? "new" : "old", want));
      if (value !== want)
        fail($sformatf("%s presented as rst_n fell, R1 at position %0d, %s: bank %0d word %0d read %h, expected %s %h",
                       fill ? "constant line" : "fetch beat", position, handed ? "handed over" : "taken back",
                       bank, word, value, written ? "the new data" : "the old word", want));
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    ahb_result_t result;
    phase("core_reset: set-up");
    load_lines(0, 16);
    for (int w = 0; w < 3; w++) load_registers(w, 0, 8);
    wait_quiet();
    change_base(5, 8'h5A);
    for (int n = 0; n < 3; n++) push_bundle(2, stimulus.make_illegal(stimulus.previous_bundle(), n));
    wait_quiet();
    debug_read(1, 64 + 3);
    read_all_registers();

    for (int round = 0; round < 3; round++) begin
      int id;
      phase($sformatf("core_reset: reset %0d in the middle of traffic and of a transfer", round));
      fork
        background_traffic(120);
        begin
          ahb_request_t request;
          wait_clk(100 + random_below(60));
          request = plain_request(round == 1, (round == 1) ? 12'h014 : 12'h020, 32'h33);
          request.strict_error = 1;
          id = issue_ahb(request);
          do @(address_taken); while (data_id != id);
          #0.5;
          core_reset_assert();
          wait_clk(8);
          // A transfer that starts in reset ends with ERROR
          ahb_access(plain_request(0, 12'h000, 32'd0), result);
          if (!result.error) fail("transfer during core reset did not end with ERROR");
          ahb_wait(id, result);
          if (!result.error) fail("transfer cut by core reset did not end with ERROR");
          wait_clk(20 + random_below(8));

          // Present a read at the last hclk edge before the release, so that the first edge after it samples
          // the address phase
          @(posedge hclk);
          #0.1;
          id = issue_ahb(plain_request(0, 12'h014, 32'd0));
          @(posedge hclk);
          #(hclk_period * 0.2 * (round + 1));
          core_reset_release();
          ahb_wait(id, result);
          if (!result.error) fail("transfer sampled at the first hclk edge after the core reset did not end with ERROR");
          repeat (8) @(posedge hclk);
          read_all_registers();
          debug_read(1, 64 + 3);
        end
      join
      wait_quiet();
      change_base(5, 8'h5A + round);
    end

    // A reset at every frame position, each just before the address phase of a write
    phase("core_reset: resets at each frame position, with a write behind each");
    for (int n = 0; n < 8; n++) begin
      fork
        background_traffic(30);
        begin
          real fall;
          int id;
          wait_clk(40 + n);
          #(clk_period * 0.1 * (n + 1));

          // Issue the write half an hclk period ahead of the fall, so that its address phase is sampled 1.25
          // to 3.75 ns after the fall, before or after the reset edge. Its data come too late for the core.
          id = issue_ahb(plain_request(1, 12'h014, 32'h77));
          #(hclk_period / 2.0);
          fall = $realtime;
          core_reset_assert();
          ahb_wait(id, result);
          if (!result.error) fail("write whose address phase followed the fall of rst_n did not end with ERROR");
          if ($realtime < fall + 24.0 * clk_period) #(fall + 24.0 * clk_period - $realtime);
          else begin
            @(posedge clk);
            #(clk_period * 0.3);
          end
          core_reset_release();
        end
      join
      wait_quiet();
    end
    read_all_registers();
    fork
      background_traffic(60);
    join
    wait_quiet();

    // A core reset drops a debug read that waits for a slot, and clears DBG_STATUS and DBG_DATA_i
    phase("core_reset: core reset while a debug read of bank 0 waits under a stream");
    begin
      logic [127:0] word_value;
      int word;
      word = (int'(model.base[0]) + 3) % 256;
      fork
        begin
          for (int n = 0; n < 80; n++) begin
            wait_bundles_below(3);
            push_bundle((n % 2) ? 1 : 0, stimulus.xy_bundle(8));
          end
        end
        begin
          wait_clk(40);
          debug_saturated = 1;
          ahb_write(12'h040, {20'd0, 4'd0, 8'(word)});
          ahb_read(12'h044, value);
          if (value !== 32'd1)
            fail($sformatf("DBG_STATUS %h under a stream that fills bank 0, expected pending", value));
          phase($sformatf("core_reset: DBG_STATUS %h with the read of word %0d waiting, core reset follows", value, word));
          core_reset_pulse(25);
          while (!model.core_active()) @(posedge clk);
          repeat (8) @(posedge hclk);
          ahb_read(12'h044, value);
          if (value !== 32'd0) fail($sformatf("DBG_STATUS %h after the core reset, expected 0", value));
          for (int i = 0; i < 4; i++) begin
            ahb_read(12'h050 + 12'(4*i), value);
            if (value !== 32'd0) fail($sformatf("DBG_DATA_%0d %h after the core reset, expected 0", i, value));
          end
          phase("core_reset: DBG_STATUS and DBG_DATA_0 to DBG_DATA_3 read 0 after the reset");
        end
      join
      wait_quiet();

      // Post it again once the stream has ended
      debug_word(0, word, word_value);
      if (!model.bank_known[0][word]) fail($sformatf("bank 0 word %0d unknown to the model", word));
      else if (word_value !== model.bank[0][word])
        fail($sformatf("reposted debug read of bank 0 word %0d returned %h, expected %h", word, word_value,
                       model.bank[0][word]));
      phase($sformatf("core_reset: reposted read of word %0d returned %h", word, word_value));
    end

    // A beat, then a line, meets the fall of rst_n at each frame position
    phase("core_reset: fetch beat and constant line presented as rst_n falls");
    for (int fill = 0; fill < 2; fill++)
      for (int position = 0; position < 4; position++) item_at_reset(fill, position);

    // Last, since the model knows no test mode: rst_n acts on the core at once
    phase("core_reset: test_mode passes rst_n straight to the core");
    scoreboard_paused = 1;
    @(negedge clk);
    test_mode = 1'b1;
    if (fetch_ready !== 1'b1 || const_ready !== 1'b1) fail("test_mode: fetch_ready or const_ready low before the reset");
    rst_n = 1'b0;
    #(clk_period * 0.25);
    if (fetch_ready !== 1'b0 || const_ready !== 1'b0 || bundle_ready !== 1'b0)
      fail("test_mode: a ready output stayed high while rst_n was low");
    repeat (int'($ceil(21.0 / clk_period))) @(negedge clk);
    if (fetch_ready !== 1'b0 || const_ready !== 1'b0 || alu_valid !== 1'b0)
      fail("test_mode: the core left reset while rst_n was low");
    rst_n = 1'b1;
    #(clk_period * 0.25);
    if (fetch_ready !== 1'b1 || const_ready !== 1'b1)
      fail("test_mode: fetch_ready or const_ready not high at once after rst_n rose");
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    ahb_result_t result;
    int id;
    phase("fabric_reset: set-up");
    load_lines(0, 16);
    for (int w = 0; w < 4; w++) load_registers(w, 0, 8);
    wait_quiet();
    debug_read(2, 96 + 1);

    for (int round = 0; round < 4; round++) begin
      fork
        background_traffic(90);
        begin
          wait_clk(60);
          if (round % 2 == 0) begin
            phase($sformatf("fabric_reset: reset during a BASE_6 write, round %0d", round));
            wave_locked[6] = 1;
            wait_wave_idle(6);
            id = issue_ahb(plain_request(1, 12'h018, 32'(8'hC0 + round)));
          end else begin
            phase($sformatf("fabric_reset: reset during a read, round %0d", round));
            id = issue_ahb(plain_request(0, 12'h020 + 12'(4*round), 32'd0));
          end
          do @(address_taken); while (data_id != id);
          repeat (round / 2) @(posedge hclk);
          fabric_reset_request = 9 + round;
          // The read queued in reset goes out in the first hclk cycle after the release
          while (hresetn === 1'b1) @(posedge hclk);
          begin
            int next;
            next = issue_ahb(plain_request(0, 12'h018, 32'd0));
            while (fabric_reset_request != 0 || fabric_releasing) @(posedge hclk);
            ahb_wait(next, result);
            if (result.error || result.dropped) fail("transfer in the first hclk cycle after the fabric reset failed");
            model.base[6] = result.data[7:0];
            base_uncertain[6] = 0;
          end
          ahb_wait(id, result);
          if (!result.dropped) fail("transfer cut by the fabric reset completed");
          wave_locked[6] = 0;
          read_all_registers();
          debug_read(3, 96 + round);
        end
      join
      wait_quiet();
    end

    phase("fabric_reset: reset with the bus idle");
    fork
      background_traffic(60);
      begin
        wait_clk(80);
        fabric_reset_pulse(12);
        read_all_registers();
      end
    join
    wait_quiet();
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    ahb_result_t result;
    phase("ahb: reset values");
    read_all_registers();
    for (int n = 0; n < 10; n++) ahb_read(unmapped_address(), value);

    phase("ahb: bases with ignored bits, sizes and low address bits");
    for (int w = 0; w < 8; w++) begin
      ahb_request_t request;
      request = plain_request(1, 12'(4*w) | 12'(random_below(4)), random32());
      request.size = 3'(random_below(8));
      ahb_access(request, result);
      request = plain_request(0, 12'(4*w) | 12'(random_below(4)), 32'd0);
      request.size = 3'(random_below(8));
      ahb_access(request, result);
    end
    read_all_registers();

    phase("ahb: writes to read-only and unmapped addresses");
    for (int n = 0; n < 6; n++) ahb_write(12'h044 + 12'(4*(n % 2)), random32());
    for (int n = 0; n < 4; n++) ahb_write(12'h050 + 12'(4*n), random32());
    for (int n = 0; n < 10; n++) ahb_write(unmapped_address(), random32());
    read_all_registers();

    phase("ahb: illegal counters");
    for (int w = 0; w < 8; w++) ahb_write(12'(4*w), 32'(32*w));
    for (int n = 0; n < 20; n++) begin
      wait_bundles_below(2);
      push_bundle(n % 8, stimulus.make_illegal(stimulus.make_bundle(stimulus.basic_recipe()), random_below(4)));
    end
    wait_quiet();
    read_illegal_counts();
    for (int w = 0; w < 8; w += 2) ahb_write(12'h020 + 12'(4*w), 32'd0);
    read_illegal_counts();

    phase("ahb: debug reads of every bank");
    load_lines(0, 8);
    load_registers(0, 0, 4);
    load_registers(3, 0, 4);
    wait_quiet();
    for (int bank = 0; bank < 16; bank++) begin
      debug_read(bank, (bank < 8) ? random_below(4) : (bank < 10) ? random_below(8) : random_below(256));
      debug_read(bank, (bank < 8) ? 96 + random_below(4) : random_below(8));
    end
    read_all_registers();

    phase("ahb: idle and busy transfers, other slaves and pipelined transfers");
    ahb_noise = 1;
    ahb_sequential = 1;
    for (int n = 0; n < 40; n++) begin
      ahb_request_t request;
      int id;
      case (random_below(4))
        0: request = plain_request(1, 12'(4*random_below(8)), random32());
        1: request = plain_request(0, 12'(4*random_below(24)), 32'd0);
        2: request = plain_request(0, unmapped_address(), 32'd0);
        default: begin
          request = plain_request(random_below(2), 12'(random32()), random32());
          request.other = 1;
          request.other_waits = random_below(5);
        end
      endcase
      if (request.addr[11:2] == 10'h010 || request.addr[11:2] == 10'h011) request.write = 0;
      request.scramble = request.write;
      request.gap = random_below(3);
      id = issue_ahb(request);
      if (random_below(3) == 0) ahb_wait(id, result);
    end
    ahb_wait(ahb_next_id - 1, result);
    repeat (4) @(posedge hclk);
    ahb_noise = 0;
    read_all_registers();
    debug_read(8, 5);
  endtask

  task automatic test_ready();
    phase("ready: bundle presented from reset");
    while (model.cycle < model.core_start + 5) @(posedge clk);
    if (model.accept_log.size() != 1 || model.accept_log[0].cycle != model.core_start + 4)
      fail("bundle presented from reset not accepted at the first accepting edge");
    wait_quiet();

    for (int w = 0; w < 6; w++) load_registers(w, 0, 8);
    wait_quiet();

    phase("ready: presentation at each frame position");
    for (int n = 0; n < 16; n++) begin
      longint target;
      longint expected;
      int position;
      position = n % 4;
      target = model.edge_at_position(model.cycle + 6, position);
      expected = target + ((position == 3) ? 5 : 4 - position);
      push_bundle(1 + n % 3, stimulus.previous_bundle(), 0, target);
      wait_quiet();
      expect_accept(0, expected, 1 + n % 3, "presentation timing");
    end

    phase("ready: same-wave spacing");
    for (int n = 0; n < 6; n++) begin
      longint target;
      target = model.edge_at_position(model.cycle + 6, 2);
      push_bundle(2, stimulus.previous_bundle(), 0, target);
      push_bundle(2, stimulus.previous_bundle());
      if (n % 2) push_bundle(3, stimulus.previous_bundle());
      push_bundle(2, stimulus.previous_bundle());
      wait_quiet();
      expect_accept((n % 2) ? 2 : 1, target + 10, 2, "same-wave spacing");
    end

    phase("ready: fetch queue and fill buffer");
    for (int n = 0; n < 8; n++) push_beat(n % 8, random_below(8), random_below(2), random_below(2), random256());
    for (int n = 0; n < 6; n++) push_fill(n, random128());
    for (int n = 0; n < 20; n++) push_bundle((n % 2) ? 4 : 5, stimulus.all_writes_bundle(n % 8));
    wait_quiet();

    phase("ready: hold-off from a beat that misses its slot");
    for (int n = 0; n < 6; n++) begin
      longint target;
      target = model.edge_at_position(model.cycle + 8, 2);
      push_bundle(1, stimulus.all_writes_bundle(2), 0, target);
      push_bundle(2, stimulus.all_writes_bundle(3));
      push_bundle(1, stimulus.previous_bundle());
      push_bundle(2, stimulus.previous_bundle());
      push_bundle(1, stimulus.previous_bundle());
      push_beat(3, 4, n % 2, n / 2 % 2, random256(), 0, target + 10 + n);
      push_beat(3, 5, n % 2, n / 2 % 2, random256());
      wait_quiet();
    end

    phase("ready: valid raised at random times");
    for (int n = 0; n < 60; n++) begin
      wait_bundles_below(1);
      push_bundle(random_below(8), stimulus.previous_bundle(), random_below(9));
    end
    wait_quiet();
  endtask

  // Counter saturation
  //
  // Edges from the first clk edge after the first data-phase cycle of an ILLEGAL_w write to the edge at which
  // the counter clears, and from an acceptance to the edge at which an illegal bundle is counted. They follow
  // the depth of the register crossing and are not given by the interface, so the saturate run checks them
  // against the counter before it relies on them.
  localparam int CLEAR_EDGES = 4;
  localparam int COUNT_EDGES = 2;

  logic [447:0] illegal_pool [32];
  int illegal_owed [8];
  int illegal_pushed [8];
  int stream_previous = -1;
  int stream_turn = 0;
  bit stream_running = 0;

  // Index of the first clk edge after a time, as the model counts edges
  function automatic longint clk_edge_after(real moment);
    return longint'($floor((moment - clk_period / 2.0) / clk_period)) + 2;
  endfunction

  task automatic fill_illegal_pool();
    for (int i = 0; i < 32; i++) begin
      illegal_pool[i] = stimulus.make_illegal(stimulus.make_bundle(stimulus.basic_recipe()), i % 4);
      if (illegal_reasons(illegal_pool[i]) == 0) fail("bench built a legal bundle for the illegal pool");
    end
  endtask

  task automatic expect_illegal(int wave, int expected, string when);
    logic [31:0] value;
    ahb_read(12'h020 + 12'(4*wave), value);
    if (value !== 32'(expected))
      fail($sformatf("ILLEGAL_%0d read %0d %s, expected %0d", wave, value, when, expected));
  endtask

  // Compare every counter with the model once the traffic has drained
  task automatic check_illegal_counts(string when);
    wait_quiet();
    for (int w = 0; w < 8; w++) expect_illegal(w, model.illegal_since(w, clear_end[w]), when);
  endtask

  // Push bundles until every wave has had the illegal bundles it is owed. The owed waves take turns, and every
  // eighth frame, or a frame that no owed wave may take, goes to another wave with a legal or illegal bundle.
  task automatic owed_stream(bit [7:0] saturating, int report_wave = -1, int report_every = 0);
    longint frames;
    frames = 0;
    stream_running = 1;
    forever begin
      int wave;
      logic [447:0] data;
      bit owed;
      owed = 0;
      for (int w = 0; w < 8; w++) if (illegal_owed[w] > 0) owed = 1;
      if (!owed) break;

      // Pick the next owed wave in turn
      wave = -1;
      if (frames % 8 != 7)
        for (int k = 1; k <= 8 && wave < 0; k++) begin
          int candidate;
          candidate = (stream_turn + k) % 8;
          if (illegal_owed[candidate] > 0 && candidate != stream_previous) wave = candidate;
        end

      if (wave >= 0) begin
        stream_turn = wave;
        data = illegal_pool[random_below(32)];
        illegal_owed[wave]--;
        illegal_pushed[wave]++;
      end else begin
        do wave = random_below(8); while (wave == stream_previous);
        if (!saturating[wave] && random_below(3) == 0) data = illegal_pool[random_below(32)];
        else data = stimulus.make_bundle(stimulus.basic_recipe());
      end
      wait_bundles_below(2);
      push_bundle(wave, data);
      stream_previous = wave;
      frames++;

      // Report and check every counter at each step of the reported wave
      if (wave == report_wave && report_every > 0 && illegal_pushed[wave] % report_every == 0) begin
        check_illegal_counts($sformatf("at %0d illegal bundles of wave %0d", illegal_pushed[wave], wave));
        phase($sformatf("saturate: %0d illegal bundles of wave %0d, every counter as the model counts",
                        illegal_pushed[wave], wave));
      end
    end
    stream_running = 0;
  endtask

  // Plan a clear of ILLEGAL_w at offset edges from the edge that counts an illegal bundle of the wave, present
  // that bundle and return the count that follows. A negative offset puts the clear first. With late_half set,
  // the first data-phase cycle of the write ends in the second half of a clk period.
  task automatic clear_at_count(int wave, int offset, bit late_half, output int expected);
    real edge_time;
    real data_time_planned;
    longint data_edge;
    longint accept_edge;
    bit found;
    int id;
    string half;
    ahb_result_t result;
    if (!west_idle() || address_active || data_active || ahb_queue.size() != 0)
      fail("bench planned a counter clear with traffic in progress");

    // Find an hclk edge from which the write lands where planned
    found = 0;
    for (int guard = 0; guard < 64 && !found; guard++) begin
      real since;
      @(posedge hclk);
      edge_time = $realtime;
      #0.01;
      if (model.cycle != clk_edge_after($realtime) - 1) fail("bench lost count of the clk edges");
      data_time_planned = edge_time + 3.0 * hclk_period;
      data_edge = clk_edge_after(data_time_planned);
      accept_edge = data_edge + CLEAR_EDGES - COUNT_EDGES - offset;
      since = data_time_planned - (clk_period / 2.0 + real'(data_edge - 2) * clk_period);
      found = accept_edge >= model.cycle + 5 && model.edge_at_position(accept_edge, 0) == accept_edge
              && ((since > clk_period / 2.0) == late_half || guard >= 32);
    end
    if (!found) fail("no hclk edge fits the planned counter clear");

    // The write goes out at the next hclk edge, and its address phase is taken at the one after
    push_bundle(wave, illegal_pool[random_below(32)], 0, accept_edge - 3);
    illegal_pushed[wave]++;
    id = issue_ahb(plain_request(1, 12'h020 + 12'(4*wave), random32()));
    ahb_wait(id, result);
    if (result.error || result.start < edge_time + 2.0 * hclk_period - 0.001
        || result.start > edge_time + 2.0 * hclk_period + 0.001)
      fail($sformatf("ILLEGAL_%0d clear did not start at the planned hclk edge", wave));
    wait_quiet();
    expect_accept(0, accept_edge, wave, "counter clear");
    half = late_half ? "second" : "first";
    phase($sformatf("saturate: ILLEGAL_%0d clear planned for edge %0d, count at edge %0d, %s half of a clk period",
                    wave, data_edge + CLEAR_EDGES, accept_edge + COUNT_EDGES, half));
    expected = (offset <= 0) ? 1 : 0;
  endtask

  task automatic test_saturate();
    bit [7:0] saturating;
    int expected;
    saturating = '1;
    phase("saturate: every wave to saturate, loading registers");
    fill_illegal_pool();
    load_lines(0, 16);
    for (int w = 0; w < 8; w++) load_registers(w, 0, 8);
    wait_quiet();

    // Check the edges of a clear against a count on every wave, starting from a count of two so that a lost
    // clear shows
    for (int w = 0; w < 8; w++) begin
      phase($sformatf("saturate: ILLEGAL_%0d cleared one edge before, at and one edge after a count", w));
      for (int trial = 0; trial < 6; trial++) begin
        int offset;
        offset = trial % 3 - 1;
        push_bundle(w, illegal_pool[random_below(32)]);
        push_bundle((w + 1) % 8, stimulus.make_bundle(stimulus.basic_recipe()));
        push_bundle(w, illegal_pool[random_below(32)]);
        illegal_pushed[w] += 2;
        wait_quiet();
        clear_at_count(w, offset, trial / 3, expected);
        expect_illegal(w, expected, $sformatf("after a clear %0d edges from a count", offset));
      end
      ahb_write(12'h020 + 12'(4*w), random32());
    end
    check_illegal_counts("before the stream");

    // Run every counter to one short of the limit, then to it and past it
    phase("saturate: illegal bundles of every wave, taking turns, with legal bundles between");
    for (int w = 0; w < 8; w++) illegal_owed[w] = ILLEGAL_LIMIT - 1;
    owed_stream(saturating, 0, 16384);
    check_illegal_counts("one short of the limit");
    for (int step = 0; step < 2; step++) begin
      for (int w = 0; w < 8; w++) illegal_owed[w] = 1;
      owed_stream(saturating);
      check_illegal_counts((step == 0) ? "at the limit" : "one past the limit");
    end
    phase("saturate: every counter at 0xFFFF");

    // Read the saturated counters while more illegal bundles arrive
    phase("saturate: counters read under more illegal bundles of their waves");
    for (int w = 0; w < 8; w++) illegal_owed[w] = 512;
    fork
      owed_stream(saturating, 0, 256);
      begin
        wait_clk(20);
        while (stream_running) begin
          for (int w = 0; w < 8; w++) expect_illegal(w, ILLEGAL_LIMIT, "under traffic at the limit");
          wait_clk(random_below(40));
        end
      end
    join
    check_illegal_counts("after the stream");
    begin
      int fewest;
      fewest = illegal_pushed[0];
      for (int w = 1; w < 8; w++) if (illegal_pushed[w] < fewest) fewest = illegal_pushed[w];
      phase($sformatf("saturate: at least %0d illegal bundles of every wave", fewest));
    end

    // Clear waves 0 and 1 at the limit and count again
    for (int w = 0; w < 2; w++) begin
      phase($sformatf("saturate: ILLEGAL_%0d cleared at the limit", w));
      ahb_write(12'h020 + 12'(4*w), random32());
      expect_illegal(w, 0, "after a clear at the limit");
      illegal_owed[w] = 5;
    end
    owed_stream(saturating);
    check_illegal_counts("after counting again");

    // Clear waves 2 and 3 in the edge that counts an illegal bundle
    for (int w = 2; w < 4; w++) begin
      phase($sformatf("saturate: ILLEGAL_%0d cleared at the limit in the edge that counts an illegal bundle", w));
      expect_illegal(w, ILLEGAL_LIMIT, "before a clear in its counting edge");
      clear_at_count(w, 0, random_below(2), expected);
      expect_illegal(w, expected, "after a clear in its counting edge at the limit");
      illegal_owed[w] = 3;
      owed_stream(saturating);
      wait_quiet();
      expect_illegal(w, 1 + model.illegal_since(w, clear_end[w]), "counting on from 1");
    end

    // Core reset with waves 4 to 7 at the limit
    phase("saturate: core reset with ILLEGAL_4 to ILLEGAL_7 at the limit");
    for (int w = 4; w < 8; w++) expect_illegal(w, ILLEGAL_LIMIT, "before the core reset");
    core_reset_pulse(25);
    while (!model.core_active()) @(posedge clk);
    repeat (8) @(posedge hclk);
    check_illegal_counts("after the core reset");
    for (int w = 0; w < 8; w++) illegal_owed[w] = 4;
    owed_stream(saturating);
    check_illegal_counts("counting after the core reset");
  endtask

  // Test selection
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stimulus.seed(seed);
    #0;
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, clk_period);
    if (test == "ready") push_bundle(1, stimulus.make_bundle(stimulus.basic_recipe()));
    start_up();
    phase("reset released");
    case (test)
      "workload":     test_workload();
      "random":       test_random();
      "forward":      test_forward();
      "fetch":        test_fetch();
      "illegal":      test_illegal();
      "meet":         test_meet();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "ahb":          test_ahb();
      "ready":        test_ready();
      "saturate":     test_saturate();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    wait_quiet();
    if (model.latency_max != 6 || model.latency_min != 6)
      fail($sformatf("issue latency %0d to %0d cycles, expected 6", model.latency_min, model.latency_max));
    $display("bundles %0d (illegal %0d), operands checked %0d, skipped %0d, hold-offs %0d",
             model.accepted, model.accepted_illegal, model.checked_operands, model.skipped_operands,
             model.holdoffs);
    $display("beats %0d, fills %0d, PV from result register %0d, from store %0d, zero %0d",
             model.beats_written, model.fills_written, model.pv_from_register, model.pv_from_store,
             model.pv_zero);
    $display("AHB transfers %0d, errors %0d, most wait states %0d", ahb_transfers, ahb_errors, ahb_waits_max);
    $display("FIGURE issue_latency_cycles %0d", model.latency_max);
    $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog, scaled to the clock for the saturate run
  initial begin
    string test;
    real period;
    real limit;
    limit = 400000.0;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if ($value$plusargs("test=%s", test) && test == "saturate") limit = 3000000.0 * period;
    #(limit);
    fail("watchdog expired");
  end

endmodule
