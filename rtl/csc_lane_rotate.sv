// Bank-to-vertex rotate and vertex registers (rank 6)
module csc_lane_rotate (
  input  logic             clock,
  input  logic             scan_mode,
  input  logic             enable,
  input  logic [3:0][29:0] bank_data,
  input  logic [1:0]       rotate,
  output logic [3:0][29:0] vertex_q
);

  // vertex v lies in bank (n0 + v) mod 4
  logic [29:0]      bank_word [4];
  logic [3:0][29:0] vertex;

  for (genvar v = 0; v < 4; v++) begin : g_vertex
    logic [1:0] bank;

    assign bank_word[v] = bank_data[v];
    assign bank = 2'(v) + rotate;
    assign vertex[v] = bank_word[bank];
  end

  // vertex registers
  logic stage_clock;

  csc_clock_gate u_gate (
    .clock(clock),
    .enable(enable),
    .test_enable(scan_mode),
    .gated_clock(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    vertex_q <= vertex;
  end

endmodule
