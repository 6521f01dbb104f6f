// Strobe input register, armed gate, dropped count and the top's bank copy.
module ttd_strobe_unit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       strobe,
  input  logic       armed,
  output logic       strobe_forward,               // to the midpoint station
  output logic       active_bank,
  output logic [7:0] dropped_strobes
);

  // The input register has no reset, so a strobe taken at the first edge
  // with rst_n sampled high is gated and counted like any other.
  logic strobe_q;

  always_ff @(posedge clk) begin
    strobe_q <= strobe;
  end

  assign strobe_forward = strobe_q & armed;

  // DROPPED COUNT
  always_ff @(posedge clk) begin
    if (!rst_n)
      dropped_strobes <= 8'd0;
    else if (strobe_q && !armed && dropped_strobes != 8'd255)
      dropped_strobes <= dropped_strobes + 8'd1;
  end

  // ACTIVE BANK
  always_ff @(posedge clk) begin
    if (!rst_n)
      active_bank <= 1'b0;
    else if (strobe_forward)
      active_bank <= !active_bank;
  end

endmodule
