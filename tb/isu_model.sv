// Issue slice reference model

`timescale 1ns/1ps

package isu_model_pkg;

  typedef struct packed {
    logic       absolute;
    logic       negate;
    logic [1:0] component;
    logic [2:0] kind;
    logic [7:0] index;
  } source_t;

  typedef struct packed {
    logic [7:0]    opcode;
    logic          write;
    logic [1:0]    dest_component;
    logic [4:0]    dest_register;
    logic [2:0]    swizzle;
    source_t [2:0] source;
  } operation_t;

  localparam int KIND_REGISTER = 0;
  localparam int KIND_CONSTANT = 1;
  localparam int KIND_LITERAL  = 2;
  localparam int KIND_PV       = 3;
  localparam int KIND_PS       = 4;
  localparam int KIND_INLINE   = 5;

  localparam int ILLEGAL_CONFLICT  = 1;
  localparam int ILLEGAL_CONSTANTS = 2;
  localparam int ILLEGAL_WRITES    = 4;
  localparam int ILLEGAL_SWIZZLE   = 8;

  // Outcome that the interface leaves open
  localparam byte EITHER = 2;

  // ILLEGAL_w holds at its top value
  localparam int ILLEGAL_LIMIT = 65535;

  typedef struct {
    logic         rst_n;
    logic         bundle_valid;
    logic [2:0]   bundle_wave;
    logic [447:0] bundle_data;
    logic         bundle_ready;
    logic         const_valid;
    logic [7:0]   const_addr;
    logic [127:0] const_data;
    logic         const_ready;
    logic         fetch_valid;
    logic [2:0]   fetch_wave;
    logic [4:0]   fetch_reg;
    logic         fetch_half;
    logic         fetch_qpair;
    logic [255:0] fetch_data;
    logic         fetch_ready;
    logic         alu_valid;
    logic [2:0]   alu_wave;
    logic [1:0]   alu_quarter;
    logic         alu_illegal;
    logic [959:0] alu_operand;
    logic [79:0]  alu_opcode;
    logic [319:0] res_data;
  } observed_t;

  // Field access

  function automatic operation_t slot_operation(logic [447:0] bundle, int slot);
    return bundle[64*slot +: 64];
  endfunction

  function automatic logic [31:0] bundle_literal(logic [447:0] bundle, int component);
    return bundle[320 + 32*component +: 32];
  endfunction

  function automatic int read_cycle(logic [2:0] swizzle, int source);
    case (swizzle)
      3'd0: return source;
      3'd1: return (source == 0) ? 0 : (source == 1) ? 2 : 1;
      3'd2: return (source == 0) ? 1 : (source == 1) ? 0 : 2;
      3'd3: return (source == 0) ? 1 : (source == 1) ? 2 : 0;
      3'd4: return (source == 0) ? 2 : (source == 1) ? 0 : 1;
      3'd5: return (source == 0) ? 2 : (source == 1) ? 1 : 0;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] inline_constant(logic [1:0] index);
    case (index)
      2'd0: return 32'h0000_0000;
      2'd1: return 32'h3F80_0000;
      2'd2: return 32'h3F00_0000;
      default: return 32'h0000_0001;
    endcase
  endfunction

  function automatic logic [31:0] modify(logic [31:0] value, source_t source);
    if (source.absolute) value[31] = 1'b0;
    if (source.negate) value[31] = ~value[31];
    return value;
  endfunction

  // Legality of the non-empty slots
  function automatic int illegal_reasons(logic [447:0] bundle);
    int reasons = 0;
    int claimed [4][3];
    logic [7:0] lines [$];
    bit [3:0] written = 4'b0;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 3; r++)
        claimed[c][r] = -1;
    for (int s = 0; s < 5; s++) begin
      operation_t op;
      op = slot_operation(bundle, s);
      if (op.opcode == 8'd0) continue;
      if (op.swizzle > 3'd5) reasons |= ILLEGAL_SWIZZLE;
      if (op.write) begin
        if (written[op.dest_component]) reasons |= ILLEGAL_WRITES;
        written[op.dest_component] = 1'b1;
      end
      for (int k = 0; k < 3; k++) begin
        source_t src;
        src = op.source[k];
        if (src.kind == 3'(KIND_REGISTER) && op.swizzle <= 3'd5) begin
          int cycle;
          int register;
          cycle = read_cycle(op.swizzle, k);
          register = int'(src.index[4:0]);
          if (claimed[src.component][cycle] < 0) claimed[src.component][cycle] = register;
          else if (claimed[src.component][cycle] != register) reasons |= ILLEGAL_CONFLICT;
        end
        if (src.kind == 3'(KIND_CONSTANT)) begin
          bit seen = 0;
          foreach (lines[i]) if (lines[i] == src.index) seen = 1;
          if (!seen) lines.push_back(src.index);
        end
      end
    end
    if (lines.size() > 3) reasons |= ILLEGAL_CONSTANTS;
    return reasons;
  endfunction

  function automatic logic [79:0] bundle_opcodes(logic [447:0] bundle);
    logic [79:0] opcodes;
    for (int l = 0; l < 2; l++)
      for (int s = 0; s < 5; s++)
        opcodes[8*(5*l + s) +: 8] = bundle[64*s + 56 +: 8];
    return opcodes;
  endfunction

  // ALU stand-in of the testbenches
  function automatic logic [319:0] alu_result(logic [959:0] operand, logic [79:0] opcode);
    logic [319:0] result;
    for (int j = 0; j < 10; j++) begin
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] op;
      a = operand[32*(3*j) +: 32];
      b = operand[32*(3*j + 1) +: 32];
      c = operand[32*(3*j + 2) +: 32];
      op = {24'd0, opcode[8*j +: 8]};
      result[32*j +: 32] = (a ^ {b[24:0], b[31:25]}) + (c * 32'h9E37_79B1) + (op * 32'h0100_0193);
    end
    return result;
  endfunction

  // Bank word that a slot with literal sources alone writes, the same for every quarter
  function automatic logic [127:0] literal_result(logic [447:0] bundle, int slot);
    operation_t op;
    logic [959:0] operand;
    logic [319:0] result;
    op = slot_operation(bundle, slot);
    operand = '0;
    for (int l = 0; l < 2; l++)
      for (int k = 0; k < 3; k++)
        operand[32*(15*l + 3*slot + k) +: 32] = modify(bundle_literal(bundle, int'(op.source[k].component)),
                                                       op.source[k]);
    result = alu_result(operand, bundle_opcodes(bundle));
    return {2{result[32*(5 + slot) +: 32], result[32*slot +: 32]}};
  endfunction

  // Accepted bundle and its values along the pipeline
  class bundle_record;
    longint id;
    longint accept;
    int wave;
    logic [447:0] data;
    bit legal;
    logic [7:0] base;
    longint previous_legal;
    longint previous_accept;
    logic [31:0] value [15][4][2];
    bit known [15][4][2];
    logic [319:0] result [4];
    bit result_known [4];
  endclass

  typedef struct {
    logic [2:0]   wave;
    logic [4:0]   register;
    logic         half;
    logic         qpair;
    logic [255:0] data;
    longint       arrival;
  } beat_t;

  typedef struct {
    longint cycle;
    int     wave;
    bit     legal;
  } acceptance_t;

  class isu_model;

    // Clock and frame
    longint cycle = 0;
    bit sync_first = 0;
    bit sync_second = 0;
    bit in_reset = 1;
    int frame = 0;
    bit checking = 0;
    int reset_edges = 0;
    longint core_start = -1;

    // Storage
    logic [127:0] bank [8][256];
    bit bank_known [8][256];
    logic [127:0] line [256];
    bit line_known [256];
    logic [7:0] base [8];

    // Fill buffer and fetch queue
    bit fill_full = 0;
    logic [7:0] fill_addr;
    logic [127:0] fill_data;
    longint fill_edge;
    beat_t queue [$];

    // Bundles and previous results
    bundle_record flight [$];
    longint next_id = 0;
    longint last_accept_edge = -100;
    int last_accept_wave = -1;
    longint last_legal [8];
    longint last_legal_accept [8];
    logic [319:0] result_register;
    bit result_register_known = 0;
    longint result_holder = -1;
    bit store_valid [2];
    int store_wave [2];
    longint store_taken [2];
    logic [319:0] store_data [2][4];
    bit store_known [2][4];

    // Ready registers of the core, which the ports show while the synchronized reset is high
    bit bundle_ready_q = 0;
    bit fetch_room = 1;
    bit fill_room = 1;

    // Expected east outputs after the last edge
    bit expect_valid = 0;
    bit expect_illegal = 0;
    logic [2:0] expect_wave;
    logic [1:0] expect_quarter;
    logic [79:0] expect_opcode;
    logic [959:0] expect_operand;
    bit [29:0] expect_exact;
    bit hold_loose = 1;
    bundle_record expect_record;

    // Previous sample of the east outputs
    logic [2:0] last_wave;
    logic [1:0] last_quarter;
    logic [79:0] last_opcode;
    logic [959:0] last_operand;

    // Statistics
    int latency_max = -1;
    int latency_min = 1000;
    longint operands = 0;
    longint first_issue = -1;
    longint last_issue = -1;
    longint accepted = 0;
    longint accepted_illegal = 0;
    longint holdoffs = 0;
    longint beats_written = 0;
    longint fills_written = 0;
    longint checked_operands = 0;
    longint skipped_operands = 0;
    longint pv_from_register = 0;
    longint pv_from_store = 0;
    longint pv_zero = 0;
    real illegal_times [8][$];
    real now = 0.0;
    acceptance_t accept_log [$];

    // Debug read watch
    int watch_bank = -1;
    int watch_word = -1;
    logic [127:0] watch_values [$];
    bit watch_unknown = 0;

    function new();
      for (int w = 0; w < 8; w++) begin
        base[w] = 8'(32 * w);
        last_legal[w] = -1;
      end
      for (int b = 0; b < 8; b++)
        for (int a = 0; a < 256; a++)
          bank_known[b][a] = 0;
      for (int a = 0; a < 256; a++) line_known[a] = 0;
      store_valid[0] = 0;
      store_valid[1] = 0;
    endfunction

    function int position();
      return frame;
    endfunction

    // Illegal bundles of a wave accepted before a time, or at it when inclusive
    function int illegal_before(int wave, real time_limit, bit inclusive);
      int low;
      int high;
      low = 0;
      high = illegal_times[wave].size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (illegal_times[wave][middle] < time_limit
            || (inclusive && illegal_times[wave][middle] == time_limit)) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    function int illegal_between(int wave, real from, real to);
      if (to < from) return 0;
      return illegal_before(wave, to, 1) - illegal_before(wave, from, 0);
    endfunction

    // Value of ILLEGAL_w once every bundle accepted from a time on has been counted
    function int illegal_since(int wave, real from);
      int count;
      count = illegal_times[wave].size() - illegal_before(wave, from, 0);
      return (count > ILLEGAL_LIMIT) ? ILLEGAL_LIMIT : count;
    endfunction

    // Range of a read whose window starts at first and ends at last, after a clear that took clear_first to
    // clear_last. A bundle counts for sure once margin has passed since its acceptance.
    function void illegal_range(int wave, real clear_first, real clear_last, real first, real last, real margin,
                                output int low, output int high);
      low = illegal_between(wave, clear_last, first - margin);
      high = illegal_between(wave, clear_first - margin, last);
      if (low > ILLEGAL_LIMIT) low = ILLEGAL_LIMIT;
      if (high > ILLEGAL_LIMIT) high = ILLEGAL_LIMIT;
    endfunction

    // First edge at or after a cycle that has the given position
    function longint edge_at_position(longint from, int wanted);
      longint target;
      target = (from > cycle) ? from : cycle;
      while (int'((longint'(frame) + target - cycle) % 4) != wanted) target++;
      return target;
    endfunction

    function bit core_active();
      return sync_second;
    endfunction

    // From the reset edge until the core leaves reset
    function bit core_in_reset();
      return in_reset;
    endfunction

    function int flight_count(int wave);
      int count = 0;
      foreach (flight[i]) if (wave < 0 || flight[i].wave == wave) count++;
      return count;
    endfunction

    function int queued_beats(int wave);
      int count = 0;
      foreach (queue[i]) if (wave < 0 || int'(queue[i].wave) == wave) count++;
      return count;
    endfunction

    function bit quiet();
      return flight.size() == 0 && queue.size() == 0 && !fill_full;
    endfunction

    // Debug read candidates
    function logic [127:0] debug_word(int bank_index, int word, output bit known);
      if (bank_index < 8) begin
        known = bank_known[bank_index][word];
        return bank[bank_index][word];
      end
      if (bank_index < 10) begin
        known = line_known[word];
        return (bank_index == 8) ? {64'd0, line[word][63:0]} : {64'd0, line[word][127:64]};
      end
      known = 1;
      return 128'd0;
    endfunction

    function void watch(int bank_index, int word);
      bit known;
      logic [127:0] value;
      watch_bank = bank_index;
      watch_word = word;
      watch_values.delete();
      value = debug_word(bank_index, word, known);
      watch_values.push_back(value);
      watch_unknown = !known;
    endfunction

    function void unwatch();
      watch_bank = -1;
    endfunction

    function void note_bank_write(int bank_index, int word, logic [127:0] value, bit known);
      bank[bank_index][word] = value;
      bank_known[bank_index][word] = known;
      if (watch_bank == bank_index && watch_word == word) begin
        watch_values.push_back(value);
        if (!known) watch_unknown = 1;
      end
    endfunction

    function void note_line_write(int word, logic [127:0] value, bit known);
      line[word] = value;
      line_known[word] = known;
      if ((watch_bank == 8 || watch_bank == 9) && watch_word == word) begin
        watch_values.push_back((watch_bank == 8) ? {64'd0, value[63:0]} : {64'd0, value[127:64]});
        if (!known) watch_unknown = 1;
      end
    endfunction

    // Source values that do not depend on previous results
    function void read_sources(bundle_record record);
      if (!record.legal) return;
      for (int s = 0; s < 5; s++) begin
        operation_t op;
        op = slot_operation(record.data, s);
        for (int k = 0; k < 3; k++) begin
          source_t src;
          int index;
          src = op.source[k];
          index = 3*s + k;
          for (int q = 0; q < 4; q++)
            for (int l = 0; l < 2; l++) begin
              logic [31:0] value;
              bit known;
              value = 32'd0;
              known = 1;
              if (op.opcode == 8'd0) value = 32'd0;
              else begin
                case (int'(src.kind))
                  KIND_REGISTER: begin
                    int bank_index;
                    int word;
                    bank_index = 4*(q/2) + int'(src.component);
                    word = (int'(record.base) + int'(src.index[4:0])) % 256;
                    value = bank[bank_index][word][64*(q%2) + 32*l +: 32];
                    known = bank_known[bank_index][word];
                  end
                  KIND_CONSTANT: begin
                    value = line[src.index][32*src.component +: 32];
                    known = line_known[src.index];
                  end
                  KIND_LITERAL: value = bundle_literal(record.data, int'(src.component));
                  KIND_PV, KIND_PS: value = 32'd0;
                  KIND_INLINE: value = inline_constant(src.index[1:0]);
                  default: value = 32'd0;
                endcase
                value = modify(value, src);
              end
              record.value[index][q][l] = value;
              record.known[index][q][l] = known;
            end
        end
      end
    endfunction

    // Quarter q of a bundle at its E6+q
    function void issue(bundle_record record, int q);
      logic [319:0] previous;
      bit previous_known;
      bit found;
      previous = 320'd0;
      previous_known = 1;
      found = 0;
      if (record.previous_legal >= 0 && record.previous_accept == record.accept - 8) begin
        previous = result_register;
        previous_known = result_register_known;
        found = 1;
        if (q == 0) pv_from_register++;
      end else begin
        for (int e = 0; e < 2; e++)
          if (!found && store_valid[e] && store_wave[e] == record.wave) begin
            previous = store_data[e][q];
            previous_known = store_known[e][q];
            found = 1;
            if (q == 0) pv_from_store++;
          end
      end
      if (!found && q == 0) pv_zero++;

      expect_valid = 1;
      expect_record = record;
      expect_illegal = !record.legal;
      expect_wave = 3'(record.wave);
      expect_quarter = 2'(q);
      expect_opcode = bundle_opcodes(record.data);
      expect_exact = '0;

      // Skip the operands of an illegal bundle, which are not specified
      if (!record.legal) return;

      for (int l = 0; l < 2; l++)
        for (int s = 0; s < 5; s++) begin
          operation_t op;
          op = slot_operation(record.data, s);
          for (int k = 0; k < 3; k++) begin
            source_t src;
            int index;
            int operand;
            logic [31:0] value;
            bit known;
            src = op.source[k];
            index = 3*s + k;
            operand = 15*l + index;
            value = record.value[index][q][l];
            known = record.known[index][q][l];
            if (record.legal && op.opcode != 8'd0
                && (src.kind == 3'(KIND_PV) || src.kind == 3'(KIND_PS))) begin
              int slot;
              slot = (src.kind == 3'(KIND_PV)) ? int'(src.component) : 4;
              value = modify(previous[32*(5*l + slot) +: 32], src);
              known = previous_known;
            end
            expect_operand[32*operand +: 32] = value;
            expect_exact[operand] = known;
          end
        end
    endfunction

    function int take_entry(int wave);
      for (int e = 0; e < 2; e++)
        if (store_valid[e] && store_wave[e] == wave) return e;
      for (int e = 0; e < 2; e++)
        if (!store_valid[e]) return e;
      return (store_taken[0] <= store_taken[1]) ? 0 : 1;
    endfunction

    // Bank words of one slot's write
    function void write_slot(bundle_record record, int slot);
      operation_t op;
      int word;
      op = slot_operation(record.data, slot);
      word = (int'(record.base) + int'(op.dest_register)) % 256;
      for (int pair = 0; pair < 2; pair++) begin
        logic [127:0] value;
        bit known;
        known = record.result_known[2*pair] && record.result_known[2*pair + 1];
        for (int half = 0; half < 2; half++)
          for (int l = 0; l < 2; l++)
            value[64*half + 32*l +: 32] = record.result[2*pair + half][32*(5*l + slot) +: 32];
        note_bank_write(4*pair + int'(op.dest_component), word, value, known);
      end
    endfunction

    function bit [3:0] written_components(bundle_record record);
      bit [3:0] components = 4'b0;
      if (!record.legal) return components;
      for (int s = 0; s < 5; s++) begin
        operation_t op;
        op = slot_operation(record.data, s);
        if (op.opcode != 8'd0 && op.write) components[op.dest_component] = 1'b1;
      end
      return components;
    endfunction

    // Bundle, fetch and fill writes of a position-1 edge
    function void position_one_writes();
      bit [3:0] busy;
      busy = 4'b0;
      foreach (flight[i])
        if (flight[i].accept + 17 == cycle) begin
          busy |= written_components(flight[i]);
          if (flight[i].legal)
            for (int s = 0; s < 5; s++) begin
              operation_t op;
              op = slot_operation(flight[i].data, s);
              if (op.opcode != 8'd0 && op.write) write_slot(flight[i], s);
            end
        end
      if (queue.size() > 0 && queue[0].arrival < cycle
          && busy[2*queue[0].half] == 1'b0 && busy[2*queue[0].half + 1] == 1'b0) begin
        int word;
        word = (int'(base[queue[0].wave]) + int'(queue[0].register)) % 256;
        for (int c = 0; c < 2; c++) begin
          int bank_index;
          bank_index = 4*int'(queue[0].qpair) + 2*int'(queue[0].half) + c;
          note_bank_write(bank_index, word, queue[0].data[128*c +: 128], !$isunknown(queue[0].data[128*c +: 128]));
        end
        beats_written++;
        void'(queue.pop_front());
      end
      if (fill_full && fill_edge < cycle) begin
        note_line_write(int'(fill_addr), fill_data, !$isunknown(fill_data));
        fill_full = 0;
        fills_written++;
      end
    endfunction

    function void core_reset();
      flight.delete();
      queue.delete();
      fill_full = 0;
      for (int w = 0; w < 8; w++) begin
        base[w] = 8'(32 * w);
        last_legal[w] = -1;
      end
      store_valid[0] = 0;
      store_valid[1] = 0;
      result_holder = -1;
      last_accept_edge = -100;
      last_accept_wave = -1;
      bundle_ready_q = 0;
      fetch_room = 1;
      fill_room = 1;
      frame = 0;
    endfunction

    // One rising edge of clk, with the values sampled just before it.
    // The core sees rst_n through two flops, so it runs on at the first two edges that sample rst_n low and
    // takes the reset at the third.
    function void step(observed_t o);
      bit core_rst_n;
      cycle++;
      core_rst_n = sync_second;
      sync_second = sync_first;
      sync_first = (o.rst_n === 1'b1);
      if (core_rst_n) run(o);
      else reset_edge();
    endfunction

    // Edge at which the core is held in reset
    function void reset_edge();
      // Let the writes due at the reset edge land
      if (!in_reset) begin
        frame = (frame + 1) % 4;
        if (frame == 1) position_one_writes();
      end

      core_reset();
      reset_edges++;
      // Give the reset flops a few edges to act after power-up
      if (reset_edges >= 4) checking = 1;
      expect_valid = 0;
      expect_illegal = 0;

      // The operand register can still load a quarter of a dropped bundle at the reset edge
      hold_loose = !in_reset || reset_edges < 6;

      in_reset = !sync_second;
      if (sync_second) core_start = cycle;
    endfunction

    // Edge at which the core runs
    function void run(observed_t o);
      int position_now;
      bit ready_next;
      bit taking_beat;

      hold_loose = 0;
      frame = (frame + 1) % 4;
      position_now = frame;

      // Decode and reads
      foreach (flight[i]) begin
        if (cycle == flight[i].accept + 1) flight[i].base = base[flight[i].wave];
        if (cycle == flight[i].accept + 2) read_sources(flight[i]);
      end

      // Issue
      expect_valid = 0;
      expect_illegal = 0;
      foreach (flight[i]) begin
        longint q;
        q = cycle - flight[i].accept - 6;
        if (q >= 0 && q < 4) issue(flight[i], int'(q));
      end

      // Result register and previous-result store
      foreach (flight[i]) begin
        longint q;
        q = cycle - flight[i].accept - 13;
        if (q >= 0 && q < 4) begin
          result_register = o.res_data;
          result_register_known = !$isunknown(o.res_data);
          result_holder = flight[i].id;
          flight[i].result[q] = o.res_data;
          flight[i].result_known[q] = result_register_known;
        end
      end
      foreach (flight[i]) begin
        longint q;
        q = cycle - flight[i].accept - 14;
        if (flight[i].legal && q >= 0 && q < 4) begin
          int entry;
          if (q == 0) begin
            entry = take_entry(flight[i].wave);
            store_valid[entry] = 1;
            store_wave[entry] = flight[i].wave;
            store_taken[entry] = cycle;
          end else begin
            entry = (store_valid[0] && store_wave[0] == flight[i].wave) ? 0 : 1;
          end
          store_data[entry][q] = flight[i].result[q];
          store_known[entry][q] = flight[i].result_known[q];
        end
      end

      // Position-1 writes
      if (position_now == 1) position_one_writes();

      // Retire written bundles
      while (flight.size() > 0 && flight[0].accept + 17 <= cycle) void'(flight.pop_front());

      // Intake decision at position 3
      // A beat taken at this edge holds a bundle of its wave as a queued one does. One taken at the last
      // position-1 edge was not in the queue at that edge.
      taking_beat = (o.fetch_valid === 1'b1) && (o.fetch_ready === 1'b1);
      ready_next = 0;
      if (position_now == 3 && o.bundle_valid === 1'b1) begin
        bit spacing;
        bit blocked;
        bit hold;
        spacing = !(last_accept_edge == cycle - 3 && last_accept_wave == int'(o.bundle_wave));
        blocked = taking_beat && o.fetch_wave == o.bundle_wave;
        foreach (queue[i]) if (queue[i].wave == o.bundle_wave) blocked = 1;
        hold = (queue.size() == 4) || (queue.size() > 0 && queue[0].arrival < cycle - 2);
        if (spacing && !blocked && !hold) ready_next = 1;
        if (hold) holdoffs++;
      end

      // Fetch and fill intake on the readies seen at the ports
      if (taking_beat) begin
        beat_t beat;
        beat.wave = o.fetch_wave;
        beat.register = o.fetch_reg;
        beat.half = o.fetch_half;
        beat.qpair = o.fetch_qpair;
        beat.data = o.fetch_data;
        beat.arrival = cycle;
        queue.push_back(beat);
      end
      if (o.const_valid === 1'b1 && o.const_ready === 1'b1) begin
        fill_full = 1;
        fill_addr = o.const_addr;
        fill_data = o.const_data;
        fill_edge = cycle;
      end

      // Bundle intake
      if (position_now == 0 && o.bundle_valid === 1'b1 && o.bundle_ready === 1'b1) begin
        bundle_record record;
        record = new();
        record.id = next_id++;
        record.accept = cycle;
        record.wave = int'(o.bundle_wave);
        record.data = o.bundle_data;
        record.legal = (illegal_reasons(o.bundle_data) == 0);
        record.previous_legal = last_legal[record.wave];
        record.previous_accept = last_legal_accept[record.wave];
        if (record.legal) begin
          last_legal[record.wave] = record.id;
          last_legal_accept[record.wave] = cycle;
        end else illegal_times[record.wave].push_back(now);
        flight.push_back(record);
        last_accept_edge = cycle;
        last_accept_wave = record.wave;
        begin
          acceptance_t entry;
          entry.cycle = cycle;
          entry.wave = record.wave;
          entry.legal = record.legal;
          accept_log.push_back(entry);
        end
        accepted++;
        if (!record.legal) accepted_illegal++;
      end

      // Ready registers
      bundle_ready_q = ready_next;
      fetch_room = (queue.size() < 4);
      fill_room = !fill_full;
    endfunction

    // Outputs sampled just before an edge, against the last prediction
    function string check(observed_t o);
      string message;
      bit expect_bundle_ready;
      bit expect_fetch_ready;
      bit expect_const_ready;
      message = "";
      if (!checking) return message;

      // Check each ready against its register, which the port shows until the second edge with rst_n low
      // and again from the edge at which the core leaves reset
      expect_bundle_ready = bundle_ready_q && sync_second;
      expect_fetch_ready = fetch_room && sync_second;
      expect_const_ready = fill_room && sync_second;
      if (o.bundle_ready !== expect_bundle_ready)
        message = {message, $sformatf(" bundle_ready %b, expected %b;", o.bundle_ready, expect_bundle_ready)};
      if (o.fetch_ready !== expect_fetch_ready)
        message = {message, $sformatf(" fetch_ready %b, expected %b;", o.fetch_ready, expect_fetch_ready)};
      if (o.const_ready !== expect_const_ready)
        message = {message, $sformatf(" const_ready %b, expected %b;", o.const_ready, expect_const_ready)};

      if (o.alu_valid === 1'b1 && expect_valid) begin
        if (o.alu_illegal !== expect_illegal)
          message = {message, $sformatf(" alu_illegal %b, expected %b;", o.alu_illegal, expect_illegal)};
        if (o.alu_wave !== expect_wave)
          message = {message, $sformatf(" alu_wave %0d, expected %0d;", o.alu_wave, expect_wave)};
        if (o.alu_quarter !== expect_quarter)
          message = {message, $sformatf(" alu_quarter %0d, expected %0d;", o.alu_quarter, expect_quarter)};
        if (o.alu_opcode !== expect_opcode)
          message = {message, $sformatf(" alu_opcode %h, expected %h;", o.alu_opcode, expect_opcode)};
        for (int i = 0; i < 30; i++) begin
          logic [31:0] seen;
          seen = o.alu_operand[32*i +: 32];
          if (expect_exact[i]) begin
            checked_operands++;
            if (seen !== expect_operand[32*i +: 32])
              message = {message, $sformatf(" operand %0d (lane %0d slot %0d source %0d) %h, expected %h;",
                                            i, i / 15, (i % 15) / 3, i % 3, seen, expect_operand[32*i +: 32])};
          end else skipped_operands++;
        end

        // Latency and operand count
        if (expect_quarter == 2'd0) begin
          int latency;
          latency = int'(cycle - expect_record.accept);
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
        end
        if (expect_record.legal)
          for (int s = 0; s < 5; s++)
            if (expect_opcode[8*s +: 8] != 8'd0) operands += 6;
        if (first_issue < 0) first_issue = cycle;
        last_issue = cycle;
      end else if (o.alu_valid === 1'b1) begin
        message = {message, " alu_valid 1 with no quarter due;"};
      end else if (o.alu_valid === 1'b0) begin
        if (expect_valid)
          message = {message, $sformatf(" alu_valid 0, expected quarter %0d of wave %0d;", expect_quarter, expect_wave)};
        if (o.alu_illegal !== 1'b0) message = {message, " alu_illegal set while alu_valid is 0;"};
        if (!hold_loose
            && (o.alu_wave !== last_wave || o.alu_quarter !== last_quarter
                || o.alu_opcode !== last_opcode || o.alu_operand !== last_operand))
          message = {message, " east outputs changed while alu_valid is 0;"};
      end else begin
        message = {message, " alu_valid unknown;"};
      end

      last_wave = o.alu_wave;
      last_quarter = o.alu_quarter;
      last_opcode = o.alu_opcode;
      last_operand = o.alu_operand;
      return message;
    endfunction

  endclass

endpackage
