// Code store holds the two banks of element words behind one write and read port.
module ttd_code_store #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  bank,            // bank that the refresh and stream use
  input  logic [LANES-1:0]      write_valid,
  input  logic [LANES*8-1:0]    write_address,
  input  logic [LANES*64-1:0]   write_data,
  input  logic                  read_enable,
  input  logic [7:0]            read_address,
  output logic [63:0]           read_data
);

  // LANE WRITE PORT
  // Lanes write in their own two-cycle slots, so at most one request is high.
  logic        write;
  logic [7:0]  lane_address;
  logic [63:0] lane_data;

  always_comb begin
    lane_address = 8'd0;
    lane_data = 64'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_address = lane_address | ({8{write_valid[lane]}} & write_address[8 * lane +: 8]);
      lane_data = lane_data | ({64{write_valid[lane]}} & write_data[64 * lane +: 64]);
    end
  end

  assign write = |write_valid;

  // BANKS
  logic       access;
  logic [7:0] address;
  logic [63:0] read_a;
  logic [63:0] read_b;

  assign access = write | read_enable;
  assign address = write ? lane_address : read_address;

  ttd_sram_256x64 u_bank_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (access & ~bank),
    .write      (write),
    .address    (address),
    .write_data (lane_data),
    .read_data  (read_a)
  );

  ttd_sram_256x64 u_bank_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (access & bank),
    .write      (write),
    .address    (address),
    .write_data (lane_data),
    .read_data  (read_b)
  );

  assign read_data = bank ? read_b : read_a;

endmodule
