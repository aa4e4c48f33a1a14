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
  logic [MULTIPLES-1:0]            chosen;

  assign fits[MULTIPLES] = 1'b0;

  for (genvar j = 0; j < MULTIPLES; j++) begin : g_multiple
    assign trial[j] = {2'b00, remainder, BITS'(0)} - WIDTH'(j) * {{(WIDTH-12){1'b0}}, divisor};
    assign fits[j] = !trial[j][WIDTH-1];
    assign chosen[j] = fits[j] & !fits[j+1];
  end

  // largest fitting multiple
  logic [BITS-1:0][MULTIPLES-1:0] digit_terms;
  logic [11:0][MULTIPLES-1:0]     remainder_terms;

  for (genvar j = 0; j < MULTIPLES; j++) begin : g_select
    for (genvar b = 0; b < BITS; b++) begin : g_digit
      assign digit_terms[b][j] = chosen[j] & (((j >> b) & 1) == 1);
    end
    for (genvar i = 0; i < 12; i++) begin : g_remainder
      assign remainder_terms[i][j] = chosen[j] & trial[j][i];
    end
  end

  for (genvar b = 0; b < BITS; b++) begin : g_digit
    assign digit[b] = |digit_terms[b];
  end

  for (genvar i = 0; i < 12; i++) begin : g_remainder
    assign next_remainder[i] = |remainder_terms[i];
  end

endmodule
