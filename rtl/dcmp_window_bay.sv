module dcmp_window_bay (
  input  logic        clk,
  input  logic        rst,

  input  logic        win_rd_valid,
  input  logic [10:0] win_rd_addr,
  output logic        win_rsp_valid,
  output logic [63:0] win_rsp_data,
  output logic        win_rsp_err,

  input  logic        out_valid,
  input  logic [2:0]  out_count,
  input  logic [31:0] out_data,
  input  logic        out_end,

  input  logic        inject_load,
  input  logic        inject_enable,
  input  logic        inject_double,
  output logic        inject_armed,

  output logic        ecc_corrected,
  output logic        ecc_uncorrectable
);

  logic         write_slot;
  logic         hold_valid;
  logic [10:0]  hold_addr;
  logic         read_now;
  logic [10:0]  read_addr;
  logic         read_issued;

  logic [2:0]   offset;
  logic [10:0]  pair;
  logic [63:0]  assembly;
  logic [127:0] shifted_data;
  logic [15:0]  shifted_mask;
  logic [63:0]  merged;
  logic         pair_done;
  logic [3:0]   fill_end;

  logic [6:0]   push_check_even;
  logic [6:0]   push_check_odd;
  logic [77:0]  push_word;
  logic         queue_valid [2];
  logic [10:0]  queue_addr [2];
  logic [77:0]  queue_word [2];
  logic         queue_push;
  logic         queue_pop;

  logic         inject_double_q;
  logic [31:0]  flip;
  logic [38:0]  write_even;
  logic [38:0]  write_odd;
  logic [38:0]  read_even;
  logic [38:0]  read_odd;
  logic         mem_ce;
  logic         mem_we;
  logic [10:0]  mem_addr;

  logic         corrected_even;
  logic         corrected_odd;
  logic         uncorrectable_even;
  logic         uncorrectable_odd;

  logic [10:0]  incoming_pair;
  logic         pair_partly_filled;

  // read and write slots alternate from reset
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= !write_slot;
    end
  end

  // a read that arrives in a write slot waits one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      hold_valid <= win_rd_valid && write_slot;
      read_issued <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (win_rd_valid && write_slot) begin
      hold_addr <= win_rd_addr;
    end
  end

  assign read_now = !write_slot && (hold_valid || win_rd_valid);
  assign read_addr = hold_valid ? hold_addr : win_rd_addr;

  // write packer: output bytes at the object's position, whole pairs only
  assign shifted_data = {96'd0, out_data} << {offset, 3'd0};
  assign shifted_mask = {12'd0, (4'b1111 >> (3'd4 - out_count))} << offset;
  assign fill_end = {1'b0, offset} + {1'b0, out_count};
  assign pair_done = out_valid && fill_end[3];

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      merged[8*byte_index +: 8] = shifted_mask[byte_index] ? shifted_data[8*byte_index +: 8]
                                                           : assembly[8*byte_index +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= 3'd0;
      pair <= 11'd0;
    end else if (out_valid) begin
      if (out_end) begin
        offset <= 3'd0;
        pair <= 11'd0;
      end else begin
        offset <= fill_end[2:0];
        pair <= pair + {10'd0, fill_end[3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_done) begin
      assembly <= shifted_data[127:64];
    end else if (out_valid) begin
      assembly <= merged;
    end
  end

  // pairs are encoded as they complete, so the write slot drives the macros from flops
  dcmp_secded_encode u_encode_even (
    .data  (merged[31:0]),
    .check (push_check_even)
  );

  dcmp_secded_encode u_encode_odd (
    .data  (merged[63:32]),
    .check (push_check_odd)
  );

  assign push_word = {push_check_odd, merged[63:32], push_check_even, merged[31:0]};

  // queue of completed pairs, head in entry 0, drained in write slots
  assign queue_push = pair_done;
  assign queue_pop = write_slot && queue_valid[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else if (queue_pop && !queue_push) begin
      queue_valid[0] <= queue_valid[1];
      queue_valid[1] <= 1'b0;
    end else if (queue_push && !queue_pop) begin
      queue_valid[0] <= 1'b1;
      queue_valid[1] <= queue_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      if (queue_push && !queue_valid[1]) begin
        queue_addr[0] <= pair;
        queue_word[0] <= push_word;
      end else begin
        queue_addr[0] <= queue_addr[1];
        queue_word[0] <= queue_word[1];
      end
      if (queue_push && queue_valid[1]) begin
        queue_addr[1] <= pair;
        queue_word[1] <= push_word;
      end
    end else if (queue_push) begin
      if (queue_valid[0]) begin
        queue_addr[1] <= pair;
        queue_word[1] <= push_word;
      end else begin
        queue_addr[0] <= pair;
        queue_word[0] <= push_word;
      end
    end
  end

  // error injection: flip stored data bits, keep the check bits of the true data
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_armed <= 1'b0;
    end else if (inject_load) begin
      inject_armed <= inject_enable;
    end else if (queue_pop) begin
      inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_load) begin
      inject_double_q <= inject_double;
    end
  end

  assign flip = inject_armed ? {30'd0, inject_double_q, 1'b1} : 32'd0;
  assign write_even = {queue_word[0][38:32], queue_word[0][31:0] ^ flip};
  assign write_odd = {queue_word[0][77:71], queue_word[0][70:39] ^ flip};

  // both banks see one address: the pair being written or read
  assign mem_ce = read_now || queue_pop;
  assign mem_we = queue_pop;
  assign mem_addr = write_slot ? queue_addr[0] : read_addr;

  dcmp_sram_2048x39 u_sram_even (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (write_even),
    .rd_out  (read_even)
  );

  dcmp_sram_2048x39 u_sram_odd (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (write_odd),
    .rd_out  (read_odd)
  );

  // correction straight into the lane's input register
  dcmp_secded_decode u_decode_even (
    .word          (read_even),
    .data          (win_rsp_data[31:0]),
    .corrected     (corrected_even),
    .uncorrectable (uncorrectable_even)
  );

  dcmp_secded_decode u_decode_odd (
    .word          (read_odd),
    .data          (win_rsp_data[63:32]),
    .corrected     (corrected_odd),
    .uncorrectable (uncorrectable_odd)
  );

  assign win_rsp_valid = read_issued;
  assign win_rsp_err = read_issued && (uncorrectable_even || uncorrectable_odd);

  // one count per word pair read, an uncorrectable bank taking precedence
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected <= read_issued && (corrected_even || corrected_odd) && !(uncorrectable_even || uncorrectable_odd);
      ecc_uncorrectable <= read_issued && (uncorrectable_even || uncorrectable_odd);
    end
  end

  // the lane keeps one read in two cycles, and the queue holds two pairs
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(hold_valid && win_rd_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   queue_push |-> !queue_valid[1] || queue_pop);

  // a read never covers a pair that is still queued or partly filled
  assign incoming_pair = pair + {10'd0, (fill_end > 4'd8)};
  assign pair_partly_filled = (offset != 3'd0) || (out_valid && out_count != 3'd0);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   read_now |-> !(queue_valid[0] && queue_addr[0] == read_addr)
                                && !(queue_valid[1] && queue_addr[1] == read_addr));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   read_now |-> !(pair_partly_filled && pair == read_addr));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   read_now && out_valid && out_count != 3'd0 |-> incoming_pair != read_addr);

endmodule
