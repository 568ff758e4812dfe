module dcmp_lane
  import dcmp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  output logic         stg_req_valid,
  output logic [7:0]   stg_req_addr,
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
  output logic         mb_done,
  output logic [14:0]  mb_done_pos,
  output logic [1:0]   mb_done_status,
  output logic         mb_done_end,

  output logic         dict_req_valid,
  output logic [31:0]  dict_req_data,
  input  logic         dict_rsp_valid,
  input  logic [63:0]  dict_rsp_data,
  input  logic [3:0]   dict_rsp_count,
  input  logic         dict_rsp_last,

  output logic         win_rd_valid,
  output logic [10:0]  win_rd_addr,
  input  logic         win_rsp_valid,
  input  logic [63:0]  win_rsp_data,
  input  logic         win_rsp_err,

  output logic         out_valid,
  output logic [2:0]   out_count,
  output logic [31:0]  out_data,
  output logic         out_end,
  output logic [1:0]   out_status,
  input  logic         out_credit,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // input registers
  logic         stg_rsp_valid_q;
  logic [127:0] stg_rsp_data_q;
  logic         stg_rsp_last_q;
  logic         tbl_valid_q;
  logic [2:0]   tbl_sel_q;
  logic [9:0]   tbl_addr_q;
  logic [15:0]  tbl_data_q;
  logic         mb_valid_q;
  logic [1:0]   mb_kind_q;
  logic [1:0]   mb_status_q;
  logic         mb_last_q;
  logic [14:0]  mb_pos_q;
  logic [24:0]  mb_mlen_q;
  logic         dict_rsp_valid_q;
  logic [63:0]  dict_rsp_data_q;
  logic [3:0]   dict_rsp_count_q;
  logic         dict_rsp_last_q;
  logic         win_rsp_valid_q;
  logic [63:0]  win_rsp_data_q;
  logic         win_rsp_err_q;
  logic         out_credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stg_rsp_valid_q <= 1'b0;
      tbl_valid_q <= 1'b0;
      mb_valid_q <= 1'b0;
      dict_rsp_valid_q <= 1'b0;
      win_rsp_valid_q <= 1'b0;
      out_credit_q <= 1'b0;
    end else begin
      stg_rsp_valid_q <= stg_rsp_valid;
      tbl_valid_q <= tbl_valid;
      mb_valid_q <= mb_valid;
      dict_rsp_valid_q <= dict_rsp_valid;
      win_rsp_valid_q <= win_rsp_valid;
      out_credit_q <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    stg_rsp_data_q <= stg_rsp_data;
    stg_rsp_last_q <= stg_rsp_last;
    tbl_sel_q <= tbl_sel;
    tbl_addr_q <= tbl_addr;
    tbl_data_q <= tbl_data;
    mb_kind_q <= mb_kind;
    mb_status_q <= mb_status;
    mb_last_q <= mb_last;
    mb_pos_q <= mb_pos;
    mb_mlen_q <= mb_mlen;
    dict_rsp_data_q <= dict_rsp_data;
    dict_rsp_count_q <= dict_rsp_count;
    dict_rsp_last_q <= dict_rsp_last;
    win_rsp_data_q <= win_rsp_data;
    win_rsp_err_q <= win_rsp_err;
  end

  // decoder to copy engine
  logic                 cmd_in_valid;
  logic [CMD_WIDTH-1:0] cmd_in_data;
  logic                 cmd_in_ready;
  logic                 cmd_out_valid;
  logic [CMD_WIDTH-1:0] cmd_out_data;
  logic                 cmd_out_ready;
  logic                 engine_drained;
  logic [15:0]          engine_last_bytes;
  logic                 ecc_abort;
  logic                 engine_end;
  logic                 context_request;
  logic [27:0]          context_position;
  logic                 context_valid;
  logic [15:0]          context_bytes;

  // decoder and copy engine to dictionary port
  logic         dreq_valid;
  logic [31:0]  dreq_data;
  logic [5:0]   dreq_size;
  logic         dreq_busy;
  logic         drsp_done;
  logic [15:0]  drsp_tail;
  logic [2:0]   dbuf_index;
  logic [63:0]  dbuf_data;
  logic         dbuf_ready;
  logic         dbuf_release;

  // unit outputs, registered below
  logic         stg_req_valid_d;
  logic [7:0]   stg_req_addr_d;
  logic         mb_done_d;
  logic [14:0]  mb_done_pos_d;
  logic [1:0]   mb_done_status_d;
  logic         mb_done_end_d;
  logic         dict_req_valid_d;
  logic [31:0]  dict_req_data_d;
  logic         win_rd_valid_d;
  logic [10:0]  win_rd_addr_d;
  logic         out_valid_d;
  logic [2:0]   out_count_d;
  logic [31:0]  out_data_d;
  logic         out_end_d;
  logic [1:0]   out_status_d;

  lane_decoder u_decoder (
    .clk               (clk),
    .rst               (rst),
    .stg_req_valid     (stg_req_valid_d),
    .stg_req_addr      (stg_req_addr_d),
    .stg_rsp_valid     (stg_rsp_valid_q),
    .stg_rsp_data      (stg_rsp_data_q),
    .stg_rsp_last      (stg_rsp_last_q),
    .tbl_valid         (tbl_valid_q),
    .tbl_sel           (tbl_sel_q),
    .tbl_addr          (tbl_addr_q),
    .tbl_data          (tbl_data_q),
    .mb_valid          (mb_valid_q),
    .mb_kind           (mb_kind_q),
    .mb_status         (mb_status_q),
    .mb_last           (mb_last_q),
    .mb_pos            (mb_pos_q),
    .mb_mlen           (mb_mlen_q),
    .mb_done           (mb_done_d),
    .mb_done_pos       (mb_done_pos_d),
    .mb_done_status    (mb_done_status_d),
    .mb_done_end       (mb_done_end_d),
    .cmd_valid         (cmd_in_valid),
    .cmd_data          (cmd_in_data),
    .cmd_ready         (cmd_in_ready),
    .engine_drained    (engine_drained),
    .engine_last_bytes (engine_last_bytes),
    .ecc_abort         (ecc_abort),
    .engine_end        (engine_end),
    .context_request   (context_request),
    .context_position  (context_position),
    .context_valid     (context_valid),
    .context_bytes     (context_bytes),
    .dreq_valid        (dreq_valid),
    .dreq_data         (dreq_data),
    .dreq_size         (dreq_size),
    .dreq_busy         (dreq_busy),
    .drsp_done         (drsp_done),
    .drsp_tail         (drsp_tail)
  );

  lane_cmd_fifo u_cmd_fifo (
    .clk       (clk),
    .rst       (rst),
    .wr_valid  (cmd_in_valid),
    .wr_data   (cmd_in_data),
    .wr_ready  (cmd_in_ready),
    .rd_valid  (cmd_out_valid),
    .rd_data   (cmd_out_data),
    .rd_ready  (cmd_out_ready)
  );

  lane_copy_engine u_copy_engine (
    .clk               (clk),
    .rst               (rst),
    .cmd_valid         (cmd_out_valid),
    .cmd_data          (cmd_out_data),
    .cmd_ready         (cmd_out_ready),
    .drained           (engine_drained),
    .last_bytes        (engine_last_bytes),
    .ecc_abort         (ecc_abort),
    .object_end        (engine_end),
    .context_request   (context_request),
    .context_position  (context_position),
    .context_valid     (context_valid),
    .context_bytes     (context_bytes),
    .win_rd_valid      (win_rd_valid_d),
    .win_rd_addr       (win_rd_addr_d),
    .win_rsp_valid     (win_rsp_valid_q),
    .win_rsp_data      (win_rsp_data_q),
    .win_rsp_err       (win_rsp_err_q),
    .out_valid         (out_valid_d),
    .out_count         (out_count_d),
    .out_data          (out_data_d),
    .out_end           (out_end_d),
    .out_status        (out_status_d),
    .out_credit        (out_credit_q),
    .dbuf_index        (dbuf_index),
    .dbuf_data         (dbuf_data),
    .dbuf_ready        (dbuf_ready),
    .dbuf_release      (dbuf_release)
  );

  lane_dict_port u_dict_port (
    .clk             (clk),
    .rst             (rst),
    .dreq_valid      (dreq_valid),
    .dreq_data       (dreq_data),
    .dreq_size       (dreq_size),
    .dreq_busy       (dreq_busy),
    .drsp_done       (drsp_done),
    .drsp_tail       (drsp_tail),
    .dict_req_valid  (dict_req_valid_d),
    .dict_req_data   (dict_req_data_d),
    .dict_rsp_valid  (dict_rsp_valid_q),
    .dict_rsp_data   (dict_rsp_data_q),
    .dict_rsp_count  (dict_rsp_count_q),
    .dict_rsp_last   (dict_rsp_last_q),
    .dbuf_index      (dbuf_index),
    .dbuf_data       (dbuf_data),
    .dbuf_ready      (dbuf_ready),
    .dbuf_release    (dbuf_release)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stg_req_valid <= 1'b0;
      mb_done <= 1'b0;
      dict_req_valid <= 1'b0;
      win_rd_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stg_req_valid <= stg_req_valid_d;
      mb_done <= mb_done_d;
      dict_req_valid <= dict_req_valid_d;
      win_rd_valid <= win_rd_valid_d;
      out_valid <= out_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    stg_req_addr <= stg_req_addr_d;
    mb_done_pos <= mb_done_pos_d;
    mb_done_status <= mb_done_status_d;
    mb_done_end <= mb_done_end_d;
    dict_req_data <= dict_req_data_d;
    win_rd_addr <= win_rd_addr_d;
    out_count <= out_count_d;
    out_data <= out_data_d;
    out_end <= out_end_d;
    out_status <= out_status_d;
  end

  // chains are stitched after placement
  assign scan_out = 4'b0000;

endmodule
