// SRAM wrapper: 512 x 32 single-port macro with BIST port
module csc_sram_512x32 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  // A_DLY is tied high, as the macro's datasheet asks
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clock),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clock),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_access),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_write_data),
    .A_BIST_BM({32{1'b1}})
  );

  // The datasheet forbids any access in the cycle before and the cycle after a change of A_BIST_EN. A reset
  // that cuts an MBIST run breaks this by nature, and the MBIST result and tables are then void anyway. The
  // property is written without an implication, which Icarus does not parse.
  assert property (@(posedge clock) disable iff (!reset_n) (bist_enable == $past(bist_enable)) || (!enable && !bist_access && !$past(enable) && !$past(bist_access)));

endmodule
