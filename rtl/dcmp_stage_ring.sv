module dcmp_stage_ring (
  input  logic         clk,
  input  logic         rst,

  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic         wr_last,
  output logic         wr_ready,

  input  logic         lane_req_valid,
  input  logic [7:0]   lane_req_addr,
  input  logic         lane_done,
  output logic         lane_rsp_valid,
  output logic         lane_rsp_last,

  input  logic         parser_req_valid,
  input  logic [7:0]   parser_req_addr,
  output logic         parser_req_grant,
  output logic         parser_rsp_valid,
  output logic         parser_rsp_dry,
  output logic         parser_rsp_last,

  output logic [127:0] rsp_data,

  input  logic         base_step,
  input  logic         base_set,
  input  logic [7:0]   base_word,
  output logic [7:0]   base,
  output logic         base_last,
  output logic         words_available,
  output logic         full,
  output logic         last_ahead,
  output logic [7:0]   end_word,
  output logic         word_written
);

  logic [8:0]   write_pointer;
  logic [8:0]   base_pointer;
  logic [8:0]   fill;
  logic [3:0]   last_count;
  logic [7:0]   last_word [8];
  logic [2:0]   last_head;
  logic [2:0]   last_tail;
  logic [7:0]   head_word;
  logic         last_full;
  logic         reached_end;
  logic         lane_pending;
  logic [8:0]   lane_word;
  logic         read_starved;
  logic         read_waiting;
  logic         lane_rsp_pending;
  logic         parser_rsp_pending;
  logic         parser_dry_q;
  logic         rsp_last;

  logic         lane_at_base;
  logic         lane_wraps;
  logic [8:0]   lane_abs;
  logic [7:0]   lane_addr_before;
  logic         lane_frees;
  logic [8:0]   lane_free_base;
  logic         set_wraps;
  logic [8:0]   set_base;
  logic [7:0]   parser_offset;
  logic         passed_last;
  logic         push_last;
  logic         parser_dry;
  logic         write_open;
  logic         lane_read;
  logic         lane_pending_next;
  logic [8:0]   lane_word_next;
  logic [8:0]   write_pointer_next;
  logic [8:0]   base_pointer_next;
  logic         base_moves;
  logic         write_grant;
  logic         lane_grant;
  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;

  // pointers carry a wrap bit, so a full ring and an empty one differ
  assign fill = write_pointer - base_pointer;
  assign words_available = (write_pointer != base_pointer);
  assign last_ahead = (last_count != 4'd0);
  assign passed_last = base_step && base_last;
  assign base = base_pointer[7:0];

  // Words with TLAST are listed in order, and only the oldest one can lie between the base and
  // any word that is read, so the flag of a word is a compare with the head of the list.
  assign last_full = last_count[3];
  assign head_word = last_word[last_head];
  assign base_last = last_ahead && (head_word == base_pointer[7:0]);
  assign end_word = head_word;

  // A word at the base's own address means base + 256 once the parser has read the whole ring.
  // New bases are built from the word address, which keeps adders out of the base loop.
  assign lane_at_base = (lane_req_addr == base_pointer[7:0]);
  assign lane_wraps = (lane_req_addr < base_pointer[7:0]) || (lane_at_base && reached_end);
  assign lane_abs = {base_pointer[8] ^ lane_wraps, lane_req_addr};
  assign lane_addr_before = lane_req_addr - 8'd1;
  assign lane_frees = lane_req_valid && !(lane_at_base && !reached_end) && (lane_addr_before != base_pointer[7:0]);
  assign lane_free_base = {lane_abs[8] ^ (lane_req_addr == 8'd0), lane_addr_before};
  assign set_wraps = (base_word < base_pointer[7:0]) || ((base_word == base_pointer[7:0]) && reached_end);
  assign set_base = {base_pointer[8] ^ set_wraps, base_word};
  assign parser_offset = parser_req_addr - base_pointer[7:0];
  assign parser_dry = ({1'b0, parser_offset} >= fill);

  // The lane's read and a full ring are decided a cycle ahead, which keeps the compares off the
  // path to tready. A ring turns full only by a write, and any move of the base frees a word.
  assign lane_pending_next = !lane_done && (lane_req_valid || (lane_pending && !lane_grant));
  assign lane_word_next = lane_req_valid ? lane_abs : lane_word;
  assign write_pointer_next = write_pointer + {8'd0, write_grant};

  assign base_moves = base_set ? (set_base != base_pointer) : (base_step || lane_frees);

  always_comb begin
    base_pointer_next = base_pointer;
    if (base_set) begin
      base_pointer_next = set_base;
    end else if (base_step) begin
      base_pointer_next = base_pointer + 9'd1;
    end else if (lane_frees) begin
      base_pointer_next = lane_free_base;
    end
  end

  // Writes go first, but a read that lost once takes the next cycle, so the ready that tready
  // waits for comes from flops alone, on a net of its own. A beat with TLAST waits while eight
  // object ends are listed.
  assign write_open = !full && !(wr_last && last_full) && !read_starved;
  assign read_waiting = lane_read || parser_req_valid;
  assign write_grant = wr_valid && write_open;
  assign lane_grant = lane_read && !write_grant;
  assign parser_req_grant = parser_req_valid && !write_grant && !lane_read;
  assign wr_ready = write_open;
  assign word_written = write_grant;

  always_comb begin
    mem_addr = parser_req_addr;
    if (write_grant) begin
      mem_addr = write_pointer[7:0];
    end else if (lane_grant) begin
      mem_addr = lane_word[7:0];
    end
  end

  assign mem_ce = write_grant || lane_grant || (parser_req_grant && !parser_dry);
  assign mem_we = write_grant;

  dcmp_sram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (wr_data),
    .rd_out  (rsp_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 9'd0;
      base_pointer <= 9'd0;
      full <= 1'b0;
      last_count <= 4'd0;
      last_head <= 3'd0;
      last_tail <= 3'd0;
      reached_end <= 1'b0;
      lane_pending <= 1'b0;
      lane_read <= 1'b0;
      read_starved <= 1'b0;
      lane_rsp_pending <= 1'b0;
      parser_rsp_pending <= 1'b0;
    end else begin
      read_starved <= read_waiting && write_grant;

      write_pointer <= write_pointer_next;
      lane_read <= lane_pending_next && (lane_word_next != write_pointer_next);

      // the base passes a last-flagged word only by a step, never by a set
      if (push_last && !passed_last) begin
        last_count <= last_count + 4'd1;
      end else if (!push_last && passed_last) begin
        last_count <= last_count - 4'd1;
      end
      if (push_last) begin
        last_tail <= last_tail + 3'd1;
      end
      if (passed_last) begin
        last_head <= last_head + 3'd1;
      end

      base_pointer <= base_pointer_next;
      full <= (full || ((fill == 9'd255) && write_grant)) && !base_moves;

      if (base_set || base_step || lane_frees) begin
        reached_end <= 1'b0;
      end else if (parser_req_grant && !parser_dry && parser_offset == 8'd255) begin
        reached_end <= 1'b1;
      end

      lane_pending <= lane_pending_next;

      lane_rsp_pending <= lane_grant && !lane_done;
      parser_rsp_pending <= parser_req_grant;
    end
  end

  assign push_last = write_grant && wr_last;

  always_ff @(posedge clk) begin
    if (push_last) begin
      last_word[last_tail] <= write_pointer[7:0];
    end
    lane_word <= lane_word_next;
    parser_dry_q <= parser_dry;
    rsp_last <= last_ahead && (head_word == mem_addr);
  end

  assign lane_rsp_valid = lane_rsp_pending && !lane_done;
  assign lane_rsp_last = rsp_last;
  assign parser_rsp_valid = parser_rsp_pending;
  assign parser_rsp_dry = parser_dry_q;
  assign parser_rsp_last = rsp_last;

  // protocol checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) base_step |-> words_available);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) base_set |-> ((set_base - base_pointer) <= fill));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   base_set && last_ahead |-> ({1'b0, head_word - base_pointer[7:0]} >= (set_base - base_pointer)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) lane_req_valid |-> ((lane_abs - base_pointer) <= fill));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) lane_req_valid |-> !lane_pending || lane_done);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) push_last |-> !last_full);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   full == ((write_pointer[7:0] == base_pointer[7:0]) && (write_pointer[8] != base_pointer[8])));

endmodule
