module dcmp_parser
  import dcmp_pkg::*;
#(
  parameter int CODE_LENGTHS_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         grant_valid,
  input  logic [1:0]   grant_lane,
  input  logic [14:0]  grant_pos,
  input  logic         grant_new_object,
  input  logic         grant_corrupt,
  output logic         busy,

  output logic         result_valid,
  output logic [1:0]   result_kind,
  output logic [14:0]  result_pos,
  output logic [24:0]  result_skip_bytes,

  output logic         ring_rd_valid,
  output logic [1:0]   ring_rd_lane,
  output logic [7:0]   ring_rd_addr,
  input  logic         ring_rd_ready,
  input  logic         ring_rsp_valid,
  input  logic         ring_rsp_dry,
  input  logic [127:0] ring_rsp_data,
  input  logic         ring_rsp_last,

  output logic [3:0]   tbl_valid,
  output logic [2:0]   tbl_sel,
  output logic [9:0]   tbl_addr,
  output logic [15:0]  tbl_data,
  output logic [3:0]   mb_valid,
  output logic [1:0]   mb_kind,
  output logic [1:0]   mb_status,
  output logic         mb_last,
  output logic [14:0]  mb_pos,
  output logic [24:0]  mb_mlen
);

  typedef enum logic [5:0] {
    S_IDLE,
    S_SKIP,
    S_WBITS,
    S_HEADER,
    S_MLEN,
    S_PAD,
    S_META,
    S_META_LENGTH,
    S_BLOCK_TYPES,
    S_COUNT_DECODE,
    S_COUNT_TAKE,
    S_COUNT_EXTRA,
    S_DISTANCE_PARAMS,
    S_MODES,
    S_TREES,
    S_RLEMAX,
    S_MAP_START,
    S_MAP_DECODE,
    S_MAP_SYMBOL,
    S_MAP_RUN,
    S_MAP_FLAG,
    S_MAP_CHECK,
    S_SEEK,
    S_CODE_SKIP,
    S_SIMPLE_COUNT,
    S_SIMPLE_SYMBOL,
    S_SIMPLE_TREE,
    S_SIMPLE_CHECK,
    S_SIMPLE_HANDOFF,
    S_LENGTH_CODE,
    S_LOOP_WAIT,
    S_LOOP,
    S_NEXT_CODE,
    S_FINISH,
    S_END,
    S_SEND,
    S_DRAIN
  } state_t;

  typedef enum logic [2:0] {
    CODE_TYPE,
    CODE_COUNT,
    CODE_MAP,
    CODE_LITERAL,
    CODE_COMMAND,
    CODE_DISTANCE
  } code_t;

  typedef enum logic [1:0] {
    PAD_EMPTY,
    PAD_UNCOMPRESSED,
    PAD_METADATA
  } pad_t;

  typedef enum logic [1:0] {
    END_JOB,
    END_METADATA,
    END_REQUEUE
  } end_t;

  state_t       state;
  code_t        code_kind;
  pad_t         pad_kind;

  // grant
  logic [1:0]   lane;
  logic [7:0]   base_word;
  logic [4:0]   skip_bits;
  logic         new_object;

  // meta-block header fields
  logic         is_last;
  logic [2:0]   nibbles;
  logic [24:0]  mlen;
  logic [1:0]   skip_bytes;
  logic [24:0]  skip_length;
  logic [1:0]   category;
  logic [5:0]   block_types [3];
  logic [1:0]   postfix;
  logic [6:0]   direct;
  logic [5:0]   mode_index;
  logic [5:0]   modes_left;
  logic         distance_map;
  logic [4:0]   trees [2];
  logic [4:0]   rle_max;
  logic [15:0]  map_position;
  logic         map_second_pass;
  logic [3:0]   code_index;
  logic [9:0]   alphabet;
  logic [4:0]   pending_index;
  logic [3:0]   pending_length;
  logic [4:0]   pending_symbol;
  logic [15:0]  seek_position;
  logic         seek_replay;
  logic         resume_map;
  logic         resume_replay;
  logic         replaying;
  logic [15:0]  replay_position;
  logic         build_pending;
  logic         first_pass_done;

  // simple code
  logic [2:0]   simple_count;
  logic [1:0]   simple_index;
  logic         simple_tree;
  logic [9:0]   simple_symbol [4];

  // terminal action
  end_t         end_kind;
  logic [1:0]   end_job_kind;
  logic [1:0]   end_status;
  logic [14:0]  end_position;
  logic         window_used;

  // window
  logic         window_start;
  logic [8:0]   window_word;
  logic [1:0]   window_chunk;
  logic         window_stop;
  logic         take_valid;
  logic [5:0]   take;
  logic         front_take_valid;
  logic [5:0]   front_take;
  logic [63:0]  bits;
  logic [6:0]   have;
  logic [15:0]  bit_position;
  logic         head_dry;
  logic         at_end;
  logic         at_limit;
  logic         quiet;

  // length loop
  logic         loop_take_valid;
  logic [5:0]   loop_take;
  logic         speculate;
  logic         checkpoint;
  logic         advance;
  logic         restore;
  logic [5:0]   restore_take;
  logic         clc_start;
  logic         loop_start;
  logic         clc_ready;
  logic         loop_done;
  logic         loop_error;
  logic         loop_need;
  logic         loop_replay;
  logic [9:0]   counts [1:15];
  logic [6:0]   rows;
  logic         row_push;
  logic [31:0]  push_row;
  logic         row_pop;
  logic         row_valid;
  logic         row_full;
  logic [31:0]  tap_row;

  // code builder
  logic         build_complex;
  logic         build_simple;
  logic         build_table;
  logic         build_registers;
  logic         build_capture;
  logic [2:0]   build_table_select;
  logic [1:0]   build_slot;
  logic [2:0]   build_number;
  logic         build_pool_reset;
  logic         builder_busy;
  logic         builder_counting;
  logic         builder_settled;
  logic         builder_fallback;
  logic         builder_write_valid;
  logic [2:0]   builder_write_select;
  logic [9:0]   builder_write_address;
  logic [15:0]  builder_write_data;
  logic         builder_grant;
  logic [3:0]   decode_length;
  logic [4:0]   decode_index;
  logic [4:0]   lookup_symbol;

  // context map
  logic         map_start;
  logic [11:0]  map_size;
  logic         map_zero_fill;
  logic         map_push;
  logic [3:0]   map_push_value;
  logic [16:0]  map_push_zeros;
  logic         map_ready;
  logic         map_full;
  logic         map_overrun;
  logic         map_write_valid;
  logic [9:0]   map_write_address;
  logic [15:0]  map_write_data;
  logic         map_grant;
  logic         map_done;
  logic         map_every_tree;
  logic         map_active;

  // register writes of the front end
  logic [2:0]   list_valid;
  logic [9:0]   list_address [3];
  logic [15:0]  list_data [3];
  logic         list_grant;
  logic         list_load;
  logic [2:0]   load_valid;
  logic [9:0]   load_address [3];
  logic [15:0]  load_data [3];

  logic         abort;
  logic         aborting;
  logic [24:0]  block_count;
  logic         gap;
  logic         send;
  logic         outputs_idle;

  assign abort = aborting;

  dcmp_parser_bit_window u_window (
    .clk            (clk),
    .rst            (rst),
    .start          (window_start),
    .start_lane     ((state == S_IDLE) ? grant_lane : lane),
    .start_base     ((state == S_IDLE) ? grant_pos[14:7] : base_word),
    .start_word     (window_word),
    .start_chunk    (window_chunk),
    .stop           (window_stop),
    .ring_rd_valid  (ring_rd_valid),
    .ring_rd_lane   (ring_rd_lane),
    .ring_rd_addr   (ring_rd_addr),
    .ring_rd_ready  (ring_rd_ready),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp_dry   (ring_rsp_dry),
    .ring_rsp_data  (ring_rsp_data),
    .ring_rsp_last  (ring_rsp_last),
    .take_valid     (take_valid),
    .take           (take),
    .speculate      (speculate),
    .checkpoint     (checkpoint),
    .advance        (advance),
    .restore        (restore),
    .restore_take   (restore_take),
    .bits           (bits),
    .have           (have),
    .bit_position   (bit_position),
    .head_dry       (head_dry),
    .at_end         (at_end),
    .at_limit       (at_limit),
    .quiet          (quiet)
  );

  dcmp_parser_length_loop #(
    .CODE_LENGTHS_PER_CYCLE (CODE_LENGTHS_PER_CYCLE)
  ) u_length_loop (
    .clk          (clk),
    .rst          (rst),
    .bits         (bits),
    .have         (have),
    .clc_start    (clc_start),
    .hskip        (bits[1:0]),
    .loop_start   (loop_start),
    .replay       (loop_replay),
    .row_full     (row_full),
    .alphabet     (alphabet),
    .abort        (abort),
    .take_valid   (loop_take_valid),
    .take         (loop_take),
    .speculate    (speculate),
    .checkpoint   (checkpoint),
    .advance      (advance),
    .restore      (restore),
    .restore_take (restore_take),
    .clc_ready    (clc_ready),
    .loop_done    (loop_done),
    .error        (loop_error),
    .need_bits    (loop_need),
    .counts       (counts),
    .rows         (rows),
    .row_push     (row_push),
    .push_row     (push_row)
  );

  dcmp_parser_row_store u_row_store (
    .clk       (clk),
    .rst       (rst | abort),
    .push      (row_push),
    .push_row  (push_row),
    .pop       (row_pop),
    .row_valid (row_valid),
    .row       (tap_row),
    .full      (row_full)
  );

  dcmp_parser_code_builder u_builder (
    .clk             (clk),
    .rst             (rst),
    .abort           (abort),
    .start_complex   (build_complex),
    .start_simple    (build_simple),
    .counts          (counts),
    .rows            (rows),
    .simple_count    (simple_count),
    .simple_tree     (simple_tree),
    .simple_symbol   (simple_symbol),
    .write_table     (build_table),
    .write_registers (build_registers),
    .capture         (build_capture),
    .table_select    (build_table_select),
    .slot            (build_slot),
    .code_number     (build_number),
    .pool_reset      (build_pool_reset),
    .row_valid       (row_valid),
    .tap_row         (tap_row),
    .row_pop         (row_pop),
    .write_valid     (builder_write_valid),
    .write_select    (builder_write_select),
    .write_address   (builder_write_address),
    .write_data      (builder_write_data),
    .write_grant     (builder_grant),
    .busy            (builder_busy),
    .counting        (builder_counting),
    .settled         (builder_settled),
    .fallback        (builder_fallback),
    .decode_bits     (bits[14:0]),
    .decode_length   (decode_length),
    .decode_index    (decode_index),
    .lookup_index    (pending_index),
    .lookup_symbol   (lookup_symbol)
  );

  dcmp_parser_context_map u_context_map (
    .clk           (clk),
    .rst           (rst),
    .abort         (abort),
    .start         (map_start),
    .size          (map_size),
    .trees         (trees[distance_map]),
    .distance      (distance_map),
    .move_to_front (~map_second_pass),
    .zero_fill     (map_zero_fill),
    .push_valid    (map_push),
    .push_value    (map_push_value),
    .push_zeros    (map_push_zeros),
    .ready         (map_ready),
    .full          (map_full),
    .overrun       (map_overrun),
    .write_valid   (map_write_valid),
    .write_address (map_write_address),
    .write_data    (map_write_data),
    .write_grant   (map_grant),
    .done          (map_done),
    .every_tree    (map_every_tree)
  );

  assign take_valid = loop_take_valid | front_take_valid;
  assign take = loop_take_valid ? loop_take : front_take;

  // positions in the ring
  logic [14:0] here;
  logic [2:0]  pad_bits;

  assign here = {base_word + bit_position[14:7], bit_position[6:0]};
  assign pad_bits = 3'd0 - bit_position[2:0];

  // lengths of the variable-length counts (NBLTYPES, NTREES)
  logic [5:0]  count_take;
  logic [8:0]  count_value;

  always_comb begin
    count_take = 6'd1;
    count_value = 9'd1;
    if (bits[0]) begin
      if (bits[3:1] == 3'd0) begin
        count_take = 6'd4;
        count_value = 9'd2;
      end else begin
        count_take = 6'd4 + {3'd0, bits[3:1]};
        count_value = (9'd1 << bits[3:1]) + ({2'd0, bits[10:4]} & ((9'd1 << bits[3:1]) - 9'd1)) + 9'd1;
      end
    end
  end

  // block count prefix table of the stream format
  function automatic logic [24:0] count_base(input logic [4:0] symbol);
    case (symbol)
      5'd0: count_base = 25'd1;
      5'd1: count_base = 25'd5;
      5'd2: count_base = 25'd9;
      5'd3: count_base = 25'd13;
      5'd4: count_base = 25'd17;
      5'd5: count_base = 25'd25;
      5'd6: count_base = 25'd33;
      5'd7: count_base = 25'd41;
      5'd8: count_base = 25'd49;
      5'd9: count_base = 25'd65;
      5'd10: count_base = 25'd81;
      5'd11: count_base = 25'd97;
      5'd12: count_base = 25'd113;
      5'd13: count_base = 25'd145;
      5'd14: count_base = 25'd177;
      5'd15: count_base = 25'd209;
      5'd16: count_base = 25'd241;
      5'd17: count_base = 25'd305;
      5'd18: count_base = 25'd369;
      5'd19: count_base = 25'd497;
      5'd20: count_base = 25'd753;
      5'd21: count_base = 25'd1265;
      5'd22: count_base = 25'd2289;
      5'd23: count_base = 25'd4337;
      5'd24: count_base = 25'd8433;
      default: count_base = 25'd16625;
    endcase
  endfunction

  function automatic logic [4:0] count_extra(input logic [4:0] symbol);
    case (symbol)
      5'd0, 5'd1, 5'd2, 5'd3: count_extra = 5'd2;
      5'd4, 5'd5, 5'd6, 5'd7: count_extra = 5'd3;
      5'd8, 5'd9, 5'd10, 5'd11: count_extra = 5'd4;
      5'd12, 5'd13, 5'd14, 5'd15: count_extra = 5'd5;
      5'd16, 5'd17: count_extra = 5'd6;
      5'd18: count_extra = 5'd7;
      5'd19: count_extra = 5'd8;
      5'd20: count_extra = 5'd9;
      5'd21: count_extra = 5'd10;
      5'd22: count_extra = 5'd11;
      5'd23: count_extra = 5'd12;
      5'd24: count_extra = 5'd13;
      default: count_extra = 5'd24;
    endcase
  endfunction

  function automatic logic [23:0] low_bits(input logic [23:0] source, input logic [4:0] width);
    low_bits = source & ((24'd1 << width) - 24'd1);
  endfunction

  // width of a simple-code symbol
  logic [3:0] symbol_width;

  always_comb begin
    symbol_width = 4'd0;
    for (int b = 0; b < 10; b++) begin
      if ((alphabet - 10'd1) >> b != 10'd0) begin
        symbol_width = 4'(b + 1);
      end
    end
  end

  // front end: what each state needs and consumes
  logic        need_more;
  logic [5:0]  need;

  always_comb begin
    need = 6'd0;
    case (state)
      S_SKIP: need = {1'b0, skip_bits};
      S_WBITS: need = !bits[0] ? 6'd1 : ((bits[3:1] != 3'd0) ? 6'd4 : 6'd7);
      S_HEADER: need = !bits[0] ? 6'd3 : (bits[1] ? 6'd2 : 6'd4);
      S_MLEN: need = {1'b0, nibbles, 2'b00} + (is_last ? 6'd0 : 6'd1);
      S_PAD: need = {3'd0, pad_bits};
      S_META: need = 6'd3;
      S_META_LENGTH: need = {1'b0, skip_bytes, 3'd0};
      S_BLOCK_TYPES: need = count_take;
      S_TREES: need = count_take;
      S_COUNT_DECODE: need = {2'd0, decode_length};
      S_MAP_DECODE: need = {2'd0, decode_length};
      S_COUNT_TAKE: need = {2'd0, pending_length};
      S_MAP_SYMBOL: need = {2'd0, pending_length};
      S_COUNT_EXTRA: need = {1'b0, count_extra(pending_symbol)};
      S_MAP_RUN: need = {1'b0, pending_symbol};
      S_DISTANCE_PARAMS: need = 6'd6;
      S_MODES: need = (modes_left >= 6'd8) ? 6'd16 : {modes_left[4:0], 1'b0};
      S_RLEMAX: need = bits[0] ? 6'd5 : 6'd1;
      S_MAP_FLAG: need = 6'd1;
      S_CODE_SKIP: need = 6'd2;
      S_SIMPLE_COUNT: need = 6'd2;
      S_SIMPLE_SYMBOL: need = {2'd0, symbol_width};
      S_SIMPLE_TREE: need = 6'd1;
      default: need = 6'd0;
    endcase
  end

  assign need_more = {1'b0, need} > have;

  logic [15:0] mode_mask;
  assign mode_mask = ~(16'hFFFF << need);

  // the window cannot supply the bits a state waits for
  logic starving;
  logic waiting_bits;

  always_comb begin
    case (state)
      S_SKIP, S_WBITS, S_HEADER, S_MLEN, S_PAD, S_META, S_META_LENGTH, S_BLOCK_TYPES, S_TREES,
      S_DISTANCE_PARAMS, S_MODES, S_RLEMAX, S_MAP_FLAG, S_CODE_SKIP, S_SIMPLE_COUNT,
      S_SIMPLE_SYMBOL, S_SIMPLE_TREE, S_COUNT_EXTRA, S_COUNT_TAKE, S_MAP_SYMBOL: waiting_bits = need_more;
      S_COUNT_DECODE: waiting_bits = need_more & ~builder_busy;
      S_MAP_DECODE: waiting_bits = need_more & map_ready & ~map_full;
      S_MAP_RUN: waiting_bits = need_more & map_ready;
      S_LENGTH_CODE, S_LOOP: waiting_bits = loop_need;
      default: waiting_bits = 1'b0;
    endcase
  end

  assign starving = waiting_bits & (head_dry | at_end | at_limit);

  // codes of the header
  logic [2:0] table_of_code;

  always_comb begin
    build_table = 1'b0;
    build_registers = 1'b0;
    build_capture = 1'b0;
    build_table_select = 3'd0;
    build_slot = 2'd0;
    build_number = {category, 1'b0};
    build_pool_reset = 1'b0;
    table_of_code = 3'd0;
    case (code_kind)
      CODE_TYPE: begin
        build_registers = 1'b1;
      end
      CODE_COUNT: begin
        build_registers = 1'b1;
        build_capture = 1'b1;
        build_number = {category, 1'b1};
      end
      CODE_MAP: begin
        build_capture = 1'b1;
      end
      CODE_LITERAL: begin
        build_table = 1'b1;
        table_of_code = {1'b0, code_index[3:2]};
        build_slot = code_index[1:0];
        build_pool_reset = code_index[1:0] == 2'd0;
      end
      CODE_COMMAND: begin
        build_table = 1'b1;
        table_of_code = TBL_INSERT_COPY;
        build_slot = code_index[1:0];
        build_pool_reset = code_index == 4'd0;
      end
      default: begin
        build_table = 1'b1;
        table_of_code = TBL_DISTANCE;
        build_slot = code_index[1:0];
        build_pool_reset = code_index == 4'd0;
      end
    endcase
    build_table_select = table_of_code;
  end

  logic [9:0] distance_alphabet;
  assign distance_alphabet = 10'd16 + {3'd0, direct} + (10'd48 << postfix);

  // duplicate symbols of a simple code
  logic simple_duplicate;
  logic simple_range;

  always_comb begin
    simple_duplicate = 1'b0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        if ((3'(b) < simple_count) && (simple_symbol[a] == simple_symbol[b])) begin
          simple_duplicate = 1'b1;
        end
      end
    end
  end

  assign simple_range = (bits[9:0] & ((10'd1 << symbol_width) - 10'd1)) >= alphabet;

  // the front-end state machine
  logic       go_end;
  end_t       go_kind;
  logic [1:0] go_job;
  logic [1:0] go_status;

  always_comb begin
    front_take_valid = 1'b0;
    front_take = need;
    clc_start = 1'b0;
    loop_start = 1'b0;
    loop_replay = 1'b0;
    build_complex = 1'b0;
    build_simple = 1'b0;
    map_start = 1'b0;
    map_size = distance_map ? {4'd0, block_types[2], 2'b00} : {block_types[0], 6'd0};
    map_zero_fill = 1'b0;
    map_push = 1'b0;
    map_push_value = 4'd0;
    map_push_zeros = 17'd0;
    list_load = 1'b0;
    load_valid = 3'b000;
    for (int i = 0; i < 3; i++) begin
      load_address[i] = 10'd0;
      load_data[i] = 16'd0;
    end
    window_start = 1'b0;
    window_word = 9'd0;
    window_chunk = 2'd0;
    go_end = 1'b0;
    go_kind = END_JOB;
    go_job = JOB_END;
    go_status = STATUS_CORRUPT;

    if (starving) begin
      go_end = 1'b1;
      if (head_dry) begin
        go_kind = END_REQUEUE;
      end else if (at_end) begin
        go_status = STATUS_CORRUPT;
      end else begin
        go_status = STATUS_FALLBACK;
      end
    end else if (builder_fallback && (state != S_IDLE) && (state != S_END) && (state != S_SEND) && (state != S_DRAIN)) begin
      go_end = 1'b1;
      go_status = STATUS_FALLBACK;
    end else begin
      case (state)
        S_IDLE: begin
          window_word = 9'd0;
          window_chunk = grant_pos[6:5];
          window_start = grant_valid & ~grant_corrupt;
        end

        // the second pass starts with the skip, by a compare that keeps the window bits out of it
        S_SKIP: begin
          front_take_valid = ~need_more;
          loop_start = ({2'd0, skip_bits} <= have) & resume_replay;
          loop_replay = resume_replay;
        end

        S_WBITS: begin
          if (!need_more && (list_valid == 3'b000)) begin
            front_take_valid = 1'b1;
            if (bits[0] && (bits[3:1] == 3'd0) && (bits[6:4] == 3'd1)) begin
              go_end = 1'b1;
            end else if (!bits[0] || (bits[3:1] != 3'd0) || (bits[6:4] > 3'd6) || (bits[6:4] == 3'd0)) begin
              go_end = 1'b1;
              go_status = STATUS_FALLBACK;
            end else begin
              list_load = 1'b1;
              load_valid = 3'b001;
              load_address[0] = REG_WBITS;
              load_data[0] = {12'd0, 4'd8 + {1'b0, bits[6:4]}};
            end
          end
        end

        S_HEADER: begin
          front_take_valid = ~need_more;
        end

        S_MLEN: begin
          if (!need_more) begin
            front_take_valid = 1'b1;
            if (((nibbles == 3'd5) && (bits[19:16] == 4'd0)) || ((nibbles == 3'd6) && (bits[23:20] == 4'd0))) begin
              go_end = 1'b1;
            end
          end
        end

        S_PAD: begin
          if (!need_more) begin
            front_take_valid = 1'b1;
            if ((bits[7:0] & ((8'd1 << pad_bits) - 8'd1)) != 8'd0) begin
              go_end = 1'b1;
            end else begin
              go_end = 1'b1;
              go_status = STATUS_OK;
              if (pad_kind == PAD_UNCOMPRESSED) begin
                // an object that ends with the pad has none of the block's data, and a job
                // started there would read past the object's last word
                if (at_end && (have == {4'd0, pad_bits})) begin
                  go_status = STATUS_CORRUPT;
                end else begin
                  go_job = JOB_UNCOMPRESSED;
                end
              end else if ((pad_kind == PAD_METADATA) && !is_last) begin
                go_kind = END_METADATA;
              end
            end
          end
        end

        S_META: begin
          if (!need_more) begin
            front_take_valid = 1'b1;
            if (bits[0]) begin
              go_end = 1'b1;
            end
          end
        end

        S_META_LENGTH: begin
          if (!need_more) begin
            front_take_valid = 1'b1;
            if ((skip_bytes > 2'd1) && (bits[{skip_bytes, 3'b000} - 5'd1 -: 8] == 8'd0)) begin
              go_end = 1'b1;
            end
          end
        end

        S_BLOCK_TYPES: begin
          if (!need_more && (list_valid == 3'b000)) begin
            front_take_valid = 1'b1;
            if (count_value > ((category == 2'd1) ? 9'd4 : 9'd32)) begin
              go_end = 1'b1;
              go_status = STATUS_FALLBACK;
            end else begin
              list_load = 1'b1;
              load_valid = (count_value == 9'd1) ? 3'b111 : 3'b001;
              load_address[0] = REG_NBLTYPES_L + {8'd0, category};
              load_data[0] = {7'd0, count_value};
              load_address[1] = REG_BLOCK_COUNT_L_LOW + {7'd0, category, 1'b0};
              load_data[1] = 16'd0;
              load_address[2] = REG_BLOCK_COUNT_L_HIGH + {7'd0, category, 1'b0};
              load_data[2] = 16'h0100;
            end
          end
        end

        S_COUNT_TAKE: begin
          front_take_valid = ~need_more;
        end

        S_COUNT_EXTRA: begin
          if (!need_more && (list_valid == 3'b000)) begin
            front_take_valid = 1'b1;
            list_load = 1'b1;
            load_valid = 3'b011;
            load_address[0] = REG_BLOCK_COUNT_L_LOW + {7'd0, category, 1'b0};
            load_data[0] = block_count[15:0];
            load_address[1] = REG_BLOCK_COUNT_L_HIGH + {7'd0, category, 1'b0};
            load_data[1] = {7'd0, block_count[24:16]};
          end
        end

        S_DISTANCE_PARAMS: begin
          if (!need_more && (list_valid == 3'b000)) begin
            front_take_valid = 1'b1;
            list_load = 1'b1;
            load_valid = 3'b011;
            load_address[0] = REG_NPOSTFIX;
            load_data[0] = {14'd0, bits[1:0]};
            load_address[1] = REG_NDIRECT;
            load_data[1] = {9'd0, {3'd0, bits[5:2]} << bits[1:0]};
          end
        end

        S_MODES: begin
          if (!need_more && (list_valid == 3'b000)) begin
            front_take_valid = 1'b1;
            list_load = 1'b1;
            load_valid = 3'b001;
            load_address[0] = REG_CONTEXT_MODES + {7'd0, mode_index[5:3]};
            load_data[0] = bits[15:0] & mode_mask;
          end
        end

        S_TREES: begin
          if (!need_more && (!map_active || map_done)) begin
            front_take_valid = 1'b1;
            if (count_value > (distance_map ? 9'd4 : 9'd16)) begin
              go_end = 1'b1;
              go_status = STATUS_FALLBACK;
            end else if (count_value == 9'd1) begin
              map_start = 1'b1;
              map_zero_fill = 1'b1;
            end
          end
        end

        S_RLEMAX: begin
          front_take_valid = ~need_more;
        end

        S_MAP_START: begin
          if (!builder_busy && (!map_active || map_done)) begin
            map_start = 1'b1;
          end
        end

        S_MAP_DECODE: begin
          if (map_overrun) begin
            go_end = 1'b1;
          end
        end

        S_MAP_SYMBOL: begin
          if (map_ready && !need_more) begin
            front_take_valid = 1'b1;
            if ((lookup_symbol == 5'd0) || (lookup_symbol > rle_max)) begin
              map_push = 1'b1;
              map_push_value = (lookup_symbol == 5'd0) ? 4'd0 : 4'(lookup_symbol - rle_max);
            end
          end
        end

        S_MAP_RUN: begin
          if (map_ready && !need_more) begin
            front_take_valid = 1'b1;
            map_push = 1'b1;
            map_push_zeros = (17'd1 << pending_symbol) + {1'b0, bits[15:0] & ((16'd1 << pending_symbol) - 16'd1)};
          end
        end

        S_MAP_FLAG: begin
          if (map_overrun) begin
            go_end = 1'b1;
          end else if (map_ready) begin
            front_take_valid = ~need_more;
            end
        end

        S_MAP_CHECK: begin
          if (map_done && !map_every_tree) begin
            go_end = 1'b1;
          end
        end

        S_SEEK: begin
          if (quiet) begin
            window_start = 1'b1;
            map_start = ~seek_replay;
            window_word = seek_position[15:7];
            window_chunk = seek_position[6:5];
          end
        end

        S_CODE_SKIP: begin
          if (!need_more) begin
            front_take_valid = 1'b1;
            clc_start = bits[1:0] != 2'd1;
          end
        end

        S_SIMPLE_COUNT: begin
          front_take_valid = ~need_more;
        end

        S_SIMPLE_SYMBOL: begin
          if (!need_more) begin
            front_take_valid = 1'b1;
            if (simple_range) begin
              go_end = 1'b1;
            end
          end
        end

        S_SIMPLE_TREE: begin
          front_take_valid = ~need_more;
        end

        S_SIMPLE_CHECK: begin
          if (simple_duplicate) begin
            go_end = 1'b1;
          end
        end

        S_SIMPLE_HANDOFF: begin
          build_simple = ~builder_busy;
        end

        S_LENGTH_CODE: begin
          if (loop_error) begin
            go_end = 1'b1;
          end
        end

        // the first pass may start while the builder still writes the last code's entries
        S_LOOP_WAIT: begin
          loop_start = clc_ready & ~builder_counting;
        end

        S_LOOP: begin
          if (loop_error) begin
            go_end = 1'b1;
          end
        end

        // A job whose data would start at the end of the object's last word would read past it.
        // A meta-block that is not the last is then cut, and a last one may need no data bits at
        // all, which only a full decode tells, so it goes to the host.
        S_FINISH: begin
          if (!builder_busy && (!map_active || map_done) && (list_valid == 3'b000)) begin
            go_end = 1'b1;
            if (at_end && (have == 7'd0)) begin
              go_status = is_last ? STATUS_FALLBACK : STATUS_CORRUPT;
            end else begin
              go_status = STATUS_OK;
              go_job = JOB_COMPRESSED;
            end
          end
        end

        default: begin
          go_end = 1'b0;
        end
      endcase
    end

    // a code's build starts once its first pass is done and the builder is free
    build_complex = (build_pending | first_pass_done) & ~builder_busy & ~builder_fallback & (state != S_END);
  end

  assign first_pass_done = (state == S_LOOP) & loop_done & ~replaying;

  assign block_count = count_base(pending_symbol) + {1'b0, low_bits(bits[23:0], count_extra(pending_symbol))};

  // state register and header fields
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      aborting <= 1'b0;
      map_active <= 1'b0;
    end else begin
      aborting <= 1'b0;
      if (map_start) begin
        map_active <= 1'b1;
      end

      if (go_end) begin
        state <= S_END;
        end_kind <= go_kind;
        end_job_kind <= go_job;
        end_status <= go_status;
        window_used <= 1'b1;
      end else begin
        case (state)
          S_IDLE: begin
            if (grant_valid) begin
              lane <= grant_lane;
              base_word <= grant_pos[14:7];
              skip_bits <= grant_pos[4:0];
              new_object <= grant_new_object;
              resume_map <= 1'b0;
              resume_replay <= 1'b0;
              replaying <= 1'b0;
              skip_length <= 25'd0;
              mlen <= 25'd0;
              is_last <= 1'b0;
              map_active <= 1'b0;
              if (grant_corrupt) begin
                state <= S_END;
                end_kind <= END_JOB;
                end_job_kind <= JOB_END;
                end_status <= STATUS_CORRUPT;
                end_position <= grant_pos;
                window_used <= 1'b0;
              end else begin
                state <= S_SKIP;
              end
            end
          end

          S_SKIP: begin
            if (!need_more) begin
              resume_map <= 1'b0;
              resume_replay <= 1'b0;
              if (resume_map) begin
                state <= S_MAP_DECODE;
              end else if (resume_replay) begin
                replaying <= 1'b1;
                state <= S_LOOP;
              end else begin
                state <= new_object ? S_WBITS : S_HEADER;
              end
            end
          end

          S_WBITS: begin
            if (front_take_valid) begin
              state <= S_HEADER;
            end
          end

          S_HEADER: begin
            if (!need_more) begin
              is_last <= bits[0];
              if (bits[0] && bits[1]) begin
                state <= S_PAD;
                pad_kind <= PAD_EMPTY;
              end else begin
                nibbles <= 3'd4 + {1'b0, bits[0] ? bits[3:2] : bits[2:1]};
                if ((bits[0] ? bits[3:2] : bits[2:1]) == 2'd3) begin
                  state <= S_META;
                end else begin
                  state <= S_MLEN;
                end
              end
            end
          end

          S_MLEN: begin
            if (!need_more) begin
              mlen <= ({1'b0, bits[23:0]} & ((25'd1 << {nibbles, 2'b00}) - 25'd1)) + 25'd1;
              category <= 2'd0;
              if (!is_last && bits[{1'b0, nibbles, 2'b00}]) begin
                state <= S_PAD;
                pad_kind <= PAD_UNCOMPRESSED;
              end else begin
                state <= S_BLOCK_TYPES;
              end
            end
          end

          S_META: begin
            if (!need_more) begin
              skip_bytes <= bits[2:1];
              skip_length <= 25'd0;
              if (bits[2:1] == 2'd0) begin
                state <= S_PAD;
                pad_kind <= PAD_METADATA;
              end else begin
                state <= S_META_LENGTH;
              end
            end
          end

          S_META_LENGTH: begin
            if (!need_more) begin
              skip_length <= ({1'b0, bits[23:0]} & ((25'd1 << {skip_bytes, 3'b000}) - 25'd1)) + 25'd1;
              state <= S_PAD;
              pad_kind <= PAD_METADATA;
            end
          end

          S_BLOCK_TYPES: begin
            if (front_take_valid) begin
              block_types[category] <= count_value[5:0];
              if (count_value >= 9'd2) begin
                code_kind <= CODE_TYPE;
                alphabet <= {1'b0, count_value} + 10'd2;
                state <= S_CODE_SKIP;
              end else if (category == 2'd2) begin
                state <= S_DISTANCE_PARAMS;
              end else begin
                category <= category + 2'd1;
              end
            end
          end

          S_COUNT_DECODE: begin
            if (!need_more && !builder_busy) begin
              pending_index <= decode_index;
              pending_length <= decode_length;
              state <= S_COUNT_TAKE;
            end
          end

          S_COUNT_TAKE: begin
            if (front_take_valid) begin
              state <= S_COUNT_EXTRA;
            end
          end

          S_COUNT_EXTRA: begin
            if (front_take_valid) begin
              if (category == 2'd2) begin
                state <= S_DISTANCE_PARAMS;
              end else begin
                category <= category + 2'd1;
                state <= S_BLOCK_TYPES;
              end
            end
          end

          S_DISTANCE_PARAMS: begin
            if (front_take_valid) begin
              postfix <= bits[1:0];
              direct <= {3'd0, bits[5:2]} << bits[1:0];
              mode_index <= 6'd0;
              modes_left <= block_types[0];
              state <= S_MODES;
            end
          end

          S_MODES: begin
            if (front_take_valid) begin
              mode_index <= mode_index + 6'd8;
              modes_left <= modes_left - 6'd8;
              if (modes_left <= 6'd8) begin
                distance_map <= 1'b0;
                state <= S_TREES;
              end
            end
          end

          S_TREES: begin
            if (front_take_valid) begin
              trees[distance_map] <= count_value[4:0];
              map_second_pass <= 1'b0;
              if (count_value >= 9'd2) begin
                state <= S_RLEMAX;
              end else if (!distance_map) begin
                distance_map <= 1'b1;
              end else begin
                code_kind <= CODE_LITERAL;
                code_index <= 4'd0;
                alphabet <= 10'd256;
                state <= S_CODE_SKIP;
              end
            end
          end

          S_RLEMAX: begin
            if (!need_more) begin
              rle_max <= bits[0] ? {1'b0, bits[4:1]} + 5'd1 : 5'd0;
              alphabet <= {5'd0, trees[distance_map]} + (bits[0] ? {5'd0, bits[4:1]} + 10'd1 : 10'd0);
              code_kind <= CODE_MAP;
              state <= S_CODE_SKIP;
            end
          end

          S_MAP_START: begin
            if (map_start) begin
              map_position <= bit_position;
              state <= S_MAP_DECODE;
            end
          end

          S_MAP_DECODE: begin
            if (map_full && map_ready) begin
              state <= S_MAP_FLAG;
            end else if (map_ready && !map_full && !need_more) begin
              pending_index <= decode_index;
              pending_length <= decode_length;
              state <= S_MAP_SYMBOL;
            end
          end

          S_MAP_SYMBOL: begin
            if (front_take_valid) begin
              state <= map_push ? S_MAP_DECODE : S_MAP_RUN;
            end
          end

          S_MAP_RUN: begin
            if (map_push) begin
              state <= S_MAP_DECODE;
            end
          end

          // The map goes out with the inverse move-to-front applied, since stock encoders set
          // the flag. A clear flag sends the parser back to the first map symbol for a second pass.
          S_MAP_FLAG: begin
            if (front_take_valid) begin
              if (!bits[0] && !map_second_pass) begin
                map_second_pass <= 1'b1;
                seek_replay <= 1'b0;
                state <= S_SEEK;
              end else begin
                state <= S_MAP_CHECK;
              end
            end
          end

          S_MAP_CHECK: begin
            if (map_done) begin
              map_second_pass <= 1'b0;
              if (!distance_map) begin
                distance_map <= 1'b1;
                state <= S_TREES;
              end else begin
                code_kind <= CODE_LITERAL;
                code_index <= 4'd0;
                alphabet <= 10'd256;
                state <= S_CODE_SKIP;
              end
            end
          end

          S_SEEK: begin
            if (window_start) begin
              skip_bits <= seek_position[4:0];
              resume_map <= ~seek_replay;
              resume_replay <= seek_replay;
              state <= S_SKIP;
            end
          end

          S_CODE_SKIP: begin
            if (front_take_valid) begin
              if (bits[1:0] == 2'd1) begin
                state <= S_SIMPLE_COUNT;
              end else begin
                state <= S_LENGTH_CODE;
              end
            end
          end

          S_SIMPLE_COUNT: begin
            if (front_take_valid) begin
              simple_count <= {1'b0, bits[1:0]} + 3'd1;
              simple_index <= 2'd0;
              simple_tree <= 1'b0;
              state <= S_SIMPLE_SYMBOL;
            end
          end

          S_SIMPLE_SYMBOL: begin
            if (front_take_valid) begin
              simple_symbol[simple_index] <= bits[9:0] & ((10'd1 << symbol_width) - 10'd1);
              simple_index <= simple_index + 2'd1;
              if ({1'b0, simple_index} + 3'd1 == simple_count) begin
                state <= (simple_count == 3'd4) ? S_SIMPLE_TREE : S_SIMPLE_CHECK;
              end
            end
          end

          S_SIMPLE_TREE: begin
            if (front_take_valid) begin
              simple_tree <= bits[0];
              state <= S_SIMPLE_CHECK;
            end
          end

          S_SIMPLE_CHECK: begin
            state <= S_SIMPLE_HANDOFF;
          end

          S_SIMPLE_HANDOFF: begin
            if (build_simple) begin
              state <= S_NEXT_CODE;
            end
          end

          S_LENGTH_CODE: begin
            if (clc_ready) begin
              state <= S_LOOP_WAIT;
            end
          end

          S_LOOP_WAIT: begin
            if (loop_start) begin
              replay_position <= bit_position;
              state <= S_LOOP;
            end
          end

          // The first pass only counts the lengths. The builder sets up the code from the counts
          // while the window goes back, and the second pass hands it the lengths in rows.
          S_LOOP: begin
            if (loop_done) begin
              if (replaying) begin
                if (!build_pending) begin
                  replaying <= 1'b0;
                  state <= S_NEXT_CODE;
                end
              end else begin
                seek_replay <= 1'b1;
                state <= S_SEEK;
              end
            end
          end

          S_NEXT_CODE: begin
            case (code_kind)
              CODE_TYPE: begin
                code_kind <= CODE_COUNT;
                alphabet <= 10'd26;
                state <= S_CODE_SKIP;
              end
              CODE_COUNT: begin
                if (!builder_busy) begin
                  state <= S_COUNT_DECODE;
                end
              end
              CODE_MAP: begin
                state <= S_MAP_START;
              end
              CODE_LITERAL: begin
                if ({1'b0, code_index} + 5'd1 < trees[0]) begin
                  code_index <= code_index + 4'd1;
                end else begin
                  code_kind <= CODE_COMMAND;
                  code_index <= 4'd0;
                  alphabet <= 10'd704;
                end
                state <= S_CODE_SKIP;
              end
              CODE_COMMAND: begin
                if ({2'd0, code_index} + 6'd1 < block_types[1]) begin
                  code_index <= code_index + 4'd1;
                end else begin
                  code_kind <= CODE_DISTANCE;
                  code_index <= 4'd0;
                  alphabet <= distance_alphabet;
                end
                state <= S_CODE_SKIP;
              end
              default: begin
                if ({1'b0, code_index} + 5'd1 < trees[1]) begin
                  code_index <= code_index + 4'd1;
                  state <= S_CODE_SKIP;
                end else begin
                  state <= S_FINISH;
                end
              end
            endcase
          end

          S_END: begin
            if (window_used) begin
              end_position <= here;
            end
            if (builder_settled) begin
              state <= S_SEND;
              if (builder_fallback) begin
                end_kind <= END_JOB;
                end_job_kind <= JOB_END;
                end_status <= STATUS_FALLBACK;
              end
              if (builder_fallback || (end_kind == END_REQUEUE) || (end_status != STATUS_OK)) begin
                aborting <= 1'b1;
                map_active <= 1'b0;
              end
            end
          end

          S_SEND: begin
            if (send) begin
              state <= S_DRAIN;
            end
          end

          S_DRAIN: begin
            if (quiet) begin
              state <= S_IDLE;
            end
          end

          default: begin
            state <= state;
          end
        endcase
      end
    end
  end

  assign seek_position = seek_replay ? replay_position : map_position;

  // the looked-up symbol is kept for the extra bits of the next state
  always_ff @(posedge clk) begin
    if ((state == S_COUNT_TAKE) || (state == S_MAP_SYMBOL)) begin
      pending_symbol <= lookup_symbol;
    end
  end

  assign window_stop = (state == S_END) | ((state == S_MAP_FLAG) & front_take_valid & ~bits[0] & ~map_second_pass)
                       | first_pass_done;

  always_ff @(posedge clk) begin
    if (rst | abort | (state == S_IDLE) | (state == S_END)) begin
      build_pending <= 1'b0;
    end else begin
      build_pending <= (build_pending | first_pass_done) & ~build_complex;
    end
  end

  // front-end register writes, drained one per grant
  always_ff @(posedge clk) begin
    if (rst | abort) begin
      list_valid <= 3'b000;
    end else if (list_load) begin
      list_valid <= load_valid;
      list_address <= load_address;
      list_data <= load_data;
    end else if (list_grant) begin
      list_valid <= {1'b0, list_valid[2:1]};
      list_address[0] <= list_address[1];
      list_address[1] <= list_address[2];
      list_data[0] <= list_data[1];
      list_data[1] <= list_data[2];
    end
  end

  // A write goes out once every table that it touches has finished its last write, builder
  // first. The counts run on through an abort, because the lane still carries out the writes.
  logic [6:0] builder_words [7];
  logic [6:0] table_busy [7];
  logic       builder_free;
  logic       tables_idle;

  always_comb begin
    builder_free = 1'b1;
    tables_idle = 1'b1;
    for (int t = 0; t < 7; t++) begin
      builder_words[t] = touched_words(3'(t), builder_write_select, builder_write_address, builder_write_data);
      if ((builder_words[t] != 7'd0) && (table_busy[t] != 7'd0)) begin
        builder_free = 1'b0;
      end
      if (table_busy[t] != 7'd0) begin
        tables_idle = 1'b0;
      end
    end
  end

  assign builder_grant = builder_write_valid & builder_free;
  assign map_grant = ~builder_write_valid & map_write_valid & (table_busy[TBL_CONTEXT_MAP] == 7'd0);
  assign list_grant = ~builder_write_valid & ~map_write_valid & list_valid[0];
  assign outputs_idle = ~gap & tables_idle & ~builder_write_valid & ~map_write_valid & (list_valid == 3'b000);

  // each touched word takes a read and a write cycle in its table
  always_ff @(posedge clk) begin
    for (int t = 0; t < 7; t++) begin
      if (rst) begin
        table_busy[t] <= 7'd0;
      end else if (builder_grant && (builder_words[t] != 7'd0)) begin
        table_busy[t] <= 7'({builder_words[t], 1'b0} - 8'd1);
      end else if (map_grant && (t == int'(TBL_CONTEXT_MAP))) begin
        table_busy[t] <= 7'd1;
      end else if (table_busy[t] != 7'd0) begin
        table_busy[t] <= table_busy[t] - 7'd1;
      end
    end
  end
  assign send = (state == S_SEND) & outputs_idle & ~builder_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= 1'b0;
      tbl_valid <= 4'b0000;
    end else begin
      gap <= builder_grant | map_grant | list_grant;
      tbl_valid <= (builder_grant | map_grant | list_grant) ? (4'b0001 << lane) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (builder_grant) begin
      tbl_sel <= builder_write_select;
      tbl_addr <= builder_write_address;
      tbl_data <= builder_write_data;
    end else if (map_grant) begin
      tbl_sel <= TBL_CONTEXT_MAP;
      tbl_addr <= map_write_address;
      tbl_data <= map_write_data;
    end else if (list_grant) begin
      tbl_sel <= TBL_REGISTERS;
      tbl_addr <= list_address[0];
      tbl_data <= list_data[0];
    end
  end

  // job to the lane and result to dispatch
  always_ff @(posedge clk) begin
    if (rst) begin
      mb_valid <= 4'b0000;
      result_valid <= 1'b0;
    end else begin
      mb_valid <= (send && (end_kind == END_JOB)) ? (4'b0001 << lane) : 4'b0000;
      result_valid <= send;
    end
  end

  // the fields hold still from the send until the next grant, so the pulses need no copy
  assign mb_kind = end_job_kind;
  assign mb_status = end_status;
  assign mb_last = is_last & (end_job_kind == JOB_COMPRESSED);
  assign mb_pos = end_position;
  assign mb_mlen = mlen;
  assign result_pos = end_position;
  assign result_skip_bytes = skip_length;

  always_comb begin
    case (end_kind)
      END_JOB: result_kind = 2'd1;
      END_METADATA: result_kind = 2'd2;
      default: result_kind = 2'd0;
    endcase
  end

  assign busy = state != S_IDLE;

  // own rules of the outputs
  write_to_idle_tables: assert property (@(posedge clk) disable iff (rst) builder_grant |-> builder_free);
  write_one_lane: assert property (@(posedge clk) disable iff (rst) $onehot0(tbl_valid));
  job_apart_from_write: assert property (@(posedge clk) disable iff (rst) (tbl_valid != 4'b0000) |-> (mb_valid == 4'b0000));
  job_after_write: assert property (@(posedge clk) disable iff (rst) (tbl_valid != 4'b0000) |=> (mb_valid == 4'b0000));
  job_has_result: assert property (@(posedge clk) disable iff (rst) (mb_valid != 4'b0000) |-> (result_valid && (result_kind == 2'd1)));
  job_one_lane: assert property (@(posedge clk) disable iff (rst) $onehot0(mb_valid));
  result_kind_known: assert property (@(posedge clk) disable iff (rst) result_valid |-> (result_kind != 2'd3));
  job_kind_known: assert property (@(posedge clk) disable iff (rst) (mb_valid != 4'b0000) |-> (mb_kind != 2'd3));
  request_held: assert property (@(posedge clk) disable iff (rst) (ring_rd_valid && !ring_rd_ready) |=> (ring_rd_valid && $stable(ring_rd_addr) && $stable(ring_rd_lane)));
  idle_quiet: assert property (@(posedge clk) disable iff (rst) !busy |-> (!ring_rd_valid && quiet && !builder_busy));

endmodule
