module dcmp_out_packer
  import dcmp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [2:0]   in_count,
  input  logic [31:0]  in_data,
  input  logic         in_end,
  input  logic [1:0]   in_status,
  output logic         credit,

  output logic         beat_valid,
  output logic         beat_next,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_keep,
  output logic         beat_last,
  output logic [1:0]   beat_status,
  input  logic         beat_take
);

  // transfer queue, one entry per credit
  localparam int DEPTH = OUT_CREDITS;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][35:0] entry;
  logic [INDEX_BITS-1:0]  write_index;
  logic [INDEX_BITS-1:0]  read_index;
  logic [INDEX_BITS:0]    entry_count;
  logic [35:0]       head;
  logic              head_valid;
  logic [2:0]        head_count;
  logic [31:0]       head_data;
  logic              head_end;
  logic [1:0]        head_status;
  logic              pop;

  // bytes are gathered into whole words, and words fill the beat slot by slot
  logic [23:0]       carry;
  logic [1:0]        carry_count;
  logic [55:0]       combined;
  logic [2:0]        gathered;
  logic              word_full;
  logic [7:0][31:0]  slot;
  logic [31:0]       spare_word;
  logic              spare_full;
  logic [2:0]        words;
  logic              beat_done;
  logic              finishing;
  logic              flush_pending;
  logic [1:0]        flush_status;
  logic              slot_write;
  logic [31:0]       slot_word;

  assign head = entry[read_index];
  assign head_valid = (entry_count != '0);
  // A transfer that ends its object carries at most 3 bytes, so its status rides in the data's
  // top byte and the queue holds 36 bits.
  assign head_count = head[34:32];
  assign head_end = head[35];
  assign head_data = head_end ? {8'd0, head[23:0]} : head[31:0];
  assign head_status = head[25:24];

  // While a finished beat is shown, the first word of the next one is gathered into a spare
  // register and moved to slot 0 once the beat has left. That keeps the queue moving in the cycle
  // the port takes the beat, and the pop never waits on m_axis_tready.
  assign pop = head_valid && !flush_pending && (!beat_done || (words == 3'd0 && !head_end));
  assign credit = pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      entry_count <= '0;
    end else begin
      if (in_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (in_valid && !pop) begin
        entry_count <= entry_count + 1'b1;
      end else if (pop && !in_valid) begin
        entry_count <= entry_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_index] <= {in_end, in_count, in_end ? {6'd0, in_status, in_data[23:0]} : in_data};
    end
  end

  // the transfer's bytes follow the carried ones
  always_comb begin
    case (carry_count)
      2'd0: combined = {24'd0, head_data};
      2'd1: combined = {16'd0, head_data, carry[7:0]};
      2'd2: combined = {8'd0, head_data, carry[15:0]};
      default: combined = {head_data, carry[23:0]};
    endcase
  end

  assign gathered = {1'b0, carry_count} + head_count;
  assign word_full = (gathered >= 3'd4);

  // an end with more than four bytes gathered takes a second cycle for its partial word
  assign slot_write = (pop && (word_full || head_end)) || (flush_pending && !beat_done);
  assign slot_word = flush_pending ? {8'd0, carry} : combined[31:0];

  always_ff @(posedge clk) begin
    if (slot_write && beat_done) begin
      spare_word <= slot_word;
    end
    if (slot_write && !beat_done) begin
      slot[words] <= slot_word;
    end
    if (spare_full && !beat_done) begin
      slot[0] <= spare_word;
    end
  end

  // the beat is shown from the next cycle
  assign finishing = !beat_done && (flush_pending || (pop && head_end && !(gathered > 3'd4))
                                    || (pop && word_full && words == 3'd7));

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_count <= 2'd0;
      words <= 3'd0;
      beat_done <= 1'b0;
      flush_pending <= 1'b0;
      spare_full <= 1'b0;
    end else begin
      if (flush_pending && !beat_done) begin
        flush_pending <= 1'b0;
        carry_count <= 2'd0;
      end else if (pop) begin
        if (head_end && !(gathered > 3'd4)) begin
          carry_count <= 2'd0;
        end else if (word_full) begin
          words <= words + 3'd1;
          carry_count <= 2'(gathered - 3'd4);
          flush_pending <= head_end;
        end else begin
          carry_count <= gathered[1:0];
        end
      end

      if (slot_write && beat_done) begin
        spare_full <= 1'b1;
      end else if (!beat_done) begin
        spare_full <= 1'b0;
      end

      if (beat_take) begin
        beat_done <= 1'b0;
      end
      if (finishing) begin
        beat_done <= 1'b1;
        words <= 3'd0;
      end
    end
  end

  // byte qualifiers of the beat, the low N bits high
  function automatic logic [31:0] keep_of(input logic [5:0] count);
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      keep_of[byte_index] = (6'(byte_index) < count);
    end
  endfunction

  // The beat's TKEEP is held as a mask, so the port sees it through the lane select alone.
  always_ff @(posedge clk) begin
    if (pop) begin
      carry <= word_full ? combined[55:32] : combined[23:0];
      flush_status <= head_status;
    end
    if (flush_pending && !beat_done) begin
      beat_keep <= keep_of({1'b0, words, 2'd0} + {4'd0, carry_count});
      beat_status <= flush_status;
    end else if (pop && !beat_done) begin
      if (head_end && !(gathered > 3'd4)) begin
        beat_keep <= keep_of({1'b0, words, 2'd0} + {3'd0, gathered});
        beat_status <= head_status;
      end else begin
        beat_keep <= 32'hFFFF_FFFF;
        beat_status <= 2'd0;
      end
    end
  end

  // TLAST is shown from here whenever the lane is selected, so it is known from the reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_last <= 1'b0;
    end else if (flush_pending && !beat_done) begin
      beat_last <= 1'b1;
    end else if (pop && !beat_done) begin
      beat_last <= head_end && !(gathered > 3'd4);
    end
  end

  assign beat_valid = beat_done;
  assign beat_next = beat_done || finishing;
  assign beat_data = slot;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) in_valid |-> (entry_count != (INDEX_BITS+1)'(DEPTH)) || pop);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (in_valid && in_end) |-> (in_count <= 3'd3));

endmodule
