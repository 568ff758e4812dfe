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

  // one input register, refilled in the cycle that its ring takes it
  logic         held;
  logic [127:0] held_data;
  logic [1:0]   held_tid;
  logic         held_last;
  logic         push;
  logic         pop;
  logic [3:0]   in_object;
  logic         accepting;

  assign pop = held && wr_ready[held_tid];

  // The ingress has a reset register of its own, so the reset quiets tready in the cycle it is
  // asserted without a path through the staging rings' reset tree. tready opens a cycle after
  // the reset ends.
  assign s_axis_tready = accepting && !rst && (!held || pop);
  assign push = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (push) begin
      held <= 1'b1;
    end else if (pop) begin
      held <= 1'b0;
    end
  end

  // bytes with TKEEP low are zeroed on the way in
  always_ff @(posedge clk) begin
    if (push) begin
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        held_data[8*byte_index +: 8] <= s_axis_tdata[8*byte_index +: 8] & {8{s_axis_tkeep[byte_index]}};
      end
      held_tid <= s_axis_tid;
      held_last <= s_axis_tlast;
    end
  end

  always_comb begin
    wr_valid = 4'd0;
    if (held) begin
      wr_valid[held_tid] = 1'b1;
    end
  end

  assign wr_data = held_data;
  assign wr_last = held_last;

  // first beat of each object, for the lane status
  always_ff @(posedge clk) begin
    if (rst) begin
      in_object <= 4'd0;
      object_start <= 4'd0;
    end else begin
      object_start <= 4'd0;
      if (pop) begin
        in_object[held_tid] <= !held_last;
        object_start[held_tid] <= !in_object[held_tid];
      end
    end
  end

endmodule
