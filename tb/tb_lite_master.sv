`timescale 1ns/1ps

module tb_lite_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready,
  output int          errors
);

  longint cycle;
  int     since_release;
  int     since_fall;
  bit     in_reset;
  longint write_taken_cycle;
  longint read_taken_cycle;
  int     address_writes;
  int     data_writes;
  int     responses;
  int     reads;
  int     read_responses;
  int     hold_bready;
  int     hold_rready;
  logic   last_bvalid;
  logic   last_bready;
  logic [1:0] last_bresp;
  logic   last_rvalid;
  logic   last_rready;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;

  // access handed over by the tasks
  logic [11:0] write_address;
  logic [31:0] write_value;
  logic [1:0]  write_resp;
  bit          write_start;
  bit          write_finished;
  bit          write_aborted;
  int          write_state;
  int          write_wait;
  bit          address_done;
  bit          data_done;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic [1:0]  read_resp;
  bit          read_start;
  bit          read_finished;
  bit          read_aborted;
  int          read_state;
  int          read_wait;

  initial begin
    cycle = 0;
    since_release = 0;
    since_fall = 0;
    in_reset = 1;
    write_taken_cycle = -1;
    read_taken_cycle = -1;
    address_writes = 0;
    data_writes = 0;
    responses = 0;
    reads = 0;
    read_responses = 0;
    hold_bready = 0;
    hold_rready = 0;
    last_bvalid = 0;
    last_bready = 0;
    last_bresp = 0;
    last_rvalid = 0;
    last_rready = 0;
    last_rdata = 0;
    last_rresp = 0;
    errors = 0;
    write_address = '0;
    write_value = '0;
    write_resp = '0;
    write_start = 0;
    write_finished = 0;
    write_aborted = 0;
    write_state = 0;
    write_wait = 0;
    address_done = 0;
    data_done = 0;
    read_address = '0;
    read_value = '0;
    read_resp = '0;
    read_start = 0;
    read_finished = 0;
    read_aborted = 0;
    read_state = 0;
    read_wait = 0;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  task automatic report(input string message);
    $display("register port error at lite cycle %0d: %s", cycle, message);
    errors = errors + 1;
  endtask

  // channel monitor, on every lite_clk edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      in_reset = 1;
      since_release = 0;
      if (since_fall < 1000000)
        since_fall = since_fall + 1;
    end else if (in_reset) begin
      in_reset = 0;
      since_release = 0;
      since_fall = 0;
    end else begin
      since_release = since_release + 1;
      since_fall = 0;
    end

    // quiet as sampled on the fourth edge after the fall and on every edge up to the third after the rise
    if (armed && (rst_n || since_fall >= 4)) begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid}))
        report("a ready or valid output is unknown");
      if ((!rst_n || since_release < 3) && {awready, wready, bvalid, arready, rvalid} !== 5'b0)
        report($sformatf("ready or valid high in reset or its quiet period (edge %s%0d): aw %b w %b b %b ar %b r %b",
                         rst_n ? "R" : "L", rst_n ? since_release + 1 : since_fall, awready, wready, bvalid, arready, rvalid));
    end

    if (!rst_n) begin
      address_writes = 0;
      data_writes = 0;
      responses = 0;
      reads = 0;
      read_responses = 0;
      last_bvalid = 0;
      last_rvalid = 0;
    end else if (armed) begin
      if (last_bvalid && !last_bready && (bvalid !== 1'b1 || bresp !== last_bresp))
        report("write response changed before it was taken");
      if (last_rvalid && !last_rready && (rvalid !== 1'b1 || rdata !== last_rdata || rresp !== last_rresp))
        report("read data changed before it was taken");

      if (awvalid && awready === 1'b1) begin
        address_writes = address_writes + 1;
        if (address_writes <= data_writes)
          write_taken_cycle = cycle;
      end
      if (wvalid && wready === 1'b1) begin
        data_writes = data_writes + 1;
        if (data_writes <= address_writes)
          write_taken_cycle = cycle;
      end
      if (bvalid === 1'b1 && bready) begin
        responses = responses + 1;
        if (responses > address_writes || responses > data_writes)
          report("write response with no write taken");
      end
      if (arvalid && arready === 1'b1) begin
        reads = reads + 1;
        read_taken_cycle = cycle;
      end
      if (rvalid === 1'b1 && rready) begin
        read_responses = read_responses + 1;
        if (read_responses > reads)
          report("read data with no read taken");
      end
      last_bvalid = bvalid;
      last_bready = bready;
      last_bresp = bresp;
      last_rvalid = rvalid;
      last_rready = rready;
      last_rdata = rdata;
      last_rresp = rresp;
    end
  end

  // a task resumed at a clock edge can see the design's new outputs in Verilator, so the tasks only
  // hand an access to the channel machines below, which sample the handshakes in an always block
  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp, output bit aborted);
    write_address = address;
    write_value = data;
    write_finished = 0;
    write_start = 1;
    while (!write_finished)
      @(negedge clk);
    resp = write_resp;
    aborted = write_aborted;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp, output bit aborted);
    read_address = address;
    read_finished = 0;
    read_start = 1;
    while (!read_finished)
      @(negedge clk);
    data = read_value;
    resp = read_resp;
    aborted = read_aborted;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      if (write_state != 0) begin
        write_aborted = 1;
        write_finished = 1;
      end
      if (read_state != 0) begin
        read_aborted = 1;
        read_finished = 1;
      end
      write_state = 0;
      read_state = 0;
      write_start = 0;
      read_start = 0;
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      bready <= 1'b0;
      arvalid <= 1'b0;
      rready <= 1'b0;
    end else begin
      case (write_state)
        0: if (write_start) begin
          write_start = 0;
          write_aborted = 0;
          address_done = 0;
          data_done = 0;
          awaddr <= write_address;
          awvalid <= 1'b1;
          wdata <= write_value;
          wstrb <= 4'($urandom);
          wvalid <= 1'b1;
          write_state = 1;
        end
        1: begin
          if (!address_done && awready === 1'b1) begin
            address_done = 1;
            awvalid <= 1'b0;
            awaddr <= 12'($urandom);
          end
          if (!data_done && wready === 1'b1) begin
            data_done = 1;
            wvalid <= 1'b0;
            wdata <= $urandom;
          end
          if (address_done && data_done) begin
            write_wait = hold_bready;
            bready <= write_wait == 0;
            write_state = 2;
          end
        end
        default: begin
          if (bvalid === 1'b1 && bready) begin
            write_resp = bresp;
            bready <= 1'b0;
            write_state = 0;
            write_finished = 1;
          end else begin
            if (write_wait > 0)
              write_wait = write_wait - 1;
            bready <= write_wait == 0;
          end
        end
      endcase

      case (read_state)
        0: if (read_start) begin
          read_start = 0;
          read_aborted = 0;
          araddr <= read_address;
          arvalid <= 1'b1;
          read_state = 1;
        end
        1: if (arready === 1'b1) begin
          arvalid <= 1'b0;
          araddr <= 12'($urandom);
          read_wait = hold_rready;
          rready <= read_wait == 0;
          read_state = 2;
        end
        default: begin
          if (rvalid === 1'b1 && rready) begin
            read_value = rdata;
            read_resp = rresp;
            rready <= 1'b0;
            read_state = 0;
            read_finished = 1;
          end else begin
            if (read_wait > 0)
              read_wait = read_wait - 1;
            rready <= read_wait == 0;
          end
        end
      endcase
    end
  end

endmodule
