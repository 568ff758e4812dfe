module dcmp_ring_reader (
  input  logic         clk,
  input  logic         rst,

  input  logic         ring_rd_valid,
  input  logic [1:0]   ring_rd_lane,
  input  logic [7:0]   ring_rd_addr,
  output logic         ring_rd_ready,
  output logic         ring_rsp_valid,
  output logic         ring_rsp_dry,
  output logic [127:0] ring_rsp_data,
  output logic         ring_rsp_last,

  output logic [3:0]   req_valid,
  output logic [7:0]   req_addr,
  input  logic [3:0]   req_grant,
  input  logic [3:0]   rsp_valid,
  input  logic [3:0]   rsp_dry,
  input  logic [3:0]   rsp_last,
  input  logic [3:0][127:0] rsp_data
);

  logic         held;
  logic [1:0]   held_lane;

  // one request held until its ring takes it

  assign ring_rd_ready = !held || (|req_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (ring_rd_valid && ring_rd_ready) begin
      held <= 1'b1;
    end else if (|req_grant) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_rd_valid && ring_rd_ready) begin
      held_lane <= ring_rd_lane;
      req_addr <= ring_rd_addr;
    end
  end

  always_comb begin
    req_valid = 4'd0;
    if (held) begin
      req_valid[held_lane] = 1'b1;
    end
  end

  // Every ring answers in the cycle after its grant, so responses stay in order. The word goes
  // straight from the macro to the window, which registers it.
  always_comb begin
    ring_rsp_data = 128'd0;
    ring_rsp_dry = 1'b0;
    ring_rsp_last = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (rsp_valid[lane]) begin
        ring_rsp_data = ring_rsp_data | rsp_data[lane];
        ring_rsp_dry = ring_rsp_dry | rsp_dry[lane];
        ring_rsp_last = ring_rsp_last | rsp_last[lane];
      end
    end
  end

  assign ring_rsp_valid = |rsp_valid;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (rsp_valid & (rsp_valid - 4'd1)) == 4'd0);

endmodule
