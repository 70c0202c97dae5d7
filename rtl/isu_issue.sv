// Operand register and ALU issue

module isu_issue (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [1:0]   phase,

  // Bundles in flight
  input  logic [1:0]   stage_valid,
  input  logic         issue_legal,
  input  logic [2:0]   issue_wave,

  // Decoded modifiers and opcodes of stage 1
  input  logic [14:0]  source_negate,
  input  logic [14:0]  source_absolute,
  input  logic [39:0]  opcode,

  // Crossbar output
  input  logic [959:0] operand,

  // ALU
  output logic         alu_valid,
  output logic [2:0]   alu_wave,
  output logic [1:0]   alu_quarter,
  output logic         alu_illegal,
  output logic [959:0] alu_operand,
  output logic [79:0]  alu_opcode
);

  // Modifiers and opcodes, aligned to the issue at E5
  logic         align_clk;
  logic         align_load;
  logic [14:0]  negate;
  logic [14:0]  absolute;
  logic [39:0]  issue_opcode;

  // Operand register
  logic         operand_clk;
  logic [959:0] modified;
  logic [959:0] operand_q;
  logic [39:0]  opcode_q;
  logic [2:0]   wave_q;
  logic [1:0]   quarter_q;
  logic         valid_q;
  logic         illegal_q;

  assign align_load = (phase == 2'd0) & stage_valid[0];

  isu_clock_gate u_align_gate (
    .clk       (clk),
    .enable    (align_load),
    .scan_en   (scan_en),
    .gated_clk (align_clk)
  );

  always_ff @(posedge align_clk) begin
    negate <= source_negate;
    absolute <= source_absolute;
    issue_opcode <= opcode;
  end

  // Clear bit 31 for the absolute value, then invert it for negate
  always_comb begin
    modified = operand;
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 15; i++) begin
        modified[32*(15*l+i)+31] = (operand[32*(15*l+i)+31] & ~absolute[i]) ^ negate[i];
      end
    end
  end

  // Load quarter q at E6+q while stage 2 holds a bundle
  isu_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    opcode_q <= issue_opcode;
    wave_q <= issue_wave;
    quarter_q <= phase - 2'd1;
  end

  // Give each lane's operands a gate of its own
  // A lane's operand registers stand beside its half of the east edge. Behind
  // one gate for both lanes, 1,005 registers spread over 206 um of the die.
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic         lane_clk;
    logic [479:0] lane_q;

    isu_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (stage_valid[1]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= modified[480*l +: 480];
    end

    assign operand_q[480*l +: 480] = lane_q;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
      illegal_q <= 1'b0;
    end else begin
      valid_q <= stage_valid[1];
      illegal_q <= stage_valid[1] & ~issue_legal;
    end
  end

  assign alu_valid = valid_q;
  assign alu_illegal = illegal_q;
  assign alu_wave = wave_q;
  assign alu_quarter = quarter_q;
  assign alu_operand = operand_q;
  assign alu_opcode = {opcode_q, opcode_q};

endmodule
