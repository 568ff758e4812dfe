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

  // Words that one table write touches in table t (0 to 6), so the parser and the table wrapper
  // agree on how long a table stays busy. A first-level entry of word w lies in table
  // home ^ (w / 32) of the literal group and home ^ (w / 64) of the command group, and a fill
  // (a leaf of 7 bits or less with bit 10 set) covers every word whose low L bits equal w's.
  function automatic logic [6:0] touched_words(input logic [2:0] t, input logic [2:0] sel,
                                               input logic [9:0] addr, input logic [15:0] data);
    logic [6:0] word;
    logic [3:0] length;
    logic       fill;
    logic [1:0] quarter;
    logic       half;
    word = addr[8:2];
    length = data[14:11];
    fill = data[10] && !data[15] && (length <= 4'd7);
    quarter = t[1:0] ^ sel[1:0];
    half = t[0] ^ sel[0];
    touched_words = 7'd0;
    if (t == TBL_CONTEXT_MAP) begin
      touched_words = (sel == TBL_CONTEXT_MAP) ? 7'd1 : 7'd0;
    end else if (addr[9]) begin
      touched_words = (sel == t) ? 7'd1 : 7'd0;
    end else if (!t[2] && !sel[2]) begin
      if (fill && (length <= 4'd5)) begin
        touched_words = 7'd32 >> length;
      end else if (fill && (length == 4'd6)) begin
        touched_words = (word[5] == quarter[0]) ? 7'd1 : 7'd0;
      end else begin
        touched_words = (word[6:5] == quarter) ? 7'd1 : 7'd0;
      end
    end else if ((t == TBL_INSERT_COPY || t == TBL_DISTANCE) && (sel == TBL_INSERT_COPY || sel == TBL_DISTANCE)) begin
      if (fill && (length <= 4'd6)) begin
        touched_words = 7'd64 >> length;
      end else begin
        touched_words = (word[6] == half) ? 7'd1 : 7'd0;
      end
    end
  endfunction

  localparam int CMD_WIDTH = 44;
  localparam int OUT_CREDITS = 8;
  localparam int DICT_DRAIN_CYCLES = 64;

endpackage
