// Probe stand-in for csc_sync: the RTL's synchronizer (rtl/csc_sync.sv, compiled as csc_sync_rtl by
// scripts/probe/config_wait.sh) with one more stage than each instance asks for, so that every synchronizer
// resolves a cycle late.
module csc_sync #(
  parameter int STAGES = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  csc_sync_rtl #(.STAGES(STAGES + 1), .RESET_VALUE(RESET_VALUE)) u_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(data_in),
    .data_out(data_out)
  );

endmodule
