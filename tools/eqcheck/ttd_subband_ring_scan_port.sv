// Release 1.0's subband ring under the port list of release 1.2, with scan_en unread.
module ttd_subband_ring_scan_port (
  input  logic        clk,
  input  logic        reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rotate,
  input  logic        write,
  input  logic [3:0]  write_index,
  input  logic [31:0] write_word,
  output logic [3:0]  tap_index,
  output logic [15:0] tap_frequency,
  output logic [2:0]  tap_point,
  output logic [7:0]  tap_weight
);

  ttd_subband_ring u_unit (.*);

endmodule
