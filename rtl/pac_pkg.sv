// Shared constants of the persistent atomic completer
// The top, the slice and the testbench each use a part of these constants.
/* verilator lint_off UNUSEDPARAM */
package pac_pkg;

  // address fields
  localparam int ADDR_WIDTH = 40;
  localparam int LINE_WIDTH = 31;
  localparam int WORD_WIDTH = 4;
  localparam int SLICE_SEL_WIDTH = 3;
  localparam int SLOT_WIDTH = 8;
  localparam int TAG_WIDTH = 23;
  localparam int SLOTS = 256;

  // request and completion fields
  localparam int REQ_WIDTH = 320;
  localparam int OPERAND_WIDTH = 256;
  localparam int REQ_TAG_WIDTH = 16;
  localparam int CPL_WIDTH = 150;
  localparam int QUARTER_WIDTH = 128;
  localparam int BEAT_WIDTH = 256;
  localparam int LINE_DATA_WIDTH = 512;

  // request link bit positions
  localparam int REQ_ADDR_LSB = 0;
  localparam int REQ_OPERAND_LSB = 40;
  localparam int REQ_OPCODE_LSB = 296;
  localparam int REQ_SIZE_LSB = 298;
  localparam int REQ_TAG_LSB = 300;

  // completion link bit positions
  localparam int CPL_DATA_LSB = 0;
  localparam int CPL_TAG_LSB = 128;
  localparam int CPL_STATUS_LSB = 144;
  localparam int CPL_SIZE_LSB = 147;
  localparam int CPL_MATCH_BIT = 149;

  // opcodes
  localparam logic [1:0] OP_FETCH_ADD = 2'd0;
  localparam logic [1:0] OP_SWAP = 2'd1;
  localparam logic [1:0] OP_CAS = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // operand sizes
  localparam logic [1:0] SIZE_32 = 2'd0;
  localparam logic [1:0] SIZE_64 = 2'd1;
  localparam logic [1:0] SIZE_128 = 2'd2;
  localparam logic [1:0] SIZE_RESERVED = 2'd3;

  // completion status
  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_UR = 3'b001;

  // slice sizes
  localparam int FWD_DEPTH_DEFAULT = 8;
  localparam int INGRESS_DEPTH = 4;
  localparam int HELD_DEPTH = 64;
  localparam int LOG_DEPTH = 256;
  localparam int LOG_INDEX_WIDTH = 8;
  localparam int EPOCH_WIDTH = 8;
  localparam int CREDIT_WIDTH = 4;

  // undo log readback words
  localparam int LOG_WORD_SEL_WIDTH = 3;
  localparam int LOG_DATA_WIDTH = 32;

  // undo log meta word (256x64 macro)
  localparam int LOG_META_ADDR_LSB = 0;
  localparam int LOG_META_EPOCH_LSB = 36;
  localparam int LOG_META_TAG_LSB = 44;
  localparam int LOG_META_SIZE_LSB = 60;
  localparam int LOG_META_MATCH_BIT = 62;
  localparam int LOG_META_VALID_BIT = 63;

  // AHB-Lite register map
  localparam logic [31:0] ID_VALUE = 32'h50AC_0100;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_FLUSH_COUNT = 8'h08;
  localparam logic [7:0] REG_CPL_COUNT = 8'h0C;
  localparam logic [7:0] REG_LOG_SEL = 8'h10;
  localparam logic [7:0] REG_LOG_WORD0 = 8'h20;

  // scan
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int SLICES = 8;

endpackage
/* verilator lint_on UNUSEDPARAM */
