// Curve registers for black generation and undercolor removal
//
// Each curve holds CURVE_ENTRIES entries of 10 bits in flip-flops, written one entry at a time by the loader
// and cleared by the pixel reset. Both curves are read at the same segment, giving the entries at its low and
// high end, through multiplexers whose depth grows with the logarithm of the entry count.
module csc_lane_curves
  import csc_pkg::*;
#(
  parameter int INDEX_BITS = $clog2(CURVE_ENTRIES - 1)
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_mode,
  input  logic                  write,
  input  logic                  select,
  input  logic [6:0]            entry,
  input  logic [9:0]            data,
  input  logic [INDEX_BITS-1:0] segment,
  output logic [9:0]            black_low,
  output logic [9:0]            black_high,
  output logic [9:0]            undercolor_low,
  output logic [9:0]            undercolor_high
);

  localparam int SEGMENTS = CURVE_ENTRIES - 1;

  logic [9:0] black [CURVE_ENTRIES];
  logic [9:0] undercolor [CURVE_ENTRIES];

  // entry registers, one clock gate each
  for (genvar e = 0; e < CURVE_ENTRIES; e++) begin : g_entry
    logic       black_clock;
    logic       undercolor_clock;
    logic [9:0] black_q;
    logic [9:0] undercolor_q;

    csc_clock_gate u_gate_black (
      .clock(clock),
      .enable(write && !select && entry == 7'(e)),
      .test_enable(scan_mode),
      .gated_clock(black_clock)
    );

    csc_clock_gate u_gate_undercolor (
      .clock(clock),
      .enable(write && select && entry == 7'(e)),
      .test_enable(scan_mode),
      .gated_clock(undercolor_clock)
    );

    always_ff @(posedge black_clock or negedge reset_n) begin
      if (!reset_n) begin
        black_q <= '0;
      end else begin
        black_q <= data;
      end
    end

    always_ff @(posedge undercolor_clock or negedge reset_n) begin
      if (!reset_n) begin
        undercolor_q <= '0;
      end else begin
        undercolor_q <= data;
      end
    end

    assign black[e] = black_q;
    assign undercolor[e] = undercolor_q;
  end

  // segment ends, as arrays indexed by the segment
  logic [9:0] black_start [SEGMENTS];
  logic [9:0] black_end [SEGMENTS];
  logic [9:0] undercolor_start [SEGMENTS];
  logic [9:0] undercolor_end [SEGMENTS];

  for (genvar e = 0; e < SEGMENTS; e++) begin : g_segment
    assign black_start[e] = black[e];
    assign black_end[e] = black[e+1];
    assign undercolor_start[e] = undercolor[e];
    assign undercolor_end[e] = undercolor[e+1];
  end

  assign black_low = black_start[segment];
  assign black_high = black_end[segment];
  assign undercolor_low = undercolor_start[segment];
  assign undercolor_high = undercolor_end[segment];

endmodule
