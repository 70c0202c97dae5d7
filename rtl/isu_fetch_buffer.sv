// Fetch-return queue and fill buffer

module isu_fetch_buffer (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [1:0]   phase,

  // Fetch return
  input  logic         fetch_valid,
  input  logic [2:0]   fetch_wave,
  input  logic [4:0]   fetch_reg,
  input  logic         fetch_half,
  input  logic         fetch_qpair,
  input  logic [255:0] fetch_data,
  output logic         fetch_ready,

  // Constant fill
  input  logic         const_valid,
  input  logic [7:0]   const_addr,
  input  logic [127:0] const_data,
  output logic         const_ready,

  // Head beat for the bank control
  output logic         next_valid,
  output logic [2:0]   next_wave,
  output logic [4:0]   next_register,
  output logic         next_half,
  output logic         next_qpair,
  output logic [255:0] next_data,
  input  logic         fetch_written,

  // Intake interlock
  output logic         hold_off,
  output logic [7:0]   waves_queued,

  // Fill buffer
  output logic         fill_next_valid,
  output logic [7:0]   fill_address,
  output logic [127:0] fill_data,
  input  logic         fill_written
);

  // Queue
  logic [3:0]   entry_valid;
  logic [3:0]   entry_aged;
  logic [2:0]   entry_wave [4];
  logic [4:0]   entry_register [4];
  logic         entry_half [4];
  logic         entry_qpair [4];
  logic [255:0] entry_data [4];
  logic [1:0]   head;
  logic [3:0]   head_select;
  logic [255:0] head_data;
  logic [1:0]   tail;
  logic         push;
  logic [3:0]   entry_valid_d;
  logic         fetch_room;

  // Fill buffer
  logic         fill_valid_q;
  logic         fill_push;
  logic         fill_clk;
  logic         fill_room;
  logic         fill_stays;

  // Take a beat only on the ready that the port shows
  assign fetch_ready = fetch_room & core_rst_n;
  assign push = fetch_valid & fetch_ready;

  // Write the beat at the tail
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         entry_load;
    logic         entry_clk;
    logic [2:0]   held_wave;
    logic [4:0]   held_register;
    logic         held_half;
    logic         held_qpair;
    logic [255:0] held_data;

    assign entry_load = push & (tail == 2'(e));

    isu_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_wave <= fetch_wave;
      held_register <= fetch_reg;
      held_half <= fetch_half;
      held_qpair <= fetch_qpair;
      held_data <= fetch_data;
    end

    assign entry_wave[e] = held_wave;
    assign entry_register[e] = held_register;
    assign entry_half[e] = held_half;
    assign entry_qpair[e] = held_qpair;
    assign entry_data[e] = held_data;
  end

  // Retire the head when its write lands, and age what stays past a position-1 edge
  always_comb begin
    entry_valid_d = entry_valid;
    if (fetch_written) begin
      entry_valid_d[head] = 1'b0;
    end
    if (push) begin
      entry_valid_d[tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
      entry_aged <= '0;
      head <= '0;
      head_select <= 4'b0001;
      tail <= '0;
      fetch_room <= 1'b1;
    end else begin
      entry_valid <= entry_valid_d;
      for (int e = 0; e < 4; e++) begin
        if (push && tail == 2'(e)) begin
          entry_aged[e] <= 1'b0;
        end else if (phase == 2'd0) begin
          entry_aged[e] <= entry_valid[e];
        end
      end
      if (fetch_written) begin
        head <= head + 2'd1;
        head_select <= {head_select[2:0], head_select[3]};
      end
      if (push) begin
        tail <= tail + 2'd1;
      end
      fetch_room <= ~&entry_valid_d;
    end
  end

  // Present the head as it stands after a position-0 edge, where nothing retires
  assign next_valid = entry_valid[head] | push;
  assign next_wave = entry_valid[head] ? entry_wave[head] : fetch_wave;
  assign next_register = entry_valid[head] ? entry_register[head] : fetch_reg;
  assign next_half = entry_valid[head] ? entry_half[head] : fetch_half;
  assign next_qpair = entry_valid[head] ? entry_qpair[head] : fetch_qpair;
  assign next_data = entry_valid[head] ? head_data : fetch_data;

  // Select the head data by a one-hot copy of the pointer, which keeps its wide fan-out off the control
  always_comb begin
    head_data = '0;
    for (int e = 0; e < 4; e++) begin
      head_data = head_data | ({256{head_select[e]}} & entry_data[e]);
    end
  end

  // Hold off intake while the queue is full or its head has missed a write slot
  assign hold_off = (&entry_valid) | (entry_valid[head] & entry_aged[head]);

  // Count a beat taken at this edge as queued, since a bundle offered here is accepted at the next one
  always_comb begin
    waves_queued = '0;
    for (int e = 0; e < 4; e++) begin
      if (entry_valid[e]) begin
        waves_queued[entry_wave[e]] = 1'b1;
      end
    end
    if (push) begin
      waves_queued[fetch_wave] = 1'b1;
    end
  end

  // Fill buffer, written at the next position-1 edge after its arrival
  assign const_ready = fill_room & core_rst_n;
  assign fill_push = const_valid & const_ready;

  isu_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_push),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_address <= const_addr;
    fill_data <= const_data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_valid_q <= 1'b0;
      fill_room <= 1'b1;
    end else begin
      fill_valid_q <= fill_stays;
      fill_room <= ~fill_stays;
    end
  end

  assign fill_stays = (fill_valid_q & ~fill_written) | fill_push;
  assign fill_next_valid = fill_stays;

endmodule
