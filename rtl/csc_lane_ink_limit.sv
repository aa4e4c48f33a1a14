// Undercolor removal, neutral text and ink limit (ranks 11 to 16)
//
// Rank 11 subtracts the undercolor amount from C, M and Y with a floor at zero, applies the neutral-text
// override and forms the CMY sum D and the allowed ink A = max(L - K, 0). The divider finds
// q = 1024 A / D in ranks 12 to 15, and rank 16 scales C, M and Y by q / 1024 where C + M + Y + K exceeds L.
// That condition equals D > A, since any pixel with K > L and D = 0 has nothing to scale.
module csc_lane_ink_limit (
  input  logic        clock,
  input  logic        scan_mode,
  input  logic [5:0]  enable,
  input  logic [11:0] ink_limit,
  input  logic [29:0] color,
  input  logic [9:0]  black,
  input  logic [9:0]  undercolor,
  input  logic        neutral,
  input  logic [9:0]  red,
  input  logic [1:0]  tag,
  output logic [41:0] cmyk_q
);

  // undercolor removal with a floor at zero
  function automatic logic [9:0] remove(input logic [9:0] value, input logic [9:0] amount);
    logic [10:0] difference;
    difference = {1'b0, value} - {1'b0, amount};
    return difference[10] ? 10'd0 : difference[9:0];
  endfunction

  // A neutral pixel leaves C = M = Y = 0, so the scaling in rank 16 keeps it unchanged without a bypass.
  logic [9:0]  cyan;
  logic [9:0]  magenta;
  logic [9:0]  yellow;
  logic [9:0]  key;
  logic [11:0] total;
  logic [12:0] headroom;

  assign cyan = neutral ? 10'd0 : remove(color[29:20], undercolor);
  assign magenta = neutral ? 10'd0 : remove(color[19:10], undercolor);
  assign yellow = neutral ? 10'd0 : remove(color[9:0], undercolor);
  assign key = neutral ? ~red : black;
  assign total = {2'b00, cyan} + {2'b00, magenta} + {2'b00, yellow};
  assign headroom = {1'b0, ink_limit} - {3'b000, key};

  // rank 11
  logic        clock11;
  logic [29:0] color11_q;
  logic [9:0]  key11_q;
  logic [1:0]  tag11_q;
  logic [11:0] total11_q;
  logic [11:0] allowed11_q;

  csc_clock_gate u_gate11 (
    .clock(clock),
    .enable(enable[0]),
    .test_enable(scan_mode),
    .gated_clock(clock11)
  );

  always_ff @(posedge clock11) begin
    color11_q <= {cyan, magenta, yellow};
    key11_q <= key;
    tag11_q <= tag;
    total11_q <= total;
    allowed11_q <= headroom[12] ? 12'd0 : headroom[11:0];
  end

  // quotient, ranks 12 to 15
  logic [9:0] quotient;

  csc_lane_divider u_divider (
    .clock(clock),
    .scan_mode(scan_mode),
    .enable(enable[4:1]),
    .dividend(allowed11_q),
    .divisor(total11_q),
    .quotient_q(quotient)
  );

  // pixel alongside the divider
  logic        limited;
  logic [29:0] color15;
  logic [9:0]  key15;
  logic [1:0]  tag15;
  logic        limited15;

  assign limited = total11_q > allowed11_q;

  csc_lane_delay #(
    .WIDTH(43),
    .STAGES(4)
  ) u_delay (
    .clock(clock),
    .scan_mode(scan_mode),
    .enable(enable[4:1]),
    .data({color11_q, key11_q, tag11_q, limited}),
    .data_q({color15, key15, tag15, limited15})
  );

  // scaling
  function automatic logic [9:0] scale(input logic [9:0] value, input logic [9:0] factor);
    logic [19:0] product;
    product = {10'd0, value} * {10'd0, factor};
    return product[19:10];
  endfunction

  logic [29:0] color16;

  assign color16[29:20] = limited15 ? scale(color15[29:20], quotient) : color15[29:20];
  assign color16[19:10] = limited15 ? scale(color15[19:10], quotient) : color15[19:10];
  assign color16[9:0] = limited15 ? scale(color15[9:0], quotient) : color15[9:0];

  // rank 16, lane output register
  logic clock16;

  csc_clock_gate u_gate16 (
    .clock(clock),
    .enable(enable[5]),
    .test_enable(scan_mode),
    .gated_clock(clock16)
  );

  always_ff @(posedge clock16) begin
    cmyk_q <= {tag15, color16, key15};
  end

endmodule
