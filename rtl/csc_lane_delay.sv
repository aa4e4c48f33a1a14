// Side-band delay line, one clock-gated register per rank
module csc_lane_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic              clock,
  input  logic              scan_mode,
  input  logic [STAGES-1:0] enable,
  input  logic [WIDTH-1:0]  data,
  output logic [WIDTH-1:0]  data_q
);

  logic [WIDTH-1:0] chain [STAGES+1];

  assign chain[0] = data;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic             stage_clock;
    logic [WIDTH-1:0] value_q;

    csc_clock_gate u_gate (
      .clock(clock),
      .enable(enable[s]),
      .test_enable(scan_mode),
      .gated_clock(stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      value_q <= chain[s];
    end

    assign chain[s+1] = value_q;
  end

  assign data_q = chain[STAGES];

endmodule
