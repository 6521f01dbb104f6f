// Delay unit forms x*u + y*v + offset*2^15 and splits it into coarse code and residual.
module ttd_delay_unit #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_valid,     // calibration read issued this cycle
  input  logic [6:0]   read_element,
  input  logic [2:0]   read_lane,
  input  logic [127:0] calibration,    // registered read data, one cycle after the read
  input  logic [15:0]  beam_u,
  input  logic [15:0]  beam_v,
  output logic [LANES-1:0] element_load,
  output logic [6:0]   element_number,
  output logic [9:0]   coarse,
  output logic [15:0]  residual,
  output logic [79:0]  points
);

  // TAGS ALONG THE PIPELINE
  // The read data register is one cycle behind the macro, so the tags take
  // one stage more than the data before the products.
  logic       read_valid_q;
  logic       word_valid;
  logic       product_valid;
  logic       sum_valid;
  logic [6:0] read_element_q;
  logic [6:0] word_element;
  logic [6:0] product_element;
  logic [2:0] read_lane_q;
  logic [2:0] word_lane;
  logic [2:0] product_lane;
  logic [2:0] sum_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      word_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
      word_valid <= read_valid_q;
      product_valid <= word_valid;
      sum_valid <= product_valid;
    end
  end

  // STAGE CLOCK GATES
  // Each stage's registers load only in a cycle whose tag is valid, so each
  // stage has a clock gate opened by the tag that goes with its data.
  logic read_clk;                      // read_valid
  logic word_clk;                      // read_valid_q
  logic product_clk;                   // word_valid: the products
  logic sum_clk;                       // product_valid: the sums

  ttd_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  ttd_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_valid_q),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  ttd_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  ttd_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge read_clk) begin
    read_element_q <= read_element;
    read_lane_q <= read_lane;
  end

  always_ff @(posedge word_clk) begin
    word_element <= read_element_q;
    word_lane <= read_lane_q;
  end

  always_ff @(posedge product_clk) begin
    product_element <= word_element;
    product_lane <= word_lane;
  end

  always_ff @(posedge sum_clk) begin
    element_number <= product_element;
    sum_lane <= product_lane;
  end

  // STAGE 1: FOUR 16 BY 8 PRODUCTS
  logic signed [15:0] position_x;
  logic signed [15:0] position_y;
  logic signed [15:0] offset;
  logic signed [24:0] x_wide;
  logic signed [24:0] y_wide;
  logic signed [24:0] u_low;
  logic signed [22:0] x_short;
  logic signed [22:0] y_short;
  logic signed [22:0] u_high;
  logic signed [24:0] v_low;
  logic signed [22:0] v_high;
  logic signed [24:0] xu_low;          // x * u[7:0]
  logic signed [22:0] xu_high;         // x * u[15:8] modulo 2^23, weight 2^8
  logic signed [24:0] yv_low;
  logic signed [22:0] yv_high;
  logic signed [15:0] product_offset;
  logic [79:0]        product_points;

  assign position_x = calibration[15:0];
  assign position_y = calibration[31:16];
  assign offset = calibration[47:32];

  assign x_wide = 25'(position_x);
  assign y_wide = 25'(position_y);
  assign u_low = {17'd0, beam_u[7:0]};
  assign x_short = 23'(position_x);
  assign y_short = 23'(position_y);
  assign u_high = 23'(signed'(beam_u[15:8]));
  assign v_low = {17'd0, beam_v[7:0]};
  assign v_high = 23'(signed'(beam_v[15:8]));

  always_ff @(posedge product_clk) begin
    xu_low <= x_wide * u_low;
    xu_high <= x_short * u_high;
    yv_low <= y_wide * v_low;
    yv_high <= y_short * v_high;
    product_offset <= offset;
    product_points <= calibration[127:48];
  end

  // STAGE 2: CARRY-SAVE SUM OF FIVE TERMS
  // Only bits 30:0 of the delay are used, so the sum is kept modulo 2^31.
  // The terms whose low bits are zero are added first, so that bit 1 of the
  // final carry is live and only its bit 0 is always zero.
  logic [30:0] term [5];
  logic [30:0] partial_sum [3];
  logic [30:0] partial_carry [3];
  logic [30:0] delay_sum;
  logic [30:1] delay_carry;

  assign term[0] = {xu_high, 8'd0};
  assign term[1] = {yv_high, 8'd0};
  assign term[2] = {product_offset, 15'd0};
  assign term[3] = 31'(xu_low);
  assign term[4] = 31'(yv_low);

  assign partial_sum[0] = term[0] ^ term[1] ^ term[2];
  assign partial_carry[0] = {(term[0][29:0] & term[1][29:0]) | (term[0][29:0] & term[2][29:0]) | (term[1][29:0] & term[2][29:0]), 1'b0};
  assign partial_sum[1] = partial_sum[0] ^ partial_carry[0] ^ term[3];
  assign partial_carry[1] = {(partial_sum[0][29:0] & partial_carry[0][29:0]) | (partial_sum[0][29:0] & term[3][29:0]) | (partial_carry[0][29:0] & term[3][29:0]), 1'b0};
  assign partial_sum[2] = partial_sum[1] ^ partial_carry[1] ^ term[4];
  assign partial_carry[2] = {(partial_sum[1][29:0] & partial_carry[1][29:0]) | (partial_sum[1][29:0] & term[4][29:0]) | (partial_carry[1][29:0] & term[4][29:0]), 1'b0};

  always_ff @(posedge sum_clk) begin
    delay_sum <= partial_sum[2];
    delay_carry <= partial_carry[2][30:1];
    points <= product_points;
  end

  // STAGE 3: CARRY PROPAGATION INTO THE LANE REGISTERS
  // Bits 4:0 of the delay only carry into the residual.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] delay;
  /* verilator lint_on UNUSEDSIGNAL */

  assign delay = delay_sum + {delay_carry, 1'b0};
  assign coarse = delay[30:21];
  assign residual = delay[20:5];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      element_load[lane] = sum_valid & (sum_lane == 3'(lane));
    end
  end

endmodule
