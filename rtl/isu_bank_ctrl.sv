// Bank read and write slots

module isu_bank_ctrl (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic [1:0]    phase,
  input  logic [63:0]   base,

  // Schedule of the bundle accepted at the last accepting edge
  input  logic          accepted,
  input  logic [2:0]    accepted_wave,
  input  logic [11:0]   read_enable,
  input  logic [59:0]   read_register,
  input  logic [2:0]    line_enable,
  input  logic [23:0]   line_address,
  input  logic [3:0]    write_enable,
  input  logic [19:0]   write_register,
  input  logic [11:0]   write_slot,
  input  logic          decoded_legal,

  // Reads in use by the bundle in its read cycles
  output logic [11:0]   bank_read,
  output logic [2:0]    line_read,
  output logic [15:0]   line_read_address,

  // Bundle write-back at frame position 1
  output logic [11:0]   writeback_slot,
  input  logic [1023:0] writeback_word,

  // Fetch queue
  input  logic          fetch_next_valid,
  input  logic [2:0]    fetch_next_wave,
  input  logic [4:0]    fetch_next_register,
  input  logic          fetch_next_half,
  input  logic          fetch_next_qpair,
  input  logic [255:0]  fetch_next_data,
  output logic          fetch_written,

  // Constant fill buffer
  input  logic          fill_next_valid,
  input  logic [7:0]    fill_address,
  input  logic [127:0]  fill_data,
  output logic          fill_written,

  // Debug reads
  input  logic          debug_request,
  input  logic [3:0]    debug_bank,
  input  logic [7:0]    debug_address,
  output logic          debug_done,
  output logic [127:0]  debug_data,

  // Register banks, numbered 4 qpair + component
  output logic [7:0]    bank_enable,
  output logic [7:0]    bank_write,
  output logic [63:0]   bank_address,
  output logic [1023:0] bank_write_data,
  input  logic [1023:0] bank_read_data,

  // Constant banks, xy then zw
  output logic [1:0]    const_enable,
  output logic [1:0]    const_write,
  output logic [15:0]   const_address,
  output logic [127:0]  const_write_data,
  input  logic [127:0]  const_read_data
);

  // Read slots
  logic        read_clk;
  logic        read_load;
  logic [11:0] bank_read_q;
  logic [2:0]  line_read_q;
  logic [7:0]  read_address [12];
  logic [7:0]  line_address_q [3];

  // Write stages
  logic        write_clk;
  logic        write_shift;
  logic [3:0]  write_enable_q [4];
  logic [7:0]  write_address_q [4][4];
  logic [2:0]  write_slot_q [4][4];

  // Fetch writes
  logic        fetch_clk;
  logic        fetch_load;
  logic [7:0]  fetch_go;
  logic [7:0]  fetch_go_d;
  logic [7:0]  fetch_address;
  logic [255:0] fetch_data;
  logic        fetch_blocked;

  // Slot selects for the coming edge
  logic [11:0] read_go;
  logic [11:0] read_go_d;
  logic [2:0]  line_go;
  logic [2:0]  line_go_d;
  logic [3:0]  write_go;
  logic        fill_go;

  // Debug reads
  logic        debug_pending;
  logic        debug_pending_d;
  logic        debug_go;
  logic        debug_go_d;
  logic        debug_capture;
  logic        debug_done_q;
  logic        debug_clk;
  logic [9:0]  debug_target;
  logic [9:0]  bundle_uses_d;
  logic [127:0] debug_word;

  function automatic logic [7:0] base_of(input logic [63:0] bases, input logic [2:0] wave);
    return bases[8*wave +: 8];
  endfunction

  // Add the base to every read and write at the position-1 edge after acceptance
  assign read_load = (phase == 2'd0) & accepted;

  isu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int r = 0; r < 12; r++) begin
      read_address[r] <= base_of(base, accepted_wave) + 8'(read_register[5*r +: 5]);
    end
    for (int n = 0; n < 3; n++) begin
      line_address_q[n] <= line_address[8*n +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bank_read_q <= '0;
      line_read_q <= '0;
    end else if (phase == 2'd0) begin
      bank_read_q <= accepted ? read_enable : '0;
      line_read_q <= accepted ? line_enable : '0;
    end
  end

  assign bank_read = bank_read_q;
  assign line_read = line_read_q;
  assign line_read_address = {line_address_q[1], line_address_q[0]};

  // Carry the writes four frames to E17, dropping those of an illegal bundle
  assign write_shift = phase == 2'd0;

  isu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_shift),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int c = 0; c < 4; c++) begin
      write_address_q[0][c] <= base_of(base, accepted_wave) + 8'(write_register[5*c +: 5]);
      write_slot_q[0][c] <= write_slot[3*c +: 3];
    end
    for (int t = 1; t < 4; t++) begin
      write_address_q[t] <= write_address_q[t-1];
      write_slot_q[t] <= write_slot_q[t-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int t = 0; t < 4; t++) begin
        write_enable_q[t] <= '0;
      end
    end else if (write_shift) begin
      write_enable_q[0] <= accepted ? write_enable : '0;
      write_enable_q[1] <= decoded_legal ? write_enable_q[0] : '0;
      write_enable_q[2] <= write_enable_q[1];
      write_enable_q[3] <= write_enable_q[2];
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      writeback_slot[3*c +: 3] = write_slot_q[3][c];
    end
  end

  // Book the head beat at position 0 if no bundle writes its banks at the next edge
  assign fetch_blocked = fetch_next_half ? |write_enable_q[3][3:2] : |write_enable_q[3][1:0];
  assign fetch_load = (phase == 2'd3) & fetch_next_valid & ~fetch_blocked;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      fetch_go_d[b] = fetch_load & (fetch_next_qpair == b[2]) & (fetch_next_half == b[1]);
    end
  end

  isu_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (fetch_load),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_address <= base_of(base, fetch_next_wave) + 8'(fetch_next_register);
    fetch_data <= fetch_next_data;
  end

  assign fetch_written = |fetch_go;
  assign fill_written = fill_go;

  // Select at each edge the reads of the edge after it, where read cycle n falls on position n+2
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      read_go_d[3*c] = (phase == 2'd0) & accepted & read_enable[3*c];
      read_go_d[3*c+1] = (phase == 2'd1) & bank_read_q[3*c+1];
      read_go_d[3*c+2] = (phase == 2'd2) & bank_read_q[3*c+2];
    end
    line_go_d[0] = (phase == 2'd0) & accepted & line_enable[0];
    line_go_d[1] = (phase == 2'd1) & line_read_q[1];
    line_go_d[2] = (phase == 2'd2) & line_read_q[2];
  end

  // Take the first read slot of the debug bank that the bundle leaves idle
  always_comb begin
    for (int b = 0; b < 10; b++) begin
      debug_target[b] = debug_bank == 4'(b);
    end
    for (int b = 0; b < 8; b++) begin
      bundle_uses_d[b] = |read_go_d[3*(b%4) +: 3];
    end
    bundle_uses_d[8] = |line_go_d;
    bundle_uses_d[9] = bundle_uses_d[8];
  end

  assign debug_pending_d = debug_request | (debug_pending & ~debug_go);
  assign debug_go_d = debug_pending_d & (phase != 2'd3) & ~|(debug_target & bundle_uses_d);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_go <= '0;
      line_go <= '0;
      write_go <= '0;
      fill_go <= 1'b0;
      fetch_go <= '0;
      debug_pending <= 1'b0;
      debug_go <= 1'b0;
      debug_capture <= 1'b0;
      debug_done_q <= 1'b0;
    end else begin
      read_go <= read_go_d;
      line_go <= line_go_d;
      write_go <= {4{phase == 2'd3}} & write_enable_q[3];
      fill_go <= (phase == 2'd3) & fill_next_valid;
      fetch_go <= fetch_go_d;
      debug_pending <= debug_pending_d;
      debug_go <= debug_go_d;
      debug_capture <= debug_go;
      debug_done_q <= debug_capture;
    end
  end

  // Capture the word in the cycle after its read, as zero for banks 10 to 15
  always_comb begin
    debug_word = '0;
    for (int b = 0; b < 8; b++) begin
      debug_word = debug_word | ({128{debug_target[b]}} & bank_read_data[128*b +: 128]);
    end
    debug_word[63:0] = debug_word[63:0]
                     | ({64{debug_target[8]}} & const_read_data[63:0])
                     | ({64{debug_target[9]}} & const_read_data[127:64]);
  end

  isu_clock_gate u_debug_gate (
    .clk       (clk),
    .enable    (debug_capture),
    .scan_en   (scan_en),
    .gated_clk (debug_clk)
  );

  always_ff @(posedge debug_clk) begin
    debug_data <= debug_word;
  end

  assign debug_done = debug_done_q;

  // Register bank pins
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_enable[b] = |read_go[3*(b%4) +: 3] | (debug_go & debug_target[b]) | write_go[b%4] | fetch_go[b];
      bank_write[b] = write_go[b%4] | fetch_go[b];
      bank_address[8*b +: 8] = ({8{debug_go & debug_target[b]}} & debug_address)
                             | ({8{write_go[b%4]}} & write_address_q[3][b%4])
                             | ({8{fetch_go[b]}} & fetch_address);
      for (int n = 0; n < 3; n++) begin
        bank_address[8*b +: 8] = bank_address[8*b +: 8]
                               | ({8{read_go[3*(b%4)+n]}} & read_address[3*(b%4)+n]);
      end
      if (write_go[b%4]) begin
        bank_write_data[128*b +: 128] = writeback_word[256*(b%4)+128*(b/4) +: 128];
      end else begin
        bank_write_data[128*b +: 128] = fetch_data[128*(b%2) +: 128];
      end
    end
  end

  // Constant bank pins
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      const_enable[h] = |line_go | (debug_go & debug_target[8+h]) | fill_go;
      const_write[h] = fill_go;
      const_address[8*h +: 8] = ({8{debug_go & debug_target[8+h]}} & debug_address)
                              | ({8{fill_go}} & fill_address);
      for (int n = 0; n < 3; n++) begin
        const_address[8*h +: 8] = const_address[8*h +: 8] | ({8{line_go[n]}} & line_address_q[n]);
      end
      const_write_data[64*h +: 64] = fill_data[64*h +: 64];
    end
  end

endmodule
