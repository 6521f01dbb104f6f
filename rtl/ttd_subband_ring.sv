// Subband ring holds the subband table and rotates it past one tap during a refresh.
module ttd_subband_ring (
  input  logic        clk,
  input  logic        reset,
  input  logic        rotate,
  input  logic        write,
  input  logic [3:0]  write_index,
  // Bits 23:19 of a subband word are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_word,      // F in 15:0, p in 18:16, w in 31:24
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  tap_index,
  output logic [15:0] tap_frequency,
  output logic [2:0]  tap_point,
  output logic [7:0]  tap_weight
);

  logic [3:0]  index [16];
  logic [15:0] frequency [16];
  logic [2:0]  point [16];
  logic [7:0]  weight [16];

  logic [3:0]  next_index [16];
  logic [15:0] next_frequency [16];
  logic [2:0]  next_point [16];
  logic [7:0]  next_weight [16];

  // A write matches on the index that arrives at each position, so it lands
  // in the right entry even in a cycle when the ring turns.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (rotate) begin
        next_index[i] = index[(i + 1) % 16];
        next_frequency[i] = frequency[(i + 1) % 16];
        next_point[i] = point[(i + 1) % 16];
        next_weight[i] = weight[(i + 1) % 16];
      end else begin
        next_index[i] = index[i];
        next_frequency[i] = frequency[i];
        next_point[i] = point[i];
        next_weight[i] = weight[i];
      end
      if (write && next_index[i] == write_index) begin
        next_frequency[i] = write_word[15:0];
        next_point[i] = write_word[18:16];
        next_weight[i] = write_word[31:24];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (reset) begin
        index[i] <= 4'(i);
        frequency[i] <= 16'd0;
        point[i] <= 3'd0;
        weight[i] <= 8'd0;
      end else begin
        index[i] <= next_index[i];
        frequency[i] <= next_frequency[i];
        point[i] <= next_point[i];
        weight[i] <= next_weight[i];
      end
    end
  end

  assign tap_index = index[0];
  assign tap_frequency = frequency[0];
  assign tap_point = point[0];
  assign tap_weight = weight[0];

endmodule
