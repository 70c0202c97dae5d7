// Operand crossbar

module isu_crossbar (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [1:0]    phase,
  input  logic          decoded_valid,
  input  logic [1:0]    stage_odd,

  // Literals of the accepted bundle
  input  logic          accepted,
  input  logic          accepted_odd,
  input  logic [127:0]  literals,

  // Decoded sources of stage 1
  input  logic [44:0]   source_kind,
  input  logic [29:0]   source_component,
  input  logic [29:0]   source_cycle,
  input  logic [119:0]  source_index,
  input  logic [15:0]   line_address,

  // Collected reads
  input  logic [1535:0] pair0_word,
  input  logic [3071:0] pair1_word,
  input  logic [767:0]  const_word,

  // Previous results
  input  logic [319:0]  result,
  input  logic [2559:0] store,
  input  logic [89:0]   forward_select,

  output logic [959:0]  operand
);

  // Literal sets, one per frame parity
  logic [127:0] literal_set [2];

  // Operand selects, loaded at E5
  logic         select_clk;
  logic         select_load;
  logic [11:0]  register_select [15];
  logic [11:0]  const_select [15];
  logic [3:0]   literal_select [15];
  logic [4:0]   previous_select [15];
  logic [2:0]   inline_select [15];
  logic         issue_odd;
  logic [1:0]   line_number [15];

  // Quarter select for the next operand load, one copy per lane and component
  logic [5:0]   quarter_select [2][4];
  logic [5:0]   quarter_select_d;
  logic         quarter_odd;

  // Shared sources
  logic [31:0]  register_word [2][12];
  logic [127:0] line [3];
  logic [127:0] literal_word;
  logic [31:0]  previous_word [2][5];
  logic [31:0]  fixed_word [15];

  // Load the literals at E1 into the set of the bundle parity
  for (genvar set = 0; set < 2; set++) begin : g_literal
    logic         literal_load;
    logic         literal_clk;
    logic [127:0] held;

    assign literal_load = (phase == 2'd0) & accepted & (accepted_odd == 1'(set));

    isu_clock_gate u_gate (
      .clk       (clk),
      .enable    (literal_load),
      .scan_en   (scan_en),
      .gated_clk (literal_clk)
    );

    always_ff @(posedge literal_clk) begin
      held <= literals;
    end

    assign literal_set[set] = held;
  end

  // Expand the source fields into one-hot selects
  assign select_load = (phase == 2'd0) & decoded_valid;

  isu_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_load),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  // Number each constant source by the line that its index matches
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      if (source_index[8*i +: 8] == line_address[7:0]) begin
        line_number[i] = 2'd0;
      end else if (source_index[8*i +: 8] == line_address[15:8]) begin
        line_number[i] = 2'd1;
      end else begin
        line_number[i] = 2'd2;
      end
    end
  end

  always_ff @(posedge select_clk) begin
    for (int i = 0; i < 15; i++) begin
      register_select[i] <= '0;
      const_select[i] <= '0;
      literal_select[i] <= '0;
      previous_select[i] <= '0;
      inline_select[i] <= '0;
      case (source_kind[3*i +: 3])
        3'd0: register_select[i][3*source_component[2*i +: 2] + 4'(source_cycle[2*i +: 2])] <= 1'b1;
        3'd1: const_select[i][4*line_number[i] + 4'(source_component[2*i +: 2])] <= 1'b1;
        3'd2: literal_select[i][source_component[2*i +: 2]] <= 1'b1;
        3'd3: previous_select[i][3'(source_component[2*i +: 2])] <= 1'b1;
        3'd4: previous_select[i][4] <= 1'b1;
        3'd5: inline_select[i] <= {source_index[8*i +: 2] == 2'd3,
                                   source_index[8*i +: 2] == 2'd2,
                                   source_index[8*i +: 2] == 2'd1};
        default: ;
      endcase
    end
    issue_odd <= stage_odd[0];
  end

  // Step the quarter, and the quarter-pair 1 set, for the next load
  assign quarter_odd = (phase == 2'd0) ? stage_odd[0] : stage_odd[1];
  assign quarter_select_d = {(phase == 2'd3) & quarter_odd, (phase == 2'd2) & quarter_odd,
                             (phase == 2'd3) & ~quarter_odd, (phase == 2'd2) & ~quarter_odd,
                             phase == 2'd1, phase == 2'd0};

  // Copy the quarter select so that each copy drives one component of one lane
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 4; c++) begin
        quarter_select[l][c] <= quarter_select_d;
      end
    end
  end

  // Register words of the current quarter, per lane
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 12; r++) begin
        register_word[l][r] = ({32{quarter_select[l][r/3][0]}} & pair0_word[128*r+32*l +: 32])
                            | ({32{quarter_select[l][r/3][1]}} & pair0_word[128*r+64+32*l +: 32])
                            | ({32{quarter_select[l][r/3][2]}} & pair1_word[128*r+32*l +: 32])
                            | ({32{quarter_select[l][r/3][3]}} & pair1_word[128*r+64+32*l +: 32])
                            | ({32{quarter_select[l][r/3][4]}} & pair1_word[1536+128*r+32*l +: 32])
                            | ({32{quarter_select[l][r/3][5]}} & pair1_word[1536+128*r+64+32*l +: 32]);
      end
    end
  end

  // Constant lines and literals of the issuing bundle
  always_comb begin
    for (int n = 0; n < 3; n++) begin
      line[n] = issue_odd ? const_word[384+128*n +: 128] : const_word[128*n +: 128];
    end
    literal_word = issue_odd ? literal_set[1] : literal_set[0];
  end

  // PV and PS of the current quarter, per lane
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < 5; s++) begin
        previous_word[l][s] = {32{forward_select[9*(5*l+s)]}} & result[32*(5*l+s) +: 32];
        for (int e = 0; e < 2; e++) begin
          for (int q = 0; q < 4; q++) begin
            previous_word[l][s] = previous_word[l][s]
                                | ({32{forward_select[9*(5*l+s)+1+4*e+q]}} & store[320*(4*e+q)+32*(5*l+s) +: 32]);
          end
        end
      end
    end
  end

  // Constant, literal and inline part, common to both lanes
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      fixed_word[i] = '0;
      for (int n = 0; n < 3; n++) begin
        for (int c = 0; c < 4; c++) begin
          fixed_word[i] = fixed_word[i] | ({32{const_select[i][4*n+c]}} & line[n][32*c +: 32]);
        end
      end
      for (int c = 0; c < 4; c++) begin
        fixed_word[i] = fixed_word[i] | ({32{literal_select[i][c]}} & literal_word[32*c +: 32]);
      end
      fixed_word[i][29:24] = fixed_word[i][29:24] | {6{inline_select[i][0] | inline_select[i][1]}};
      fixed_word[i][23] = fixed_word[i][23] | inline_select[i][0];
      fixed_word[i][0] = fixed_word[i][0] | inline_select[i][2];
    end
  end

  // Operand i = 15 lane + 3 slot + source
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 15; i++) begin
        operand[32*(15*l+i) +: 32] = fixed_word[i];
        for (int r = 0; r < 12; r++) begin
          operand[32*(15*l+i) +: 32] = operand[32*(15*l+i) +: 32]
                                     | ({32{register_select[i][r]}} & register_word[l][r]);
        end
        for (int s = 0; s < 5; s++) begin
          operand[32*(15*l+i) +: 32] = operand[32*(15*l+i) +: 32]
                                     | ({32{previous_select[i][s]}} & previous_word[l][s]);
        end
      end
    end
  end

endmodule
