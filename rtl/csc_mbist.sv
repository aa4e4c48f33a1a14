// March C- controller for the 16 macros, driven in parallel through the lanes' BIST ports.
// It runs up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) over the 512 words, one operation a cycle,
// with one idle cycle on each side of every change of bist_enable, and keeps a sticky fail bit for each macro until
// the last read's result has come back. The TAP's start arrives as a toggle, and the status goes back as a held word
// with a request and answer toggle pair.
module csc_mbist (
  input  logic        pix_clk,
  input  logic        pix_reset_n,
  input  logic        pix_alive,

  input  logic        tap_alive,
  input  logic        start_toggle,
  output logic        status_request,
  output logic [18:0] status_word,
  input  logic        status_answer,

  input  logic        start_allowed,
  output logic        busy,
  output logic        start_accept,
  output logic        finished,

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

  localparam logic [2:0] MARCH_IDLE = 3'd0;
  localparam logic [2:0] MARCH_ENTER = 3'd1;
  localparam logic [2:0] MARCH_RUN = 3'd2;
  localparam logic [2:0] MARCH_LEAVE = 3'd3;
  localparam logic [2:0] MARCH_DRAIN = 3'd4;

  logic [2:0]   state;
  logic [2:0]   element;
  logic         phase;
  logic [8:0]   count;
  logic         done;
  logic         refused;
  logic [15:0]  fail;
  logic         background;

  // TAP side as seen here
  logic tap_alive_seen;
  logic start_seen;
  logic start_last;
  logic status_answer_seen;
  logic request_in_reset;
  logic status_force;

  // These three synchronizers and the record of the last start are kept through a pixel reset, since a pixel
  // reset need not reach the TAP. Only the TAP's reset clears the record, through tap_alive_seen.
  csc_sync #(.STAGES(2)) u_sync_tap_alive (
    .clock(pix_clk),
    .reset_n(1'b1),
    .data_in(tap_alive),
    .data_out(tap_alive_seen)
  );

  csc_sync #(.STAGES(3)) u_sync_start (
    .clock(pix_clk),
    .reset_n(1'b1),
    .data_in(start_toggle),
    .data_out(start_seen)
  );

  csc_sync #(.STAGES(3)) u_sync_status_answer (
    .clock(pix_clk),
    .reset_n(1'b1),
    .data_in(status_answer),
    .data_out(status_answer_seen)
  );

  // start request
  logic start_pending;
  logic start_taken;

  assign start_pending = start_seen != start_last;
  assign start_taken = start_pending && tap_alive_seen && pix_alive;
  assign start_accept = start_taken && start_allowed && !busy && !request_in_reset;

  // A request that reached us during a pixel reset, or in the cycle after it, is refused once we run again.
  always_ff @(posedge pix_clk) begin
    if (!tap_alive_seen || start_taken) begin
      start_last <= start_seen;
    end
    request_in_reset <= start_pending && !pix_alive;
  end

  // march sequence
  logic descending;
  logic writing;
  logic word_done;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign writing = (element == 3'd0) || phase;
  assign word_done = (element == 3'd0) || (element == 3'd5) || phase;
  assign finished = (state == MARCH_DRAIN) && (count == 9'd3);

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      state <= MARCH_IDLE;
      element <= 3'd0;
      phase <= 1'b0;
      count <= 9'd0;
    end else begin
      case (state)
        MARCH_IDLE: begin
          if (start_accept) begin
            state <= MARCH_ENTER;
            element <= 3'd0;
            phase <= 1'b0;
            count <= 9'd0;
          end
        end
        MARCH_ENTER: begin
          state <= MARCH_RUN;
        end
        MARCH_RUN: begin
          if (word_done) begin
            phase <= 1'b0;
            count <= count + 9'd1;
            if (count == 9'd511) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                state <= MARCH_LEAVE;
              end
            end
          end else begin
            phase <= 1'b1;
          end
        end
        MARCH_LEAVE: begin
          state <= MARCH_DRAIN;
        end
        MARCH_DRAIN: begin
          count <= count + 9'd1;
          if (finished) begin
            state <= MARCH_IDLE;
          end
        end
        default: begin
          state <= MARCH_IDLE;
        end
      endcase
    end
  end

  // BIST port, registered; the drain covers the four cycles until the last read's fail bits arrive
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      bist_enable <= 1'b0;
      bist_access <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= 9'd0;
      background <= 1'b0;
    end else begin
      bist_enable <= (state == MARCH_ENTER) || (state == MARCH_RUN) || (state == MARCH_LEAVE);
      bist_access <= state == MARCH_RUN;
      bist_write <= (state == MARCH_RUN) && writing;
      bist_read <= (state == MARCH_RUN) && !writing;
      bist_addr <= descending ? ~count : count;
      background <= element[0];
    end
  end

  // every read is compared; writes use the background and reads expect its inverse
  assign bist_check = bist_read;
  assign bist_data = background;
  assign bist_expect = !background;

  // result flags
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      fail <= 16'd0;
    end else if (start_accept) begin
      busy <= 1'b1;
      done <= 1'b0;
      refused <= 1'b0;
      fail <= 16'd0;
    end else begin
      if (start_taken) begin
        refused <= 1'b1;
      end
      if (finished) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (busy) begin
        fail <= fail | bist_fail;
      end
    end
  end

  // Status to the TAP: a new word is sent only once the TAP has answered the last one, and one is always sent
  // after our reset or the TAP's.
  logic [18:0] status_now;
  logic        status_send;

  assign status_now = {fail, refused, busy, done};
  assign status_send = (status_answer_seen == status_request) && (status_force || (status_now != status_word));

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      status_request <= 1'b0;
      status_force <= 1'b1;
    end else if (!tap_alive_seen) begin
      status_request <= 1'b0;
      status_force <= 1'b1;
    end else if (status_send) begin
      status_request <= !status_request;
      status_force <= 1'b0;
    end
  end

  // The word is held data for the TAP, so our reset must not change it while the TAP may be copying it. It is
  // loaded only with a send, and the forced send after the reset carries the cleared status.
  always_ff @(posedge pix_clk) begin
    if (pix_alive && tap_alive_seen && status_send) begin
      status_word <= status_now;
    end
  end

endmodule
