// Calibration store assembles, holds and reads back the 128-bit calibration words.
module ttd_cal_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         beat_write,     // CAL_BEAT beat
  input  logic         beat_read,      // CAL_READ beat
  input  logic [8:0]   beat_address,   // beat number in 8:7, element in 6:0
  input  logic [31:0]  beat_data,
  input  logic         issue_read,
  input  logic [6:0]   issue_element,
  output logic [127:0] word,           // read data, registered
  output logic         readback_valid,
  output logic [31:0]  readback_data
);

  // WORD ASSEMBLY
  logic [95:0] assembly;
  logic        last_beat;

  assign last_beat = beat_write & (beat_address[8:7] == 2'd3);

  // Each 32-bit part of the assembly has a clock gate of its own, open at
  // the reset and at the beat that writes it.
  for (genvar b = 0; b < 3; b++) begin : g_assembly
    logic part_clk;

    ttd_clock_gate u_part_gate (
      .clk       (clk),
      .enable    (reset | (beat_write & (beat_address[8:7] == 2'(b)))),
      .scan_en   (scan_en),
      .gated_clk (part_clk)
    );

    always_ff @(posedge part_clk) begin
      if (reset) begin
        assembly[32 * b +: 32] <= 32'd0;
      end else begin
        assembly[32 * b +: 32] <= beat_data;
      end
    end
  end

  // MACRO PORT
  logic         enable;
  logic [6:0]   address;
  logic [127:0] write_word;
  logic [127:0] read_word;

  assign enable = issue_read | beat_read | last_beat;
  assign address = issue_read ? issue_element : beat_address[6:0];
  assign write_word = {beat_data, assembly};

  ttd_sram_128x64 u_cal_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (last_beat),
    .address    (address),
    .write_data (write_word[63:0]),
    .read_data  (read_word[63:0])
  );

  ttd_sram_128x64 u_cal_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (last_beat),
    .address    (address),
    .write_data (write_word[127:64]),
    .read_data  (read_word[127:64])
  );

  // READ DATA REGISTER
  logic read_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= issue_read | beat_read;
    end
  end

  logic word_clk;

  ttd_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_word;
  end

  // READBACK, BITS 31:0 FIRST
  logic       readback_pending;
  logic [1:0] readback_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      readback_pending <= 1'b0;
      readback_valid <= 1'b0;
    end else begin
      readback_pending <= beat_read;
      readback_valid <= readback_pending | (readback_valid & (readback_count != 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    if (readback_pending) begin
      readback_count <= 2'd0;
    end else if (readback_valid) begin
      readback_count <= readback_count + 2'd1;
    end
  end

  assign readback_data = word[32 * readback_count +: 32];

endmodule
