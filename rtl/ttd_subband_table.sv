// Subband table of frequency, calibration point and weight in flip-flops.
module ttd_subband_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  address,
  input  logic        write,
  input  logic [26:0] write_data,                  // {w, p, F}
  output logic [31:0] read_data                    // table word, bits 23:19 zero
);

  logic [15:0] frequency_q [16];
  logic [2:0]  point_q [16];
  logic [7:0]  weight_q [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        frequency_q[i] <= 16'd0;
        point_q[i] <= 3'd0;
        weight_q[i] <= 8'd0;
      end
    end else if (write) begin
      frequency_q[address] <= write_data[15:0];
      point_q[address] <= write_data[18:16];
      weight_q[address] <= write_data[26:19];
    end
  end

  assign read_data = {weight_q[address], 5'd0, point_q[address], frequency_q[address]};

endmodule
