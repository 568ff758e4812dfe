module dcmp_ingress (
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic [1:0]   s_axis_tid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [3:0]   wr_valid,
  output logic [127:0] wr_data,
  output logic         wr_last,
  input  logic [3:0]   wr_ready,

  output logic [3:0]   object_start
);

  // two-entry input queue, so tready can come from a flop
  logic [127:0] entry_data [2];
  logic [15:0]  entry_keep [2];
  logic [1:0]   entry_tid [2];
  logic         entry_last [2];
  logic         head;
  logic         tail;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         push;
  logic         pop;
  logic [3:0]   in_object;
  logic [127:0] head_keep_mask;

  assign push = s_axis_tvalid && s_axis_tready;
  assign pop = |(wr_valid & wr_ready);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 1'b0;
      tail <= 1'b0;
      count <= 2'd0;
      s_axis_tready <= 1'b0;
    end else begin
      if (push) begin
        tail <= !tail;
      end
      if (pop) begin
        head <= !head;
      end
      count <= count_next;
      s_axis_tready <= (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[tail] <= s_axis_tdata;
      entry_keep[tail] <= s_axis_tkeep;
      entry_tid[tail] <= s_axis_tid;
      entry_last[tail] <= s_axis_tlast;
    end
  end

  // head beat toward its ring, bytes with TKEEP low zeroed
  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      head_keep_mask[8*byte_index +: 8] = {8{entry_keep[head][byte_index]}};
    end
  end

  always_comb begin
    wr_valid = 4'd0;
    if (count != 2'd0) begin
      wr_valid[entry_tid[head]] = 1'b1;
    end
  end

  assign wr_data = entry_data[head] & head_keep_mask;
  assign wr_last = entry_last[head];

  // first beat of each object, for the lane status
  always_ff @(posedge clk) begin
    if (rst) begin
      in_object <= 4'd0;
      object_start <= 4'd0;
    end else begin
      object_start <= 4'd0;
      if (pop) begin
        in_object[entry_tid[head]] <= !entry_last[head];
        object_start[entry_tid[head]] <= !in_object[entry_tid[head]];
      end
    end
  end

endmodule
