module dict_port_fill (
  input  logic        clk,
  input  logic        rst,
  input  logic        dreq_valid,
  input  logic [31:0] dreq_data,
  input  logic [5:0]  dreq_size,
  input  logic        dict_rsp_valid,
  input  logic [63:0] dict_rsp_data,
  input  logic [3:0]  dict_rsp_count,
  input  logic        dict_rsp_last,
  input  logic [2:0]  dbuf_index,
  input  logic        dbuf_release
);

  (* keep *) logic started = 1'b0;
  logic first;

  always_ff @(posedge clk) started <= 1'b1;
  assign first = !started;

  logic        gold_dreq_busy, gate_dreq_busy;
  logic        gold_drsp_done, gate_drsp_done;
  logic [15:0] gold_drsp_tail, gate_drsp_tail;
  logic        gold_dict_req_valid, gate_dict_req_valid;
  logic [31:0] gold_dict_req_data, gate_dict_req_data;
  logic [63:0] gold_dbuf_data, gate_dbuf_data;
  logic        gold_dbuf_ready, gate_dbuf_ready;

  lane_dict_port gold (
    .clk, .rst, .dreq_valid, .dreq_data, .dreq_size,
    .dreq_busy      (gold_dreq_busy),
    .drsp_done      (gold_drsp_done),
    .drsp_tail      (gold_drsp_tail),
    .dict_req_valid (gold_dict_req_valid),
    .dict_req_data  (gold_dict_req_data),
    .dict_rsp_valid, .dict_rsp_data, .dict_rsp_count, .dict_rsp_last, .dbuf_index,
    .dbuf_data      (gold_dbuf_data),
    .dbuf_ready     (gold_dbuf_ready),
    .dbuf_release
  );

  lane_dict_port_mutant gate (
    .clk, .rst, .dreq_valid, .dreq_data, .dreq_size,
    .dreq_busy      (gate_dreq_busy),
    .drsp_done      (gate_drsp_done),
    .drsp_tail      (gate_drsp_tail),
    .dict_req_valid (gate_dict_req_valid),
    .dict_req_data  (gate_dict_req_data),
    .dict_rsp_valid, .dict_rsp_data, .dict_rsp_count, .dict_rsp_last, .dbuf_index,
    .dbuf_data      (gate_dbuf_data),
    .dbuf_ready     (gate_dbuf_ready),
    .dbuf_release
  );

  always_comb begin
    if (first) assume (rst);

    // every response beat but the last holds 8 bytes
    if (dict_rsp_valid && !dict_rsp_last) assume (dict_rsp_count == 4'd8);

    if (!first) begin
      assert (gold_dreq_busy == gate_dreq_busy);
      assert (gold_drsp_done == gate_drsp_done);
      assert (gold_drsp_tail == gate_drsp_tail);
      assert (gold_dict_req_valid == gate_dict_req_valid);
      assert (gold_dict_req_data == gate_dict_req_data);
      assert (gold_dbuf_data == gate_dbuf_data);
      assert (gold_dbuf_ready == gate_dbuf_ready);
    end
  end

endmodule
