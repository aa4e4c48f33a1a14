// Scan shift of csc_top: twelve chains shifted at once on the 40 ns shift clock
`timescale 1ns/10ps
module csc_shift_tb;

  localparam int PERIOD = 40;

  // The test controls are variables, not constants, so that Verilator keeps the functional logic
  // behind the scan multiplexers instead of folding it away.
  logic         shift_clock = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic [11:0]  word;
  string        pattern_file;
  string        trace_file;
  string        element_file;
  int           source;
  int           trace;
  int           elements;
  int           element_first;
  int           element_count;
  int           cycle;

  // sample_elements, one line a chain with every element's output in chain order
  `include "shift_elements.svh"

  // Functional inputs stay idle and the TAP stays in reset with tck still. The resets are released at the
  // ports, because the reset synchronizers' first stages and the bus's early-transfer flop take the raw
  // resets and sit in the chains.
  csc_top u_top (
    .pix_clk(shift_clock),
    .pix_rst_n(1'b1),
    .fab_clk(shift_clock),
    .fab_rst_n(1'b1),
    .tck(1'b0),
    .trst_n(1'b0),
    .rgb_valid(1'b0),
    .rgb_ready(),
    .rgb_data(128'd0),
    .cmyk_valid(),
    .cmyk_ready(1'b0),
    .cmyk_data(),
    .ahb_sel(1'b0),
    .ahb_addr(12'd0),
    .ahb_trans(2'd0),
    .ahb_write(1'b0),
    .ahb_size(3'd0),
    .ahb_wdata(32'd0),
    .ahb_ready(1'b1),
    .ahb_rdata(),
    .ahb_readyout(),
    .ahb_resp(),
    .tap_tms(1'b1),
    .tap_tdi(1'b0),
    .tap_tdo(),
    .tap_tdo_en(),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each cycle drives scan_in in the low phase and samples scan_out just before the rising edge, the way
  // the tester's half-period budgets place them. In the sampled cycles every element is read in both
  // phases, which tells a lockup latch from a flop.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("elements=%s", element_file) || !$value$plusargs("element_first=%d", element_first)
        || !$value$plusargs("element_count=%d", element_count)) begin
      $fatal(1, "usage: +pattern=FILE +trace=FILE +elements=FILE +element_first=CYCLE +element_count=CYCLES");
    end
    source = $fopen(pattern_file, "r");
    trace = $fopen(trace_file, "w");
    elements = $fopen(element_file, "w");
    if (source == 0 || trace == 0 || elements == 0) begin
      $fatal(1, "cannot open %s, %s or %s", pattern_file, trace_file, element_file);
    end

    // shift mode from the start, before the first clock edge
    scan_mode = 1'b1;
    scan_en = 1'b1;
    cycle = 0;
    while ($fscanf(source, "%h", word) == 1) begin
      #(PERIOD / 8);
      scan_in = word;
      #(PERIOD / 4);
      $fdisplay(trace, "%b", scan_out);
      if (cycle >= element_first && cycle < element_first + element_count) begin
        sample_elements(cycle, "low");
      end
      #(PERIOD / 8);
      shift_clock = 1'b1;
      #(PERIOD / 4);
      if (cycle >= element_first && cycle < element_first + element_count) begin
        sample_elements(cycle, "high");
      end
      #(PERIOD / 4);
      shift_clock = 1'b0;
      cycle++;
    end
    $fclose(source);
    $fclose(trace);
    $fclose(elements);
    $display("shifted %0d cycles", cycle);
    $finish;
  end

endmodule
