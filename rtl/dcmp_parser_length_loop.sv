module dcmp_parser_length_loop #(
  parameter int CODE_LENGTHS_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [63:0]  bits,
  input  logic [6:0]   have,

  input  logic         clc_start,
  input  logic [1:0]   hskip,
  input  logic         loop_start,
  input  logic         replay,
  input  logic         row_full,
  input  logic [9:0]   alphabet,
  input  logic         abort,

  output logic         take_valid,
  output logic [5:0]   take,
  output logic         speculate,
  output logic         checkpoint,
  output logic         advance,
  output logic         restore,
  output logic [5:0]   restore_take,

  output logic         clc_ready,
  output logic         loop_done,
  output logic         error,
  output logic         need_bits,

  output logic [9:0]   counts [1:15],
  output logic [6:0]   rows,
  output logic         row_push,
  output logic [31:0]  push_row
);

  localparam int LANES = CODE_LENGTHS_PER_CYCLE;
  localparam int OFFSETS = 5 * (LANES - 1) + 1;
  localparam int INDEX_BITS = (LANES == 1) ? 1 : ((LANES == 2) ? 3 : 4);
  localparam int SLOTS = 1 << INDEX_BITS;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_CLC,
    PHASE_TABLE,
    PHASE_READY,
    PHASE_LOOP,
    PHASE_RESTORE,
    PHASE_DRAIN,
    PHASE_DONE,
    PHASE_ERROR
  } phase_t;

  phase_t phase;

  // code length code lengths, in the order of the stream
  logic [2:0]   clc_length [18];
  logic [4:0]   clc_index;
  logic signed [6:0] clc_space;
  logic [4:0]   clc_nonzero;
  logic [4:0]   clc_last_symbol;

  function automatic logic [4:0] clc_order(input logic [4:0] index);
    case (index)
      5'd0: clc_order = 5'd1;
      5'd1: clc_order = 5'd2;
      5'd2: clc_order = 5'd3;
      5'd3: clc_order = 5'd4;
      5'd4: clc_order = 5'd0;
      5'd5: clc_order = 5'd5;
      5'd6: clc_order = 5'd17;
      5'd7: clc_order = 5'd6;
      5'd8: clc_order = 5'd16;
      5'd9: clc_order = 5'd7;
      5'd10: clc_order = 5'd8;
      5'd11: clc_order = 5'd9;
      5'd12: clc_order = 5'd10;
      5'd13: clc_order = 5'd11;
      5'd14: clc_order = 5'd12;
      5'd15: clc_order = 5'd13;
      5'd16: clc_order = 5'd14;
      default: clc_order = 5'd15;
    endcase
  endfunction

  // lookup table of the code length code, indexed by the next 5 bits
  logic [4:0]   table_symbol [32];
  logic [2:0]   table_length [32];
  logic [2:0]   build_length;
  logic [4:0]   build_code;
  logic [4:0]   build_from;
  logic         fill_valid;
  logic [4:0]   fill_symbol;
  logic [2:0]   fill_length;
  logic [4:0]   fill_reversed;

  // code length code lengths
  logic [2:0]   clc_value;
  logic [2:0]   clc_used;
  logic signed [6:0] clc_space_next;
  logic         clc_step;
  logic         clc_finish;

  always_comb begin
    clc_value = 3'd5;
    clc_used = 3'd4;
    if (bits[1:0] == 2'b00) begin
      clc_value = 3'd0;
      clc_used = 3'd2;
    end else if (bits[1:0] == 2'b10) begin
      clc_value = 3'd3;
      clc_used = 3'd2;
    end else if (bits[1:0] == 2'b01) begin
      clc_value = 3'd4;
      clc_used = 3'd2;
    end else if (bits[2:0] == 3'b011) begin
      clc_value = 3'd2;
      clc_used = 3'd3;
    end else if (bits[3:0] == 4'b0111) begin
      clc_value = 3'd1;
      clc_used = 3'd4;
    end
  end

  assign clc_step = (phase == PHASE_CLC) & ({4'd0, clc_used} <= have);
  assign clc_space_next = (clc_value == 3'd0) ? clc_space : clc_space - (7'sd32 >>> clc_value);
  assign clc_finish = (clc_space_next <= 7'sd0) | (clc_index == 5'd17);

  // next symbol of the current length while building the table
  logic         build_found;
  logic [4:0]   build_symbol;

  always_comb begin
    build_found = 1'b0;
    build_symbol = 5'd0;
    for (int s = 17; s >= 0; s--) begin
      if ((clc_length[s] == build_length) && (5'(s) >= build_from)) begin
        build_found = 1'b1;
        build_symbol = 5'(s);
      end
    end
  end

  logic [4:0] build_reversed;

  always_comb begin
    case (build_length)
      3'd1: build_reversed = {4'd0, build_code[0]};
      3'd2: build_reversed = {3'd0, build_code[0], build_code[1]};
      3'd3: build_reversed = {2'd0, build_code[0], build_code[1], build_code[2]};
      3'd4: build_reversed = {1'd0, build_code[0], build_code[1], build_code[2], build_code[3]};
      default: build_reversed = {build_code[0], build_code[1], build_code[2], build_code[3], build_code[4]};
    endcase
  end

  // one cycle after a symbol is found, its entries are filled
  always_ff @(posedge clk) begin
    if (phase != PHASE_TABLE) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= build_found & (clc_nonzero != 5'd1) & (build_length != 3'd6);
      fill_symbol <= build_symbol;
      fill_length <= build_length;
      fill_reversed <= build_reversed;
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == PHASE_TABLE) && (clc_nonzero == 5'd1)) begin
      for (int x = 0; x < 32; x++) begin
        table_symbol[x] <= clc_last_symbol;
        table_length[x] <= 3'd0;
      end
    end else if (fill_valid) begin
      for (int x = 0; x < 32; x++) begin
        if ((5'(x) & ((5'd1 << fill_length) - 5'd1)) == fill_reversed) begin
          table_symbol[x] <= fill_symbol;
          table_length[x] <= fill_length;
        end
      end
    end
  end

  // stage A: take up to LANES code lengths from the window
  logic [4:0]   lane_symbol [LANES];
  logic [2:0]   lane_extra [LANES];
  logic [5:0]   lane_end [LANES];
  logic         lane_take [LANES];
  logic         plenty;
  logic         fits_known;
  logic         fired;

  assign plenty = have >= 7'(8 * LANES);
  logic [2:0]   offset_length [SLOTS];
  logic [2:0]   group_count;
  logic [5:0]   group_take;

  // every candidate start decoded at once, then chained by the lengths
  logic [4:0]   offset_symbol [SLOTS];
  logic [1:0]   offset_extra [SLOTS];
  logic         offset_literal [SLOTS];
  logic [5:0]   offset_end [SLOTS];
  logic [5:0]   offset_next [SLOTS];
  logic         offset_fits [SLOTS];

  always_comb begin
    for (int o = 0; o < SLOTS; o++) begin
      offset_length[o] = (o < OFFSETS) ? table_length[bits[o +: 5]] : 3'd0;
      offset_symbol[o] = (o < OFFSETS) ? table_symbol[bits[o +: 5]] : 5'd0;
      // repeat codes 16 and 17 are followed by 2 and 3 extra bits
      offset_extra[o] = {offset_symbol[o][4], offset_symbol[o][4] & offset_symbol[o][0]};
      offset_literal[o] = ~offset_extra[o][1];
      offset_end[o] = 6'(o) + {3'd0, offset_length[o]} + {4'd0, offset_extra[o]};
      offset_next[o] = 6'(o) + {3'd0, offset_length[o]};
      offset_fits[o] = {1'b0, offset_end[o]} <= have;
    end
  end

  always_comb begin
    logic [5:0] start;
    logic       open;
    logic [5:0] field;
    start = 6'd0;
    open = 1'b1;
    group_count = 3'd0;
    group_take = 6'd0;
    for (int i = 0; i < LANES; i++) begin
      lane_symbol[i] = table_symbol[bits[start +: 5]];
      lane_end[i] = offset_end[start[INDEX_BITS-1:0]];
      field = offset_next[start[INDEX_BITS-1:0]];
      lane_extra[i] = bits[{1'b0, field[4:0]} +: 3];
      // with a full window no fit check stands in the way of the take
      if (plenty) begin
        lane_take[i] = open;
      end else begin
        lane_take[i] = (i == 0) & fits_known & ~fired;
      end
      if (lane_take[i]) begin
        group_count = 3'(i + 1);
        group_take = lane_end[i];
      end
      open = lane_take[i] & offset_literal[start[INDEX_BITS-1:0]];
      start = field;
    end
  end

  // group register between stage A and stage B
  logic         group_valid;
  logic [2:0]   group_size;
  logic [4:0]   group_symbol [LANES];
  logic [2:0]   group_extra [LANES];
  logic [5:0]   group_end [LANES];

  // stage B state
  logic [9:0]   position;
  logic signed [25:0] space;
  logic [3:0]   previous;
  logic [1:0]   repeat_kind;
  logic [12:0]  repeat_count;
  logic         stop_pending;
  logic         error_pending;
  logic [5:0]   stop_end;

  // assembler of 8-entry rows
  logic [3:0]   row_entry [8];
  logic [3:0]   row_fill;
  logic [3:0]   run_value;
  logic [12:0]  run_left;
  logic         assembler_busy;

  // stage C holds what stage B produced, for the assembler and the counts
  logic         staged_valid;
  logic [3:0]   staged_single [LANES];
  logic [2:0]   staged_singles;
  logic [3:0]   staged_run_value;
  logic [12:0]  staged_run_count;
  logic         staged_spill;
  logic         staged_live;

  assign assembler_busy = (run_left != 13'd0) | (staged_valid & staged_spill);

  // A group that breaks the code is staged on the edge where error_pending rises, and the flag
  // drops it there, so a run past the alphabet never reaches the rows or the counts.
  assign staged_live = staged_valid & ~error_pending;

  logic fire;
  logic accept;
  logic slot_free;
  logic replaying;
  logic row_wait;

  // The second pass over a code hands its rows to the builder, and a full row queue holds
  // stages B and C and the assembler where they are.
  assign row_wait = replaying & row_full;
  assign accept = (phase == PHASE_LOOP) & group_valid & ~assembler_busy & ~stop_pending & ~error_pending & ~row_wait;
  assign slot_free = ~group_valid | accept;
  assign fire = (phase == PHASE_LOOP) & ~stop_pending & ~error_pending & lane_take[0] & slot_free;

  // A nearly empty window takes one length every other cycle, checked a cycle ahead. The second
  // pass starts in the cycle that the window skips to its first length, so the check made in
  // that cycle is stale and is skipped the same way.
  always_ff @(posedge clk) begin
    if (rst) begin
      fired <= 1'b0;
    end else begin
      fired <= fire | (loop_start & replay);
    end
  end

  always_ff @(posedge clk) begin
    fits_known <= offset_fits[0];
  end

  // stage B: one group of code lengths
  logic [9:0]   b_position;
  logic signed [25:0] b_space;
  logic [3:0]   b_previous;
  logic [1:0]   b_repeat_kind;
  logic [12:0]  b_repeat_count;
  logic         b_stop;
  logic [5:0]   b_stop_end;
  logic         b_error;
  logic [3:0]   b_single [LANES];
  logic [2:0]   b_singles;
  logic [3:0]   b_run_value;
  logic [12:0]  b_run_count;

  always_comb begin
    logic        alive;
    logic        is_repeat;
    logic [1:0]  kind;
    logic [3:0]  value;
    logic [12:0] fresh;
    logic [12:0] delta;
    logic [12:0] reach;
    logic signed [25:0] contribution;
    is_repeat = 1'b0;
    kind = 2'd0;
    value = 4'd0;
    fresh = 13'd0;
    delta = 13'd0;
    reach = 13'd0;
    contribution = 26'sd0;
    b_position = position;
    b_space = space;
    b_previous = previous;
    b_repeat_kind = repeat_kind;
    b_repeat_count = repeat_count;
    b_stop = 1'b0;
    b_stop_end = 6'd0;
    b_error = 1'b0;
    b_singles = 3'd0;
    b_run_value = 4'd0;
    b_run_count = 13'd0;
    for (int i = 0; i < LANES; i++) begin
      b_single[i] = 4'd0;
    end
    alive = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      if (alive && (3'(i) < group_size)) begin
        if (b_position == alphabet) begin
          b_error = 1'b1;
        end
        is_repeat = group_symbol[i] >= 5'd16;
        if (!is_repeat) begin
          value = group_symbol[i][3:0];
          for (int j = 0; j < LANES; j++) begin
            if (3'(j) == b_singles) begin
              b_single[j] = value;
            end
          end
          b_singles = b_singles + 3'd1;
          b_position = b_position + 10'd1;
          b_repeat_kind = 2'd0;
          if (value != 4'd0) begin
            b_space = b_space - (26'sd32768 >>> value);
            b_previous = value;
          end
        end else begin
          kind = (group_symbol[i] == 5'd16) ? 2'd1 : 2'd2;
          value = (kind == 2'd1) ? b_previous : 4'd0;
          if (b_repeat_kind == kind) begin
            if (kind == 2'd1) begin
              fresh = ((b_repeat_count - 13'd2) << 2) + 13'd3 + {11'd0, group_extra[i][1:0]};
            end else begin
              fresh = ((b_repeat_count - 13'd2) << 3) + 13'd3 + {10'd0, group_extra[i]};
            end
            delta = fresh - b_repeat_count;
          end else if (kind == 2'd1) begin
            fresh = 13'd3 + {11'd0, group_extra[i][1:0]};
            delta = fresh;
          end else begin
            fresh = 13'd3 + {10'd0, group_extra[i]};
            delta = fresh;
          end
          reach = {3'd0, b_position} + delta;
          if (reach > {3'd0, alphabet}) begin
            b_error = 1'b1;
          end
          b_run_value = value;
          b_run_count = delta;
          b_position = reach[9:0];
          b_repeat_kind = kind;
          b_repeat_count = fresh;
          if (value != 4'd0) begin
            contribution = {13'd0, delta} << (4'd15 - value);
            b_space = b_space - contribution;
          end
        end
        if (b_space <= 26'sd0) begin
          alive = 1'b0;
          b_stop = 1'b1;
          b_stop_end = group_end[i];
          if (b_space != 26'sd0) begin
            b_error = 1'b1;
          end
        end
      end
    end
    if (!b_stop && (b_position == alphabet)) begin
      b_error = 1'b1;
    end
  end

  // assembler input: the singles of a group, then its run
  logic [3:0]   new_entry [8];
  logic [3:0]   new_count;
  logic [12:0]  new_run_left;
  logic [3:0]   new_run_value;
  logic [3:0]   room;
  logic [12:0]  run_now;

  always_comb begin
    logic [12:0] run_total;
    logic [3:0]  run_value_now;
    for (int j = 0; j < 8; j++) begin
      new_entry[j] = 4'd0;
    end
    new_count = 4'd0;
    run_total = run_left;
    run_value_now = run_value;
    if (staged_live) begin
      for (int j = 0; j < LANES; j++) begin
        if (3'(j) < staged_singles) begin
          new_entry[j] = staged_single[j];
        end
      end
      new_count = {1'b0, staged_singles};
      run_total = staged_run_count;
      run_value_now = staged_run_value;
    end
    room = 4'd8 - new_count;
    run_now = (run_total > {9'd0, room}) ? {9'd0, room} : run_total;
    for (int j = 0; j < 8; j++) begin
      if ((4'(j) >= new_count) && (13'(j) < {9'd0, new_count} + run_now)) begin
        new_entry[j] = run_value_now;
      end
    end
    new_count = new_count + run_now[3:0];
    new_run_left = run_total - run_now;
    new_run_value = run_value_now;
  end

  logic [3:0] joined [16];
  logic [4:0] joined_count;
  logic       flush;
  logic       push_valid;

  assign flush = (phase == PHASE_DRAIN) & ~assembler_busy & ~staged_valid & (row_fill != 4'd0) & ~row_wait;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      joined[j] = 4'd0;
      // row_fill never passes 8, and the bound keeps the read inside the row in every state
      if ((j < 8) && (4'(j) < row_fill)) begin
        joined[j] = row_entry[j % 8];
      end else begin
        for (int k = 0; k < 8; k++) begin
          if ((j - k == int'(row_fill)) && (4'(k) < new_count)) begin
            joined[j] = new_entry[k];
          end
        end
      end
    end
    joined_count = {1'b0, row_fill} + {1'b0, new_count};
    if (flush) begin
      joined_count = 5'd8;
    end
  end

  assign push_valid = (joined_count >= 5'd8) & ~row_wait;
  assign row_push = push_valid & replaying;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      push_row[4 * j +: 4] = joined[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | loop_start | abort) begin
      row_fill <= 4'd0;
      run_left <= 13'd0;
      for (int j = 0; j < 8; j++) begin
        row_entry[j] <= 4'd0;
      end
    end else if (!row_wait) begin
      run_left <= new_run_left;
      run_value <= new_run_value;
      if (push_valid) begin
        row_fill <= joined_count[3:0] - 4'd8;
        for (int j = 0; j < 8; j++) begin
          row_entry[j] <= joined[j + 8];
        end
      end else begin
        row_fill <= joined_count[3:0];
        for (int j = 0; j < 8; j++) begin
          row_entry[j] <= joined[j];
        end
      end
    end
  end

  // rows of the first pass, which the builder may take only after the second pass has begun
  always_ff @(posedge clk) begin
    if (rst | (loop_start & ~replay)) begin
      rows <= 7'd0;
    end else if (push_valid & ~replaying) begin
      rows <= rows + 7'd1;
    end
  end

  // phases
  always_ff @(posedge clk) begin
    if (rst | abort) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (clc_start) begin
            phase <= PHASE_CLC;
          end
        end
        PHASE_CLC: begin
          if (clc_step && clc_finish) begin
            if ((clc_nonzero + ((clc_value != 3'd0) ? 5'd1 : 5'd0) != 5'd1) && (clc_space_next != 7'sd0)) begin
              phase <= PHASE_ERROR;
            end else begin
              phase <= PHASE_TABLE;
            end
          end
        end
        PHASE_TABLE: begin
          if ((clc_nonzero == 5'd1) || ((build_length == 3'd6) && !fill_valid)) begin
            phase <= PHASE_READY;
          end
        end
        PHASE_READY: begin
          if (loop_start) begin
            phase <= PHASE_LOOP;
          end
        end
        PHASE_LOOP: begin
          if (error_pending) begin
            phase <= PHASE_ERROR;
          end else if (stop_pending) begin
            phase <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          if (!assembler_busy && !staged_valid && (row_fill == 4'd0)) begin
            phase <= PHASE_DONE;
          end
        end
        PHASE_DONE: begin
          if (clc_start) begin
            phase <= PHASE_CLC;
          end else if (loop_start) begin
            phase <= PHASE_LOOP;
          end
        end
        default: begin
          phase <= phase;
        end
      endcase
    end
  end

  // code length code reading and table build
  always_ff @(posedge clk) begin
    if (clc_start) begin
      clc_index <= {3'd0, hskip};
      clc_space <= 7'sd32;
      clc_nonzero <= 5'd0;
      for (int s = 0; s < 18; s++) begin
        clc_length[s] <= 3'd0;
      end
    end else if (clc_step) begin
      clc_length[clc_order(clc_index)] <= clc_value;
      clc_index <= clc_index + 5'd1;
      clc_space <= clc_space_next;
      if (clc_value != 3'd0) begin
        clc_nonzero <= clc_nonzero + 5'd1;
        clc_last_symbol <= clc_order(clc_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_CLC) begin
      build_length <= 3'd1;
      build_code <= 5'd0;
      build_from <= 5'd0;
    end else if (phase == PHASE_TABLE) begin
      if (clc_nonzero == 5'd1) begin
        build_length <= 3'd6;
      end else if (build_found) begin
        build_code <= build_code + 5'd1;
        build_from <= build_symbol + 5'd1;
      end else begin
        build_length <= build_length + 3'd1;
        build_code <= build_code << 1;
        build_from <= 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | abort | loop_start | error_pending) begin
      staged_valid <= 1'b0;
    end else if (!row_wait) begin
      staged_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      staged_single <= b_single;
      staged_singles <= b_singles;
      staged_run_value <= b_run_value;
      staged_run_count <= b_run_count;
      staged_spill <= ({10'd0, b_singles} + b_run_count) > 13'd8;
    end
  end

  // pass of the current run
  always_ff @(posedge clk) begin
    if (rst | abort) begin
      replaying <= 1'b0;
    end else if (loop_start) begin
      replaying <= replay;
    end
  end

  // counts per length, one stage after stage B, from the first pass only
  always_ff @(posedge clk) begin
    if (loop_start && !replay) begin
      for (int l = 1; l < 16; l++) begin
        counts[l] <= 10'd0;
      end
    end else if (staged_live && !replaying) begin
      for (int l = 1; l < 16; l++) begin
        logic [9:0] added;
        added = 10'd0;
        for (int j = 0; j < LANES; j++) begin
          if ((3'(j) < staged_singles) && (staged_single[j] == 4'(l))) begin
            added = added + 10'd1;
          end
        end
        if (staged_run_value == 4'(l)) begin
          added = added + staged_run_count[9:0];
        end
        counts[l] <= counts[l] + added;
      end
    end
  end

  // stage A to stage B
  always_ff @(posedge clk) begin
    if (rst | abort | (phase != PHASE_LOOP)) begin
      group_valid <= 1'b0;
    end else if (fire) begin
      group_valid <= 1'b1;
    end else if (accept) begin
      group_valid <= 1'b0;
    end
  end

  // the group slot loads whenever it is free, and fire marks it valid
  always_ff @(posedge clk) begin
    if (slot_free) begin
      group_size <= group_count;
      for (int i = 0; i < LANES; i++) begin
        group_symbol[i] <= lane_symbol[i];
        group_extra[i] <= lane_extra[i];
        group_end[i] <= lane_end[i];
      end
    end
  end

  // stage B registers
  always_ff @(posedge clk) begin
    if (loop_start) begin
      position <= 10'd0;
      space <= 26'sd32768;
      previous <= 4'd8;
      repeat_kind <= 2'd0;
      repeat_count <= 13'd0;
      stop_pending <= 1'b0;
      error_pending <= 1'b0;
    end else if (accept) begin
      position <= b_position;
      space <= b_space;
      previous <= b_previous;
      repeat_kind <= b_repeat_kind;
      repeat_count <= b_repeat_count;
      stop_pending <= b_stop & ~b_error;
      error_pending <= b_error;
      stop_end <= b_stop_end;
    end else if (phase != PHASE_LOOP) begin
      stop_pending <= 1'b0;
      error_pending <= 1'b0;
    end
  end

  assign take_valid = clc_step | fire;
  assign take = fire ? group_take : {3'd0, clc_used};
  assign speculate = phase == PHASE_LOOP;
  assign checkpoint = slot_free;
  assign advance = accept;
  // Stage A runs a group ahead of stage B, so it has already taken bits past the last length
  // when the code completes. The window is set back from the checkpoint of the last group.
  assign restore = (phase == PHASE_LOOP) & stop_pending;
  assign restore_take = stop_end;

  // a group holds at most one repeat code, as its last length
  repeat_last: assert property (@(posedge clk) disable iff (rst) (group_valid && (group_size > 3'd1)) |-> (group_symbol[0] < 5'd16));
  rows_fit: assert property (@(posedge clk) disable iff (rst) (push_valid && !replaying) |-> (rows < 7'd88));
  position_inside: assert property (@(posedge clk) disable iff (rst) ((phase == PHASE_LOOP) && !error_pending) |-> (position <= alphabet));

  assign clc_ready = phase == PHASE_READY;
  assign loop_done = phase == PHASE_DONE;
  assign error = phase == PHASE_ERROR;
  assign need_bits = ((phase == PHASE_CLC) & ~clc_step) | ((phase == PHASE_LOOP) & ~offset_fits[0] & ~group_valid & ~stop_pending & ~error_pending);

endmodule
