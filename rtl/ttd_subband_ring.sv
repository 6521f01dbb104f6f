// Subband ring holds the subband table and rotates it past one tap during a refresh.
module ttd_subband_ring (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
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

  // The entries are packed arrays, since each entry is written under a clock
  // gate of its own and an unpacked array would be read as one memory.
  logic [15:0][3:0]  index;
  logic [15:0][15:0] frequency;
  logic [15:0][2:0]  point;
  logic [15:0][7:0]  weight;

  // CLOCK GATES
  // The indices change only when the ring turns, so they share one gate. Each
  // entry's subband word has a gate of its own, open when the ring turns or
  // when a write lands in that entry. The reset opens every gate.
  logic index_clk;

  ttd_clock_gate u_index_gate (
    .clk       (clk),
    .enable    (reset | rotate),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (reset) begin
        index[i] <= 4'(i);
      end else begin
        index[i] <= index[(i + 1) % 16];
      end
    end
  end

  // A write matches on the index that arrives at each position, so it lands
  // in the right entry even in a cycle when the ring turns.
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic arriving_hit;
    logic entry_clk;

    assign arriving_hit = write & ((rotate ? index[(i + 1) % 16] : index[i]) == write_index);

    ttd_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (reset | rotate | arriving_hit),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        frequency[i] <= 16'd0;
        point[i] <= 3'd0;
        weight[i] <= 8'd0;
      end else if (arriving_hit) begin
        frequency[i] <= write_word[15:0];
        point[i] <= write_word[18:16];
        weight[i] <= write_word[31:24];
      end else begin
        frequency[i] <= frequency[(i + 1) % 16];
        point[i] <= point[(i + 1) % 16];
        weight[i] <= weight[(i + 1) % 16];
      end
    end
  end

  assign tap_index = index[0];
  assign tap_frequency = frequency[0];
  assign tap_point = point[0];
  assign tap_weight = weight[0];

endmodule
