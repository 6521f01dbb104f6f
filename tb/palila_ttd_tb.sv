module palila_ttd_tb;

  localparam int PARTITIONS = 8;
  localparam int ELEMENTS = 128;
  localparam int BEATS = 2 * ELEMENTS;
  localparam int SLOTS = 8;                  // element-word images held at once
  localparam int STROBE_LATENCY = 4;
  localparam int WAIT_LIMIT = 60000;         // cycles any one directive may wait
  localparam int RUN_LIMIT = 120000;         // cycles of a whole run
  localparam int ERROR_LIMIT = 20;

  // CLOCK AND RUN SELECTION
  real period_ns = 0.833334;
  string test_name = "workload";
  int unsigned seed = 1;
  logic clk = 1'b0;
  int cycle = 0;                             // number of the last rising edge
  int errors = 0;
  bit finished = 1'b0;
  bit verbose = 1'b0;
  int lanes = 0;                             // built LANES, from +lanes
  int refresh_limit = 0;                     // 2048 / lanes + 64

  // PORTS
  logic rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  wire cmd_ready;
  wire rsp_valid;
  wire [31:0] rsp_data;
  logic rsp_ready = 1'b0;
  logic strobe = 1'b0;
  wire [7:0] rdo_valid;
  wire [63:0] rdo_data [PARTITIONS];
  wire [8:0] rdo_addr [PARTITIONS];
  wire [7:0] rdo_bank;
  logic [7:0] rdo_ready = '0;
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

  // BENCH STATE
  // Traffic settings, written by the directives.
  int cmd_gap_percent = 0;
  int rsp_stall_percent = 0;
  int rsp_hold_left = 0;
  logic [7:0] rdo_held = '0;
  logic [7:0] rdo_randomised = '0;
  int rdo_stall_percent = 0;

  // Command link.
  logic [31:0] cmd_queue [$];
  int gap_left = 0;
  bit gap_drawn = 1'b0;
  int words_taken = 0;
  int headers_taken = 0;
  int header_edge = 0;
  bit cmd_taken_last = 1'b0;               // a word was taken at the last edge
  bit expect_header = 1'b1;                // decoder's view of the next command word
  int payload_left = 0;
  bit blocked = 1'b0;                      // a whole packet is in work

  // Response link.
  logic [31:0] rsp_values [$];
  logic [31:0] rsp_masks [$];
  logic [31:0] last_response = '0;
  bit rsp_expect_header = 1'b1;
  int rsp_left = 0;

  // Streams. Image slot s holds the element words of stream s modulo SLOTS.
  logic [127:0] image [SLOTS * PARTITIONS * ELEMENTS];
  int stream_bank [SLOTS];
  int stream_tail = 0;
  int stream_head [PARTITIONS];
  int beat_index [PARTITIONS];
  int first_beat_edge [PARTITIONS];
  bit stream_waited [PARTITIONS];
  int streams_taken = 0;
  int full_rate_streams = 0;
  bit last_beat_hold = 1'b0;               // directive Z in progress

  // Strobes.
  byte strobe_queue [$];
  byte strobe_expect = ".";
  int strobe_edges [$];
  byte strobe_expects [$];
  int join_offset = 0;
  byte join_expect = ".";
  bit join_armed = 1'b0;
  int join_left = 0;
  int last_strobe_edge = -100;
  logic [7:0] bank_last = '0;

  // Reset.
  logic [7:0] rst_seen = '1;               // rst_n sampled at this edge (bit 0) and the seven before
  int flush_tail = 0;
  int stream_flush_edge = -1;
  bit top_started = 1'b0;
  bit part_started = 1'b0;
  logic judge = 1'b0;                      // handshake rules apply at this edge

  // Tiles. Each partition's tiles keep one copy of every element word per
  // bank, filled from the beats taken, and tile_stream names the stream that
  // wrote each half word (-1 for none).
  int tile_stream [PARTITIONS][2][BEATS];
  int tile_complete [PARTITIONS][2];       // newest stream taken whole into each bank
  int tile_switches = 0;

  // Figures.
  bit refresh_pending = 1'b0;
  int refresh_edge = 0;
  int refresh_count = 0;
  int refresh_cycles = 0;
  int strobe_count = 0;
  int strobe_cycles = 0;

  // REPORTING
  // A function, not a task: Verilator's split C++ output fails to compile a
  // task that takes a string. The edge process ends the run at the limit.
  function automatic void fail(input string text);
    if (!finished) begin
      errors++;
      $display("MISMATCH at cycle %0d: %s", cycle, text);
    end
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    if (test_name == "workload" && errors == 0) begin
      if (refresh_count == 0 || strobe_count == 0) begin
        fail("workload measured no refresh or no strobe");
      end else begin
        $display("FIGURE refresh_cycles %0d", refresh_cycles);
        $display("FIGURE strobe_cycles %0d", strobe_cycles);
      end
    end
    $display("run %s: %0d cycles, %0d refreshes, %0d streams per partition (%0d at full rate), %0d switches",
             test_name, cycle, refresh_count, streams_taken, full_rate_streams, strobe_count);
    $display("tile copies checked at %0d bank changes of single partitions, refresh limit %0d cycles at %0d lanes",
             tile_switches, refresh_limit, lanes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", errors);
    end
    finished = 1'b1;
    $finish;
  endtask

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns * 1ns / 2.0);
      /* verilator lint_on ZERODLY */
      clk = ~clk;
      if ($realtime == 0) begin
        $display("BENCH FAIL: the time precision is too coarse for a period of %f ns", period_ns);
        $finish;
      end
    end
  end

  // EDGE PROCESS
  // Everything the bench samples is read here, at the rising edge, and every
  // input of the block is driven from here with nonblocking assignments.
  always @(posedge clk) begin
    bit cmd_fire;
    bit rsp_fire;
    bit reset_start;
    bit present;
    logic [7:0] next_ready;
    logic next_strobe;
    byte next_expect;

    cycle = cycle + 1;
    rst_seen = {rst_seen[6:0], rst_n};
    reset_start = !rst_seen[0] && rst_seen[1];
    cmd_fire = cmd_valid && cmd_ready;
    rsp_fire = rsp_valid && rsp_ready;
    if (cycle > RUN_LIMIT) begin
      fail("watchdog: run limit reached");
      finish_run();
    end
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end

    check_reset_outputs();
    check_command(cmd_fire);
    check_response(rsp_fire);
    for (int i = 0; i < PARTITIONS; i++) begin
      check_readout(i);
    end
    check_strobes();

    if (reset_start) begin
      top_started = 1'b1;
      cmd_queue.delete();
      rsp_values.delete();
      rsp_masks.delete();
      gap_left = 0;
      gap_drawn = 1'b0;
      expect_header = 1'b1;
      payload_left = 0;
      blocked = 1'b0;
      rsp_expect_header = 1'b1;
      rsp_left = 0;
      refresh_pending = 1'b0;
      strobe_queue.delete();
      strobe_edges.delete();
      strobe_expects.delete();
      join_armed = 1'b0;
      join_left = 0;
      last_beat_hold = 1'b0;
      stream_flush_edge = cycle + 2;
    end
    if (cycle == stream_flush_edge) begin
      part_started = 1'b1;
      for (int i = 0; i < PARTITIONS; i++) begin
        if (stream_head[i] < flush_tail) begin
          stream_head[i] = flush_tail;
          beat_index[i] = 0;
          stream_waited[i] = 1'b0;
        end
      end
    end
    judge <= part_started && (rst_seen[5:0] == 6'h3f);

    // command driver
    present = 1'b0;
    if (!rst_seen[0]) begin
      cmd_valid <= 1'b0;
      cmd_data <= '0;
    end else if (cmd_valid && !cmd_fire) begin
      cmd_valid <= 1'b1;
    end else if (gap_left > 0) begin
      gap_left--;
      cmd_valid <= 1'b0;
      cmd_data <= $urandom;
    end else if (cmd_queue.size() > 0) begin
      if (!gap_drawn && cmd_gap_percent > 0 && $urandom_range(99) < cmd_gap_percent) begin
        gap_left = $urandom_range(7);
        gap_drawn = 1'b1;
        cmd_valid <= 1'b0;
        cmd_data <= $urandom;
      end else begin
        gap_drawn = 1'b0;
        present = 1'b1;
        cmd_valid <= 1'b1;
        cmd_data <= cmd_queue[0];
      end
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= $urandom;
    end

    // response ready
    if (rsp_hold_left > 0) begin
      rsp_hold_left--;
      rsp_ready <= 1'b0;
    end else if (!top_started) begin
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= !(rsp_stall_percent > 0 && $urandom_range(99) < rsp_stall_percent);
    end

    // readout ready
    for (int i = 0; i < PARTITIONS; i++) begin
      if (!part_started || rdo_held[i]) begin
        next_ready[i] = 1'b0;
      end else if (rdo_randomised[i]) begin
        next_ready[i] = !($urandom_range(99) < rdo_stall_percent);
      end else begin
        next_ready[i] = 1'b1;
      end
      if (last_beat_hold && stream_head[i] != stream_tail && beat_index[i] == BEATS - 1) begin
        next_ready[i] = 1'b0;
      end
    end

    // strobe
    next_strobe = 1'b0;
    next_expect = ".";
    if (join_left == 1) begin
      next_strobe = 1'b1;
      next_expect = join_expect;
      join_left = 0;
      $display("cycle %0d: strobe %0d cycles after the REFRESH header, sampled at the next edge", cycle, join_offset);
    end else if (join_left > 1) begin
      join_left--;
    end
    if (present && join_armed && join_offset == 0 && expect_header) begin
      next_strobe = 1'b1;
      next_expect = join_expect;
      join_armed = 1'b0;
    end
    if (last_beat_hold && last_beats_waiting()) begin
      next_ready = '1;
      next_strobe = 1'b1;
      next_expect = "0";
      last_beat_hold = 1'b0;
    end
    if (!next_strobe && strobe_queue.size() > 0) begin
      next_expect = strobe_queue.pop_front();
      next_strobe = (next_expect != ".");
    end
    rdo_ready <= next_ready;
    strobe <= next_strobe;
    strobe_expect <= next_expect;
  end

  function automatic bit last_beats_waiting();
    for (int i = 0; i < PARTITIONS; i++) begin
      if (stream_head[i] == stream_tail || beat_index[i] != BEATS - 1 || !rdo_valid[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // RESET VALUES
  // rst_n low at edge n: the top is in reset from edge n + 1 and the partitions
  // from edge n + 3, so the ports must show their reset values from then on.
  task automatic check_reset_outputs();
    if (!rst_seen[1] && cmd_ready !== 1'b0) begin
      fail("cmd_ready high during reset");
    end
    if ((!rst_seen[1] || !rst_seen[2]) && (rsp_valid !== 1'b0 || rsp_data !== '0)) begin
      fail($sformatf("response port not idle during reset (valid %b, data %08x)", rsp_valid, rsp_data));
    end
    if (!rst_seen[3] || !rst_seen[4]) begin
      for (int i = 0; i < PARTITIONS; i++) begin
        if (rdo_valid[i] !== 1'b0 || rdo_data[i] !== '0 || rdo_addr[i] !== '0) begin
          fail($sformatf("readout %0d not idle during reset", i));
        end
      end
    end
    if (!rst_seen[4] && rdo_bank !== '0) begin
      fail($sformatf("rdo_bank %02x during reset, bank A expected", rdo_bank));
    end
    if (rst_seen[1] && rst_seen[2] && !rst_seen[3] && !cmd_taken_last && cmd_ready !== 1'b1) begin
      fail("cmd_ready still low in the second cycle after reset");
    end
    if (judge && $isunknown({cmd_ready, rsp_valid, rdo_valid, rdo_bank})) begin
      fail($sformatf("control output unknown: cmd_ready %b rsp_valid %b rdo_valid %b rdo_bank %b",
                     cmd_ready, rsp_valid, rdo_valid, rdo_bank));
    end
  endtask

  // COMMAND LINK
  task automatic check_command(input bit fire);
    logic [31:0] word;
    if (top_started && blocked && cmd_ready !== 1'b0) begin
      fail("cmd_ready high while a packet is in work");
    end
    if (top_started && !blocked && rst_seen[2:0] == 3'b111 && cmd_ready !== 1'b1) begin
      fail(expect_header ? "cmd_ready low while the decoder waits for a header"
                         : "cmd_ready low while the decoder waits for a payload word");
    end
    cmd_taken_last = 1'b0;
    if (!fire) begin
      return;
    end
    word = cmd_data;
    if (cmd_queue.size() > 0) begin
      void'(cmd_queue.pop_front());
    end
    if (!rst_seen[0]) begin
      return;
    end
    cmd_taken_last = 1'b1;
    words_taken++;
    if (expect_header) begin
      headers_taken++;
      header_edge = cycle;
      payload_left = int'(word[27:24]);
      if (word[31:28] == 4'd7 && word[27:24] == 0) begin
        refresh_pending = 1'b1;
        refresh_edge = cycle;
      end
      if (join_armed && join_offset > 0) begin
        join_left = join_offset;
        join_armed = 1'b0;
      end
    end else begin
      payload_left--;
    end
    expect_header = (payload_left == 0);
    if (payload_left == 0) begin
      blocked = 1'b1;
    end
  endtask

  // RESPONSE LINK
  task automatic check_response(input bit fire);
    logic [31:0] value;
    logic [31:0] mask;
    if (!top_started) begin
      return;
    end
    if (refresh_pending && rsp_valid && rsp_expect_header) begin
      refresh_pending = 1'b0;
      if (rsp_data[31:28] == 4'd7 && rsp_data[23:16] == 0) begin
        refresh_count++;
        if (cycle - refresh_edge > refresh_cycles) begin
          refresh_cycles = cycle - refresh_edge;
        end
        if (cycle - refresh_edge > refresh_limit) begin
          fail($sformatf("REFRESH answered after %0d cycles, limit %0d at %0d lanes",
                         cycle - refresh_edge, refresh_limit, lanes));
        end
      end
    end
    if (!rsp_expect_header && rst_seen[1:0] == 2'b11 && rsp_valid !== 1'b1) begin
      fail("rsp_valid low between two words of one response");
    end
    if (!fire) begin
      return;
    end
    last_response = rsp_data;
    if (!blocked) begin
      fail($sformatf("response word %08x while no packet is in work", rsp_data));
    end
    if (rsp_values.size() == 0) begin
      fail($sformatf("response word %08x not expected", rsp_data));
    end else begin
      value = rsp_values.pop_front();
      mask = rsp_masks.pop_front();
      if ((rsp_data & mask) !== value) begin
        fail($sformatf("response word %08x, expected %08x under mask %08x", rsp_data, value, mask));
      end
    end
    if (rsp_expect_header) begin
      rsp_left = int'(rsp_data[27:24]);
    end else begin
      rsp_left--;
    end
    rsp_expect_header = (rsp_left == 0);
    if (rsp_left == 0) begin
      blocked = 1'b0;
    end
  endtask

  // READOUT
  task automatic check_readout(input int i);
    int slot;
    int element;
    int half;
    int bank;
    logic [127:0] word;
    logic [63:0] data;
    logic [8:0] address;
    bit pending;
    if (!part_started) begin
      return;
    end
    pending = (stream_head[i] != stream_tail);
    if (rdo_valid[i] && !pending && rst_seen[3:0] == 4'hf) begin
      fail($sformatf("partition %0d presents beat %03x with no stream expected", i, rdo_addr[i]));
      return;
    end
    if (!pending) begin
      return;
    end
    if (beat_index[i] == 0 ? (rdo_valid[i] && !rdo_ready[i]) : !rdo_ready[i]) begin
      stream_waited[i] = 1'b1;
    end
    if (!(rdo_valid[i] && rdo_ready[i])) begin
      return;
    end
    slot = stream_head[i] % SLOTS;
    element = beat_index[i] / 2;
    half = beat_index[i] % 2;
    bank = stream_bank[slot];
    word = image[(slot * PARTITIONS + i) * ELEMENTS + element];
    data = (half != 0) ? word[127:64] : word[63:0];
    address = {rdo_addr[i][8], 7'(element), 1'(half)};
    if (rdo_addr[i] !== address || (bank < 2 && rdo_addr[i][8] !== bank[0])) begin
      fail($sformatf("partition %0d beat %0d: rdo_addr %03x, expected element %0d half %0d of bank %0d",
                     i, beat_index[i], rdo_addr[i], element, half, bank));
    end
    if (rdo_addr[i][8] !== ~rdo_bank[i]) begin
      fail($sformatf("partition %0d beat %0d: bank %0d is the active bank, not the shadow bank",
                     i, beat_index[i], rdo_addr[i][8]));
    end
    if (rdo_data[i] !== data) begin
      fail($sformatf("partition %0d element %0d half %0d: data %016x, expected %016x",
                     i, element, half, rdo_data[i], data));
    end
    tile_stream[i][int'(rdo_addr[i][8] === 1'b1)][beat_index[i]] = stream_head[i];
    if (beat_index[i] == 0) begin
      first_beat_edge[i] = cycle;
    end
    beat_index[i]++;
    if (beat_index[i] == BEATS) begin
      tile_complete[i][int'(rdo_addr[i][8] === 1'b1)] = stream_head[i];
      if (!stream_waited[i] && cycle - first_beat_edge[i] != BEATS - 1) begin
        fail($sformatf("partition %0d: stream took %0d cycles with rdo_ready high",
                       i, cycle - first_beat_edge[i] + 1));
      end
      if (i == 0) begin
        streams_taken++;
        if (!stream_waited[i]) begin
          full_rate_streams++;
        end
      end
      stream_head[i]++;
      beat_index[i] = 0;
      stream_waited[i] = 1'b0;
    end
  endtask

  // STROBES AND BANK SELECT
  // Each strobe is resolved STROBE_LATENCY edges after the edge that samples
  // it: the banks must have toggled after the edge before, or not at all.
  task automatic check_strobes();
    bit quiet;
    bit toggled;
    int edge_seen;
    byte expect_seen;
    quiet = (rst_seen[5:1] != 5'h1f) || !part_started;
    if (strobe && rst_seen[0]) begin
      strobe_edges.push_back(cycle);
      strobe_expects.push_back(strobe_expect);
      last_strobe_edge = cycle;
    end
    toggled = (rdo_bank !== bank_last);
    if (!quiet && !$isunknown(rdo_bank)) begin
      for (int i = 0; i < PARTITIONS; i++) begin
        if (rdo_bank[i] !== bank_last[i]) begin
          check_tiles(i, int'(rdo_bank[i]));
        end
      end
    end
    if (!quiet && toggled) begin
      if (rdo_bank !== 8'h00 && rdo_bank !== 8'hff) begin
        fail($sformatf("rdo_bank changed to %02x, not in all partitions at once", rdo_bank));
      end
      if (strobe_edges.size() == 0 || strobe_edges[0] != cycle - STROBE_LATENCY) begin
        fail($sformatf("rdo_bank changed %0d cycles after the last strobe, %0d expected",
                       cycle - last_strobe_edge, STROBE_LATENCY));
      end else begin
        edge_seen = strobe_edges.pop_front();
        expect_seen = strobe_expects.pop_front();
        strobe_count++;
        if (cycle - edge_seen > strobe_cycles) begin
          strobe_cycles = cycle - edge_seen;
        end
        if (expect_seen == "0") begin
          fail($sformatf("strobe of cycle %0d switched the banks but must be dropped", edge_seen));
        end else if (expect_seen == "x") begin
          $display("cycle %0d: undecided strobe of cycle %0d switched the banks", cycle, edge_seen);
        end
      end
    end
    while (strobe_edges.size() > 0 && strobe_edges[0] <= cycle - STROBE_LATENCY) begin
      edge_seen = strobe_edges.pop_front();
      expect_seen = strobe_expects.pop_front();
      if (expect_seen == "1") begin
        fail($sformatf("strobe of cycle %0d dropped but armed was set", edge_seen));
      end else if (expect_seen == "x") begin
        $display("cycle %0d: undecided strobe of cycle %0d dropped", cycle, edge_seen);
      end
    end
    bank_last = rdo_bank;
  endtask

  // TILE COPIES AT THE SWITCH
  // The tiles switch to the new active bank in the cycle that rdo_bank changes,
  // so every word of their copy of that bank must come from the newest stream
  // into it, and that stream must be newer than the other bank's.
  function automatic void check_tiles(input int i, input int bank);
    int newest;
    int stale;
    tile_switches++;
    newest = tile_complete[i][bank];
    if (beat_index[i] != 0) begin
      fail($sformatf("partition %0d switched to bank %0d with %0d beats of a stream taken", i, bank, beat_index[i]));
    end
    for (int s = stream_head[i]; s < stream_tail; s++) begin
      if (stream_bank[s % SLOTS] == bank) begin
        fail($sformatf("partition %0d switched to bank %0d before its stream %0d was taken", i, bank, s));
      end
    end
    if (newest < 0) begin
      fail($sformatf("partition %0d switched to bank %0d, which the tiles never had a whole stream of", i, bank));
    end else if (newest < tile_complete[i][1 - bank]) begin
      fail($sformatf("partition %0d switched to bank %0d, whose newest whole stream (%0d) is older than bank %0d's (%0d)",
                     i, bank, newest, 1 - bank, tile_complete[i][1 - bank]));
    end
    stale = 0;
    for (int k = 0; k < BEATS; k++) begin
      if (tile_stream[i][bank][k] != newest) begin
        stale++;
      end
    end
    if (stale > 0 && newest >= 0) begin
      fail($sformatf("partition %0d switched to bank %0d with %0d of its %0d words in the tiles not from stream %0d",
                     i, bank, stale, BEATS, newest));
    end
  endfunction

  // HANDSHAKE RULES
  for (genvar i = 0; i < PARTITIONS; i++) begin : g_readout
    assert property (@(posedge clk) judge && rdo_valid[i] && !rdo_ready[i]
                     |=> !judge || (rdo_valid[i] && $stable(rdo_data[i]) && $stable(rdo_addr[i])))
      else fail($sformatf("partition %0d changed or withdrew a beat that was not taken", i));
    assert property (@(posedge clk) judge && !rdo_valid[i] |-> rdo_data[i] === '0 && rdo_addr[i] === '0)
      else fail($sformatf("partition %0d drives data or address while not valid", i));
  end

  assert property (@(posedge clk) judge && rsp_valid && !rsp_ready |=> !judge || (rsp_valid && $stable(rsp_data)))
    else fail("response word changed or withdrawn before it was taken");
  assert property (@(posedge clk) judge && !rsp_valid |-> rsp_data === '0)
    else fail("rsp_data not zero while rsp_valid is low");
  assert property (@(posedge clk) judge |-> rdo_bank === 8'h00 || rdo_bank === 8'hff)
    else fail("partitions show different active banks");

  // DIRECTIVES
  int beats_wanted = 0;

  function automatic bit streams_done();
    for (int i = 0; i < PARTITIONS; i++) begin
      if (stream_head[i] != stream_tail) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit condition_met(input string kind, input int first, input int second);
    if (kind == "sent") begin
      return cmd_queue.size() == 0;
    end else if (kind == "answered") begin
      return cmd_queue.size() == 0 && rsp_values.size() == 0;
    end else if (kind == "streams") begin
      return streams_done();
    end else if (kind == "beats") begin
      return stream_head[first] > second || beat_index[first] >= beats_wanted;
    end else if (kind == "strobes") begin
      return strobe_queue.size() == 0 && strobe_edges.size() == 0 && !strobe && !last_beat_hold && join_left == 0;
    end else if (kind == "words") begin
      return words_taken >= first;
    end else if (kind == "headers") begin
      return headers_taken >= first;
    end else if (kind == "cycle") begin
      return cycle >= first;
    end
    return 1'b1;
  endfunction

  task automatic wait_for(input string kind, input int first = 0, input int second = 0);
    int limit;
    limit = cycle + WAIT_LIMIT;
    while (!finished && !condition_met(kind, first, second)) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("watchdog: waited %0d cycles for %s", WAIT_LIMIT, kind));
        finish_run();
      end
    end
  endtask

  task automatic wait_beats(input int partition, input int beats);
    beats_wanted = beats;
    wait_for("beats", partition, stream_head[partition]);
  endtask

  task automatic run_reset(input int length, input int trigger, input int count);
    case (trigger)
      1: wait_for("words", words_taken + count);
      2: begin
        wait_for("headers", headers_taken + 1);
        wait_for("cycle", header_edge + count - 1);
      end
      3: wait_beats(0, count);
      default: ;
    endcase
    flush_tail = stream_tail;
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic poll_armed(input logic [31:0] value, input logic [31:0] mask);
    int polls;
    wait_for("answered");
    for (polls = 0; polls < 100000; polls++) begin
      cmd_queue.push_back(32'h8000_0000);
      rsp_values.push_back(32'h8100_0000);
      rsp_masks.push_back('1);
      rsp_values.push_back(value);
      rsp_masks.push_back(mask);
      wait_for("answered");
      if (last_response[1:0] == 2'b01) begin
        return;
      end
      if (last_response[1:0] != 2'b10) begin
        fail($sformatf("STATUS %08x: armed and streaming neither 01 nor 10", last_response));
        return;
      end
    end
    fail("armed never set");
  endtask

  initial begin : directives
    int file;
    int count;
    int number;
    int first;
    int second;
    int third;
    logic [31:0] word;
    logic [31:0] mask;
    logic [127:0] element_word;
    string key;
    string text;

    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("lanes=%d", lanes) || lanes < 2 || lanes > 6) begin
      $display("BENCH FAIL: +lanes must give the built LANES, 2 to 6");
      $finish;
    end
    refresh_limit = 2048 / lanes + 64;
    file = $fopen({"tests/cases/", test_name, ".vec"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL: no vector file tests/cases/%s.vec", test_name);
      $finish;
    end
    for (int i = 0; i < PARTITIONS; i++) begin
      stream_head[i] = 0;
      beat_index[i] = 0;
      first_beat_edge[i] = 0;
      stream_waited[i] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        tile_complete[i][b] = -1;
        for (int k = 0; k < BEATS; k++) begin
          tile_stream[i][b][k] = -1;
        end
      end
    end

    while (!finished) begin
      if ($fscanf(file, " %s", key) != 1) begin
        fail("vector file ended without F");
        finish_run();
      end
      if (verbose && key != "E" && key != "P" && key != "#") begin
        $display("cycle %0d: directive %s", cycle, key);
      end
      if (key == "#") begin
        void'($fgets(text, file));
        if (verbose) begin
          $display("cycle %0d: #%s", cycle, text.substr(0, text.len() - 2));
        end
      end else if (key == "P") begin
        void'($fscanf(file, " %d", count));
        for (int k = 0; k < count; k++) begin
          void'($fscanf(file, " %h", word));
          cmd_queue.push_back(word);
        end
        void'($fscanf(file, " %d", count));
        for (int k = 0; k < count; k++) begin
          void'($fscanf(file, " %h %h", word, mask));
          rsp_values.push_back(word);
          rsp_masks.push_back(mask);
        end
      end else if (key == "I") begin
        wait_for("sent");
      end else if (key == "Y") begin
        wait_for("answered");
      end else if (key == "W") begin
        void'($fscanf(file, " %d", number));
        repeat (number) @(negedge clk);
      end else if (key == "B") begin
        void'($fscanf(file, " %d %d %h %h %d", cmd_gap_percent, rsp_stall_percent, rdo_held, rdo_randomised,
                      rdo_stall_percent));
      end else if (key == "H") begin
        void'($fscanf(file, " %d", rsp_hold_left));
      end else if (key == "E") begin
        void'($fscanf(file, " %d %d %h", first, second, element_word));
        image[((stream_tail % SLOTS) * PARTITIONS + first) * ELEMENTS + second] = element_word;
      end else if (key == "T") begin
        void'($fscanf(file, " %d", number));
        for (int i = 0; i < PARTITIONS; i++) begin
          if (stream_tail - stream_head[i] >= SLOTS - 1) begin
            fail("too many streams outstanding");
          end
        end
        stream_bank[stream_tail % SLOTS] = number;
        stream_tail++;
      end else if (key == "Q") begin
        wait_for("streams");
      end else if (key == "V") begin
        void'($fscanf(file, " %d %d", first, second));
        wait_beats(first, second);
      end else if (key == "S") begin
        void'($fscanf(file, " %s", text));
        for (int k = 0; k < text.len(); k++) begin
          strobe_queue.push_back(text[k]);
        end
        wait_for("strobes");
        repeat (2) @(negedge clk);
      end else if (key == "Z") begin
        last_beat_hold = 1'b1;
        wait_for("strobes");
      end else if (key == "J") begin
        void'($fscanf(file, " %d %s", join_offset, text));
        join_expect = text[0];
        join_armed = 1'b1;
      end else if (key == "A") begin
        void'($fscanf(file, " %h %h", word, mask));
        poll_armed(word, mask);
      end else if (key == "R") begin
        void'($fscanf(file, " %d %d %d", first, second, third));
        run_reset(first, second, third);
      end else if (key == "M") begin
        void'($fscanf(file, " %s", text));
        $display("FIGURE %s %0d", text, longint'($realtime / 1ns));
      end else if (key == "F") begin
        wait_for("answered");
        wait_for("streams");
        wait_for("strobes");
        repeat (32) @(negedge clk);
        finish_run();
      end else begin
        fail({"unknown directive ", key});
        finish_run();
      end
    end
  end

endmodule
