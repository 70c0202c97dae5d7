// Result register and previous-result store

module isu_forward (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic [1:0]    phase,

  // Bundles in flight
  input  logic [3:2]    stage_valid,
  input  logic [3:2]    stage_legal,
  input  logic [11:0]   stage_wave,

  // ALU results
  input  logic [319:0]  res_data,

  // PV and PS sources for the crossbar
  output logic [319:0]  result,
  output logic [2559:0] store,
  output logic [89:0]   forward_select,

  // Bank write-back words, {quarter pair 1, quarter pair 0} per component
  input  logic [11:0]   writeback_slot,
  output logic [1023:0] writeback_word
);

  // Result register
  logic         result_load;
  logic [319:0] result_q;

  // Store entries and tags
  logic         store_write;
  logic [319:0] entry [2][4];
  logic [1:0]   tag_valid;
  logic [2:0]   tag_wave [2];
  logic         recent;
  logic [1:0]   tag_valid_d;
  logic [2:0]   tag_wave_d [2];
  logic         recent_d;
  logic [1:0]   tag_match;
  logic         pick;
  logic         taken;

  // Forwarding for the next operand load
  logic [2:0]   issue_wave;
  logic         result_candidate;
  logic [1:0]   entry_match;
  logic [8:0]   forward_select_d;

  // Write-back words
  logic [319:0] picked [3];

  // Take res_data for quarter q at E13+q of every bundle
  assign result_load = (phase == 2'd0) ? stage_valid[2] : stage_valid[3];

  // Give each lane's results a gate of its own, as for the operand register
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic         lane_clk;
    logic [159:0] lane_q;

    isu_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (result_load),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= res_data[160*l +: 160];
    end

    assign result_q[160*l +: 160] = lane_q;
  end

  // Pick the entry tagged with the wavefront, else an empty one, else the older one
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      tag_match[e] = tag_valid[e] & (tag_wave[e] == stage_wave[11:9]);
    end
    if (tag_match[0]) begin
      pick = 1'b0;
    end else if (tag_match[1]) begin
      pick = 1'b1;
    end else if (!tag_valid[0]) begin
      pick = 1'b0;
    end else if (!tag_valid[1]) begin
      pick = 1'b1;
    end else begin
      pick = ~recent;
    end
  end

  assign store_write = stage_valid[3] & stage_legal[3];

  // Retag at E14, when quarter 0 is stored
  always_comb begin
    tag_valid_d = tag_valid;
    tag_wave_d = tag_wave;
    recent_d = recent;
    if (store_write && phase == 2'd1) begin
      tag_valid_d[pick] = 1'b1;
      tag_wave_d[pick] = stage_wave[11:9];
      recent_d = pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tag_valid <= '0;
      tag_wave[0] <= '0;
      tag_wave[1] <= '0;
      recent <= 1'b0;
    end else begin
      tag_valid <= tag_valid_d;
      tag_wave <= tag_wave_d;
      recent <= recent_d;
    end
  end

  // Keep the entry taken at E14 for quarters 1 to 3 and the write-back
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      taken <= 1'b0;
    end else if (phase == 2'd1) begin
      taken <= pick;
    end
  end

  // Store quarter q at E14+q of a legal bundle
  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic         entry_load;
      logic         entry_clk;
      logic [319:0] held;

      if (q == 0) begin : g_first
        assign entry_load = store_write & (phase == 2'd1) & (pick == 1'(e));
      end else begin : g_later
        assign entry_load = store_write & (phase == 2'((q + 1) % 4)) & (taken == 1'(e));
      end

      isu_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_load),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        held <= result_q;
      end

      assign entry[e][q] = held;
      assign store[320*(4*e+q) +: 320] = held;
    end
  end

  assign result = result_q;

  // Select PV and PS for the quarter loaded at the following edge, from the state after this one
  always_comb begin
    if (phase == 2'd0) begin
      issue_wave = stage_wave[2:0];
      result_candidate = stage_valid[2] & stage_legal[2] & (stage_wave[8:6] == issue_wave);
    end else begin
      issue_wave = stage_wave[5:3];
      result_candidate = stage_valid[3] & stage_legal[3] & (stage_wave[11:9] == issue_wave);
    end
    for (int e = 0; e < 2; e++) begin
      entry_match[e] = tag_valid_d[e] & (tag_wave_d[e] == issue_wave);
    end
    forward_select_d = '0;
    if (result_candidate) begin
      forward_select_d[0] = 1'b1;
    end else if (entry_match[0]) begin
      forward_select_d[1+phase] = 1'b1;
    end else if (entry_match[1]) begin
      forward_select_d[5+phase] = 1'b1;
    end
  end

  // Copy the forward select once per lane and slot to keep each copy's load small
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 10; copy++) begin
      forward_select[9*copy +: 9] <= forward_select_d;
    end
  end

  // Assemble the write-back words at E17 from the taken entry and quarter 3 in the result register
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      picked[q] = taken ? entry[1][q] : entry[0][q];
    end
    for (int c = 0; c < 4; c++) begin
      writeback_word[256*c +: 256] = '0;
      for (int s = 0; s < 5; s++) begin
        if (writeback_slot[3*c +: 3] == 3'(s)) begin
          writeback_word[256*c +: 256] = {result_q[32*(5+s) +: 32], result_q[32*s +: 32],
                                          picked[2][32*(5+s) +: 32], picked[2][32*s +: 32],
                                          picked[1][32*(5+s) +: 32], picked[1][32*s +: 32],
                                          picked[0][32*(5+s) +: 32], picked[0][32*s +: 32]};
        end
      end
    end
  end

endmodule
