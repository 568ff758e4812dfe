module dcmp_out_merge (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       out_valid,
  input  logic [3:0][2:0]  out_count,
  input  logic [3:0][31:0] out_data,
  input  logic [3:0]       out_end,
  input  logic [3:0][1:0]  out_status,
  output logic [3:0]       out_credit,

  output logic [255:0]     m_axis_tdata,
  output logic [31:0]      m_axis_tkeep,
  output logic [1:0]       m_axis_tid,
  output logic [1:0]       m_axis_tuser,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready
);

  logic [3:0]        beat_valid;
  logic [3:0]        beat_next;
  logic [3:0][255:0] beat_data;
  logic [3:0][31:0]  beat_keep;
  logic [3:0]        beat_last;
  logic [3:0][1:0]   beat_status;
  logic [3:0]        beat_take;

  logic [1:0]        current;
  logic [3:0]        show_data;
  logic [3:0]        show_side;
  logic [1:0]        pick;
  logic              advance;
  logic              found;

  generate
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      dcmp_out_packer u_packer (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (out_valid[lane]),
        .in_count    (out_count[lane]),
        .in_data     (out_data[lane]),
        .in_end      (out_end[lane]),
        .in_status   (out_status[lane]),
        .credit      (out_credit[lane]),
        .beat_valid  (beat_valid[lane]),
        .beat_next   (beat_next[lane]),
        .beat_data   (beat_data[lane]),
        .beat_keep   (beat_keep[lane]),
        .beat_last   (beat_last[lane]),
        .beat_status (beat_status[lane]),
        .beat_take   (beat_take[lane])
      );
    end
  endgenerate

  // The port shows the finished beat of one lane straight from its packer. The lane changes
  // only when that beat is accepted or there is none, so the beat stays put through a stall.
  // The lane is held twice more in one-hot copies, which split the fan-out of the port muxes.
  always_comb begin
    m_axis_tdata = 256'd0;
    m_axis_tkeep = 32'd0;
    m_axis_tlast = 1'b0;
    m_axis_tuser = 2'd0;
    for (int lane = 0; lane < 4; lane++) begin
      m_axis_tdata = m_axis_tdata | (beat_data[lane] & {256{show_data[lane]}});
      m_axis_tkeep = m_axis_tkeep | (beat_keep[lane] & {32{show_side[lane]}});
      m_axis_tlast = m_axis_tlast | (beat_last[lane] & show_side[lane]);
      m_axis_tuser = m_axis_tuser | (beat_status[lane] & {2{show_side[lane]}});
    end
  end

  // the reset register quiets the port in the cycle it is asserted, before the packers clear
  assign m_axis_tvalid = beat_valid[current] && !rst;
  assign m_axis_tid = current;

  assign advance = !m_axis_tvalid || m_axis_tready;

  always_comb begin
    beat_take = 4'd0;
    beat_take[current] = m_axis_tvalid && m_axis_tready;
  end

  // Round robin over the other lanes whose beat is shown in the next cycle. A lane is picked in
  // the cycle its packer finishes the beat, so the port shows it without a cycle's wait.
  always_comb begin
    logic [1:0] index;
    found = 1'b0;
    pick = current;
    for (int step = 1; step < 4; step++) begin
      index = current + step[1:0];
      if (!found && beat_next[index]) begin
        found = 1'b1;
        pick = index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current <= 2'd0;
      show_data <= 4'b0001;
      show_side <= 4'b0001;
    end else if (advance && found) begin
      current <= pick;
      show_data <= 4'b0001 << pick;
      show_side <= 4'b0001 << pick;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) ((show_data & ~(4'b0001 << current)) == 4'd0) && (show_side == show_data));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata)
                   && $stable(m_axis_tkeep) && $stable(m_axis_tid) && $stable(m_axis_tlast)
                   && $stable(m_axis_tuser));

endmodule
