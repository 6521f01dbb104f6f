// Delay unit whose data outputs are seen only in a cycle that loads a lane.
module ttd_delay_unit_loaded #(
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

  logic [6:0]  unit_number;
  logic [9:0]  unit_coarse;
  logic [15:0] unit_residual;
  logic [79:0] unit_points;
  logic        loaded;

  // Release 1.0's unit has no scan_en, which the implicit connection skips.
  ttd_delay_unit #(
    .LANES (LANES)
  ) u_unit (
    .*,
    .element_number (unit_number),
    .coarse         (unit_coarse),
    .residual       (unit_residual),
    .points         (unit_points)
  );

  // Each lane takes these only in the cycle of its own element_load bit.
  assign loaded = |element_load;
  assign element_number = unit_number & {7{loaded}};
  assign coarse = unit_coarse & {10{loaded}};
  assign residual = unit_residual & {16{loaded}};
  assign points = unit_points & {80{loaded}};

endmodule
