module table_merge (
  input  logic        clk,
  input  logic        rst,
  input  logic        wr_valid,
  input  logic [2:0]  wr_sel,
  input  logic [9:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        rd_enable,
  input  logic [7:0]  rd_addr
);

  (* keep *) logic started = 1'b0;
  logic first;

  always_ff @(posedge clk) started <= 1'b1;
  assign first = !started;

  logic [63:0] gold_rd_data, gate_rd_data;

  lane_table gold (
    .clk, .rst, .wr_valid, .wr_sel, .wr_addr, .wr_data, .rd_enable, .rd_addr,
    .rd_data (gold_rd_data)
  );

  lane_table_mutant gate (
    .clk, .rst, .wr_valid, .wr_sel, .wr_addr, .wr_data, .rd_enable, .rd_addr,
    .rd_data (gate_rd_data)
  );

  always_comb begin
    if (first) assume (rst);

    if (!first) begin
      assert (gold_rd_data == gate_rd_data);
    end
  end

endmodule
