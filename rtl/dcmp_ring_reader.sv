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
  logic [127:0] data_select;
  logic         dry_select;
  logic         last_select;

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

  // every ring answers in the cycle after its grant, so responses stay in order
  always_comb begin
    data_select = 128'd0;
    dry_select = 1'b0;
    last_select = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (rsp_valid[lane]) begin
        data_select = data_select | rsp_data[lane];
        dry_select = dry_select | rsp_dry[lane];
        last_select = last_select | rsp_last[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_rsp_valid <= 1'b0;
    end else begin
      ring_rsp_valid <= |rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_rsp_dry <= dry_select;
    ring_rsp_data <= data_select;
    ring_rsp_last <= last_select;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (rsp_valid & (rsp_valid - 4'd1)) == 4'd0);

endmodule
