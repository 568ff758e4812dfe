`timescale 1ns/1ps

// the project's testbench, unchanged, with a latency probe on every lane's copy engine: a read is
// taken when the engine sends it on the window port, a copy's read and a context read alike.
// Netlists keep only the lane's ports, so a second probe on every lane watches win_rd_valid leave
// the lane and win_rsp_valid arrive. The lane's output register adds one cycle before the read is
// seen at the port and its input register one cycle after the answer is, so the port count plus
// two is the engine's count. On the RTL both probes run and must agree
module window_latency_tb #(
  parameter int LIMIT = 6
);

  localparam int PORT_OFFSET = 2;
`ifdef WINDOW_NETLIST
  localparam string PORT_NAME = "window latency";
`else
  localparam string PORT_NAME = "window latency port";
`endif

  dcmp_tb bench ();

  // lane ports
  window_latency_probe #(.LANE(0), .LIMIT(LIMIT), .OFFSET(PORT_OFFSET), .NAME(PORT_NAME)) port0 (
    .clk   (bench.dut.clk),
    .rst   (bench.dut.u_lane0.rst),
    .issue (bench.dut.u_lane0.win_rd_valid),
    .back  (bench.dut.u_lane0.win_rsp_valid)
  );

  window_latency_probe #(.LANE(1), .LIMIT(LIMIT), .OFFSET(PORT_OFFSET), .NAME(PORT_NAME)) port1 (
    .clk   (bench.dut.clk),
    .rst   (bench.dut.u_lane1.rst),
    .issue (bench.dut.u_lane1.win_rd_valid),
    .back  (bench.dut.u_lane1.win_rsp_valid)
  );

  window_latency_probe #(.LANE(2), .LIMIT(LIMIT), .OFFSET(PORT_OFFSET), .NAME(PORT_NAME)) port2 (
    .clk   (bench.dut.clk),
    .rst   (bench.dut.u_lane2.rst),
    .issue (bench.dut.u_lane2.win_rd_valid),
    .back  (bench.dut.u_lane2.win_rsp_valid)
  );

  window_latency_probe #(.LANE(3), .LIMIT(LIMIT), .OFFSET(PORT_OFFSET), .NAME(PORT_NAME)) port3 (
    .clk   (bench.dut.clk),
    .rst   (bench.dut.u_lane3.rst),
    .issue (bench.dut.u_lane3.win_rd_valid),
    .back  (bench.dut.u_lane3.win_rsp_valid)
  );

`ifndef WINDOW_NETLIST
  // copy engines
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
`endif

endmodule
