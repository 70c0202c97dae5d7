// Constant bank macro

module isu_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  // Clock the macro only in the cycles that access it
  // The macro's view charges its clock pin on every edge, enabled or not.
  isu_clock_gate u_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
