// Release 1.0's readout under the port list of release 1.2, with scan_en unread.
module ttd_readout_scan_port (
  input  logic        clk,
  input  logic        reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        start,
  input  logic        bank,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,
  output logic        finish,
  output logic        rdo_valid,
  input  logic        rdo_ready,
  output logic [63:0] rdo_data,
  output logic [8:0]  rdo_addr
);

  ttd_readout u_unit (.*);

endmodule
