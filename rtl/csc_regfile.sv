// AHB-Lite register file of the fabric domain.
// Plain registers answer with zero wait, and read data is loaded at the address phase from the registers' next
// values, so a read right behind a write sees the written value. Writes of CTRL, NODE_DATA, CURVE_DATA and INK_CTRL
// and reads of INK_DATA are commands: we hold a command word, flip the request toggle and stall the bus until the
// pixel side's answer toggle comes back. INK_LIMIT and TAG_MAP go to the pixel side as one held copy with a toggle
// pair of their own, resent after the release of either domain's reset.
module csc_regfile
  import csc_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_reset_n,
  input  logic        fab_rst_n,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  output logic        fab_alive,
  input  logic        pix_alive,

  output logic        command_request,
  output logic [3:0]  command_address,
  output logic [10:0] command_index,
  output logic [29:0] command_data,
  output logic        command_config,
  input  logic        command_answer,
  input  logic        answer_error,
  input  logic [31:0] answer_data,

  output logic        config_request,
  output logic [11:0] config_ink_limit,
  output logic [7:0]  config_tag_map,
  input  logic        config_answer,
  input  logic        config_held,

  input  logic        status_running,
  input  logic        status_tables_valid,
  input  logic        status_pipe_empty,
  input  logic        status_mbist_active
);

  localparam logic [2:0] BUS_IDLE = 3'd0;
  localparam logic [2:0] BUS_WRITE = 3'd1;
  localparam logic [2:0] BUS_ISSUE = 3'd2;
  localparam logic [2:0] BUS_WAIT = 3'd3;
  localparam logic [2:0] BUS_ERROR_FIRST = 3'd4;
  localparam logic [2:0] BUS_ERROR_SECOND = 3'd5;

  localparam logic [3:0] WORD_CTRL = REG_CTRL[5:2];
  localparam logic [3:0] WORD_STATUS = REG_STATUS[5:2];
  localparam logic [3:0] WORD_INK_LIMIT = REG_INK_LIMIT[5:2];
  localparam logic [3:0] WORD_TAG_MAP = REG_TAG_MAP[5:2];
  localparam logic [3:0] WORD_NODE_INDEX = REG_NODE_INDEX[5:2];
  localparam logic [3:0] WORD_NODE_DATA = REG_NODE_DATA[5:2];
  localparam logic [3:0] WORD_CURVE_INDEX = REG_CURVE_INDEX[5:2];
  localparam logic [3:0] WORD_CURVE_DATA = REG_CURVE_DATA[5:2];
  localparam logic [3:0] WORD_INK_CTRL = REG_INK_CTRL[5:2];
  localparam logic [3:0] WORD_INK_SELECT = REG_INK_SELECT[5:2];
  localparam logic [3:0] WORD_INK_DATA = REG_INK_DATA[5:2];

  logic [2:0] bus_state;
  logic [2:0] bus_next;
  logic [3:0] phase_word;
  logic       readyout;
  logic       early_transfer;

  logic [11:0] ink_limit;
  logic [7:0]  tag_map;
  logic        node_table;
  logic [9:0]  node_number;
  logic        curve_select;
  logic [6:0]  curve_entry;
  logic [2:0]  ink_select;
  logic [11:0] ink_limit_next;
  logic [7:0]  tag_map_next;
  logic        node_table_next;
  logic [9:0]  node_number_next;
  logic        curve_select_next;
  logic [6:0]  curve_entry_next;
  logic [2:0]  ink_select_next;
  logic [31:0] read_value;
  logic        config_dirty;

  // pixel side as seen here
  logic pix_alive_seen;
  logic config_held_seen;
  logic command_answer_seen;
  logic config_answer_seen;
  logic running_seen;
  logic tables_valid_seen;
  logic pipe_empty_seen;
  logic mbist_active_seen;

  // The pixel side's levels are sampled through our own reset, so that the first transfer after its release
  // already reads the pixel side's state.
  csc_sync #(.STAGES(2)) u_sync_pix_alive (
    .clock(fab_clk),
    .reset_n(1'b1),
    .data_in(pix_alive),
    .data_out(pix_alive_seen)
  );

  csc_sync #(.STAGES(3)) u_sync_command_answer (
    .clock(fab_clk),
    .reset_n(fab_reset_n),
    .data_in(command_answer),
    .data_out(command_answer_seen)
  );

  csc_sync #(.STAGES(3)) u_sync_config_answer (
    .clock(fab_clk),
    .reset_n(fab_reset_n),
    .data_in(config_answer),
    .data_out(config_answer_seen)
  );

  csc_sync #(.STAGES(2)) u_sync_running (
    .clock(fab_clk),
    .reset_n(1'b1),
    .data_in(status_running),
    .data_out(running_seen)
  );

  csc_sync #(.STAGES(2)) u_sync_tables_valid (
    .clock(fab_clk),
    .reset_n(1'b1),
    .data_in(status_tables_valid),
    .data_out(tables_valid_seen)
  );

  csc_sync #(.STAGES(2)) u_sync_pipe_empty (
    .clock(fab_clk),
    .reset_n(1'b1),
    .data_in(status_pipe_empty),
    .data_out(pipe_empty_seen)
  );

  csc_sync #(.STAGES(2)) u_sync_mbist_active (
    .clock(fab_clk),
    .reset_n(1'b1),
    .data_in(status_mbist_active),
    .data_out(mbist_active_seen)
  );

  csc_sync #(.STAGES(2)) u_sync_config_held (
    .clock(fab_clk),
    .reset_n(1'b1),
    .data_in(config_held),
    .data_out(config_held_seen)
  );

  // fabric reset-active level for the pixel side
  always_ff @(posedge fab_clk or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      fab_alive <= 1'b0;
    end else begin
      fab_alive <= 1'b1;
    end
  end

  // address phase decode
  logic       address_phase;
  logic [3:0] address_word;
  logic       address_legal;
  logic       address_command;

  assign address_phase = ahb_sel && ahb_trans[1] && ahb_ready && fab_alive;
  assign address_word = ahb_addr[5:2];
  assign address_legal = (ahb_size == 3'b010) && (ahb_addr[1:0] == 2'b00) && (ahb_addr[11:6] == 6'd0) &&
                         (address_word <= WORD_INK_DATA);
  assign address_command = ahb_write ? ((address_word == WORD_CTRL) || (address_word == WORD_NODE_DATA) ||
                                        (address_word == WORD_CURVE_DATA) || (address_word == WORD_INK_CTRL))
                                     : (address_word == WORD_INK_DATA);

  // Records a transfer taken from the bus while the reset synchronizer still holds the slave, and in the first
  // cycle after, where fab_alive is still low. Only the raw fab_rst_n clears it, because the synchronized reset is
  // still active in exactly those cycles.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      early_transfer <= 1'b0;
    end else begin
      early_transfer <= !fab_alive && (early_transfer || (ahb_sel && ahb_trans[1] && ahb_ready));
    end
  end

  // command checks in the first data cycle
  logic command_range_error;
  logic command_zero_ctrl;
  logic command_refused;
  logic command_local_okay;
  logic command_answered;

  assign command_range_error = ((phase_word == WORD_NODE_DATA) && (node_number >= 10'(NODES_PER_TABLE))) ||
                               ((phase_word == WORD_CURVE_DATA) && (curve_entry >= 7'(CURVE_ENTRIES)));
  assign command_zero_ctrl = (phase_word == WORD_CTRL) && (ahb_wdata[1:0] == 2'b00);
  assign command_local_okay = !pix_alive_seen && command_zero_ctrl;
  assign command_refused = command_range_error || (!pix_alive_seen && !command_zero_ctrl);
  assign command_answered = command_answer_seen == command_request;

  // bus state
  always_comb begin
    bus_next = bus_state;
    case (bus_state)
      BUS_IDLE, BUS_WRITE, BUS_ERROR_SECOND: begin
        if (early_transfer) begin
          bus_next = BUS_ERROR_FIRST;
        end else if (!address_phase) begin
          bus_next = BUS_IDLE;
        end else if (!address_legal) begin
          bus_next = BUS_ERROR_FIRST;
        end else if (address_command) begin
          bus_next = BUS_ISSUE;
        end else if (ahb_write) begin
          bus_next = BUS_WRITE;
        end else begin
          bus_next = BUS_IDLE;
        end
      end
      BUS_ISSUE: begin
        if (command_refused) begin
          bus_next = BUS_ERROR_FIRST;
        end else if (command_local_okay) begin
          bus_next = BUS_IDLE;
        end else begin
          bus_next = BUS_WAIT;
        end
      end
      BUS_WAIT: begin
        if (!pix_alive_seen) begin
          bus_next = BUS_ERROR_FIRST;
        end else if (command_answered) begin
          bus_next = answer_error ? BUS_ERROR_FIRST : BUS_IDLE;
        end
      end
      BUS_ERROR_FIRST: begin
        bus_next = BUS_ERROR_SECOND;
      end
      default: begin
        bus_next = BUS_IDLE;
      end
    endcase
  end

  always_ff @(posedge fab_clk or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      bus_state <= BUS_IDLE;
      readyout <= 1'b1;
      ahb_resp <= 1'b0;
      phase_word <= 4'd0;
    end else begin
      bus_state <= bus_next;
      readyout <= (bus_next == BUS_IDLE) || (bus_next == BUS_WRITE) || (bus_next == BUS_ERROR_SECOND);
      ahb_resp <= (bus_next == BUS_ERROR_FIRST) || (bus_next == BUS_ERROR_SECOND);
      if (readyout && address_phase) begin
        phase_word <= address_word;
      end
    end
  end

  assign ahb_readyout = readyout && !early_transfer;

  // register next values
  logic write_cycle;
  logic command_done;

  assign write_cycle = bus_state == BUS_WRITE;
  assign command_done = (bus_state == BUS_WAIT) && pix_alive_seen && command_answered && !answer_error;

  always_comb begin
    ink_limit_next = ink_limit;
    tag_map_next = tag_map;
    node_table_next = node_table;
    node_number_next = node_number;
    curve_select_next = curve_select;
    curve_entry_next = curve_entry;
    ink_select_next = ink_select;
    if (write_cycle) begin
      case (phase_word)
        WORD_INK_LIMIT: ink_limit_next = ahb_wdata[11:0];
        WORD_TAG_MAP: tag_map_next = ahb_wdata[7:0];
        WORD_NODE_INDEX: begin
          node_table_next = ahb_wdata[10];
          node_number_next = ahb_wdata[9:0];
        end
        WORD_CURVE_INDEX: begin
          curve_select_next = ahb_wdata[8];
          curve_entry_next = ahb_wdata[6:0];
        end
        WORD_INK_SELECT: ink_select_next = ahb_wdata[2:0];
        default: ;
      endcase
    end
    if (command_done && (phase_word == WORD_NODE_DATA)) begin
      node_number_next = node_number + 10'd1;
    end
    if (command_done && (phase_word == WORD_CURVE_DATA)) begin
      curve_entry_next = curve_entry + 7'd1;
    end
  end

  always_ff @(posedge fab_clk or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      ink_limit <= INK_LIMIT_RESET;
      tag_map <= TAG_MAP_RESET;
      node_table <= 1'b0;
      node_number <= 10'd0;
      curve_select <= 1'b0;
      curve_entry <= 7'd0;
      ink_select <= 3'd0;
    end else begin
      ink_limit <= ink_limit_next;
      tag_map <= tag_map_next;
      node_table <= node_table_next;
      node_number <= node_number_next;
      curve_select <= curve_select_next;
      curve_entry <= curve_entry_next;
      ink_select <= ink_select_next;
    end
  end

  // read data
  logic config_pending;

  // The held level crosses in two stages against the answer's three, so it is seen no later than the answer.
  assign config_pending = config_dirty || (config_answer_seen != config_request) || config_held_seen;

  always_comb begin
    read_value = 32'd0;
    case (address_word)
      WORD_CTRL: read_value = {30'd0, tables_valid_seen, running_seen};
      WORD_STATUS: read_value = {26'd0, config_pending, !pix_alive_seen, mbist_active_seen, pipe_empty_seen,
                                 tables_valid_seen, running_seen};
      WORD_INK_LIMIT: read_value = {20'd0, ink_limit_next};
      WORD_TAG_MAP: read_value = {24'd0, tag_map_next};
      WORD_NODE_INDEX: read_value = {21'd0, node_table_next, node_number_next};
      WORD_CURVE_INDEX: read_value = {23'd0, curve_select_next, 1'b0, curve_entry_next};
      WORD_INK_SELECT: read_value = {29'd0, ink_select_next};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge fab_clk or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      ahb_rdata <= 32'd0;
    end else if (command_done && (phase_word == WORD_INK_DATA)) begin
      ahb_rdata <= answer_data;
    end else if (readyout && address_phase && !ahb_write) begin
      ahb_rdata <= read_value;
    end
  end

  // command request toggle
  logic command_issue;

  assign command_issue = (bus_state == BUS_ISSUE) && !command_refused && !command_local_okay;

  always_ff @(posedge fab_clk or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      command_request <= 1'b0;
    end else if (!pix_alive_seen) begin
      command_request <= 1'b0;
    end else if (command_issue) begin
      command_request <= !command_request;
    end
  end

  // The command word is left out of the reset so that a fabric reset never changes it while the pixel side
  // might be taking it. command_config is the configuration request toggle as it stands once the latest values
  // have been sent, and the pixel side holds a RUN = 1 command until it has seen that toggle.
  always_ff @(posedge fab_clk) begin
    if (command_issue) begin
      command_address <= phase_word;
      command_data <= ahb_wdata[29:0];
      command_config <= config_request ^ config_dirty;
      case (phase_word)
        WORD_NODE_DATA: command_index <= {node_table, node_number};
        WORD_CURVE_DATA: command_index <= {3'd0, curve_select, curve_entry};
        default: command_index <= {8'd0, ink_select};
      endcase
    end
  end

  // configuration copy
  logic config_send;
  logic config_write;

  assign config_send = pix_alive_seen && config_dirty && (config_answer_seen == config_request);
  assign config_write = write_cycle && ((phase_word == WORD_INK_LIMIT) || (phase_word == WORD_TAG_MAP));

  always_ff @(posedge fab_clk or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      config_request <= 1'b0;
      config_dirty <= 1'b1;
    end else if (!pix_alive_seen) begin
      config_request <= 1'b0;
      config_dirty <= 1'b1;
    end else begin
      if (config_send) begin
        config_request <= !config_request;
      end
      config_dirty <= config_write || (config_dirty && !config_send);
    end
  end

  // held copy, outside the reset for the same reason as the command word
  always_ff @(posedge fab_clk) begin
    if (config_send) begin
      config_ink_limit <= ink_limit;
      config_tag_map <= tag_map;
    end
  end

endmodule
