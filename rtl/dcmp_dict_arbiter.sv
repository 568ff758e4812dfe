module dcmp_dict_arbiter
  import dcmp_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       lane_req_valid,
  input  logic [3:0][31:0] lane_req_data,
  output logic [3:0]       lane_rsp_valid,
  output logic [63:0]      lane_rsp_data,
  output logic [3:0]       lane_rsp_count,
  output logic             lane_rsp_last,

  output logic [31:0]      dict_req_data,
  output logic             dict_req_valid,
  input  logic             dict_req_ready,
  input  logic [63:0]      dict_rsp_data,
  input  logic [3:0]       dict_rsp_count,
  input  logic             dict_rsp_last,
  input  logic             dict_rsp_valid
);

  logic [3:0]       waiting;
  logic [3:0][31:0] request;
  logic [3:0][3:0]  older;
  logic [3:0]       oldest;
  logic [1:0]       oldest_lane;
  logic             load;
  logic             request_valid;
  logic [1:0]       sent_lane;
  logic [6:0]       drain_count;
  logic             drained;

  logic [1:0]       order [4];
  logic [1:0]       order_head;
  logic [1:0]       order_tail;
  logic [2:0]       order_count;
  logic             order_push;
  logic             order_pop;


  // no request until the unit has had time to finish anything sent before the reset
  assign drained = (drain_count == 7'(DICT_DRAIN_CYCLES));

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= 7'd0;
    end else if (!drained) begin
      drain_count <= drain_count + 7'd1;
    end
  end

  // age matrix: older[i][j] is set while lane i has waited longer than lane j
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      oldest[lane] = waiting[lane];
      for (int other = 0; other < 4; other++) begin
        if (other != lane && waiting[other] && older[other][lane]) begin
          oldest[lane] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (oldest[lane]) begin
        oldest_lane = lane[1:0];
      end
    end
  end

  assign load = drained && (|waiting) && (!request_valid || dict_req_ready);

  // the reset register quiets the port in the cycle it is asserted, before the request clears
  assign dict_req_valid = request_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 4'd0;
      request_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_req_valid[lane]) begin
          waiting[lane] <= 1'b1;
        end else if (load && oldest_lane == lane[1:0]) begin
          waiting[lane] <= 1'b0;
        end
      end
      if (load) begin
        request_valid <= 1'b1;
      end else if (dict_req_ready) begin
        request_valid <= 1'b0;
      end
    end
  end

  // same-cycle arrivals: the lower lane counts as older
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_req_valid[lane]) begin
        request[lane] <= lane_req_data[lane];
        for (int other = 0; other < 4; other++) begin
          if (other != lane) begin
            older[lane][other] <= lane_req_valid[other] && (lane < other);
            older[other][lane] <= (waiting[other] && !(load && oldest_lane == other[1:0]))
                                  || (lane_req_valid[other] && (other < lane));
          end
        end
      end
    end
    if (load) begin
      dict_req_data <= request[oldest_lane];
      sent_lane <= oldest_lane;
    end
  end

  // lanes in the order the unit accepted their requests
  assign order_push = dict_req_valid && dict_req_ready;
  assign order_pop = dict_rsp_valid && dict_rsp_last && (order_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= 2'd0;
      order_tail <= 2'd0;
      order_count <= 3'd0;
    end else begin
      if (order_push) begin
        order_tail <= order_tail + 2'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 2'd1;
      end
      if (order_push && !order_pop) begin
        order_count <= order_count + 3'd1;
      end else if (order_pop && !order_push) begin
        order_count <= order_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order[order_tail] <= sent_lane;
    end
  end

  // Response beats are registered at the port, and that register is every lane's top-side
  // input register. A beat with no request outstanding is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_rsp_valid <= 4'd0;
    end else begin
      lane_rsp_valid <= 4'd0;
      if (dict_rsp_valid && order_count != 3'd0) begin
        lane_rsp_valid[order[order_head]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_rsp_data <= dict_rsp_data;
    lane_rsp_count <= dict_rsp_count;
    lane_rsp_last <= dict_rsp_last;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (lane_req_valid & waiting) == 4'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) order_push |-> (order_count != 3'd4) || order_pop);

endmodule
