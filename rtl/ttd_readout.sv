// Readout streams a written bank to the tiles through a three-entry output buffer.
module ttd_readout (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic        bank,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,
  output logic        finish,          // last beat taken
  output logic        rdo_valid,
  input  logic        rdo_ready,
  output logic [63:0] rdo_data,
  output logic [8:0]  rdo_addr
);

  // READ ISSUE
  // A read is issued only while the buffered and in-flight beats number fewer
  // than three, which keeps rdo_ready off the macro address.
  logic       reading;
  logic       in_flight;
  logic [2:0] buffered;                // thermometer, entry 0 is the port

  assign read_enable = reading & ~buffered[2] & ~(buffered[1] & in_flight);

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      reading <= start | (reading & ~(read_enable & (read_address == 8'd255)));
      in_flight <= read_enable;
    end
  end

  // The read address loads only at the start and at each read, through a
  // clock gate of its own.
  logic address_clk;

  ttd_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (start | read_enable),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (start) begin
      read_address <= 8'd0;
    end else begin
      read_address <= read_address + 8'd1;
    end
  end

  // OUTPUT BUFFER
  // The entries and the beat count load on rdo_ready, which reaches them on
  // their data pins only; they have no clock gate, so that no gate enable
  // depends on rdo_ready.
  logic        presented;
  logic        take;
  logic [2:0]  kept;
  logic [2:0]  fill;
  logic [63:0] entry [3];
  logic [7:0]  beat;                   // element and half of the beat on the port

  // The port goes idle as soon as the reset reaches the partition, one edge
  // before the buffer clears, so no beat is taken while the logic is in reset.
  assign presented = buffered[0] & ~reset;
  assign take = presented & rdo_ready;
  assign kept = take ? {1'b0, buffered[2:1]} : buffered;
  assign fill = {kept[1] & ~kept[2], kept[0] & ~kept[1], ~kept[0]} & {3{in_flight}};

  always_ff @(posedge clk) begin
    if (reset) begin
      buffered <= 3'd0;
    end else begin
      buffered <= kept | fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (fill[i]) begin
        entry[i] <= read_data;
      end else if (take && i < 2) begin
        entry[i] <= entry[(i + 1) % 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat <= 8'd0;
    end else if (take) begin
      beat <= beat + 8'd1;
    end
  end

  assign finish = take & (beat == 8'd255);

  // PORT
  assign rdo_valid = presented;
  assign rdo_data = entry[0] & {64{presented}};
  assign rdo_addr = {bank, beat} & {9{presented}};

endmodule
