module dcmp_top
  import dcmp_pkg::*;
(
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic [1:0]   s_axis_tid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic [1:0]   m_axis_tid,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic [31:0]  dict_req_data,
  output logic         dict_req_valid,
  input  logic         dict_req_ready,
  input  logic [63:0]  dict_rsp_data,
  input  logic [3:0]   dict_rsp_count,
  input  logic         dict_rsp_last,
  input  logic         dict_rsp_valid,
  output logic         dict_rsp_ready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // reset fan-out, one registered copy per unit
  localparam int RST_STAGING = 0;
  localparam int RST_PARSER = 1;
  localparam int RST_DISPATCH = 2;
  localparam int RST_MERGE = 3;
  localparam int RST_REGS = 4;
  localparam int RST_BAY = 5;
  localparam int RST_LANE = 9;
  localparam int RST_INGRESS = 13;
  localparam int RST_COUNT = 14;

  logic [RST_COUNT-1:0] core_rst;
  logic                 lite_rst;

  // lane side of each lane port
  logic [3:0]        lane_stg_req_valid;
  logic [3:0][7:0]   lane_stg_req_addr;
  logic [3:0]        lane_stg_rsp_valid;
  logic [3:0][127:0] lane_stg_rsp_data;
  logic [3:0]        lane_stg_rsp_last;
  logic [3:0]        lane_tbl_valid;
  logic [3:0][2:0]   lane_tbl_sel;
  logic [3:0][9:0]   lane_tbl_addr;
  logic [3:0][15:0]  lane_tbl_data;
  logic [3:0]        lane_mb_valid;
  logic [3:0][1:0]   lane_mb_kind;
  logic [3:0][1:0]   lane_mb_status;
  logic [3:0]        lane_mb_last;
  logic [3:0][14:0]  lane_mb_pos;
  logic [3:0][24:0]  lane_mb_mlen;
  logic [3:0]        lane_mb_done;
  logic [3:0][14:0]  lane_mb_done_pos;
  logic [3:0][1:0]   unused_mb_done_status;
  logic [3:0]        lane_mb_done_end;
  logic [3:0]        lane_dict_req_valid;
  logic [3:0][31:0]  lane_dict_req_data;
  logic [3:0]        lane_win_rd_valid;
  logic [3:0][10:0]  lane_win_rd_addr;
  logic [3:0]        lane_win_rsp_valid;
  logic [3:0][63:0]  lane_win_rsp_data;
  logic [3:0]        lane_win_rsp_err;
  logic [3:0]        lane_out_valid;
  logic [3:0][2:0]   lane_out_count;
  logic [3:0][31:0]  lane_out_data;
  logic [3:0]        lane_out_end;
  logic [3:0][1:0]   lane_out_status;
  logic [3:0]        lane_out_credit;

  // top side of each lane port, after its register
  logic [3:0]        stg_req_valid;
  logic [3:0][7:0]   stg_req_addr;
  logic [3:0]        mb_done;
  logic [3:0][14:0]  mb_done_pos;
  logic [3:0]        mb_done_end;
  logic [3:0]        lane_dict_req_valid_q;
  logic [3:0][31:0]  lane_dict_req_data_q;
  logic [3:0]        out_valid;
  logic [3:0][2:0]   out_count;
  logic [3:0][31:0]  out_data;
  logic [3:0]        out_end;
  logic [3:0][1:0]   out_status;

  // ingress and staging rings
  logic              ingress_tready;
  logic [3:0]        ring_wr_valid;
  logic [127:0]      ring_wr_data;
  logic              ring_wr_last;
  logic [3:0]        ring_wr_ready;
  logic [3:0]        object_start;
  logic [3:0]        ring_lane_rsp_valid;
  logic [3:0]        ring_lane_rsp_last;
  logic [3:0][127:0] ring_rsp_data;
  logic [3:0]        ring_parser_req_valid;
  logic [7:0]        ring_parser_req_addr;
  logic [3:0]        ring_parser_req_grant;
  logic [3:0]        ring_parser_rsp_valid;
  logic [3:0]        ring_parser_rsp_dry;
  logic [3:0]        ring_parser_rsp_last;
  logic [3:0]        base_step;
  logic [3:0]        base_set;
  logic [3:0][7:0]   base_word;
  logic [3:0][7:0]   ring_base;
  logic [3:0]        ring_base_last;
  logic [3:0]        ring_words;
  logic [3:0]        ring_full;
  logic [3:0]        ring_last_ahead;
  logic [3:0][7:0]   ring_end_word;
  logic [3:0]        ring_written;

  // parser
  logic              grant_valid;
  logic [1:0]        grant_lane;
  logic [14:0]       grant_pos;
  logic              grant_new_object;
  logic              grant_corrupt;
  logic              parser_busy;
  logic              result_valid;
  logic [1:0]        result_kind;
  logic [14:0]       result_pos;
  logic [24:0]       result_skip_bytes;
  logic              parser_rd_valid;
  logic [1:0]        parser_rd_lane;
  logic [7:0]        parser_rd_addr;
  logic              parser_rd_ready;
  logic              parser_rsp_valid;
  logic              parser_rsp_dry;
  logic [127:0]      parser_rsp_data;
  logic              parser_rsp_last;
  logic [3:0]        tbl_valid;
  logic [2:0]        tbl_sel;
  logic [9:0]        tbl_addr;
  logic [15:0]       tbl_data;
  logic [3:0]        mb_valid;
  logic [1:0]        mb_kind;
  logic [1:0]        mb_status;
  logic              mb_last;
  logic [14:0]       mb_pos;
  logic [24:0]       mb_mlen;

  // dictionary, its response registered once at the port for every lane
  logic              dispatch_dict_req_valid;
  logic [3:0]        dict_rsp_lane_valid;
  logic [63:0]       dict_rsp_lane_data;
  logic [3:0]        dict_rsp_lane_count;
  logic              dict_rsp_lane_last;
  logic [3:0]        out_credit;
  logic              merge_tvalid;
  logic              regs_awready;
  logic              regs_wready;
  logic              regs_bvalid;
  logic              regs_arready;
  logic              regs_rvalid;
  logic              inject_load;
  logic [3:0]        inject_enable;
  logic              inject_double;
  logic [3:0]        inject_armed;
  logic [3:0]        ecc_corrected;
  logic [3:0]        ecc_uncorrectable;

  // the top's own chains are stitched after placement
  logic [3:0]        unused_scan_in;
  dcmp_reset_sync #(
    .OUTPUTS (RST_COUNT)
  ) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  dcmp_reset_sync #(
    .OUTPUTS (1)
  ) u_lite_reset_sync (
    .clk   (lite_clk),
    .rst_n (lite_rst_n),
    .rst   (lite_rst)
  );

  // port handshakes
  assign s_axis_tready = ingress_tready;
  assign m_axis_tvalid = merge_tvalid;
  assign dict_req_valid = dispatch_dict_req_valid;
  assign dict_rsp_ready = 1'b1;
  assign s_axil_awready = regs_awready;
  assign s_axil_wready = regs_wready;
  assign s_axil_bvalid = regs_bvalid;
  assign s_axil_arready = regs_arready;
  assign s_axil_rvalid = regs_rvalid;

  assign unused_scan_in = scan_in[3:0];
  assign scan_out[3:0] = 4'd0;

  dcmp_ingress u_ingress (
    .clk           (clk),
    .rst           (core_rst[RST_INGRESS]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (ingress_tready),
    .wr_valid      (ring_wr_valid),
    .wr_data       (ring_wr_data),
    .wr_last       (ring_wr_last),
    .wr_ready      (ring_wr_ready),
    .object_start  (object_start)
  );

  dcmp_stage_ring u_ring0 (
    .clk              (clk),
    .rst              (core_rst[RST_STAGING]),
    .wr_valid         (ring_wr_valid[0]),
    .wr_data          (ring_wr_data),
    .wr_last          (ring_wr_last),
    .wr_ready         (ring_wr_ready[0]),
    .lane_req_valid   (stg_req_valid[0]),
    .lane_req_addr    (stg_req_addr[0]),
    .lane_done        (mb_done[0]),
    .lane_rsp_valid   (ring_lane_rsp_valid[0]),
    .lane_rsp_last    (ring_lane_rsp_last[0]),
    .parser_req_valid (ring_parser_req_valid[0]),
    .parser_req_addr  (ring_parser_req_addr),
    .parser_req_grant (ring_parser_req_grant[0]),
    .parser_rsp_valid (ring_parser_rsp_valid[0]),
    .parser_rsp_dry   (ring_parser_rsp_dry[0]),
    .parser_rsp_last  (ring_parser_rsp_last[0]),
    .rsp_data         (ring_rsp_data[0]),
    .base_step        (base_step[0]),
    .base_set         (base_set[0]),
    .base_word        (base_word[0]),
    .base             (ring_base[0]),
    .base_last        (ring_base_last[0]),
    .words_available  (ring_words[0]),
    .full             (ring_full[0]),
    .last_ahead       (ring_last_ahead[0]),
    .end_word         (ring_end_word[0]),
    .word_written     (ring_written[0])
  );

  dcmp_stage_ring u_ring1 (
    .clk              (clk),
    .rst              (core_rst[RST_STAGING]),
    .wr_valid         (ring_wr_valid[1]),
    .wr_data          (ring_wr_data),
    .wr_last          (ring_wr_last),
    .wr_ready         (ring_wr_ready[1]),
    .lane_req_valid   (stg_req_valid[1]),
    .lane_req_addr    (stg_req_addr[1]),
    .lane_done        (mb_done[1]),
    .lane_rsp_valid   (ring_lane_rsp_valid[1]),
    .lane_rsp_last    (ring_lane_rsp_last[1]),
    .parser_req_valid (ring_parser_req_valid[1]),
    .parser_req_addr  (ring_parser_req_addr),
    .parser_req_grant (ring_parser_req_grant[1]),
    .parser_rsp_valid (ring_parser_rsp_valid[1]),
    .parser_rsp_dry   (ring_parser_rsp_dry[1]),
    .parser_rsp_last  (ring_parser_rsp_last[1]),
    .rsp_data         (ring_rsp_data[1]),
    .base_step        (base_step[1]),
    .base_set         (base_set[1]),
    .base_word        (base_word[1]),
    .base             (ring_base[1]),
    .base_last        (ring_base_last[1]),
    .words_available  (ring_words[1]),
    .full             (ring_full[1]),
    .last_ahead       (ring_last_ahead[1]),
    .end_word         (ring_end_word[1]),
    .word_written     (ring_written[1])
  );

  dcmp_stage_ring u_ring2 (
    .clk              (clk),
    .rst              (core_rst[RST_STAGING]),
    .wr_valid         (ring_wr_valid[2]),
    .wr_data          (ring_wr_data),
    .wr_last          (ring_wr_last),
    .wr_ready         (ring_wr_ready[2]),
    .lane_req_valid   (stg_req_valid[2]),
    .lane_req_addr    (stg_req_addr[2]),
    .lane_done        (mb_done[2]),
    .lane_rsp_valid   (ring_lane_rsp_valid[2]),
    .lane_rsp_last    (ring_lane_rsp_last[2]),
    .parser_req_valid (ring_parser_req_valid[2]),
    .parser_req_addr  (ring_parser_req_addr),
    .parser_req_grant (ring_parser_req_grant[2]),
    .parser_rsp_valid (ring_parser_rsp_valid[2]),
    .parser_rsp_dry   (ring_parser_rsp_dry[2]),
    .parser_rsp_last  (ring_parser_rsp_last[2]),
    .rsp_data         (ring_rsp_data[2]),
    .base_step        (base_step[2]),
    .base_set         (base_set[2]),
    .base_word        (base_word[2]),
    .base             (ring_base[2]),
    .base_last        (ring_base_last[2]),
    .words_available  (ring_words[2]),
    .full             (ring_full[2]),
    .last_ahead       (ring_last_ahead[2]),
    .end_word         (ring_end_word[2]),
    .word_written     (ring_written[2])
  );

  dcmp_stage_ring u_ring3 (
    .clk              (clk),
    .rst              (core_rst[RST_STAGING]),
    .wr_valid         (ring_wr_valid[3]),
    .wr_data          (ring_wr_data),
    .wr_last          (ring_wr_last),
    .wr_ready         (ring_wr_ready[3]),
    .lane_req_valid   (stg_req_valid[3]),
    .lane_req_addr    (stg_req_addr[3]),
    .lane_done        (mb_done[3]),
    .lane_rsp_valid   (ring_lane_rsp_valid[3]),
    .lane_rsp_last    (ring_lane_rsp_last[3]),
    .parser_req_valid (ring_parser_req_valid[3]),
    .parser_req_addr  (ring_parser_req_addr),
    .parser_req_grant (ring_parser_req_grant[3]),
    .parser_rsp_valid (ring_parser_rsp_valid[3]),
    .parser_rsp_dry   (ring_parser_rsp_dry[3]),
    .parser_rsp_last  (ring_parser_rsp_last[3]),
    .rsp_data         (ring_rsp_data[3]),
    .base_step        (base_step[3]),
    .base_set         (base_set[3]),
    .base_word        (base_word[3]),
    .base             (ring_base[3]),
    .base_last        (ring_base_last[3]),
    .words_available  (ring_words[3]),
    .full             (ring_full[3]),
    .last_ahead       (ring_last_ahead[3]),
    .end_word         (ring_end_word[3]),
    .word_written     (ring_written[3])
  );

  dcmp_ring_reader u_ring_reader (
    .clk            (clk),
    .rst            (core_rst[RST_STAGING]),
    .ring_rd_valid  (parser_rd_valid),
    .ring_rd_lane   (parser_rd_lane),
    .ring_rd_addr   (parser_rd_addr),
    .ring_rd_ready  (parser_rd_ready),
    .ring_rsp_valid (parser_rsp_valid),
    .ring_rsp_dry   (parser_rsp_dry),
    .ring_rsp_data  (parser_rsp_data),
    .ring_rsp_last  (parser_rsp_last),
    .req_valid      (ring_parser_req_valid),
    .req_addr       (ring_parser_req_addr),
    .req_grant      (ring_parser_req_grant),
    .rsp_valid      (ring_parser_rsp_valid),
    .rsp_dry        (ring_parser_rsp_dry),
    .rsp_last       (ring_parser_rsp_last),
    .rsp_data       (ring_rsp_data)
  );

  dcmp_parser u_parser (
    .clk               (clk),
    .rst               (core_rst[RST_PARSER]),
    .grant_valid       (grant_valid),
    .grant_lane        (grant_lane),
    .grant_pos         (grant_pos),
    .grant_new_object  (grant_new_object),
    .grant_corrupt     (grant_corrupt),
    .busy              (parser_busy),
    .result_valid      (result_valid),
    .result_kind       (result_kind),
    .result_pos        (result_pos),
    .result_skip_bytes (result_skip_bytes),
    .ring_rd_valid     (parser_rd_valid),
    .ring_rd_lane      (parser_rd_lane),
    .ring_rd_addr      (parser_rd_addr),
    .ring_rd_ready     (parser_rd_ready),
    .ring_rsp_valid    (parser_rsp_valid),
    .ring_rsp_dry      (parser_rsp_dry),
    .ring_rsp_data     (parser_rsp_data),
    .ring_rsp_last     (parser_rsp_last),
    .tbl_valid         (tbl_valid),
    .tbl_sel           (tbl_sel),
    .tbl_addr          (tbl_addr),
    .tbl_data          (tbl_data),
    .mb_valid          (mb_valid),
    .mb_kind           (mb_kind),
    .mb_status         (mb_status),
    .mb_last           (mb_last),
    .mb_pos            (mb_pos),
    .mb_mlen           (mb_mlen)
  );

  dcmp_dispatch u_dispatch (
    .clk                 (clk),
    .rst                 (core_rst[RST_DISPATCH]),
    .grant_valid         (grant_valid),
    .grant_lane          (grant_lane),
    .grant_pos           (grant_pos),
    .grant_new_object    (grant_new_object),
    .grant_corrupt       (grant_corrupt),
    .parser_busy         (parser_busy),
    .result_valid        (result_valid),
    .result_kind         (result_kind),
    .result_pos          (result_pos),
    .result_skip_bytes   (result_skip_bytes),
    .ring_words          (ring_words),
    .ring_full           (ring_full),
    .ring_last_ahead     (ring_last_ahead),
    .ring_base_last      (ring_base_last),
    .ring_end_word      (ring_end_word),
    .ring_written        (ring_written),
    .ring_base           (ring_base),
    .base_step           (base_step),
    .base_set            (base_set),
    .base_word           (base_word),
    .mb_done             (mb_done),
    .mb_done_pos         (mb_done_pos),
    .mb_done_end         (mb_done_end),
    .lane_dict_req_valid (lane_dict_req_valid_q),
    .lane_dict_req_data  (lane_dict_req_data_q),
    .lane_dict_rsp_valid (dict_rsp_lane_valid),
    .lane_dict_rsp_data  (dict_rsp_lane_data),
    .lane_dict_rsp_count (dict_rsp_lane_count),
    .lane_dict_rsp_last  (dict_rsp_lane_last),
    .dict_req_data       (dict_req_data),
    .dict_req_valid      (dispatch_dict_req_valid),
    .dict_req_ready      (dict_req_ready),
    .dict_rsp_data       (dict_rsp_data),
    .dict_rsp_count      (dict_rsp_count),
    .dict_rsp_last       (dict_rsp_last),
    .dict_rsp_valid      (dict_rsp_valid)
  );

  dcmp_lane_ports u_ports0 (
    .clk              (clk),
    .rst              (core_rst[RST_BAY+0]),
    .stg_rsp_valid_d  (ring_lane_rsp_valid[0]),
    .stg_rsp_data_d   (ring_rsp_data[0]),
    .stg_rsp_last_d   (ring_lane_rsp_last[0]),
    .tbl_valid_d      (tbl_valid[0]),
    .tbl_sel_d        (tbl_sel),
    .tbl_addr_d       (tbl_addr),
    .tbl_data_d       (tbl_data),
    .mb_valid_d       (mb_valid[0]),
    .mb_kind_d        (mb_kind),
    .mb_status_d      (mb_status),
    .mb_last_d        (mb_last),
    .mb_pos_d         (mb_pos),
    .mb_mlen_d        (mb_mlen),
    .out_credit_d     (out_credit[0]),
    .stg_rsp_valid    (lane_stg_rsp_valid[0]),
    .stg_rsp_data     (lane_stg_rsp_data[0]),
    .stg_rsp_last     (lane_stg_rsp_last[0]),
    .tbl_valid        (lane_tbl_valid[0]),
    .tbl_sel          (lane_tbl_sel[0]),
    .tbl_addr         (lane_tbl_addr[0]),
    .tbl_data         (lane_tbl_data[0]),
    .mb_valid         (lane_mb_valid[0]),
    .mb_kind          (lane_mb_kind[0]),
    .mb_status        (lane_mb_status[0]),
    .mb_last          (lane_mb_last[0]),
    .mb_pos           (lane_mb_pos[0]),
    .mb_mlen          (lane_mb_mlen[0]),
    .out_credit       (lane_out_credit[0]),
    .stg_req_valid    (lane_stg_req_valid[0]),
    .stg_req_addr     (lane_stg_req_addr[0]),
    .mb_done          (lane_mb_done[0]),
    .mb_done_pos      (lane_mb_done_pos[0]),
    .mb_done_end      (lane_mb_done_end[0]),
    .dict_req_valid   (lane_dict_req_valid[0]),
    .dict_req_data    (lane_dict_req_data[0]),
    .out_valid        (lane_out_valid[0]),
    .out_count        (lane_out_count[0]),
    .out_data         (lane_out_data[0]),
    .out_end          (lane_out_end[0]),
    .out_status       (lane_out_status[0]),
    .stg_req_valid_q  (stg_req_valid[0]),
    .stg_req_addr_q   (stg_req_addr[0]),
    .mb_done_q        (mb_done[0]),
    .mb_done_pos_q    (mb_done_pos[0]),
    .mb_done_end_q    (mb_done_end[0]),
    .dict_req_valid_q (lane_dict_req_valid_q[0]),
    .dict_req_data_q  (lane_dict_req_data_q[0]),
    .out_valid_q      (out_valid[0]),
    .out_count_q      (out_count[0]),
    .out_data_q       (out_data[0]),
    .out_end_q        (out_end[0]),
    .out_status_q     (out_status[0])
  );

  dcmp_lane_ports u_ports1 (
    .clk              (clk),
    .rst              (core_rst[RST_BAY+1]),
    .stg_rsp_valid_d  (ring_lane_rsp_valid[1]),
    .stg_rsp_data_d   (ring_rsp_data[1]),
    .stg_rsp_last_d   (ring_lane_rsp_last[1]),
    .tbl_valid_d      (tbl_valid[1]),
    .tbl_sel_d        (tbl_sel),
    .tbl_addr_d       (tbl_addr),
    .tbl_data_d       (tbl_data),
    .mb_valid_d       (mb_valid[1]),
    .mb_kind_d        (mb_kind),
    .mb_status_d      (mb_status),
    .mb_last_d        (mb_last),
    .mb_pos_d         (mb_pos),
    .mb_mlen_d        (mb_mlen),
    .out_credit_d     (out_credit[1]),
    .stg_rsp_valid    (lane_stg_rsp_valid[1]),
    .stg_rsp_data     (lane_stg_rsp_data[1]),
    .stg_rsp_last     (lane_stg_rsp_last[1]),
    .tbl_valid        (lane_tbl_valid[1]),
    .tbl_sel          (lane_tbl_sel[1]),
    .tbl_addr         (lane_tbl_addr[1]),
    .tbl_data         (lane_tbl_data[1]),
    .mb_valid         (lane_mb_valid[1]),
    .mb_kind          (lane_mb_kind[1]),
    .mb_status        (lane_mb_status[1]),
    .mb_last          (lane_mb_last[1]),
    .mb_pos           (lane_mb_pos[1]),
    .mb_mlen          (lane_mb_mlen[1]),
    .out_credit       (lane_out_credit[1]),
    .stg_req_valid    (lane_stg_req_valid[1]),
    .stg_req_addr     (lane_stg_req_addr[1]),
    .mb_done          (lane_mb_done[1]),
    .mb_done_pos      (lane_mb_done_pos[1]),
    .mb_done_end      (lane_mb_done_end[1]),
    .dict_req_valid   (lane_dict_req_valid[1]),
    .dict_req_data    (lane_dict_req_data[1]),
    .out_valid        (lane_out_valid[1]),
    .out_count        (lane_out_count[1]),
    .out_data         (lane_out_data[1]),
    .out_end          (lane_out_end[1]),
    .out_status       (lane_out_status[1]),
    .stg_req_valid_q  (stg_req_valid[1]),
    .stg_req_addr_q   (stg_req_addr[1]),
    .mb_done_q        (mb_done[1]),
    .mb_done_pos_q    (mb_done_pos[1]),
    .mb_done_end_q    (mb_done_end[1]),
    .dict_req_valid_q (lane_dict_req_valid_q[1]),
    .dict_req_data_q  (lane_dict_req_data_q[1]),
    .out_valid_q      (out_valid[1]),
    .out_count_q      (out_count[1]),
    .out_data_q       (out_data[1]),
    .out_end_q        (out_end[1]),
    .out_status_q     (out_status[1])
  );

  dcmp_lane_ports u_ports2 (
    .clk              (clk),
    .rst              (core_rst[RST_BAY+2]),
    .stg_rsp_valid_d  (ring_lane_rsp_valid[2]),
    .stg_rsp_data_d   (ring_rsp_data[2]),
    .stg_rsp_last_d   (ring_lane_rsp_last[2]),
    .tbl_valid_d      (tbl_valid[2]),
    .tbl_sel_d        (tbl_sel),
    .tbl_addr_d       (tbl_addr),
    .tbl_data_d       (tbl_data),
    .mb_valid_d       (mb_valid[2]),
    .mb_kind_d        (mb_kind),
    .mb_status_d      (mb_status),
    .mb_last_d        (mb_last),
    .mb_pos_d         (mb_pos),
    .mb_mlen_d        (mb_mlen),
    .out_credit_d     (out_credit[2]),
    .stg_rsp_valid    (lane_stg_rsp_valid[2]),
    .stg_rsp_data     (lane_stg_rsp_data[2]),
    .stg_rsp_last     (lane_stg_rsp_last[2]),
    .tbl_valid        (lane_tbl_valid[2]),
    .tbl_sel          (lane_tbl_sel[2]),
    .tbl_addr         (lane_tbl_addr[2]),
    .tbl_data         (lane_tbl_data[2]),
    .mb_valid         (lane_mb_valid[2]),
    .mb_kind          (lane_mb_kind[2]),
    .mb_status        (lane_mb_status[2]),
    .mb_last          (lane_mb_last[2]),
    .mb_pos           (lane_mb_pos[2]),
    .mb_mlen          (lane_mb_mlen[2]),
    .out_credit       (lane_out_credit[2]),
    .stg_req_valid    (lane_stg_req_valid[2]),
    .stg_req_addr     (lane_stg_req_addr[2]),
    .mb_done          (lane_mb_done[2]),
    .mb_done_pos      (lane_mb_done_pos[2]),
    .mb_done_end      (lane_mb_done_end[2]),
    .dict_req_valid   (lane_dict_req_valid[2]),
    .dict_req_data    (lane_dict_req_data[2]),
    .out_valid        (lane_out_valid[2]),
    .out_count        (lane_out_count[2]),
    .out_data         (lane_out_data[2]),
    .out_end          (lane_out_end[2]),
    .out_status       (lane_out_status[2]),
    .stg_req_valid_q  (stg_req_valid[2]),
    .stg_req_addr_q   (stg_req_addr[2]),
    .mb_done_q        (mb_done[2]),
    .mb_done_pos_q    (mb_done_pos[2]),
    .mb_done_end_q    (mb_done_end[2]),
    .dict_req_valid_q (lane_dict_req_valid_q[2]),
    .dict_req_data_q  (lane_dict_req_data_q[2]),
    .out_valid_q      (out_valid[2]),
    .out_count_q      (out_count[2]),
    .out_data_q       (out_data[2]),
    .out_end_q        (out_end[2]),
    .out_status_q     (out_status[2])
  );

  dcmp_lane_ports u_ports3 (
    .clk              (clk),
    .rst              (core_rst[RST_BAY+3]),
    .stg_rsp_valid_d  (ring_lane_rsp_valid[3]),
    .stg_rsp_data_d   (ring_rsp_data[3]),
    .stg_rsp_last_d   (ring_lane_rsp_last[3]),
    .tbl_valid_d      (tbl_valid[3]),
    .tbl_sel_d        (tbl_sel),
    .tbl_addr_d       (tbl_addr),
    .tbl_data_d       (tbl_data),
    .mb_valid_d       (mb_valid[3]),
    .mb_kind_d        (mb_kind),
    .mb_status_d      (mb_status),
    .mb_last_d        (mb_last),
    .mb_pos_d         (mb_pos),
    .mb_mlen_d        (mb_mlen),
    .out_credit_d     (out_credit[3]),
    .stg_rsp_valid    (lane_stg_rsp_valid[3]),
    .stg_rsp_data     (lane_stg_rsp_data[3]),
    .stg_rsp_last     (lane_stg_rsp_last[3]),
    .tbl_valid        (lane_tbl_valid[3]),
    .tbl_sel          (lane_tbl_sel[3]),
    .tbl_addr         (lane_tbl_addr[3]),
    .tbl_data         (lane_tbl_data[3]),
    .mb_valid         (lane_mb_valid[3]),
    .mb_kind          (lane_mb_kind[3]),
    .mb_status        (lane_mb_status[3]),
    .mb_last          (lane_mb_last[3]),
    .mb_pos           (lane_mb_pos[3]),
    .mb_mlen          (lane_mb_mlen[3]),
    .out_credit       (lane_out_credit[3]),
    .stg_req_valid    (lane_stg_req_valid[3]),
    .stg_req_addr     (lane_stg_req_addr[3]),
    .mb_done          (lane_mb_done[3]),
    .mb_done_pos      (lane_mb_done_pos[3]),
    .mb_done_end      (lane_mb_done_end[3]),
    .dict_req_valid   (lane_dict_req_valid[3]),
    .dict_req_data    (lane_dict_req_data[3]),
    .out_valid        (lane_out_valid[3]),
    .out_count        (lane_out_count[3]),
    .out_data         (lane_out_data[3]),
    .out_end          (lane_out_end[3]),
    .out_status       (lane_out_status[3]),
    .stg_req_valid_q  (stg_req_valid[3]),
    .stg_req_addr_q   (stg_req_addr[3]),
    .mb_done_q        (mb_done[3]),
    .mb_done_pos_q    (mb_done_pos[3]),
    .mb_done_end_q    (mb_done_end[3]),
    .dict_req_valid_q (lane_dict_req_valid_q[3]),
    .dict_req_data_q  (lane_dict_req_data_q[3]),
    .out_valid_q      (out_valid[3]),
    .out_count_q      (out_count[3]),
    .out_data_q       (out_data[3]),
    .out_end_q        (out_end[3]),
    .out_status_q     (out_status[3])
  );

  dcmp_lane u_lane0 (
    .clk            (clk),
    .rst            (core_rst[RST_LANE+0]),
    .stg_req_valid  (lane_stg_req_valid[0]),
    .stg_req_addr   (lane_stg_req_addr[0]),
    .stg_rsp_valid  (lane_stg_rsp_valid[0]),
    .stg_rsp_data   (lane_stg_rsp_data[0]),
    .stg_rsp_last   (lane_stg_rsp_last[0]),
    .tbl_valid      (lane_tbl_valid[0]),
    .tbl_sel        (lane_tbl_sel[0]),
    .tbl_addr       (lane_tbl_addr[0]),
    .tbl_data       (lane_tbl_data[0]),
    .mb_valid       (lane_mb_valid[0]),
    .mb_kind        (lane_mb_kind[0]),
    .mb_status      (lane_mb_status[0]),
    .mb_last        (lane_mb_last[0]),
    .mb_pos         (lane_mb_pos[0]),
    .mb_mlen        (lane_mb_mlen[0]),
    .mb_done        (lane_mb_done[0]),
    .mb_done_pos    (lane_mb_done_pos[0]),
    .mb_done_status (unused_mb_done_status[0]),
    .mb_done_end    (lane_mb_done_end[0]),
    .dict_req_valid (lane_dict_req_valid[0]),
    .dict_req_data  (lane_dict_req_data[0]),
    .dict_rsp_valid (dict_rsp_lane_valid[0]),
    .dict_rsp_data  (dict_rsp_lane_data),
    .dict_rsp_count (dict_rsp_lane_count),
    .dict_rsp_last  (dict_rsp_lane_last),
    .win_rd_valid   (lane_win_rd_valid[0]),
    .win_rd_addr    (lane_win_rd_addr[0]),
    .win_rsp_valid  (lane_win_rsp_valid[0]),
    .win_rsp_data   (lane_win_rsp_data[0]),
    .win_rsp_err    (lane_win_rsp_err[0]),
    .out_valid      (lane_out_valid[0]),
    .out_count      (lane_out_count[0]),
    .out_data       (lane_out_data[0]),
    .out_end        (lane_out_end[0]),
    .out_status     (lane_out_status[0]),
    .out_credit     (lane_out_credit[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4 +: 4]),
    .scan_out       (scan_out[4 +: 4])
  );

  dcmp_lane u_lane1 (
    .clk            (clk),
    .rst            (core_rst[RST_LANE+1]),
    .stg_req_valid  (lane_stg_req_valid[1]),
    .stg_req_addr   (lane_stg_req_addr[1]),
    .stg_rsp_valid  (lane_stg_rsp_valid[1]),
    .stg_rsp_data   (lane_stg_rsp_data[1]),
    .stg_rsp_last   (lane_stg_rsp_last[1]),
    .tbl_valid      (lane_tbl_valid[1]),
    .tbl_sel        (lane_tbl_sel[1]),
    .tbl_addr       (lane_tbl_addr[1]),
    .tbl_data       (lane_tbl_data[1]),
    .mb_valid       (lane_mb_valid[1]),
    .mb_kind        (lane_mb_kind[1]),
    .mb_status      (lane_mb_status[1]),
    .mb_last        (lane_mb_last[1]),
    .mb_pos         (lane_mb_pos[1]),
    .mb_mlen        (lane_mb_mlen[1]),
    .mb_done        (lane_mb_done[1]),
    .mb_done_pos    (lane_mb_done_pos[1]),
    .mb_done_status (unused_mb_done_status[1]),
    .mb_done_end    (lane_mb_done_end[1]),
    .dict_req_valid (lane_dict_req_valid[1]),
    .dict_req_data  (lane_dict_req_data[1]),
    .dict_rsp_valid (dict_rsp_lane_valid[1]),
    .dict_rsp_data  (dict_rsp_lane_data),
    .dict_rsp_count (dict_rsp_lane_count),
    .dict_rsp_last  (dict_rsp_lane_last),
    .win_rd_valid   (lane_win_rd_valid[1]),
    .win_rd_addr    (lane_win_rd_addr[1]),
    .win_rsp_valid  (lane_win_rsp_valid[1]),
    .win_rsp_data   (lane_win_rsp_data[1]),
    .win_rsp_err    (lane_win_rsp_err[1]),
    .out_valid      (lane_out_valid[1]),
    .out_count      (lane_out_count[1]),
    .out_data       (lane_out_data[1]),
    .out_end        (lane_out_end[1]),
    .out_status     (lane_out_status[1]),
    .out_credit     (lane_out_credit[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8 +: 4]),
    .scan_out       (scan_out[8 +: 4])
  );

  dcmp_lane u_lane2 (
    .clk            (clk),
    .rst            (core_rst[RST_LANE+2]),
    .stg_req_valid  (lane_stg_req_valid[2]),
    .stg_req_addr   (lane_stg_req_addr[2]),
    .stg_rsp_valid  (lane_stg_rsp_valid[2]),
    .stg_rsp_data   (lane_stg_rsp_data[2]),
    .stg_rsp_last   (lane_stg_rsp_last[2]),
    .tbl_valid      (lane_tbl_valid[2]),
    .tbl_sel        (lane_tbl_sel[2]),
    .tbl_addr       (lane_tbl_addr[2]),
    .tbl_data       (lane_tbl_data[2]),
    .mb_valid       (lane_mb_valid[2]),
    .mb_kind        (lane_mb_kind[2]),
    .mb_status      (lane_mb_status[2]),
    .mb_last        (lane_mb_last[2]),
    .mb_pos         (lane_mb_pos[2]),
    .mb_mlen        (lane_mb_mlen[2]),
    .mb_done        (lane_mb_done[2]),
    .mb_done_pos    (lane_mb_done_pos[2]),
    .mb_done_status (unused_mb_done_status[2]),
    .mb_done_end    (lane_mb_done_end[2]),
    .dict_req_valid (lane_dict_req_valid[2]),
    .dict_req_data  (lane_dict_req_data[2]),
    .dict_rsp_valid (dict_rsp_lane_valid[2]),
    .dict_rsp_data  (dict_rsp_lane_data),
    .dict_rsp_count (dict_rsp_lane_count),
    .dict_rsp_last  (dict_rsp_lane_last),
    .win_rd_valid   (lane_win_rd_valid[2]),
    .win_rd_addr    (lane_win_rd_addr[2]),
    .win_rsp_valid  (lane_win_rsp_valid[2]),
    .win_rsp_data   (lane_win_rsp_data[2]),
    .win_rsp_err    (lane_win_rsp_err[2]),
    .out_valid      (lane_out_valid[2]),
    .out_count      (lane_out_count[2]),
    .out_data       (lane_out_data[2]),
    .out_end        (lane_out_end[2]),
    .out_status     (lane_out_status[2]),
    .out_credit     (lane_out_credit[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[12 +: 4]),
    .scan_out       (scan_out[12 +: 4])
  );

  dcmp_lane u_lane3 (
    .clk            (clk),
    .rst            (core_rst[RST_LANE+3]),
    .stg_req_valid  (lane_stg_req_valid[3]),
    .stg_req_addr   (lane_stg_req_addr[3]),
    .stg_rsp_valid  (lane_stg_rsp_valid[3]),
    .stg_rsp_data   (lane_stg_rsp_data[3]),
    .stg_rsp_last   (lane_stg_rsp_last[3]),
    .tbl_valid      (lane_tbl_valid[3]),
    .tbl_sel        (lane_tbl_sel[3]),
    .tbl_addr       (lane_tbl_addr[3]),
    .tbl_data       (lane_tbl_data[3]),
    .mb_valid       (lane_mb_valid[3]),
    .mb_kind        (lane_mb_kind[3]),
    .mb_status      (lane_mb_status[3]),
    .mb_last        (lane_mb_last[3]),
    .mb_pos         (lane_mb_pos[3]),
    .mb_mlen        (lane_mb_mlen[3]),
    .mb_done        (lane_mb_done[3]),
    .mb_done_pos    (lane_mb_done_pos[3]),
    .mb_done_status (unused_mb_done_status[3]),
    .mb_done_end    (lane_mb_done_end[3]),
    .dict_req_valid (lane_dict_req_valid[3]),
    .dict_req_data  (lane_dict_req_data[3]),
    .dict_rsp_valid (dict_rsp_lane_valid[3]),
    .dict_rsp_data  (dict_rsp_lane_data),
    .dict_rsp_count (dict_rsp_lane_count),
    .dict_rsp_last  (dict_rsp_lane_last),
    .win_rd_valid   (lane_win_rd_valid[3]),
    .win_rd_addr    (lane_win_rd_addr[3]),
    .win_rsp_valid  (lane_win_rsp_valid[3]),
    .win_rsp_data   (lane_win_rsp_data[3]),
    .win_rsp_err    (lane_win_rsp_err[3]),
    .out_valid      (lane_out_valid[3]),
    .out_count      (lane_out_count[3]),
    .out_data       (lane_out_data[3]),
    .out_end        (lane_out_end[3]),
    .out_status     (lane_out_status[3]),
    .out_credit     (lane_out_credit[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[16 +: 4]),
    .scan_out       (scan_out[16 +: 4])
  );

  dcmp_window_bay u_bay0 (
    .clk               (clk),
    .rst               (core_rst[RST_BAY+0]),
    .win_rd_valid      (lane_win_rd_valid[0]),
    .win_rd_addr       (lane_win_rd_addr[0]),
    .win_rsp_valid     (lane_win_rsp_valid[0]),
    .win_rsp_data      (lane_win_rsp_data[0]),
    .win_rsp_err       (lane_win_rsp_err[0]),
    .out_valid         (out_valid[0]),
    .out_count         (out_count[0]),
    .out_data          (out_data[0]),
    .out_end           (out_end[0]),
    .inject_load       (inject_load),
    .inject_enable     (inject_enable[0]),
    .inject_double     (inject_double),
    .inject_armed      (inject_armed[0]),
    .ecc_corrected     (ecc_corrected[0]),
    .ecc_uncorrectable (ecc_uncorrectable[0])
  );

  dcmp_window_bay u_bay1 (
    .clk               (clk),
    .rst               (core_rst[RST_BAY+1]),
    .win_rd_valid      (lane_win_rd_valid[1]),
    .win_rd_addr       (lane_win_rd_addr[1]),
    .win_rsp_valid     (lane_win_rsp_valid[1]),
    .win_rsp_data      (lane_win_rsp_data[1]),
    .win_rsp_err       (lane_win_rsp_err[1]),
    .out_valid         (out_valid[1]),
    .out_count         (out_count[1]),
    .out_data          (out_data[1]),
    .out_end           (out_end[1]),
    .inject_load       (inject_load),
    .inject_enable     (inject_enable[1]),
    .inject_double     (inject_double),
    .inject_armed      (inject_armed[1]),
    .ecc_corrected     (ecc_corrected[1]),
    .ecc_uncorrectable (ecc_uncorrectable[1])
  );

  dcmp_window_bay u_bay2 (
    .clk               (clk),
    .rst               (core_rst[RST_BAY+2]),
    .win_rd_valid      (lane_win_rd_valid[2]),
    .win_rd_addr       (lane_win_rd_addr[2]),
    .win_rsp_valid     (lane_win_rsp_valid[2]),
    .win_rsp_data      (lane_win_rsp_data[2]),
    .win_rsp_err       (lane_win_rsp_err[2]),
    .out_valid         (out_valid[2]),
    .out_count         (out_count[2]),
    .out_data          (out_data[2]),
    .out_end           (out_end[2]),
    .inject_load       (inject_load),
    .inject_enable     (inject_enable[2]),
    .inject_double     (inject_double),
    .inject_armed      (inject_armed[2]),
    .ecc_corrected     (ecc_corrected[2]),
    .ecc_uncorrectable (ecc_uncorrectable[2])
  );

  dcmp_window_bay u_bay3 (
    .clk               (clk),
    .rst               (core_rst[RST_BAY+3]),
    .win_rd_valid      (lane_win_rd_valid[3]),
    .win_rd_addr       (lane_win_rd_addr[3]),
    .win_rsp_valid     (lane_win_rsp_valid[3]),
    .win_rsp_data      (lane_win_rsp_data[3]),
    .win_rsp_err       (lane_win_rsp_err[3]),
    .out_valid         (out_valid[3]),
    .out_count         (out_count[3]),
    .out_data          (out_data[3]),
    .out_end           (out_end[3]),
    .inject_load       (inject_load),
    .inject_enable     (inject_enable[3]),
    .inject_double     (inject_double),
    .inject_armed      (inject_armed[3]),
    .ecc_corrected     (ecc_corrected[3]),
    .ecc_uncorrectable (ecc_uncorrectable[3])
  );

  dcmp_out_merge u_out_merge (
    .clk           (clk),
    .rst           (core_rst[RST_MERGE]),
    .out_valid     (out_valid),
    .out_count     (out_count),
    .out_data      (out_data),
    .out_end       (out_end),
    .out_status    (out_status),
    .out_credit    (out_credit),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (merge_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  dcmp_regs u_regs (
    .clk               (clk),
    .rst               (core_rst[RST_REGS]),
    .lite_clk          (lite_clk),
    .lite_rst          (lite_rst),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (regs_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (regs_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (regs_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (regs_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (regs_rvalid),
    .s_axil_rready     (s_axil_rready),
    .object_start      (object_start),
    .object_end        (out_valid & out_end),
    .object_status     (out_status),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .inject_load       (inject_load),
    .inject_enable     (inject_enable),
    .inject_double     (inject_double),
    .inject_armed      (inject_armed)
  );

endmodule
