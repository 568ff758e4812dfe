`timescale 1ns/1ps

module dcmp_tb;

  localparam int MAX_CASES = 64;
  localparam int MAX_OBJECTS = 48;
  localparam int IN_POOL = 1 << 18;
  localparam int OUT_POOL = 1 << 19;
  localparam string VECTORS = "tests/cases/vectors/";

  // the longest parse of a legal header (plan, Header parse time). A header that the ring cannot
  // complete is requeued, and a full ring of another lane can then be parsed next, so two parses
  // may pass without a stream transfer, and the limit adds a fifth of one as margin
  localparam int HEADER_CYCLES = 48000;
  localparam int HANG_CYCLES = 2 * HEADER_CYCLES + HEADER_CYCLES / 5;

  localparam int OK = 0;
  localparam int FALLBACK = 1;
  localparam int CORRUPT = 2;
  localparam int ECC_ERROR = 3;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] ECC_INJECT_ADDRESS = 12'h008;
  localparam logic [11:0] LANE_STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] OBJECTS_ADDRESS = 12'h020;
  localparam logic [11:0] ECC_CORRECTED_ADDRESS = 12'h030;
  localparam logic [11:0] ECC_UNCORRECTABLE_ADDRESS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h44434D50;

  // clocks and resets
  real    period_ns;
  real    half_ns;
  real    quarter_ns;
  logic   clk;
  logic   lite_clk;
  logic   rst_n;
  logic   lite_rst_n;
  logic   dict_hold;
  logic   dict_unit_rst_n;
  logic   armed;
  logic   lite_armed;
  longint cycle;

  // device ports
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic [1:0]   s_axis_tid;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic [1:0]   m_axis_tid;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [31:0]  dict_req_data;
  logic         dict_req_valid;
  logic         dict_req_ready;
  logic [63:0]  dict_rsp_data;
  logic [3:0]   dict_rsp_count;
  logic         dict_rsp_last;
  logic         dict_rsp_valid;
  logic         dict_rsp_ready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  // vector cases
  string       case_name [0:MAX_CASES-1];
  int          case_in_base [0:MAX_CASES-1];
  int          case_in_length [0:MAX_CASES-1];
  int          case_out_base [0:MAX_CASES-1];
  int          case_out_length [0:MAX_CASES-1];
  int          case_status [0:MAX_CASES-1];
  int          case_total;
  int          in_top;
  int          out_top;
  logic [7:0]  in_pool [0:IN_POOL-1];
  logic [7:0]  out_pool [0:OUT_POOL-1];
  logic [31:0] info_buffer [0:7];

  // objects of each TID, in the order sent
  int object_case [0:3][0:MAX_OBJECTS-1];
  int object_reference [0:3][0:MAX_OBJECTS-1];
  int object_expect [0:3][0:MAX_OBJECTS-1];
  int object_total [0:3];
  int source_object [0:3];
  int source_offset [0:3];
  int source_budget [0:3];
  int source_beats [0:3];
  int sink_object [0:3];
  int sink_offset [0:3];
  int ended [0:3];
  int last_status [0:3];
  int last_tid;
  logic [63:0] active_cases;

  // traffic settings
  int gap_percent;
  int ready_percent;
  int random_order;
  int stall_tid;
  int stall_after;
  int stall_length;
  int stall_left;
  int hold_ready;

  // results and figures
  string  test_name;
  bit     failed;
  int     checked_objects;
  longint checked_bytes;
  int     input_beats;
  int     output_beats;
  bit     measuring;
  longint first_in_cycle;
  longint last_out_cycle;
  longint output_bytes;
  bit     tid_started [0:3];
  int     started_count;
  longint all_started_cycle;
  longint all_started_bytes;
  longint first_end_cycle;
  longint first_end_bytes;

  // checks
  bit     core_in_reset;
  int     since_release;
  int     since_fall;
  bit     keep_offer = 0;
  logic         last_m_valid;
  logic         last_m_ready;
  logic [255:0] last_m_data;
  logic [31:0]  last_m_keep;
  logic [1:0]   last_m_tid;
  logic [1:0]   last_m_user;
  logic         last_m_last;
  logic         last_s_stalled;
  logic [127:0] last_s_data;
  logic [15:0]  last_s_keep;
  logic [1:0]   last_s_tid;
  logic         last_s_last;
  longint cycle_limit;
  int     idle_cycles;
  int     hang_limit;
  int     dict_errors;
  int     lite_errors;
  int     stray_at_release;

  // hazard records of a case: kind 1 a held context read (pair address, reads of that address
  // without it), kind 2 a dictionary reference (request word, stream bit after the first literal
  // that follows a word whose answer the lane awaits, or 0)
  localparam int MAX_HAZARDS = 256;
  logic [31:0] hazard_buffer [0:3*MAX_HAZARDS];
  int          hazard_total;
  int          hazard_kind [0:MAX_HAZARDS-1];
  logic [31:0] hazard_a [0:MAX_HAZARDS-1];
  logic [31:0] hazard_b [0:MAX_HAZARDS-1];

  // request order at the dictionary port: each lane's word, and the lanes in the order that their
  // requests were made, while armed
  logic [31:0] order_word [0:3];
  int          order_lane [0:3];
  int          order_total;
  int          order_sent;
  bit          order_armed;
  logic [63:0] order_line [0:6];

  // read faults in the window macros, with the reads that the bays must count
  int     fault_corrected [0:3];
  int     fault_uncorrectable [0:3];
  int     fault_plan_left [0:3];
  int     window_corrected [0:3];
  int     window_uncorrectable [0:3];
  int     window_reads [0:3];

  assign dict_unit_rst_n = rst_n | dict_hold;

  dcmp_top dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tid     (s_axis_tid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .dict_req_data  (dict_req_data),
    .dict_req_valid (dict_req_valid),
    .dict_req_ready (dict_req_ready),
    .dict_rsp_data  (dict_rsp_data),
    .dict_rsp_count (dict_rsp_count),
    .dict_rsp_last  (dict_rsp_last),
    .dict_rsp_valid (dict_rsp_valid),
    .dict_rsp_ready (dict_rsp_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tb_dict_unit u_dict (
    .clk          (clk),
    .rst_n        (dict_unit_rst_n),
    .active_cases (active_cases),
    .req_data     (dict_req_data),
    .req_valid    (dict_req_valid),
    .req_ready    (dict_req_ready),
    .rsp_data     (dict_rsp_data),
    .rsp_count    (dict_rsp_count),
    .rsp_last     (dict_rsp_last),
    .rsp_valid    (dict_rsp_valid),
    .rsp_ready    (dict_rsp_ready),
    .errors       (dict_errors)
  );

  tb_lite_master u_lite (
    .clk     (lite_clk),
    .rst_n   (lite_rst_n),
    .armed   (lite_armed),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready),
    .errors  (lite_errors)
  );

  // lite_clk rises on every second rising edge of clk
  initial begin
    period_ns = 1.066667;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.6f ns", period_ns);
    half_ns = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
    clk = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #(half_ns);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #(half_ns);
      clk = 1'b0;
    end
  end

  function automatic string status_name(input int status);
    case (status)
      OK: return "OK";
      FALLBACK: return "FALLBACK";
      CORRUPT: return "CORRUPT";
      ECC_ERROR: return "ECC_ERROR";
      default: return "UNKNOWN";
    endcase
  endfunction

  // $finish lets the time step run on, so only the first failure is printed
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("ERROR at cycle %0d: %s", cycle, message);
      $display("BENCH FAIL test=%s: %s", test_name, message);
    end
    $finish;
  endtask

  // vector loading
  task automatic load_case(input string name, output int index);
    string stem;
    stem = {VECTORS, name};
    for (int i = 0; i < 8; i++)
      info_buffer[i] = '0;
    $readmemh({stem, ".info.hex"}, info_buffer, 0, 4);
    if (case_total >= MAX_CASES)
      fail("too many cases");
    index = case_total;
    case_total = case_total + 1;
    case_name[index] = name;
    case_in_length[index] = int'(info_buffer[0]);
    case_out_length[index] = int'(info_buffer[1]);
    case_status[index] = int'(info_buffer[2]);
    case_in_base[index] = in_top;
    case_out_base[index] = out_top;
    if (case_in_length[index] < 1 || in_top + case_in_length[index] > IN_POOL)
      fail($sformatf("%s: input length %0d does not fit", name, case_in_length[index]));
    if (out_top + case_out_length[index] > OUT_POOL)
      fail($sformatf("%s: output length %0d does not fit", name, case_out_length[index]));
    if (case_status[index] > CORRUPT)
      fail($sformatf("%s: status %0d in its info file", name, case_status[index]));
    $readmemh({stem, ".in.hex"}, in_pool, in_top, in_top + case_in_length[index] - 1);
    if (case_out_length[index] > 0)
      $readmemh({stem, ".out.hex"}, out_pool, out_top, out_top + case_out_length[index] - 1);
    if (info_buffer[3] != 0)
      u_dict.load(index, {stem, ".dict.hex"}, int'(info_buffer[3]));
    in_top = in_top + case_in_length[index];
    out_top = out_top + case_out_length[index];
  endtask

  task automatic add_object(input int tid, input int index, input int expect_status);
    if (object_total[tid] >= MAX_OBJECTS)
      fail("too many objects on one TID");
    object_case[tid][object_total[tid]] = index;
    object_reference[tid][object_total[tid]] = index;
    object_expect[tid][object_total[tid]] = expect_status < 0 ? case_status[index] : expect_status;
    object_total[tid] = object_total[tid] + 1;
  endtask

  task automatic find_case(input string name, output int index);
    index = -1;
    for (int i = 0; i < case_total; i++)
      if (case_name[i] == name)
        index = i;
    if (index < 0)
      load_case(name, index);
  endtask

  task automatic add_named(input int tid, input string name);
    int index;
    find_case(name, index);
    add_object(tid, index, -1);
  endtask

  // output checked against another case's bytes, for an input whose lane reads zeros past its end
  task automatic add_checked_against(input int tid, input string name, input string reference);
    int index;
    int other;
    find_case(name, index);
    find_case(reference, other);
    add_object(tid, index, case_status[other]);
    object_reference[tid][object_total[tid] - 1] = other;
  endtask

  function automatic bit all_done();
    for (int t = 0; t < 4; t++)
      if (sink_object[t] < object_total[t] || source_object[t] < object_total[t])
        return 0;
    return 1;
  endfunction

  // objects not yet ended are lost and sent again
  task automatic core_reset_actions();
    if (!keep_offer)
      s_axis_tvalid <= 1'b0;
    for (int t = 0; t < 4; t++) begin
      source_object[t] = sink_object[t];
      source_offset[t] = 0;
      sink_offset[t] = 0;
      ended[t] = 0;
      last_status[t] = 0;
    end
    last_m_valid = 1'b0;
  endtask

  task automatic check_core_outputs();
    // the first three edges after the fall may still take transfers
    if (!rst_n && since_fall < 4)
      return;
    if ($isunknown({s_axis_tready, m_axis_tvalid, dict_req_valid, dict_rsp_ready}))
      fail($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b dict_req_valid %b dict_rsp_ready %b",
                     s_axis_tready, m_axis_tvalid, dict_req_valid, dict_rsp_ready));
    // quiet as sampled on the fourth edge after the fall and on every edge up to the third after the rise
    if (!rst_n || since_release < 3) begin
      if (s_axis_tready || m_axis_tvalid || dict_req_valid || !dict_rsp_ready)
        fail($sformatf("port active in core reset or its quiet period (edge %s%0d): s_axis_tready %b m_axis_tvalid %b dict_req_valid %b dict_rsp_ready %b",
                       rst_n ? "R" : "E", rst_n ? since_release + 1 : since_fall, s_axis_tready, m_axis_tvalid, dict_req_valid, dict_rsp_ready));
    end else begin
      if (dict_req_valid && since_release < 64)
        fail($sformatf("dictionary request %0d cycles after the core reset", since_release));
      if (!dict_rsp_ready)
        fail("dict_rsp_ready low");
      if (last_s_stalled && (!s_axis_tvalid || s_axis_tdata !== last_s_data || s_axis_tkeep !== last_s_keep
                             || s_axis_tid !== last_s_tid || s_axis_tlast !== last_s_last))
        fail("bench changed an s_axis beat while valid and not ready");
      if (((s_axis_tkeep + 16'd1) & s_axis_tkeep) != 0 || (s_axis_tvalid && !s_axis_tlast && s_axis_tkeep != 16'hFFFF))
        fail("bench sent a beat with a bad tkeep");
      if (last_m_valid && !last_m_ready) begin
        if (!m_axis_tvalid || m_axis_tdata !== last_m_data || m_axis_tkeep !== last_m_keep
            || m_axis_tid !== last_m_tid || m_axis_tuser !== last_m_user || m_axis_tlast !== last_m_last)
          fail("m_axis beat changed while valid and not ready");
      end
    end
  endtask

  function automatic int order_owner(input logic [31:0] word);
    for (int lane = 0; lane < 4; lane++)
      if (order_word[lane] == word)
        return lane;
    return -1;
  endfunction

  task automatic check_order();
    int lane;
    int expected;
    lane = order_owner(dict_req_data);
    if (order_sent >= order_total) begin
      fail($sformatf("dictionary request %08h at cycle %0d after the %0d requests of the order case",
                     dict_req_data, cycle, order_total));
      return;
    end
    expected = order_lane[order_sent];
    if (lane < 0)
      fail($sformatf("dictionary request %08h at cycle %0d is no lane's word of the order case", dict_req_data, cycle));
    else if (lane != expected)
      fail($sformatf("dictionary request order: lane %0d's request left the port at cycle %0d while lane %0d's, made earlier, was still waiting",
                     lane, cycle, expected));
    else
      $display("order: lane %0d's request left the port at cycle %0d", lane, cycle);
    order_sent = order_sent + 1;
  endtask

  task automatic check_beat();
    int t;
    int index;
    int count;
    int base;
    int position;
    int expected_status;
    t = int'(m_axis_tid);
    if ($isunknown({m_axis_tid, m_axis_tkeep, m_axis_tlast, m_axis_tuser}))
      fail($sformatf("m_axis beat with unknown tid %b, tkeep %h, tlast %b or tuser %b", m_axis_tid, m_axis_tkeep, m_axis_tlast, m_axis_tuser));
    if (sink_object[t] >= object_total[t]) begin
      fail($sformatf("output beat on tid %0d, which has no object in flight", t));
      return;
    end
    index = object_reference[t][sink_object[t]];
    if (((m_axis_tkeep + 32'd1) & m_axis_tkeep) != 0)
      fail($sformatf("tid %0d object %0d: tkeep %h is not contiguous from bit 0", t, sink_object[t], m_axis_tkeep));
    if (!m_axis_tlast && m_axis_tkeep != 32'hFFFF_FFFF)
      fail($sformatf("tid %0d object %0d: beat without tlast has tkeep %h", t, sink_object[t], m_axis_tkeep));
    if (!m_axis_tlast && m_axis_tuser != 0)
      fail($sformatf("tid %0d object %0d: tuser %0d on a beat without tlast", t, sink_object[t], m_axis_tuser));
    count = $countones(m_axis_tkeep);
    base = case_out_base[index];
    position = sink_offset[t];
    if (position + count > case_out_length[index])
      fail($sformatf("tid %0d object %0d (%s): output runs to byte %0d, expected %0d bytes",
                     t, sink_object[t], case_name[index], position + count, case_out_length[index]));
    for (int i = 0; i < count; i++)
      if (m_axis_tdata[8 * i +: 8] !== out_pool[base + position + i])
        fail($sformatf("mismatch tid %0d object %0d (%s) byte %0d: expected %02h, got %02h",
                       t, sink_object[t], case_name[index], position + i, out_pool[base + position + i], m_axis_tdata[8 * i +: 8]));
    note_copy_beat(t, position, count);
    sink_offset[t] = position + count;
    output_beats = output_beats + 1;

    if (measuring) begin
      if (!tid_started[t]) begin
        tid_started[t] = 1;
        started_count = started_count + 1;
        if (started_count == 4) begin
          all_started_cycle = cycle;
          all_started_bytes = output_bytes;
        end
      end
      output_bytes = output_bytes + longint'(count);
      last_out_cycle = cycle;
    end

    if (stall_tid == t && stall_length > 0 && sink_offset[t] >= stall_after) begin
      stall_left = stall_length;
      stall_length = 0;
      $display("m_axis_tready held low for %0d cycles from tid %0d byte %0d", stall_left, t, sink_offset[t]);
    end

    if (m_axis_tlast) begin
      expected_status = object_expect[t][sink_object[t]];
      if (int'(m_axis_tuser) != expected_status)
        fail($sformatf("tid %0d object %0d (%s): status %s after %0d bytes, expected %s",
                       t, sink_object[t], case_name[index], status_name(int'(m_axis_tuser)), sink_offset[t], status_name(expected_status)));
      if (expected_status == OK && sink_offset[t] != case_out_length[index])
        fail($sformatf("tid %0d object %0d (%s): ended OK after %0d bytes, expected %0d",
                       t, sink_object[t], case_name[index], sink_offset[t], case_out_length[index]));
      $display("tid %0d object %0d %s: %0d of %0d bytes, status %s", t, sink_object[t], case_name[index],
               sink_offset[t], case_out_length[index], status_name(expected_status));
      if (measuring && first_end_cycle < 0) begin
        first_end_cycle = cycle;
        first_end_bytes = output_bytes;
      end
      checked_objects = checked_objects + 1;
      checked_bytes = checked_bytes + longint'(sink_offset[t]);
      last_status[t] = expected_status;
      ended[t] = ended[t] + 1;
      sink_object[t] = sink_object[t] + 1;
      sink_offset[t] = 0;
    end
  endtask

  function automatic bit tid_can_send(input int t);
    return source_object[t] < object_total[t] && source_budget[t] != 0;
  endfunction

  task automatic present_beat(input int t);
    int index;
    int base;
    int left;
    logic [127:0] data;
    index = object_case[t][source_object[t]];
    base = case_in_base[index] + source_offset[t];
    left = case_in_length[index] - source_offset[t];
    data = {$urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < 16; i++)
      if (i < left)
        data[8 * i +: 8] = in_pool[base + i];
    s_axis_tdata <= data;
    s_axis_tkeep <= left >= 16 ? 16'hFFFF : 16'((32'd1 << left) - 1);
    s_axis_tlast <= left <= 16;
    s_axis_tid <= 2'(t);
    s_axis_tvalid <= 1'b1;
  endtask

  task automatic feed_input();
    int t;
    int start;
    bit accepted;
    bit found;
    accepted = s_axis_tvalid && s_axis_tready === 1'b1;
    if (accepted) begin
      t = int'(s_axis_tid);
      if (measuring && first_in_cycle < 0)
        first_in_cycle = cycle;
      input_beats = input_beats + 1;
      source_beats[t] = source_beats[t] + 1;
      if (source_budget[t] > 0)
        source_budget[t] = source_budget[t] - 1;
      if (s_axis_tlast) begin
        source_object[t] = source_object[t] + 1;
        source_offset[t] = 0;
      end else begin
        source_offset[t] = source_offset[t] + 16;
      end
    end
    if (accepted || !s_axis_tvalid) begin
      found = 0;
      if (gap_percent == 0 || $urandom_range(99) >= gap_percent) begin
        start = random_order != 0 ? int'($urandom_range(3)) : last_tid;
        for (int k = 1; k <= 4 && !found; k++) begin
          t = (start + k) % 4;
          if (tid_can_send(t)) begin
            found = 1;
            last_tid = t;
            present_beat(t);
          end
        end
      end
      if (!found) begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {$urandom, $urandom, $urandom, $urandom};
        s_axis_tid <= 2'($urandom);
      end
    end
  endtask

  task automatic drive_ready();
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      m_axis_tready <= 1'b0;
    end else if (hold_ready != 0) begin
      m_axis_tready <= 1'b0;
    end else if (ready_percent >= 100) begin
      m_axis_tready <= 1'b1;
    end else begin
      m_axis_tready <= $urandom_range(99) < ready_percent;
    end
  endtask

  task automatic update_active();
    logic [63:0] mask;
    int last;
    mask = '0;
    for (int t = 0; t < 4; t++) begin
      last = source_object[t] < object_total[t] ? source_object[t] : object_total[t] - 1;
      for (int i = sink_object[t]; i <= last; i++)
        mask[object_case[t][i]] = 1'b1;
    end
    active_cases = mask;
  endtask

  task automatic show_state();
    int index;
    for (int t = 0; t < 4; t++) begin
      if (sink_object[t] < object_total[t]) begin
        index = object_case[t][sink_object[t]];
        $display("tid %0d: object %0d (%s) has %0d of %0d bytes out", t, sink_object[t], case_name[index],
                 sink_offset[t], case_out_length[index]);
      end
      if (source_object[t] < object_total[t]) begin
        index = object_case[t][source_object[t]];
        $display("tid %0d: object %0d (%s) has %0d of %0d bytes in", t, source_object[t], case_name[index],
                 source_offset[t], case_in_length[index]);
      end
    end
    $display("s_axis_tvalid %b tid %0d tready %b, m_axis_tvalid %b tready %b, dictionary requests waiting %0d",
             s_axis_tvalid, s_axis_tid, s_axis_tready, m_axis_tvalid, m_axis_tready, u_dict.queue_used);
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      core_in_reset = 1;
      since_release = 0;
      if (since_fall < 1000000)
        since_fall = since_fall + 1;
    end else if (core_in_reset) begin
      core_in_reset = 0;
      since_release = 0;
    end else if (since_release < 1000000) begin
      since_release = since_release + 1;
    end
    if (rst_n)
      since_fall = 0;

    if (armed)
      check_core_outputs();

    if (!rst_n) begin
      core_reset_actions();
    end else begin
      if (armed && m_axis_tvalid && m_axis_tready)
        check_beat();
      if (order_armed && dict_req_valid === 1'b1 && dict_req_ready)
        check_order();
      feed_input();
    end
    last_s_stalled = rst_n && s_axis_tvalid && s_axis_tready !== 1'b1;
    last_s_data = s_axis_tdata;
    last_s_keep = s_axis_tkeep;
    last_s_tid = s_axis_tid;
    last_s_last = s_axis_tlast;
    last_m_valid = m_axis_tvalid;
    last_m_ready = m_axis_tready;
    last_m_data = m_axis_tdata;
    last_m_keep = m_axis_tkeep;
    last_m_tid = m_axis_tid;
    last_m_user = m_axis_tuser;
    last_m_last = m_axis_tlast;
    if (!rst_n)
      last_m_valid = 1'b0;

    drive_ready();
    update_active();

    if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready) || all_done())
      idle_cycles = 0;
    else
      idle_cycles = idle_cycles + 1;
    if (idle_cycles > hang_limit) begin
      show_state();
      fail($sformatf("time-out: no stream transfer for %0d cycles with objects in flight", hang_limit));
    end
    if (cycle > cycle_limit) begin
      show_state();
      fail($sformatf("time-out: watchdog at %0d cycles", cycle_limit));
    end
    if (dict_errors != 0)
      fail("dictionary port error, see above");
    if (lite_errors != 0)
      fail("register port error, see above");
  end

  // timing helpers
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done();
    while (!all_done())
      @(posedge clk);
    cycles(4);
  endtask

  // phase 0 is a clk cycle that starts with a lite_clk rising edge, phase 1 the cycle after
  task automatic at_phase(input int phase);
    @(posedge clk);
    #(quarter_ns);
    if (lite_clk != (phase == 0)) begin
      @(posedge clk);
      #(quarter_ns);
    end
  endtask

  task automatic core_reset(input int phase, input int length);
    at_phase(phase);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(quarter_ns);
    u_dict.stray_beats = stray_at_release;
    rst_n = 1'b1;
  endtask

  // the beat offered from the first cycle after rst_n rises, and the cycle that takes it
  task automatic first_beat_after_reset();
    longint release_cycle;
    release_cycle = cycle;
    @(posedge clk);
    #(quarter_ns);
    if (!s_axis_tvalid)
      fail("no s_axis beat offered in the first cycle after rst_n");
    while (!(s_axis_tvalid && s_axis_tready === 1'b1)) begin
      @(posedge clk);
      #(quarter_ns);
      if (cycle - release_cycle > 32)
        fail("the beat offered after rst_n was not taken within 32 cycles");
    end
    $display("first beat after rst_n taken %0d cycles after the release", cycle - release_cycle);
  endtask

  task automatic lite_reset(input int phase);
    at_phase(phase);
    lite_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #(quarter_ns);
    lite_rst_n = 1'b1;
  endtask

  task automatic both_reset(input int phase);
    at_phase(phase);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #(quarter_ns);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
  endtask

  // register access
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    bit aborted;
    u_lite.write(address, data, resp, aborted);
    if (aborted)
      fail($sformatf("write of %03h aborted by lite_rst_n", address));
    if (resp !== 2'b00)
      fail($sformatf("write of %03h answered %b", address, resp));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    bit aborted;
    u_lite.read(address, data, resp, aborted);
    if (aborted)
      fail($sformatf("read of %03h aborted by lite_rst_n", address));
    if (resp !== 2'b00)
      fail($sformatf("read of %03h answered %b", address, resp));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %s (%03h) reads %08h, expected %08h", what, address, data & mask, expected & mask));
  endtask

  task automatic check_counters(input int corrected [0:3], input int uncorrectable [0:3]);
    for (int n = 0; n < 4; n++) begin
      reg_expect(OBJECTS_ADDRESS + 12'(4 * n), 32'(ended[n]), '1, $sformatf("OBJECTS[%0d]", n));
      reg_expect(ECC_CORRECTED_ADDRESS + 12'(4 * n), 32'(corrected[n]), '1, $sformatf("ECC_CORRECTED[%0d]", n));
      reg_expect(ECC_UNCORRECTABLE_ADDRESS + 12'(4 * n), 32'(uncorrectable[n]), '1, $sformatf("ECC_UNCORRECTABLE[%0d]", n));
    end
  endtask

  task automatic check_objects_counters();
    for (int n = 0; n < 4; n++)
      reg_expect(OBJECTS_ADDRESS + 12'(4 * n), 32'(ended[n]), '1, $sformatf("OBJECTS[%0d]", n));
  endtask

  // a lane may still drop the tail of an object that ended early, so let its ring drain first
  task automatic check_lane_status();
    cycles(300);
    for (int n = 0; n < 4; n++)
      reg_expect(LANE_STATUS_ADDRESS + 12'(4 * n), 32'(last_status[n]), 32'h0000_0103, $sformatf("LANE_STATUS[%0d]", n));
  endtask

  task automatic configure_traffic(input int gaps, input int ready);
    gap_percent = gaps;
    ready_percent = ready;
    random_order = gaps > 0 ? 1 : 0;
  endtask

  task automatic start_measure();
    measuring = 1;
    first_in_cycle = -1;
    last_out_cycle = -1;
    output_bytes = 0;
    started_count = 0;
    for (int t = 0; t < 4; t++)
      tid_started[t] = 0;
    all_started_cycle = -1;
    all_started_bytes = 0;
    first_end_cycle = -1;
    first_end_bytes = 0;
  endtask

  // runs
  task automatic run_workload();
    int index;
    real steady;
    real whole;
    for (int t = 0; t < 4; t++) begin
      load_case($sformatf("workload%0d", t), index);
      add_object(t, index, -1);
    end
    u_dict.configure(16, 16, 0, 0, 100, 0);
    configure_traffic(0, 100);
    cycle_limit = cycle + 400000;
    start_measure();
    wait_done();
    if (all_started_cycle < 0 || first_end_cycle < all_started_cycle)
      fail("the first object ended before every TID had output");
    steady = real'(first_end_bytes - all_started_bytes) / real'(first_end_cycle - all_started_cycle + 1);
    whole = real'(output_bytes) / real'(last_out_cycle - first_in_cycle + 1);
    $display("all four TIDs out at cycle %0d, first object ended at cycle %0d, %0d bytes between",
             all_started_cycle, first_end_cycle, first_end_bytes - all_started_bytes);
    $display("run from cycle %0d to %0d, %0d bytes", first_in_cycle, last_out_cycle, output_bytes);
    $display("FIGURE workload_bytes_per_cycle %0.4f", steady);
    $display("FIGURE workload_run_bytes_per_cycle %0.4f", whole);
    check_objects_counters();
    check_lane_status();
  endtask

  task automatic run_directed();
    // each status other than OK is followed by an OK object on its TID
    add_named(0, "small_q5");
    add_named(0, "flipped");
    add_named(0, "repeat");
    add_named(0, "window16");
    add_named(0, "dict_words");
    add_named(0, "empty");
    add_named(1, "small_q11");
    add_named(1, "truncated");
    add_named(1, "far_copy");
    add_named(1, "many_codes");
    add_named(1, "shared_table");
    add_named(2, "context_wait");
    add_named(2, "small_q0");
    add_named(2, "long_codes");
    add_named(2, "pool_overflow");
    add_named(2, "flat_code");
    add_named(3, "random");
    add_named(3, "small_q1");
    add_named(3, "overlap_context");
    add_named(3, "empty");
    add_named(3, "metadata");

    // hand-made streams on every lane: block switches, 16 literal codes, long lengths, faults
    for (int t = 0; t < 4; t++) begin
      add_named(t, "block_switch");
      add_named(t, "sixteen_codes");
    end
    add_named(0, "insert_past_end");
    add_named(0, "dict_long");
    add_named(0, "raw_cut");
    add_named(0, "small_q5");
    add_named(1, "copy_past_end");
    add_named(1, "repeat_past_zero");
    add_named(1, "long_lengths");
    add_named(1, "truncated_metadata");
    add_named(1, "dict_words");
    add_named(2, "short_distance_zero");
    add_named(2, "dict_long");
    add_named(2, "word_length_bad");
    add_named(2, "empty");
    add_named(2, "raw_cut");
    add_named(3, "transform_bad");
    add_named(3, "truncated_metadata");
    add_named(3, "small_q11");
    add_named(1, "metadata_cut");
    add_named(1, "small_q5");
    add_named(0, "dict_end");
    add_checked_against(2, "raw_data_cut", "raw_data_prefix");
    add_named(2, "small_q11");
    add_named(3, "dict_end");
    u_dict.configure(1, 40, 0, 50, 70, 20);
    configure_traffic(5, 100);
    cycle_limit = cycle + 250000;
    wait_done();
    check_idle_registers_counted();

    // lane 3 decodes with all 16 literal codes while the parser writes another lane's table 3
    configure_traffic(0, 100);
    add_named(3, "sixteen_long");
    while (sink_offset[3] == 0)
      @(posedge clk);
    add_named(0, "sixteen_codes");
    add_named(1, "sixteen_codes");
    wait_done();

    // switch codes of 1 to 15 bits, of one length and of 34 symbols, on the lanes 2 and 3
    configure_traffic(5, 100);
    add_named(2, "switch_deep");
    add_named(3, "switch_deep");
    cycle_limit = cycle + 200000;
    wait_done();
    check_idle_registers_counted();
  endtask

  task automatic load_hazards(input string name);
    for (int i = 0; i <= 3 * MAX_HAZARDS; i++)
      hazard_buffer[i] = '0;
    $readmemh({VECTORS, name, ".hazards.hex"}, hazard_buffer);
    hazard_total = int'(hazard_buffer[0]);
    if (hazard_total > MAX_HAZARDS)
      fail($sformatf("%s: %0d hazard records", name, hazard_total));
    for (int i = 0; i < hazard_total; i++) begin
      hazard_kind[i] = int'(hazard_buffer[1 + 3 * i]);
      hazard_a[i] = hazard_buffer[2 + 3 * i];
      hazard_b[i] = hazard_buffer[3 + 3 * i];
    end
  endtask

  // The two hazards of the review, measured at the macros and the dictionary port while held_name
  // decodes on held_tid and word_name on word_tid, with no other object in flight.
  //
  // A context read that the read rule holds at its handover (the model lists the copies whose pair
  // lies within 9 pairs of their own position) is counted once its pair is read more often than
  // the copies' own reads and the other context reads can account for.
  //
  // A word answer is late when the lane has already taken the first literal after the word. A
  // staging read of ring word w shows that every bit before word w - 1 was taken, since the bit
  // reader asks for a word only when it holds at most the one before. So the answer is counted
  // late when the lane's ring is read at the word after the literal's end no later than the
  // response's last beat reaches the port
  task automatic hazard_phase(input int held_tid, input string held_name, input int word_tid, input string word_name);
    int reads_before [0:2047];
    int held_seen;
    int held_candidates;
    int word_seen;
    int word_candidates;
    int base;
    int top;
    int ring_reads;
    int requests;
    int answers;
    int word;
    int offset;
    int index;
    longint reached [0:255];
    longint answered [0:MAX_HAZARDS-1];
    logic [31:0] asked [0:MAX_HAZARDS-1];

    find_case(word_name, index);
    if (case_in_length[index] > 4096)
      fail($sformatf("%s is longer than the staging ring", word_name));
    for (int a = 0; a < 2048; a++)
      reads_before[a] = fakeram7_2048x39_faults::address_reads[held_tid][a];
    base = source_beats[word_tid] % 256;
    top = -1;
    requests = 0;
    answers = 0;
    ring_reads = fakeram_256x128_reads::reads[word_tid];
    add_named(held_tid, held_name);
    add_named(word_tid, word_name);
    while (!all_done()) begin
      @(posedge clk);
      if (dict_req_valid && dict_req_ready && requests < MAX_HAZARDS) begin
        asked[requests] = dict_req_data;
        requests = requests + 1;
      end
      if (dict_rsp_valid && dict_rsp_last && answers < MAX_HAZARDS) begin
        answered[answers] = cycle;
        answers = answers + 1;
      end
      // the parser also reads the ring for the header, before the lane's first request
      if (fakeram_256x128_reads::reads[word_tid] != ring_reads) begin
        ring_reads = fakeram_256x128_reads::reads[word_tid];
        word = (int'(fakeram_256x128_reads::address[word_tid]) - base + 256) % 256;
        if (requests > 0 && word > top) begin
          for (int w = top + 1; w <= word; w++)
            reached[w] = cycle;
          top = word;
        end
      end
    end
    cycles(4);

    load_hazards(held_name);
    held_seen = 0;
    held_candidates = 0;
    for (int i = 0; i < hazard_total; i++) begin
      if (hazard_kind[i] == 1) begin
        held_candidates = held_candidates + 1;
        offset = int'(hazard_a[i]);
        if (fakeram7_2048x39_faults::address_reads[held_tid][offset] - reads_before[offset] > int'(hazard_b[i]))
          held_seen = held_seen + 1;
      end
    end

    load_hazards(word_name);
    word_seen = 0;
    word_candidates = 0;
    word = 0;
    for (int i = 0; i < hazard_total; i++) begin
      if (hazard_kind[i] == 2) begin
        if (word >= requests || asked[word] !== hazard_a[i])
          fail($sformatf("%s: dictionary request %0d is not the model's %08h", word_name, word, hazard_a[i]));
        if (hazard_b[i] != 0) begin
          word_candidates = word_candidates + 1;
          offset = int'((hazard_b[i] + 127) / 128) + 1;
          if (offset <= top && word < answers && reached[offset] <= answered[word])
            word_seen = word_seen + 1;
        end
        word = word + 1;
      end
    end

    $display("%s: %0d of %0d context reads held back by the read rule were sent", held_name, held_seen, held_candidates);
    $display("%s: %0d of %0d awaited word answers came after the first literal", word_name, word_seen, word_candidates);
    $display("FIGURE review_held_context_reads %0d", held_seen);
    $display("FIGURE review_late_word_answers %0d", word_seen);
    if (held_seen == 0)
      fail($sformatf("%s reached no context read held back by the read rule", held_name));
    if (word_seen == 0)
      fail($sformatf("%s reached no word answer after a first literal", word_name));
  endtask

  // held context reads, block switches behind copies, words and uncompressed meta-blocks, words behind
  // long copies, and headers of 256 and 257 ring words. Each header keeps the parser for about 15,000
  // cycles with its ring full, so no other lane gets a header meanwhile
  task automatic run_review_cases();
    cycle_limit = cycle + 150000;

    // answers near the 64 cycles that the unit may take, so the lane meets them late
    u_dict.configure(48, 60, 0, 50, 100, 0);
    configure_traffic(5, 100);
    hazard_phase(0, "r1_held", 2, "late_words");
    u_dict.configure(1, 40, 0, 50, 70, 20);

    // responses longer than their words, which none of these objects takes a literal context from
    u_dict.long_percent = 100;
    add_named(0, "dict_long");
    add_named(0, "header_257");
    add_named(0, "small_q5");
    add_named(1, "r4_copy");
    add_named(1, "c5_words");
    add_named(2, "r4_dict");
    add_named(2, "header_256");
    add_named(3, "r4_raw");
    add_named(3, "r4_dict");
    wait_done();
    u_dict.long_percent = 0;
    check_idle_registers_counted();
    run_seed_cases();
    run_boundary_cases();
    run_decoder_waits();
    run_overrun_cases();
    run_order_cases();
  endtask

  task automatic set_order_word(input int lane, input string name);
    $readmemh({VECTORS, name, ".dict.hex"}, order_line, 0, 6);
    order_word[lane] = order_line[0][31:0];
  endtask

  // Lone words on lanes 2, 1 and 0 while the unit holds dict_req_ready low. Lane 2's request waits at
  // the port, and lane 1's and lane 0's in the arbiter until the unit takes requests again. Lane 0's
  // object starts 500 cycles more after lane 1's than lane 2's took from its start to the port, so
  // lane 1's request is the older one. The second round releases the port one cycle later, so that a
  // fault of the age bits that turns over every cycle is met on both phases.
  task automatic run_order_cases();
    longint start;
    longint reached;
    configure_traffic(0, 100);
    u_dict.configure(16, 16, 0, 0, 100, 0);
    set_order_word(0, "order_third");
    set_order_word(1, "order_second");
    set_order_word(2, "order_first");
    order_word[3] = '1;
    order_lane = '{2, 1, 0, 3};
    order_total = 3;
    for (int round = 0; round < 2; round++) begin
      order_sent = 0;
      order_armed = 1;
      u_dict.hold_requests = 1;
      add_named(2, "order_first");
      start = cycle;
      while (dict_req_valid !== 1'b1) begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          show_state();
          fail("lane 2's request of the order case did not reach the port within 20,000 cycles");
        end
      end
      reached = cycle - start;
      $display("order round %0d: lane 2's request at the port %0d cycles after its object was queued", round, reached);
      add_named(1, "order_second");
      cycles(int'(reached) + 500);
      add_named(0, "order_third");
      cycles(int'(reached) + 500 + round);
      u_dict.hold_requests = 0;
      wait_done();
      if (order_sent != order_total)
        fail($sformatf("order case round %0d: %0d of %0d requests left the port", round, order_sent, order_total));
      order_armed = 0;
    end
  endtask

  // switch_stall is held after this beat, which holds the last bit of a command block count code
  // at bit 58 of its ring word, until its output has passed 160 of the 195 bytes before that switch.
  // Both numbers come from switch_stall_hold in the case builders
  localparam int SWITCH_STALL_BEATS = 13;
  localparam int SWITCH_STALL_OUT = 160;

  // Decoder stages that wait on each other. word_end_wait ends its first meta-block on a word that
  // waits for a far copy to go out, while the decoder reads past the meta-block into the next ring
  // word. switch_stall leaves the lane short of bits while a command block count waits for its extra
  // bits. corrupt_carry ends CORRUPT on TID 3 with three literals in the end transfer, behind 502
  // bytes. The uncorrectable read in word_end_wait's far copy comes while its last word waits, and no
  // dictionary request may follow it.
  task automatic run_decoder_waits();
    int index;
    int object;
    int applied;
    int requests;
    int beats;
    configure_traffic(0, 100);
    fork
      watch_window_reads();
    join_none
    add_named(1, "word_end_wait");
    add_named(3, "corrupt_carry");
    add_named(3, "small_q5");
    wait_done();

    beats = source_beats[0];
    source_budget[0] = SWITCH_STALL_BEATS;
    add_named(0, "switch_stall");
    while (source_beats[0] - beats < SWITCH_STALL_BEATS || sink_offset[0] < SWITCH_STALL_OUT)
      @(posedge clk);
    cycles(200);
    source_budget[0] = -1;
    wait_done();

    // the far copy of word_end_wait runs from output byte 319 to 1,519
    find_case("word_end_wait", index);
    object = object_total[2];
    add_object(2, index, ECC_ERROR);
    add_named(2, "empty");
    while (sink_object[2] < object || sink_offset[2] < 700)
      @(posedge clk);
    applied = fakeram7_2048x39_faults::applied[2][0];
    fakeram7_2048x39_faults::flip[2][0] = 39'h3;
    fakeram7_2048x39_faults::flip[2][1] = '0;
    fakeram7_2048x39_faults::armed[2][0] = 1;
    fakeram7_2048x39_faults::armed[2][1] = 1;
    while (fakeram7_2048x39_faults::applied[2][0] == applied)
      @(posedge clk);
    requests = u_dict.requests;
    while (sink_object[2] <= object)
      @(posedge clk);
    if (u_dict.requests != requests)
      fail($sformatf("tid 2 object %0d (word_end_wait): %0d dictionary requests after its uncorrectable read",
                     object, u_dict.requests - requests));
    wait_done();
    reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID");
    check_counters(window_corrected, window_uncorrectable);
    check_lane_status();
  endtask

  // Metadata whose data runs 4 bytes into the ring word after its object's last one, with the next
  // object on the same TID, whose byte 4 reads as an empty last meta-block. The skip must stop at
  // the object's last word, so a ring base that trails the header after the metadata result shows
  // as an OK end in place of CORRUPT.
  task automatic run_overrun_cases();
    configure_traffic(5, 100);
    for (int t = 0; t < 4; t++) begin
      add_named(t, "metadata_overrun");
      add_named(t, "overrun_next");
    end

    // the last code of this header sends the window back to the header's last ring word, whose
    // read is still out while the parser waits for bits
    add_named(2, "header_256_replay");
    wait_done();

    // the counters still hold the reads of the decoder waits' double error
    reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID");
    check_counters(window_corrected, window_uncorrectable);
    check_lane_status();
  endtask

  // Far copies each followed by literals, alone, so that each literal context comes from the copy's
  // context read. The bound lies between the decode with those answers (5,048 cycles after the last
  // beat) and one that waits for the copy engine's drain at each copy, which takes 1,100 cycles more.
  localparam int CONTEXT_ANSWER_LIMIT = 5600;

  task automatic run_seed_cases();
    int lone_order [0:3];
    lone_order = '{2, 3, 1, 0};
    configure_traffic(5, 100);
    add_watched(0, "context_wait", -1, CONTEXT_ANSWER_LIMIT);
    wait_done();

    // lone objects on TIDs 2, 3, 1 and 0, so that the output port turns one, two and three TIDs on
    // with no other beat waiting
    foreach (lone_order[step]) begin
      add_named(lone_order[step], "dict_words");
      wait_done();
    end

    // on TID 3: a header cut on a beat boundary, and a header of the whole ring behind an object,
    // whose data starts at the ring base's own address
    add_watched(3, "single_cut", -1, 6000);
    add_named(3, "small_q5");
    add_named(3, "header_256");
    add_named(3, "dict_words");
    add_named(2, "metadata_across");
    add_named(2, "long_then_short");
    add_named(1, "short_then_long");
    add_named(1, "long_then_short");
    wait_done();
    check_idle_registers_counted();
  endtask

  // up to a dozen short headers, parsed one after another for the four lanes
  localparam int BOUNDARY_LIMIT = 16000;

  // name, and next behind it on the same TID, each to end within BOUNDARY_LIMIT cycles of its last
  // beat. With +boundary=NAME only the pair led by NAME runs, or NAME alone where it follows another.
  // A reference case gives the bytes and status that name is checked against
  task automatic add_boundary(input int tid, input string name, input string next, input string reference = "");
    string only;
    int other;
    if (!$value$plusargs("boundary=%s", only))
      only = "";
    if (only == "" || only == name) begin
      add_watched(tid, name, -1, BOUNDARY_LIMIT);
      if (reference != "") begin
        find_case(reference, other);
        object_reference[tid][object_total[tid] - 1] = other;
        object_expect[tid][object_total[tid] - 1] = case_status[other];
      end
      if (next != "")
        add_watched(tid, next, -1, BOUNDARY_LIMIT);
    end else if (only == next) begin
      add_watched(tid, next, -1, BOUNDARY_LIMIT);
    end
  endtask

  // Last compressed meta-blocks with nonzero fill bits, each before the same stream with zero fill,
  // codes whose repeats run past their alphabet, each before an object that must come out exactly,
  // and codes read through a pointer in an object's last bits. Then objects cut where a meta-block
  // ends on their last beat's end, each before cut_next, on the four TIDs at once, and last
  // cut_insert_end on every TID, whose final insert needs literals past the object's end
  task automatic run_boundary_cases();
    cycle_limit = cycle_limit + 60000;
    configure_traffic(0, 100);
    add_boundary(0, "fill_ones", "fill_ones_zero");
    add_boundary(0, "command_overrun", "small_q5");
    add_boundary(1, "fill_literal", "fill_literal_zero");
    add_boundary(1, "literal_overrun", "dict_words");
    add_boundary(2, "fill_copy", "fill_copy_zero");
    add_boundary(2, "distance_overrun", "fill_literal_zero");
    add_boundary(3, "fill_word", "fill_word_zero");
    add_boundary(3, "distance_pointer_end", "");
    add_boundary(3, "distance_pointer_literals", "");
    add_boundary(3, "command_pointer_end", "");
    wait_done();

    add_boundary(0, "cut_raw_end", "cut_next");
    add_boundary(1, "cut_compressed_end", "cut_next");
    add_boundary(2, "cut_metadata_header", "cut_next");
    add_boundary(3, "cut_metadata_empty", "cut_next");
    add_boundary(1, "cut_short", "cut_next");
    wait_done();

    // the lane reads the rest of the last beat as zeros, so the bytes before CORRUPT are those of
    // the padded stream. Each header keeps the parser for about 4,150 cycles, so the four TIDs go in
    // two pairs to end within the limit
    add_boundary(2, "cut_insert_end", "cut_next", "cut_insert_end_zeros");
    add_boundary(3, "cut_insert_end", "cut_next", "cut_insert_end_zeros");
    wait_done();
    add_boundary(0, "cut_insert_end", "cut_next", "cut_insert_end_zeros");
    add_boundary(1, "cut_insert_end", "cut_next", "cut_insert_end_zeros");
    wait_done();
    check_idle_registers_counted();
  endtask

  task automatic check_idle_registers_counted();
    int zero [0:3];
    zero = '{0, 0, 0, 0};
    reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID");
    check_counters(zero, zero);
    check_lane_status();
  endtask

  // Two objects on each TID whose last bytes leave in a flush beat behind a full one. The port is
  // held from the start, so every lane's full beat waits with its end transfer taken while the
  // next object's transfers queue behind it, and the last beat must still carry the end's status.
  // The eight headers are parsed in turn, and the last lane's next object first sends about 6,000
  // cycles into the hold, so the hold is twice that
  localparam int FLUSH_HOLD = 12000;

  function automatic string flush_shape(input int tid);
    case (tid)
      1: return "flush_end_3_2";
      2: return "flush_end_3_3";
      default: return "flush_end_2_3";
    endcase
  endfunction

  task automatic run_flush_ends();
    configure_traffic(0, 100);
    cycle_limit = cycle + 30000;
    hold_ready = 1;
    for (int t = 0; t < 4; t++) begin
      add_named(t, flush_shape(t));
      add_named(t, flush_shape(t));
    end
    cycles(FLUSH_HOLD);
    for (int t = 0; t < 4; t++)
      if (source_object[t] != object_total[t])
        fail($sformatf("tid %0d: input of the flush objects still waiting after %0d cycles", t, FLUSH_HOLD));
    if (m_axis_tvalid !== 1'b1)
      fail("no beat waits at m_axis while the flush objects are held");
    hold_ready = 0;
    wait_done();
  endtask

  task automatic run_backpressure();
    for (int t = 0; t < 4; t++) begin
      add_named(t, t % 2 == 0 ? "small_q5" : "small_q11");
      add_named(t, t < 2 ? "context_wait" : "far_copy");
    end
    add_named(1, "overlap_context");
    add_named(3, "shared_table");
    add_named(2, "postfix_distances");
    u_dict.configure(64, 64, 1, 50, 100, 0);
    configure_traffic(30, 40);
    stall_tid = 1;
    stall_after = 1024;
    stall_length = 1000;
    cycle_limit = cycle + 200000;
    wait_done();
    if (stall_length != 0)
      fail("the m_axis_tready stall never started");
    run_flush_ends();
    check_idle_registers_counted();
  endtask

  task automatic run_reset_core();
    for (int t = 0; t < 4; t++) begin
      add_named(t, t % 2 == 0 ? "small_q11" : "context_wait");
      add_named(t, t % 2 == 0 ? "far_copy" : "small_q5");
    end
    u_dict.configure(4, 30, 0, 20, 70, 20);
    configure_traffic(10, 90);
    cycle_limit = cycle + 200000;
    while (sink_offset[0] < 600 && sink_object[0] == 0)
      @(posedge clk);
    if (sink_object[0] != 0)
      fail("the first object ended before the reset");
    $display("rst_n pulse of 16 cycles at cycle %0d, tid 0 at output byte %0d", cycle, sink_offset[0]);
    configure_traffic(0, 100);
    stray_at_release = 4;
    core_reset(0, 16);
    fork
      first_beat_after_reset();
      reg_expect(OBJECTS_ADDRESS, 32'h0, '1, "OBJECTS[0] in the first cycle after rst_n");
    join
    configure_traffic(10, 90);
    wait_done();
    check_idle_registers_counted();

    // second pulse at the other phase, in mid-object on tid 2
    add_named(0, "small_q5");
    add_named(1, "shared_table");
    add_named(2, "context_wait");
    add_named(3, "overlap_context");
    add_named(1, "dict_words");
    add_named(3, "dict_long");
    while (sink_offset[2] < 300)
      @(posedge clk);
    configure_traffic(0, 100);
    core_reset(1, 16);
    first_beat_after_reset();
    stray_at_release = 0;
    configure_traffic(10, 90);
    wait_done();
    check_idle_registers_counted();

    arrange_core_ports();
    probe_reset(2, 5'b0);
    first_beat_after_reset();
    wait_done();
    check_idle_registers_counted();
  endtask

  task automatic run_reset_lite();
    logic [1:0]  resp;
    logic [31:0] data;
    bit aborted;
    for (int t = 0; t < 4; t++) begin
      add_named(t, t % 2 == 0 ? "context_wait" : "small_q5");
      add_named(t, t % 2 == 0 ? "small_q11" : "far_copy");
      add_named(t, "overlap_context");
    end
    u_dict.configure(4, 30, 0, 20, 70, 20);
    configure_traffic(5, 95);
    cycle_limit = cycle + 200000;
    cycles(300);

    // reset while a write waits for its response
    u_lite.hold_bready = 40;
    fork
      begin
        u_lite.write(ECC_INJECT_ADDRESS, 32'h0000_000F, resp, aborted);
        if (!aborted)
          fail("write to ECC_INJECT finished before lite_rst_n fell");
      end
      begin
        while (u_lite.write_taken_cycle < 0)
          @(posedge lite_clk);
        lite_reset(0);
      end
    join
    u_lite.hold_bready = 0;
    reg_expect(ECC_INJECT_ADDRESS, 32'h0, '1, "ECC_INJECT after lite_rst_n");
    reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID");

    // reset at the other phase while a read waits, then a read in the first cycle after the quiet period
    u_lite.hold_rready = 40;
    fork
      begin
        u_lite.read(OBJECTS_ADDRESS, data, resp, aborted);
        if (!aborted)
          fail("read of OBJECTS[0] finished before lite_rst_n fell");
      end
      begin
        while (u_lite.read_taken_cycle < 0)
          @(posedge lite_clk);
        lite_reset(1);
      end
    join
    u_lite.hold_rready = 0;
    @(posedge lite_clk);
    @(posedge lite_clk);
    #(quarter_ns);
    reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID in the first cycle after the quiet period");

    // and a write in the first cycle after the quiet period of the next reset
    lite_reset(0);
    @(posedge lite_clk);
    @(posedge lite_clk);
    #(quarter_ns);
    reg_write(ECC_INJECT_ADDRESS, 32'h0000_0005);
    reg_expect(ECC_INJECT_ADDRESS, 32'h0000_0005, '1, "ECC_INJECT written in the first cycle after the quiet period");
    reg_write(ECC_INJECT_ADDRESS, 32'h0);

    // a third reset with the read already waiting in the quiet period
    fork
      lite_reset(0);
      begin
        @(posedge lite_rst_n);
        reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID presented in the quiet period");
      end
    join
    wait_done();
    check_idle_registers_counted();

    // the three readies, then both responses, high when lite_rst_n falls
    probe_reset(1, 5'b11100);
    reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID after the probe of the readies");
    arrange_lite_responses();
    probe_reset(1, 5'b00011);
    reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID after the probe of the responses");
  endtask

  task automatic reset_event(input int kind, input int phase);
    logic [1:0]  resp;
    logic [31:0] data;
    bit aborted;
    longint mark;
    mark = kind == 1 || phase == 0 ? u_lite.read_taken_cycle : u_lite.write_taken_cycle;
    u_lite.hold_rready = 3;
    u_lite.hold_bready = 3;
    fork
      begin
        if (kind == 1 || phase == 0)
          u_lite.read(OBJECTS_ADDRESS + 12'h004, data, resp, aborted);
        else
          u_lite.write(CONTROL_ADDRESS, 32'h1, resp, aborted);
        if (kind == 2 && (aborted || resp != 2'b00))
          fail("register access aborted by rst_n alone");
      end
      begin
        while ((kind == 1 || phase == 0 ? u_lite.read_taken_cycle : u_lite.write_taken_cycle) == mark)
          @(posedge clk);
        case (kind)
          0: both_reset(phase);
          1: lite_reset(phase);
          default: core_reset(phase, 16);
        endcase
      end
    join
    u_lite.hold_rready = 0;
    u_lite.hold_bready = 0;
  endtask

  // rst_n alone while the register block keeps its start state, then lite_rst_n alone, each for its
  // minimum length. The register port is judged only once lite_rst_n has acted on it
  task automatic power_on_apart();
    armed = 1'b1;
    repeat (16) @(posedge clk);
    #(quarter_ns);
    rst_n = 1'b1;
    cycles(70);
    if (dict_req_valid || m_axis_tvalid)
      fail("core port active with no object after rst_n alone");
    at_phase(0);
    lite_rst_n = 1'b0;
    lite_armed = 1'b1;
    repeat (16) @(posedge clk);
    #(quarter_ns);
    $asserton;
    lite_rst_n = 1'b1;
    @(posedge lite_clk);
    @(posedge lite_clk);
    #(quarter_ns);
    reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID in the first cycle after lite_rst_n alone");
    reg_expect(ECC_INJECT_ADDRESS, 32'h0, '1, "ECC_INJECT after lite_rst_n alone");
    for (int n = 0; n < 4; n++)
      reg_expect(LANE_STATUS_ADDRESS + 12'(4 * n), 32'h0, '1, $sformatf("LANE_STATUS[%0d] after rst_n alone", n));
  endtask

  // a reset of the minimum length that starts now: 0 both, 1 lite_rst_n, 2 rst_n
  task automatic pulse_reset(input int kind);
    if (kind != 1)
      rst_n = 1'b0;
    if (kind != 2)
      lite_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #(quarter_ns);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
  endtask

  // A reset of one clock in each clk cycle after a register access is taken: a counter clear and an
  // error injection toward clk, and a counter read toward lite_clk. A clear acts on every lane or
  // on none, no lane stays armed, and a read returns the counter or, after rst_n, zero.
  task automatic reset_in_transfer(input int kind, input int access, input int offset);
    logic [1:0]  resp;
    logic [31:0] data;
    logic [31:0] seen [0:3];
    bit aborted;
    longint mark;
    int earlier [0:3];
    int zero [0:3];
    int lane;
    zero = '{0, 0, 0, 0};
    for (int t = 0; t < 4; t++)
      earlier[t] = ended[t];
    mark = access == 2 ? u_lite.read_taken_cycle : u_lite.write_taken_cycle;
    fork
      begin
        case (access)
          0: u_lite.write(CONTROL_ADDRESS, 32'h1, resp, aborted);
          1: u_lite.write(ECC_INJECT_ADDRESS, 32'h2F, resp, aborted);
          default: u_lite.read(OBJECTS_ADDRESS + 12'h004, data, resp, aborted);
        endcase
      end
      begin
        while ((access == 2 ? u_lite.read_taken_cycle : u_lite.write_taken_cycle) == mark) begin
          @(posedge clk);
          #(quarter_ns);
        end
        repeat (offset)
          @(posedge clk);
        #(quarter_ns);
        pulse_reset(kind);
      end
    join
    cycles(4);

    case (access)
      0: begin
        for (int n = 0; n < 4; n++)
          reg_read(OBJECTS_ADDRESS + 12'(4 * n), seen[n]);
        for (int n = 0; n < 4; n++)
          if (seen[n] !== 32'(ended[n]) && !(kind == 1 && seen[n] === 32'h0 && seen[0] === 32'h0))
            fail($sformatf("%s reset %0d cycles after a counter clear: OBJECTS[%0d] reads %0d, expected %0d or, with every lane, 0",
                           kind == 1 ? "lite" : "core", offset, n, seen[n], ended[n]));
        if (seen[0] === 32'h0)
          for (int t = 0; t < 4; t++)
            ended[t] = 0;
      end
      1: begin
        if (kind == 1)
          reg_expect(ECC_INJECT_ADDRESS, 32'h0, '1, "ECC_INJECT after lite_rst_n in its transfer");
        lane = offset % 4;
        add_named(lane, "ecc_probe");
        wait_done();
        check_counters(zero, zero);
      end
      default: begin
        if (!aborted && data !== 32'(earlier[1]) && !(kind == 2 && data === 32'h0))
          fail($sformatf("%s reset %0d cycles after a read of OBJECTS[1]: read %0d, expected %0d%s",
                         kind == 1 ? "lite" : "core", offset, data, earlier[1], kind == 2 ? " or 0" : ""));
      end
    endcase
  endtask

  task automatic run_reset_both();
    string names [0:3];
    names = '{"small_q5", "context_wait", "small_q11", "shared_table"};
    u_dict.configure(4, 30, 0, 20, 70, 20);
    configure_traffic(5, 95);
    cycle_limit = cycle + 300000;
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int t = 0; t < 4; t++)
          add_named(t, names[(t + kind + phase) % 4]);
        cycles(150 + 40 * phase);
        $display("%s reset at phase %0d, cycle %0d", kind == 0 ? "both" : kind == 1 ? "lite" : "core", phase, cycle);
        reset_event(kind, phase);
        reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID right after the reset");
        reg_expect(ECC_INJECT_ADDRESS, 32'h0, '1, "ECC_INJECT right after the reset");
        wait_done();
        check_idle_registers_counted();
      end
    end

    configure_traffic(0, 100);
    for (int access = 0; access < 3; access++) begin
      for (int kind = 1; kind < 3; kind++) begin
        for (int offset = 0; offset < 8; offset++) begin
          if (access == 0)
            for (int t = 0; t < 4; t++)
              add_named(t, "empty");
          wait_done();
          reset_in_transfer(kind, access, offset);
        end
      end
    end
    check_idle_registers_counted();

    arrange_lite_responses();
    arrange_core_ports();
    probe_reset(0, 5'b00011);
    first_beat_after_reset();
    wait_done();
    reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID after the probe of both resets");
    check_idle_registers_counted();
  endtask

  // every window read as the bay must count it, from the class of the word pair in the macro models.
  // Reads around a core reset are skipped, since the bay may read its start state before the reset
  // reaches it and the counters are cleared after
  task automatic watch_window_reads();
    int class_even;
    int class_odd;
    for (int bay = 0; bay < 4; bay++)
      window_reads[bay] = fakeram7_2048x39_faults::reads[bay][0];
    forever begin
      @(posedge clk);
      #(quarter_ns);
      for (int bay = 0; bay < 4; bay++) begin
        if (!rst_n || since_release < 8) begin
          window_reads[bay] = fakeram7_2048x39_faults::reads[bay][0];
        end else if (fakeram7_2048x39_faults::reads[bay][0] != window_reads[bay]) begin
          window_reads[bay] = fakeram7_2048x39_faults::reads[bay][0];
          class_even = fakeram7_2048x39_faults::read_class[bay][0];
          class_odd = fakeram7_2048x39_faults::read_class[bay][1];
          if (class_even == 2 || class_odd == 2)
            window_uncorrectable[bay] = window_uncorrectable[bay] + 1;
          else if (class_even == 1 || class_odd == 1)
            window_corrected[bay] = window_corrected[bay] + 1;
        end
      end
    end
  endtask

  function automatic logic [38:0] bit_mask(input int position);
    return 39'd1 << (position % 39);
  endfunction

  // masks for both banks of one window read, taken by the next read of the lane's bay
  task automatic arm_read_fault(input int lane, input logic [38:0] even, input logic [38:0] odd);
    int count;
    count = fakeram7_2048x39_faults::applied[lane][0];
    fakeram7_2048x39_faults::flip[lane][0] = even;
    fakeram7_2048x39_faults::flip[lane][1] = odd;
    fakeram7_2048x39_faults::armed[lane][0] = 1;
    fakeram7_2048x39_faults::armed[lane][1] = 1;
    while (fakeram7_2048x39_faults::applied[lane][0] == count) begin
      @(posedge clk);
      #(quarter_ns);
    end
    if (fakeram7_2048x39_faults::armed[lane][1])
      fail($sformatf("bay %0d: the banks did not read together", lane));
    if ($countones(even) > 1 || $countones(odd) > 1)
      fault_uncorrectable[lane] = fault_uncorrectable[lane] + 1;
    else if (even != 0 || odd != 0)
      fault_corrected[lane] = fault_corrected[lane] + 1;
  endtask

  // every ecc_probe object sees 16 single errors and then a double one, which ends it with ECC_ERROR.
  // Each bay has all 39 bits of each bank in single errors, and the doubles of the four bays
  // together pair every bit of each bank
  task automatic read_fault_plan(input int lane);
    int single;
    int pair;
    single = 0;
    for (int object = 0; object < 5; object++) begin
      for (int read = 0; read < 16; read++) begin
        if (single < 39)
          arm_read_fault(lane, bit_mask(single), '0);
        else if (single < 78)
          arm_read_fault(lane, '0, bit_mask(single - 39));
        else
          arm_read_fault(lane, bit_mask(single * 7), bit_mask(single * 11));
        single = single + 1;
      end
      pair = 2 * (5 * lane + object);
      arm_read_fault(lane, bit_mask(pair) | bit_mask(pair + 1), bit_mask(pair + 20) | bit_mask(pair + 21));
      fault_plan_left[lane] = fault_plan_left[lane] - 1;
    end
  endtask

  task automatic run_ecc();
    int corrected [0:3];
    int uncorrectable [0:3];
    int index;
    u_dict.configure(4, 30, 0, 20, 70, 20);
    configure_traffic(0, 100);
    cycle_limit = cycle + 200000;
    fork
      watch_window_reads();
    join_none

    // single error in the first word pair of context_wait, which its far copies read
    reg_write(ECC_INJECT_ADDRESS, 32'h0000_0014);
    reg_expect(ECC_INJECT_ADDRESS, 32'h0000_0014, 32'h3F, "ECC_INJECT armed for lane 2");
    add_named(2, "context_wait");
    add_named(0, "small_q5");
    add_named(1, "small_q11");
    add_named(3, "far_copy");
    wait_done();
    reg_expect(ECC_INJECT_ADDRESS, 32'h0, 32'h30, "ECC_INJECT error field after lane 2 wrote its pair");
    if (window_corrected[2] == 0 || window_corrected[0] + window_corrected[1] + window_corrected[3] != 0)
      fail("the single error of lane 2 was not read, or another lane read an error");
    check_counters(window_corrected, window_uncorrectable);

    // double error in the first word pair of workload1, read by a copy at byte 2765
    reg_write(ECC_INJECT_ADDRESS, 32'h0000_0022);
    reg_expect(ECC_INJECT_ADDRESS, 32'h0000_0022, 32'h3F, "ECC_INJECT armed for lane 1");
    load_case("workload1", index);
    add_object(1, index, ECC_ERROR);
    add_named(1, "small_q5");
    add_named(0, "context_wait");
    add_named(0, "overlap_context");
    add_named(2, "far_copy");
    add_named(2, "small_q11");
    add_named(3, "shared_table");
    add_named(3, "context_wait");
    wait_done();
    reg_expect(ECC_INJECT_ADDRESS, 32'h0, 32'h30, "ECC_INJECT error field after lane 1 wrote its pair");
    if (window_uncorrectable[1] == 0)
      fail("the double error of lane 1 was not read");
    check_counters(window_corrected, window_uncorrectable);

    // single errors on every lane at once, each corrected by its own bay
    for (int t = 0; t < 4; t++)
      corrected[t] = window_corrected[t];
    reg_write(ECC_INJECT_ADDRESS, 32'h0000_001F);
    for (int t = 0; t < 4; t++)
      add_named(t, "context_wait");
    wait_done();
    reg_expect(ECC_INJECT_ADDRESS, 32'h0, 32'h30, "ECC_INJECT error field after every lane wrote its pair");
    for (int t = 0; t < 4; t++)
      if (window_corrected[t] == corrected[t])
        fail($sformatf("the single error of lane %0d was not read", t));
    check_counters(window_corrected, window_uncorrectable);

    // read faults at every bit of both banks of every bay
    find_case("ecc_probe", index);
    for (int t = 0; t < 4; t++) begin
      corrected[t] = window_corrected[t];
      uncorrectable[t] = window_uncorrectable[t];
      fault_corrected[t] = 0;
      fault_uncorrectable[t] = 0;
      fault_plan_left[t] = 5;
      for (int i = 0; i < 5; i++)
        add_object(t, index, ECC_ERROR);
      add_named(t, "small_q5");
    end
    fork
      read_fault_plan(0);
      read_fault_plan(1);
      read_fault_plan(2);
      read_fault_plan(3);
    join_none
    wait_done();
    for (int t = 0; t < 4; t++) begin
      if (fault_plan_left[t] != 0)
        fail($sformatf("bay %0d: %0d probe objects ended before their double error", t, fault_plan_left[t]));
      $display("bay %0d: %0d corrected and %0d uncorrectable reads injected", t, fault_corrected[t], fault_uncorrectable[t]);
      if (window_corrected[t] - corrected[t] != fault_corrected[t] || window_uncorrectable[t] - uncorrectable[t] != fault_uncorrectable[t])
        fail($sformatf("bay %0d: the macro models saw %0d corrected and %0d uncorrectable reads", t,
                       window_corrected[t] - corrected[t], window_uncorrectable[t] - uncorrectable[t]));
    end
    check_counters(window_corrected, window_uncorrectable);

    // an abort after the decoder has left the object
    abort_behind(0, 1, 0);
    check_counters(window_corrected, window_uncorrectable);
    check_lane_status();
  endtask

  // A double error in the last copy of tail_copy, read only once the decoder has gone on to the
  // objects behind it: m_axis_tready is held low inside the copy, which stops the copy's reads, and
  // the error is armed before it rises again. The error must end tail_copy alone. The parity of the
  // lane's objects since rst_n decides which object the copy engine's abort names, so odd_parity puts
  // tail_copy on an odd count, and skip puts an empty object between, which gives the next object
  // the parity of tail_copy
  task automatic abort_behind(input int tid, input bit odd_parity, input bit skip);
    int index;
    int object;
    int applied;
    if ((object_total[tid] % 2 == 1) != odd_parity)
      add_named(tid, "empty");
    object = object_total[tid];
    find_case("tail_copy", index);
    add_object(tid, index, ECC_ERROR);
    if (skip)
      add_named(tid, "empty");
    add_named(tid, "small_q5");
    while (sink_object[tid] < object || sink_offset[tid] < 1800)
      @(posedge clk);
    hold_ready = 1;
    while (source_object[tid] < object_total[tid])
      @(posedge clk);
    cycles(3000);

    applied = fakeram7_2048x39_faults::applied[tid][0];
    fakeram7_2048x39_faults::flip[tid][0] = 39'h3;
    fakeram7_2048x39_faults::flip[tid][1] = '0;
    fakeram7_2048x39_faults::armed[tid][0] = 1;
    fakeram7_2048x39_faults::armed[tid][1] = 1;
    hold_ready = 0;
    while (fakeram7_2048x39_faults::applied[tid][0] == applied)
      @(posedge clk);
    if (sink_object[tid] != object)
      fail($sformatf("tid %0d: the double error was read after tail_copy had ended", tid));
    $display("tid %0d: double error read at tail_copy byte %0d, %0d objects behind it", tid, sink_offset[tid],
             object_total[tid] - object - 1);
    wait_done();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    int zero [0:3];
    zero = '{0, 0, 0, 0};
    u_dict.configure(4, 30, 0, 20, 70, 20);
    configure_traffic(0, 100);
    cycle_limit = cycle + 200000;

    // reset values
    reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID");
    reg_expect(CONTROL_ADDRESS, 32'h0, '1, "CONTROL");
    reg_expect(ECC_INJECT_ADDRESS, 32'h0, '1, "ECC_INJECT");
    for (int n = 0; n < 4; n++)
      reg_expect(LANE_STATUS_ADDRESS + 12'(4 * n), 32'h0, '1, $sformatf("LANE_STATUS[%0d]", n));
    check_counters(zero, zero);
    reg_expect(12'h00C, 32'h0, '1, "unlisted 00C");
    reg_expect(12'h050, 32'h0, '1, "unlisted 050");
    reg_expect(12'h400, 32'h0, '1, "unlisted 400");
    reg_expect(12'hFFC, 32'h0, '1, "unlisted FFC");

    // access rules
    reg_write(ID_ADDRESS, 32'h1234_5678);
    reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID after a write");
    reg_write(OBJECTS_ADDRESS + 12'h008, 32'h0000_0055);
    reg_write(ECC_CORRECTED_ADDRESS, 32'h0000_0055);
    reg_write(LANE_STATUS_ADDRESS + 12'h004, 32'h0000_0102);
    reg_write(12'h00C, 32'hFFFF_FFFF);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    reg_expect(12'h00C, 32'h0, '1, "unlisted 00C after a write");
    reg_expect(12'hFFC, 32'h0, '1, "unlisted FFC after a write");
    reg_write(CONTROL_ADDRESS, 32'h0000_0000);
    reg_expect(CONTROL_ADDRESS, 32'h0, '1, "CONTROL after a write");
    check_counters(zero, zero);
    reg_expect(LANE_STATUS_ADDRESS + 12'h004, 32'h0, '1, "LANE_STATUS[1] after a write");
    reg_write(ECC_INJECT_ADDRESS, 32'h0000_000F);
    reg_expect(ECC_INJECT_ADDRESS, 32'h0000_000F, 32'h3F, "ECC_INJECT with no error");
    reg_write(ECC_INJECT_ADDRESS, 32'h0000_0005);
    reg_expect(ECC_INJECT_ADDRESS, 32'h0000_0005, 32'h3F, "ECC_INJECT with no error");

    // a write and a read started together: the write acts first when both are taken in one cycle
    reg_expect(ECC_INJECT_ADDRESS, 32'h0000_0005, 32'h3F, "ECC_INJECT before the race");
    fork
      reg_write(ECC_INJECT_ADDRESS, 32'h0000_000A);
      reg_read(ECC_INJECT_ADDRESS, data);
    join
    if (u_lite.read_taken_cycle >= u_lite.write_taken_cycle) begin
      if (data[5:0] !== 6'h0A)
        fail($sformatf("read taken with or after the write returned %08h, expected 0000000a", data));
    end else if (data[5:0] !== 6'h05) begin
      fail($sformatf("read taken before the write returned %08h, expected 00000005", data));
    end
    $display("write taken at lite cycle %0d, read at %0d", u_lite.write_taken_cycle, u_lite.read_taken_cycle);
    reg_write(ECC_INJECT_ADDRESS, 32'h0);

    // objects counted exactly, read twice
    for (int t = 0; t < 4; t++) begin
      add_named(t, "dict_words");
      add_named(t, t < 2 ? "small_q5" : "window16");
      add_named(t, "empty");
    end
    add_named(1, "flipped");
    add_named(1, "repeat");
    add_named(3, "truncated");
    wait_done();
    check_objects_counters();
    check_objects_counters();
    check_lane_status();

    // busy while an object waits at m_axis
    add_named(2, "context_wait");
    while (sink_offset[2] < 512)
      @(posedge clk);
    hold_ready = 1;
    cycles(50);
    reg_expect(LANE_STATUS_ADDRESS + 12'h008, 32'h0000_0100, 32'h0000_0100, "LANE_STATUS[2] busy");
    hold_ready = 0;
    wait_done();
    reg_expect(LANE_STATUS_ADDRESS + 12'h008, 32'h0000_0000, 32'h0000_0103, "LANE_STATUS[2] after context_wait");

    // counters cleared through CONTROL
    reg_write(CONTROL_ADDRESS, 32'h0000_0001);
    for (int t = 0; t < 4; t++)
      ended[t] = 0;
    check_counters(zero, zero);
    reg_expect(CONTROL_ADDRESS, 32'h0, '1, "CONTROL after a clear");
    for (int t = 0; t < 4; t++)
      add_named(t, t % 2 == 0 ? "dict_words" : "empty");
    wait_done();
    check_objects_counters();
    check_objects_counters();

    // again after rst_n pulses released at both phases of lite_clk
    core_reset(0, 17);
    check_counters(zero, zero);
    for (int n = 0; n < 4; n++)
      reg_expect(LANE_STATUS_ADDRESS + 12'(4 * n), 32'h0, '1, $sformatf("LANE_STATUS[%0d] after rst_n", n));
    for (int t = 0; t < 4; t++) begin
      add_named(t, "dict_words");
      add_named(t, t % 2 == 0 ? "empty" : "dict_words");
    end
    add_named(0, "flipped");
    wait_done();
    check_objects_counters();
    check_objects_counters();
    check_lane_status();
    core_reset(0, 16);
    for (int t = 0; t < 4; t++) begin
      add_named(t, "empty");
      add_named(t, t % 2 == 1 ? "empty" : "dict_words");
      add_named(t, "dict_words");
    end
    wait_done();
    check_objects_counters();
    check_objects_counters();
    check_lane_status();
  endtask

  task automatic run_dict_reset();
    int latency [0:2];
    string names [0:2];
    longint release_cycle;
    latency = '{50, 24, 12};
    names = '{"small_q5", "small_q11", "dict_words"};
    configure_traffic(0, 100);
    cycle_limit = cycle + 200000;
    dict_hold = 1'b1;
    for (int round = 0; round < 3; round++) begin
      u_dict.configure(latency[round], latency[round], 1, 0, 100, 0);
      add_named(0, names[round]);
      add_named(1, names[(round + 1) % 3]);
      add_named(2, "context_wait");
      add_named(3, names[(round + 2) % 3]);
      while (u_dict.queue_used == 0)
        @(posedge clk);
      $display("rst_n pulse with a dictionary response due in %0d cycles, at cycle %0d", latency[round], cycle);
      core_reset(round % 2, 16);
      release_cycle = cycle;
      while (u_dict.queue_used != 0)
        @(posedge clk);
      $display("stale response ended %0d cycles after rst_n rose", cycle - release_cycle);
      wait_done();
      check_idle_registers_counted();
    end
    dict_hold = 1'b0;
  endtask

  task automatic run_ring_order();
    u_dict.configure(4, 30, 0, 20, 70, 20);
    configure_traffic(0, 100);
    cycle_limit = cycle + 200000;

    // tid 1 stops 1 KiB into a long metadata block while tid 0 sends 300 beats
    source_budget[1] = 64;
    add_named(1, "metadata");
    add_named(1, "small_q5");
    while (source_beats[1] < 64)
      @(posedge clk);
    add_named(0, "random");
    add_named(0, "small_q5");
    add_named(0, "context_wait");
    while (source_beats[0] < 300)
      @(posedge clk);
    $display("tid 0 sent %0d beats while tid 1 waited after %0d", source_beats[0], source_beats[1]);
    source_budget[1] = -1;
    wait_done();
    check_idle_registers_counted();

    // a metadata block on tid 2 while the others decode
    add_named(2, "metadata");
    add_named(2, "context_wait");
    add_named(0, "small_q11");
    add_named(0, "far_copy");
    add_named(1, "context_wait");
    add_named(3, "small_q5");
    add_named(3, "metadata");
    add_named(3, "shared_table");
    wait_done();
    check_idle_registers_counted();

    // headers that keep the parser long: later headers that start inside a ring word and span
    // 256 and 257 words from there, and one near the longest parse of any header
    add_named(1, "header_offset_256");
    add_named(1, "small_q5");
    add_named(3, "header_offset_257");
    add_named(3, "small_q5");
    add_named(0, "heavy_header");
    add_named(0, "small_q5");
    add_named(2, "context_wait");
    wait_done();
    check_idle_registers_counted();
  endtask

  // the object must end within limit cycles of the acceptance of its last beat
  task automatic watch_end(input int tid, input int object, input int limit);
    longint mark;
    while (source_object[tid] <= object)
      @(posedge clk);
    mark = cycle;
    while (sink_object[tid] <= object) begin
      @(posedge clk);
      if (cycle - mark > limit)
        fail($sformatf("tid %0d object %0d (%s) did not end within %0d cycles of its last beat",
                       tid, object, case_name[object_case[tid][object]], limit));
    end
    $display("tid %0d object %0d (%s) ended %0d cycles after its last beat", tid, object,
             case_name[object_case[tid][object]], cycle - mark);
  endtask

  task automatic add_watched(input int tid, input string name, input int expect_status, input int limit);
    int object;
    int index;
    object = object_total[tid];
    find_case(name, index);
    add_object(tid, index, expect_status);
    fork
      watch_end(tid, object, limit);
    join_none
  endtask

  // streams that end where the lane has no bits left: right after a header whose meta-block needs
  // none, alone on a TID and with an object behind it, and inside the last beat
  task automatic run_stream_cuts();
    u_dict.configure(4, 30, 0, 20, 70, 20);
    configure_traffic(0, 100);
    cycle_limit = cycle + 100000;
    add_watched(2, "single_cut", -1, 2000);
    wait_done();

    // three short headers at once, so the parser may take the others first. The last meta-block of
    // single_last needs no data bits, which the block leaves to the host
    add_watched(0, "single_last", FALLBACK, 6000);
    add_named(0, "small_q5");
    add_watched(1, "single_cut", -1, 6000);
    add_named(1, "small_q11");
    add_watched(2, "single_cut", -1, 6000);
    add_named(2, "small_q5");
    wait_done();

    add_checked_against(3, "tail_cut", "tail_cut_zeros");
    add_named(3, "context_wait");
    add_named(2, "tail_cut_zeros");
    add_named(2, "small_q5");
    configure_traffic(5, 100);
    wait_done();
    check_idle_registers_counted();
  endtask

  // with m_axis_tready low a lane stops inside a long object, and its ring then holds that object's end
  // and seven more, so the beat of a ninth end waits inside the block and that of a tenth at the port
  task automatic run_ring_ends();
    int sent;
    int quiet;
    u_dict.configure(4, 30, 0, 20, 70, 20);
    configure_traffic(0, 100);
    cycle_limit = cycle + 200000;
    for (int t = 0; t < 4; t++) begin
      sent = source_object[t];
      hold_ready = 1;
      add_named(t, "context_wait");
      for (int i = 0; i < 9; i++)
        add_named(t, "empty");
      quiet = 0;
      while (quiet < 300) begin
        @(posedge clk);
        quiet = s_axis_tvalid && s_axis_tready ? 0 : quiet + 1;
      end
      if (source_object[t] - sent != 9 || !s_axis_tvalid || !s_axis_tlast)
        fail($sformatf("tid %0d: %0d object ends taken with m_axis_tready low, expected 9", t, source_object[t] - sent));
      $display("tid %0d: 9 object ends taken, the tenth waits", t);
      hold_ready = 0;
      wait_done();
    end
    check_idle_registers_counted();
  endtask

  // copy rate: the beats of one object a TID that lie wholly inside its long copy
  localparam int COPY_LENGTH = 24000;
  localparam int COPY_BEAT_CYCLES = 8;
  localparam int COPY_PORT_SLACK = 3;
  int     rate_object [0:3] = '{-1, -1, -1, -1};
  int     rate_start [0:3];
  int     rate_end [0:3];
  int     rate_beats [0:3];
  int     rate_longest [0:3];
  int     rate_late [0:3];
  longint rate_first [0:3];
  longint rate_previous [0:3];

  // The beat with TLAST and those before the copy's first whole beat are not timed, so the check
  // leaves out the copy engine's start-up and the packer's flush at the end
  task automatic note_copy_beat(input int t, input int position, input int count);
    if (sink_object[t] != rate_object[t] || position < rate_start[t] || position + count > rate_end[t]
        || count != 32 || m_axis_tlast)
      return;
    if (rate_beats[t] == 0) begin
      rate_first[t] = cycle;
    end else begin
      if (cycle - rate_previous[t] > longint'(rate_longest[t]))
        rate_longest[t] = int'(cycle - rate_previous[t]);
      if (cycle - rate_previous[t] > COPY_BEAT_CYCLES)
        rate_late[t] = rate_late[t] + 1;
    end
    rate_previous[t] = cycle;
    rate_beats[t] = rate_beats[t] + 1;
  endtask

  task automatic watch_copy(input int tid, input string name);
    int index;
    find_case(name, index);
    rate_object[tid] = object_total[tid];
    rate_end[tid] = case_out_length[index];
    rate_start[tid] = rate_end[tid] - COPY_LENGTH;
    rate_beats[tid] = 0;
    rate_longest[tid] = 0;
    rate_late[tid] = 0;
    add_object(tid, index, -1);
  endtask

  // Alone, every timed beat must follow the one before within 8 cycles. Together, the timed beats of
  // each lane may span 8 cycles a beat and 3 more, because its first or last beat can wait while the
  // port serves the other lanes
  task automatic judge_copy(input int tid, input string name, input bit alone, inout string failures);
    real rate;
    longint span;
    bit slow;
    string mode;
    mode = alone ? "alone" : "with the other lanes";
    span = rate_previous[tid] - rate_first[tid];
    if (rate_beats[tid] < COPY_LENGTH / 32 - 2 || span <= 0) begin
      failures = {failures, $sformatf(" %s on tid %0d: %0d beats timed;", name, tid, rate_beats[tid])};
      return;
    end
    rate = 32.0 * real'(rate_beats[tid] - 1) / real'(span);
    $display("copy rate %s on tid %0d %s: %0d beats in %0d cycles, %0.4f bytes a cycle, longest gap %0d cycles, %0d gaps over %0d",
             name, tid, mode, rate_beats[tid], span, rate, rate_longest[tid],
             rate_late[tid], COPY_BEAT_CYCLES);
    if (alone)
      slow = rate_late[tid] != 0;
    else
      slow = span > longint'(COPY_BEAT_CYCLES * (rate_beats[tid] - 1) + COPY_PORT_SLACK);
    if (slow)
      failures = {failures, $sformatf(" %s on tid %0d %s at %0.4f bytes a cycle;", name, tid, mode, rate)};
  endtask

  // Long copies with m_axis_tready high, from the history and from the window: one alone on each
  // TID, then four at once at distances up to the history's reach and just past it. A failure is
  // given after all of them, so that the run prints every rate
  task automatic run_copy_rate();
    string alone [0:3];
    string together [0:3];
    string failures;
    alone = '{"copy_rate_16000", "copy_rate_1", "copy_rate_9", "copy_rate_125"};
    together = '{"copy_rate_1", "copy_rate_9", "copy_rate_124", "copy_rate_125"};
    configure_traffic(0, 100);
    cycle_limit = cycle + 100000;
    failures = "";
    for (int t = 0; t < 4; t++) begin
      watch_copy(t, alone[t]);
      wait_done();
      judge_copy(t, alone[t], 1, failures);
    end

    for (int t = 0; t < 4; t++)
      watch_copy(t, together[t]);
    wait_done();
    for (int t = 0; t < 4; t++)
      judge_copy(t, together[t], 0, failures);
    rate_object = '{-1, -1, -1, -1};
    if (failures != "")
      fail({"copy below 4.0 bytes a cycle:", failures});
  endtask

  // Port outputs as sampled on the edges after a fall (E for clk, L for lite_clk) or a rise (R),
  // read at the falling edge before each, which shows the value that the rising edge takes
  task automatic show_core_edges(input string label);
    for (int k = 1; k <= 5; k++) begin
      @(negedge clk);
      $display("%s%0d: s_axis_tready %b m_axis_tvalid %b dict_req_valid %b", label, k, s_axis_tready,
               m_axis_tvalid, dict_req_valid);
    end
  endtask

  task automatic show_lite_edges(input string label);
    for (int k = 1; k <= 5; k++) begin
      @(negedge lite_clk);
      $display("%s%0d: s_axil_awready %b wready %b arready %b bvalid %b rvalid %b", label, k, s_axil_awready,
               s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid);
    end
  endtask

  // reset probes: a beat offered on tid 2 while its ring has room, a beat held at m_axis and a
  // request held at the dictionary port
  task automatic arrange_core_ports();
    longint start;
    configure_traffic(0, 100);
    u_dict.configure(16, 16, 0, 0, 100, 0);
    u_dict.hold_requests = 1;
    add_named(1, "dict_words");
    add_named(0, "context_wait");
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > 20000)
        fail("reset probe: no dictionary request at the port and no 256 bytes of context_wait within 20,000 cycles");
    end while (dict_req_valid !== 1'b1 || sink_offset[0] < 256 || source_object[0] < object_total[0]);
    hold_ready = 1;
    do begin
      @(negedge clk);
      if (cycle - start > 30000)
        fail("reset probe: no beat of context_wait held at m_axis");
    end while (m_axis_tvalid !== 1'b1 || m_axis_tready !== 1'b0);
    add_named(2, "small_q5");
    do begin
      @(negedge clk);
      if (cycle - start > 40000)
        fail("reset probe: tid 2's beats were not taken");
    end while (!(s_axis_tvalid && s_axis_tid == 2 && s_axis_tready === 1'b1 && source_offset[2] > 0));
  endtask

  // a write response and read data held at the register port
  // The forked accesses and edge prints use module variables rather than the tasks' own, since a
  // fork that keeps a task's automatic variables alive makes the simulator's build take minutes.
  logic [31:0] probe_data;
  logic [1:0]  probe_write_resp;
  logic [1:0]  probe_read_resp;
  bit          probe_write_aborted;
  bit          probe_read_aborted;
  int          probe_kind;

  task automatic arrange_lite_responses();
    longint start;
    u_lite.hold_bready = 1000000;
    u_lite.hold_rready = 1000000;
    fork
      begin
        u_lite.write(ID_ADDRESS, 32'h0, probe_write_resp, probe_write_aborted);
        if (!probe_write_aborted)
          fail("reset probe: the write ended before lite_rst_n fell");
      end
      begin
        u_lite.read(ID_ADDRESS, probe_data, probe_read_resp, probe_read_aborted);
        if (!probe_read_aborted)
          fail("reset probe: the read ended before lite_rst_n fell");
      end
    join_none
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > 200)
        fail("reset probe: no write response and read data at the register port within 200 cycles");
    end while (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1);
  endtask

  // Kind 0 pulls both resets, 1 lite_rst_n and 2 rst_n, each 300 ps after a rising edge E0 that both
  // clocks share, for 16 clk cycles. lite_high names the AXI4-Lite outputs {awready, wready, arready,
  // bvalid, rvalid} that the probe has made high, and the core outputs must all be high for kinds 0
  // and 2. The checks on every edge judge the outputs; the probe prints them
  task automatic probe_reset(input int kind, input logic [4:0] lite_high);
    logic [4:0] lite_seen;
    string names [0:2];
    names = '{"both resets", "lite_rst_n", "rst_n"};
    do
      @(negedge clk);
    while (lite_clk);
    lite_seen = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
    if (kind != 1 && {s_axis_tvalid, s_axis_tready, m_axis_tvalid, dict_req_valid} !== 4'b1111)
      fail($sformatf("reset probe: core ports not all high at E0 (s_axis_tvalid %b tready %b, m_axis_tvalid %b, dict_req_valid %b)",
                     s_axis_tvalid, s_axis_tready, m_axis_tvalid, dict_req_valid));
    if (kind != 2 && (lite_seen & lite_high) !== lite_high)
      fail($sformatf("reset probe: AXI4-Lite outputs %b at E0, expected %b high", lite_seen, lite_high));

    @(posedge clk);
    #0.3;
    keep_offer = kind != 1;
    if (kind != 1)
      rst_n = 1'b0;
    if (kind != 2)
      lite_rst_n = 1'b0;
    $display("reset probe: %s falls 300 ps after cycle %0d", names[kind], cycle);
    probe_kind = kind;
    fork
      if (probe_kind != 1)
        show_core_edges("rst_n fell, E");
      if (probe_kind != 2)
        show_lite_edges("lite_rst_n fell, L");
    join_none
    repeat (16)
      @(posedge clk);
    #0.3;

    // the offered beat goes with the reset, and the bench sends every lost object again
    if (kind != 1)
      s_axis_tvalid = 1'b0;
    keep_offer = 0;
    hold_ready = 0;
    u_dict.hold_requests = 0;
    u_lite.hold_bready = 0;
    u_lite.hold_rready = 0;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    $display("reset probe: released 300 ps after cycle %0d", cycle);
    fork
      if (probe_kind != 1)
        show_core_edges("rst_n rose, R");
      if (probe_kind != 2)
        show_lite_edges("lite_rst_n rose, R");
    join_none
  endtask

  // power-on and run selection
  initial begin
    // the design's assertions wait until rst_n has reached every unit, because a random start can
    // leave the reset synchronizers' outputs low for the first edges while the units hold random state
    $assertoff;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    cycle = 0;
    failed = 0;
    armed = 1'b0;
    lite_armed = 1'b0;
    rst_n = 1'b0;
    lite_rst_n = test_name == "reset_both" ? 1'b1 : 1'b0;
    dict_hold = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tid = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    case_total = 0;
    in_top = 0;
    out_top = 0;
    for (int t = 0; t < 4; t++) begin
      object_total[t] = 0;
      source_object[t] = 0;
      source_offset[t] = 0;
      source_budget[t] = -1;
      source_beats[t] = 0;
      sink_object[t] = 0;
      sink_offset[t] = 0;
      ended[t] = 0;
      last_status[t] = 0;
      tid_started[t] = 0;
    end
    last_tid = 3;
    active_cases = '0;
    for (int t = 0; t < 4; t++) begin
      fault_corrected[t] = 0;
      fault_uncorrectable[t] = 0;
      fault_plan_left[t] = 0;
      window_corrected[t] = 0;
      window_uncorrectable[t] = 0;
      window_reads[t] = 0;
      for (int b = 0; b < 2; b++) begin
        fakeram7_2048x39_faults::flip[t][b] = '0;
        fakeram7_2048x39_faults::armed[t][b] = 0;
        fakeram7_2048x39_faults::applied[t][b] = 0;
        fakeram7_2048x39_faults::reads[t][b] = 0;
        fakeram7_2048x39_faults::read_class[t][b] = 0;
      end
    end
    gap_percent = 0;
    ready_percent = 100;
    random_order = 0;
    stall_tid = -1;
    stall_after = 0;
    stall_length = 0;
    stall_left = 0;
    hold_ready = 0;
    checked_objects = 0;
    checked_bytes = 0;
    input_beats = 0;
    output_beats = 0;
    measuring = 0;
    first_in_cycle = -1;
    last_out_cycle = -1;
    output_bytes = 0;
    started_count = 0;
    all_started_cycle = -1;
    all_started_bytes = 0;
    first_end_cycle = -1;
    first_end_bytes = 0;
    core_in_reset = 1;
    since_release = 0;
    since_fall = 0;
    last_m_valid = 1'b0;
    last_m_ready = 1'b0;
    last_m_data = '0;
    last_m_keep = '0;
    last_m_tid = '0;
    last_m_user = '0;
    last_m_last = 1'b0;
    last_s_stalled = 1'b0;
    last_s_data = '0;
    last_s_keep = '0;
    last_s_tid = '0;
    last_s_last = 1'b0;
    cycle_limit = 100000;
    idle_cycles = 0;
    hang_limit = HANG_CYCLES;
    stray_at_release = 0;
    order_armed = 0;
    order_total = 0;
    order_sent = 0;

    // both resets from power-on at their minimum lengths, together, or one after the other for
    // reset_both, where each acts on its own clock domain's start state
    if (test_name == "reset_both") begin
      power_on_apart();
    end else begin
      armed = 1'b1;
      lite_armed = 1'b1;
      repeat (16) @(posedge clk);
      #(quarter_ns);
      $asserton;
      rst_n = 1'b1;
      lite_rst_n = 1'b1;
    end
    cycles(8);

    if (test_name == "workload")
      run_workload();
    else if (test_name == "directed") begin
      run_directed();
      run_copy_rate();
    end
    else if (test_name == "backpressure")
      run_backpressure();
    else if (test_name == "reset_core")
      run_reset_core();
    else if (test_name == "reset_lite")
      run_reset_lite();
    else if (test_name == "reset_both")
      run_reset_both();
    else if (test_name == "ecc")
      run_ecc();
    else if (test_name == "registers")
      run_registers();
    else if (test_name == "dict_reset")
      run_dict_reset();
    else if (test_name == "ring_order")
      run_ring_order();
    else if (test_name == "ring_ends")
      run_ring_ends();
    else if (test_name == "stream_cuts")
      run_stream_cuts();
    else if (test_name == "boundary") begin
      u_dict.configure(1, 40, 0, 50, 70, 20);
      run_boundary_cases();
    end
    else if (test_name == "abort_two_ahead") begin
      // fails on the current design: the abort of one object also ends the one two objects later
      u_dict.configure(4, 30, 0, 20, 70, 20);
      cycle_limit = cycle + 100000;
      abort_behind(0, 0, 1);
    end else if (test_name == "long_responses") begin
      // fails on the current design: a literal after a word takes its context from the extra bytes
      u_dict.configure(4, 30, 0, 20, 70, 20);
      u_dict.long_percent = 100;
      cycle_limit = cycle + 100000;
      add_named(0, "small_q11");
      wait_done();
    end else if (test_name == "review_cases") begin
      // sign-off takes at most 12 runs, so the stream cuts of rows L9 and L10 run here as well
      run_stream_cuts();
      run_review_cases();
    end else
      fail($sformatf("no run named %s", test_name));

    cycles(4);
    $display("summary: test=%s objects=%0d bytes=%0d input_beats=%0d output_beats=%0d dictionary_requests=%0d cycles=%0d",
             test_name, checked_objects, checked_bytes, input_beats, output_beats, u_dict.requests, cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
