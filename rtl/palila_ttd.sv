// Palila-TTD top level with the west logic, the spine stations and eight partitions.
module palila_ttd (
  input  logic        clk,
  input  logic        rst_n,

  // command and response links
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,
  output logic        rsp_valid,
  output logic [31:0] rsp_data,
  input  logic        rsp_ready,

  // beam switch
  input  logic        strobe,

  // readout, one port above each partition
  output logic        rdo0_valid,
  output logic [63:0] rdo0_data,
  output logic [8:0]  rdo0_addr,
  output logic        rdo0_bank,
  input  logic        rdo0_ready,
  output logic        rdo1_valid,
  output logic [63:0] rdo1_data,
  output logic [8:0]  rdo1_addr,
  output logic        rdo1_bank,
  input  logic        rdo1_ready,
  output logic        rdo2_valid,
  output logic [63:0] rdo2_data,
  output logic [8:0]  rdo2_addr,
  output logic        rdo2_bank,
  input  logic        rdo2_ready,
  output logic        rdo3_valid,
  output logic [63:0] rdo3_data,
  output logic [8:0]  rdo3_addr,
  output logic        rdo3_bank,
  input  logic        rdo3_ready,
  output logic        rdo4_valid,
  output logic [63:0] rdo4_data,
  output logic [8:0]  rdo4_addr,
  output logic        rdo4_bank,
  input  logic        rdo4_ready,
  output logic        rdo5_valid,
  output logic [63:0] rdo5_data,
  output logic [8:0]  rdo5_addr,
  output logic        rdo5_bank,
  input  logic        rdo5_ready,
  output logic        rdo6_valid,
  output logic [63:0] rdo6_data,
  output logic [8:0]  rdo6_addr,
  output logic        rdo6_bank,
  input  logic        rdo6_ready,
  output logic        rdo7_valid,
  output logic [63:0] rdo7_data,
  output logic [8:0]  rdo7_addr,
  output logic        rdo7_bank,
  input  logic        rdo7_ready,

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // WEST RESET REGISTER
  logic top_rst_n;

  always_ff @(posedge clk) begin
    top_rst_n <= rst_n;
  end

  // COMMAND DECODER
  logic [3:0]  table_address;
  logic [31:0] table_write_data;
  logic        beam_write;
  logic        subband_write;
  logic [31:0] beam_read_data;
  logic [31:0] subband_read_data;
  logic        request_valid;
  logic [2:0]  request_op;
  logic [8:0]  request_address;
  logic [2:0]  request_partition;
  logic [31:0] request_data;
  logic        return_valid;
  logic [31:0] return_data;
  logic        refresh_done;
  logic        armed;
  logic        streaming;
  logic        active_bank;
  logic [7:0]  dropped_strobes;

  ttd_command_decoder u_decoder (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (cmd_ready),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_ready         (rsp_ready),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .beam_write        (beam_write),
    .subband_write     (subband_write),
    .beam_read_data    (beam_read_data),
    .subband_read_data (subband_read_data),
    .request_valid     (request_valid),
    .request_op        (request_op),
    .request_address   (request_address),
    .request_partition (request_partition),
    .request_data      (request_data),
    .return_valid      (return_valid),
    .return_data       (return_data),
    .refresh_done      (refresh_done),
    .armed             (armed),
    .streaming         (streaming),
    .active_bank       (active_bank),
    .dropped_strobes   (dropped_strobes)
  );

  // TABLES
  ttd_beam_table u_beam_table (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .address    (table_address),
    .write      (beam_write),
    .write_data (table_write_data),
    .read_data  (beam_read_data)
  );

  ttd_subband_table u_subband_table (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .address    (table_address),
    .write      (subband_write),
    .write_data ({table_write_data[31:24], table_write_data[18:0]}),
    .read_data  (subband_read_data)
  );

  // SEQUENCER
  logic        strobe_forward;
  logic        station_valid;
  logic [31:0] station_data;
  logic        station_busy;
  logic        beat_valid;
  logic [7:0]  beat_sel;
  logic [2:0]  beat_op;
  logic [8:0]  beat_addr;
  logic [31:0] beat_data;

  ttd_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .request_valid     (request_valid),
    .request_op        (request_op),
    .request_address   (request_address),
    .request_partition (request_partition),
    .request_data      (request_data),
    .strobe_forward    (strobe_forward),
    .station_valid     (station_valid),
    .station_data      (station_data),
    .station_busy      (station_busy),
    .spi_valid         (beat_valid),
    .spi_sel           (beat_sel),
    .spi_op            (beat_op),
    .spi_addr          (beat_addr),
    .spi_data          (beat_data),
    .return_valid      (return_valid),
    .return_data       (return_data),
    .refresh_done      (refresh_done),
    .armed             (armed),
    .streaming         (streaming)
  );

  // STROBE UNIT
  ttd_strobe_unit u_strobe (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .strobe          (strobe),
    .armed           (armed),
    .strobe_forward  (strobe_forward),
    .active_bank     (active_bank),
    .dropped_strobes (dropped_strobes)
  );

  // SPINE STATIONS
  logic        spine_valid;
  logic [7:0]  spine_sel;
  logic [2:0]  spine_op;
  logic [8:0]  spine_addr;
  logic [31:0] spine_data;
  logic        spine_strobe;
  logic        partition_rst_n;
  logic [7:0]       spo_valid;
  logic [7:0][31:0] spo_data;
  logic [7:0]       spo_busy;

  ttd_spine_station u_spine_station (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .in_valid   (beat_valid),
    .in_sel     (beat_sel),
    .in_op      (beat_op),
    .in_addr    (beat_addr),
    .in_data    (beat_data),
    .in_strobe  (strobe_forward),
    .out_valid  (spine_valid),
    .out_sel    (spine_sel),
    .out_op     (spine_op),
    .out_addr   (spine_addr),
    .out_data   (spine_data),
    .out_strobe (spine_strobe),
    .out_rst_n  (partition_rst_n)
  );

  ttd_return_station u_return_station (
    .clk           (clk),
    .station_rst_n (partition_rst_n),
    .spo_valid     (spo_valid),
    .spo_data      (spo_data),
    .spo_busy      (spo_busy),
    .out_valid     (station_valid),
    .out_data      (station_data),
    .out_busy      (station_busy)
  );

  // PARTITIONS
  // Chain c enters partition 0 from scan_in[c] and leaves partition 7 to
  // scan_out[c]. Scan insertion stitches the top's own flip-flops in after
  // partition 7, between u_part7/scan_out[c] and the scan_out[c] port buffer.
  logic [7:0] scan_chain [9];

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[8];

  ttd_partition u_part0 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .spi_valid  (spine_valid),
    .spi_sel    (spine_sel[0]),
    .spi_op     (spine_op),
    .spi_addr   (spine_addr),
    .spi_data   (spine_data),
    .spi_strobe (spine_strobe),
    .spo_valid  (spo_valid[0]),
    .spo_data   (spo_data[0]),
    .spo_busy   (spo_busy[0]),
    .rdo_valid  (rdo0_valid),
    .rdo_ready  (rdo0_ready),
    .rdo_data   (rdo0_data),
    .rdo_addr   (rdo0_addr),
    .rdo_bank   (rdo0_bank),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[0]),
    .scan_out   (scan_chain[1])
  );

  ttd_partition u_part1 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .spi_valid  (spine_valid),
    .spi_sel    (spine_sel[1]),
    .spi_op     (spine_op),
    .spi_addr   (spine_addr),
    .spi_data   (spine_data),
    .spi_strobe (spine_strobe),
    .spo_valid  (spo_valid[1]),
    .spo_data   (spo_data[1]),
    .spo_busy   (spo_busy[1]),
    .rdo_valid  (rdo1_valid),
    .rdo_ready  (rdo1_ready),
    .rdo_data   (rdo1_data),
    .rdo_addr   (rdo1_addr),
    .rdo_bank   (rdo1_bank),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[1]),
    .scan_out   (scan_chain[2])
  );

  ttd_partition u_part2 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .spi_valid  (spine_valid),
    .spi_sel    (spine_sel[2]),
    .spi_op     (spine_op),
    .spi_addr   (spine_addr),
    .spi_data   (spine_data),
    .spi_strobe (spine_strobe),
    .spo_valid  (spo_valid[2]),
    .spo_data   (spo_data[2]),
    .spo_busy   (spo_busy[2]),
    .rdo_valid  (rdo2_valid),
    .rdo_ready  (rdo2_ready),
    .rdo_data   (rdo2_data),
    .rdo_addr   (rdo2_addr),
    .rdo_bank   (rdo2_bank),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[2]),
    .scan_out   (scan_chain[3])
  );

  ttd_partition u_part3 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .spi_valid  (spine_valid),
    .spi_sel    (spine_sel[3]),
    .spi_op     (spine_op),
    .spi_addr   (spine_addr),
    .spi_data   (spine_data),
    .spi_strobe (spine_strobe),
    .spo_valid  (spo_valid[3]),
    .spo_data   (spo_data[3]),
    .spo_busy   (spo_busy[3]),
    .rdo_valid  (rdo3_valid),
    .rdo_ready  (rdo3_ready),
    .rdo_data   (rdo3_data),
    .rdo_addr   (rdo3_addr),
    .rdo_bank   (rdo3_bank),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[3]),
    .scan_out   (scan_chain[4])
  );

  ttd_partition u_part4 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .spi_valid  (spine_valid),
    .spi_sel    (spine_sel[4]),
    .spi_op     (spine_op),
    .spi_addr   (spine_addr),
    .spi_data   (spine_data),
    .spi_strobe (spine_strobe),
    .spo_valid  (spo_valid[4]),
    .spo_data   (spo_data[4]),
    .spo_busy   (spo_busy[4]),
    .rdo_valid  (rdo4_valid),
    .rdo_ready  (rdo4_ready),
    .rdo_data   (rdo4_data),
    .rdo_addr   (rdo4_addr),
    .rdo_bank   (rdo4_bank),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[4]),
    .scan_out   (scan_chain[5])
  );

  ttd_partition u_part5 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .spi_valid  (spine_valid),
    .spi_sel    (spine_sel[5]),
    .spi_op     (spine_op),
    .spi_addr   (spine_addr),
    .spi_data   (spine_data),
    .spi_strobe (spine_strobe),
    .spo_valid  (spo_valid[5]),
    .spo_data   (spo_data[5]),
    .spo_busy   (spo_busy[5]),
    .rdo_valid  (rdo5_valid),
    .rdo_ready  (rdo5_ready),
    .rdo_data   (rdo5_data),
    .rdo_addr   (rdo5_addr),
    .rdo_bank   (rdo5_bank),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[5]),
    .scan_out   (scan_chain[6])
  );

  ttd_partition u_part6 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .spi_valid  (spine_valid),
    .spi_sel    (spine_sel[6]),
    .spi_op     (spine_op),
    .spi_addr   (spine_addr),
    .spi_data   (spine_data),
    .spi_strobe (spine_strobe),
    .spo_valid  (spo_valid[6]),
    .spo_data   (spo_data[6]),
    .spo_busy   (spo_busy[6]),
    .rdo_valid  (rdo6_valid),
    .rdo_ready  (rdo6_ready),
    .rdo_data   (rdo6_data),
    .rdo_addr   (rdo6_addr),
    .rdo_bank   (rdo6_bank),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[6]),
    .scan_out   (scan_chain[7])
  );

  ttd_partition u_part7 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .spi_valid  (spine_valid),
    .spi_sel    (spine_sel[7]),
    .spi_op     (spine_op),
    .spi_addr   (spine_addr),
    .spi_data   (spine_data),
    .spi_strobe (spine_strobe),
    .spo_valid  (spo_valid[7]),
    .spo_data   (spo_data[7]),
    .spo_busy   (spo_busy[7]),
    .rdo_valid  (rdo7_valid),
    .rdo_ready  (rdo7_ready),
    .rdo_data   (rdo7_data),
    .rdo_addr   (rdo7_addr),
    .rdo_bank   (rdo7_bank),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[7]),
    .scan_out   (scan_chain[8])
  );

endmodule
