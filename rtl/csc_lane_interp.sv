// Tetrahedral interpolator (ranks 7 and 8)
//
// Each colorant is the weighted sum of its four vertex values, rounded and divided by 128. Rank 7 registers
// the twelve products of a 7- or 8-bit weight and a 10-bit node value, and rank 8 adds the four products of
// each colorant with the rounding constant. The weights add up to 128, so every sum fits in 17 bits.
module csc_lane_interp (
  input  logic             clock,
  input  logic             scan_mode,
  input  logic             product_enable,
  input  logic             sum_enable,
  input  logic [3:0][29:0] vertex,
  input  logic [7:0]       weight0,
  input  logic [6:0]       weight1,
  input  logic [6:0]       weight2,
  input  logic [6:0]       weight3,
  output logic [29:0]      color_q
);

  // products, colorant c in bits 29-10c to 20-10c
  logic [3:0][16:0]      weight;
  logic [2:0][3:0][16:0] product;

  assign weight[0] = {9'd0, weight0};
  assign weight[1] = {10'd0, weight1};
  assign weight[2] = {10'd0, weight2};
  assign weight[3] = {10'd0, weight3};

  for (genvar c = 0; c < 3; c++) begin : g_product
    for (genvar v = 0; v < 4; v++) begin : g_vertex
      assign product[c][v] = weight[v] * {7'd0, vertex[v][29-10*c -: 10]};
    end
  end

  // rank 7
  logic                  product_clock;
  logic [2:0][3:0][16:0] product_q;

  csc_clock_gate u_gate_product (
    .clock(clock),
    .enable(product_enable),
    .test_enable(scan_mode),
    .gated_clock(product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_q <= product;
  end

  // sum and round
  logic [2:0][16:0] sum;
  logic [29:0]      color;

  for (genvar c = 0; c < 3; c++) begin : g_sum
    assign sum[c] = product_q[c][0] + product_q[c][1] + product_q[c][2] + product_q[c][3] + 17'd64;
    assign color[29-10*c -: 10] = sum[c][16:7];
  end

  // rank 8
  logic sum_clock;

  csc_clock_gate u_gate_sum (
    .clock(clock),
    .enable(sum_enable),
    .test_enable(scan_mode),
    .gated_clock(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    color_q <= color;
  end

endmodule
