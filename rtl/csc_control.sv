// Control side of the top: register file, pixel-side control and loader, MBIST controller and TAP.
module csc_control (
  input  logic        pix_clk,
  input  logic        pix_reset_n,
  input  logic        fab_clk,
  input  logic        fab_reset_n,
  input  logic        fab_rst_n,
  input  logic        tck,
  input  logic        trst_n,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,

  output logic        run,
  input  logic        pipe_empty,
  output logic [11:0] ink_limit,
  output logic [7:0]  tag_map,
  output logic        node_write,
  output logic [1:0]  node_bank,
  output logic [8:0]  node_word,
  output logic [29:0] node_data,
  output logic        curve_write,
  output logic        curve_select,
  output logic [6:0]  curve_index,
  output logic [9:0]  curve_data,
  output logic        ink_snapshot,
  output logic        ink_clear,
  output logic [2:0]  ink_select,
  input  logic [31:0] ink_word,
  output logic        bist_enable,
  output logic        bist_access,
  output logic        bist_write,
  output logic        bist_read,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [15:0] bist_fail
);

  // reset-active levels
  logic fab_alive;
  logic pix_alive;
  logic tap_alive;

  // command and configuration handshakes
  logic        command_request;
  logic [3:0]  command_address;
  logic [10:0] command_index;
  logic [29:0] command_data;
  logic        command_config;
  logic        command_answer;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        config_request;
  logic [11:0] config_ink_limit;
  logic [7:0]  config_tag_map;
  logic        config_answer;
  logic        config_held;
  logic        status_tables_valid;

  // MBIST handshakes
  logic        mbist_allowed;
  logic        mbist_busy;
  logic        mbist_start;
  logic        mbist_finished;
  logic        start_toggle;
  logic        status_request;
  logic [18:0] status_word;
  logic        status_answer;

  csc_regfile u_regfile (
    .fab_clk(fab_clk),
    .fab_reset_n(fab_reset_n),
    .fab_rst_n(fab_rst_n),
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
    .fab_alive(fab_alive),
    .pix_alive(pix_alive),
    .command_request(command_request),
    .command_address(command_address),
    .command_index(command_index),
    .command_data(command_data),
    .command_config(command_config),
    .command_answer(command_answer),
    .answer_error(answer_error),
    .answer_data(answer_data),
    .config_request(config_request),
    .config_ink_limit(config_ink_limit),
    .config_tag_map(config_tag_map),
    .config_answer(config_answer),
    .config_held(config_held),
    .status_running(run),
    .status_tables_valid(status_tables_valid),
    .status_pipe_empty(pipe_empty),
    .status_mbist_active(mbist_busy)
  );

  csc_pix_control u_pix_control (
    .pix_clk(pix_clk),
    .pix_reset_n(pix_reset_n),
    .pix_alive(pix_alive),
    .fab_alive(fab_alive),
    .command_request(command_request),
    .command_address(command_address),
    .command_index(command_index),
    .command_data(command_data),
    .command_config(command_config),
    .command_answer(command_answer),
    .answer_error(answer_error),
    .answer_data(answer_data),
    .config_request(config_request),
    .config_ink_limit(config_ink_limit),
    .config_tag_map(config_tag_map),
    .config_answer(config_answer),
    .config_held(config_held),
    .status_tables_valid(status_tables_valid),
    .mbist_allowed(mbist_allowed),
    .mbist_busy(mbist_busy),
    .mbist_start(mbist_start),
    .mbist_finished(mbist_finished),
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
    .ink_word(ink_word)
  );

  csc_mbist u_mbist (
    .pix_clk(pix_clk),
    .pix_reset_n(pix_reset_n),
    .pix_alive(pix_alive),
    .tap_alive(tap_alive),
    .start_toggle(start_toggle),
    .status_request(status_request),
    .status_word(status_word),
    .status_answer(status_answer),
    .start_allowed(mbist_allowed),
    .busy(mbist_busy),
    .start_accept(mbist_start),
    .finished(mbist_finished),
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

  csc_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en),
    .tap_alive(tap_alive),
    .pix_alive(pix_alive),
    .start_toggle(start_toggle),
    .status_request(status_request),
    .status_word(status_word),
    .status_answer(status_answer)
  );

endmodule
