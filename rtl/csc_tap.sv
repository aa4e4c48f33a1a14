// IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS and no boundary-scan register.
// An Update-DR of MBIST_CTRL with 1 flips the start toggle to the pixel domain. The pixel side's MBIST status comes
// back as a held word that we copy when its request toggle changes, and Capture-DR of MBIST_STATUS loads that copy.
// TDO and its enable come from falling-edge flip-flops.
module csc_tap
  import csc_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,

  output logic        tap_alive,
  input  logic        pix_alive,
  output logic        start_toggle,
  input  logic        status_request,
  input  logic [18:0] status_word,
  output logic        status_answer
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic        tap_reset_n;
  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [31:0] data_shift;
  logic        pix_alive_seen;
  logic        status_request_seen;
  logic [18:0] status_copy;

  // The TAP is outside the chains and must stay resettable in every mode, so no scan bypass here.
  csc_reset_sync u_reset_sync (
    .clock(tck),
    .reset_in_n(trst_n),
    .scan_mode(1'b0),
    .reset_out_n(tap_reset_n)
  );

  csc_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_sync_pix_alive (
    .clock(tck),
    .reset_n(tap_reset_n),
    .data_in(pix_alive),
    .data_out(pix_alive_seen)
  );

  csc_sync #(.STAGES(3)) u_sync_status_request (
    .clock(tck),
    .reset_n(tap_reset_n),
    .data_in(status_request),
    .data_out(status_request_seen)
  );

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction_shift <= 4'b0001;
      instruction <= TAP_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= TAP_IDCODE;
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tap_tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // data registers share one shift register, entered at the selected register's top bit
  logic [31:0] capture_value;

  always_comb begin
    case (instruction)
      TAP_IDCODE: capture_value = TAP_IDCODE_VALUE;
      TAP_MBIST_STATUS: capture_value = {12'd0, status_copy[18:3], status_copy[0] && (status_copy[18:3] == 16'd0),
                                         status_copy[2:0]};
      default: capture_value = 32'd0;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= capture_value;
    end else if (state == SHIFT_DR) begin
      case (instruction)
        TAP_IDCODE: data_shift <= {tap_tdi, data_shift[31:1]};
        TAP_MBIST_STATUS: data_shift <= {12'd0, tap_tdi, data_shift[19:1]};
        default: data_shift <= {31'd0, tap_tdi};
      endcase
    end
  end

  // TDO from the falling edge
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tap_tdo <= 1'b0;
      tap_tdo_en <= 1'b0;
    end else begin
      tap_tdo <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
      tap_tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  // TAP reset-active level for the pixel side
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tap_alive <= 1'b0;
    end else begin
      tap_alive <= 1'b1;
    end
  end

  // MBIST start and status copy
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      start_toggle <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == TAP_MBIST_CTRL) && data_shift[0]) begin
      start_toggle <= !start_toggle;
    end
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      status_answer <= 1'b0;
      status_copy <= 19'd0;
    end else if (!pix_alive_seen) begin
      status_answer <= 1'b0;
      status_copy <= 19'd0;
    end else if (status_request_seen != status_answer) begin
      status_answer <= !status_answer;
      status_copy <= status_word;
    end
  end

endmodule
