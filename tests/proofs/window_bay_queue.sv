module window_bay_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        win_rd_valid,
  input  logic [10:0] win_rd_addr,
  input  logic        out_valid,
  input  logic [2:0]  out_count,
  input  logic [31:0] out_data,
  input  logic        out_end,
  input  logic        inject_load,
  input  logic        inject_enable,
  input  logic        inject_double
);

  (* keep *) logic started = 1'b0;
  logic first;

  always_ff @(posedge clk) started <= 1'b1;
  assign first = !started;

  logic        gold_win_rsp_valid, gate_win_rsp_valid;
  logic [63:0] gold_win_rsp_data, gate_win_rsp_data;
  logic        gold_win_rsp_err, gate_win_rsp_err;
  logic        gold_inject_armed, gate_inject_armed;
  logic        gold_ecc_corrected, gate_ecc_corrected;
  logic        gold_ecc_uncorrectable, gate_ecc_uncorrectable;

  dcmp_window_bay gold (
    .clk, .rst, .win_rd_valid, .win_rd_addr,
    .win_rsp_valid     (gold_win_rsp_valid),
    .win_rsp_data      (gold_win_rsp_data),
    .win_rsp_err       (gold_win_rsp_err),
    .out_valid, .out_count, .out_data, .out_end, .inject_load, .inject_enable, .inject_double,
    .inject_armed      (gold_inject_armed),
    .ecc_corrected     (gold_ecc_corrected),
    .ecc_uncorrectable (gold_ecc_uncorrectable)
  );

  dcmp_window_bay_mutant gate (
    .clk, .rst, .win_rd_valid, .win_rd_addr,
    .win_rsp_valid     (gate_win_rsp_valid),
    .win_rsp_data      (gate_win_rsp_data),
    .win_rsp_err       (gate_win_rsp_err),
    .out_valid, .out_count, .out_data, .out_end, .inject_load, .inject_enable, .inject_double,
    .inject_armed      (gate_inject_armed),
    .ecc_corrected     (gate_ecc_corrected),
    .ecc_uncorrectable (gate_ecc_uncorrectable)
  );

  always_comb begin
    if (first) assume (rst);

    if (!first) begin
      assert (gold_win_rsp_valid == gate_win_rsp_valid);
      assert (gold_win_rsp_data == gate_win_rsp_data);
      assert (gold_win_rsp_err == gate_win_rsp_err);
      assert (gold_inject_armed == gate_inject_armed);
      assert (gold_ecc_corrected == gate_ecc_corrected);
      assert (gold_ecc_uncorrectable == gate_ecc_uncorrectable);
    end
  end

endmodule
