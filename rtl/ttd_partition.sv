// Partition that computes, stores and streams the element words of 128 elements.
module ttd_partition #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_valid,
  input  logic        spi_sel,
  input  logic [2:0]  spi_op,
  input  logic [8:0]  spi_addr,
  input  logic [31:0] spi_data,
  input  logic        spi_strobe,
  output logic        spo_valid,
  output logic [31:0] spo_data,
  output logic        spo_busy,
  output logic        rdo_valid,
  input  logic        rdo_ready,
  output logic [63:0] rdo_data,
  output logic [8:0]  rdo_addr,
  output logic        rdo_bank,
  input  logic        scan_en,
  // Scan flip-flops and chains are inserted in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam logic [2:0] OP_SUBBAND = 3'd1;
  localparam logic [2:0] OP_CAL_BEAT = 3'd2;
  localparam logic [2:0] OP_CAL_READ = 3'd3;
  localparam logic [2:0] OP_REFRESH = 3'd4;

  assign scan_out = 8'd0;

  // SPINE INPUT REGISTERS
  logic        rst_n_q;
  logic        reset;
  logic        spine_valid;
  logic        spine_sel;
  logic [2:0]  spine_op;
  logic [8:0]  spine_addr;
  logic [31:0] spine_data;
  logic        spine_strobe;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    spine_sel <= spi_sel;
    spine_op <= spi_op;
    spine_addr <= spi_addr;
    spine_data <= spi_data;
  end

  assign reset = ~rst_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      spine_valid <= 1'b0;
      spine_strobe <= 1'b0;
    end else begin
      spine_valid <= spi_valid;
      spine_strobe <= spi_strobe;
    end
  end

  // BEAT DECODE
  logic beat;
  logic subband_write;
  logic cal_beat;
  logic cal_read;
  logic refresh_start;

  assign beat = spine_valid & spine_sel;
  assign subband_write = beat & (spine_op == OP_SUBBAND);
  assign cal_beat = beat & (spine_op == OP_CAL_BEAT);
  assign cal_read = beat & (spine_op == OP_CAL_READ);
  assign refresh_start = beat & (spine_op == OP_REFRESH);

  // BANK SELECT AND REFRESH STATE
  // A strobe in the same beat as a refresh toggles the bank first, so the
  // refresh writes the bank that is shadow after the toggle.
  logic        bank;
  logic        refresh_bank;
  logic [15:0] beam_u;
  logic [15:0] beam_v;
  logic        refresh_done;
  logic        stream_finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank <= 1'b0;
      spo_busy <= 1'b0;
    end else begin
      bank <= bank ^ spine_strobe;
      spo_busy <= refresh_start | (spo_busy & ~stream_finish);
    end
  end

  // The refresh's bank and beam load only at its start, through a clock
  // gate of their own.
  logic beam_clk;

  ttd_clock_gate u_beam_gate (
    .clk       (clk),
    .enable    (refresh_start),
    .scan_en   (scan_en),
    .gated_clk (beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    refresh_bank <= ~(bank ^ spine_strobe);
    beam_u <= spine_data[31:16];
    beam_v <= spine_data[15:0];
  end

  assign rdo_bank = bank;

  // CALIBRATION STORE
  logic         issue_read;
  logic [6:0]   issue_element;
  logic [2:0]   issue_lane;
  logic [127:0] calibration;
  logic         readback_valid;
  logic [31:0]  readback_data;

  ttd_cal_store u_cal_store (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .beat_write     (cal_beat),
    .beat_read      (cal_read),
    .beat_address   (spine_addr),
    .beat_data      (spine_data),
    .issue_read     (issue_read),
    .issue_element  (issue_element),
    .word           (calibration),
    .readback_valid (readback_valid),
    .readback_data  (readback_data)
  );

  // ELEMENT ISSUE AND DELAY UNIT
  logic [LANES-1:0] element_load;
  logic [6:0]       element_number;
  logic [9:0]       element_coarse;
  logic [15:0]      element_residual;
  logic [79:0]      element_points;

  ttd_element_issue #(
    .LANES (LANES)
  ) u_element_issue (
    .clk          (clk),
    .reset        (reset),
    .start        (refresh_start),
    .read_valid   (issue_read),
    .read_element (issue_element),
    .read_lane    (issue_lane)
  );

  ttd_delay_unit #(
    .LANES (LANES)
  ) u_delay_unit (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_valid     (issue_read),
    .read_element   (issue_element),
    .read_lane      (issue_lane),
    .calibration    (calibration),
    .beam_u         (beam_u),
    .beam_v         (beam_v),
    .element_load   (element_load),
    .element_number (element_number),
    .coarse         (element_coarse),
    .residual       (element_residual),
    .points         (element_points)
  );

  // SUBBAND RING
  // The ring also turns in the cycle that loads a lane, because the lane's
  // tap register takes its first entry at that edge.
  logic [LANES-1:0] lane_holding;
  logic [3:0]       tap_index;
  logic [15:0]      tap_frequency;
  logic [2:0]       tap_point;
  logic [7:0]       tap_weight;

  ttd_subband_ring u_subband_ring (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .rotate        (|{lane_holding, element_load}),
    .write         (subband_write),
    .write_index   (spine_addr[3:0]),
    .write_word    (spine_data),
    .tap_index     (tap_index),
    .tap_frequency (tap_frequency),
    .tap_point     (tap_point),
    .tap_weight    (tap_weight)
  );

  // LANES
  logic [LANES-1:0]    write_valid;
  logic [LANES*8-1:0]  write_address;
  logic [LANES*64-1:0] write_data;
  logic [LANES-1:0]    write_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ttd_lane u_lane (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .load          (element_load[lane]),
      .load_element  (element_number),
      .load_coarse   (element_coarse),
      .load_residual (element_residual),
      .load_points   (element_points),
      .tap_index     (tap_index),
      .tap_frequency (tap_frequency),
      .tap_point     (tap_point),
      .tap_weight    (tap_weight),
      .holding       (lane_holding[lane]),
      .write_valid   (write_valid[lane]),
      .write_address (write_address[8 * lane +: 8]),
      .write_data    (write_data[64 * lane +: 64])
    );

    assign write_last[lane] = write_valid[lane] & (write_address[8 * lane +: 8] == 8'd255);
  end

  // Element 127 is issued last and every lane has the same latency, so its
  // second half is the last word of the refresh.
  assign refresh_done = |write_last;

  // CODE STORE AND READOUT
  logic        read_enable;
  logic [7:0]  read_address;
  logic [63:0] read_data;

  ttd_code_store #(
    .LANES (LANES)
  ) u_code_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .bank          (refresh_bank),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  ttd_readout u_readout (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (refresh_done),
    .bank         (refresh_bank),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .finish       (stream_finish),
    .rdo_valid    (rdo_valid),
    .rdo_ready    (rdo_ready),
    .rdo_data     (rdo_data),
    .rdo_addr     (rdo_addr)
  );

  // SPINE RETURN
  always_ff @(posedge clk) begin
    if (reset) begin
      spo_valid <= 1'b0;
      spo_data <= 32'd0;
    end else begin
      spo_valid <= readback_valid | refresh_done;
      spo_data <= readback_valid ? readback_data : 32'd0;
    end
  end

endmodule
