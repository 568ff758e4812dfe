module block_switch_slot (
  input  logic       clk,
  input  logic       rst,
  input  logic       wr_valid,
  input  logic [9:0] wr_addr,
  input  logic [5:0] wr_data,
  input  logic       start,
  input  logic [2:0] code,
  input  logic       step,
  input  logic       bit_in
);

  (* keep *) logic started = 1'b0;
  logic first;

  always_ff @(posedge clk) started <= 1'b1;
  assign first = !started;

  logic       gold_single, gate_single;
  logic       gold_found, gate_found;
  logic [5:0] gold_symbol, gate_symbol;
  logic       gold_invalid, gate_invalid;

  lane_block_switch gold (
    .clk, .rst, .wr_valid, .wr_addr, .wr_data, .start, .code, .step, .bit_in,
    .single  (gold_single),
    .found   (gold_found),
    .symbol  (gold_symbol),
    .invalid (gold_invalid)
  );

  lane_block_switch_mutant gate (
    .clk, .rst, .wr_valid, .wr_addr, .wr_data, .start, .code, .step, .bit_in,
    .single  (gate_single),
    .found   (gate_found),
    .symbol  (gate_symbol),
    .invalid (gate_invalid)
  );

  always_comb begin
    if (first) assume (rst);

    if (!first) begin
      assert (gold_single == gate_single);
      assert (gold_found == gate_found);
      assert (gold_symbol == gate_symbol);
      assert (gold_invalid == gate_invalid);
    end
  end

endmodule
