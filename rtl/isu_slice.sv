// Lane-pair issue slice

module isu_slice (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out,

  // West: sequencer
  input  logic         bundle_valid,
  input  logic [2:0]   bundle_wave,
  input  logic [447:0] bundle_data,
  output logic         bundle_ready,
  input  logic         const_valid,
  input  logic [7:0]   const_addr,
  input  logic [127:0] const_data,
  output logic         const_ready,
  input  logic         fetch_valid,
  input  logic [2:0]   fetch_wave,
  input  logic [4:0]   fetch_reg,
  input  logic         fetch_half,
  input  logic         fetch_qpair,
  input  logic [255:0] fetch_data,
  output logic         fetch_ready,

  // East: ALUs
  output logic         alu_valid,
  output logic [2:0]   alu_wave,
  output logic [1:0]   alu_quarter,
  output logic         alu_illegal,
  output logic [959:0] alu_operand,
  output logic [79:0]  alu_opcode,
  input  logic [319:0] res_data,

  // North: AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata
);

  logic          core_rst_n;

  // Frame and intake
  logic [1:0]    phase;
  logic          accepted;
  logic [2:0]    accepted_wave;
  logic          accepted_odd;
  logic [127:0]  literals;
  logic [11:0]   read_enable;
  logic [59:0]   read_register;
  logic [2:0]    line_enable;
  logic [23:0]   line_address;
  logic [3:0]    write_enable;
  logic [19:0]   write_register;
  logic [11:0]   write_slot;
  logic [3:0]    stage_valid;
  logic [3:0]    stage_legal;
  logic [11:0]   stage_wave;
  logic [1:0]    stage_odd;
  logic [44:0]   source_kind;
  logic [29:0]   source_component;
  logic [29:0]   source_cycle;
  logic [119:0]  source_index;
  logic [14:0]   source_negate;
  logic [14:0]   source_absolute;
  logic [39:0]   opcode;

  // Register interface
  logic [63:0]   base;
  logic [7:0]    illegal_clear;
  logic [127:0]  illegal_count;
  logic          debug_request;
  logic [3:0]    debug_bank;
  logic [7:0]    debug_address;
  logic          debug_done;
  logic [127:0]  debug_data;

  // Banks
  logic [11:0]   bank_read;
  logic [2:0]    line_read;
  logic [15:0]   line_read_address;
  logic [7:0]    bank_enable;
  logic [7:0]    bank_write;
  logic [63:0]   bank_address;
  logic [1023:0] bank_write_data;
  logic [1023:0] bank_read_data;
  logic [1:0]    const_enable;
  logic [1:0]    const_write;
  logic [15:0]   const_address;
  logic [127:0]  const_write_data;
  logic [127:0]  const_read_data;

  // Fetch queue and fill buffer
  logic          fetch_hold_off;
  logic [7:0]    fetch_waves_queued;
  logic          fetch_next_valid;
  logic [2:0]    fetch_next_wave;
  logic [4:0]    fetch_next_register;
  logic          fetch_next_half;
  logic          fetch_next_qpair;
  logic [255:0]  fetch_next_data;
  logic          fetch_written;
  logic          fill_next_valid;
  logic [7:0]    fill_address;
  logic [127:0]  fill_data;
  logic          fill_written;

  // Collected reads and results
  logic [1535:0] pair0_word;
  logic [3071:0] pair1_word;
  logic [767:0]  const_word;
  logic [319:0]  result;
  logic [2559:0] store;
  logic [89:0]   forward_select;
  logic [11:0]   writeback_slot;
  logic [1023:0] writeback_word;
  logic [959:0]  operand;

  // Tie off the scan outputs, which are stitched after placement
  assign scan_out = '0;

  isu_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  isu_intake u_intake (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .bundle_valid       (bundle_valid),
    .bundle_wave        (bundle_wave),
    .bundle_data        (bundle_data),
    .bundle_ready       (bundle_ready),
    .fetch_hold_off     (fetch_hold_off),
    .fetch_waves_queued (fetch_waves_queued),
    .phase              (phase),
    .accepted           (accepted),
    .accepted_wave      (accepted_wave),
    .accepted_odd       (accepted_odd),
    .literals           (literals),
    .read_enable        (read_enable),
    .read_register      (read_register),
    .line_enable        (line_enable),
    .line_address       (line_address),
    .write_enable       (write_enable),
    .write_register     (write_register),
    .write_slot         (write_slot),
    .stage_valid        (stage_valid),
    .stage_legal        (stage_legal),
    .stage_wave         (stage_wave),
    .stage_odd          (stage_odd),
    .source_kind        (source_kind),
    .source_component   (source_component),
    .source_cycle       (source_cycle),
    .source_index       (source_index),
    .source_negate      (source_negate),
    .source_absolute    (source_absolute),
    .opcode             (opcode),
    .illegal_clear      (illegal_clear),
    .illegal_count      (illegal_count)
  );

  isu_bank_ctrl u_bank_ctrl (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .phase               (phase),
    .base                (base),
    .accepted            (accepted),
    .accepted_wave       (accepted_wave),
    .read_enable         (read_enable),
    .read_register       (read_register),
    .line_enable         (line_enable),
    .line_address        (line_address),
    .write_enable        (write_enable),
    .write_register      (write_register),
    .write_slot          (write_slot),
    .decoded_legal       (stage_legal[0]),
    .bank_read           (bank_read),
    .line_read           (line_read),
    .line_read_address   (line_read_address),
    .writeback_slot      (writeback_slot),
    .writeback_word      (writeback_word),
    .fetch_next_valid    (fetch_next_valid),
    .fetch_next_wave     (fetch_next_wave),
    .fetch_next_register (fetch_next_register),
    .fetch_next_half     (fetch_next_half),
    .fetch_next_qpair    (fetch_next_qpair),
    .fetch_next_data     (fetch_next_data),
    .fetch_written       (fetch_written),
    .fill_next_valid     (fill_next_valid),
    .fill_address        (fill_address),
    .fill_data           (fill_data),
    .fill_written        (fill_written),
    .debug_request       (debug_request),
    .debug_bank          (debug_bank),
    .debug_address       (debug_address),
    .debug_done          (debug_done),
    .debug_data          (debug_data),
    .bank_enable         (bank_enable),
    .bank_write          (bank_write),
    .bank_address        (bank_address),
    .bank_write_data     (bank_write_data),
    .bank_read_data      (bank_read_data),
    .const_enable        (const_enable),
    .const_write         (const_write),
    .const_address       (const_address),
    .const_write_data    (const_write_data),
    .const_read_data     (const_read_data)
  );

  // Register banks
  isu_sram_256x128 u_bank_x_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[7:0]),
    .write_data   (bank_write_data[127:0]),
    .read_data    (bank_read_data[127:0])
  );

  isu_sram_256x128 u_bank_y_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[15:8]),
    .write_data   (bank_write_data[255:128]),
    .read_data    (bank_read_data[255:128])
  );

  isu_sram_256x128 u_bank_z_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[23:16]),
    .write_data   (bank_write_data[383:256]),
    .read_data    (bank_read_data[383:256])
  );

  isu_sram_256x128 u_bank_w_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[31:24]),
    .write_data   (bank_write_data[511:384]),
    .read_data    (bank_read_data[511:384])
  );

  isu_sram_256x128 u_bank_x_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[4]),
    .write_enable (bank_write[4]),
    .address      (bank_address[39:32]),
    .write_data   (bank_write_data[639:512]),
    .read_data    (bank_read_data[639:512])
  );

  isu_sram_256x128 u_bank_y_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[5]),
    .write_enable (bank_write[5]),
    .address      (bank_address[47:40]),
    .write_data   (bank_write_data[767:640]),
    .read_data    (bank_read_data[767:640])
  );

  isu_sram_256x128 u_bank_z_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[6]),
    .write_enable (bank_write[6]),
    .address      (bank_address[55:48]),
    .write_data   (bank_write_data[895:768]),
    .read_data    (bank_read_data[895:768])
  );

  isu_sram_256x128 u_bank_w_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[7]),
    .write_enable (bank_write[7]),
    .address      (bank_address[63:56]),
    .write_data   (bank_write_data[1023:896]),
    .read_data    (bank_read_data[1023:896])
  );

  // Constant banks
  isu_sram_256x64 u_const_xy (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (const_enable[0]),
    .write_enable (const_write[0]),
    .address      (const_address[7:0]),
    .write_data   (const_write_data[63:0]),
    .read_data    (const_read_data[63:0])
  );

  isu_sram_256x64 u_const_zw (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (const_enable[1]),
    .write_enable (const_write[1]),
    .address      (const_address[15:8]),
    .write_data   (const_write_data[127:64]),
    .read_data    (const_read_data[127:64])
  );

  // Collectors, holding one bundle for quarter pair 0 and two for quarter pair 1 and the constants
  isu_collector #(
    .GROUPS (4),
    .SETS   (1)
  ) u_collector_pair0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .phase       (phase),
    .read_enable (bank_read),
    .set_select  (stage_odd[0]),
    .read_data   (bank_read_data[511:0]),
    .word        (pair0_word)
  );

  isu_collector #(
    .GROUPS (4),
    .SETS   (2)
  ) u_collector_pair1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .phase       (phase),
    .read_enable (bank_read),
    .set_select  (stage_odd[0]),
    .read_data   (bank_read_data[1023:512]),
    .word        (pair1_word)
  );

  isu_collector #(
    .GROUPS (1),
    .SETS   (2)
  ) u_collector_const (
    .clk         (clk),
    .scan_en     (scan_en),
    .phase       (phase),
    .read_enable (line_read),
    .set_select  (stage_odd[0]),
    .read_data   (const_read_data),
    .word        (const_word)
  );

  isu_crossbar u_crossbar (
    .clk              (clk),
    .scan_en          (scan_en),
    .phase            (phase),
    .decoded_valid    (stage_valid[0]),
    .stage_odd        (stage_odd),
    .accepted         (accepted),
    .accepted_odd     (accepted_odd),
    .literals         (literals),
    .source_kind      (source_kind),
    .source_component (source_component),
    .source_cycle     (source_cycle),
    .source_index     (source_index),
    .line_address     (line_read_address),
    .pair0_word       (pair0_word),
    .pair1_word       (pair1_word),
    .const_word       (const_word),
    .result           (result),
    .store            (store),
    .forward_select   (forward_select),
    .operand          (operand)
  );

  isu_forward u_forward (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .phase          (phase),
    .stage_valid    (stage_valid[3:2]),
    .stage_legal    (stage_legal[3:2]),
    .stage_wave     (stage_wave),
    .res_data       (res_data),
    .result         (result),
    .store          (store),
    .forward_select (forward_select),
    .writeback_slot (writeback_slot),
    .writeback_word (writeback_word)
  );

  isu_issue u_issue (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .stage_valid     (stage_valid[1:0]),
    .issue_legal     (stage_legal[1]),
    .issue_wave      (stage_wave[5:3]),
    .source_negate   (source_negate),
    .source_absolute (source_absolute),
    .opcode          (opcode),
    .operand         (operand),
    .alu_valid       (alu_valid),
    .alu_wave        (alu_wave),
    .alu_quarter     (alu_quarter),
    .alu_illegal     (alu_illegal),
    .alu_operand     (alu_operand),
    .alu_opcode      (alu_opcode)
  );

  isu_fetch_buffer u_fetch_buffer (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .fetch_valid     (fetch_valid),
    .fetch_wave      (fetch_wave),
    .fetch_reg       (fetch_reg),
    .fetch_half      (fetch_half),
    .fetch_qpair     (fetch_qpair),
    .fetch_data      (fetch_data),
    .fetch_ready     (fetch_ready),
    .const_valid     (const_valid),
    .const_addr      (const_addr),
    .const_data      (const_data),
    .const_ready     (const_ready),
    .next_valid      (fetch_next_valid),
    .next_wave       (fetch_next_wave),
    .next_register   (fetch_next_register),
    .next_half       (fetch_next_half),
    .next_qpair      (fetch_next_qpair),
    .next_data       (fetch_next_data),
    .fetch_written   (fetch_written),
    .hold_off        (fetch_hold_off),
    .waves_queued    (fetch_waves_queued),
    .fill_next_valid (fill_next_valid),
    .fill_address    (fill_address),
    .fill_data       (fill_data),
    .fill_written    (fill_written)
  );

  isu_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .base          (base),
    .illegal_clear (illegal_clear),
    .illegal_count (illegal_count),
    .debug_request (debug_request),
    .debug_bank    (debug_bank),
    .debug_address (debug_address),
    .debug_done    (debug_done),
    .debug_data    (debug_data)
  );

endmodule
