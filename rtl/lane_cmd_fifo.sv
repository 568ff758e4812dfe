module lane_cmd_fifo
  import dcmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 wr_valid,
  input  logic [CMD_WIDTH-1:0] wr_data,
  output logic                 wr_ready,

  output logic                 rd_valid,
  output logic [CMD_WIDTH-1:0] rd_data,
  input  logic                 rd_ready
);

  localparam int DEPTH = 8;
  localparam logic [3:0] FULL = 4'd8;

  // entries shift toward entry 0, so the head comes straight from flops
  logic [CMD_WIDTH-1:0] entries [DEPTH];
  logic [3:0]           count;
  logic [3:0]           slot;
  logic                 push;
  logic                 pop;

  assign wr_ready = (count != FULL);
  assign rd_valid = (count != 4'd0);
  assign rd_data = entries[0];
  assign push = wr_valid && wr_ready;
  assign pop = rd_valid && rd_ready;
  assign slot = pop ? (count - 4'd1) : count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && (slot == index[3:0])) begin
        entries[index] <= wr_data;
      end else if (pop && (index < DEPTH - 1)) begin
        entries[index] <= entries[(index + 1) % DEPTH];
      end
    end
  end

endmodule
