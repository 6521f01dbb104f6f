// Element issue gives lane k the next element at cycle 2k of each 16-cycle round.
module ttd_element_issue #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  output logic       read_valid,       // calibration read of read_element for read_lane
  output logic [6:0] read_element,
  output logic [2:0] read_lane
);

  logic       active;
  logic [3:0] round_cycle;

  assign read_lane = round_cycle[3:1];
  assign read_valid = active & ~round_cycle[0] & (read_lane < 3'(LANES));

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (read_valid && read_element == 7'd127) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      round_cycle <= 4'd0;
      read_element <= 7'd0;
    end else if (active) begin
      round_cycle <= round_cycle + 4'd1;
      if (read_valid) begin
        read_element <= read_element + 7'd1;
      end
    end
  end

endmodule
