`timescale 1ns/1ps

// the project's testbench, unchanged, with a latency probe on every lane's copy engine: a read is
// taken when the engine sends it on the window port, a copy's read and a context read alike
module window_latency_tb #(
  parameter int LIMIT = 6
);

  dcmp_tb bench ();

  window_latency_probe #(.LANE(0), .LIMIT(LIMIT)) probe0 (
    .clk   (bench.dut.clk),
    .rst   (bench.dut.u_lane0.rst),
    .issue (bench.dut.u_lane0.u_copy_engine.win_rd_valid),
    .back  (bench.dut.u_lane0.u_copy_engine.win_rsp_valid)
  );

  window_latency_probe #(.LANE(1), .LIMIT(LIMIT)) probe1 (
    .clk   (bench.dut.clk),
    .rst   (bench.dut.u_lane1.rst),
    .issue (bench.dut.u_lane1.u_copy_engine.win_rd_valid),
    .back  (bench.dut.u_lane1.u_copy_engine.win_rsp_valid)
  );

  window_latency_probe #(.LANE(2), .LIMIT(LIMIT)) probe2 (
    .clk   (bench.dut.clk),
    .rst   (bench.dut.u_lane2.rst),
    .issue (bench.dut.u_lane2.u_copy_engine.win_rd_valid),
    .back  (bench.dut.u_lane2.u_copy_engine.win_rsp_valid)
  );

  window_latency_probe #(.LANE(3), .LIMIT(LIMIT)) probe3 (
    .clk   (bench.dut.clk),
    .rst   (bench.dut.u_lane3.rst),
    .issue (bench.dut.u_lane3.u_copy_engine.win_rd_valid),
    .back  (bench.dut.u_lane3.u_copy_engine.win_rsp_valid)
  );

endmodule
