// Wrapper of the 128 by 64 calibration macro, disabled during scan shift.
// The macro's clock passes a gate of its own, open only in the cycles that
// enable the macro.
module ttd_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic chip_enable;
  logic ram_clk;

  assign chip_enable = enable & ~scan_en;

  // The gate's test enable is tied inactive: the macro is on no scan chain,
  // and its chip enable is low while scan_en is high.
  ttd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (1'b0),
    .gated_clk (ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
