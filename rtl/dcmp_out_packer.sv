module dcmp_out_packer (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [2:0]   in_count,
  input  logic [31:0]  in_data,
  input  logic         in_end,
  input  logic [1:0]   in_status,
  output logic         credit,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [5:0]   beat_count,
  output logic         beat_last,
  output logic [1:0]   beat_status,
  input  logic         beat_take
);

  // transfer queue, one entry per credit
  logic [15:0][37:0] entry;
  logic [3:0]        write_index;
  logic [3:0]        read_index;
  logic [4:0]        entry_count;
  logic [37:0]       head;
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
  logic [3:0]        words;
  logic              beat_done;
  logic              flush_pending;
  logic [1:0]        flush_status;
  logic              slot_write;
  logic [31:0]       slot_word;

  assign head = entry[read_index];
  assign head_valid = (entry_count != 5'd0);
  assign head_count = head[34:32];
  assign head_data = head[31:0];
  assign head_end = head[35];
  assign head_status = head[37:36];

  assign pop = head_valid && !beat_done && !flush_pending;
  assign credit = pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      entry_count <= 5'd0;
    end else begin
      if (in_valid) begin
        write_index <= write_index + 4'd1;
      end
      if (pop) begin
        read_index <= read_index + 4'd1;
      end
      if (in_valid && !pop) begin
        entry_count <= entry_count + 5'd1;
      end else if (pop && !in_valid) begin
        entry_count <= entry_count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_index] <= {in_status, in_end, in_count, in_data};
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
    if (slot_write) begin
      slot[words[2:0]] <= slot_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_count <= 2'd0;
      words <= 4'd0;
      beat_done <= 1'b0;
      flush_pending <= 1'b0;
    end else if (beat_done) begin
      if (beat_take) begin
        beat_done <= 1'b0;
        words <= 4'd0;
      end
    end else if (flush_pending) begin
      beat_done <= 1'b1;
      flush_pending <= 1'b0;
      carry_count <= 2'd0;
    end else if (pop) begin
      if (head_end && !(gathered > 3'd4)) begin
        beat_done <= 1'b1;
        carry_count <= 2'd0;
      end else if (word_full) begin
        words <= words + 4'd1;
        beat_done <= (words == 4'd7);
        carry_count <= 2'(gathered - 3'd4);
        flush_pending <= head_end;
      end else begin
        carry_count <= gathered[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_pending && !beat_done) begin
      beat_count <= {words, 2'd0} + {4'd0, carry_count};
      beat_last <= 1'b1;
      beat_status <= flush_status;
    end else if (pop) begin
      carry <= word_full ? combined[55:32] : combined[23:0];
      flush_status <= head_status;
      if (head_end && !(gathered > 3'd4)) begin
        beat_count <= {words, 2'd0} + {3'd0, gathered};
        beat_last <= 1'b1;
        beat_status <= head_status;
      end else begin
        beat_count <= 6'd32;
        beat_last <= 1'b0;
        beat_status <= 2'd0;
      end
    end
  end

  assign beat_valid = beat_done;
  assign beat_data = slot;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) in_valid |-> (entry_count != 5'd16) || pop);

endmodule
