// Pixel output stage (rank 17, east column) and the advance enable
// The port register drives cmyk_valid and cmyk_data and is backed by a two-entry skid buffer, all fed by the lanes'
// output registers. adv is registered and computed from the occupancy registers, so a stop of the sink reaches the
// lanes two cycles late, and the skid entries hold the two beats that the lanes deliver meanwhile.
module csc_output_stage
  import csc_pkg::*;
(
  input  logic                            clock,
  input  logic                            reset_n,
  input  logic                            scan_mode,
  input  logic                            lane_valid,
  input  logic [LANES*PIXEL_OUT_BITS-1:0] lane_cmyk,
  output logic                            adv,
  output logic                            cmyk_valid,
  input  logic                            cmyk_ready,
  output logic [LANES*PIXEL_OUT_BITS-1:0] cmyk_data
);

  localparam int BEAT_BITS = LANES * PIXEL_OUT_BITS;

  // The loop from cmyk_ready to adv holds two registers (the occupancy registers that take cmyk_ready at the port,
  // then adv), so the lanes deliver two beats after the sink stops, and each needs an entry behind the port register.
  localparam int SKID_ENTRIES = 2;

  logic                    adv_next;
  logic                    push;
  logic                    pop;
  logic                    port_free;
  logic                    skid_empty;
  logic                    skid_push;
  logic                    skid_pop;
  logic [1:0]              skid_count;
  logic [1:0]              skid_count_next;
  logic                    read_pointer;
  logic                    write_pointer;
  logic                    cmyk_valid_next;
  logic                    port_enable;
  logic                    port_clock;
  logic [SKID_ENTRIES-1:0] skid_enable;
  logic [SKID_ENTRIES-1:0] skid_clock;
  logic [BEAT_BITS-1:0]    skid_data [SKID_ENTRIES];

  // buffer control
  assign push = adv & lane_valid;
  assign pop = cmyk_valid & cmyk_ready;
  assign port_free = pop | ~cmyk_valid;
  assign skid_empty = (skid_count == 2'd0);
  assign skid_pop = port_free & ~skid_empty;
  assign skid_push = push & ~(port_free & skid_empty);
  assign cmyk_valid_next = ~port_free | ~skid_empty | push;

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push && !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end
    if (skid_pop && !skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // advance enable
  // adv is set for the next cycle only if the port register and skid entries can take every beat held now and the
  // deliveries of this cycle and the next with the sink stopped from now on (occupancy + adv + 1 <= 1 + SKID_ENTRIES).
  assign adv_next = ({1'b0, cmyk_valid} + {1'b0, skid_count} + {2'b00, adv}) <= 3'(SKID_ENTRIES);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cmyk_valid <= 1'b0;
      skid_count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      adv <= 1'b0;
    end else begin
      cmyk_valid <= cmyk_valid_next;
      skid_count <= skid_count_next;
      read_pointer <= read_pointer ^ skid_pop;
      write_pointer <= write_pointer ^ skid_push;
      adv <= adv_next;
    end
  end

  // port register
  assign port_enable = port_free & (~skid_empty | push);

  csc_clock_gate u_port_gate (
    .clock(clock),
    .enable(port_enable),
    .test_enable(scan_mode),
    .gated_clock(port_clock)
  );

  always_ff @(posedge port_clock or negedge reset_n) begin
    if (!reset_n) begin
      cmyk_data <= '0;
    end else begin
      cmyk_data <= skid_empty ? lane_cmyk : skid_data[read_pointer];
    end
  end

  // skid entries
  for (genvar e = 0; e < SKID_ENTRIES; e++) begin : g_skid
    logic [BEAT_BITS-1:0] entry;

    assign skid_enable[e] = skid_push & (write_pointer == 1'(e));

    csc_clock_gate u_skid_gate (
      .clock(clock),
      .enable(skid_enable[e]),
      .test_enable(scan_mode),
      .gated_clock(skid_clock[e])
    );

    always_ff @(posedge skid_clock[e] or negedge reset_n) begin
      if (!reset_n) begin
        entry <= '0;
      end else begin
        entry <= lane_cmyk;
      end
    end

    assign skid_data[e] = entry;
  end

  // the adv rule leaves room for every delivered beat
  assert property (@(posedge clock) !(skid_push && skid_count == 2'(SKID_ENTRIES)));

endmodule
