// IEEE 1149.1 driver and TDO timing check for the top-level testbench
module csc_tb_tap (
  input  logic tck,
  input  logic trst_n,
  input  real  tck_fall_ns,
  output logic tap_tms,
  output logic tap_tdi,
  input  logic tap_tdo,
  input  logic tap_tdo_en
);

  typedef enum int {REQUEST_NONE, REQUEST_STEP, REQUEST_SHIFT, REQUEST_IDLE, REQUEST_RESET} request_t;

  // The checker starts once the bench has released trst_n for the first time.
  logic check_enable = 1'b0;
  int   tdo_changes = 0;
  bit   reset_in_request = 1'b0;

  // the request being served
  request_t    request = REQUEST_NONE;
  logic        request_tms;
  logic        request_tdi;
  bit          request_instruction;
  logic [63:0] request_value;
  int          request_length;
  logic [63:0] result_captured;
  logic        result_tdo;
  logic        result_tdo_en;

  initial begin
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL: tap: %s at %0.1f ns", message, $realtime);
    $finish;
  endfunction

  // TDO launch edge (design review R7)
  // A change of tap_tdo or tap_tdo_en is legal only at a falling edge of tck, or while trst_n resets the TAP.
  always @(tap_tdo or tap_tdo_en) begin
    if (check_enable) begin
      tdo_changes++;
      if (trst_n && !(tck == 1'b0 && $realtime - tck_fall_ns < 0.001)) begin
        fail($sformatf("tap_tdo or tap_tdo_en changed %0.3f ns after the falling edge of tck, tck = %b",
                       $realtime - tck_fall_ns, tck));
      end
    end
  end

  // A scan cut by trst_n is not judged.
  always @(negedge trst_n) begin
    reset_in_request = 1'b1;
  end

  // Every TCK cycle is driven by this one process, which keeps the code that the tests expand small.
  initial begin
    forever begin
      wait (request != REQUEST_NONE);
      reset_in_request = !trst_n;
      case (request)
        REQUEST_STEP: serve_step(request_tms, request_tdi);
        REQUEST_SHIFT: serve_shift();
        REQUEST_IDLE: serve_idle();
        default: serve_reset();
      endcase
      request = REQUEST_NONE;
    end
  end

  // one TCK cycle
  // TMS and TDI change after the falling edge, and TDO is taken at the rising edge, where the TAP shifts.
  task automatic serve_step(input logic tms, input logic tdi);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    result_tdo = tap_tdo;
    result_tdo_en = tap_tdo_en;
  endtask

  task automatic serve_idle();
    repeat (request_length) begin
      serve_step(1'b0, 1'b0);
      if (result_tdo_en !== 1'b0 && !reset_in_request) begin
        fail("tap_tdo_en high outside a shift state");
      end
    end
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic serve_reset();
    repeat (5) begin
      serve_step(1'b1, 1'b0);
    end
    serve_step(1'b0, 1'b0);
  endtask

  // shift through the selected register, from and back to Run-Test/Idle
  // The bits are shifted least significant first, and the captured word holds what came out of TDO.
  task automatic serve_shift();
    result_captured = '0;
    serve_step(1'b1, 1'b0);
    if (request_instruction) begin
      serve_step(1'b1, 1'b0);
    end
    serve_step(1'b0, 1'b0);
    serve_step(1'b0, 1'b0);
    for (int i = 0; i < request_length; i++) begin
      serve_step(i == request_length - 1, request_value[i]);
      if (result_tdo_en !== 1'b1 && !reset_in_request) begin
        fail($sformatf("tap_tdo_en low in shift bit %0d", i));
      end
      result_captured[i] = result_tdo;
    end
    serve_step(1'b1, 1'b0);
    if (result_tdo_en !== 1'b0 && !reset_in_request) begin
      fail("tap_tdo_en high in Update");
    end
    serve_step(1'b0, 1'b0);
  endtask

  // requests from the tests

  task automatic step(input logic tms, input logic tdi, output logic tdo, output logic tdo_en);
    request_tms = tms;
    request_tdi = tdi;
    request = REQUEST_STEP;
    wait (request == REQUEST_NONE);
    tdo = result_tdo;
    tdo_en = result_tdo_en;
  endtask

  task automatic idle(input int cycles);
    request_length = cycles;
    request = REQUEST_IDLE;
    wait (request == REQUEST_NONE);
  endtask

  task automatic reset_by_tms();
    request = REQUEST_RESET;
    wait (request == REQUEST_NONE);
  endtask

  task automatic shift(input bit instruction, input logic [63:0] value, input int length,
                       output logic [63:0] captured);
    request_instruction = instruction;
    request_value = value;
    request_length = length;
    request = REQUEST_SHIFT;
    wait (request == REQUEST_NONE);
    captured = result_captured;
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    shift(1'b1, 64'(instruction), 4, out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
    shift(1'b0, value, length, captured);
  endtask

endmodule
