module dcmp_parser_bit_window (
  input  logic         clk,
  input  logic         rst,

  // start reading at a word of the granted lane
  input  logic         start,
  input  logic [1:0]   start_lane,
  input  logic [7:0]   start_base,
  input  logic [8:0]   start_word,
  input  logic [1:0]   start_chunk,
  input  logic         stop,

  output logic         ring_rd_valid,
  output logic [1:0]   ring_rd_lane,
  output logic [7:0]   ring_rd_addr,
  input  logic         ring_rd_ready,
  input  logic         ring_rsp_valid,
  input  logic         ring_rsp_dry,
  input  logic [127:0] ring_rsp_data,
  input  logic         ring_rsp_last,

  // consumption, speculative groups and restore
  input  logic         take_valid,
  input  logic [5:0]   take,
  input  logic         speculate,
  input  logic         checkpoint,
  input  logic         advance,
  input  logic         restore,
  input  logic [5:0]   restore_take,

  output logic [63:0]  bits,
  output logic [6:0]   have,
  output logic [15:0]  bit_position,
  output logic         head_dry,
  output logic         at_end,
  output logic         at_limit,
  output logic         quiet
);

  // word buffer of two slots
  logic [127:0] slot_data [2];
  logic [1:0]   slot_full;
  logic [1:0]   slot_dry;
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   read_chunk;
  logic         commit_slot;

  // ring requests
  logic         active;
  logic [1:0]   lane;
  logic [7:0]   base_word;
  logic [8:0]   next_word;
  logic         request_pending;
  logic         outstanding;
  logic [7:0]   request_word;
  logic         last_seen;
  logic         dry_seen;

  // checkpoints of speculative groups
  logic [63:0]  first_merged;
  logic [6:0]   first_have;
  logic [15:0]  first_position;
  logic         first_slot;
  logic [1:0]   first_chunk;
  logic [63:0]  second_merged;
  logic [6:0]   second_have;
  logic [15:0]  second_position;
  logic         second_slot;
  logic [1:0]   second_chunk;

  logic         refill;
  logic [31:0]  chunk;
  logic [63:0]  merged;
  logic [6:0]   merged_have;
  logic         after_slot;
  logic [1:0]   after_chunk;
  logic [63:0]  shift_source;
  logic [5:0]   shift_amount;
  logic [63:0]  shifted;
  logic         free_slot;
  logic         issue;
  logic         response;

  assign response = ring_rsp_valid & outstanding & active;

  // append a chunk while the window has room
  always_comb begin
    case (read_chunk)
      2'd0: chunk = slot_data[read_slot][31:0];
      2'd1: chunk = slot_data[read_slot][63:32];
      2'd2: chunk = slot_data[read_slot][95:64];
      default: chunk = slot_data[read_slot][127:96];
    endcase
  end

  assign refill = active & ~restore & (have <= 7'd32) & slot_full[read_slot] & ~slot_dry[read_slot];

  always_comb begin
    merged = bits;
    merged_have = have;
    if (refill) begin
      merged = bits | ({32'd0, chunk} << have[5:0]);
      merged_have = have + 7'd32;
    end
  end

  always_comb begin
    after_slot = read_slot;
    after_chunk = read_chunk;
    if (refill) begin
      after_chunk = read_chunk + 2'd1;
      if (read_chunk == 2'd3) begin
        after_slot = ~read_slot;
      end
    end
  end

  // one shifter serves consumption and restore
  assign shift_source = restore ? second_merged : merged;
  assign shift_amount = restore ? restore_take : (take_valid ? take : 6'd0);
  assign shifted = shift_source >> shift_amount;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      bits <= 64'd0;
      have <= 7'd0;
    end else if (restore) begin
      bits <= shifted;
      have <= second_have - {1'b0, restore_take};
    end else begin
      bits <= shifted;
      have <= merged_have - {1'b0, shift_amount};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bit_position <= {start_word[8:0], start_chunk, 5'd0};
    end else if (restore) begin
      bit_position <= second_position + {10'd0, restore_take};
    end else begin
      bit_position <= bit_position + {10'd0, shift_amount};
    end
  end

  always_ff @(posedge clk) begin
    if (checkpoint) begin
      first_merged <= merged;
      first_have <= merged_have;
      first_position <= bit_position;
      first_slot <= after_slot;
      first_chunk <= after_chunk;
    end
    if (advance) begin
      second_merged <= first_merged;
      second_have <= first_have;
      second_position <= first_position;
      second_slot <= first_slot;
      second_chunk <= first_chunk;
    end
  end

  // read and commit pointers
  always_ff @(posedge clk) begin
    if (rst | start) begin
      read_slot <= 1'b0;
      read_chunk <= start_chunk;
      commit_slot <= 1'b0;
    end else if (restore) begin
      read_slot <= second_slot;
      read_chunk <= second_chunk;
      commit_slot <= second_slot;
    end else begin
      read_slot <= after_slot;
      read_chunk <= after_chunk;
      if (!speculate) begin
        commit_slot <= after_slot;
      end else if (advance) begin
        commit_slot <= first_slot;
      end
    end
  end

  // a slot is freed once the commit pointer has left it
  logic leaving;
  logic next_commit_slot;

  always_comb begin
    next_commit_slot = commit_slot;
    if (restore) begin
      next_commit_slot = second_slot;
    end else if (!speculate) begin
      next_commit_slot = after_slot;
    end else if (advance) begin
      next_commit_slot = first_slot;
    end
  end

  assign leaving = next_commit_slot != commit_slot;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      slot_full <= 2'b00;
      slot_dry <= 2'b00;
      write_slot <= 1'b0;
    end else begin
      if (leaving) begin
        slot_full[commit_slot] <= 1'b0;
      end
      if (response) begin
        slot_full[write_slot] <= 1'b1;
        slot_dry[write_slot] <= ring_rsp_dry;
        write_slot <= ~write_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response) begin
      slot_data[write_slot] <= ring_rsp_data;
    end
  end

  // one request in flight, and none past a dry or last word
  assign free_slot = ~slot_full[write_slot];
  assign issue = active & ~request_pending & ~outstanding & free_slot & ~last_seen & ~dry_seen & ~next_word[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      request_pending <= 1'b0;
      outstanding <= 1'b0;
      last_seen <= 1'b0;
      dry_seen <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        last_seen <= 1'b0;
        dry_seen <= 1'b0;
      end else if (stop) begin
        active <= 1'b0;
      end else if (response) begin
        last_seen <= ring_rsp_last & ~ring_rsp_dry;
        dry_seen <= ring_rsp_dry;
      end

      if (issue) begin
        request_pending <= 1'b1;
      end else if (ring_rd_ready) begin
        request_pending <= 1'b0;
      end

      if (request_pending & ring_rd_ready) begin
        outstanding <= 1'b1;
      end else if (ring_rsp_valid) begin
        outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lane <= start_lane;
      base_word <= start_base;
      next_word <= start_word;
    end else if (issue) begin
      next_word <= next_word + 9'd1;
      request_word <= base_word + next_word[7:0];
    end
  end

  assign ring_rd_valid = request_pending;
  assign ring_rd_lane = lane;
  assign ring_rd_addr = request_word;

  // why the window cannot grow
  assign head_dry = slot_full[read_slot] & slot_dry[read_slot];
  assign at_end = ~slot_full[read_slot] & last_seen & ~outstanding & ~request_pending;
  assign at_limit = ~slot_full[read_slot] & next_word[8] & ~last_seen & ~outstanding & ~request_pending;
  assign quiet = ~outstanding & ~request_pending;

  // consumption never passes the bits at hand
  take_in_window: assert property (@(posedge clk) disable iff (rst) (take_valid && !restore) |-> ({1'b0, take} <= have));
  restore_in_window: assert property (@(posedge clk) disable iff (rst) restore |-> ({1'b0, restore_take} <= second_have));
  one_response: assert property (@(posedge clk) disable iff (rst) ring_rsp_valid |-> outstanding);
  slot_free_on_response: assert property (@(posedge clk) disable iff (rst) response |-> !slot_full[write_slot]);

endmodule
