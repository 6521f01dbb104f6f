// Midpoint register stage for the outbound beats, the strobe and the reset.
module ttd_spine_station (
  input  logic        clk,
  input  logic        rst_n,                       // the top's reset

  input  logic        in_valid,
  input  logic [7:0]  in_sel,
  input  logic [2:0]  in_op,
  input  logic [8:0]  in_addr,
  input  logic [31:0] in_data,
  input  logic        in_strobe,

  output logic        out_valid,
  output logic [7:0]  out_sel,
  output logic [2:0]  out_op,
  output logic [8:0]  out_addr,
  output logic [31:0] out_data,
  output logic        out_strobe,
  output logic        out_rst_n                    // to every partition
);

  always_ff @(posedge clk) begin
    out_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_strobe <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_strobe <= in_strobe;
    end
  end

  always_ff @(posedge clk) begin
    out_sel <= in_sel;
    out_op <= in_op;
    out_addr <= in_addr;
    out_data <= in_data;
  end

endmodule
