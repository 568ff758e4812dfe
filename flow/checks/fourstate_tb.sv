`timescale 1ns/1ps

// JUDGE_SCAN_OUT is 0 for a netlist, where each scan_out bit is the last register of its chain and
// holds whatever state that register has, which func mode never uses
module fourstate_tb #(
  parameter bit JUDGE_SCAN_OUT = 1
);

  localparam real PERIOD_NS = 1.066667;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int LITE_RESET_CYCLES = 8;
  localparam int QUIET_EDGES = 3;
  localparam int IDLE_CYCLES = 400;
  localparam int OUTPUT_COUNT = 11;

  logic         clk;
  logic         lite_clk;
  logic         rst_n;
  logic         lite_rst_n;

  logic         s_axis_tready;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         dict_req_valid;
  logic         dict_rsp_ready;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [19:0]  scan_out;

  // idle inputs: no transfer offered, every response taken; data outputs left open
  dcmp_top dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tdata   (128'd0),
    .s_axis_tkeep   (16'd0),
    .s_axis_tid     (2'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tid     (),
    .m_axis_tuser   (),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .dict_req_data  (),
    .dict_req_valid (dict_req_valid),
    .dict_req_ready (1'b1),
    .dict_rsp_data  (64'd0),
    .dict_rsp_count (4'd0),
    .dict_rsp_last  (1'b0),
    .dict_rsp_valid (1'b0),
    .dict_rsp_ready (dict_rsp_ready),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // lite_clk rises with every second rising edge of clk
  initial begin
    clk = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      lite_clk = !lite_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  string names [OUTPUT_COUNT] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "dict_req_valid", "dict_rsp_ready",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "scan_out"
  };
  // the AXI4-Lite outputs count from the end of lite_rst_n's quiet period
  bit is_lite [OUTPUT_COUNT] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 0};

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(s_axis_tready);
      1: return $isunknown(m_axis_tvalid);
      2: return $isunknown(m_axis_tlast);
      3: return $isunknown(dict_req_valid);
      4: return $isunknown(dict_rsp_ready);
      5: return $isunknown(s_axil_awready);
      6: return $isunknown(s_axil_wready);
      7: return $isunknown(s_axil_bvalid);
      8: return $isunknown(s_axil_arready);
      9: return $isunknown(s_axil_rvalid);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  int  core_edge;
  int  lite_edge;
  int  core_quiet_end;
  int  lite_quiet_end;
  int  checked [OUTPUT_COUNT];
  int  unknown_count [OUTPUT_COUNT];
  int  first_unknown [OUTPUT_COUNT];
  int  failures;

  always @(posedge clk) begin
    core_edge <= core_edge + 1;
  end

  always @(posedge lite_clk) begin
    lite_edge <= lite_edge + 1;
  end

  // samples in the middle of each clk cycle, counted in clk edges after both resets fell
  always @(negedge clk) begin
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      if (is_lite[index] ? (lite_quiet_end > 0 && lite_edge >= lite_quiet_end)
                         : (core_quiet_end > 0 && core_edge >= core_quiet_end)) begin
        checked[index]++;
        if (unknown(index)) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = core_edge;
          end
          unknown_count[index]++;
        end
      end
    end
  end

  // both resets fall at the start, from an unknown state, and are released between edges
  initial begin
    core_edge = 0;
    lite_edge = 0;
    core_quiet_end = 0;
    lite_quiet_end = 0;
    failures = 0;
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      checked[index] = 0;
      unknown_count[index] = 0;
    end
    rst_n = 1'b0;
    lite_rst_n = 1'b0;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(PERIOD_NS / 4.0);
        rst_n = 1'b1;
        core_quiet_end = core_edge + QUIET_EDGES;
      end
      begin
        repeat (LITE_RESET_CYCLES) @(posedge lite_clk);
        #(PERIOD_NS / 4.0);
        lite_rst_n = 1'b1;
        lite_quiet_end = lite_edge + QUIET_EDGES;
      end
    join

    repeat (IDLE_CYCLES + 2 * QUIET_EDGES) @(posedge clk);
    @(negedge clk);

    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      if (names[index] == "scan_out" && !JUDGE_SCAN_OUT) begin
        $display("info  fourstate scan_out: not judged, unknown in %0d of %0d cycles", unknown_count[index],
                 checked[index]);
      end else if (checked[index] == 0) begin
        $display("FAIL fourstate %s: never sampled", names[index]);
        failures++;
      end else if (unknown_count[index] != 0) begin
        $display("FAIL fourstate %s: unknown in %0d of %0d cycles, first at clk edge %0d",
                 names[index], unknown_count[index], checked[index], first_unknown[index]);
        failures++;
      end else begin
        $display("PASS fourstate %s: known in all %0d cycles from the end of its quiet period",
                 names[index], checked[index]);
      end
    end
    $display("fourstate: clk edge %0d, %0d outputs unknown after reset", core_edge, failures);
    $finish;
  end

endmodule
