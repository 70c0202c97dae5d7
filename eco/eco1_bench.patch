diff --git a/tb/isu_model.sv b/tb/isu_model.sv
index 472cd98..8149c49 100644
--- a/tb/isu_model.sv
+++ b/tb/isu_model.sv
@@ -36,6 +36,9 @@ package isu_model_pkg;
   // Operand check that accepts either of two values
   localparam byte EITHER = 2;
 
+  // ILLEGAL_w holds at its top value
+  localparam int ILLEGAL_LIMIT = 65535;
+
   typedef struct {
     logic         rst_n;
     logic         bundle_valid;
@@ -296,6 +299,44 @@ package isu_model_pkg;
       return frame;
     endfunction
 
+    // Illegal bundles of a wave accepted before a time, or at it when inclusive
+    function int illegal_before(int wave, real time_limit, bit inclusive);
+      int low;
+      int high;
+      low = 0;
+      high = illegal_times[wave].size();
+      while (low < high) begin
+        int middle;
+        middle = (low + high) / 2;
+        if (illegal_times[wave][middle] < time_limit
+            || (inclusive && illegal_times[wave][middle] == time_limit)) low = middle + 1;
+        else high = middle;
+      end
+      return low;
+    endfunction
+
+    function int illegal_between(int wave, real from, real to);
+      if (to < from) return 0;
+      return illegal_before(wave, to, 1) - illegal_before(wave, from, 0);
+    endfunction
+
+    // Value of ILLEGAL_w once every bundle accepted from a time on has been counted
+    function int illegal_since(int wave, real from);
+      int count;
+      count = illegal_times[wave].size() - illegal_before(wave, from, 0);
+      return (count > ILLEGAL_LIMIT) ? ILLEGAL_LIMIT : count;
+    endfunction
+
+    // Range of a read whose window starts at first and ends at last, after a clear that took clear_first to
+    // clear_last. A bundle counts for sure once margin has passed since its acceptance.
+    function void illegal_range(int wave, real clear_first, real clear_last, real first, real last, real margin,
+                                output int low, output int high);
+      low = illegal_between(wave, clear_last, first - margin);
+      high = illegal_between(wave, clear_first - margin, last);
+      if (low > ILLEGAL_LIMIT) low = ILLEGAL_LIMIT;
+      if (high > ILLEGAL_LIMIT) high = ILLEGAL_LIMIT;
+    endfunction
+
     // First edge at or after a cycle that has the given position
     function longint edge_at_position(longint from, int wanted);
       longint target;
@@ -373,6 +414,7 @@ package isu_model_pkg;
 
     // Source values that do not depend on previous results
     function void read_sources(bundle_record record);
+      if (!record.legal) return;
       for (int s = 0; s < 5; s++) begin
         operation_t op;
         op = slot_operation(record.data, s);
@@ -389,8 +431,7 @@ package isu_model_pkg;
               value = 32'd0;
               alternate = 32'd0;
               mode = 1;
-              if (!record.legal) mode = 0;
-              else if (op.opcode == 8'd0) value = 32'd0;
+              if (op.opcode == 8'd0) value = 32'd0;
               else begin
                 case (int'(src.kind))
                   KIND_REGISTER: begin
@@ -460,6 +501,10 @@ package isu_model_pkg;
       expect_opcode = bundle_opcodes(record.data);
       expect_exact = '0;
       expect_either = '0;
+
+      // Skip the operands of an illegal bundle, which are not specified
+      if (!record.legal) return;
+
       for (int l = 0; l < 2; l++)
         for (int s = 0; s < 5; s++) begin
           operation_t op;
diff --git a/tb/isu_slice_tb.sv b/tb/isu_slice_tb.sv
index ff19bd6..f13084a 100644
--- a/tb/isu_slice_tb.sv
+++ b/tb/isu_slice_tb.sv
@@ -871,18 +871,7 @@ module isu_slice_tb;
 
   // Bounds of ILLEGAL_w for a read between start and finish
   task automatic illegal_bounds(int wave, real start, real finish, output int low, output int high);
-    real margin;
-    real times [$];
-    margin = 30.0 * clk_period;
-    low = 0;
-    high = 0;
-    times = model.illegal_times[wave];
-    foreach (times[i]) begin
-      real accepted;
-      accepted = times[i];
-      if (accepted >= clear_end[wave] && accepted + margin <= start) low++;
-      if (accepted + margin >= clear_start[wave] && accepted <= finish) high++;
-    end
+    model.illegal_range(wave, clear_start[wave], clear_end[wave], start, finish, 30.0 * clk_period, low, high);
   endtask
 
   function automatic bit in_list(logic [31:0] value, logic [127:0] list [$], int lane);
@@ -2398,6 +2387,239 @@ module isu_slice_tb;
     wait_quiet();
   endtask
 
+  // Counter saturation
+  //
+  // Edges from the first clk edge after the first data-phase cycle of an ILLEGAL_w write to the edge at which
+  // the counter clears, and from an acceptance to the edge at which an illegal bundle is counted. They follow
+  // the depth of the register crossing and are not given by the interface, so the saturate run checks them
+  // against the counter before it relies on them.
+  localparam int CLEAR_EDGES = 4;
+  localparam int COUNT_EDGES = 2;
+
+  logic [447:0] illegal_pool [32];
+  int illegal_owed [8];
+  int illegal_pushed [8];
+  int stream_previous = -1;
+  int stream_turn = 0;
+  bit stream_running = 0;
+
+  // Index of the first clk edge after a time, as the model counts edges
+  function automatic longint clk_edge_after(real moment);
+    return longint'($floor((moment - clk_period / 2.0) / clk_period)) + 2;
+  endfunction
+
+  task automatic fill_illegal_pool();
+    for (int i = 0; i < 32; i++) begin
+      illegal_pool[i] = stimulus.make_illegal(stimulus.make_bundle(stimulus.basic_recipe()), i % 4);
+      if (illegal_reasons(illegal_pool[i]) == 0) fail("bench built a legal bundle for the illegal pool");
+    end
+  endtask
+
+  task automatic expect_illegal(int wave, int expected, string when);
+    logic [31:0] value;
+    ahb_read(12'h020 + 12'(4*wave), value);
+    if (value !== 32'(expected))
+      fail($sformatf("ILLEGAL_%0d read %0d %s, expected %0d", wave, value, when, expected));
+  endtask
+
+  // Compare every counter with the model once the traffic has drained
+  task automatic check_illegal_counts(string when);
+    wait_quiet();
+    for (int w = 0; w < 8; w++) expect_illegal(w, model.illegal_since(w, clear_end[w]), when);
+  endtask
+
+  // Push bundles until every wave has had the illegal bundles it is owed. The owed waves take turns, and every
+  // eighth frame, or a frame that no owed wave may take, goes to another wave with a legal or illegal bundle.
+  task automatic owed_stream(bit [7:0] saturating, int report_wave = -1, int report_every = 0);
+    longint frames;
+    frames = 0;
+    stream_running = 1;
+    forever begin
+      int wave;
+      logic [447:0] data;
+      bit owed;
+      owed = 0;
+      for (int w = 0; w < 8; w++) if (illegal_owed[w] > 0) owed = 1;
+      if (!owed) break;
+
+      // Pick the next owed wave in turn
+      wave = -1;
+      if (frames % 8 != 7)
+        for (int k = 1; k <= 8 && wave < 0; k++) begin
+          int candidate;
+          candidate = (stream_turn + k) % 8;
+          if (illegal_owed[candidate] > 0 && candidate != stream_previous) wave = candidate;
+        end
+
+      if (wave >= 0) begin
+        stream_turn = wave;
+        data = illegal_pool[random_below(32)];
+        illegal_owed[wave]--;
+        illegal_pushed[wave]++;
+      end else begin
+        do wave = random_below(8); while (wave == stream_previous);
+        if (!saturating[wave] && random_below(3) == 0) data = illegal_pool[random_below(32)];
+        else data = stimulus.make_bundle(stimulus.basic_recipe());
+      end
+      wait_bundles_below(2);
+      push_bundle(wave, data);
+      stream_previous = wave;
+      frames++;
+
+      // Report and check every counter at each step of the reported wave
+      if (wave == report_wave && report_every > 0 && illegal_pushed[wave] % report_every == 0) begin
+        check_illegal_counts($sformatf("at %0d illegal bundles of wave %0d", illegal_pushed[wave], wave));
+        phase($sformatf("saturate: %0d illegal bundles of wave %0d, every counter as the model counts",
+                        illegal_pushed[wave], wave));
+      end
+    end
+    stream_running = 0;
+  endtask
+
+  // Plan a clear of ILLEGAL_w at offset edges from the edge that counts an illegal bundle of the wave, present
+  // that bundle and return the count that follows. A negative offset puts the clear first. With late_half set,
+  // the first data-phase cycle of the write ends in the second half of a clk period.
+  task automatic clear_at_count(int wave, int offset, bit late_half, output int expected);
+    real edge_time;
+    real data_time_planned;
+    longint data_edge;
+    longint accept_edge;
+    bit found;
+    int id;
+    string half;
+    ahb_result_t result;
+    if (!west_idle() || address_active || data_active || ahb_queue.size() != 0)
+      fail("bench planned a counter clear with traffic in progress");
+
+    // Find an hclk edge from which the write lands where planned
+    found = 0;
+    for (int guard = 0; guard < 64 && !found; guard++) begin
+      real since;
+      @(posedge hclk);
+      edge_time = $realtime;
+      #0.01;
+      if (model.cycle != clk_edge_after($realtime) - 1) fail("bench lost count of the clk edges");
+      data_time_planned = edge_time + 3.0 * hclk_period;
+      data_edge = clk_edge_after(data_time_planned);
+      accept_edge = data_edge + CLEAR_EDGES - COUNT_EDGES - offset;
+      since = data_time_planned - (clk_period / 2.0 + real'(data_edge - 2) * clk_period);
+      found = accept_edge >= model.cycle + 5 && model.edge_at_position(accept_edge, 0) == accept_edge
+              && ((since > clk_period / 2.0) == late_half || guard >= 32);
+    end
+    if (!found) fail("no hclk edge fits the planned counter clear");
+
+    // The write goes out at the next hclk edge, and its address phase is taken at the one after
+    push_bundle(wave, illegal_pool[random_below(32)], 0, accept_edge - 3);
+    illegal_pushed[wave]++;
+    id = issue_ahb(plain_request(1, 12'h020 + 12'(4*wave), random32()));
+    ahb_wait(id, result);
+    if (result.error || result.start < edge_time + 2.0 * hclk_period - 0.001
+        || result.start > edge_time + 2.0 * hclk_period + 0.001)
+      fail($sformatf("ILLEGAL_%0d clear did not start at the planned hclk edge", wave));
+    wait_quiet();
+    expect_accept(0, accept_edge, wave, "counter clear");
+    half = late_half ? "second" : "first";
+    phase($sformatf("saturate: ILLEGAL_%0d clear planned for edge %0d, count at edge %0d, %s half of a clk period",
+                    wave, data_edge + CLEAR_EDGES, accept_edge + COUNT_EDGES, half));
+    expected = (offset <= 0) ? 1 : 0;
+  endtask
+
+  task automatic test_saturate();
+    bit [7:0] saturating;
+    int expected;
+    saturating = '1;
+    phase("saturate: every wave to saturate, loading registers");
+    fill_illegal_pool();
+    load_lines(0, 16);
+    for (int w = 0; w < 8; w++) load_registers(w, 0, 8);
+    wait_quiet();
+
+    // Check the edges of a clear against a count on every wave, starting from a count of two so that a lost
+    // clear shows
+    for (int w = 0; w < 8; w++) begin
+      phase($sformatf("saturate: ILLEGAL_%0d cleared one edge before, at and one edge after a count", w));
+      for (int trial = 0; trial < 6; trial++) begin
+        int offset;
+        offset = trial % 3 - 1;
+        push_bundle(w, illegal_pool[random_below(32)]);
+        push_bundle((w + 1) % 8, stimulus.make_bundle(stimulus.basic_recipe()));
+        push_bundle(w, illegal_pool[random_below(32)]);
+        illegal_pushed[w] += 2;
+        wait_quiet();
+        clear_at_count(w, offset, trial / 3, expected);
+        expect_illegal(w, expected, $sformatf("after a clear %0d edges from a count", offset));
+      end
+      ahb_write(12'h020 + 12'(4*w), random32());
+    end
+    check_illegal_counts("before the stream");
+
+    // Run every counter to one short of the limit, then to it and past it
+    phase("saturate: illegal bundles of every wave, taking turns, with legal bundles between");
+    for (int w = 0; w < 8; w++) illegal_owed[w] = ILLEGAL_LIMIT - 1;
+    owed_stream(saturating, 0, 16384);
+    check_illegal_counts("one short of the limit");
+    for (int step = 0; step < 2; step++) begin
+      for (int w = 0; w < 8; w++) illegal_owed[w] = 1;
+      owed_stream(saturating);
+      check_illegal_counts((step == 0) ? "at the limit" : "one past the limit");
+    end
+    phase("saturate: every counter at 0xFFFF");
+
+    // Read the saturated counters while more illegal bundles arrive
+    phase("saturate: counters read under more illegal bundles of their waves");
+    for (int w = 0; w < 8; w++) illegal_owed[w] = 512;
+    fork
+      owed_stream(saturating, 0, 256);
+      begin
+        wait_clk(20);
+        while (stream_running) begin
+          for (int w = 0; w < 8; w++) expect_illegal(w, ILLEGAL_LIMIT, "under traffic at the limit");
+          wait_clk(random_below(40));
+        end
+      end
+    join
+    check_illegal_counts("after the stream");
+    begin
+      int fewest;
+      fewest = illegal_pushed[0];
+      for (int w = 1; w < 8; w++) if (illegal_pushed[w] < fewest) fewest = illegal_pushed[w];
+      phase($sformatf("saturate: at least %0d illegal bundles of every wave", fewest));
+    end
+
+    // Clear waves 0 and 1 at the limit and count again
+    for (int w = 0; w < 2; w++) begin
+      phase($sformatf("saturate: ILLEGAL_%0d cleared at the limit", w));
+      ahb_write(12'h020 + 12'(4*w), random32());
+      expect_illegal(w, 0, "after a clear at the limit");
+      illegal_owed[w] = 5;
+    end
+    owed_stream(saturating);
+    check_illegal_counts("after counting again");
+
+    // Clear waves 2 and 3 in the edge that counts an illegal bundle
+    for (int w = 2; w < 4; w++) begin
+      phase($sformatf("saturate: ILLEGAL_%0d cleared at the limit in the edge that counts an illegal bundle", w));
+      expect_illegal(w, ILLEGAL_LIMIT, "before a clear in its counting edge");
+      clear_at_count(w, 0, random_below(2), expected);
+      expect_illegal(w, expected, "after a clear in its counting edge at the limit");
+      illegal_owed[w] = 3;
+      owed_stream(saturating);
+      wait_quiet();
+      expect_illegal(w, 1 + model.illegal_since(w, clear_end[w]), "counting on from 1");
+    end
+
+    // Core reset with waves 4 to 7 at the limit
+    phase("saturate: core reset with ILLEGAL_4 to ILLEGAL_7 at the limit");
+    for (int w = 4; w < 8; w++) expect_illegal(w, ILLEGAL_LIMIT, "before the core reset");
+    core_reset_pulse(25);
+    while (!model.core_active()) @(posedge clk);
+    repeat (8) @(posedge hclk);
+    check_illegal_counts("after the core reset");
+    for (int w = 0; w < 8; w++) illegal_owed[w] = 4;
+    owed_stream(saturating);
+    check_illegal_counts("counting after the core reset");
+  endtask
+
   // Test selection
   initial begin
     string test;
@@ -2421,6 +2643,7 @@ module isu_slice_tb;
       "fabric_reset": test_fabric_reset();
       "ahb":          test_ahb();
       "ready":        test_ready();
+      "saturate":     test_saturate();
       default:        fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
@@ -2442,9 +2665,15 @@ module isu_slice_tb;
     $finish;
   endtask
 
-  // Watchdog
+  // Watchdog, scaled to the clock for the saturate run
   initial begin
-    #(400000.0);
+    string test;
+    real period;
+    real limit;
+    limit = 400000.0;
+    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
+    if ($value$plusargs("test=%s", test) && test == "saturate") limit = 3000000.0 * period;
+    #(limit);
     fail("watchdog expired");
   end
 
