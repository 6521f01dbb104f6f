// Release 1.0's delay unit under the port list of release 1.2, with scan_en unread.
module ttd_delay_unit_scan_port #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             read_valid,
  input  logic [6:0]       read_element,
  input  logic [2:0]       read_lane,
  input  logic [127:0]     calibration,
  input  logic [15:0]      beam_u,
  input  logic [15:0]      beam_v,
  output logic [LANES-1:0] element_load,
  output logic [6:0]       element_number,
  output logic [9:0]       coarse,
  output logic [15:0]      residual,
  output logic [79:0]      points
);

  ttd_delay_unit #(
    .LANES (LANES)
  ) u_unit (.*);

endmodule
