// Ink-limit divider (ranks 12 to 15)
//
// Restoring division of 1024 A by D, where A is the allowed ink and D the CMY sum, retiring 3, 3, 2 and 2
// quotient bits in the four ranks. The quotient fits in 10 bits only when A < D, which is exactly the case in
// which the ink limit applies, and otherwise it is not used.
module csc_lane_divider (
  input  logic        clock,
  input  logic        scan_mode,
  input  logic [3:0]  enable,
  input  logic [11:0] dividend,
  input  logic [11:0] divisor,
  output logic [9:0]  quotient_q
);

  // rank 12, quotient bits 9 to 7
  logic        clock12;
  logic [2:0]  digit12;
  logic [11:0] remainder12;
  logic [11:0] remainder12_q;
  logic [11:0] divisor12_q;
  logic [2:0]  quotient12_q;

  csc_lane_divider_step #(
    .BITS(3)
  ) u_step12 (
    .remainder(dividend),
    .divisor(divisor),
    .digit(digit12),
    .next_remainder(remainder12)
  );

  csc_clock_gate u_gate12 (
    .clock(clock),
    .enable(enable[0]),
    .test_enable(scan_mode),
    .gated_clock(clock12)
  );

  always_ff @(posedge clock12) begin
    remainder12_q <= remainder12;
    divisor12_q <= divisor;
    quotient12_q <= digit12;
  end

  // rank 13, quotient bits 6 to 4
  logic        clock13;
  logic [2:0]  digit13;
  logic [11:0] remainder13;
  logic [11:0] remainder13_q;
  logic [11:0] divisor13_q;
  logic [5:0]  quotient13_q;

  csc_lane_divider_step #(
    .BITS(3)
  ) u_step13 (
    .remainder(remainder12_q),
    .divisor(divisor12_q),
    .digit(digit13),
    .next_remainder(remainder13)
  );

  csc_clock_gate u_gate13 (
    .clock(clock),
    .enable(enable[1]),
    .test_enable(scan_mode),
    .gated_clock(clock13)
  );

  always_ff @(posedge clock13) begin
    remainder13_q <= remainder13;
    divisor13_q <= divisor12_q;
    quotient13_q <= {quotient12_q, digit13};
  end

  // rank 14, quotient bits 3 and 2
  logic        clock14;
  logic [1:0]  digit14;
  logic [11:0] remainder14;
  logic [11:0] remainder14_q;
  logic [11:0] divisor14_q;
  logic [7:0]  quotient14_q;

  csc_lane_divider_step #(
    .BITS(2)
  ) u_step14 (
    .remainder(remainder13_q),
    .divisor(divisor13_q),
    .digit(digit14),
    .next_remainder(remainder14)
  );

  csc_clock_gate u_gate14 (
    .clock(clock),
    .enable(enable[2]),
    .test_enable(scan_mode),
    .gated_clock(clock14)
  );

  always_ff @(posedge clock14) begin
    remainder14_q <= remainder14;
    divisor14_q <= divisor13_q;
    quotient14_q <= {quotient13_q, digit14};
  end

  // rank 15, quotient bits 1 and 0
  logic        clock15;
  logic [1:0]  digit15;
  logic [11:0] remainder15;

  csc_lane_divider_step #(
    .BITS(2)
  ) u_step15 (
    .remainder(remainder14_q),
    .divisor(divisor14_q),
    .digit(digit15),
    .next_remainder(remainder15)
  );

  csc_clock_gate u_gate15 (
    .clock(clock),
    .enable(enable[3]),
    .test_enable(scan_mode),
    .gated_clock(clock15)
  );

  always_ff @(posedge clock15) begin
    quotient_q <= {quotient14_q, digit15};
  end

endmodule
