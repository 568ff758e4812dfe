module parser_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         grant_valid,
  input  logic [1:0]   grant_lane,
  input  logic [14:0]  grant_pos,
  input  logic         grant_new_object,
  input  logic         grant_corrupt,
  input  logic         ring_rd_ready,
  input  logic         ring_rsp_valid,
  input  logic         ring_rsp_dry,
  input  logic [127:0] ring_rsp_data,
  input  logic         ring_rsp_last
);

  (* keep *) logic started = 1'b0;
  logic first;

  always_ff @(posedge clk) started <= 1'b1;
  assign first = !started;

  logic        gold_busy, gate_busy;
  logic        gold_result_valid, gate_result_valid;
  logic [1:0]  gold_result_kind, gate_result_kind;
  logic [14:0] gold_result_pos, gate_result_pos;
  logic [24:0] gold_result_skip_bytes, gate_result_skip_bytes;
  logic        gold_ring_rd_valid, gate_ring_rd_valid;
  logic [1:0]  gold_ring_rd_lane, gate_ring_rd_lane;
  logic [7:0]  gold_ring_rd_addr, gate_ring_rd_addr;
  logic [3:0]  gold_tbl_valid, gate_tbl_valid;
  logic [2:0]  gold_tbl_sel, gate_tbl_sel;
  logic [9:0]  gold_tbl_addr, gate_tbl_addr;
  logic [15:0] gold_tbl_data, gate_tbl_data;
  logic [3:0]  gold_mb_valid, gate_mb_valid;
  logic [1:0]  gold_mb_kind, gate_mb_kind;
  logic [1:0]  gold_mb_status, gate_mb_status;
  logic        gold_mb_last, gate_mb_last;
  logic [14:0] gold_mb_pos, gate_mb_pos;
  logic [24:0] gold_mb_mlen, gate_mb_mlen;

  dcmp_parser gold (
    .clk, .rst, .grant_valid, .grant_lane, .grant_pos, .grant_new_object, .grant_corrupt,
    .busy              (gold_busy),
    .result_valid      (gold_result_valid),
    .result_kind       (gold_result_kind),
    .result_pos        (gold_result_pos),
    .result_skip_bytes (gold_result_skip_bytes),
    .ring_rd_valid     (gold_ring_rd_valid),
    .ring_rd_lane      (gold_ring_rd_lane),
    .ring_rd_addr      (gold_ring_rd_addr),
    .ring_rd_ready, .ring_rsp_valid, .ring_rsp_dry, .ring_rsp_data, .ring_rsp_last,
    .tbl_valid         (gold_tbl_valid),
    .tbl_sel           (gold_tbl_sel),
    .tbl_addr          (gold_tbl_addr),
    .tbl_data          (gold_tbl_data),
    .mb_valid          (gold_mb_valid),
    .mb_kind           (gold_mb_kind),
    .mb_status         (gold_mb_status),
    .mb_last           (gold_mb_last),
    .mb_pos            (gold_mb_pos),
    .mb_mlen           (gold_mb_mlen)
  );

  dcmp_parser_mutant gate (
    .clk, .rst, .grant_valid, .grant_lane, .grant_pos, .grant_new_object, .grant_corrupt,
    .busy              (gate_busy),
    .result_valid      (gate_result_valid),
    .result_kind       (gate_result_kind),
    .result_pos        (gate_result_pos),
    .result_skip_bytes (gate_result_skip_bytes),
    .ring_rd_valid     (gate_ring_rd_valid),
    .ring_rd_lane      (gate_ring_rd_lane),
    .ring_rd_addr      (gate_ring_rd_addr),
    .ring_rd_ready, .ring_rsp_valid, .ring_rsp_dry, .ring_rsp_data, .ring_rsp_last,
    .tbl_valid         (gate_tbl_valid),
    .tbl_sel           (gate_tbl_sel),
    .tbl_addr          (gate_tbl_addr),
    .tbl_data          (gate_tbl_data),
    .mb_valid          (gate_mb_valid),
    .mb_kind           (gate_mb_kind),
    .mb_status         (gate_mb_status),
    .mb_last           (gate_mb_last),
    .mb_pos            (gate_mb_pos),
    .mb_mlen           (gate_mb_mlen)
  );

  always_comb begin
    if (first) assume (rst);

    if (!first) begin
      assert (gold_busy == gate_busy);
      assert (gold_result_valid == gate_result_valid);
      assert (gold_result_kind == gate_result_kind);
      assert (gold_result_pos == gate_result_pos);
      assert (gold_result_skip_bytes == gate_result_skip_bytes);
      assert (gold_ring_rd_valid == gate_ring_rd_valid);
      assert (gold_ring_rd_lane == gate_ring_rd_lane);
      assert (gold_ring_rd_addr == gate_ring_rd_addr);
      assert (gold_tbl_valid == gate_tbl_valid);
      assert (gold_tbl_sel == gate_tbl_sel);
      assert (gold_tbl_addr == gate_tbl_addr);
      assert (gold_tbl_data == gate_tbl_data);
      assert (gold_mb_valid == gate_mb_valid);
      assert (gold_mb_kind == gate_mb_kind);
      assert (gold_mb_status == gate_mb_status);
      assert (gold_mb_last == gate_mb_last);
      assert (gold_mb_pos == gate_mb_pos);
      assert (gold_mb_mlen == gate_mb_mlen);
    end
  end

endmodule
