// Four-state run from an unknown start: one-cycle resets, then traffic over uninitialised SRAMs.
`timescale 1ns/1ps
module four_state_tb;

  localparam int PARTITIONS = 8;
  localparam int WAIT_LIMIT = 4000;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  wire cmd_ready;
  wire rsp_valid;
  wire [31:0] rsp_data;
  logic rsp_ready = 1'b1;
  logic strobe = 1'b0;
  wire [7:0] rdo_valid;
  wire [63:0] rdo_data [PARTITIONS];
  wire [8:0] rdo_addr [PARTITIONS];
  wire [7:0] rdo_bank;
  logic [7:0] rdo_ready = '1;
  wire [7:0] scan_out;

  palila_ttd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .cmd_ready  (cmd_ready),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_ready  (rsp_ready),
    .strobe     (strobe),
    .rdo0_valid (rdo_valid[0]),
    .rdo0_data  (rdo_data[0]),
    .rdo0_addr  (rdo_addr[0]),
    .rdo0_bank  (rdo_bank[0]),
    .rdo0_ready (rdo_ready[0]),
    .rdo1_valid (rdo_valid[1]),
    .rdo1_data  (rdo_data[1]),
    .rdo1_addr  (rdo_addr[1]),
    .rdo1_bank  (rdo_bank[1]),
    .rdo1_ready (rdo_ready[1]),
    .rdo2_valid (rdo_valid[2]),
    .rdo2_data  (rdo_data[2]),
    .rdo2_addr  (rdo_addr[2]),
    .rdo2_bank  (rdo_bank[2]),
    .rdo2_ready (rdo_ready[2]),
    .rdo3_valid (rdo_valid[3]),
    .rdo3_data  (rdo_data[3]),
    .rdo3_addr  (rdo_addr[3]),
    .rdo3_bank  (rdo_bank[3]),
    .rdo3_ready (rdo_ready[3]),
    .rdo4_valid (rdo_valid[4]),
    .rdo4_data  (rdo_data[4]),
    .rdo4_addr  (rdo_addr[4]),
    .rdo4_bank  (rdo_bank[4]),
    .rdo4_ready (rdo_ready[4]),
    .rdo5_valid (rdo_valid[5]),
    .rdo5_data  (rdo_data[5]),
    .rdo5_addr  (rdo_addr[5]),
    .rdo5_bank  (rdo_bank[5]),
    .rdo5_ready (rdo_ready[5]),
    .rdo6_valid (rdo_valid[6]),
    .rdo6_data  (rdo_data[6]),
    .rdo6_addr  (rdo_addr[6]),
    .rdo6_bank  (rdo_bank[6]),
    .rdo6_ready (rdo_ready[6]),
    .rdo7_valid (rdo_valid[7]),
    .rdo7_data  (rdo_data[7]),
    .rdo7_addr  (rdo_addr[7]),
    .rdo7_bank  (rdo_bank[7]),
    .rdo7_ready (rdo_ready[7]),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // CLOCK
  always #0.416667 clk = ~clk;

  // CHECKS
  // rst_n low at edge n puts the top in reset from edge n + 1 and the
  // partitions from edge n + 3. Values sampled at an edge are those of the
  // cycle before it, so the top's outputs are judged from edge n + 2 and the
  // partitions' from edge n + 4.
  int cycle = 0;
  int reset_edge = -1;
  int top_checked = 0;
  int partition_checked = 0;
  int unknown = 0;
  int failures = 0;
  int responses = 0;
  int beats = 0;
  int words_taken = 0;
  logic [31:0] last_response = '0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0 && reset_edge < 0) begin
      reset_edge = cycle;
    end
    if (reset_edge > 0 && cycle >= reset_edge + 2) begin
      top_checked++;
      if ($isunknown({cmd_ready, rsp_valid})) begin
        unknown++;
        if (unknown <= 20) begin
          $display("UNKNOWN at cycle %0d: cmd_ready %b rsp_valid %b", cycle, cmd_ready, rsp_valid);
        end
      end
    end
    // No response of this sequence reads an SRAM, so its words must be known
    // too, and so must the address of every beat.
    if (reset_edge > 0 && cycle >= reset_edge + 2 && rsp_valid === 1'b1 && $isunknown(rsp_data)) begin
      unknown++;
      $display("UNKNOWN at cycle %0d: response word %08x", cycle, rsp_data);
    end
    for (int i = 0; i < PARTITIONS; i++) begin
      if (reset_edge > 0 && cycle >= reset_edge + 4 && $isunknown(rdo_addr[i])) begin
        unknown++;
        $display("UNKNOWN at cycle %0d: rdo%0d_addr %03x", cycle, i, rdo_addr[i]);
      end
    end
    if (reset_edge > 0 && cycle >= reset_edge + 4) begin
      partition_checked++;
      if ($isunknown({rdo_valid, rdo_bank, scan_out})) begin
        unknown++;
        if (unknown <= 20) begin
          $display("UNKNOWN at cycle %0d: rdo_valid %b rdo_bank %b scan_out %b", cycle, rdo_valid, rdo_bank, scan_out);
        end
      end
    end
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      words_taken++;
    end
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      responses++;
      last_response = rsp_data;
    end
    if (rdo_valid[0] === 1'b1 && rdo_ready[0] === 1'b1) begin
      beats++;
    end
  end

  // COMMANDS
  task automatic send(input logic [31:0] word);
    int waited;
    int target;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = word;
    target = words_taken + 1;
    waited = 0;
    while (words_taken < target && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    cmd_valid = 1'b0;
    cmd_data = '0;
    if (waited >= WAIT_LIMIT) begin
      failures++;
      $display("FAIL: command word %08x not taken", word);
    end
  endtask

  task automatic await_responses(input int count);
    int waited;
    waited = 0;
    while (responses < count && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (responses < count) begin
      failures++;
      $display("FAIL: %0d responses after %0d cycles, %0d expected", responses, waited, count);
    end
  endtask

  task automatic reset_one_cycle();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // SEQUENCE
  int expected;

  initial begin
    repeat (5) @(negedge clk);
    reset_one_cycle();

    // status in the first cycle after reset
    send(32'h8000_0000);
    expected = 2;
    await_responses(expected);

    // tables, then a refresh over calibration words never written
    send(32'h1100_0000);
    send(32'h4000_2000);
    send(32'h3100_0000);
    send(32'h0380_0123);
    send(32'h7000_0000);
    expected += 3;
    await_responses(expected);

    // streams, then a strobe once armed
    repeat (400) @(posedge clk);
    send(32'h8000_0000);
    expected += 2;
    await_responses(expected);
    if (last_response[1:0] !== 2'b01) begin
      failures++;
      $display("FAIL: status %08x, armed expected after the streams", last_response);
    end
    @(negedge clk);
    strobe = 1'b1;
    @(negedge clk);
    strobe = 1'b0;

    // one-cycle reset in mid-refresh
    send(32'h7000_0000);
    repeat (150) @(posedge clk);
    responses = 0;
    reset_one_cycle();
    send(32'h8000_0000);
    expected = 2;
    await_responses(expected);
    repeat (50) @(posedge clk);

    if (beats < 256) begin
      failures++;
      $display("FAIL: %0d beats taken on partition 0, a whole stream expected", beats);
    end
    $display("four-state run: %0d cycles, top outputs judged in %0d, partition outputs in %0d, %0d unknown, %0d beats",
             cycle, top_checked, partition_checked, unknown, beats);
    if (unknown == 0 && failures == 0 && partition_checked > 500) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL: time limit");
    $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
