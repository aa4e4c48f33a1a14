// Pixel-side control: run state, table loader, configuration copy and ink commands.
// A command is taken in the cycle where the synchronized request toggle differs from our answer toggle. We check it
// against the run state, the pipeline and the MBIST in that same cycle, perform it, and flip the answer toggle with
// an error flag and read data held beside it. Loader writes leave as one-cycle pulses to all lanes. A configuration
// copy is taken and answered on arrival, and applied only while conversion is stopped and the pipeline is empty.
module csc_pix_control
  import csc_pkg::*;
(
  input  logic        pix_clk,
  input  logic        pix_reset_n,

  output logic        pix_alive,
  input  logic        fab_alive,

  input  logic        command_request,
  input  logic [3:0]  command_address,
  input  logic [10:0] command_index,
  input  logic [29:0] command_data,
  input  logic        command_config,
  output logic        command_answer,
  output logic        answer_error,
  output logic [31:0] answer_data,

  input  logic        config_request,
  input  logic [11:0] config_ink_limit,
  input  logic [7:0]  config_tag_map,
  output logic        config_answer,
  output logic        config_held,

  output logic        status_tables_valid,

  output logic        mbist_allowed,
  input  logic        mbist_busy,
  input  logic        mbist_start,
  input  logic        mbist_finished,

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
  input  logic [31:0] ink_word
);

  localparam logic [3:0] WORD_CTRL = REG_CTRL[5:2];
  localparam logic [3:0] WORD_NODE_DATA = REG_NODE_DATA[5:2];
  localparam logic [3:0] WORD_CURVE_DATA = REG_CURVE_DATA[5:2];
  localparam logic [3:0] WORD_INK_CTRL = REG_INK_CTRL[5:2];
  localparam logic [3:0] WORD_INK_DATA = REG_INK_DATA[5:2];

  logic        fab_alive_seen;
  logic        command_request_seen;
  logic        config_request_seen;
  logic [2:0]  fetch_step;
  logic [10:0] loader_index;
  logic [29:0] loader_data;

  csc_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_sync_fab_alive (
    .clock(pix_clk),
    .reset_n(pix_reset_n),
    .data_in(fab_alive),
    .data_out(fab_alive_seen)
  );

  csc_sync #(.STAGES(3)) u_sync_command_request (
    .clock(pix_clk),
    .reset_n(pix_reset_n),
    .data_in(command_request),
    .data_out(command_request_seen)
  );

  csc_sync #(.STAGES(3)) u_sync_config_request (
    .clock(pix_clk),
    .reset_n(pix_reset_n),
    .data_in(config_request),
    .data_out(config_request_seen)
  );

  // pixel reset-active level for the other domains
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      pix_alive <= 1'b0;
    end else begin
      pix_alive <= 1'b1;
    end
  end

  // pipe_empty also requires rgb_ready low, so with RUN off no beat can enter after this cycle
  logic pipeline_idle;

  assign pipeline_idle = !run && pipe_empty;

  // an MBIST start also needs the loader's last write to have left
  assign mbist_allowed = pipeline_idle && !node_write && !curve_write;

  // command decode and checks
  logic command_pending;
  logic is_ctrl;
  logic is_node;
  logic is_curve;
  logic is_ink_ctrl;
  logic is_ink_data;
  logic mbist_claims;
  logic loader_refused;
  logic ctrl_refused;
  logic command_refused;
  logic execute;
  logic fetch_done;
  logic loader_accept;

  logic [2:0] loader_settle;
  logic       config_behind;

  // A RUN = 1 command waits until the copy that held the latest values at its issue has arrived, so that a run
  // never starts with an older copy while the newer one is still crossing.
  assign config_behind = is_ctrl && command_data[0] && (config_request_seen != command_config);
  assign command_pending = fab_alive_seen && (command_request_seen != command_answer) && (fetch_step == 3'b000) &&
                           (loader_settle == 3'b000) && !config_behind;
  assign is_ctrl = command_address == WORD_CTRL;
  assign is_node = command_address == WORD_NODE_DATA;
  assign is_curve = command_address == WORD_CURVE_DATA;
  assign is_ink_ctrl = command_address == WORD_INK_CTRL;
  assign is_ink_data = command_address == WORD_INK_DATA;
  assign mbist_claims = mbist_busy || mbist_start;
  assign loader_refused = !pipeline_idle || mbist_claims;
  assign ctrl_refused = (command_data[0] && !command_data[1]) || ((command_data[0] || command_data[1]) && mbist_claims);
  assign command_refused = ((is_node || is_curve) && loader_refused) || (is_ctrl && ctrl_refused);
  assign execute = command_pending && !is_ink_data;
  assign fetch_done = fetch_step[2];
  assign loader_accept = execute && (is_node || is_curve) && !command_refused;

  // Answer toggle. An ink word fetch waits three cycles for ink_word to follow ink_select. A loader write is answered
  // only a cycle after the SRAMs have taken it (our pulse register, the lane's input register, the macro's edge),
  // so that a pixel reset before then ends the transfer with ERROR and never leaves an OKAY for a lost write.
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      command_answer <= 1'b0;
      fetch_step <= 3'b000;
      loader_settle <= 3'b000;
    end else if (!fab_alive_seen) begin
      command_answer <= 1'b0;
      fetch_step <= 3'b000;
      loader_settle <= 3'b000;
    end else begin
      if ((execute && !loader_accept) || fetch_done || loader_settle[2]) begin
        command_answer <= !command_answer;
      end
      fetch_step <= {fetch_step[1:0], command_pending && is_ink_data};
      loader_settle <= {loader_settle[1:0], loader_accept};
    end
  end

  // The answer is left out of the reset: a pixel reset must not change it while the register file may be taking it.
  always_ff @(posedge pix_clk) begin
    if (execute) begin
      answer_error <= command_refused;
    end else if (fetch_done) begin
      answer_error <= 1'b0;
    end
    if (fetch_done) begin
      answer_data <= ink_word;
    end
  end

  // run state
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      run <= 1'b0;
      status_tables_valid <= 1'b0;
    end else begin
      if (execute && is_ctrl && !command_refused) begin
        run <= command_data[0];
      end
      if (mbist_finished) begin
        status_tables_valid <= 1'b0;
      end else if (execute && is_ctrl && !command_refused) begin
        status_tables_valid <= command_data[1];
      end
    end
  end

  // loader and ink command pulses
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      node_write <= 1'b0;
      curve_write <= 1'b0;
      ink_snapshot <= 1'b0;
      ink_clear <= 1'b0;
      ink_select <= 3'd0;
    end else begin
      node_write <= loader_accept && is_node;
      curve_write <= loader_accept && is_curve;
      ink_snapshot <= execute && is_ink_ctrl && command_data[0];
      ink_clear <= execute && is_ink_ctrl && command_data[1];
      if (command_pending && is_ink_data) begin
        ink_select <= command_index[2:0];
      end
    end
  end

  always_ff @(posedge pix_clk) begin
    if (loader_accept) begin
      loader_index <= command_index;
      loader_data <= command_data;
    end
  end

  // node n of table t: bank n mod 4, word 256t + n div 4
  assign node_bank = loader_index[1:0];
  assign node_word = {loader_index[10], loader_index[9:2]};
  assign node_data = loader_data;
  assign curve_select = loader_index[7];
  assign curve_index = loader_index[6:0];
  assign curve_data = loader_data[9:0];

  // configuration copy
  logic        config_arrival;
  logic [11:0] held_ink_limit;
  logic [7:0]  held_tag_map;

  assign config_arrival = fab_alive_seen && (config_request_seen != config_answer);

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      config_answer <= 1'b0;
    end else if (!fab_alive_seen) begin
      config_answer <= 1'b0;
    end else if (config_arrival) begin
      config_answer <= !config_answer;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (config_arrival) begin
      held_ink_limit <= config_ink_limit;
      held_tag_map <= config_tag_map;
    end
  end

  // applied configuration, from an arriving copy or the held one
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      config_held <= 1'b0;
      ink_limit <= INK_LIMIT_RESET;
      tag_map <= TAG_MAP_RESET;
    end else if (pipeline_idle) begin
      config_held <= 1'b0;
      if (config_arrival) begin
        ink_limit <= config_ink_limit;
        tag_map <= config_tag_map;
      end else if (config_held) begin
        ink_limit <= held_ink_limit;
        tag_map <= held_tag_map;
      end
    end else if (config_arrival) begin
      config_held <= 1'b1;
    end
  end

endmodule
