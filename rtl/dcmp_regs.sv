module dcmp_regs (
  input  logic            clk,
  input  logic            rst,
  input  logic            lite_clk,
  input  logic            lite_rst,

  input  logic [11:0]     s_axil_awaddr,
  input  logic            s_axil_awvalid,
  output logic            s_axil_awready,
  input  logic [31:0]     s_axil_wdata,
  input  logic [3:0]      s_axil_wstrb,
  input  logic            s_axil_wvalid,
  output logic            s_axil_wready,
  output logic [1:0]      s_axil_bresp,
  output logic            s_axil_bvalid,
  input  logic            s_axil_bready,
  input  logic [11:0]     s_axil_araddr,
  input  logic            s_axil_arvalid,
  output logic            s_axil_arready,
  output logic [31:0]     s_axil_rdata,
  output logic [1:0]      s_axil_rresp,
  output logic            s_axil_rvalid,
  input  logic            s_axil_rready,

  input  logic [3:0]      object_start,
  input  logic [3:0]      object_end,
  input  logic [3:0][1:0] object_status,
  input  logic [3:0]      ecc_corrected,
  input  logic [3:0]      ecc_uncorrectable,

  output logic            inject_load,
  output logic [3:0]      inject_enable,
  output logic            inject_double,
  input  logic [3:0]      inject_armed
);

  localparam logic [31:0] BLOCK_ID = 32'h44434D50;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_ECC_INJECT = 12'h008;

  // lite_clk domain
  logic            ready_enable;
  logic            ready_open;
  logic            write_response;
  logic            read_response;
  logic            aw_held;
  logic [11:0]     aw_addr;
  logic            w_held;
  logic [5:0]      w_data;
  logic            write_now;
  logic            ar_held;
  logic            read_wait;
  logic [11:0]     ar_addr;
  logic [31:0]     read_value;
  logic [3:0]      inject_select;
  logic [1:0]      inject_error;
  logic            clear_toggle;
  logic            inject_toggle;
  logic            inject_pending;
  logic            inject_done;

  // clk domain
  logic            clear_seen;
  logic            inject_seen;
  logic            clear_pulse;
  logic [3:0][31:0] objects;
  logic [3:0][31:0] corrected;
  logic [3:0][31:0] uncorrectable;
  logic [3:0][1:0]  last_status;
  logic [3:0][8:0]  in_flight;
  logic [3:0]       start_q;
  logic [3:0]       end_q;
  logic [3:0][1:0]  status_q;
  logic [3:0]       corrected_q;
  logic [3:0]       uncorrectable_q;

  // no register has bits above 5, and every write sets the whole register
  logic            unused_write_bits;
  assign unused_write_bits = ^{s_axil_wstrb, s_axil_wdata[31:6]};

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      ready_enable <= 1'b0;
    end else begin
      ready_enable <= 1'b1;
    end
  end

  // The reset register quiets every ready and valid in the cycle it is asserted, before the
  // channel registers clear. The readies open a cycle after the reset ends.
  assign ready_open = ready_enable && !lite_rst;
  assign s_axil_bvalid = write_response && !lite_rst;
  assign s_axil_rvalid = read_response && !lite_rst;

  // write channel: address and data held until both are in
  assign s_axil_awready = ready_open && !aw_held && !write_response;
  assign s_axil_wready = ready_open && !w_held && !write_response;
  assign s_axil_bresp = 2'b00;
  assign write_now = aw_held && w_held;

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_response <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_held <= 1'b1;
      end else if (write_now) begin
        aw_held <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_held <= 1'b1;
      end else if (write_now) begin
        w_held <= 1'b0;
      end
      if (write_now) begin
        write_response <= 1'b1;
      end else if (s_axil_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_addr <= s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data <= s_axil_wdata[5:0];
    end
  end

  // strobes toward clk travel as toggles, so each becomes exactly one clk pulse
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      clear_toggle <= 1'b0;
    end else if (write_now && aw_addr == ADDR_CONTROL && w_data[0]) begin
      clear_toggle <= !clear_toggle;
    end
  end

  // an injection clears the register once the clk domain has taken it and no lane is still armed
  assign inject_done = inject_pending && (inject_toggle == inject_seen) && !(|inject_armed);

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      inject_select <= 4'd0;
      inject_error <= 2'd0;
      inject_toggle <= 1'b0;
      inject_pending <= 1'b0;
    end else if (write_now && aw_addr == ADDR_ECC_INJECT) begin
      inject_select <= w_data[3:0];
      inject_error <= w_data[5:4];
      inject_toggle <= !inject_toggle;
      inject_pending <= (w_data[5:4] != 2'd0);
    end else if (inject_done) begin
      inject_select <= 4'd0;
      inject_error <= 2'd0;
      inject_pending <= 1'b0;
    end
  end

  // read channel: data taken two lite_clk edges after the address, behind any write of the same cycle
  assign s_axil_arready = ready_open && !ar_held && !read_wait && !read_response;
  assign s_axil_rresp = 2'b00;

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      ar_held <= 1'b0;
      read_wait <= 1'b0;
      read_response <= 1'b0;
    end else begin
      ar_held <= s_axil_arvalid && s_axil_arready;
      read_wait <= ar_held;
      if (read_wait) begin
        read_response <= 1'b1;
      end else if (s_axil_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      ar_addr <= s_axil_araddr;
    end
    if (read_wait) begin
      s_axil_rdata <= read_value;
    end
  end

  // counters are sampled straight from the clk domain on an aligned edge
  always_comb begin
    read_value = 32'd0;
    if (ar_addr[11:7] == 5'd0 && ar_addr[1:0] == 2'd0) begin
      case (ar_addr[6:4])
        3'd0: begin
          case (ar_addr[3:2])
            2'd0: read_value = BLOCK_ID;
            2'd2: read_value = {26'd0, inject_error, inject_select};
            default: read_value = 32'd0;
          endcase
        end
        3'd1: read_value = {23'd0, (in_flight[ar_addr[3:2]] != 9'd0), 6'd0, last_status[ar_addr[3:2]]};
        3'd2: read_value = objects[ar_addr[3:2]];
        3'd3: read_value = corrected[ar_addr[3:2]];
        3'd4: read_value = uncorrectable[ar_addr[3:2]];
        default: read_value = 32'd0;
      endcase
    end
  end

  // clk domain
  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
    inject_seen <= inject_toggle;
  end

  assign clear_pulse = (clear_toggle != clear_seen) && !lite_rst && !rst;

  // a lite_clk reset disarms every lane
  assign inject_load = ((inject_toggle != inject_seen) && !rst) || lite_rst;
  assign inject_enable = (lite_rst || inject_error == 2'd0) ? 4'd0 : inject_select;
  assign inject_double = inject_error[1];

  // events arrive from across the block, so they are registered before the adders
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 4'd0;
      end_q <= 4'd0;
      corrected_q <= 4'd0;
      uncorrectable_q <= 4'd0;
    end else begin
      start_q <= object_start;
      end_q <= object_end;
      corrected_q <= ecc_corrected;
      uncorrectable_q <= ecc_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    status_q <= object_status;
  end

  always_ff @(posedge clk) begin
    if (rst || clear_pulse) begin
      objects <= '0;
      corrected <= '0;
      uncorrectable <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        objects[lane] <= objects[lane] + {31'd0, end_q[lane]};
        corrected[lane] <= corrected[lane] + {31'd0, corrected_q[lane]};
        uncorrectable[lane] <= uncorrectable[lane] + {31'd0, uncorrectable_q[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_status <= '0;
      in_flight <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (end_q[lane]) begin
          last_status[lane] <= status_q[lane];
        end
        if (start_q[lane] && !end_q[lane]) begin
          in_flight[lane] <= in_flight[lane] + 9'd1;
        end else if (end_q[lane] && !start_q[lane]) begin
          in_flight[lane] <= in_flight[lane] - 9'd1;
        end
      end
    end
  end

endmodule
