// Wrapper of the 256 by 64 code-store macro, disabled during scan shift.
module ttd_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
