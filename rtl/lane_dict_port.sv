module lane_dict_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        dreq_valid,
  input  logic [31:0] dreq_data,
  input  logic [5:0]  dreq_size,
  output logic        dreq_busy,
  output logic        drsp_done,
  output logic [15:0] drsp_tail,

  output logic        dict_req_valid,
  output logic [31:0] dict_req_data,
  input  logic        dict_rsp_valid,
  input  logic [63:0] dict_rsp_data,
  input  logic [3:0]  dict_rsp_count,
  input  logic        dict_rsp_last,

  input  logic [2:0]  dbuf_index,
  output logic [63:0] dbuf_data,
  output logic        dbuf_ready,
  input  logic        dbuf_release
);

  localparam int WORDS = 6;
  localparam logic [6:0] CAPACITY = 7'd48;

  logic          busy;
  logic          waiting;
  logic [5:0]    fill;
  logic [5:0]    size;
  logic [63:0]   words [WORDS];

  logic          accept;
  logic          beat;
  logic [3:0]    beat_count;
  logic [2:0]    shift;
  logic [2:0]    word;
  logic [127:0]  placed_data;
  logic [15:0]   placed_mask;
  logic [6:0]    total;
  logic [5:0]    fill_next;
  logic [6:0]    last_offset;

  // request
  assign accept = dreq_valid && !busy;
  assign dict_req_valid = accept;
  assign dict_req_data = dreq_data;
  assign dreq_busy = busy;
  assign dbuf_ready = busy && !waiting;

  // beats land at the fill point, so short beats before the last still pack densely
  assign beat = dict_rsp_valid && waiting;
  assign beat_count = (dict_rsp_count > 4'd8) ? 4'd8 : dict_rsp_count;
  assign shift = fill[2:0];
  assign word = fill[5:3];
  assign placed_data = {64'd0, dict_rsp_data} << {shift, 3'b000};
  assign placed_mask = {8'd0, 8'((9'd1 << beat_count) - 9'd1)} << shift;

  // a response longer than the buffer keeps its first 48 bytes and reports 48
  assign total = {1'b0, fill} + {3'd0, beat_count};
  assign fill_next = (total > CAPACITY) ? CAPACITY[5:0] : total[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      drsp_done <= 1'b0;
    end else begin
      drsp_done <= beat && dict_rsp_last;
      if (accept) begin
        busy <= 1'b1;
        waiting <= 1'b1;
      end else if (dbuf_release) begin
        busy <= 1'b0;
        waiting <= 1'b0;
      end else if (beat && dict_rsp_last) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fill <= '0;
      size <= dreq_size;
    end else if (beat) begin
      fill <= fill_next;
    end
  end

  // last two bytes of the word, the last in bits 7:0; they are taken at the word's length, so
  // that the extra bytes of a longer response do not reach the literal context
  assign last_offset = {1'b0, size} - {1'b0, fill} - 7'd1;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (beat && (4'(lane) < beat_count)) begin
        if (last_offset == 7'(lane)) begin
          drsp_tail[7:0] <= dict_rsp_data[8*lane +: 8];
        end
        if (last_offset == 7'(lane + 1)) begin
          drsp_tail[15:8] <= dict_rsp_data[8*lane +: 8];
        end
      end
    end
  end

  // buffer
  always_ff @(posedge clk) begin
    for (int index = 0; index < WORDS; index++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (beat && (word == index[2:0]) && placed_mask[lane]) begin
          words[index][8*lane +: 8] <= placed_data[8*lane +: 8];
        end
        if (beat && (index != 0) && (word == index[2:0] - 3'd1) && placed_mask[8 + lane]) begin
          words[index][8*lane +: 8] <= placed_data[64 + 8*lane +: 8];
        end
      end
    end
  end

  always_comb begin
    dbuf_data = 64'd0;
    for (int index = 0; index < WORDS; index++) begin
      if (dbuf_index == 3'(index)) begin
        dbuf_data = words[index];
      end
    end
  end

  // the copy engine frees the buffer only once the whole response is in
  release_when_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0) dbuf_release |-> dbuf_ready);

endmodule
