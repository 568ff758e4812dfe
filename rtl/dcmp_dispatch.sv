module dcmp_dispatch (
  input  logic             clk,
  input  logic             rst,

  output logic             grant_valid,
  output logic [1:0]       grant_lane,
  output logic [14:0]      grant_pos,
  output logic             grant_new_object,
  output logic             grant_corrupt,
  input  logic             parser_busy,
  input  logic             result_valid,
  input  logic [1:0]       result_kind,
  input  logic [14:0]      result_pos,
  input  logic [24:0]      result_skip_bytes,

  input  logic [3:0]       ring_words,
  input  logic [3:0]       ring_full,
  input  logic [3:0]       ring_last_ahead,
  input  logic [3:0]       ring_base_last,
  input  logic [3:0][7:0]  ring_end_word,
  input  logic [3:0]       ring_written,
  input  logic [3:0][7:0]  ring_base,
  output logic [3:0]       base_step,
  output logic [3:0]       base_set,
  output logic [3:0][7:0]  base_word,

  input  logic [3:0]       mb_done,
  input  logic [3:0][14:0] mb_done_pos,
  input  logic [3:0]       mb_done_end,

  input  logic [3:0]       lane_dict_req_valid,
  input  logic [3:0][31:0] lane_dict_req_data,
  output logic [3:0]       lane_dict_rsp_valid,
  output logic [63:0]      lane_dict_rsp_data,
  output logic [3:0]       lane_dict_rsp_count,
  output logic             lane_dict_rsp_last,

  output logic [31:0]      dict_req_data,
  output logic             dict_req_valid,
  input  logic             dict_req_ready,
  input  logic [63:0]      dict_rsp_data,
  input  logic [3:0]       dict_rsp_count,
  input  logic             dict_rsp_last,
  input  logic             dict_rsp_valid
);

  localparam logic [2:0] NEED_HEADER = 3'd0;
  localparam logic [2:0] PARSING = 3'd1;
  localparam logic [2:0] JOB = 3'd2;
  localparam logic [2:0] SKIP = 3'd3;
  localparam logic [2:0] DISCARD = 3'd4;
  localparam logic [2:0] CORRUPT = 3'd5;

  localparam logic [1:0] RESULT_REQUEUE = 2'd0;
  localparam logic [1:0] RESULT_JOB = 2'd1;
  localparam logic [1:0] RESULT_METADATA = 2'd2;

  logic [3:0][2:0]  state;
  logic [3:0][14:0] header_pos;
  logic [3:0]       new_object;
  logic [3:0]       wait_gain;
  logic [3:0][24:0] skip_left;
  logic [3:0]       done_early;
  logic [3:0]       done_early_end;

  logic [3:0][2:0]  state_next;
  logic [3:0][14:0] header_pos_next;
  logic [3:0]       new_object_next;
  logic [3:0]       wait_gain_next;
  logic [3:0][24:0] skip_left_next;
  logic [3:0]       done_early_next;
  logic [3:0]       done_early_end_next;

  logic             owned;
  logic [1:0]       owner;
  logic [1:0]       last_pick;
  logic [3:0]       ready_lanes;
  logic [3:0]       waiting_lanes;
  logic [3:0]       candidates;
  logic             decide;
  logic [1:0]       pick;

  // parser arbitration: lanes whose header is likely complete go first
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      waiting_lanes[lane] = (state[lane] == NEED_HEADER) && ring_words[lane] && !wait_gain[lane];
      ready_lanes[lane] = (waiting_lanes[lane] && (ring_full[lane] || ring_last_ahead[lane]))
                          || (state[lane] == CORRUPT);
    end
  end

  assign candidates = (|ready_lanes) ? ready_lanes : waiting_lanes;
  assign decide = !parser_busy && !owned && (|candidates);

  always_comb begin
    logic found;
    logic [1:0] index;
    found = 1'b0;
    pick = 2'd0;
    for (int step = 1; step <= 4; step++) begin
      index = last_pick + step[1:0];
      if (!found && candidates[index]) begin
        found = 1'b1;
        pick = index;
      end
    end
  end

  // lane states
  always_comb begin
    logic [4:0]  left;
    logic        done_now;
    logic        done_end;
    logic [14:0] done_pos;
    logic [7:0]  end_offset;
    logic [7:0]  set_offset;
    for (int lane = 0; lane < 4; lane++) begin
      state_next[lane] = state[lane];
      header_pos_next[lane] = header_pos[lane];
      new_object_next[lane] = new_object[lane];
      wait_gain_next[lane] = wait_gain[lane] && !ring_written[lane];
      skip_left_next[lane] = skip_left[lane];
      done_early_next[lane] = done_early[lane];
      done_early_end_next[lane] = done_early_end[lane];
      base_step[lane] = 1'b0;
      base_set[lane] = 1'b0;
      base_word[lane] = header_pos[lane][14:7];
      left = 5'd16 - {1'b0, header_pos[lane][6:3]};
      done_now = 1'b0;
      done_end = mb_done_end[lane];
      done_pos = mb_done_pos[lane];

      case (state[lane])
        NEED_HEADER, CORRUPT: begin
          if (decide && pick == lane[1:0]) begin
            state_next[lane] = PARSING;
            // armed at the grant, since the parser can find the ring dry long before it ends the
            // header and a word written in between must count
            wait_gain_next[lane] = 1'b1;
          end
        end

        PARSING: begin
          // the lane can answer a short job before the parser's result arrives
          if (mb_done[lane]) begin
            done_early_next[lane] = 1'b1;
            done_early_end_next[lane] = mb_done_end[lane];
            header_pos_next[lane] = mb_done_pos[lane];
          end
          if (result_valid && owner == lane[1:0]) begin
            wait_gain_next[lane] = 1'b0;
            case (result_kind)
              RESULT_REQUEUE: begin
                state_next[lane] = NEED_HEADER;
                wait_gain_next[lane] = wait_gain[lane] && !ring_written[lane];
              end
              RESULT_JOB: begin
                new_object_next[lane] = 1'b0;
                state_next[lane] = JOB;
                if (done_early[lane]) begin
                  done_now = 1'b1;
                  done_end = done_early_end[lane];
                  done_pos = header_pos[lane];
                end else if (mb_done[lane]) begin
                  done_now = 1'b1;
                end
                done_early_next[lane] = 1'b0;
              end
              RESULT_METADATA: begin
                new_object_next[lane] = 1'b0;
                state_next[lane] = SKIP;
                header_pos_next[lane] = result_pos;
                skip_left_next[lane] = result_skip_bytes;
                base_set[lane] = 1'b1;
                base_word[lane] = result_pos[14:7];
              end
              default: begin
                state_next[lane] = NEED_HEADER;
              end
            endcase
          end
        end

        JOB: begin
          done_now = mb_done[lane];
        end

        // one ring word a cycle, stopping short of the object's last word
        SKIP: begin
          if (skip_left[lane] == 25'd0) begin
            state_next[lane] = NEED_HEADER;
          end else if (ring_words[lane]) begin
            if (skip_left[lane] < {20'd0, left}) begin
              header_pos_next[lane][6:3] = header_pos[lane][6:3] + skip_left[lane][3:0];
              skip_left_next[lane] = 25'd0;
            end else if (ring_base_last[lane]) begin
              state_next[lane] = CORRUPT;
            end else begin
              skip_left_next[lane] = skip_left[lane] - {20'd0, left};
              header_pos_next[lane] = {header_pos[lane][14:7] + 8'd1, 7'd0};
              base_step[lane] = 1'b1;
            end
          end
        end

        // free words up to and including the last-flagged one
        DISCARD: begin
          if (ring_words[lane]) begin
            base_step[lane] = 1'b1;
            if (ring_base_last[lane]) begin
              state_next[lane] = NEED_HEADER;
              new_object_next[lane] = 1'b1;
              header_pos_next[lane] = {ring_base[lane] + 8'd1, 7'd0};
            end
          end
        end

        default: begin
          state_next[lane] = NEED_HEADER;
        end
      endcase

      if (done_now) begin
        if (done_end) begin
          state_next[lane] = DISCARD;
        end else begin
          state_next[lane] = NEED_HEADER;
          header_pos_next[lane] = done_pos;
          base_set[lane] = 1'b1;
          base_word[lane] = done_pos[14:7];
        end
      end

      // A new base past the object's word flagged last means that the next header would start
      // after the object. The base then stays, and the object ends with CORRUPT and is discarded
      // word by word, which keeps the ring's list of those words in step.
      end_offset = ring_end_word[lane] - ring_base[lane];
      set_offset = base_word[lane] - ring_base[lane];
      if (base_set[lane] && ring_last_ahead[lane] && (end_offset < set_offset)) begin
        state_next[lane] = CORRUPT;
        base_set[lane] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= {4{NEED_HEADER}};
      header_pos <= '0;
      new_object <= 4'b1111;
      wait_gain <= 4'd0;
      done_early <= 4'd0;
      owned <= 1'b0;
      last_pick <= 2'd3;
      grant_valid <= 1'b0;
    end else begin
      state <= state_next;
      header_pos <= header_pos_next;
      new_object <= new_object_next;
      wait_gain <= wait_gain_next;
      done_early <= done_early_next;
      if (decide) begin
        owned <= 1'b1;
        last_pick <= pick;
      end else if (result_valid) begin
        owned <= 1'b0;
      end
      grant_valid <= decide;
    end
  end

  always_ff @(posedge clk) begin
    skip_left <= skip_left_next;
    done_early_end <= done_early_end_next;
    if (decide) begin
      owner <= pick;
      grant_lane <= pick;
      grant_pos <= header_pos[pick];
      grant_new_object <= new_object[pick];
      grant_corrupt <= (state[pick] == CORRUPT);
    end
  end

  dcmp_dict_arbiter u_dict (
    .clk                 (clk),
    .rst                 (rst),
    .lane_req_valid      (lane_dict_req_valid),
    .lane_req_data       (lane_dict_req_data),
    .lane_rsp_valid      (lane_dict_rsp_valid),
    .lane_rsp_data       (lane_dict_rsp_data),
    .lane_rsp_count      (lane_dict_rsp_count),
    .lane_rsp_last       (lane_dict_rsp_last),
    .dict_req_data       (dict_req_data),
    .dict_req_valid      (dict_req_valid),
    .dict_req_ready      (dict_req_ready),
    .dict_rsp_data       (dict_rsp_data),
    .dict_rsp_count      (dict_rsp_count),
    .dict_rsp_last       (dict_rsp_last),
    .dict_rsp_valid      (dict_rsp_valid)
  );

  // protocol checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) result_valid |-> owned);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) decide |-> !grant_valid);
  generate
    for (genvar lane = 0; lane < 4; lane++) begin : g_check
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
                       mb_done[lane] |-> (state[lane] == JOB) || (state[lane] == PARSING));
      // a lane held for a ring word must have a word still to come
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
                       (state[lane] == NEED_HEADER) && wait_gain[lane] |-> !ring_last_ahead[lane] && !ring_full[lane]);
    end
  endgenerate

endmodule
