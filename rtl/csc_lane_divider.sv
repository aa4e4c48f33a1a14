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

  // one restoring step: quotient bit and the new remainder
  function automatic logic [12:0] divide_step(input logic [11:0] remainder, input logic [11:0] divisor_value);
    logic [13:0] trial;
    trial = {1'b0, remainder, 1'b0} - {2'b00, divisor_value};
    if (trial[13]) begin
      return {1'b0, remainder[10:0], 1'b0};
    end
    return {1'b1, trial[11:0]};
  endfunction

  // rank 12, quotient bits 9 to 7
  logic        clock12;
  logic [12:0] step9;
  logic [12:0] step8;
  logic [12:0] step7;
  logic [11:0] remainder12_q;
  logic [11:0] divisor12_q;
  logic [2:0]  quotient12_q;

  assign step9 = divide_step(dividend, divisor);
  assign step8 = divide_step(step9[11:0], divisor);
  assign step7 = divide_step(step8[11:0], divisor);

  csc_clock_gate u_gate12 (
    .clock(clock),
    .enable(enable[0]),
    .test_enable(scan_mode),
    .gated_clock(clock12)
  );

  always_ff @(posedge clock12) begin
    remainder12_q <= step7[11:0];
    divisor12_q <= divisor;
    quotient12_q <= {step9[12], step8[12], step7[12]};
  end

  // rank 13, quotient bits 6 to 4
  logic        clock13;
  logic [12:0] step6;
  logic [12:0] step5;
  logic [12:0] step4;
  logic [11:0] remainder13_q;
  logic [11:0] divisor13_q;
  logic [5:0]  quotient13_q;

  assign step6 = divide_step(remainder12_q, divisor12_q);
  assign step5 = divide_step(step6[11:0], divisor12_q);
  assign step4 = divide_step(step5[11:0], divisor12_q);

  csc_clock_gate u_gate13 (
    .clock(clock),
    .enable(enable[1]),
    .test_enable(scan_mode),
    .gated_clock(clock13)
  );

  always_ff @(posedge clock13) begin
    remainder13_q <= step4[11:0];
    divisor13_q <= divisor12_q;
    quotient13_q <= {quotient12_q, step6[12], step5[12], step4[12]};
  end

  // rank 14, quotient bits 3 and 2
  logic        clock14;
  logic [12:0] step3;
  logic [12:0] step2;
  logic [11:0] remainder14_q;
  logic [11:0] divisor14_q;
  logic [7:0]  quotient14_q;

  assign step3 = divide_step(remainder13_q, divisor13_q);
  assign step2 = divide_step(step3[11:0], divisor13_q);

  csc_clock_gate u_gate14 (
    .clock(clock),
    .enable(enable[2]),
    .test_enable(scan_mode),
    .gated_clock(clock14)
  );

  always_ff @(posedge clock14) begin
    remainder14_q <= step2[11:0];
    divisor14_q <= divisor13_q;
    quotient14_q <= {quotient13_q, step3[12], step2[12]};
  end

  // rank 15, quotient bits 1 and 0
  logic        clock15;
  logic [12:0] step1;
  logic [12:0] step0;

  assign step1 = divide_step(remainder14_q, divisor14_q);
  assign step0 = divide_step(step1[11:0], divisor14_q);

  csc_clock_gate u_gate15 (
    .clock(clock),
    .enable(enable[3]),
    .test_enable(scan_mode),
    .gated_clock(clock15)
  );

  always_ff @(posedge clock15) begin
    quotient_q <= {quotient14_q, step1[12], step0[12]};
  end

endmodule
