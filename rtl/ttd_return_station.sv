// Midpoint register stage for the partitions' return bus.
module ttd_return_station (
  input  logic             clk,
  input  logic             station_rst_n,          // reset as sent to the partitions
  input  logic [7:0]       spo_valid,
  input  logic [7:0][31:0] spo_data,
  input  logic [7:0]       spo_busy,
  output logic             out_valid,
  output logic [31:0]      out_data,
  output logic             out_busy
);

  // Register the reset once more, as each partition does at its pin, so the
  // station clears at the same edge as the partitions. Return words that the
  // partitions still send before that edge are then dropped here and never
  // reach a decoder that has already left reset.
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= station_rst_n;
  end

  // RETURN BUS
  // Words are zero while not valid, so an OR merges the eight partitions.
  logic [31:0] merged_data;

  always_comb begin
    merged_data = 32'd0;
    for (int i = 0; i < 8; i++)
      merged_data = merged_data | spo_data[i];
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      out_valid <= 1'b0;
      out_busy <= 1'b0;
    end else begin
      out_valid <= |spo_valid;
      out_busy <= |spo_busy;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= merged_data;
  end

endmodule
