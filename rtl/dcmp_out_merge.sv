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
  logic [3:0][255:0] beat_data;
  logic [3:0][5:0]   beat_count;
  logic [3:0]        beat_last;
  logic [3:0][1:0]   beat_status;
  logic [3:0]        beat_take;

  logic [1:0]        last_pick;
  logic [1:0]        pick;
  logic              load;
  logic [255:0]      load_data;
  logic [31:0]       load_keep;
  logic              load_last;
  logic [1:0]        load_status;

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
        .beat_data   (beat_data[lane]),
        .beat_count  (beat_count[lane]),
        .beat_last   (beat_last[lane]),
        .beat_status (beat_status[lane]),
        .beat_take   (beat_take[lane])
      );
    end
  endgenerate

  // round robin over lanes with a finished beat
  always_comb begin
    logic       found;
    logic [1:0] index;
    found = 1'b0;
    pick = 2'd0;
    for (int step = 1; step <= 4; step++) begin
      index = last_pick + step[1:0];
      if (!found && beat_valid[index]) begin
        found = 1'b1;
        pick = index;
      end
    end
  end

  // the output register takes a beat whenever it is empty or being accepted
  assign load = (|beat_valid) && (!m_axis_tvalid || m_axis_tready);

  always_comb begin
    beat_take = 4'd0;
    if (load) begin
      beat_take[pick] = 1'b1;
    end
  end

  always_comb begin
    load_data = beat_data[pick];
    load_last = beat_last[pick];
    load_status = beat_status[pick];
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      load_keep[byte_index] = (6'(byte_index) < beat_count[pick]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_pick <= 2'd3;
    end else if (load) begin
      last_pick <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tvalid <= |beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      m_axis_tlast <= load_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= load_data;
      m_axis_tkeep <= load_keep;
      m_axis_tid <= pick;
      m_axis_tuser <= load_status;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata)
                   && $stable(m_axis_tkeep) && $stable(m_axis_tid) && $stable(m_axis_tlast)
                   && $stable(m_axis_tuser));

endmodule
