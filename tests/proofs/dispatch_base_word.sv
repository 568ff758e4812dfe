module dispatch_base_word (
  input  logic             clk,
  input  logic             rst,
  input  logic             parser_busy,
  input  logic             result_valid,
  input  logic [1:0]       result_kind,
  input  logic [14:0]      result_pos,
  input  logic [24:0]      result_skip_bytes,
  input  logic [3:0]       ring_words,
  input  logic [3:0]       ring_full,
  input  logic [3:0]       ring_last_ahead,
  input  logic [3:0]       ring_base_last,
  input  logic [3:0]       ring_written,
  input  logic [3:0][7:0]  ring_base,
  input  logic [3:0]       mb_done,
  input  logic [3:0][14:0] mb_done_pos,
  input  logic [3:0]       mb_done_end,
  input  logic [3:0]       lane_dict_req_valid,
  input  logic [3:0][31:0] lane_dict_req_data,
  input  logic             dict_req_ready,
  input  logic [63:0]      dict_rsp_data,
  input  logic [3:0]       dict_rsp_count,
  input  logic             dict_rsp_last,
  input  logic             dict_rsp_valid
);

  (* keep *) logic started = 1'b0;
  logic first;

  always_ff @(posedge clk) started <= 1'b1;
  assign first = !started;

  typedef struct packed {
    logic             grant_valid;
    logic [1:0]       grant_lane;
    logic [14:0]      grant_pos;
    logic             grant_new_object;
    logic             grant_corrupt;
    logic [3:0]       base_step;
    logic [3:0]       base_set;
    logic [3:0][7:0]  base_word;
    logic [3:0]       lane_dict_rsp_valid;
    logic [63:0]      lane_dict_rsp_data;
    logic [3:0]       lane_dict_rsp_count;
    logic             lane_dict_rsp_last;
    logic [31:0]      dict_req_data;
    logic             dict_req_valid;
  } ports_t;

  ports_t gold, gate;

  dcmp_dispatch gold_dispatch (
    .clk, .rst,
    .grant_valid         (gold.grant_valid),
    .grant_lane          (gold.grant_lane),
    .grant_pos           (gold.grant_pos),
    .grant_new_object    (gold.grant_new_object),
    .grant_corrupt       (gold.grant_corrupt),
    .parser_busy, .result_valid, .result_kind, .result_pos, .result_skip_bytes,
    .ring_words, .ring_full, .ring_last_ahead, .ring_base_last, .ring_written, .ring_base,
    .base_step           (gold.base_step),
    .base_set            (gold.base_set),
    .base_word           (gold.base_word),
    .mb_done,
    .mb_done_pos         (mb_done_pos),
    .mb_done_end,
    .lane_dict_req_valid, .lane_dict_req_data,
    .lane_dict_rsp_valid (gold.lane_dict_rsp_valid),
    .lane_dict_rsp_data  (gold.lane_dict_rsp_data),
    .lane_dict_rsp_count (gold.lane_dict_rsp_count),
    .lane_dict_rsp_last  (gold.lane_dict_rsp_last),
    .dict_req_data       (gold.dict_req_data),
    .dict_req_valid      (gold.dict_req_valid),
    .dict_req_ready, .dict_rsp_data, .dict_rsp_count, .dict_rsp_last, .dict_rsp_valid
  );

  dcmp_dispatch_mutant gate_dispatch (
    .clk, .rst,
    .grant_valid         (gate.grant_valid),
    .grant_lane          (gate.grant_lane),
    .grant_pos           (gate.grant_pos),
    .grant_new_object    (gate.grant_new_object),
    .grant_corrupt       (gate.grant_corrupt),
    .parser_busy, .result_valid, .result_kind, .result_pos, .result_skip_bytes,
    .ring_words, .ring_full, .ring_last_ahead, .ring_base_last, .ring_written, .ring_base,
    .base_step           (gate.base_step),
    .base_set            (gate.base_set),
    .base_word           (gate.base_word),
    .mb_done,
    .mb_done_pos         (mb_done_pos),
    .mb_done_end,
    .lane_dict_req_valid, .lane_dict_req_data,
    .lane_dict_rsp_valid (gate.lane_dict_rsp_valid),
    .lane_dict_rsp_data  (gate.lane_dict_rsp_data),
    .lane_dict_rsp_count (gate.lane_dict_rsp_count),
    .lane_dict_rsp_last  (gate.lane_dict_rsp_last),
    .dict_req_data       (gate.dict_req_data),
    .dict_req_valid      (gate.dict_req_valid),
    .dict_req_ready, .dict_rsp_data, .dict_rsp_count, .dict_rsp_last, .dict_rsp_valid
  );

  // the parser answers each grant once, and a lane answers only a job that the parser sent it,
  // which reaches the lane through registers after the result has reached dispatch
  logic       result_due;
  logic [3:0] job_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_due <= 1'b0;
      job_sent <= 4'd0;
    end else begin
      if (gold.grant_valid) begin
        result_due <= 1'b1;
      end else if (result_valid) begin
        result_due <= 1'b0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (mb_done[lane]) begin
          job_sent[lane] <= 1'b0;
        end else if (result_valid && (result_kind == 2'd1) && (gold.grant_lane == 2'(lane))) begin
          job_sent[lane] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (first) assume (rst);

    if (result_valid) assume (result_due && !gold.grant_valid);
    for (int lane = 0; lane < 4; lane++) begin
      if (mb_done[lane]) assume (job_sent[lane]);
    end

    if (!first) assert (gold == gate);
  end

endmodule
