// Ink-usage counters (east column)
// Every beat that leaves the output port adds its four C, M, Y and K values to four 48-bit saturating counters. The
// add is split into a low half and a high half one cycle apart, with the carry registered between them, and the
// snapshot and clear pulses travel down the same stages so that a pulse in cycle j cuts the count between the
// beats of cycles j-1 and j. The snapshot word chosen by ink_select is driven from a register.
module csc_ink_counters
  import csc_pkg::*;
(
  input  logic                            clock,
  input  logic                            reset_n,
  input  logic                            scan_mode,
  input  logic                            cmyk_valid,
  input  logic                            cmyk_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*PIXEL_OUT_BITS-1:0] cmyk_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            ink_snapshot,
  input  logic                            ink_clear,
  input  logic [2:0]                      ink_select,
  output logic [31:0]                     ink_word
);

  localparam int COLORANTS = 4;
  localparam int HALF_BITS = 24;
  localparam int SUM_BITS = COLOR_BITS + 2;

  logic                                fire;
  logic [COLORANTS-1:0][SUM_BITS-1:0]  beat_sum;
  logic                                fire_q;
  logic                                snapshot_q;
  logic                                clear_q;
  logic [COLORANTS-1:0][SUM_BITS-1:0]  beat_sum_q;
  logic                                snapshot_d;
  logic                                clear_d;
  logic                                low_enable;
  logic                                low_clock;
  logic [COLORANTS-1:0][HALF_BITS-1:0] low;
  logic [COLORANTS-1:0][HALF_BITS-1:0] low_next;
  logic [COLORANTS-1:0]                carry;
  logic [COLORANTS-1:0]                carry_next;
  logic                                high_enable;
  logic                                high_clock;
  logic [COLORANTS-1:0][HALF_BITS-1:0] high;
  logic [COLORANTS-1:0][HALF_BITS-1:0] high_next;
  logic [COLORANTS-1:0]                saturated;
  logic [COLORANTS-1:0]                saturated_next;
  logic                                snap_low_clock;
  logic                                snap_high_clock;
  logic [COLORANTS-1:0][HALF_BITS-1:0] snap_low;
  logic [COLORANTS-1:0][HALF_BITS-1:0] snap_high;
  logic [COLORANTS-1:0]                snap_saturated;
  logic [HALF_BITS-1:0]                selected_low;
  logic [HALF_BITS-1:0]                selected_high;
  logic                                selected_saturated;
  logic [31:0]                         count_word;
  logic [31:0]                         saturated_word;
  logic [31:0]                         word;

  // per-colorant arithmetic, colorant c at bits 39-10c of each pixel
  for (genvar c = 0; c < COLORANTS; c++) begin : g_colorant
    localparam int OFFSET = 30 - COLOR_BITS * c;

    assign beat_sum[c] = SUM_BITS'(cmyk_data[OFFSET +: COLOR_BITS])
                       + SUM_BITS'(cmyk_data[PIXEL_OUT_BITS + OFFSET +: COLOR_BITS])
                       + SUM_BITS'(cmyk_data[2 * PIXEL_OUT_BITS + OFFSET +: COLOR_BITS])
                       + SUM_BITS'(cmyk_data[3 * PIXEL_OUT_BITS + OFFSET +: COLOR_BITS]);

    assign {carry_next[c], low_next[c]} = {1'b0, clear_q ? HALF_BITS'(0) : low[c]} + (HALF_BITS + 1)'(beat_sum_q[c]);

    // A carry out of the high half means the count passed 2^48 - 1, so a sticky flag forces all ones from then on.
    assign high_next[c] = (clear_d ? HALF_BITS'(0) : high[c]) + HALF_BITS'(carry[c]);
    assign saturated_next[c] = ~clear_d & (saturated[c] | (carry[c] & (&high[c])));
  end

  // beat stage
  assign fire = cmyk_valid & cmyk_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fire_q <= 1'b0;
      snapshot_q <= 1'b0;
      clear_q <= 1'b0;
      beat_sum_q <= '0;
    end else begin
      fire_q <= fire;
      snapshot_q <= ink_snapshot;
      clear_q <= ink_clear;
      beat_sum_q <= fire ? beat_sum : '0;
    end
  end

  // low halves
  assign low_enable = fire_q | clear_q;

  csc_clock_gate u_low_gate (
    .clock(clock),
    .enable(low_enable),
    .test_enable(scan_mode),
    .gated_clock(low_clock)
  );

  always_ff @(posedge low_clock or negedge reset_n) begin
    if (!reset_n) begin
      low <= '0;
    end else begin
      low <= low_next;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      carry <= '0;
      snapshot_d <= 1'b0;
      clear_d <= 1'b0;
    end else begin
      carry <= carry_next;
      snapshot_d <= snapshot_q;
      clear_d <= clear_q;
    end
  end

  // high halves
  assign high_enable = (|carry) | clear_d;

  csc_clock_gate u_high_gate (
    .clock(clock),
    .enable(high_enable),
    .test_enable(scan_mode),
    .gated_clock(high_clock)
  );

  always_ff @(posedge high_clock or negedge reset_n) begin
    if (!reset_n) begin
      high <= '0;
    end else begin
      high <= high_next;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      saturated <= '0;
    end else begin
      saturated <= saturated_next;
    end
  end

  // snapshot, low half one cycle ahead of the high half
  csc_clock_gate u_snap_low_gate (
    .clock(clock),
    .enable(snapshot_q),
    .test_enable(scan_mode),
    .gated_clock(snap_low_clock)
  );

  always_ff @(posedge snap_low_clock or negedge reset_n) begin
    if (!reset_n) begin
      snap_low <= '0;
    end else begin
      snap_low <= low;
    end
  end

  csc_clock_gate u_snap_high_gate (
    .clock(clock),
    .enable(snapshot_d),
    .test_enable(scan_mode),
    .gated_clock(snap_high_clock)
  );

  always_ff @(posedge snap_high_clock or negedge reset_n) begin
    if (!reset_n) begin
      snap_high <= '0;
      snap_saturated <= '0;
    end else begin
      snap_high <= high;
      snap_saturated <= saturated;
    end
  end

  // word select: colorant in bits 2:1, bit 0 picks the high 16 bits
  assign selected_low = snap_low[ink_select[2:1]];
  assign selected_high = snap_high[ink_select[2:1]];
  assign selected_saturated = snap_saturated[ink_select[2:1]];

  assign count_word = ink_select[0] ? {16'h0000, selected_high[HALF_BITS-1:8]} : {selected_high[7:0], selected_low};
  assign saturated_word = ink_select[0] ? 32'h0000_FFFF : 32'hFFFF_FFFF;
  assign word = selected_saturated ? saturated_word : count_word;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ink_word <= '0;
    end else begin
      ink_word <= word;
    end
  end

endmodule
