module lane_decoder
  import dcmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  output logic                 stg_req_valid,
  output logic [7:0]           stg_req_addr,
  input  logic                 stg_rsp_valid,
  input  logic [127:0]         stg_rsp_data,
  input  logic                 stg_rsp_last,

  input  logic                 tbl_valid,
  input  logic [2:0]           tbl_sel,
  input  logic [9:0]           tbl_addr,
  input  logic [15:0]          tbl_data,

  input  logic                 mb_valid,
  input  logic [1:0]           mb_kind,
  input  logic [1:0]           mb_status,
  input  logic                 mb_last,
  input  logic [14:0]          mb_pos,
  input  logic [24:0]          mb_mlen,
  output logic                 mb_done,
  output logic [14:0]          mb_done_pos,
  output logic [1:0]           mb_done_status,
  output logic                 mb_done_end,

  output logic                 cmd_valid,
  output logic [CMD_WIDTH-1:0] cmd_data,
  input  logic                 cmd_ready,
  input  logic                 engine_drained,
  input  logic [15:0]          engine_last_bytes,
  input  logic                 ecc_abort,
  input  logic                 engine_end,
  output logic                 context_request,
  output logic [27:0]          context_position,
  input  logic                 context_valid,
  input  logic [15:0]          context_bytes,

  output logic                 dreq_valid,
  output logic [31:0]          dreq_data,
  output logic [5:0]           dreq_size,
  input  logic                 dreq_busy,
  input  logic                 drsp_done,
  input  logic [15:0]          drsp_tail
);

  localparam int WINDOW_BITS = 70;

  // symbol stage states
  typedef enum logic [3:0] {
    ST_IDLE,
    ST_SETUP,
    ST_COMMAND,
    ST_LITERAL,
    ST_DISTANCE,
    ST_IMPLICIT,
    ST_SWITCH,
    ST_UNCOMPRESSED,
    ST_HOLD
  } symbol_state_t;

  typedef enum logic [2:0] {
    SW_TYPE,
    SW_APPLY,
    SW_COUNT,
    SW_EXTRA,
    SW_RELOAD
  } switch_phase_t;

  // command stage states
  typedef enum logic [2:0] {
    CS_IDLE,
    CS_RUN,
    CS_UNCOMPRESSED,
    CS_WORD,
    CS_FINISH,
    CS_FAIL,
    CS_END
  } command_state_t;

  // events from the symbol stage to the command stage
  localparam logic [1:0] EV_COMMAND = 2'd0;
  localparam logic [1:0] EV_DISTANCE = 2'd1;
  localparam logic [1:0] EV_COPY = 2'd2;

  localparam logic [1:0] CATEGORY_LITERAL = 2'd0;
  localparam logic [1:0] CATEGORY_COMMAND = 2'd1;
  localparam logic [1:0] CATEGORY_DISTANCE = 2'd2;

  // RFC 7932 section 5: insert-and-copy cells, length bases and extra bits
  function automatic logic [4:0] insert_code_of(input logic [3:0] cell_index, input logic [2:0] offset);
    logic [4:0] base;
    case (cell_index)
      4'd4, 4'd5, 4'd8: base = 5'd8;
      4'd7, 4'd9, 4'd10: base = 5'd16;
      default: base = 5'd0;
    endcase
    return base + {2'd0, offset};
  endfunction

  function automatic logic [4:0] copy_code_of(input logic [3:0] cell_index, input logic [2:0] offset);
    logic [4:0] base;
    case (cell_index)
      4'd1, 4'd3, 4'd5, 4'd9: base = 5'd8;
      4'd6, 4'd8, 4'd10: base = 5'd16;
      default: base = 5'd0;
    endcase
    return base + {2'd0, offset};
  endfunction

  function automatic logic [4:0] insert_bits_of(input logic [4:0] code);
    case (code)
      5'd6, 5'd7: insert_bits_of = 5'd1;
      5'd8, 5'd9: insert_bits_of = 5'd2;
      5'd10, 5'd11: insert_bits_of = 5'd3;
      5'd12, 5'd13: insert_bits_of = 5'd4;
      5'd14, 5'd15: insert_bits_of = 5'd5;
      5'd16: insert_bits_of = 5'd6;
      5'd17: insert_bits_of = 5'd7;
      5'd18: insert_bits_of = 5'd8;
      5'd19: insert_bits_of = 5'd9;
      5'd20: insert_bits_of = 5'd10;
      5'd21: insert_bits_of = 5'd12;
      5'd22: insert_bits_of = 5'd14;
      5'd23: insert_bits_of = 5'd24;
      default: insert_bits_of = 5'd0;
    endcase
  endfunction

  function automatic logic [24:0] insert_base_of(input logic [4:0] code);
    case (code)
      5'd6: insert_base_of = 25'd6;
      5'd7: insert_base_of = 25'd8;
      5'd8: insert_base_of = 25'd10;
      5'd9: insert_base_of = 25'd14;
      5'd10: insert_base_of = 25'd18;
      5'd11: insert_base_of = 25'd26;
      5'd12: insert_base_of = 25'd34;
      5'd13: insert_base_of = 25'd50;
      5'd14: insert_base_of = 25'd66;
      5'd15: insert_base_of = 25'd98;
      5'd16: insert_base_of = 25'd130;
      5'd17: insert_base_of = 25'd194;
      5'd18: insert_base_of = 25'd322;
      5'd19: insert_base_of = 25'd578;
      5'd20: insert_base_of = 25'd1090;
      5'd21: insert_base_of = 25'd2114;
      5'd22: insert_base_of = 25'd6210;
      5'd23: insert_base_of = 25'd22594;
      default: insert_base_of = {20'd0, code};
    endcase
  endfunction

  function automatic logic [4:0] copy_bits_of(input logic [4:0] code);
    case (code)
      5'd8, 5'd9: copy_bits_of = 5'd1;
      5'd10, 5'd11: copy_bits_of = 5'd2;
      5'd12, 5'd13: copy_bits_of = 5'd3;
      5'd14, 5'd15: copy_bits_of = 5'd4;
      5'd16, 5'd17: copy_bits_of = 5'd5;
      5'd18: copy_bits_of = 5'd6;
      5'd19: copy_bits_of = 5'd7;
      5'd20: copy_bits_of = 5'd8;
      5'd21: copy_bits_of = 5'd9;
      5'd22: copy_bits_of = 5'd10;
      5'd23: copy_bits_of = 5'd24;
      default: copy_bits_of = 5'd0;
    endcase
  endfunction

  function automatic logic [24:0] copy_base_of(input logic [4:0] code);
    case (code)
      5'd8: copy_base_of = 25'd10;
      5'd9: copy_base_of = 25'd12;
      5'd10: copy_base_of = 25'd14;
      5'd11: copy_base_of = 25'd18;
      5'd12: copy_base_of = 25'd22;
      5'd13: copy_base_of = 25'd30;
      5'd14: copy_base_of = 25'd38;
      5'd15: copy_base_of = 25'd54;
      5'd16: copy_base_of = 25'd70;
      5'd17: copy_base_of = 25'd102;
      5'd18: copy_base_of = 25'd134;
      5'd19: copy_base_of = 25'd198;
      5'd20: copy_base_of = 25'd326;
      5'd21: copy_base_of = 25'd582;
      5'd22: copy_base_of = 25'd1094;
      5'd23: copy_base_of = 25'd2118;
      default: copy_base_of = {20'd0, code} + 25'd2;
    endcase
  endfunction

  // RFC 7932 section 6: block count codes
  function automatic logic [4:0] count_bits_of(input logic [4:0] code);
    case (code)
      5'd0, 5'd1, 5'd2, 5'd3: count_bits_of = 5'd2;
      5'd4, 5'd5, 5'd6, 5'd7: count_bits_of = 5'd3;
      5'd8, 5'd9, 5'd10, 5'd11: count_bits_of = 5'd4;
      5'd12, 5'd13, 5'd14, 5'd15: count_bits_of = 5'd5;
      5'd16, 5'd17: count_bits_of = 5'd6;
      5'd18: count_bits_of = 5'd7;
      5'd19: count_bits_of = 5'd8;
      5'd20: count_bits_of = 5'd9;
      5'd21: count_bits_of = 5'd10;
      5'd22: count_bits_of = 5'd11;
      5'd23: count_bits_of = 5'd12;
      5'd24: count_bits_of = 5'd13;
      default: count_bits_of = 5'd24;
    endcase
  endfunction

  function automatic logic [24:0] count_base_of(input logic [4:0] code);
    case (code)
      5'd0: count_base_of = 25'd1;
      5'd1: count_base_of = 25'd5;
      5'd2: count_base_of = 25'd9;
      5'd3: count_base_of = 25'd13;
      5'd4: count_base_of = 25'd17;
      5'd5: count_base_of = 25'd25;
      5'd6: count_base_of = 25'd33;
      5'd7: count_base_of = 25'd41;
      5'd8: count_base_of = 25'd49;
      5'd9: count_base_of = 25'd65;
      5'd10: count_base_of = 25'd81;
      5'd11: count_base_of = 25'd97;
      5'd12: count_base_of = 25'd113;
      5'd13: count_base_of = 25'd145;
      5'd14: count_base_of = 25'd177;
      5'd15: count_base_of = 25'd209;
      5'd16: count_base_of = 25'd241;
      5'd17: count_base_of = 25'd305;
      5'd18: count_base_of = 25'd369;
      5'd19: count_base_of = 25'd497;
      5'd20: count_base_of = 25'd753;
      5'd21: count_base_of = 25'd1265;
      5'd22: count_base_of = 25'd2289;
      5'd23: count_base_of = 25'd4337;
      5'd24: count_base_of = 25'd8433;
      default: count_base_of = 25'd16625;
    endcase
  endfunction

  function automatic logic [23:0] low_bits(input logic [23:0] value, input logic [4:0] count);
    return value & ((24'd1 << count) - 24'd1);
  endfunction

  function automatic logic [15:0] field_of(input logic [63:0] word, input logic [1:0] index);
    return word[16*index +: 16];
  endfunction

  // a first-level leaf has 7 bits or fewer, a pool leaf more, and pointers live in the first level only
  function automatic logic entry_bad_of(input logic [15:0] value, input logic second, input logic pool_over,
                                        input logic [9:0] limit);
    logic [3:0] length;
    length = value[14:11];
    if (value[10]) begin
      return 1'b1;
    end else if (value[15]) begin
      return second || (length == 4'd0) || (length > 4'd8);
    end else if (second) begin
      return pool_over || (length < 4'd8) || (value[9:0] >= limit);
    end else begin
      return (length > 4'd7) || (value[9:0] >= limit);
    end
  endfunction

  // lane registers
  logic        register_write;
  logic [1:0]  npostfix;
  logic [6:0]  ndirect;
  logic [5:0]  literal_types;
  logic [2:0]  command_types;
  logic [5:0]  distance_types;
  logic [24:0] literal_first_count;
  logic [24:0] command_first_count;
  logic [24:0] distance_first_count;
  logic [3:0]  wbits;
  logic [63:0] context_modes;

  assign register_write = tbl_valid && (tbl_sel == TBL_REGISTERS);

  always_ff @(posedge clk) begin
    if (rst) begin
      npostfix <= '0;
      ndirect <= '0;
      literal_types <= 6'd1;
      command_types <= 3'd1;
      distance_types <= 6'd1;
      wbits <= 4'd10;
    end else if (register_write) begin
      case (tbl_addr)
        REG_NPOSTFIX: npostfix <= tbl_data[1:0];
        REG_NDIRECT: ndirect <= tbl_data[6:0];
        REG_NBLTYPES_L: literal_types <= tbl_data[5:0];
        REG_NBLTYPES_I: command_types <= tbl_data[2:0];
        REG_NBLTYPES_D: distance_types <= tbl_data[5:0];
        REG_WBITS: wbits <= tbl_data[3:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (register_write) begin
      case (tbl_addr)
        REG_BLOCK_COUNT_L_LOW: literal_first_count[15:0] <= tbl_data;
        REG_BLOCK_COUNT_L_HIGH: literal_first_count[24:16] <= tbl_data[8:0];
        REG_BLOCK_COUNT_I_LOW: command_first_count[15:0] <= tbl_data;
        REG_BLOCK_COUNT_I_HIGH: command_first_count[24:16] <= tbl_data[8:0];
        REG_BLOCK_COUNT_D_LOW: distance_first_count[15:0] <= tbl_data;
        REG_BLOCK_COUNT_D_HIGH: distance_first_count[24:16] <= tbl_data[8:0];
        REG_CONTEXT_MODES: context_modes[15:0] <= tbl_data;
        REG_CONTEXT_MODES + 10'd1: context_modes[31:16] <= tbl_data;
        REG_CONTEXT_MODES + 10'd2: context_modes[47:32] <= tbl_data;
        REG_CONTEXT_MODES + 10'd3: context_modes[63:48] <= tbl_data;
        default: ;
      endcase
    end
  end

  // derived constants of the meta-block
  logic [9:0]  distance_base;
  logic [9:0]  distance_limit;
  logic [14:0] window_size;

  always_ff @(posedge clk) begin
    distance_base <= 10'd16 + {3'd0, ndirect};
    distance_limit <= 10'd16 + {3'd0, ndirect} + (10'd48 << npostfix);
    window_size <= (wbits >= 4'd14) ? 15'd16368 : ((15'd1 << wbits) - 15'd16);
  end

  // declarations shared by both stages
  symbol_state_t  state;
  switch_phase_t  switch_phase;
  command_state_t stage;

  logic [3:0]  ends_pending;
  logic        abort_match;
  logic        job_start;
  logic        start_compressed;
  logic        start_uncompressed;
  logic        start_end;

  logic        ev_valid;
  logic [1:0]  ev_kind;
  logic [4:0]  ev_insert_code;
  logic [23:0] ev_insert_raw;
  logic [4:0]  ev_copy_code;
  logic [23:0] ev_copy_raw;
  logic [24:0] ev_insert;
  logic [24:0] ev_copy;
  logic [9:0]  ev_code;
  logic [23:0] ev_extra;
  logic [4:0]  ev_extra_bits;
  logic        ev_high;
  logic [2:0]  ev_low;
  logic        ev_accept;
  logic        ev_free;
  logic        ev_load;
  logic        ev_cancel;

  logic        command_pending;
  logic        command_emit;
  logic [2:0]  pack_count;
  logic        pack_emit;
  logic        pack_emit_now;
  logic        pushed;

  logic        stage_fault_now;
  logic        insert_fault_now;
  logic        ends_after_insert_now;
  logic        ends_after_copy_now;
  logic        symbol_halt;
  logic        symbol_release;
  logic        reader_stop;
  logic        reader_stopped;

  logic        fault;

  logic        word_send;
  logic [5:0]  word_size;
  logic        word_tail_known;
  logic [15:0] word_tail;

  // the copy engine holds an abort until the aborted object's End goes out, so an abort seen
  // with an End pending belongs to an earlier object
  assign abort_match = ecc_abort && (ends_pending == 4'd0);
  assign job_start = mb_valid && (stage == CS_IDLE);
  assign start_compressed = job_start && (mb_kind == JOB_COMPRESSED) && !abort_match;
  assign start_uncompressed = job_start && (mb_kind == JOB_UNCOMPRESSED) && !abort_match;
  assign start_end = job_start && !start_compressed && !start_uncompressed;

  // bit reader
  logic                   hold_requests;
  logic [WINDOW_BITS-1:0] window;
  logic [8:0]             avail;
  logic                   reader_ready;
  logic [14:0]            reader_position;
  logic [3:0]             consume_code;
  logic [5:0]             consume_extra;
  logic [6:0]             consume;

  lane_bit_reader #(
    .WINDOW_BITS (WINDOW_BITS)
  ) u_reader (
    .clk           (clk),
    .rst           (rst),
    .start         (start_compressed || start_uncompressed),
    .start_pos     (mb_pos),
    .stop          (reader_stopped),
    .hold_requests (hold_requests),
    .stg_req_valid (stg_req_valid),
    .stg_req_addr  (stg_req_addr),
    .stg_rsp_valid (stg_rsp_valid),
    .stg_rsp_data  (stg_rsp_data),
    .stg_rsp_last  (stg_rsp_last),
    .consume_code  (consume_code),
    .consume_extra (consume_extra),
    .window        (window),
    .avail         (avail),
    .ready         (reader_ready),
    .position      (reader_position)
  );

  // fill bits up to the next byte boundary (RFC 7932, section 9.3)
  // the flag is registered, which holds because the symbol stage sits in ST_HOLD for a cycle or more
  // before the command stage ends the object on it
  logic [6:0] fill_mask;
  logic       fill_set;
  logic       reader_fill;

  assign fill_mask = 7'((8'd1 << (3'd0 - reader_position[2:0])) - 8'd1);
  assign fill_set = |(window[6:0] & fill_mask);

  // tables 0 to 5 share one read address, table 6 has its own
  logic [7:0]  table_address;
  logic        table_enable;
  logic [63:0] table_data [7];
  logic [7:0]  map_address;
  logic        map_enable;

  for (genvar t = 0; t < 7; t++) begin : g_table
    lane_table #(.TABLE(3'(t))) u_table (
      .clk       (clk),
      .rst       (rst),
      .wr_valid  (tbl_valid),
      .wr_sel    (tbl_sel),
      .wr_addr   (tbl_addr),
      .wr_data   (tbl_data),
      .rd_enable ((t == 6) ? map_enable : table_enable),
      .rd_addr   ((t == 6) ? map_address : table_address),
      .rd_data   (table_data[t])
    );
  end

  // context-map rows of the current literal and distance block types
  logic [255:0] literal_row;
  logic [15:0]  distance_row;
  logic         row_equal;
  logic         literal_row_request;
  logic [4:0]   literal_row_type;
  logic [1:0]   literal_row_word;
  logic         distance_row_request;
  logic [4:0]   distance_row_type;
  logic         capture_literal;
  logic         capture_distance;
  logic [1:0]   capture_word;
  logic [1:0]   capture_field;
  logic         row_check;
  logic         rows_ready;
  logic         literal_row_load;
  logic [4:0]   literal_row_load_type;
  logic         distance_row_load;
  logic [4:0]   distance_row_load_type;

  assign map_enable = literal_row_request || distance_row_request;
  assign map_address = literal_row_request ? {1'b0, literal_row_type, literal_row_word}
                                           : {5'b10000, distance_row_type[4:2]};
  assign rows_ready = !literal_row_request && !distance_row_request && !capture_literal
                   && !capture_distance && !row_check && !literal_row_load && !distance_row_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      literal_row_request <= 1'b0;
      distance_row_request <= 1'b0;
      capture_literal <= 1'b0;
      capture_distance <= 1'b0;
      row_check <= 1'b0;
    end else begin
      capture_literal <= literal_row_request;
      capture_distance <= !literal_row_request && distance_row_request;
      row_check <= capture_literal && (capture_word == 2'd3);

      if (literal_row_load) begin
        literal_row_request <= 1'b1;
      end else if (literal_row_request && (literal_row_word == 2'd3)) begin
        literal_row_request <= 1'b0;
      end

      if (distance_row_load) begin
        distance_row_request <= 1'b1;
      end else if (!literal_row_request) begin
        distance_row_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (literal_row_load) begin
      literal_row_type <= literal_row_load_type;
      literal_row_word <= 2'd0;
    end else if (literal_row_request) begin
      literal_row_word <= literal_row_word + 2'd1;
    end
    if (distance_row_load) begin
      distance_row_type <= distance_row_load_type;
    end

    capture_word <= literal_row_word;
    capture_field <= distance_row_type[1:0];
    // constant slices, as in the table merge
    for (int w = 0; w < 4; w++) begin
      if (capture_literal && (capture_word == 2'(w))) begin
        literal_row[64*w +: 64] <= table_data[6];
      end
    end
    if (capture_distance) begin
      distance_row <= field_of(table_data[6], capture_field);
    end
    if (row_check) begin
      row_equal <= (literal_row == {64{literal_row[3:0]}});
    end
  end

  // symbol stage registers
  logic        pool;
  logic [2:0]  pool_table;
  logic [9:0]  pool_index;
  logic        table_valid;
  logic [24:0] insert_left;
  logic        implicit_distance;
  logic [1:0]  distance_context;
  logic [4:0]  literal_type;
  logic [4:0]  literal_previous;
  logic [24:0] literal_count;
  logic [1:0]  command_type;
  logic [1:0]  command_previous;
  logic [24:0] command_count;
  logic [4:0]  distance_type;
  logic [4:0]  distance_previous;
  logic [24:0] distance_count;
  logic [1:0]  switch_category;
  logic [5:0]  switch_symbol;
  symbol_state_t switch_return;
  logic [1:0]  mode;
  logic [7:0]  p1;
  logic [7:0]  p2;
  logic        p1_valid;
  logic        p2_valid;
  logic [24:0] uncompressed_left;
  logic        capture_position;
  logic [14:0] after_copy_position;
  logic        after_copy_fill;

  // the literal tree is registered from the byte just decoded, and the next cycle selects
  // its table entry straight from flops
  logic [5:0]  context_next;
  logic [7:0]  context_p1;
  logic [7:0]  context_p2;
  logic        context_load;
  logic [3:0]  literal_tree;
  logic [1:0]  distance_tree;
  logic        literal_retire;
  logic [7:0]  literal_byte;

  lane_literal_context u_context (
    .mode       (mode),
    .p1         (context_p1),
    .p2         (context_p2),
    .context_id (context_next)
  );

  // context bytes after a copy or a word: the drain, a context read, the response, or the transform
  logic        window_answer;
  logic        word_answer;
  logic        word_context;
  logic        context_fill;
  logic [15:0] fill_bytes;
  logic        expect_window;
  logic        expect_word;

  assign window_answer = expect_window && context_valid;
  assign word_answer = expect_word && drsp_done;
  assign word_context = word_send && word_tail_known;
  assign context_fill = context_load || window_answer || word_answer || word_context;

  always_comb begin
    if (context_load) begin
      fill_bytes = engine_last_bytes;
    end else if (window_answer) begin
      fill_bytes = context_bytes;
    end else if (word_answer) begin
      fill_bytes = drsp_tail;
    end else begin
      fill_bytes = word_tail;
    end
  end

  always_comb begin
    if (literal_retire) begin
      context_p1 = literal_byte;
      context_p2 = p1;
    end else if (context_fill) begin
      context_p1 = fill_bytes[7:0];
      context_p2 = fill_bytes[15:8];
    end else begin
      context_p1 = p1;
      context_p2 = p2;
    end
  end

  always_ff @(posedge clk) begin
    literal_tree <= literal_row[4*context_next +: 4];
  end

  assign distance_tree = distance_row[4*distance_context +: 2];

  // one entry for each code, to keep the codes' timing apart
  logic [15:0] pool_entry;
  logic [15:0] literal_entry;
  logic [15:0] command_entry;
  logic [15:0] distance_entry;
  logic        entry_pointer;
  logic [8:0]  entry_base;
  logic [3:0]  entry_length;
  logic [7:0]  pool_extension;
  logic [9:0]  pool_sum;

  always_comb begin
    case (pool_table)
      3'd0: pool_entry = field_of(table_data[0], pool_index[1:0]);
      3'd1: pool_entry = field_of(table_data[1], pool_index[1:0]);
      3'd2: pool_entry = field_of(table_data[2], pool_index[1:0]);
      3'd3: pool_entry = field_of(table_data[3], pool_index[1:0]);
      3'd4: pool_entry = field_of(table_data[4], pool_index[1:0]);
      default: pool_entry = field_of(table_data[5], pool_index[1:0]);
    endcase
  end

  // a code's first level is spread over the tables of its group by bits 6:5 of the word read
  logic [1:0] read_quarter;

  always_ff @(posedge clk) begin
    if (table_enable) begin
      read_quarter <= table_address[6:5];
    end
  end

  assign literal_entry = pool ? pool_entry : field_of(table_data[{1'b0, literal_tree[3:2] ^ read_quarter}], literal_tree[1:0]);
  assign command_entry = pool ? pool_entry : field_of(table_data[read_quarter[1] ? 5 : 4], command_type);
  assign distance_entry = pool ? pool_entry : field_of(table_data[read_quarter[1] ? 4 : 5], distance_tree);

  // the pointer fields of the current code
  always_comb begin
    case (state)
      ST_LITERAL: {entry_pointer, entry_length, entry_base} = {literal_entry[15:11], literal_entry[8:0]};
      ST_COMMAND: {entry_pointer, entry_length, entry_base} = {command_entry[15:11], command_entry[8:0]};
      default: {entry_pointer, entry_length, entry_base} = {distance_entry[15:11], distance_entry[8:0]};
    endcase
  end

  assign pool_extension = window[14:7] & 8'((9'd1 << entry_length) - 9'd1);
  assign pool_sum = {1'b0, entry_base} + {2'd0, pool_extension};

  logic literal_invalid;
  logic command_invalid;
  logic distance_invalid;

  assign literal_invalid = entry_bad_of(literal_entry, pool, pool_index[9], 10'd256);
  assign command_invalid = entry_bad_of(command_entry, pool, pool_index[9], 10'd704);
  assign distance_invalid = entry_bad_of(distance_entry, pool, pool_index[9], distance_limit);

  // literal: the code alone
  logic [3:0]  literal_length;
  logic [6:0]  literal_word;

  assign literal_length = literal_entry[14:11];
  assign literal_byte = literal_entry[7:0];
  assign literal_word = 7'(window >> literal_length);

  // insert-and-copy: the code, then the insert and copy extra bits
  logic [9:0]             command_symbol;
  logic [3:0]             command_length;
  logic [4:0]             insert_code;
  logic [4:0]             copy_code;
  logic [4:0]             insert_bits;
  logic [4:0]             copy_bits;
  logic [5:0]             command_extra;
  logic [WINDOW_BITS-1:0] window_command;
  logic [6:0]             command_word;
  logic [23:0]            insert_raw;
  logic [23:0]            copy_raw;

  assign command_symbol = command_entry[9:0];
  assign command_length = command_entry[14:11];
  assign insert_code = insert_code_of(command_symbol[9:6], command_symbol[5:3]);
  assign copy_code = copy_code_of(command_symbol[9:6], command_symbol[2:0]);
  assign insert_bits = insert_bits_of(insert_code);
  assign copy_bits = copy_bits_of(copy_code);
  assign command_extra = {1'b0, insert_bits} + {1'b0, copy_bits};
  assign window_command = window >> command_length;
  assign command_word = 7'(window_command >> command_extra);

  // the lengths are summed from the event register, a cycle later
  assign insert_raw = window_command[23:0];
  assign copy_raw = 24'(window_command >> insert_bits);

  // distance: the code, then its extra bits
  logic [9:0]             distance_symbol;
  logic [3:0]             distance_length;
  logic                   distance_long;
  logic [9:0]             distance_relative;
  logic [4:0]             distance_bits;
  logic [4:0]             distance_steps;
  logic [WINDOW_BITS-1:0] window_distance;
  logic [6:0]             window_long;
  logic [6:0]             distance_word;
  logic [23:0]            distance_extra;

  assign distance_symbol = distance_entry[9:0];
  assign distance_length = distance_entry[14:11];
  assign distance_long = (distance_symbol >= distance_base);
  assign distance_relative = distance_symbol - distance_base;
  assign distance_steps = 5'(distance_relative >> ({1'b0, npostfix} + 3'd1));
  assign distance_bits = distance_long ? (distance_steps + 5'd1) : 5'd0;
  assign window_distance = window >> distance_length;
  assign window_long = 7'((window_distance >> 1) >> distance_steps);
  assign distance_word = distance_long ? window_long : window_distance[6:0];
  assign distance_extra = low_bits(window_distance[23:0], distance_bits);

  // conditions that allow a lookup to retire, all from registers
  logic lookup_ready;
  logic literal_switch_due;
  logic command_switch_due;
  logic distance_switch_due;
  logic literal_context_wait;
  logic literal_room;
  logic literal_can;
  logic command_can;
  logic distance_can;
  logic lookup_can;
  logic drain_ok;

  assign lookup_ready = reader_ready && table_valid;
  assign literal_switch_due = !pool && (literal_types > 6'd1) && (literal_count == '0);
  assign command_switch_due = !pool && (command_types > 3'd1) && (command_count == '0);
  assign distance_switch_due = !pool && (distance_types > 6'd1) && (distance_count == '0);
  assign literal_context_wait = !pool && !(p1_valid && p2_valid) && !row_equal;
  assign literal_room = (pack_count != 3'd4) || pack_emit_now;
  assign literal_can = (state == ST_LITERAL) && lookup_ready && !literal_switch_due && !literal_context_wait
                    && ev_free && (!command_pending || command_emit) && literal_room;
  assign command_can = (state == ST_COMMAND) && lookup_ready && !command_switch_due && ev_free;
  assign distance_can = (state == ST_DISTANCE) && lookup_ready && !distance_switch_due && ev_free;
  assign lookup_can = literal_can || command_can || distance_can;
  assign drain_ok = engine_drained && !pushed && (pack_count == 3'd0) && !command_pending && !ev_valid
                 && ((stage == CS_RUN) || (stage == CS_FINISH));

  // block switch codes
  logic       switch_active;
  logic       switch_go;
  logic       switch_extra_go;
  logic       switch_start;
  logic [2:0] switch_code;
  logic       code_single;
  logic       code_found;
  logic [5:0] code_symbol;
  logic       code_invalid;

  assign switch_active = (state == ST_SWITCH);
  assign switch_go = switch_active && ((switch_phase == SW_TYPE) || (switch_phase == SW_COUNT)) && reader_ready;
  assign switch_extra_go = switch_active && (switch_phase == SW_EXTRA) && reader_ready;

  lane_block_switch u_switch (
    .clk      (clk),
    .rst      (rst),
    .wr_valid (register_write && (tbl_addr >= REG_SWITCH_CODES)),
    .wr_addr  (tbl_addr),
    .wr_data  (tbl_data[5:0]),
    .start    (switch_start),
    .code     (switch_code),
    .step     (switch_go),
    .bit_in   (window[0]),
    .single   (code_single),
    .found    (code_found),
    .symbol   (code_symbol),
    .invalid  (code_invalid)
  );

  // uncompressed bytes
  logic        uncompressed_go;
  logic [2:0]  uncompressed_bytes;

  assign uncompressed_bytes = (uncompressed_left > 25'd3) ? 3'd4 : uncompressed_left[2:0];
  assign uncompressed_go = (state == ST_UNCOMPRESSED) && reader_ready && (uncompressed_left != '0)
                        && ((pack_count == 3'd0) || pack_emit_now);

  // bits taken this cycle, merged by state only at the end
  logic       leaf_go;
  logic       pointer_go;
  logic [5:0] serial_shift;
  logic [6:0] serial_word;
  logic [3:0] leaf_code;
  logic [5:0] leaf_extra;
  logic [6:0] leaf_word;
  logic       overrun;
  logic       lookup_fault;

  // each code decides its own retire
  logic literal_go;
  logic command_go;
  logic distance_go;
  logic literal_fault;
  logic command_fault;
  logic distance_fault;
  logic literal_done;
  logic command_done;
  logic distance_done;
  logic [5:0] command_leaf_extra;
  logic [4:0] distance_leaf_bits;

  assign literal_go = literal_can && !literal_entry[15];
  assign command_go = command_can && !command_entry[15];
  assign distance_go = distance_can && !distance_entry[15];

  // a pointer's bits 8:0 are a pool base, so extra bits count for leaves alone
  assign command_leaf_extra = command_entry[15] ? 6'd0 : command_extra;
  assign distance_leaf_bits = distance_entry[15] ? 5'd0 : distance_bits;

  assign literal_fault = literal_can && (literal_invalid || ({5'd0, literal_length} > avail));
  assign command_fault = command_can && (command_invalid || ({5'd0, command_length} + {3'd0, command_leaf_extra} > avail));
  assign distance_fault = distance_can && (distance_invalid || ({5'd0, distance_length} + {4'd0, distance_leaf_bits} > avail));
  assign literal_done = literal_go && !literal_fault;
  assign command_done = command_go && !command_fault;
  assign distance_done = distance_go && !distance_fault;

  assign leaf_go = literal_go || command_go || distance_go;
  assign pointer_go = lookup_can && entry_pointer;
  assign lookup_fault = literal_fault || command_fault || distance_fault;

  always_comb begin
    case (state)
      ST_SWITCH: serial_shift = switch_extra_go ? {1'b0, count_bits_of(switch_symbol[4:0])}
                                                : {5'd0, switch_go && !code_single};
      ST_UNCOMPRESSED: serial_shift = uncompressed_go ? {uncompressed_bytes, 3'd0} : 6'd0;
      default: serial_shift = 6'd0;
    endcase
  end

  assign serial_word = 7'(window >> serial_shift);

  always_comb begin
    case (state)
      ST_LITERAL: begin
        leaf_code = literal_length;
        leaf_extra = 6'd0;
        leaf_word = literal_word;
      end
      ST_COMMAND: begin
        leaf_code = command_length;
        leaf_extra = command_extra;
        leaf_word = command_word;
      end
      default: begin
        leaf_code = distance_length;
        leaf_extra = {1'b0, distance_bits};
        leaf_word = distance_word;
      end
    endcase
  end

  assign consume_code = leaf_go ? leaf_code : 4'd0;
  assign consume_extra = leaf_go ? leaf_extra : serial_shift;
  assign consume = {3'd0, consume_code} + {1'b0, consume_extra};
  assign overrun = ({2'd0, consume} > avail);

  // next table address: the first-level word after the bits taken, or a pool word
  always_comb begin
    if (pointer_go) begin
      table_address = {1'b1, pool_sum[8:2]};
    end else if (pool && !leaf_go) begin
      table_address = {1'b1, pool_index[8:2]};
    end else if (leaf_go) begin
      table_address = {1'b0, leaf_word};
    end else begin
      table_address = {1'b0, serial_word};
    end
  end

  assign table_enable = (state != ST_IDLE) && (state != ST_UNCOMPRESSED);

  // decoded values
  logic        literal_first;
  logic [24:0] literal_left;
  logic        literal_last;
  logic [24:0] switch_count;
  logic [5:0]  switch_type;
  logic [5:0]  switch_types;
  logic [5:0]  switch_current;
  logic [5:0]  switch_previous;
  logic [5:0]  switch_next;
  logic        switch_fault;

  assign literal_left = literal_first ? ev_insert : insert_left;
  assign literal_last = (literal_left == 25'd1);
  assign literal_retire = literal_done && !insert_fault_now;
  assign context_load = (state == ST_LITERAL) && literal_context_wait && drain_ok;
  assign switch_count = count_base_of(switch_symbol[4:0])
                      + {1'b0, low_bits(window[23:0], count_bits_of(switch_symbol[4:0]))};

  always_comb begin
    case (switch_category)
      CATEGORY_LITERAL: begin
        switch_types = literal_types;
        switch_current = {1'b0, literal_type};
        switch_previous = {1'b0, literal_previous};
      end
      CATEGORY_COMMAND: begin
        switch_types = {3'd0, command_types};
        switch_current = {4'd0, command_type};
        switch_previous = {4'd0, command_previous};
      end
      default: begin
        switch_types = distance_types;
        switch_current = {1'b0, distance_type};
        switch_previous = {1'b0, distance_previous};
      end
    endcase

    // RFC 7932 section 6: 0 repeats the previous type, 1 steps to the next
    case (switch_symbol)
      6'd0: switch_next = switch_previous;
      6'd1: switch_next = ((switch_current + 6'd1) == switch_types) ? 6'd0 : (switch_current + 6'd1);
      default: switch_next = switch_symbol - 6'd2;
    endcase
    switch_type = switch_next;
  end

  always_comb begin
    switch_fault = 1'b0;
    if (switch_go && (code_invalid || overrun)) begin
      switch_fault = 1'b1;
    end else if (switch_active && (switch_phase == SW_APPLY) && (switch_type >= switch_types)) begin
      switch_fault = 1'b1;
    end else if (switch_active && (switch_phase == SW_EXTRA) && (switch_symbol > 6'd25)) begin
      switch_fault = 1'b1;
    end else if (switch_extra_go && overrun) begin
      switch_fault = 1'b1;
    end
  end

  // symbol stage control
  symbol_state_t state_next;
  logic          symbol_fault;
  logic          event_command;
  logic          event_distance;
  logic          event_copy;

  assign symbol_fault = lookup_fault || switch_fault || (uncompressed_go && overrun);

  always_comb begin
    state_next = state;
    event_command = 1'b0;
    event_distance = 1'b0;
    event_copy = 1'b0;
    literal_row_load = 1'b0;
    literal_row_load_type = literal_type;
    distance_row_load = 1'b0;
    distance_row_load_type = distance_type;
    switch_start = 1'b0;
    switch_code = {switch_category, 1'b0};

    case (state)
      ST_SETUP: begin
        if (rows_ready) begin
          state_next = ST_COMMAND;
        end
      end

      ST_COMMAND: begin
        if (command_switch_due) begin
          state_next = ST_SWITCH;
          switch_start = 1'b1;
          switch_code = {CATEGORY_COMMAND, 1'b0};
        end else if (command_done) begin
          event_command = 1'b1;
          if (insert_code != 5'd0) begin
            state_next = ST_LITERAL;
          end else if (command_symbol < 10'd128) begin
            state_next = ST_IMPLICIT;
          end else begin
            state_next = ST_DISTANCE;
          end
        end
      end

      ST_LITERAL: begin
        if (literal_switch_due) begin
          state_next = ST_SWITCH;
          switch_start = 1'b1;
          switch_code = {CATEGORY_LITERAL, 1'b0};
        end else if (literal_retire && literal_last) begin
          if (ends_after_insert_now) begin
            state_next = ST_HOLD;
          end else if (implicit_distance) begin
            event_copy = 1'b1;
            state_next = ends_after_copy_now ? ST_HOLD : ST_COMMAND;
          end else begin
            state_next = ST_DISTANCE;
          end
        end
      end

      ST_DISTANCE: begin
        if (distance_switch_due) begin
          state_next = ST_SWITCH;
          switch_start = 1'b1;
          switch_code = {CATEGORY_DISTANCE, 1'b0};
        end else if (distance_done) begin
          event_distance = 1'b1;
          state_next = ends_after_copy_now ? ST_HOLD : ST_COMMAND;
        end
      end

      ST_IMPLICIT: begin
        if (ev_free) begin
          event_copy = 1'b1;
          state_next = ends_after_copy_now ? ST_HOLD : ST_COMMAND;
        end
      end

      ST_SWITCH: begin
        case (switch_phase)
          SW_APPLY: begin
            switch_start = 1'b1;
            switch_code = {switch_category, 1'b1};
            if (switch_category == CATEGORY_LITERAL) begin
              literal_row_load = 1'b1;
              literal_row_load_type = switch_type[4:0];
            end
            if (switch_category == CATEGORY_DISTANCE) begin
              distance_row_load = 1'b1;
              distance_row_load_type = switch_type[4:0];
            end
          end
          SW_RELOAD: begin
            if (rows_ready) begin
              state_next = switch_return;
            end
          end
          default: ;
        endcase
      end

      ST_UNCOMPRESSED: begin
        if (uncompressed_go && (uncompressed_left == {22'd0, uncompressed_bytes})) begin
          state_next = ST_HOLD;
        end
      end

      ST_HOLD: begin
        if (symbol_release && !fault) begin
          state_next = ST_COMMAND;
        end
      end

      default: ;
    endcase

    if (symbol_fault) begin
      state_next = ST_HOLD;
      event_command = 1'b0;
      event_distance = 1'b0;
      event_copy = 1'b0;
    end

    if (start_compressed) begin
      state_next = ST_SETUP;
      literal_row_load = 1'b1;
      literal_row_load_type = 5'd0;
      distance_row_load = 1'b1;
      distance_row_load_type = 5'd0;
    end else if (start_uncompressed) begin
      state_next = ST_UNCOMPRESSED;
    end else if (reader_stop) begin
      state_next = ST_IDLE;
    end else if (symbol_halt) begin
      state_next = ST_HOLD;
    end
  end

  assign ev_load = event_command || event_distance || event_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      pool <= 1'b0;
      table_valid <= 1'b0;
      fault <= 1'b0;
      capture_position <= 1'b0;
    end else begin
      state <= state_next;
      table_valid <= reader_ready && (state != ST_IDLE);
      capture_position <= event_distance || event_copy;

      if (start_compressed || start_uncompressed || symbol_halt) begin
        pool <= 1'b0;
      end else if (pointer_go && !lookup_fault) begin
        pool <= 1'b1;
      end else if (leaf_go) begin
        pool <= 1'b0;
      end

      if (start_compressed || start_uncompressed) begin
        fault <= 1'b0;
      end else if (symbol_fault && !symbol_halt) begin
        fault <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pointer_go) begin
      pool_index <= pool_sum;
      case (state)
        ST_LITERAL: pool_table <= {1'b0, literal_tree[3:2]};
        ST_COMMAND: pool_table <= 3'd4;
        default: pool_table <= 3'd5;
      endcase
    end

    if (capture_position) begin
      after_copy_position <= reader_position;
      after_copy_fill <= fill_set;
    end
    reader_fill <= fill_set;

    // command
    if (command_done) begin
      implicit_distance <= (command_symbol < 10'd128);
      distance_context <= (copy_code > 5'd3) ? 2'd3 : copy_code[1:0];
      command_count <= command_count - 25'd1;
    end
    literal_first <= command_done;
    if (literal_first || literal_retire) begin
      insert_left <= literal_left - {24'd0, literal_retire};
    end

    if (literal_retire) begin
      literal_count <= literal_count - 25'd1;
    end
    if (distance_done) begin
      distance_count <= distance_count - 25'd1;
    end

    // block switch
    if (switch_start && (state != ST_SWITCH)) begin
      switch_category <= switch_code[2:1];
      switch_phase <= SW_TYPE;
      switch_return <= state;
    end else if (switch_active) begin
      case (switch_phase)
        SW_TYPE: begin
          if (switch_go && code_found && !switch_fault) begin
            switch_phase <= SW_APPLY;
            switch_symbol <= code_symbol;
          end
        end
        // a type out of range halts the stage and needs no guard on the registers
        SW_APPLY: begin
          switch_phase <= SW_COUNT;
          case (switch_category)
            CATEGORY_LITERAL: begin
              literal_previous <= literal_type;
              literal_type <= switch_type[4:0];
              mode <= context_modes[2*switch_type[4:0] +: 2];
            end
            CATEGORY_COMMAND: begin
              command_previous <= command_type;
              command_type <= switch_type[1:0];
            end
            default: begin
              distance_previous <= distance_type;
              distance_type <= switch_type[4:0];
            end
          endcase
        end
        SW_COUNT: begin
          if (switch_go && code_found && !switch_fault) begin
            switch_phase <= SW_EXTRA;
            switch_symbol <= code_symbol;
          end
        end
        SW_EXTRA: begin
          if (switch_extra_go && !switch_fault) begin
            switch_phase <= SW_RELOAD;
            case (switch_category)
              CATEGORY_LITERAL: literal_count <= switch_count;
              CATEGORY_COMMAND: command_count <= switch_count;
              default: distance_count <= switch_count;
            endcase
          end
        end
        default: ;
      endcase
    end

    // meta-block start: block types 0, previous types 1
    if (start_compressed) begin
      literal_type <= 5'd0;
      literal_previous <= 5'd1;
      literal_count <= literal_first_count;
      command_type <= 2'd0;
      command_previous <= 2'd1;
      command_count <= command_first_count;
      distance_type <= 5'd0;
      distance_previous <= 5'd1;
      distance_count <= distance_first_count;
      mode <= context_modes[1:0];
    end

    if (start_uncompressed) begin
      uncompressed_left <= mb_mlen;
    end else if (uncompressed_go) begin
      uncompressed_left <= uncompressed_left - {22'd0, uncompressed_bytes};
    end
  end

  // context bytes
  logic object_reset;

  always_ff @(posedge clk) begin
    if (rst || object_reset) begin
      p1 <= 8'd0;
      p2 <= 8'd0;
      p1_valid <= 1'b1;
      p2_valid <= 1'b1;
    end else if (literal_retire) begin
      p1 <= literal_byte;
      p2 <= p1;
      p1_valid <= !(literal_last && event_copy);
      p2_valid <= p1_valid && !(literal_last && event_copy);
    end else if (event_distance || event_copy) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else if (context_fill) begin
      p1 <= fill_bytes[7:0];
      p2 <= fill_bytes[15:8];
      p1_valid <= 1'b1;
      p2_valid <= 1'b1;
    end else if (uncompressed_go) begin
      case (uncompressed_bytes)
        3'd1: begin
          p1 <= window[7:0];
          p2 <= p1;
          p2_valid <= p1_valid;
        end
        3'd2: begin
          p1 <= window[15:8];
          p2 <= window[7:0];
          p2_valid <= 1'b1;
        end
        3'd3: begin
          p1 <= window[23:16];
          p2 <= window[15:8];
          p2_valid <= 1'b1;
        end
        default: begin
          p1 <= window[31:24];
          p2 <= window[23:16];
          p2_valid <= 1'b1;
        end
      endcase
      p1_valid <= 1'b1;
    end
  end

  // an answer is used only for the last copy or word before the literal, and only while no
  // literal has come after it, since a literal moves the context on
  logic expect_clear;

  assign expect_clear = literal_retire || event_distance || event_copy || context_fill || start_uncompressed;

  always_ff @(posedge clk) begin
    if (rst || object_reset || expect_clear) begin
      expect_window <= 1'b0;
      expect_word <= 1'b0;
    end else begin
      if (context_request) begin
        expect_window <= 1'b1;
      end
      if (word_send && (word_size > 6'd1)) begin
        expect_word <= 1'b1;
      end
    end
  end

  // event register
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
    end else if (ev_cancel) begin
      ev_valid <= 1'b0;
    end else if (ev_load) begin
      ev_valid <= 1'b1;
    end else if (ev_accept) begin
      ev_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_free) begin
      case (state)
        ST_COMMAND: ev_kind <= EV_COMMAND;
        ST_DISTANCE: ev_kind <= EV_DISTANCE;
        default: ev_kind <= EV_COPY;
      endcase
      ev_insert_code <= insert_code;
      ev_insert_raw <= insert_raw;
      ev_copy_code <= copy_code;
      ev_copy_raw <= copy_raw;
      ev_code <= distance_symbol;
      ev_extra <= distance_extra;
      ev_extra_bits <= distance_bits;
      ev_high <= distance_relative[{2'd0, npostfix}];
      ev_low <= distance_relative[2:0] & ((3'd1 << npostfix) - 3'd1);
    end
  end

  assign ev_free = !ev_valid || ev_accept;

  // lengths of the insert-and-copy event
  assign ev_insert = insert_base_of(ev_insert_code)
                   + {1'b0, low_bits(ev_insert_raw, insert_bits_of(ev_insert_code))};
  assign ev_copy = copy_base_of(ev_copy_code) + {1'b0, low_bits(ev_copy_raw, copy_bits_of(ev_copy_code))};

  // command stage
  logic [24:0] remaining;
  logic [14:0] out_position;
  logic [24:0] copy_pending;
  logic        ends_after_insert;
  logic        ends_after_copy;
  logic        copy_over;
  logic [1:0]  stage_status;
  logic        stage_last;
  logic        end_queued;
  logic        job_end;
  logic        use_after_copy;
  logic [14:0] job_position;
  logic        command_create;
  logic [CMD_WIDTH-1:0] command_next;
  logic [CMD_WIDTH-1:0] command_data;
  command_state_t stage_next;

  logic        accept_command;
  logic        accept_copy;
  logic [24:0] remaining_after_insert;
  logic [14:0] max_distance;
  logic [13:0] copy_distance;
  logic        distance_bad;
  logic        distance_dictionary;
  logic        push_distance;
  logic        word_start;
  logic [31:0] word_request;
  logic        word_bad;
  logic        word_length_bad;
  logic        cancel_now;
  logic [27:0] fetch_position;
  logic [27:0] copy_last;
  logic        end_ready;
  logic        end_fill;

  assign command_emit = command_pending && (pack_count == 3'd0) && cmd_ready;
  assign ev_accept = ev_valid && (stage == CS_RUN) && (!command_pending || command_emit);
  assign accept_command = ev_accept && (ev_kind == EV_COMMAND);
  assign accept_copy = ev_accept && (ev_kind != EV_COMMAND);
  assign remaining_after_insert = remaining - ev_insert;
  assign max_distance = (out_position < window_size) ? out_position : window_size;
  assign ends_after_insert_now = accept_command ? (ev_insert == remaining) : ends_after_insert;
  assign insert_fault_now = accept_command && (ev_insert > remaining);
  assign ends_after_copy_now = accept_command ? (ev_copy == remaining_after_insert) : ends_after_copy;
  assign word_length_bad = (copy_pending < 25'd4) || (copy_pending > 25'd24);

  // the fill after a word that ended the meta-block lies behind the symbol read ahead
  assign end_ready = (state == ST_HOLD) && !ev_valid && !command_pending && (pack_count == 3'd0);
  assign end_fill = use_after_copy ? after_copy_fill : reader_fill;

  lane_distance_decode u_distance (
    .clk           (clk),
    .rst           (rst),
    .reset_ring    (object_reset),
    .push          (push_distance),
    .explicit_code (ev_kind == EV_DISTANCE),
    .code          (ev_code),
    .extra         (ev_extra),
    .extra_bits    (ev_extra_bits),
    .high_bit      (ev_high),
    .low_bits      (ev_low),
    .npostfix      (npostfix),
    .ndirect       (ndirect),
    .max_distance  (max_distance),
    .distance      (copy_distance),
    .bad           (distance_bad),
    .dictionary    (distance_dictionary),
    .word_start    (word_start),
    .word_length   (copy_pending[4:0]),
    .word_request  (word_request),
    .word_bad      (word_bad),
    .word_size     (word_size),
    .word_tail_known (word_tail_known),
    .word_tail     (word_tail)
  );

  // event checks against the bytes left in the meta-block
  always_comb begin
    stage_next = stage;
    stage_fault_now = 1'b0;
    command_create = 1'b0;
    command_next = '0;
    push_distance = 1'b0;
    word_start = 1'b0;
    cancel_now = 1'b0;
    symbol_release = 1'b0;
    word_send = 1'b0;

    case (stage)
      CS_RUN: begin
        if (accept_command) begin
          if (ev_insert > remaining) begin
            stage_fault_now = 1'b1;
          end
        end else if (accept_copy) begin
          if (distance_bad) begin
            stage_fault_now = 1'b1;
          end else if (distance_dictionary) begin
            if (word_length_bad) begin
              stage_fault_now = 1'b1;
            end else begin
              word_start = 1'b1;
              stage_next = CS_WORD;
            end
          end else if (copy_over) begin
            stage_fault_now = 1'b1;
          end else begin
            command_create = 1'b1;
            command_next = {CMD_COPY, 3'd0, copy_pending, copy_distance};
            push_distance = (ev_kind == EV_DISTANCE) && (ev_code != 10'd0);
            if (ends_after_copy) begin
              stage_next = CS_FINISH;
            end
          end
        end else if (!ev_valid && fault) begin
          stage_fault_now = 1'b1;
        end

        if (accept_command && !stage_fault_now && (ev_insert == remaining)) begin
          stage_next = CS_FINISH;
        end
        if (stage_fault_now) begin
          stage_next = CS_FAIL;
        end
      end

      CS_UNCOMPRESSED: begin
        if (fault) begin
          stage_fault_now = 1'b1;
          stage_next = CS_FAIL;
        end else if (state == ST_HOLD) begin
          stage_next = CS_FINISH;
        end
      end

      // the word's length comes from its transform, so the command is queued with the request
      CS_WORD: begin
        if (word_bad || ({19'd0, word_size} > remaining)) begin
          stage_fault_now = 1'b1;
          stage_next = CS_FAIL;
        end else if (!dreq_busy && (!command_pending || command_emit)) begin
          word_send = 1'b1;
          command_create = 1'b1;
          command_next = {CMD_DICTIONARY, 36'd0, word_size};
          if ({19'd0, word_size} == remaining) begin
            cancel_now = 1'b1;
            stage_next = CS_FINISH;
          end else begin
            symbol_release = 1'b1;
            stage_next = CS_RUN;
          end
        end
      end

      CS_FINISH: begin
        if (fault && !use_after_copy) begin
          stage_fault_now = 1'b1;
          stage_next = CS_FAIL;
        end else if (end_ready && stage_last && end_fill) begin
          stage_fault_now = 1'b1;
          stage_next = CS_FAIL;
        end else if (end_ready) begin
          stage_next = stage_last ? CS_END : CS_IDLE;
        end
      end

      CS_FAIL: begin
        if (!command_pending && (pack_count == 3'd0)) begin
          stage_next = CS_END;
        end
      end

      CS_END: begin
        if (!end_queued && !command_pending && (pack_count == 3'd0)) begin
          command_create = 1'b1;
          command_next = {CMD_END, 40'd0, abort_match ? STATUS_ECC_ERROR : stage_status};
        end else if (end_queued && command_emit) begin
          stage_next = CS_IDLE;
        end
      end

      default: begin
        if (start_compressed) begin
          stage_next = CS_RUN;
        end else if (start_uncompressed) begin
          stage_next = CS_UNCOMPRESSED;
        end else if (start_end) begin
          stage_next = CS_END;
        end
      end
    endcase

    // an uncorrectable window word stops the object wherever the stage is
    if (abort_match && ((stage == CS_RUN) || (stage == CS_UNCOMPRESSED) || (stage == CS_WORD) || (stage == CS_FINISH))) begin
      stage_next = CS_FAIL;
      command_create = 1'b0;
      word_start = 1'b0;
      push_distance = 1'b0;
      cancel_now = 1'b0;
      symbol_release = 1'b0;
      word_send = 1'b0;
    end
  end

  // context read for a far copy that does not overlap itself, while the copy engine is in this object
  localparam logic [13:0] WINDOW_DISTANCE = 14'd125;

  assign context_position = copy_last - {14'd0, copy_distance};
  assign context_request = command_create && (stage == CS_RUN) && (copy_distance >= WINDOW_DISTANCE)
                        && ({11'd0, copy_distance} >= copy_pending) && (ends_pending == 4'd0) && !row_equal;

  assign symbol_halt = cancel_now || (stage == CS_FAIL) || (stage == CS_END) || (stage_next == CS_FAIL);
  assign ev_cancel = cancel_now || (stage == CS_FAIL) || (stage == CS_END);
  assign reader_stop = (stage != CS_IDLE) && (stage_next == CS_IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_stopped <= 1'b0;
    end else begin
      reader_stopped <= reader_stop;
    end
  end

  // after a dictionary word ends the meta-block, the word holding its end must stay in the ring
  assign hold_requests = (stage == CS_WORD) || (stage == CS_FAIL) || (stage == CS_END)
                      || ((stage == CS_FINISH) && use_after_copy) || (state == ST_HOLD) || (state == ST_IDLE);
  assign object_reset = (stage == CS_END) && end_queued && command_emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= CS_IDLE;
      command_pending <= 1'b0;
      end_queued <= 1'b0;
      mb_done <= 1'b0;
      dreq_valid <= 1'b0;
      pushed <= 1'b0;
      ends_pending <= '0;
    end else begin
      stage <= stage_next;
      pushed <= cmd_valid && cmd_ready;
      dreq_valid <= word_send;
      ends_pending <= ends_pending + 4'(object_reset) - 4'(engine_end);

      if (command_create) begin
        command_pending <= 1'b1;
      end else if (command_emit) begin
        command_pending <= 1'b0;
      end

      if (stage != CS_END) begin
        end_queued <= 1'b0;
      end else if (command_create) begin
        end_queued <= 1'b1;
      end

      mb_done <= reader_stop;
    end
  end

  always_ff @(posedge clk) begin
    if (command_create) begin
      command_data <= command_next;
    end

    if (word_send) begin
      dreq_data <= word_request;
      dreq_size <= word_size;
    end

    if (start_compressed || start_uncompressed) begin
      job_end <= 1'b0;
      stage_last <= mb_last;
      stage_status <= STATUS_OK;
      use_after_copy <= 1'b0;
      ends_after_insert <= 1'b0;
      ends_after_copy <= 1'b0;
      copy_over <= 1'b0;
      job_position <= mb_pos;
    end else if (start_end) begin
      job_end <= 1'b1;
      stage_status <= abort_match ? STATUS_ECC_ERROR : ((mb_kind == JOB_END) ? mb_status : STATUS_CORRUPT);
      job_position <= mb_pos;
    end else begin
      if (stage_fault_now) begin
        stage_status <= STATUS_CORRUPT;
      end
      if (abort_match && (stage != CS_IDLE)) begin
        stage_status <= STATUS_ECC_ERROR;
      end
      if (cancel_now) begin
        use_after_copy <= 1'b1;
      end
      if (accept_command) begin
        ends_after_insert <= (ev_insert == remaining);
        ends_after_copy <= (ev_copy == remaining_after_insert);
        copy_over <= (ev_copy > remaining_after_insert);
      end
    end

    if (start_compressed) begin
      remaining <= mb_mlen;
    end else if (accept_command) begin
      remaining <= remaining_after_insert;
    end else if (accept_copy && !distance_dictionary) begin
      remaining <= remaining - copy_pending;
    end else if (word_send) begin
      remaining <= remaining - {19'd0, word_size};
    end

    if (accept_command) begin
      copy_pending <= ev_copy;
    end

    if (rst || object_reset) begin
      out_position <= '0;
    end else if (start_uncompressed) begin
      out_position <= saturate(out_position, mb_mlen);
    end else if (accept_command) begin
      out_position <= saturate(out_position, ev_insert);
    end else if (accept_copy && !distance_dictionary) begin
      out_position <= saturate(out_position, copy_pending);
    end else if (word_send) begin
      out_position <= saturate(out_position, {19'd0, word_size});
    end

    // the same count, modulo 2^28 as in the copy engine, for context reads
    if (rst || object_reset) begin
      fetch_position <= '0;
    end else if (start_uncompressed) begin
      fetch_position <= fetch_position + {3'd0, mb_mlen};
    end else if (accept_command) begin
      fetch_position <= fetch_position + {3'd0, ev_insert};
    end else if (accept_copy && !distance_dictionary) begin
      fetch_position <= fetch_position + {3'd0, copy_pending};
    end else if (word_send) begin
      fetch_position <= fetch_position + {22'd0, word_size};
    end

    if (accept_command) begin
      copy_last <= fetch_position + {3'd0, ev_insert} + {3'd0, ev_copy} - 28'd1;
    end

    // job answer
    if (reader_stop) begin
      if (job_end) begin
        mb_done_pos <= job_position;
      end else if (use_after_copy) begin
        mb_done_pos <= after_copy_position;
      end else begin
        mb_done_pos <= reader_position;
      end
      mb_done_status <= (stage == CS_END) ? (abort_match ? STATUS_ECC_ERROR : stage_status) : STATUS_OK;
      mb_done_end <= (stage == CS_END);
    end
  end

  function automatic logic [14:0] saturate(input logic [14:0] position, input logic [24:0] count);
    logic [25:0] sum;
    sum = {11'd0, position} + {1'b0, count};
    return (sum > 26'd32767) ? 15'd32767 : sum[14:0];
  endfunction

  // literal packer and command port
  logic [31:0] pack_bytes;
  logic        pack_flush;
  logic [2:0]  pack_base;

  // literals held behind a pending copy are older than it and go first
  assign pack_flush = (state != ST_LITERAL) || (literal_context_wait && !pool) || command_pending;
  assign pack_emit = (pack_count == 3'd4) || ((pack_count != 3'd0) && pack_flush);
  assign pack_emit_now = pack_emit && cmd_ready;
  assign pack_base = pack_emit_now ? 3'd0 : pack_count;

  assign cmd_valid = pack_emit || (command_pending && (pack_count == 3'd0));
  assign cmd_data = pack_emit ? {CMD_LITERALS, 7'd0, pack_count, pack_bytes} : command_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_count <= 3'd0;
    end else if (literal_retire) begin
      pack_count <= pack_base + 3'd1;
    end else if (uncompressed_go && !overrun) begin
      pack_count <= uncompressed_bytes;
    end else begin
      pack_count <= pack_base;
    end
  end

  // bytes beyond the count are zero to keep unknown bits off the queue
  always_ff @(posedge clk) begin
    if (literal_retire) begin
      if (pack_base == 3'd0) begin
        pack_bytes <= {24'd0, literal_byte};
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (pack_base[1:0] == 2'(lane)) begin
            pack_bytes[8*lane +: 8] <= literal_byte;
          end
        end
      end
    end else if (uncompressed_go) begin
      pack_bytes <= window[31:0] & (32'hFFFFFFFF >> {~uncompressed_bytes[1:0] + 2'd1, 3'd0});
    end
  end

  // assertions
  // a first-level literal retires in the cycle of its read and addresses the next word at once
  logic literal_leaf_ready;

  assign literal_leaf_ready = literal_can && !pool && !literal_entry[15] && !literal_fault && !insert_fault_now;

  literal_loop: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    literal_leaf_ready |-> (literal_retire && (table_address == {1'b0, 7'(window >> literal_length)})));
  literal_loop_next: assert property (@(posedge clk) disable iff (rst !== 1'b0) literal_leaf_ready |=> table_valid);

  event_not_lost: assert property (@(posedge clk) disable iff (rst !== 1'b0) ev_load |-> ev_free);
  command_not_lost: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    command_create |-> (!command_pending || command_emit));
  pack_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) pack_count <= 3'd4);
  ends_counted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !((ends_pending == 4'd15) && object_reset) && !((ends_pending == 4'd0) && engine_end && !object_reset));
  expectation_fresh: assert property (@(posedge clk) disable iff (rst !== 1'b0) context_request |-> !expect_clear);
  request_when_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) dreq_valid |-> !dreq_busy);
  job_when_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0) mb_valid |-> (stage == CS_IDLE));
  tables_when_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0) tbl_valid |-> (stage == CS_IDLE));
  // checked only at an end that the flag decides, since a fault or an abort ends the object first
  fill_settled: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ((stage == CS_FINISH) && end_ready && stage_last && !use_after_copy && !fault && !abort_match)
    |-> (reader_fill == fill_set));
  literals_before_command: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (cmd_valid && !pack_emit) |-> (pack_count == 3'd0));

endmodule
