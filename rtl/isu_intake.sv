// Bundle intake and decode

module isu_intake (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Sequencer
  input  logic         bundle_valid,
  input  logic [2:0]   bundle_wave,
  input  logic [447:0] bundle_data,
  output logic         bundle_ready,

  // Fetch queue state
  input  logic         fetch_hold_off,
  input  logic [7:0]   fetch_waves_queued,

  // Frame
  output logic [1:0]   phase,
  output logic         accepted,
  output logic [2:0]   accepted_wave,
  output logic         accepted_odd,
  output logic [127:0] literals,

  // Bank schedule of the accepted bundle
  output logic [11:0]  read_enable,
  output logic [59:0]  read_register,
  output logic [2:0]   line_enable,
  output logic [23:0]  line_address,
  output logic [3:0]   write_enable,
  output logic [19:0]  write_register,
  output logic [11:0]  write_slot,

  // Bundles in flight, one stage per frame
  output logic [3:0]   stage_valid,
  output logic [3:0]   stage_legal,
  output logic [11:0]  stage_wave,
  output logic [1:0]   stage_odd,

  // Decoded sources and opcodes of stage 1
  output logic [44:0]  source_kind,
  output logic [29:0]  source_component,
  output logic [29:0]  source_cycle,
  output logic [119:0] source_index,
  output logic [14:0]  source_negate,
  output logic [14:0]  source_absolute,
  output logic [39:0]  opcode,

  // Illegal-bundle counters
  input  logic [7:0]   illegal_clear,
  output logic [127:0] illegal_count
);

  localparam logic [2:0] KIND_REGISTER = 3'd0;
  localparam logic [2:0] KIND_CONSTANT = 3'd1;
  localparam logic [2:0] KIND_ZERO = 3'd6;

  // Frame and acceptance
  logic [1:0]   phase_q;
  logic         frame_odd;
  logic         ready_q;
  logic         accept;
  logic         accepted_q;
  logic         same_wave;
  logic         ready_d;

  // Intake register
  logic         intake_clk;
  logic [447:0] intake_data;
  logic [2:0]   intake_wave;

  // Decode
  logic [4:0]   slot_busy;
  logic [4:0]   slot_writes;
  logic [1:0]   slot_component [5];
  logic [4:0]   slot_register [5];
  logic [2:0]   kind [15];
  logic [7:0]   index [15];
  logic [1:0]   component [15];
  logic [1:0]   cycle [15];
  logic [14:0]  is_register;
  logic [14:0]  is_constant;
  logic [14:0]  first_use;
  logic [3:0]   rank [15];
  logic [2:0]   slot_firsts [5];
  logic [3:0]   firsts_before [5];
  logic         read_conflict;
  logic         write_conflict;
  logic         line_overflow;
  logic         swizzle_reserved;
  logic         legal;

  // Decode register
  logic         decode_clk;
  logic         decode_load;

  // Stage registers
  logic [3:0]   stage_valid_q;
  logic [3:0]   stage_legal_q;
  logic [11:0]  stage_wave_q;
  logic [1:0]   stage_odd_q;

  // Illegal-bundle counters
  logic [15:0]  illegal_count_q [8];

  // Give the read cycle of source k under a bank swizzle.
  // Reserved codes make the bundle illegal, so they take any order.
  function automatic logic [1:0] read_cycle(input logic [2:0] swizzle, input int source);
    logic [5:0] order;
    case (swizzle)
      3'd1:    order = {2'd1, 2'd2, 2'd0};
      3'd2:    order = {2'd2, 2'd0, 2'd1};
      3'd3:    order = {2'd0, 2'd2, 2'd1};
      3'd4:    order = {2'd1, 2'd0, 2'd2};
      3'd5:    order = {2'd0, 2'd1, 2'd2};
      default: order = {2'd2, 2'd1, 2'd0};
    endcase
    return order[2*source +: 2];
  endfunction

  // Frame counter
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase_q <= 2'd0;
      frame_odd <= 1'b0;
    end else begin
      phase_q <= phase_q + 2'd1;
      if (phase_q == 2'd3) begin
        frame_odd <= ~frame_odd;
      end
    end
  end

  // Offer the accepting edge only to a bundle seen at position 3
  assign same_wave = accepted_q & (intake_wave == bundle_wave);
  assign ready_d = (phase_q == 2'd2) & bundle_valid & ~same_wave
                 & ~fetch_waves_queued[bundle_wave] & ~fetch_hold_off;
  assign accept = bundle_valid & bundle_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
      if (phase_q == 2'd3) begin
        accepted_q <= accept;
      end
    end
  end

  // Close the port one edge ahead of the reset edge, so that the intake register never loads at that edge
  assign bundle_ready = ready_q & core_rst_n;

  // Intake register
  isu_clock_gate u_intake_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_data <= bundle_data;
    intake_wave <= bundle_wave;
  end

  // Slot fields
  always_comb begin
    for (int s = 0; s < 5; s++) begin
      slot_busy[s] = |intake_data[64*s+56 +: 8];
      slot_writes[s] = slot_busy[s] & intake_data[64*s+55];
      slot_component[s] = intake_data[64*s+53 +: 2];
      slot_register[s] = intake_data[64*s+48 +: 5];
    end
  end

  // Decode the source fields, reading an empty slot as zero
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      index[i] = intake_data[64*(i/3)+15*(i%3) +: 8];
      kind[i] = slot_busy[i/3] ? intake_data[64*(i/3)+15*(i%3)+8 +: 3] : KIND_ZERO;
      component[i] = intake_data[64*(i/3)+15*(i%3)+11 +: 2];
      cycle[i] = read_cycle(intake_data[64*(i/3)+45 +: 3], i % 3);
      is_register[i] = kind[i] == KIND_REGISTER;
      is_constant[i] = kind[i] == KIND_CONSTANT;
    end
  end

  // Schedule register reads, one per component and read cycle
  always_comb begin
    read_enable = '0;
    read_register = '0;
    for (int i = 0; i < 15; i++) begin
      for (int c = 0; c < 4; c++) begin
        for (int n = 0; n < 3; n++) begin
          if (is_register[i] && component[i] == 2'(c) && cycle[i] == 2'(n)) begin
            read_enable[3*c+n] = 1'b1;
            read_register[5*(3*c+n) +: 5] = read_register[5*(3*c+n) +: 5] | index[i][4:0];
          end
        end
      end
    end
  end

  // Flag two registers of one component in one read cycle
  always_comb begin
    read_conflict = 1'b0;
    for (int i = 0; i < 15; i++) begin
      for (int j = i + 1; j < 15; j++) begin
        if (i / 3 != j / 3) begin
          read_conflict = read_conflict
                        | (is_register[i] & is_register[j]
                           & (component[i] == component[j]) & (cycle[i] == cycle[j])
                           & (index[i][4:0] != index[j][4:0]));
        end
      end
    end
  end

  // Find the first use of each constant line
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      first_use[i] = is_constant[i];
      for (int j = 0; j < i; j++) begin
        if (is_constant[j] && index[j] == index[i]) begin
          first_use[i] = 1'b0;
        end
      end
    end
  end

  // Count first uses per slot, then before each slot
  always_comb begin
    for (int s = 0; s < 5; s++) begin
      slot_firsts[s] = 3'(first_use[3*s]) + 3'(first_use[3*s+1]) + 3'(first_use[3*s+2]);
    end
    firsts_before[0] = 4'd0;
    firsts_before[1] = 4'(slot_firsts[0]);
    firsts_before[2] = 4'(slot_firsts[0]) + 4'(slot_firsts[1]);
    firsts_before[3] = (4'(slot_firsts[0]) + 4'(slot_firsts[1])) + 4'(slot_firsts[2]);
    firsts_before[4] = (4'(slot_firsts[0]) + 4'(slot_firsts[1]))
                     + (4'(slot_firsts[2]) + 4'(slot_firsts[3]));
    for (int i = 0; i < 15; i++) begin
      rank[i] = firsts_before[i/3];
      if (i % 3 >= 1) begin
        rank[i] = rank[i] + 4'(first_use[i-(i%3)]);
      end
      if (i % 3 == 2) begin
        rank[i] = rank[i] + 4'(first_use[i-1]);
      end
    end
  end

  // Read the n-th new line in read cycle n
  always_comb begin
    line_enable = '0;
    line_address = '0;
    line_overflow = 1'b0;
    for (int i = 0; i < 15; i++) begin
      if (first_use[i] && rank[i] >= 4'd3) begin
        line_overflow = 1'b1;
      end
      for (int n = 0; n < 3; n++) begin
        if (first_use[i] && rank[i] == 4'(n)) begin
          line_enable[n] = 1'b1;
          line_address[8*n +: 8] = line_address[8*n +: 8] | index[i];
        end
      end
    end
  end

  // Schedule writes and flag two writes of one component
  always_comb begin
    write_enable = '0;
    write_register = '0;
    write_slot = '0;
    write_conflict = 1'b0;
    swizzle_reserved = 1'b0;
    for (int s = 0; s < 5; s++) begin
      for (int c = 0; c < 4; c++) begin
        if (slot_writes[s] && slot_component[s] == 2'(c)) begin
          write_conflict = write_conflict | write_enable[c];
          write_enable[c] = 1'b1;
          write_register[5*c +: 5] = write_register[5*c +: 5] | slot_register[s];
          write_slot[3*c +: 3] = write_slot[3*c +: 3] | 3'(s);
        end
      end
      if (slot_busy[s] && intake_data[64*s+46 +: 2] == 2'b11) begin
        swizzle_reserved = 1'b1;
      end
    end
  end

  assign legal = ~(read_conflict | write_conflict | line_overflow | swizzle_reserved);

  // Decode register, loaded at the position-1 edge after acceptance
  assign decode_load = (phase_q == 2'd0) & accepted_q;

  isu_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (decode_load),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    for (int i = 0; i < 15; i++) begin
      source_kind[3*i +: 3] <= kind[i];
      source_component[2*i +: 2] <= component[i];
      source_cycle[2*i +: 2] <= cycle[i];
      source_index[8*i +: 8] <= index[i];
      source_negate[i] <= slot_busy[i/3] & intake_data[64*(i/3)+15*(i%3)+13];
      source_absolute[i] <= slot_busy[i/3] & intake_data[64*(i/3)+15*(i%3)+14];
    end
    for (int s = 0; s < 5; s++) begin
      opcode[8*s +: 8] <= intake_data[64*s+56 +: 8];
    end
  end

  // Shift the bundle stages at every position-1 edge
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid_q <= '0;
      stage_legal_q <= '0;
      stage_wave_q <= '0;
      stage_odd_q <= '0;
    end else if (phase_q == 2'd0) begin
      stage_valid_q <= {stage_valid_q[2:0], accepted_q};
      stage_legal_q <= {stage_legal_q[2:0], legal};
      stage_wave_q <= {stage_wave_q[8:0], intake_wave};
      stage_odd_q <= {stage_odd_q[0], frame_odd};
    end
  end

  // Count illegal bundles once they are decoded, holding at 0xFFFF. A clear in the same cycle leaves a count of 1.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int w = 0; w < 8; w++) begin
        illegal_count_q[w] <= '0;
      end
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (phase_q == 2'd1 && stage_valid_q[0] && !stage_legal_q[0] && stage_wave_q[2:0] == 3'(w)) begin
          if (illegal_clear[w]) begin
            illegal_count_q[w] <= 16'd1;
          end else if (illegal_count_q[w] != 16'hffff) begin
            illegal_count_q[w] <= illegal_count_q[w] + 16'd1;
          end
        end else if (illegal_clear[w]) begin
          illegal_count_q[w] <= '0;
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      illegal_count[16*w +: 16] = illegal_count_q[w];
    end
  end

  assign phase = phase_q;
  assign accepted = accepted_q;
  assign accepted_wave = intake_wave;
  assign accepted_odd = frame_odd;
  assign literals = intake_data[447:320];
  assign stage_valid = stage_valid_q;
  assign stage_legal = stage_legal_q;
  assign stage_wave = stage_wave_q;
  assign stage_odd = stage_odd_q;

endmodule
