// Probe stand-in for rtl/csc_sync.sv with one more stage than each instance asks for, so that every
// synchronizer resolves a cycle late. Used only by scripts/probe/config_wait.sh.
module csc_sync #(
  parameter int STAGES = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES:0] stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage <= {(STAGES + 1){RESET_VALUE}};
    end else begin
      stage <= {stage[STAGES-1:0], data_in};
    end
  end

  assign data_out = stage[STAGES];

endmodule
