// Spine beat issue, return collection and the armed and streaming flags.
module ttd_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // requests from the decoder
  input  logic        request_valid,
  input  logic [2:0]  request_op,
  input  logic [8:0]  request_address,
  input  logic [2:0]  request_partition,
  input  logic [31:0] request_data,

  // forwarded strobe
  input  logic        strobe_forward,

  // return station
  input  logic        station_valid,
  input  logic [31:0] station_data,
  input  logic        station_busy,

  // outbound beat to the midpoint station
  output logic        spi_valid,
  output logic [7:0]  spi_sel,
  output logic [2:0]  spi_op,
  output logic [8:0]  spi_addr,
  output logic [31:0] spi_data,

  // to the decoder
  output logic        return_valid,
  output logic [31:0] return_data,
  output logic        refresh_done,
  output logic        armed,
  output logic        streaming
);

  localparam logic [2:0] BEAT_CAL      = 3'd2;
  localparam logic [2:0] BEAT_CAL_READ = 3'd3;
  localparam logic [2:0] BEAT_REFRESH  = 3'd4;

  // BEAT REGISTER
  logic [7:0] select;
  logic       refresh_start;

  // Calibration beats go to one partition, the others to all eight.
  assign select = (request_op == BEAT_CAL || request_op == BEAT_CAL_READ) ? 8'd1 << request_partition : 8'hff;
  assign refresh_start = request_valid && request_op == BEAT_REFRESH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spi_valid <= 1'b0;
    end else begin
      spi_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    spi_sel <= select;
    spi_op <= request_op;
    spi_addr <= request_address;
    spi_data <= request_data;
  end

  // RETURN REGISTER
  logic return_valid_q;
  logic return_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
      return_busy_q <= 1'b0;
    end else begin
      return_valid_q <= station_valid;
      return_busy_q <= station_busy;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= station_data;
  end

  // REFRESH TRACKING
  logic refresh_pending_q;
  logic streaming_q;
  logic armed_q;
  logic stream_end;

  always_ff @(posedge clk) begin
    if (!rst_n)
      refresh_pending_q <= 1'b0;
    else if (refresh_start)
      refresh_pending_q <= 1'b1;
    else if (return_valid_q)
      refresh_pending_q <= 1'b0;
  end

  // While a refresh is pending the only return word is its done beat.
  assign refresh_done = return_valid_q & refresh_pending_q;
  assign return_valid = return_valid_q & !refresh_pending_q;

  // The partitions raise busy long before done and hold it through the
  // stream, so busy low after done marks the end of all eight streams.
  assign stream_end = streaming_q & !return_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      streaming_q <= 1'b0;
    else if (refresh_done)
      streaming_q <= 1'b1;
    else if (stream_end)
      streaming_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      armed_q <= 1'b0;
    else if (stream_end)
      armed_q <= 1'b1;
    else if (refresh_start || strobe_forward)
      armed_q <= 1'b0;
  end

  assign armed = armed_q;
  assign streaming = streaming_q;

endmodule
