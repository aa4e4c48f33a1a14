// Reset synchronizer: asynchronous assertion, two-stage release
module csc_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan holds the reset released so that the tester owns every flop
  assign reset_out_n = stage[1] | scan_mode;

endmodule
