module decoder_job_position
  import dcmp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         stg_rsp_valid,
  input  logic [127:0] stg_rsp_data,
  input  logic         stg_rsp_last,
  input  logic         tbl_valid,
  input  logic [2:0]   tbl_sel,
  input  logic [9:0]   tbl_addr,
  input  logic [15:0]  tbl_data,
  input  logic         mb_valid,
  input  logic [1:0]   mb_kind,
  input  logic [1:0]   mb_status,
  input  logic         mb_last,
  input  logic [14:0]  mb_pos,
  input  logic [24:0]  mb_mlen,
  input  logic         cmd_ready,
  input  logic         engine_drained,
  input  logic [15:0]  engine_last_bytes,
  input  logic         ecc_abort,
  input  logic         engine_end,
  input  logic         context_valid,
  input  logic [15:0]  context_bytes,
  input  logic         dreq_busy,
  input  logic         drsp_done,
  input  logic [15:0]  drsp_tail
);

  (* keep *) logic started = 1'b0;
  logic first;

  always_ff @(posedge clk) started <= 1'b1;
  assign first = !started;

  // every output but the done position
  typedef struct packed {
    logic                 stg_req_valid;
    logic [7:0]           stg_req_addr;
    logic                 mb_done;
    logic [1:0]           mb_done_status;
    logic                 mb_done_end;
    logic                 cmd_valid;
    logic [CMD_WIDTH-1:0] cmd_data;
    logic                 context_request;
    logic [27:0]          context_position;
    logic                 dreq_valid;
    logic [31:0]          dreq_data;
    logic [5:0]           dreq_size;
  } ports_t;

  ports_t      gold, gate;
  logic [14:0] gold_mb_done_pos, gate_mb_done_pos;

  lane_decoder gold_decoder (
    .clk, .rst,
    .stg_req_valid    (gold.stg_req_valid),
    .stg_req_addr     (gold.stg_req_addr),
    .stg_rsp_valid, .stg_rsp_data, .stg_rsp_last, .tbl_valid, .tbl_sel, .tbl_addr, .tbl_data,
    .mb_valid, .mb_kind, .mb_status, .mb_last, .mb_pos, .mb_mlen,
    .mb_done          (gold.mb_done),
    .mb_done_pos      (gold_mb_done_pos),
    .mb_done_status   (gold.mb_done_status),
    .mb_done_end      (gold.mb_done_end),
    .cmd_valid        (gold.cmd_valid),
    .cmd_data         (gold.cmd_data),
    .cmd_ready, .engine_drained, .engine_last_bytes, .ecc_abort, .engine_end,
    .context_request  (gold.context_request),
    .context_position (gold.context_position),
    .context_valid, .context_bytes,
    .dreq_valid       (gold.dreq_valid),
    .dreq_data        (gold.dreq_data),
    .dreq_size        (gold.dreq_size),
    .dreq_busy, .drsp_done, .drsp_tail
  );

  lane_decoder_mutant gate_decoder (
    .clk, .rst,
    .stg_req_valid    (gate.stg_req_valid),
    .stg_req_addr     (gate.stg_req_addr),
    .stg_rsp_valid, .stg_rsp_data, .stg_rsp_last, .tbl_valid, .tbl_sel, .tbl_addr, .tbl_data,
    .mb_valid, .mb_kind, .mb_status, .mb_last, .mb_pos, .mb_mlen,
    .mb_done          (gate.mb_done),
    .mb_done_pos      (gate_mb_done_pos),
    .mb_done_status   (gate.mb_done_status),
    .mb_done_end      (gate.mb_done_end),
    .cmd_valid        (gate.cmd_valid),
    .cmd_data         (gate.cmd_data),
    .cmd_ready, .engine_drained, .engine_last_bytes, .ecc_abort, .engine_end,
    .context_request  (gate.context_request),
    .context_position (gate.context_position),
    .context_valid, .context_bytes,
    .dreq_valid       (gate.dreq_valid),
    .dreq_data        (gate.dreq_data),
    .dreq_size        (gate.dreq_size),
    .dreq_busy, .drsp_done, .drsp_tail
  );

  always_comb begin
    if (first) assume (rst);

    if (!first) begin
      assert (gold == gate);

      // dispatch reads the done position of a job that is not an end job alone
      if (!gold.mb_done_end) assert (gold_mb_done_pos == gate_mb_done_pos);
    end
  end

endmodule
