module lane_bit_reader #(
  parameter int WINDOW_BITS = 70
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   start,
  input  logic [14:0]            start_pos,
  input  logic                   stop,
  input  logic                   hold_requests,

  output logic                   stg_req_valid,
  output logic [7:0]             stg_req_addr,
  input  logic                   stg_rsp_valid,
  input  logic [127:0]           stg_rsp_data,
  input  logic                   stg_rsp_last,

  input  logic [3:0]             consume_code,
  input  logic [5:0]             consume_extra,
  output logic [WINDOW_BITS-1:0] window,
  output logic [8:0]             avail,
  output logic                   ready,
  output logic [14:0]            position
);

  logic         active;
  logic         pending;
  logic         last_seen;
  logic [7:0]   fetch_addr;
  logic [7:0]   word_addr;
  logic [6:0]   offset;
  logic         valid0;
  logic         valid1;
  logic [127:0] word0;
  logic [127:0] word1;

  // the window is a register: the wide extraction uses the current offset and runs beside the
  // table read, and only the final shift waits for the bits the decoder takes this cycle
  localparam int WIDE_BITS = WINDOW_BITS + 63;

  logic [255:0]           pair;
  logic [WIDE_BITS-1:0]   wide;
  logic [WIDE_BITS-1:0]   wide_code;
  logic [WINDOW_BITS-1:0] window_next;
  logic [6:0]             consume;

  assign avail = (valid0 ? (9'd128 - {2'd0, offset}) : 9'd0) + (valid1 ? 9'd128 : 9'd0);
  assign position = {word_addr, offset};

  // once the last word is in, a symbol may run against the end, and the decoder
  // checks each one against avail
  assign ready = active && (last_seen || (avail >= 9'(WINDOW_BITS)));

  // consumption: the code, then its extra bits
  logic [7:0] offset_sum;
  logic       advance;

  assign consume = {3'd0, consume_code} + {1'b0, consume_extra};
  assign offset_sum = {1'b0, offset} + {1'b0, consume};
  assign advance = offset_sum[7];

  // staging reads: one outstanding, and never more than the word after the current one
  logic issue;
  logic take;

  assign issue = active && !pending && !last_seen && !hold_requests && !(valid0 && valid1);
  assign take = stg_rsp_valid && active && pending;
  assign stg_req_valid = issue;
  assign stg_req_addr = fetch_addr;

  // a response lands in the first empty slot
  assign pair = {(take && valid0) ? stg_rsp_data : word1, (take && !valid0) ? stg_rsp_data : word0};
  assign wide = WIDE_BITS'(pair >> offset);
  assign wide_code = wide >> consume_code;
  assign window_next = WINDOW_BITS'(wide_code >> consume_extra);

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pending <= 1'b0;
      last_seen <= 1'b0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      pending <= 1'b0;
      last_seen <= 1'b0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else if (stop) begin
      active <= 1'b0;
      pending <= 1'b0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else if (active) begin
      if (issue) begin
        pending <= 1'b1;
      end else if (take) begin
        pending <= 1'b0;
      end

      if (take && stg_rsp_last) begin
        last_seen <= 1'b1;
      end

      // a response and a full second slot never meet, since both slots full stops the reads
      if (advance) begin
        valid0 <= valid1 || take;
        valid1 <= 1'b0;
      end else if (take) begin
        if (valid0) begin
          valid1 <= 1'b1;
        end else begin
          valid0 <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_addr <= start_pos[14:7];
      word_addr <= start_pos[14:7];
      offset <= start_pos[6:0];
    end else begin
      if (issue) begin
        fetch_addr <= fetch_addr + 8'd1;
      end
      if (advance) begin
        word_addr <= word_addr + 8'd1;
      end
      offset <= offset_sum[6:0];
    end

    if (advance) begin
      word0 <= valid1 ? word1 : stg_rsp_data;
    end else if (take && !valid0) begin
      word0 <= stg_rsp_data;
    end
    if (take && valid0 && !advance) begin
      word1 <= stg_rsp_data;
    end
  end

  // invariants
  one_outstanding: assert property (@(posedge clk) disable iff (rst !== 1'b0) issue |-> !pending);
  no_third_word: assert property (@(posedge clk) disable iff (rst !== 1'b0) take |-> !valid1);
  consume_in_window: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (consume != 7'd0) |-> (active && ready));

endmodule
