// Pixel input stage (rank 1, west column)
// The head entry is the port register. It hands its beat to the lanes' rank 2 in every cycle with adv = 1, and a
// beat that arrives while the head is held waits in the one skid entry, so rgb_ready can come from a flip-flop.
// The input is open only while run is 1. A copy of the valid bits of lane ranks 2 to 16, advanced by adv like
// the lanes, gives pipe_empty, which also requires rgb_ready low so that no beat can enter in the same cycle.
module csc_input_stage
  import csc_pkg::*;
(
  input  logic                           clock,
  input  logic                           reset_n,
  input  logic                           scan_mode,
  input  logic                           run,
  input  logic                           adv,
  input  logic                           rgb_valid,
  output logic                           rgb_ready,
  input  logic [LANES*PIXEL_IN_BITS-1:0] rgb_data,
  output logic                           head_valid,
  output logic [LANES*PIXEL_IN_BITS-1:0] head_data,
  output logic                           pipe_empty
);

  localparam int BEAT_BITS = LANES * PIXEL_IN_BITS;
  localparam int LANE_RANKS = 15;

  logic                  accept;
  logic                  head_free;
  logic                  head_valid_next;
  logic                  head_enable;
  logic                  head_clock;
  logic                  skid_valid;
  logic                  skid_valid_next;
  logic                  skid_enable;
  logic                  skid_clock;
  logic [BEAT_BITS-1:0]  skid_data;
  logic                  ready_next;
  logic [LANE_RANKS-1:0] rank_valid;
  logic [LANE_RANKS-1:0] rank_valid_next;
  logic                  pipe_empty_next;

  // entry control
  assign accept = rgb_valid & rgb_ready;
  assign head_free = adv | ~head_valid;
  assign head_valid_next = head_free ? (skid_valid | accept) : 1'b1;
  assign skid_valid_next = ~head_free & (skid_valid | accept);
  assign ready_next = run & ~skid_valid_next;

  // lane rank copy
  assign rank_valid_next = adv ? {rank_valid[LANE_RANKS-2:0], head_valid} : rank_valid;

  assign pipe_empty_next = ~(ready_next | head_valid_next | skid_valid_next | (|rank_valid_next));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      rgb_ready <= 1'b0;
      rank_valid <= '0;
      pipe_empty <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      rgb_ready <= ready_next;
      rank_valid <= rank_valid_next;
      pipe_empty <= pipe_empty_next;
    end
  end

  // head entry, the port register
  assign head_enable = head_free & (skid_valid | accept);

  csc_clock_gate u_head_gate (
    .clock(clock),
    .enable(head_enable),
    .test_enable(scan_mode),
    .gated_clock(head_clock)
  );

  always_ff @(posedge head_clock or negedge reset_n) begin
    if (!reset_n) begin
      head_data <= '0;
    end else begin
      head_data <= skid_valid ? skid_data : rgb_data;
    end
  end

  // skid entry
  assign skid_enable = accept & ~head_free;

  csc_clock_gate u_skid_gate (
    .clock(clock),
    .enable(skid_enable),
    .test_enable(scan_mode),
    .gated_clock(skid_clock)
  );

  always_ff @(posedge skid_clock or negedge reset_n) begin
    if (!reset_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= rgb_data;
    end
  end

  // rgb_ready is low whenever the skid entry is full, so the skid never takes a second beat
  assert property (@(posedge clock) !(accept && skid_valid));

endmodule
