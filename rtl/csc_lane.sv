// Lane partition: one pixel per cycle from RGB to CMYK
//
// The lane holds ranks 2 to 16 of the block's pipeline. The lattice unit addresses four table banks, the
// rotate puts the bank words in vertex order and the interpolator forms CMY, which then passes through black
// generation, undercolor removal and the ink limit. Every rank moves only in a cycle with adv high, and the
// data registers of a rank sit behind a clock gate opened by adv and the valid bit of the rank feeding it.
module csc_lane (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        adv,
  input  logic        in_valid,
  input  logic [1:0]  in_tag,
  input  logic [29:0] in_rgb,
  input  logic        in_table,
  input  logic        in_black_only,
  output logic        out_valid,
  output logic [41:0] out_cmyk,
  input  logic [11:0] ink_limit,
  input  logic        node_write,
  input  logic [1:0]  node_bank,
  input  logic [8:0]  node_word,
  input  logic [29:0] node_data,
  input  logic        curve_write,
  input  logic        curve_select,
  input  logic [6:0]  curve_index,
  input  logic [9:0]  curve_data,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic [3:0]  bist_fail,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  // valid bits of ranks 2 to 16
  logic [16:2] valid;
  logic [16:2] stage_enable;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      valid <= '0;
    end else if (adv) begin
      valid <= {valid[15:2], in_valid};
    end
  end

  assign stage_enable = {valid[15:2], in_valid} & {15{adv}};
  assign out_valid = valid[16];

  // lane input register, rank 2
  logic        input_clock;
  logic [1:0]  tag2_q;
  logic [29:0] rgb2_q;
  logic        table2_q;
  logic        black_only2_q;

  csc_clock_gate u_gate_input (
    .clock(pix_clk),
    .enable(stage_enable[2]),
    .test_enable(scan_mode),
    .gated_clock(input_clock)
  );

  always_ff @(posedge input_clock) begin
    tag2_q <= in_tag;
    rgb2_q <= in_rgb;
    table2_q <= in_table;
    black_only2_q <= in_black_only;
  end

  // configuration
  logic [11:0] ink_limit_q;

  always_ff @(posedge pix_clk) begin
    ink_limit_q <= ink_limit;
  end

  // loader registers
  logic        node_write_q;
  logic        curve_write_q;
  logic        node_clock;
  logic        curve_clock;
  logic [1:0]  node_bank_q;
  logic [8:0]  node_word_q;
  logic [29:0] node_data_q;
  logic        curve_select_q;
  logic [6:0]  curve_index_q;
  logic [9:0]  curve_data_q;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      node_write_q <= 1'b0;
      curve_write_q <= 1'b0;
    end else begin
      node_write_q <= node_write;
      curve_write_q <= curve_write;
    end
  end

  csc_clock_gate u_gate_node (
    .clock(pix_clk),
    .enable(node_write),
    .test_enable(scan_mode),
    .gated_clock(node_clock)
  );

  always_ff @(posedge node_clock) begin
    node_bank_q <= node_bank;
    node_word_q <= node_word;
    node_data_q <= node_data;
  end

  csc_clock_gate u_gate_curve (
    .clock(pix_clk),
    .enable(curve_write),
    .test_enable(scan_mode),
    .gated_clock(curve_clock)
  );

  always_ff @(posedge curve_clock) begin
    curve_select_q <= curve_select;
    curve_index_q <= curve_index;
    curve_data_q <= curve_data;
  end

  // lattice address unit, rank 3
  logic [3:0][8:0] bank_address;
  logic [1:0]      rotate3;
  logic [28:0]     weights3;
  logic [12:0]     pixel3;

  csc_lane_lattice u_lattice (
    .clock(pix_clk),
    .scan_mode(scan_mode),
    .enable(stage_enable[3]),
    .rgb(rgb2_q),
    .table_select(table2_q),
    .black_only(black_only2_q),
    .tag(tag2_q),
    .bank_address(bank_address),
    .rotate_q(rotate3),
    .weight0_q(weights3[28:21]),
    .weight1_q(weights3[20:14]),
    .weight2_q(weights3[13:7]),
    .weight3_q(weights3[6:0]),
    .tag_q(pixel3[12:11]),
    .neutral_q(pixel3[10]),
    .red_q(pixel3[9:0])
  );

  // bank slices, ranks 3 to 5
  logic [3:0][29:0] bank_data;

  csc_lane_bank #(
    .BANK(2'd0)
  ) u_bank0 (
    .clock(pix_clk),
    .reset_n(pix_rst_n),
    .scan_mode(scan_mode),
    .address_enable(stage_enable[3]),
    .lookup_address(bank_address[0]),
    .lookup(stage_enable[4]),
    .capture_enable(stage_enable[5]),
    .node_write(node_write_q),
    .node_bank(node_bank_q),
    .node_word(node_word_q),
    .node_data(node_data_q),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .read_data(bank_data[0]),
    .bist_fail(bist_fail[0])
  );

  csc_lane_bank #(
    .BANK(2'd1)
  ) u_bank1 (
    .clock(pix_clk),
    .reset_n(pix_rst_n),
    .scan_mode(scan_mode),
    .address_enable(stage_enable[3]),
    .lookup_address(bank_address[1]),
    .lookup(stage_enable[4]),
    .capture_enable(stage_enable[5]),
    .node_write(node_write_q),
    .node_bank(node_bank_q),
    .node_word(node_word_q),
    .node_data(node_data_q),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .read_data(bank_data[1]),
    .bist_fail(bist_fail[1])
  );

  csc_lane_bank #(
    .BANK(2'd2)
  ) u_bank2 (
    .clock(pix_clk),
    .reset_n(pix_rst_n),
    .scan_mode(scan_mode),
    .address_enable(stage_enable[3]),
    .lookup_address(bank_address[2]),
    .lookup(stage_enable[4]),
    .capture_enable(stage_enable[5]),
    .node_write(node_write_q),
    .node_bank(node_bank_q),
    .node_word(node_word_q),
    .node_data(node_data_q),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .read_data(bank_data[2]),
    .bist_fail(bist_fail[2])
  );

  csc_lane_bank #(
    .BANK(2'd3)
  ) u_bank3 (
    .clock(pix_clk),
    .reset_n(pix_rst_n),
    .scan_mode(scan_mode),
    .address_enable(stage_enable[3]),
    .lookup_address(bank_address[3]),
    .lookup(stage_enable[4]),
    .capture_enable(stage_enable[5]),
    .node_write(node_write_q),
    .node_bank(node_bank_q),
    .node_word(node_word_q),
    .node_data(node_data_q),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .read_data(bank_data[3]),
    .bist_fail(bist_fail[3])
  );

  // side band over the read latency, ranks 4 and 5 (rotate amount) and 4 to 6 (weights)
  logic [1:0]  rotate5;
  logic [28:0] weights6;

  csc_lane_delay #(
    .WIDTH(2),
    .STAGES(2)
  ) u_delay_rotate (
    .clock(pix_clk),
    .scan_mode(scan_mode),
    .enable(stage_enable[5:4]),
    .data(rotate3),
    .data_q(rotate5)
  );

  csc_lane_delay #(
    .WIDTH(29),
    .STAGES(3)
  ) u_delay_weights (
    .clock(pix_clk),
    .scan_mode(scan_mode),
    .enable(stage_enable[6:4]),
    .data(weights3),
    .data_q(weights6)
  );

  // tag, neutral flag and R, ranks 4 to 10
  logic [12:0] pixel10;

  csc_lane_delay #(
    .WIDTH(13),
    .STAGES(7)
  ) u_delay_pixel (
    .clock(pix_clk),
    .scan_mode(scan_mode),
    .enable(stage_enable[10:4]),
    .data(pixel3),
    .data_q(pixel10)
  );

  // bank-to-vertex rotate, rank 6
  logic [3:0][29:0] vertex6;

  csc_lane_rotate u_rotate (
    .clock(pix_clk),
    .scan_mode(scan_mode),
    .enable(stage_enable[6]),
    .bank_data(bank_data),
    .rotate(rotate5),
    .vertex_q(vertex6)
  );

  // interpolator, ranks 7 and 8
  logic [29:0] color8;

  csc_lane_interp u_interp (
    .clock(pix_clk),
    .scan_mode(scan_mode),
    .product_enable(stage_enable[7]),
    .sum_enable(stage_enable[8]),
    .vertex(vertex6),
    .weight0(weights6[28:21]),
    .weight1(weights6[20:14]),
    .weight2(weights6[13:7]),
    .weight3(weights6[6:0]),
    .color_q(color8)
  );

  // black generation and undercolor curves, ranks 9 and 10
  logic [29:0] color10;
  logic [9:0]  black10;
  logic [9:0]  undercolor10;

  csc_lane_black u_black (
    .clock(pix_clk),
    .reset_n(pix_rst_n),
    .scan_mode(scan_mode),
    .select_enable(stage_enable[9]),
    .value_enable(stage_enable[10]),
    .curve_write(curve_write_q),
    .curve_select(curve_select_q),
    .curve_index(curve_index_q),
    .curve_data(curve_data_q),
    .color(color8),
    .color_q(color10),
    .black_q(black10),
    .undercolor_q(undercolor10)
  );

  // undercolor removal and ink limit, ranks 11 to 16
  csc_lane_ink_limit u_ink_limit (
    .clock(pix_clk),
    .scan_mode(scan_mode),
    .enable(stage_enable[16:11]),
    .ink_limit(ink_limit_q),
    .color(color10),
    .black(black10),
    .undercolor(undercolor10),
    .neutral(pixel10[10]),
    .red(pixel10[9:0]),
    .tag(pixel10[12:11]),
    .cmyk_q(out_cmyk)
  );

  // Scan chains are stitched after placement, so the outputs stay low here.
  assign scan_out = 3'b000;

endmodule
