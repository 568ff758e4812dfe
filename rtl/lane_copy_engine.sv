module lane_copy_engine
  import dcmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 cmd_valid,
  input  logic [CMD_WIDTH-1:0] cmd_data,
  output logic                 cmd_ready,
  output logic                 drained,
  output logic [15:0]          last_bytes,
  output logic                 ecc_abort,
  output logic                 object_end,

  input  logic                 context_request,
  input  logic [27:0]          context_position,
  output logic                 context_valid,
  output logic [15:0]          context_bytes,

  output logic                 win_rd_valid,
  output logic [10:0]          win_rd_addr,
  input  logic                 win_rsp_valid,
  input  logic [63:0]          win_rsp_data,
  input  logic                 win_rsp_err,

  output logic                 out_valid,
  output logic [2:0]           out_count,
  output logic [31:0]          out_data,
  output logic                 out_end,
  output logic [1:0]           out_status,
  input  logic                 out_credit,

  output logic [2:0]           dbuf_index,
  input  logic [63:0]          dbuf_data,
  input  logic                 dbuf_ready,
  output logic                 dbuf_release
);

  // operations between the command stage and the output stage
  localparam logic [2:0] OP_LITERALS = 3'd0;
  localparam logic [2:0] OP_HISTORY = 3'd1;
  localparam logic [2:0] OP_WINDOW = 3'd2;
  localparam logic [2:0] OP_DICTIONARY = 3'd3;
  localparam logic [2:0] OP_END = 3'd4;

  localparam int OP_WIDTH = 62;
  localparam int OP_DEPTH = 4;
  localparam logic [2:0] OP_FULL = 3'd4;
  localparam logic [4:0] CREDIT_LIMIT = 5'(OUT_CREDITS);
  localparam int STREAM_ADDRESS_BITS = 2;
  localparam logic [STREAM_ADDRESS_BITS:0] STREAM_FULL = 1 << STREAM_ADDRESS_BITS;

  // copies up to this distance are served from the history flops; the four
  // entries ahead of the output position are rewritten every cycle, so the
  // reach stops four short of the 128 entries
  localparam logic [13:0] HISTORY_REACH = 14'd124;

  // a word pair is read only once the output position is 72 past its first
  // byte, so its last byte is more than 64 bytes behind the output
  localparam logic [13:0] PAIR_CLEARANCE = 14'd72;

  localparam logic [2:0] SOURCE_RESIDUE = 3'd0;
  localparam logic [2:0] SOURCE_LITERALS = 3'd1;
  localparam logic [2:0] SOURCE_HISTORY = 3'd2;
  localparam logic [2:0] SOURCE_WINDOW = 3'd3;
  localparam logic [2:0] SOURCE_DICTIONARY = 3'd4;

  localparam logic [1:0] RESIDUE_KEEP = 2'd0;
  localparam logic [1:0] RESIDUE_CLEAR = 2'd1;
  localparam logic [1:0] RESIDUE_ALL = 2'd2;
  localparam logic [1:0] RESIDUE_TAIL = 2'd3;

  // command fields
  logic [1:0]  cmd_kind;
  logic [2:0]  cmd_literal_count;
  logic [31:0] cmd_literals;
  logic [24:0] cmd_length;
  logic [13:0] cmd_distance;
  logic [5:0]  cmd_dictionary_count;
  logic [1:0]  cmd_status;

  assign cmd_kind = cmd_data[43:42];
  assign cmd_literal_count = cmd_data[34:32];
  assign cmd_literals = cmd_data[31:0];
  assign cmd_length = cmd_data[38:14];
  assign cmd_distance = cmd_data[13:0];
  assign cmd_dictionary_count = cmd_data[5:0];
  assign cmd_status = cmd_data[1:0];

  // verilator lint_off UNUSEDSIGNAL
  logic unused_command_bits;
  assign unused_command_bits = ^cmd_data[41:39];
  // verilator lint_on UNUSEDSIGNAL

  // command stage state
  logic        take;
  logic        reading;
  logic        end_wait;
  logic [27:0] issue_position;
  logic [24:0] read_pair;
  logic [24:0] read_limit;
  logic [21:0] reads_left;
  logic        read_gap;
  logic        read_issue;
  logic        read_allowed;
  logic signed [24:0] read_margin;

  // output stage state
  logic        abort;
  logic        started;
  logic [24:0] remaining;
  logic [2:0]  stream_offset;
  logic [6:0]  history_pointer;
  logic [3:0]  dictionary_group;
  logic [1:0]  residue_count;
  logic [23:0] residue;
  logic        remaining_four;
  logic        remaining_over_four;
  logic [27:0] out_position;
  logic [4:0]  credits;
  logic [2:0]  reads_in_flight;
  logic [STREAM_ADDRESS_BITS:0] stream_reserved;
  logic [STREAM_ADDRESS_BITS:0] stream_readable;
  logic [127:0] stream_pair;
  logic [1:0]  stream_pops;

  // operation queue
  logic [OP_WIDTH-1:0] op_entries [OP_DEPTH];
  logic [2:0]          op_count;
  logic                op_push;
  logic                op_pop;
  logic [OP_WIDTH-1:0] op_in;
  logic [OP_WIDTH-1:0] head;
  logic [OP_WIDTH-1:0] second;
  logic                head_valid;
  logic                second_valid;

  // command decode
  logic [27:0] copy_source;
  logic [24:0] copy_clear;
  logic        copy_far;
  logic [6:0]  history_base;
  logic [7:0]  lane_offsets;
  logic [21:0] read_span;
  logic [2:0]  op_in_kind;
  logic [24:0] op_in_length;
  logic        op_in_four;
  logic        op_in_over_four;
  logic [31:0] op_in_payload;

  assign copy_source = issue_position - {14'd0, cmd_distance};
  assign copy_clear = 25'((issue_position - {14'd0, cmd_distance - PAIR_CLEARANCE}) >> 3);
  assign copy_far = (cmd_distance > HISTORY_REACH);
  assign read_span = 22'((cmd_length - 25'd1 + {22'd0, copy_source[2:0]}) >> 3);
  assign history_base = issue_position[6:0] - cmd_distance[6:0];

  // distances under four repeat within one transfer
  always_comb begin
    case (cmd_distance)
      14'd1: lane_offsets = {2'd0, 2'd0, 2'd0, 2'd0};
      14'd2: lane_offsets = {2'd1, 2'd0, 2'd1, 2'd0};
      14'd3: lane_offsets = {2'd0, 2'd2, 2'd1, 2'd0};
      default: lane_offsets = {2'd3, 2'd2, 2'd1, 2'd0};
    endcase
  end

  always_comb begin
    case (cmd_kind)
      CMD_LITERALS: begin
        op_in_kind = OP_LITERALS;
        op_in_length = {22'd0, cmd_literal_count};
        op_in_payload = cmd_literals;
      end
      CMD_COPY: begin
        op_in_length = cmd_length;
        if (copy_far) begin
          op_in_kind = OP_WINDOW;
          op_in_payload = {29'd0, copy_source[2:0]};
        end else begin
          op_in_kind = OP_HISTORY;
          op_in_payload = {17'd0, lane_offsets, history_base};
        end
      end
      CMD_DICTIONARY: begin
        op_in_kind = OP_DICTIONARY;
        op_in_length = {19'd0, cmd_dictionary_count};
        op_in_payload = '0;
      end
      default: begin
        op_in_kind = OP_END;
        op_in_length = '0;
        op_in_payload = {30'd0, cmd_status};
      end
    endcase
  end

  // the next command position is summed for both lengths, then selected
  logic [5:0]  short_length;
  logic [27:0] position_after_copy;
  logic [27:0] position_after_short;

  assign short_length = (cmd_kind == CMD_LITERALS) ? {3'd0, cmd_literal_count} : cmd_dictionary_count;
  assign position_after_copy = issue_position + {3'd0, cmd_length};
  assign position_after_short = issue_position + {22'd0, short_length};

  assign op_in_four = |op_in_length[24:2];
  assign op_in_over_four = (|op_in_length[24:3]) || (op_in_length[2] && (|op_in_length[1:0]));
  assign op_in = {op_in_kind, op_in_over_four, op_in_four, op_in_length, op_in_payload};

  // command stage
  assign cmd_ready = !reading && !end_wait && (op_count != OP_FULL);
  assign take = cmd_valid && cmd_ready;
  assign op_push = take;

  // the clearance compare is a cycle old, which is safe because the output
  // position only grows and a read or a take is always followed by a gap;
  // the gap is skipped when the take finds the output stage empty, because the
  // output position then equals the copy's own and any window distance clears
  logic idle_take;

  assign idle_take = (op_count == 3'd0) && (residue_count == 2'd0) && !abort;
  assign read_margin = signed'(out_position[27:3] - read_limit);
  // the output stage acknowledges an end before the next object is taken
  logic end_done;

  // context reads: the pair of a far copy's last byte, and the pair before it
  // when that byte starts its pair, ahead of the copy's own reads
  logic        context_pending;
  logic        context_low;
  logic        context_live;
  logic        context_low_bad;
  logic [27:0] context_last;
  logic [24:0] context_pair;
  logic        context_clear;
  logic        context_issue;
  logic        stream_response;
  logic        context_response;
  logic [7:0]  context_low_byte;
  logic signed [24:0] context_margin;

  // a request that clears at once is read in the cycle it arrives
  logic        direct_low;
  logic        direct_issue;
  logic        pending_issue;
  logic [24:0] direct_pair;
  logic signed [24:0] direct_margin;

  assign direct_low = (context_position[2:0] == 3'd0);
  assign direct_pair = direct_low ? (context_position[27:3] - 25'd1) : context_position[27:3];
  assign direct_margin = signed'(out_position[27:3] - context_position[27:3] - 25'(PAIR_CLEARANCE >> 3));
  assign direct_issue = context_request && !read_gap && !abort && !end_wait && (direct_margin >= 0);

  assign context_pair = context_low ? (context_last[27:3] - 25'd1) : context_last[27:3];
  assign context_margin = signed'(out_position[27:3] - context_last[27:3] - 25'(PAIR_CLEARANCE >> 3));
  assign context_clear = (context_margin >= 0);
  assign pending_issue = context_pending && !context_request && !read_gap && !abort && !end_wait && context_clear;
  assign context_issue = direct_issue || pending_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      context_pending <= 1'b0;
      context_live <= 1'b0;
    end else if (context_request) begin
      context_pending <= !direct_issue || direct_low;
      context_live <= 1'b1;
    end else if (abort || end_done) begin
      context_pending <= 1'b0;
      context_live <= 1'b0;
    end else if (context_issue && !context_low) begin
      context_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (context_request) begin
      context_last <= context_position;
      context_low <= direct_low && !direct_issue;
    end else if (context_issue) begin
      context_low <= 1'b0;
    end
  end

  assign read_issue = reading && !read_gap && !abort && read_allowed && !context_issue
                   && (stream_reserved != STREAM_FULL);
  assign win_rd_valid = read_issue || context_issue;
  assign win_rd_addr = direct_issue ? direct_pair[10:0] : (pending_issue ? context_pair[10:0] : read_pair[10:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      end_wait <= 1'b0;
      read_gap <= 1'b0;
      read_allowed <= 1'b0;
      issue_position <= '0;
    end else begin
      read_gap <= read_issue || context_issue || (take && !idle_take);
      read_allowed <= (read_margin >= 0) || (take && idle_take);

      if (take) begin
        case (cmd_kind)
          CMD_END: issue_position <= '0;
          CMD_COPY: issue_position <= position_after_copy;
          default: issue_position <= position_after_short;
        endcase
      end

      if (take && (cmd_kind == CMD_END)) begin
        end_wait <= 1'b1;
      end else if (end_done) begin
        end_wait <= 1'b0;
      end

      if (abort) begin
        reading <= 1'b0;
      end else if (take && (cmd_kind == CMD_COPY) && copy_far) begin
        reading <= 1'b1;
      end else if (read_issue && (reads_left == '0)) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_pair <= copy_source[27:3];
      read_limit <= copy_clear;
      reads_left <= read_span;
    end else if (read_issue) begin
      read_pair <= read_pair + 25'd1;
      read_limit <= read_limit + 25'd1;
      reads_left <= reads_left - 22'd1;
    end
  end

  // operation queue, shifting toward entry 0
  logic [2:0] op_slot;

  assign head = op_entries[0];
  assign second = op_entries[1];
  assign head_valid = (op_count != 3'd0);
  assign second_valid = (op_count > 3'd1);
  assign op_slot = op_pop ? (op_count - 3'd1) : op_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_count <= '0;
    end else begin
      op_count <= op_count + 3'(op_push) - 3'(op_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < OP_DEPTH; index++) begin
      if (op_push && (op_slot == index[2:0])) begin
        op_entries[index] <= op_in;
      end else if (op_pop && (index < OP_DEPTH - 1)) begin
        op_entries[index] <= op_entries[(index + 1) % OP_DEPTH];
      end
    end
  end

  // head operation
  logic [2:0]  head_kind;
  logic        head_over_four;
  logic        head_four;
  logic [24:0] head_length;
  logic [31:0] head_payload;
  logic [2:0]  second_kind;

  assign head_kind = head[61:59];
  assign head_over_four = head[58];
  assign head_four = head[57];
  assign head_length = head[56:32];
  assign head_payload = head[31:0];
  assign second_kind = second[61:59];

  // verilator lint_off UNUSEDSIGNAL
  logic unused_second_bits;
  assign unused_second_bits = ^second[58:0];
  // verilator lint_on UNUSEDSIGNAL

  logic [24:0] length_now;
  logic        four_left;
  logic        final_step;
  logic [2:0]  step;
  logic [2:0]  offset_now;
  logic [3:0]  offset_end;
  logic        spans_two;
  logic        stream_ready;
  logic [6:0]  base_now;
  logic [3:0]  group_now;
  logic        credit_ok;

  assign length_now = started ? remaining : head_length;
  assign four_left = started ? remaining_four : head_four;
  assign final_step = started ? !remaining_over_four : !head_over_four;
  assign step = four_left ? 3'd4 : length_now[2:0];
  assign offset_now = started ? stream_offset : head_payload[2:0];
  assign offset_end = {1'b0, offset_now} + {1'b0, step};
  assign spans_two = (offset_end > 4'd8);
  assign stream_ready = spans_two ? (stream_readable > 3'd1) : (stream_readable != 3'd0);
  assign base_now = started ? history_pointer : head_payload[6:0];
  assign group_now = started ? dictionary_group : 4'd0;
  assign credit_ok = (credits != 5'd0);

  // literals behind the residue
  logic [2:0]  combined_count;
  logic [55:0] combined;

  assign combined_count = {1'b0, residue_count} + head_length[2:0];

  always_comb begin
    case (residue_count)
      2'd0: combined = {24'd0, head_payload};
      2'd1: combined = {16'd0, head_payload, residue[7:0]};
      2'd2: combined = {8'd0, head_payload, residue[15:0]};
      default: combined = {head_payload, residue};
    endcase
  end

  // output plan, from state alone; credits and buffered data only gate it
  logic        plan_emit;
  logic [2:0]  plan_count;
  logic [2:0]  plan_source;
  logic        plan_end;
  logic        plan_pop;
  logic        plan_step;
  logic        plan_release;
  logic [1:0]  plan_residue;
  logic        plan_credit;
  logic        plan_stream;
  logic        plan_quiet;
  logic        plan_word;
  logic [1:0]  plan_pops;

  always_comb begin
    plan_emit = 1'b0;
    plan_count = 3'd0;
    plan_source = SOURCE_RESIDUE;
    plan_end = 1'b0;
    plan_pop = 1'b0;
    plan_step = 1'b0;
    plan_release = 1'b0;
    plan_residue = RESIDUE_KEEP;
    plan_credit = 1'b0;
    plan_stream = 1'b0;
    plan_quiet = 1'b0;
    plan_word = 1'b0;

    if (abort) begin
      // drop everything up to the end, which waits for the reads still out
      plan_residue = RESIDUE_CLEAR;
      if (head_valid) begin
        if (head_kind == OP_END) begin
          plan_emit = 1'b1;
          plan_end = 1'b1;
          plan_pop = 1'b1;
          plan_credit = 1'b1;
          plan_quiet = 1'b1;
        end else begin
          plan_pop = 1'b1;
          plan_release = (head_kind == OP_DICTIONARY);
          plan_word = (head_kind == OP_DICTIONARY);
        end
      end
    end else if (!head_valid) begin
      if (residue_count != 2'd0) begin
        plan_emit = 1'b1;
        plan_count = {1'b0, residue_count};
        plan_credit = 1'b1;
        plan_residue = RESIDUE_CLEAR;
      end
    end else if (head_kind == OP_LITERALS) begin
      plan_source = SOURCE_LITERALS;
      plan_pop = 1'b1;
      if (combined_count[2]) begin
        plan_emit = 1'b1;
        plan_count = 3'd4;
        plan_credit = 1'b1;
        plan_residue = RESIDUE_TAIL;
      end else if (second_valid && ((second_kind == OP_LITERALS) || (second_kind == OP_END))) begin
        plan_residue = RESIDUE_ALL;
      end else begin
        plan_emit = 1'b1;
        plan_count = combined_count;
        plan_credit = 1'b1;
        plan_residue = RESIDUE_CLEAR;
      end
    end else if (head_kind == OP_END) begin
      plan_emit = 1'b1;
      plan_count = {1'b0, residue_count};
      plan_end = 1'b1;
      plan_pop = 1'b1;
      plan_credit = 1'b1;
      plan_quiet = 1'b1;
      plan_residue = RESIDUE_CLEAR;
    end else if (residue_count != 2'd0) begin
      plan_emit = 1'b1;
      plan_count = {1'b0, residue_count};
      plan_credit = 1'b1;
      plan_residue = RESIDUE_CLEAR;
    end else if (head_kind == OP_HISTORY) begin
      plan_emit = 1'b1;
      plan_count = step;
      plan_source = SOURCE_HISTORY;
      plan_step = 1'b1;
      plan_pop = final_step;
      plan_credit = 1'b1;
    end else if (head_kind == OP_WINDOW) begin
      plan_emit = 1'b1;
      plan_count = step;
      plan_source = SOURCE_WINDOW;
      plan_step = 1'b1;
      plan_pop = final_step;
      plan_credit = 1'b1;
      plan_stream = 1'b1;
    end else if (!four_left && (step == 3'd0)) begin
      plan_pop = 1'b1;
      plan_release = 1'b1;
      plan_word = 1'b1;
    end else begin
      plan_emit = 1'b1;
      plan_count = step;
      plan_source = SOURCE_DICTIONARY;
      plan_step = 1'b1;
      plan_pop = final_step;
      plan_release = final_step;
      plan_credit = 1'b1;
      plan_word = 1'b1;
    end
  end

  always_comb begin
    if (final_step) begin
      plan_pops = spans_two ? 2'd2 : 2'd1;
    end else begin
      plan_pops = {1'b0, offset_end[3]};
    end
  end

  logic        go;
  logic        emit;
  logic [2:0]  emit_count;
  logic        op_step;
  logic [1:0]  residue_action;
  logic        release_buffer;

  assign go = (credit_ok || !plan_credit) && (stream_ready || !plan_stream) && ((reads_in_flight == 3'd0) || !plan_quiet)
           && (dbuf_ready || !plan_word);
  assign emit = plan_emit && go;
  assign emit_count = plan_count;
  assign op_pop = plan_pop && go;
  assign op_step = plan_step && go;
  assign end_done = plan_end && go;
  assign release_buffer = plan_release && go;
  assign residue_action = go ? plan_residue : RESIDUE_KEEP;
  assign stream_pops = (plan_stream && go) ? plan_pops : 2'd0;

  // output bytes
  logic [31:0] history_bytes;
  logic [31:0] window_bytes;
  logic [31:0] dictionary_bytes;
  logic [31:0] emit_bytes;
  logic [31:0] emit_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_window_lane
    logic [3:0] byte_select;
    assign byte_select = {1'b0, offset_now} + 4'(lane);
    assign window_bytes[8*lane +: 8] = stream_pair[{byte_select, 3'b000} +: 8];
  end

  assign dbuf_index = group_now[3:1];
  assign dictionary_bytes = group_now[0] ? dbuf_data[63:32] : dbuf_data[31:0];

  always_comb begin
    case (plan_source)
      SOURCE_LITERALS: emit_bytes = combined[31:0];
      SOURCE_HISTORY: emit_bytes = history_bytes;
      SOURCE_WINDOW: emit_bytes = window_bytes;
      SOURCE_DICTIONARY: emit_bytes = dictionary_bytes;
      default: emit_bytes = {8'd0, residue};
    endcase
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_mask
    assign emit_data[8*lane +: 8] = (emit_count > 3'(lane)) ? emit_bytes[8*lane +: 8] : 8'd0;
  end

  assign out_valid = emit;
  assign out_count = emit_count;
  assign out_data = emit_data;
  assign out_end = plan_end;
  assign out_status = abort ? STATUS_ECC_ERROR : head_payload[1:0];
  assign dbuf_release = release_buffer;

  // output stage state
  always_ff @(posedge clk) begin
    if (rst) begin
      abort <= 1'b0;
      started <= 1'b0;
      residue_count <= '0;
      out_position <= '0;
      credits <= CREDIT_LIMIT;
      reads_in_flight <= '0;
      stream_reserved <= '0;
      last_bytes <= '0;
    end else begin
      credits <= credits - 5'(emit) + 5'(out_credit);
      reads_in_flight <= reads_in_flight + 3'(win_rd_valid) - 3'(win_rsp_valid);

      if (end_done) begin
        stream_reserved <= '0;
      end else begin
        stream_reserved <= stream_reserved + (STREAM_ADDRESS_BITS+1)'(read_issue)
                         - (STREAM_ADDRESS_BITS+1)'(stream_pops);
      end

      if (end_done) begin
        abort <= 1'b0;
      end else if (win_rsp_valid && win_rsp_err && !abort) begin
        abort <= 1'b1;
      end

      if (op_pop) begin
        started <= 1'b0;
      end else if (op_step) begin
        started <= 1'b1;
      end

      case (residue_action)
        RESIDUE_CLEAR: residue_count <= 2'd0;
        RESIDUE_ALL: residue_count <= combined_count[1:0];
        RESIDUE_TAIL: residue_count <= combined_count[1:0];
        default: residue_count <= residue_count;
      endcase

      if (end_done) begin
        out_position <= '0;
        last_bytes <= '0;
      end else if (emit) begin
        out_position <= out_position + {25'd0, emit_count};
        case (emit_count)
          3'd1: last_bytes <= {last_bytes[7:0], emit_data[7:0]};
          3'd2: last_bytes <= {emit_data[7:0], emit_data[15:8]};
          3'd3: last_bytes <= {emit_data[15:8], emit_data[23:16]};
          3'd4: last_bytes <= {emit_data[23:16], emit_data[31:24]};
          default: last_bytes <= last_bytes;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (residue_action == RESIDUE_ALL) begin
      residue <= combined[23:0];
    end else if (residue_action == RESIDUE_TAIL) begin
      residue <= combined[55:32];
    end

    // a step that does not finish the operation always takes four bytes
    if (op_step) begin
      remaining <= length_now - 25'd4;
      remaining_four <= |length_now[24:3];
      remaining_over_four <= (|length_now[24:4]) || (length_now[3] && (|length_now[2:0]));
      stream_offset <= offset_end[2:0];
      dictionary_group <= group_now + 4'd1;
      history_pointer <= base_now + 7'd4;
    end
  end

  // reads return in order, each marked as a copy or a context read
  logic [3:0] tag_context;
  logic [3:0] tag_low;
  logic [3:0] tag_current;
  logic [2:0] tag_slot;

  assign stream_response = win_rsp_valid && !tag_context[0];
  assign context_response = win_rsp_valid && tag_context[0] && tag_current[0] && context_live;
  assign tag_slot = win_rsp_valid ? (reads_in_flight - 3'd1) : reads_in_flight;

  // a newer request makes every context read in flight stale
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (win_rd_valid && (tag_slot == index[2:0])) begin
        tag_context[index] <= context_issue;
        tag_low[index] <= direct_issue ? direct_low : context_low;
        tag_current[index] <= direct_issue || !context_request;
      end else if (win_rsp_valid && (index < 3)) begin
        tag_context[index] <= tag_context[index + 1];
        tag_low[index] <= tag_low[index + 1];
        tag_current[index] <= tag_current[index + 1] && !context_request;
      end else begin
        tag_current[index] <= tag_current[index] && !context_request;
      end
    end
  end

  // the byte before a pair-aligned last byte is byte 7 of the pair below
  logic [7:0] context_byte_last;
  logic [7:0] context_byte_before;

  always_comb begin
    context_byte_last = 8'd0;
    context_byte_before = context_low_byte;
    for (int lane = 0; lane < 8; lane++) begin
      if (context_last[2:0] == 3'(lane)) begin
        context_byte_last = win_rsp_data[8*lane +: 8];
      end
      if ((lane > 0) && (context_last[2:0] == 3'(lane))) begin
        context_byte_before = win_rsp_data[8*lane - 8 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (context_request) begin
      context_low_bad <= 1'b0;
    end else if (context_response && tag_low[0]) begin
      context_low_bad <= win_rsp_err;
      context_low_byte <= win_rsp_data[63:56];
    end
  end

  // a flagged pair ends the object like any window read, and its bytes are not used
  assign context_valid = context_response && !tag_low[0] && !win_rsp_err && !context_low_bad;
  assign context_bytes = {context_byte_before, context_byte_last};
  assign object_end = end_done;

  assign drained = !cmd_valid && !reading && (op_count == 3'd0) && (residue_count == 2'd0);
  assign ecc_abort = abort;

  // history and window stream
  lane_copy_history u_history (
    .clk          (clk),
    .write_index  (out_position[6:0]),
    .write_data   (emit_bytes),
    .read_base    (base_now),
    .read_offsets (head_payload[14:7]),
    .read_data    (history_bytes)
  );

  lane_copy_window_buffer #(
    .ADDRESS_BITS (STREAM_ADDRESS_BITS)
  ) u_window_buffer (
    .clk         (clk),
    .rst         (rst),
    .clear       (end_done),
    .write_valid (stream_response),
    .write_clean (!win_rsp_err),
    .write_data  (win_rsp_data),
    .pop_count   (stream_pops),
    .readable    (stream_readable),
    .front_pair  (stream_pair)
  );

  // window read checks
  logic signed [27:0] read_headroom;
  logic [5:0]  issue_trail;
  logic [7:0]  reads_due;
  logic [7:0]  reads_back;
  logic [7:0]  reads_late;

  assign read_headroom = signed'(out_position - {read_pair, 3'b111} - 28'd65);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_trail <= '0;
      reads_due <= '0;
      reads_back <= '0;
    end else begin
      issue_trail <= {issue_trail[4:0], win_rd_valid};
      reads_due <= reads_due + 8'(issue_trail[5]);
      reads_back <= reads_back + 8'(win_rsp_valid);
    end
  end

  // a read decided in cycle n must be back by cycle n + 6
  assign reads_late = (reads_due + 8'(issue_trail[5])) - (reads_back + 8'(win_rsp_valid));

  window_read_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    reads_late[7] || (reads_late == 8'd0));

  window_read_clearance: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_issue |-> (read_headroom >= 0));

  logic signed [27:0] context_headroom;

  assign context_headroom = signed'(out_position - {(direct_issue ? direct_pair : context_pair), 3'b111} - 28'd65);

  context_read_clearance: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    context_issue |-> (context_headroom >= 0));

  context_read_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    win_rd_valid |=> !win_rd_valid);

  window_response_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    win_rsp_valid |-> (reads_in_flight != 3'd0));

  credit_spent_only_in_hand: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    emit |-> credit_ok);

  credit_count_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    credits <= CREDIT_LIMIT);

endmodule
