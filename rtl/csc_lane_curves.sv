// Curve registers for black generation and undercolor removal
//
// Each curve holds CURVE_ENTRIES entries of 10 bits in flip-flops, written one entry at a time by the loader
// and cleared by the pixel reset. A segment's two ends are one even and one odd entry, so each curve is read
// as its even and its odd entry, each picked by one-hot select lines over half the entries. A select line
// drives only the 20 gates of its own entry in both curves.
module csc_lane_curves
  import csc_pkg::*;
#(
  parameter int EVEN_ENTRIES = (CURVE_ENTRIES + 1) / 2,
  parameter int ODD_ENTRIES = CURVE_ENTRIES / 2
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    scan_mode,
  input  logic                    write,
  input  logic                    select,
  input  logic [6:0]              entry,
  input  logic [9:0]              data,
  input  logic [EVEN_ENTRIES-1:0] even_select,
  input  logic [ODD_ENTRIES-1:0]  odd_select,
  output logic [9:0]              black_even,
  output logic [9:0]              black_odd,
  output logic [9:0]              undercolor_even,
  output logic [9:0]              undercolor_odd
);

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

  // even and odd entries, one select line high in each group
  always_comb begin
    black_even = '0;
    undercolor_even = '0;
    for (int q = 0; q < EVEN_ENTRIES; q++) begin
      black_even = black_even | (black[2*q] & {10{even_select[q]}});
      undercolor_even = undercolor_even | (undercolor[2*q] & {10{even_select[q]}});
    end
  end

  always_comb begin
    black_odd = '0;
    undercolor_odd = '0;
    for (int q = 0; q < ODD_ENTRIES; q++) begin
      black_odd = black_odd | (black[2*q+1] & {10{odd_select[q]}});
      undercolor_odd = undercolor_odd | (undercolor[2*q+1] & {10{odd_select[q]}});
    end
  end

endmodule
