// Lenhamor-CSC top: pixel datapath, four lanes and the control
module csc_top
  import csc_pkg::*;
(
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         rgb_valid,
  output logic         rgb_ready,
  input  logic [127:0] rgb_data,
  output logic         cmyk_valid,
  input  logic         cmyk_ready,
  output logic [167:0] cmyk_data,
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic                            pix_reset_n;
  logic                            fab_reset_n;

  logic                            run;
  logic                            pipe_empty;
  logic [INK_LIMIT_BITS-1:0]       ink_limit;
  logic [7:0]                      tag_map;

  logic                            node_write;
  logic [1:0]                      node_bank;
  logic [BANK_ADDR_BITS-1:0]       node_word;
  logic [3*COLOR_BITS-1:0]         node_data;
  logic                            curve_write;
  logic                            curve_select;
  logic [CURVE_INDEX_BITS-1:0]     curve_index;
  logic [COLOR_BITS-1:0]           curve_data;

  logic                            ink_snapshot;
  logic                            ink_clear;
  logic [2:0]                      ink_select;
  logic [31:0]                     ink_word;

  logic                            bist_enable;
  logic                            bist_access;
  logic                            bist_write;
  logic                            bist_read;
  logic [BANK_ADDR_BITS-1:0]       bist_addr;
  logic                            bist_data;
  logic                            bist_check;
  logic                            bist_expect;
  logic [LANES*BANKS-1:0]          bist_fail;

  logic                            head_valid;
  logic [LANES*PIXEL_IN_BITS-1:0]  head_data;
  logic [2*LANES-1:0]              head_tags;
  logic [LANES-1:0]                table_select;
  logic [LANES-1:0]                black_only;
  logic                            adv;
  logic [LANES*PIXEL_OUT_BITS-1:0] lane_cmyk;

  // Every lane carries the same valid bits, so the output stage takes lane 0's. The lanes' scan outputs are
  // joined to the chains by the scan script after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]                lane_valid;
  logic [3*LANES-1:0]              lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // reset synchronizers; trst_n goes to the TAP as it comes
  csc_reset_sync u_pix_reset_sync (
    .clock(pix_clk),
    .reset_in_n(pix_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(pix_reset_n)
  );

  csc_reset_sync u_fab_reset_sync (
    .clock(fab_clk),
    .reset_in_n(fab_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(fab_reset_n)
  );

  // control
  csc_control u_control (
    .pix_clk(pix_clk),
    .pix_reset_n(pix_reset_n),
    .fab_clk(fab_clk),
    .fab_reset_n(fab_reset_n),
    .fab_rst_n(fab_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en),
    .run(run),
    .pipe_empty(pipe_empty),
    .ink_limit(ink_limit),
    .tag_map(tag_map),
    .node_write(node_write),
    .node_bank(node_bank),
    .node_word(node_word),
    .node_data(node_data),
    .curve_write(curve_write),
    .curve_select(curve_select),
    .curve_index(curve_index),
    .curve_data(curve_data),
    .ink_snapshot(ink_snapshot),
    .ink_clear(ink_clear),
    .ink_select(ink_select),
    .ink_word(ink_word),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail)
  );

  // rank 1 and tag decode
  csc_input_stage u_input_stage (
    .clock(pix_clk),
    .reset_n(pix_reset_n),
    .scan_mode(scan_mode),
    .run(run),
    .adv(adv),
    .rgb_valid(rgb_valid),
    .rgb_ready(rgb_ready),
    .rgb_data(rgb_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .pipe_empty(pipe_empty)
  );

  for (genvar p = 0; p < LANES; p++) begin : g_tags
    assign head_tags[2*p +: 2] = head_data[PIXEL_IN_BITS*p + 30 +: 2];
  end

  csc_tag_decode u_tag_decode (
    .tags(head_tags),
    .tag_map(tag_map),
    .table_select(table_select),
    .black_only(black_only)
  );

  // lanes, ranks 2 to 16
  csc_lane u_lane0 (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_reset_n),
    .adv(adv),
    .in_valid(head_valid),
    .in_tag(head_data[31:30]),
    .in_rgb(head_data[29:0]),
    .in_table(table_select[0]),
    .in_black_only(black_only[0]),
    .out_valid(lane_valid[0]),
    .out_cmyk(lane_cmyk[41:0]),
    .ink_limit(ink_limit),
    .node_write(node_write),
    .node_bank(node_bank),
    .node_word(node_word),
    .node_data(node_data),
    .curve_write(curve_write),
    .curve_select(curve_select),
    .curve_index(curve_index),
    .curve_data(curve_data),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[3:0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2:0]),
    .scan_out(lane_scan_out[2:0])
  );

  csc_lane u_lane1 (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_reset_n),
    .adv(adv),
    .in_valid(head_valid),
    .in_tag(head_data[63:62]),
    .in_rgb(head_data[61:32]),
    .in_table(table_select[1]),
    .in_black_only(black_only[1]),
    .out_valid(lane_valid[1]),
    .out_cmyk(lane_cmyk[83:42]),
    .ink_limit(ink_limit),
    .node_write(node_write),
    .node_bank(node_bank),
    .node_word(node_word),
    .node_data(node_data),
    .curve_write(curve_write),
    .curve_select(curve_select),
    .curve_index(curve_index),
    .curve_data(curve_data),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[7:4]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:3]),
    .scan_out(lane_scan_out[5:3])
  );

  csc_lane u_lane2 (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_reset_n),
    .adv(adv),
    .in_valid(head_valid),
    .in_tag(head_data[95:94]),
    .in_rgb(head_data[93:64]),
    .in_table(table_select[2]),
    .in_black_only(black_only[2]),
    .out_valid(lane_valid[2]),
    .out_cmyk(lane_cmyk[125:84]),
    .ink_limit(ink_limit),
    .node_write(node_write),
    .node_bank(node_bank),
    .node_word(node_word),
    .node_data(node_data),
    .curve_write(curve_write),
    .curve_select(curve_select),
    .curve_index(curve_index),
    .curve_data(curve_data),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[11:8]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[8:6]),
    .scan_out(lane_scan_out[8:6])
  );

  csc_lane u_lane3 (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_reset_n),
    .adv(adv),
    .in_valid(head_valid),
    .in_tag(head_data[127:126]),
    .in_rgb(head_data[125:96]),
    .in_table(table_select[3]),
    .in_black_only(black_only[3]),
    .out_valid(lane_valid[3]),
    .out_cmyk(lane_cmyk[167:126]),
    .ink_limit(ink_limit),
    .node_write(node_write),
    .node_bank(node_bank),
    .node_word(node_word),
    .node_data(node_data),
    .curve_write(curve_write),
    .curve_select(curve_select),
    .curve_index(curve_index),
    .curve_data(curve_data),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[15:12]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:9]),
    .scan_out(lane_scan_out[11:9])
  );

  // rank 17 and ink counters
  csc_output_stage u_output_stage (
    .clock(pix_clk),
    .reset_n(pix_reset_n),
    .scan_mode(scan_mode),
    .lane_valid(lane_valid[0]),
    .lane_cmyk(lane_cmyk),
    .adv(adv),
    .cmyk_valid(cmyk_valid),
    .cmyk_ready(cmyk_ready),
    .cmyk_data(cmyk_data)
  );

  csc_ink_counters u_ink_counters (
    .clock(pix_clk),
    .reset_n(pix_reset_n),
    .scan_mode(scan_mode),
    .cmyk_valid(cmyk_valid),
    .cmyk_ready(cmyk_ready),
    .cmyk_data(cmyk_data),
    .ink_snapshot(ink_snapshot),
    .ink_clear(ink_clear),
    .ink_select(ink_select),
    .ink_word(ink_word)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
