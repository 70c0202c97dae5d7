// Four-state check of the control outputs

`timescale 1ns/1ps

module isu_slice_xcheck_tb;

  localparam int CYCLES = 600;
  localparam int WAIT_LIMIT = 200;
  localparam int REPORT_LIMIT = 10;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // West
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

  // East
  logic         alu_valid;
  logic [2:0]   alu_wave;
  logic [1:0]   alu_quarter;
  logic         alu_illegal;
  logic [959:0] alu_operand;
  logic [79:0]  alu_opcode;
  logic [319:0] res_data;

  // North
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [16:0]  scan_out;

  isu_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (17'd0),
    .scan_out     (scan_out),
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
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata)
  );

  // Run clk at 1 GHz and hclk at 400 MHz, their edges apart
  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // Watch the control outputs at every edge of either clock
  bit checking = 0;
  int samples = 0;
  int unknowns = 0;
  int failures = 0;

  task automatic fail(string message);
    failures++;
    $error("xcheck: %s at %0.1f ns", message, $realtime);
  endtask

  task automatic watch(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) fail($sformatf("%s is %b", name, value));
    end
  endtask

  always @(clk or hclk) begin
    if (checking) begin
      samples++;
      watch("bundle_ready", bundle_ready);
      watch("const_ready", const_ready);
      watch("fetch_ready", fetch_ready);
      watch("alu_valid", alu_valid);
      watch("alu_illegal", alu_illegal);
      watch("hreadyout", hreadyout);
      watch("hresp", hresp);
    end
  end

  // Count cycles and what the east edge issued
  int cycle = 0;
  int valid_cycles = 0;
  int illegal_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (checking && alu_valid === 1'b1) valid_cycles++;
    if (checking && alu_illegal === 1'b1) illegal_cycles++;
  end

  // ALU: results seven cycles after the operands, through six stages
  logic [319:0] alu_stage [6];

  always @(posedge clk) begin
    logic [319:0] result;
    for (int lane = 0; lane < 2; lane++) begin
      for (int slot = 0; slot < 5; slot++) begin
        result[32 * (5 * lane + slot) +: 32] = alu_operand[32 * (15 * lane + 3 * slot) +: 32]
                                               ^ {24'd0, alu_opcode[8 * (5 * lane + slot) +: 8]};
      end
    end
    alu_stage[0] <= result;
    for (int stage = 1; stage < 6; stage++) alu_stage[stage] <= alu_stage[stage - 1];
  end

  assign res_data = alu_stage[5];

  // Bundle fields
  function automatic logic [14:0] source(int kind, int component, int index);
    return {2'b00, 2'(component), 3'(kind), 8'(index)};
  endfunction

  function automatic logic [63:0] operation(logic [7:0] opcode, logic [14:0] source0, logic [14:0] source1,
                                            logic [14:0] source2, int swizzle, bit write, int component,
                                            int register);
    return {opcode, write, 2'(component), 5'(register), 3'(swizzle), source2, source1, source0};
  endfunction

  // A legal bundle: slots x, y and t busy, z and w empty
  function automatic logic [447:0] legal_bundle(int number);
    logic [447:0] bundle;
    bundle = '0;
    bundle[63:0] = operation(8'h01 + 8'(number), source(0, 0, number % 8), source(1, 1, 0), source(2, 2, 0),
                             0, 1, 0, 16 + number % 8);
    bundle[127:64] = operation(8'h10, source(3, 0, 0), source(5, 0, 1), source(0, 1, 2), 0, 1, 1, 24);
    bundle[319:256] = operation(8'h20, source(4, 0, 0), source(2, 3, 0), source(5, 0, 2), 0, 0, 0, 0);
    bundle[447:320] = {32'h4040_0000 + 32'(number), 32'h3F80_0000, 32'h0000_0007, 32'h1234_5678};
    return bundle;
  endfunction

  // Reserved swizzle 6 makes a bundle illegal
  function automatic logic [447:0] illegal_bundle(int number);
    logic [447:0] bundle;
    bundle = legal_bundle(number);
    bundle[47:45] = 3'd6;
    return bundle;
  endfunction

  // West handshakes: drive at the falling edge, take at the rising one
  task automatic send_bundle(int wave, logic [447:0] data);
    int waited;
    @(negedge clk);
    bundle_valid = 1'b1;
    bundle_wave = 3'(wave);
    bundle_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (bundle_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (bundle_ready !== 1'b1) fail($sformatf("no bundle_ready for wavefront %0d", wave));
    else $display("xcheck: bundle of wavefront %0d accepted at %0.1f ns", wave, $realtime);
    @(negedge clk);
    bundle_valid = 1'b0;
  endtask

  task automatic send_fill(int line, logic [127:0] data);
    int waited;
    @(negedge clk);
    const_valid = 1'b1;
    const_addr = 8'(line);
    const_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (const_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (const_ready !== 1'b1) fail($sformatf("no const_ready for line %0d", line));
    else $display("xcheck: constant line %0d taken at %0.1f ns", line, $realtime);
    @(negedge clk);
    const_valid = 1'b0;
  endtask

  task automatic send_beat(int wave, int register, logic [255:0] data);
    int waited;
    @(negedge clk);
    fetch_valid = 1'b1;
    fetch_wave = 3'(wave);
    fetch_reg = 5'(register);
    fetch_half = 1'b0;
    fetch_qpair = 1'b1;
    fetch_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (fetch_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (fetch_ready !== 1'b1) fail($sformatf("no fetch_ready for wavefront %0d", wave));
    else $display("xcheck: fetch beat of wavefront %0d taken at %0.1f ns", wave, $realtime);
    @(negedge clk);
    fetch_valid = 1'b0;
  endtask

  // AHB-Lite master: one transfer, address phase then data phase
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output logic response);
    int waited;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < WAIT_LIMIT);
    if (hreadyout !== 1'b1) fail($sformatf("no hreadyout for 0x%03h", address));
    read_data = hrdata;
    response = hresp;
  endtask

  // End a run that hangs
  initial begin
    #(2.0 * CYCLES);
    fail("the run did not finish");
    $display("BENCH FAIL: timed out");
    $finish;
  end

  // Run the traffic
  logic [31:0] read_data;
  logic response;
  int bundles = 0;
  int illegal_bundles = 0;

  initial begin
    $display("xcheck: both resets asserted, every register and SRAM word starts unknown");

    // Start watching once each reset has seen three edges of its clock
    repeat (3) @(posedge hclk);
    checking = 1;
    $display("xcheck: watching the control outputs from %0.1f ns", $realtime);

    // Release the fabric reset first, and take an ERROR while the core is held
    repeat (6) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    $display("xcheck: fabric reset released at %0.1f ns", $realtime);
    repeat (2) @(posedge hclk);
    ahb_transfer(0, 12'h004, '0, read_data, response);
    if (response !== 1'b1) fail("a transfer during the core reset did not end with ERROR");
    else $display("xcheck: transfer during the core reset ended with ERROR");

    // Release the core reset away from any clk edge
    wait (cycle >= 40);
    #0.25;
    rst_n = 1'b1;
    $display("xcheck: core reset released at %0.1f ns", $realtime);
    repeat (8) @(posedge clk);

    // West and north traffic side by side
    fork
      begin
        send_fill(0, 128'h4080_0000_4040_0000_4000_0000_3F80_0000);
        send_beat(2, 3, {8{32'hA5A5_0000}});
        for (int number = 0; number < 12; number++) begin
          if (number == 5) begin
            send_bundle(number % 2, illegal_bundle(number));
            illegal_bundles++;
          end else begin
            send_bundle(number % 2, legal_bundle(number));
          end
          bundles++;
        end
        send_bundle(2, legal_bundle(12));
        bundles++;
        send_fill(1, 128'h0000_0004_0000_0003_0000_0002_0000_0001);
      end
      begin
        repeat (12) @(posedge hclk);
        ahb_transfer(0, 12'h004, '0, read_data, response);
        $display("xcheck: AHB read of BASE_1 gave 0x%08h, hresp %b", read_data, response);
        if (response !== 1'b0 || read_data !== 32'd32) fail("BASE_1 did not read as 32 with OKAY");
        ahb_transfer(1, 12'h040, 32'h0000_0020, read_data, response);
        if (response !== 1'b0) fail("the write of DBG_ADDR did not end with OKAY");
        for (int poll = 0; poll < 20; poll++) begin
          ahb_transfer(0, 12'h044, '0, read_data, response);
          if (read_data[1] === 1'b1) break;
        end
        $display("xcheck: DBG_STATUS reads 0x%08h", read_data);
        ahb_transfer(0, 12'h050, '0, read_data, response);
        $display("xcheck: debug read done at %0.1f ns", $realtime);
      end
    join

    // Let the last bundles issue and write back, then judge
    wait (cycle >= CYCLES);
    checking = 0;
    $display("xcheck: %0d samples of 7 control outputs, %0d unknown", samples, unknowns);
    $display("xcheck: %0d bundles sent (%0d illegal), alu_valid high %0d cycles, alu_illegal high %0d cycles",
             bundles, illegal_bundles, valid_cycles, illegal_cycles);
    if (valid_cycles != 4 * bundles) fail($sformatf("alu_valid was high %0d cycles, not %0d", valid_cycles, 4 * bundles));
    if (illegal_cycles != 4 * illegal_bundles) fail($sformatf("alu_illegal was high %0d cycles, not %0d",
                                                              illegal_cycles, 4 * illegal_bundles));
    if (failures > 0) begin
      $display("BENCH FAIL: %0d findings", failures);
      $error("xcheck: failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
