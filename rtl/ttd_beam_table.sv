// Beam table of sixteen direction-cosine pairs in flip-flops.
module ttd_beam_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  address,
  input  logic        write,
  input  logic [31:0] write_data,                  // {u, v}
  output logic [31:0] read_data
);

  logic [31:0] entry_q [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++)
        entry_q[i] <= 32'd0;
    end else if (write) begin
      entry_q[address] <= write_data;
    end
  end

  assign read_data = entry_q[address];

endmodule
