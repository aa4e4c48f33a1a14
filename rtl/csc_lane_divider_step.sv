// Divider step: BITS quotient bits of a restoring division in one carry chain
//
// A rank of restoring steps chains one subtraction per quotient bit. Instead we subtract every multiple j D,
// for j from 1 to 2^BITS - 1, from the shifted remainder at once and keep the largest that fits, which gives
// the same quotient bits and remainder. The remainder entering the step must be below the divisor.
module csc_lane_divider_step #(
  parameter int BITS = 2
) (
  input  logic [11:0]     remainder,
  input  logic [11:0]     divisor,
  output logic [BITS-1:0] digit,
  output logic [11:0]     next_remainder
);

  localparam int MULTIPLES = 2 ** BITS;
  localparam int WIDTH = 14 + BITS;

  // trial remainders, two's complement
  logic [MULTIPLES-1:0][WIDTH-1:0] trial;
  logic [MULTIPLES:0]              fits;

  always_comb begin
    for (int j = 0; j < MULTIPLES; j++) begin
      trial[j] = {2'b00, remainder, BITS'(0)} - WIDTH'(j) * {{(WIDTH-12){1'b0}}, divisor};
      fits[j] = !trial[j][WIDTH-1];
    end
    fits[MULTIPLES] = 1'b0;
  end

  // largest fitting multiple
  always_comb begin
    digit = '0;
    next_remainder = '0;
    for (int j = 0; j < MULTIPLES; j++) begin
      digit |= BITS'(j) & {BITS{fits[j] && !fits[j+1]}};
      next_remainder |= trial[j][11:0] & {12{fits[j] && !fits[j+1]}};
    end
  end

endmodule
