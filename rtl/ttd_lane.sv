// One lane turns a held element into sixteen fine codes and writes its element word.
module ttd_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        load,            // element for this lane from the delay unit
  input  logic [6:0]  load_element,
  input  logic [9:0]  load_coarse,
  input  logic [15:0] load_residual,
  input  logic [79:0] load_points,
  input  logic [3:0]  tap_index,
  input  logic [15:0] tap_frequency,
  input  logic [2:0]  tap_point,
  input  logic [7:0]  tap_weight,
  output logic        holding,
  output logic        write_valid,
  output logic [7:0]  write_address,   // {element, half}
  output logic [63:0] write_data
);

  // CONTROL ON THE FREE CLOCK
  logic [3:0] hold_count;
  logic       hold_last;
  logic       code_valid;              // stage A holds a code
  logic       code_last;
  logic       phase_valid;             // stage B holds a code
  logic       phase_last;
  logic       word_valid;              // assembly register complete
  logic       write_half;

  assign hold_last = holding & (hold_count == 4'd15);

  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
      code_valid <= 1'b0;
      phase_valid <= 1'b0;
      word_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      holding <= load | (holding & ~hold_last);
      code_valid <= holding;
      phase_valid <= code_valid;
      word_valid <= phase_valid & phase_last;
      write_valid <= word_valid | (write_valid & ~write_half);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hold_count <= 4'd0;
    end else if (holding) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    code_last <= hold_last;
    phase_last <= code_last;
    write_half <= write_valid & ~write_half;
  end

  // LANE CLOCK GATE
  // The tap register and the stages behind it load in every cycle of a held
  // element and of its drain, behind the lane gate.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = load | holding | code_valid | phase_valid | word_valid | write_valid;

  ttd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // HELD ELEMENT
  // The registers that load once in sixteen cycles (the held element, the
  // assembly's coarse code and number, and the write register) each have a
  // clock gate of their own on the free clock, open only in the cycle that
  // loads them, in place of a hold multiplexer behind the lane gate. No flop
  // is more than one gate from the free clock.
  logic        held_clk;
  logic [6:0]  element;
  logic [9:0]  coarse;
  logic [15:0] residual;
  logic [79:0] points;

  ttd_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    element <= load_element;
    coarse <= load_coarse;
    residual <= load_residual;
    points <= load_points;
  end

  // TAP REGISTER
  // Each lane takes its own copy of the ring tap, so the tap drives one load
  // per lane and not the multipliers of every lane.
  logic [3:0]  tap_index_q;
  logic [15:0] frequency;
  logic [2:0]  point;
  logic [7:0]  tap_weight_q;

  always_ff @(posedge gated_clk) begin
    tap_index_q <= tap_index;
    frequency <= tap_frequency;
    point <= tap_point;
    tap_weight_q <= tap_weight;
  end

  // STAGE A: RESIDUAL PRODUCTS AND POINT STEP
  logic [9:0]  point_low;
  logic [9:0]  point_high;
  logic [2:0]  point_next;
  logic [9:0]  point_step;
  logic [23:0] residual_wide;
  logic [21:0] residual_short;
  logic [23:0] product_low;            // r * F[7:0]
  logic [21:0] product_high;           // r * F[15:8], bits above 29 of the sum dropped
  logic [9:0]  base;
  logic [9:0]  step;
  logic [7:0]  weight;
  logic [3:0]  code_index;

  assign point_next = point + 3'd1;
  assign point_low = points[10 * point +: 10];
  assign point_high = points[10 * point_next +: 10];

  // Point 7 has no upper neighbour, so its step is zero and the weight drops out.
  assign point_step = (point == 3'd7) ? 10'd0 : point_high - point_low;

  assign residual_wide = {8'd0, residual};
  assign residual_short = {6'd0, residual};

  always_ff @(posedge gated_clk) begin
    product_low <= residual_wide * {16'd0, frequency[7:0]};
    product_high <= residual_short * {14'd0, frequency[15:8]};
    base <= point_low;
    step <= point_step;
    weight <= tap_weight_q;
    code_index <= tap_index_q;
  end

  // STAGE B: PHASES OF RESIDUAL AND CALIBRATION
  // The low bits of both sums only carry into the bits that are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] residual_product;
  logic [17:0] phase_rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] interpolation;
  logic [17:0] residual_phase;
  logic [17:0] calibration_phase;
  logic [3:0]  phase_index;

  assign residual_product = {6'd0, product_low} + {product_high, 8'd0};
  assign interpolation = {10'd0, weight} * {{8{step[9]}}, step};

  always_ff @(posedge gated_clk) begin
    residual_phase <= residual_product[29:12];
    calibration_phase <= {base, 8'd0} + interpolation;
    phase_index <= code_index;
  end

  // STAGE C: ROUNDED CODE INTO THE ASSEMBLY REGISTER
  logic [6:0]   code;
  logic [111:0] codes;
  logic [9:0]   word_coarse;
  logic [6:0]   word_element;

  assign phase_rounded = residual_phase + calibration_phase + 18'd1024;
  assign code = phase_rounded[17:11];

  // Each code slot is written under its own compare. A part-select at a
  // variable index comes out of Yosys in a form that Verilator computes
  // wrongly, which broke the mutant runs.
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (phase_valid && phase_index == 4'(s)) begin
        codes[7 * s +: 7] <= code;
      end
    end
  end

  // The held element is replaced at the edge after its last cycle, so its
  // coarse code and number are copied into the assembly register then.
  logic word_clk;

  ttd_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (hold_last),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_coarse <= coarse;
    word_element <= element;
  end

  // WRITE REGISTER
  logic [121:0] write_word;
  logic [6:0]   write_element;

  logic         write_clk;

  ttd_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= {word_coarse, codes};
    write_element <= word_element;
  end

  assign write_address = {write_element, write_half};
  assign write_data = write_half ? {6'd0, write_word[121:64]} : write_word[63:0];

endmodule
