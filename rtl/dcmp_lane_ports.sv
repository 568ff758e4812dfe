module dcmp_lane_ports (
  input  logic         clk,
  input  logic         rst,

  // toward the lane
  input  logic         stg_rsp_valid_d,
  input  logic [127:0] stg_rsp_data_d,
  input  logic         stg_rsp_last_d,
  input  logic         tbl_valid_d,
  input  logic [2:0]   tbl_sel_d,
  input  logic [9:0]   tbl_addr_d,
  input  logic [15:0]  tbl_data_d,
  input  logic         mb_valid_d,
  input  logic [1:0]   mb_kind_d,
  input  logic [1:0]   mb_status_d,
  input  logic         mb_last_d,
  input  logic [14:0]  mb_pos_d,
  input  logic [24:0]  mb_mlen_d,
  input  logic         out_credit_d,

  output logic         stg_rsp_valid,
  output logic [127:0] stg_rsp_data,
  output logic         stg_rsp_last,
  output logic         tbl_valid,
  output logic [2:0]   tbl_sel,
  output logic [9:0]   tbl_addr,
  output logic [15:0]  tbl_data,
  output logic         mb_valid,
  output logic [1:0]   mb_kind,
  output logic [1:0]   mb_status,
  output logic         mb_last,
  output logic [14:0]  mb_pos,
  output logic [24:0]  mb_mlen,
  output logic         out_credit,

  // from the lane
  input  logic         stg_req_valid,
  input  logic [7:0]   stg_req_addr,
  input  logic         mb_done,
  input  logic [14:0]  mb_done_pos,
  input  logic         mb_done_end,
  input  logic         dict_req_valid,
  input  logic [31:0]  dict_req_data,
  input  logic         out_valid,
  input  logic [2:0]   out_count,
  input  logic [31:0]  out_data,
  input  logic         out_end,
  input  logic [1:0]   out_status,

  output logic         stg_req_valid_q,
  output logic [7:0]   stg_req_addr_q,
  output logic         mb_done_q,
  output logic [14:0]  mb_done_pos_q,
  output logic         mb_done_end_q,
  output logic         dict_req_valid_q,
  output logic [31:0]  dict_req_data_q,
  output logic         out_valid_q,
  output logic [2:0]   out_count_q,
  output logic [31:0]  out_data_q,
  output logic         out_end_q,
  output logic [1:0]   out_status_q
);

  // pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      stg_rsp_valid <= 1'b0;
      tbl_valid <= 1'b0;
      mb_valid <= 1'b0;
      out_credit <= 1'b0;
      stg_req_valid_q <= 1'b0;
      mb_done_q <= 1'b0;
      dict_req_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      stg_rsp_valid <= stg_rsp_valid_d;
      tbl_valid <= tbl_valid_d;
      mb_valid <= mb_valid_d;
      out_credit <= out_credit_d;
      stg_req_valid_q <= stg_req_valid;
      mb_done_q <= mb_done;
      dict_req_valid_q <= dict_req_valid;
      out_valid_q <= out_valid;
    end
  end

  // payloads
  always_ff @(posedge clk) begin
    stg_rsp_data <= stg_rsp_data_d;
    stg_rsp_last <= stg_rsp_last_d;
    tbl_sel <= tbl_sel_d;
    tbl_addr <= tbl_addr_d;
    tbl_data <= tbl_data_d;
    mb_kind <= mb_kind_d;
    mb_status <= mb_status_d;
    mb_last <= mb_last_d;
    mb_pos <= mb_pos_d;
    mb_mlen <= mb_mlen_d;
    stg_req_addr_q <= stg_req_addr;
    mb_done_pos_q <= mb_done_pos;
    mb_done_end_q <= mb_done_end;
    dict_req_data_q <= dict_req_data;
    out_count_q <= out_count;
    out_data_q <= out_data;
    out_end_q <= out_end;
    out_status_q <= out_status;
  end

endmodule
