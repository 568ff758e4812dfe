package dcmp_pkg;

  // object status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_FALLBACK = 2'd1;
  localparam logic [1:0] STATUS_CORRUPT = 2'd2;
  localparam logic [1:0] STATUS_ECC_ERROR = 2'd3;

  // lane job kinds
  localparam logic [1:0] JOB_COMPRESSED = 2'd0;
  localparam logic [1:0] JOB_UNCOMPRESSED = 2'd1;
  localparam logic [1:0] JOB_END = 2'd2;

  // table selects
  localparam logic [2:0] TBL_LITERAL0 = 3'd0;
  localparam logic [2:0] TBL_INSERT_COPY = 3'd4;
  localparam logic [2:0] TBL_DISTANCE = 3'd5;
  localparam logic [2:0] TBL_CONTEXT_MAP = 3'd6;
  localparam logic [2:0] TBL_REGISTERS = 3'd7;

  // lane registers
  localparam logic [9:0] REG_NPOSTFIX = 10'h000;
  localparam logic [9:0] REG_NDIRECT = 10'h001;
  localparam logic [9:0] REG_NBLTYPES_L = 10'h002;
  localparam logic [9:0] REG_NBLTYPES_I = 10'h003;
  localparam logic [9:0] REG_NBLTYPES_D = 10'h004;
  localparam logic [9:0] REG_BLOCK_COUNT_L_LOW = 10'h005;
  localparam logic [9:0] REG_BLOCK_COUNT_L_HIGH = 10'h006;
  localparam logic [9:0] REG_BLOCK_COUNT_I_LOW = 10'h007;
  localparam logic [9:0] REG_BLOCK_COUNT_I_HIGH = 10'h008;
  localparam logic [9:0] REG_BLOCK_COUNT_D_LOW = 10'h009;
  localparam logic [9:0] REG_BLOCK_COUNT_D_HIGH = 10'h00A;
  localparam logic [9:0] REG_WBITS = 10'h00B;
  localparam logic [9:0] REG_CONTEXT_MODES = 10'h010;
  localparam logic [9:0] REG_SWITCH_CODES = 10'h040;

  // command queue entry kinds
  localparam logic [1:0] CMD_LITERALS = 2'd0;
  localparam logic [1:0] CMD_COPY = 2'd1;
  localparam logic [1:0] CMD_DICTIONARY = 2'd2;
  localparam logic [1:0] CMD_END = 2'd3;

  localparam int CMD_WIDTH = 44;
  localparam int OUT_CREDITS = 8;
  localparam int DICT_DRAIN_CYCLES = 64;

endpackage
