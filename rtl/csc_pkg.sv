// Lenhamor-CSC shared constants
package csc_pkg;

  // curve table size, set from trial synthesis (17 to 65 accepted)
  localparam int CURVE_ENTRIES = 31;
  localparam int CURVE_INDEX_BITS = 7;

  // pixel formats
  localparam int LANES = 4;
  localparam int PIXEL_IN_BITS = 32;
  localparam int PIXEL_OUT_BITS = 42;
  localparam int COLOR_BITS = 10;
  localparam int INK_LIMIT_BITS = 12;

  // color table
  localparam int NODES_PER_AXIS = 9;
  localparam int NODES_PER_TABLE = 729;
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 512;
  localparam int BANK_ADDR_BITS = 9;
  localparam int TABLE_WORD_OFFSET = 256;

  // register offsets (byte addresses)
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_INK_LIMIT = 12'h008;
  localparam logic [11:0] REG_TAG_MAP = 12'h00C;
  localparam logic [11:0] REG_NODE_INDEX = 12'h010;
  localparam logic [11:0] REG_NODE_DATA = 12'h014;
  localparam logic [11:0] REG_CURVE_INDEX = 12'h018;
  localparam logic [11:0] REG_CURVE_DATA = 12'h01C;
  localparam logic [11:0] REG_INK_CTRL = 12'h020;
  localparam logic [11:0] REG_INK_SELECT = 12'h024;
  localparam logic [11:0] REG_INK_DATA = 12'h028;

  // reset values
  localparam logic [11:0] INK_LIMIT_RESET = 12'hFFF;
  localparam logic [7:0] TAG_MAP_RESET = 8'h00;

  // TAP instructions
  localparam int TAP_IR_BITS = 4;
  localparam logic [3:0] TAP_IDCODE = 4'b0001;
  localparam logic [3:0] TAP_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] TAP_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] TAP_BYPASS = 4'b1111;
  localparam logic [31:0] TAP_IDCODE_VALUE = 32'h1C5C_0001;
  localparam int MBIST_STATUS_BITS = 20;

endpackage
