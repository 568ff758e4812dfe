module dcmp_parser_code_builder
  import dcmp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         abort,

  // a code from the length loop or a simple code
  input  logic         start_complex,
  input  logic         start_simple,
  input  logic [9:0]   counts [1:15],
  input  logic [6:0]   rows,
  input  logic [2:0]   simple_count,
  input  logic         simple_tree,
  input  logic [9:0]   simple_symbol [4],
  input  logic         write_table,
  input  logic         write_registers,
  input  logic         capture,
  input  logic [2:0]   table_select,
  input  logic [1:0]   slot,
  input  logic [2:0]   code_number,
  input  logic         pool_reset,

  // code length rows of the second pass
  input  logic         row_valid,
  input  logic [31:0]  tap_row,
  output logic         row_pop,

  // entry and register writes
  output logic         write_valid,
  output logic [2:0]   write_select,
  output logic [9:0]   write_address,
  output logic [15:0]  write_data,
  input  logic         write_grant,

  output logic         busy,
  output logic         counting,
  output logic         settled,
  output logic         fallback,

  // lookup of the captured code
  input  logic [14:0]  decode_bits,
  output logic [3:0]   decode_length,
  output logic [4:0]   decode_index,
  input  logic [4:0]   lookup_index,
  output logic [4:0]   lookup_symbol
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SETUP,
    PHASE_COUNTS,
    PHASE_POINTERS,
    PHASE_SYMBOLS,
    PHASE_FINISH
  } phase_t;

  phase_t phase;

  logic         mode_table;
  logic         mode_registers;
  logic         mode_capture;
  logic         mode_simple;
  logic [2:0]   table_id;
  logic [1:0]   slot_id;
  logic [2:0]   number;

  logic [2:0]   simple_shape;
  logic [15:0]  counter [16];
  logic [5:0]   index_base [1:15];
  logic [4:0]   sorted [32];
  logic [7:0]   group_end [7:15];
  logic [8:0]   pool_base [8:15];
  logic [9:0]   pool_used;

  // setup runs over the lengths 1 to 15
  logic [3:0]   setup_length;
  logic [15:0]  setup_first;
  logic [9:0]   setup_offset;
  logic [15:0]  setup_space;
  logic [15:0]  setup_pool;
  logic [7:0]   setup_group;
  logic [6:0]   row_count;

  logic [15:0]  next_space;
  logic [7:0]   next_group;
  logic [15:0]  next_pool;

  // codes per length: a complex code's come straight from the length loop, which keeps them
  // until the next code's first pass, and a simple code's follow from its shape
  function automatic logic [9:0] count_of(input logic [3:0] length, input logic simple,
                                          input logic [2:0] shape, input logic [9:0] loop_counts [1:15]);
    count_of = 10'd0;
    if (!simple) begin
      if (length != 4'd0) begin
        count_of = loop_counts[length];
      end
    end else begin
      case ({shape, length})
        {3'd2, 4'd1}: count_of = 10'd2;
        {3'd3, 4'd1}: count_of = 10'd1;
        {3'd3, 4'd2}: count_of = 10'd2;
        {3'd4, 4'd2}: count_of = 10'd4;
        {3'd5, 4'd1}: count_of = 10'd1;
        {3'd5, 4'd2}: count_of = 10'd1;
        {3'd5, 4'd3}: count_of = 10'd2;
        default: count_of = 10'd0;
      endcase
    end
  endfunction

  logic [9:0] setup_count;
  logic [9:0] count_count;
  logic [3:0] count_length;

  assign setup_count = count_of(setup_length, mode_simple, simple_shape, counts);
  assign count_count = count_of(count_length, mode_simple, simple_shape, counts);

  assign next_space = setup_space + ({6'd0, setup_count} << (4'd15 - setup_length));
  assign next_group = next_space[15:8];
  assign next_pool = (setup_length >= 4'd8) ? setup_pool + ({8'd0, next_group - setup_group} << (setup_length - 4'd7)) : setup_pool;

  // scan of the rows, or of the simple list, into a one-symbol buffer
  logic [6:0]   row_index;
  logic [7:0]   row_done;
  logic [3:0]   simple_length [4];
  logic [9:0]   simple_value [4];
  logic [3:0]   simple_left;

  logic         buffer_valid;
  logic [9:0]   buffer_symbol;
  logic [3:0]   buffer_length;
  logic [14:0]  buffer_code;
  logic [5:0]   buffer_index;

  logic         found;
  logic         scan_more;
  logic         buffer_load;
  logic [3:0]   load_length;
  logic [9:0]   load_symbol;
  logic [7:0]   next_group_first;
  logic         capture_single;
  logic [2:0]   found_column;
  logic [3:0]   found_length;
  logic [9:0]   found_symbol;
  logic [1:0]   found_entry;
  logic         scan;
  logic         row_ready;

  // the queue may already hold the next code's rows
  assign row_ready = row_valid & (row_index != row_count);

  always_comb begin
    found = 1'b0;
    found_column = 3'd0;
    found_length = 4'd0;
    for (int c = 7; c >= 0; c--) begin
      if (row_ready && (tap_row[4 * c +: 4] != 4'd0) && !row_done[c]) begin
        found = 1'b1;
        found_column = 3'(c);
        found_length = tap_row[4 * c +: 4];
      end
    end
    found_symbol = {row_index, found_column};
  end

  // smallest (length, symbol) left in the simple list
  always_comb begin
    logic [13:0] key;
    logic [13:0] best;
    found_entry = 2'd0;
    best = 14'h3FFF;
    for (int e = 3; e >= 0; e--) begin
      key = {simple_length[e], simple_value[e]};
      if (simple_left[e] && (key <= best)) begin
        best = key;
        found_entry = 2'(e);
      end
    end
  end

  assign scan = (phase == PHASE_SYMBOLS) & ~buffer_valid;

  // emission of the entries of one symbol
  logic         emit_active;
  logic [9:0]   emit_address;
  logic [8:0]   emit_step;
  logic [7:0]   emit_left;
  logic [15:0]  emit_data;

  logic [14:0]  aligned;
  logic [6:0]   prefix;
  logic [7:0]   suffix;
  logic [6:0]   short_word;
  logic [3:0]   group_length;
  logic [8:0]   group_pool;

  function automatic logic [3:0] group_length_of(input logic [6:0] group, input logic [7:0] ends [7:15]);
    group_length_of = 4'd15;
    for (int l = 15; l >= 8; l--) begin
      if ({1'b0, group} < ends[l]) begin
        group_length_of = 4'(l);
      end
    end
  endfunction

  // Symbols arrive in symbol order, not code order, so a long code finds the pool offset of
  // its 7-bit group from the group ends of the setup rather than from a running sum.
  always_comb begin
    aligned = buffer_code << (4'd15 - buffer_length);
    prefix = aligned[14:8];
    for (int b = 0; b < 8; b++) begin
      suffix[b] = aligned[7 - b];
    end
    for (int b = 0; b < 7; b++) begin
      short_word[b] = aligned[14 - b];
    end
    group_length = group_length_of(prefix, group_end);
    group_pool = pool_used[8:0] + pool_base[group_length] + ({2'd0, prefix - group_end[group_length - 4'd1][6:0]} << (group_length - 4'd7));
  end

  // pointer pass over the groups of long codes
  logic [7:0]   pointer_group;
  logic [3:0]   pointer_length;
  logic [8:0]   pointer_pool;
  logic [6:0]   pointer_word;

  always_comb begin
    pointer_length = group_length_of(pointer_group[6:0], group_end);
    pointer_pool = pool_used[8:0] + pool_base[pointer_length] + ({2'd0, pointer_group[6:0] - group_end[pointer_length - 4'd1][6:0]} << (pointer_length - 4'd7));
    for (int b = 0; b < 7; b++) begin
      pointer_word[b] = pointer_group[6 - b];
    end
  end

  logic       setup_last;
  logic       emit_done;

  assign setup_last = setup_length == 4'd0;
  assign emit_done = emit_active & write_grant & (emit_left == 8'd1);

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      phase <= PHASE_IDLE;
      fallback <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start_complex | start_simple) begin
            phase <= PHASE_SETUP;
            fallback <= 1'b0;
          end
        end
        PHASE_SETUP: begin
          if (setup_last) begin
            if (mode_table && (({6'd0, pool_used} + setup_pool) > 16'd512)) begin
              phase <= PHASE_IDLE;
              fallback <= 1'b1;
            end else if (mode_registers) begin
              phase <= PHASE_COUNTS;
            end else if (mode_table && (group_end[7] != 8'd128)) begin
              phase <= PHASE_POINTERS;
            end else begin
              phase <= PHASE_SYMBOLS;
            end
          end
        end
        PHASE_COUNTS: begin
          if (emit_done && (count_length == 4'd15)) begin
            phase <= PHASE_SYMBOLS;
          end
        end
        PHASE_POINTERS: begin
          if (emit_done && (pointer_group == 8'd127)) begin
            phase <= PHASE_SYMBOLS;
          end
        end
        PHASE_SYMBOLS: begin
          if (!buffer_valid && !emit_active && !scan_more) begin
            phase <= PHASE_FINISH;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // more symbols to come from the rows or the list
  assign scan_more = mode_simple ? (simple_left != 4'd0) : (row_index != row_count);

  // parameters of the code
  always_ff @(posedge clk) begin
    if (start_complex | start_simple) begin
      mode_table <= write_table;
      mode_registers <= write_registers;
      mode_capture <= capture;
      mode_simple <= start_simple;
      table_id <= table_select;
      slot_id <= slot;
      number <= code_number;
      row_count <= rows;
      simple_shape <= (simple_count == 3'd4) ? {2'b10, simple_tree} : simple_count;
    end
  end

  // simple list with its lengths
  always_ff @(posedge clk) begin
    if (start_simple) begin
      for (int e = 0; e < 4; e++) begin
        simple_value[e] <= simple_symbol[e];
        simple_left[e] <= 3'(e) < simple_count;
      end
      simple_length[0] <= 4'd0;
      simple_length[1] <= 4'd1;
      simple_length[2] <= 4'd1;
      simple_length[3] <= 4'd1;
      case (simple_count)
        3'd2: begin
          simple_length[0] <= 4'd1;
        end
        3'd3: begin
          simple_length[0] <= 4'd1;
          simple_length[1] <= 4'd2;
          simple_length[2] <= 4'd2;
        end
        3'd4: begin
          if (simple_tree) begin
            simple_length[0] <= 4'd1;
            simple_length[1] <= 4'd2;
            simple_length[2] <= 4'd3;
            simple_length[3] <= 4'd3;
          end else begin
            simple_length[0] <= 4'd2;
            simple_length[1] <= 4'd2;
            simple_length[2] <= 4'd2;
            simple_length[3] <= 4'd2;
          end
        end
        default: begin
          simple_length[0] <= 4'd0;
        end
      endcase
    end else if (scan && mode_simple && (simple_left != 4'd0)) begin
      simple_left[found_entry] <= 1'b0;
    end
  end

  // canonical bases, group ends and pool offsets
  always_ff @(posedge clk) begin
    if (start_complex | start_simple) begin
      setup_length <= 4'd1;
      setup_first <= 16'd0;
      setup_offset <= 10'd0;
      setup_space <= 16'd0;
      setup_pool <= 16'd0;
      setup_group <= 8'd0;
      if (pool_reset) begin
        pool_used <= 10'd0;
      end
    end else if (phase == PHASE_SETUP) begin
      if (setup_length != 4'd0) begin
        setup_length <= setup_length + 4'd1;
        index_base[setup_length] <= setup_offset[5:0] - setup_first[5:0];
        if (setup_length >= 4'd7) begin
          group_end[setup_length] <= next_group;
        end
        if (setup_length >= 4'd8) begin
          pool_base[setup_length] <= setup_pool[8:0];
        end
        setup_first <= (setup_first + {6'd0, setup_count}) << 1;
        setup_offset <= setup_offset + setup_count;
        setup_space <= next_space;
        setup_group <= next_group;
        setup_pool <= next_pool;
      end
    end else if (phase == PHASE_FINISH) begin
      if (mode_table) begin
        pool_used <= pool_used + setup_pool[9:0];
      end
    end
  end

  // Every length counts in code values, in one bit more than its length. Once its symbols are
  // out, the counter of a length is its limit for the small decoder, and the index of a symbol
  // in canonical order is its code plus the base of its length. Length 0 is the one symbol of a
  // single-symbol code, whose code is 0.
  assign counter[0] = 16'd0;

  generate
    for (genvar l = 1; l < 16; l++) begin : g_counter
      logic [l:0] code_count;

      always_ff @(posedge clk) begin
        if ((phase == PHASE_SETUP) && (setup_length == 4'(l))) begin
          code_count <= setup_first[l:0];
        end else if (scan && buffer_load && (load_length == 4'(l))) begin
          code_count <= code_count + 1'b1;
        end
      end

      assign counter[l] = 16'(code_count);
    end
  endgenerate

  assign row_pop = scan & ~mode_simple & row_ready & ~found;

  // one symbol into the buffer
  always_comb begin
    if (mode_simple) begin
      buffer_load = simple_left != 4'd0;
      load_length = simple_length[found_entry];
      load_symbol = simple_value[found_entry];
    end else begin
      buffer_load = found;
      load_length = found_length;
      load_symbol = found_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (start_complex | start_simple) begin
      row_index <= 7'd0;
      row_done <= 8'd0;
    end else if (scan && !mode_simple) begin
      if (found) begin
        row_done[found_column] <= 1'b1;
      end else if (row_ready) begin
        row_index <= row_index + 7'd1;
        row_done <= 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | abort | start_complex | start_simple) begin
      buffer_valid <= 1'b0;
    end else if (scan && buffer_load) begin
      buffer_valid <= 1'b1;
      buffer_symbol <= load_symbol;
      buffer_length <= load_length;
      buffer_code <= counter[load_length][14:0];
      buffer_index <= counter[load_length][5:0] + ((load_length == 4'd0) ? 6'd0 : index_base[load_length]);
    end else if (buffer_valid && !emit_active && (phase == PHASE_SYMBOLS)) begin
      buffer_valid <= 1'b0;
    end
  end

  // emission registers
  always_ff @(posedge clk) begin
    if (rst | abort | start_complex | start_simple) begin
      emit_active <= 1'b0;
      count_length <= 4'd1;
      pointer_group <= 8'd0;
    end else if (emit_active) begin
      if (write_grant) begin
        emit_address <= emit_address + {1'b0, emit_step};
        emit_left <= emit_left - 8'd1;
        if (emit_left == 8'd1) begin
          emit_active <= 1'b0;
        end
        if (phase == PHASE_COUNTS) begin
          count_length <= count_length + 4'd1;
        end
        if (phase == PHASE_POINTERS) begin
          pointer_group <= pointer_group + 8'd1;
        end
      end
    end else if ((phase == PHASE_SETUP) && setup_last) begin
      pointer_group <= next_group_first;
    end else if (phase == PHASE_COUNTS) begin
      emit_active <= 1'b1;
      emit_address <= REG_SWITCH_CODES + {1'b0, number, 6'd0} + {6'd0, count_length - 4'd1};
      emit_step <= 9'd0;
      emit_left <= 8'd1;
      emit_data <= {6'd0, count_count};
      write_select <= TBL_REGISTERS;
    end else if (phase == PHASE_POINTERS) begin
      emit_active <= 1'b1;
      emit_address <= {1'b0, pointer_word, slot_id};
      emit_step <= 9'd0;
      emit_left <= 8'd1;
      emit_data <= {1'b1, pointer_length - 4'd7, 2'b00, pointer_pool[8:0]};
      write_select <= table_id;
    end else if ((phase == PHASE_SYMBOLS) && buffer_valid) begin
      write_select <= mode_table ? table_id : TBL_REGISTERS;
      emit_data <= {1'b0, buffer_length, 1'b0, buffer_symbol};
      emit_active <= mode_table | mode_registers;
      if (!mode_table) begin
        emit_address <= REG_SWITCH_CODES + 10'h010 + {1'b0, number, 6'd0} + {4'd0, buffer_index};
        emit_data <= {6'd0, buffer_symbol};
        emit_step <= 9'd0;
        emit_left <= 8'd1;
      end else if (buffer_length <= 4'd7) begin
        // one fill: the lane replicates the entry over every word of the code
        emit_address <= {1'b0, short_word, slot_id};
        emit_data <= {1'b0, buffer_length, 1'b1, buffer_symbol};
        emit_step <= 9'd0;
        emit_left <= 8'd1;
        if (buffer_length == 4'd0) begin
          emit_address <= {1'b0, 7'd0, slot_id};
        end
      end else begin
        emit_address <= {1'b1, group_pool + {1'b0, suffix}};
        emit_step <= 9'd1 << (buffer_length - 4'd7);
        emit_left <= 8'd1 << (group_length - buffer_length);
      end
    end
  end

  assign next_group_first = group_end[7];

  // captured code for the small decoder
  always_ff @(posedge clk) begin
    if (mode_capture && (phase == PHASE_SYMBOLS) && buffer_valid && !emit_active) begin
      sorted[buffer_index[4:0]] <= buffer_symbol[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_single <= 1'b0;
    end else if ((start_complex | start_simple) & capture) begin
      capture_single <= start_simple & (simple_count == 3'd1);
    end
  end

  always_comb begin
    logic [14:0] reversed;
    logic [14:0] prefix_value;
    for (int b = 0; b < 15; b++) begin
      reversed[b] = decode_bits[14 - b];
    end
    decode_length = 4'd0;
    decode_index = 5'd0;
    for (int l = 15; l >= 1; l--) begin
      prefix_value = reversed >> (15 - l);
      if ({1'b0, prefix_value} < counter[l]) begin
        decode_length = 4'(l);
        decode_index = prefix_value[4:0] + index_base[l][4:0];
      end
    end
    if (capture_single) begin
      decode_length = 4'd0;
      decode_index = 5'd0;
    end
  end

  assign lookup_symbol = sorted[lookup_index];

  assign write_valid = emit_active;
  assign write_address = emit_address;
  assign write_data = emit_data;
  assign busy = phase != PHASE_IDLE;
  assign counting = (phase == PHASE_SETUP) | (phase == PHASE_COUNTS);
  assign settled = (phase != PHASE_SETUP) & ~start_complex & ~start_simple;

  // a code starts only on an idle builder, and entries stay inside the table
  start_when_idle: assert property (@(posedge clk) disable iff (rst) (start_complex || start_simple) |-> (phase == PHASE_IDLE));
  pool_inside: assert property (@(posedge clk) disable iff (rst) (write_valid && (write_select != TBL_REGISTERS) && write_address[9]) |-> ({1'b0, write_address[8:0]} < 10'd512));
  first_level_slot: assert property (@(posedge clk) disable iff (rst) (write_valid && (write_select != TBL_REGISTERS) && !write_address[9]) |-> (write_address[1:0] == slot_id));

endmodule
