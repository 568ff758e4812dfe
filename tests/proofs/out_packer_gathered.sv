module out_packer_gathered (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [2:0]  in_count,
  input  logic [31:0] in_data,
  input  logic        in_end,
  input  logic [1:0]  in_status,
  input  logic        beat_take
);

  (* keep *) logic started = 1'b0;
  logic first;

  always_ff @(posedge clk) started <= 1'b1;
  assign first = !started;

  logic         gold_credit, gate_credit;
  logic         gold_beat_valid, gate_beat_valid;
  logic         gold_beat_next, gate_beat_next;
  logic [255:0] gold_beat_data, gate_beat_data;
  logic [31:0]  gold_beat_keep, gate_beat_keep;
  logic         gold_beat_last, gate_beat_last;
  logic [1:0]   gold_beat_status, gate_beat_status;

  dcmp_out_packer gold (
    .clk, .rst, .in_valid, .in_count, .in_data, .in_end, .in_status,
    .credit      (gold_credit),
    .beat_valid  (gold_beat_valid),
    .beat_next   (gold_beat_next),
    .beat_data   (gold_beat_data),
    .beat_keep   (gold_beat_keep),
    .beat_last   (gold_beat_last),
    .beat_status (gold_beat_status),
    .beat_take
  );

  dcmp_out_packer_mutant gate (
    .clk, .rst, .in_valid, .in_count, .in_data, .in_end, .in_status,
    .credit      (gate_credit),
    .beat_valid  (gate_beat_valid),
    .beat_next   (gate_beat_next),
    .beat_data   (gate_beat_data),
    .beat_keep   (gate_beat_keep),
    .beat_last   (gate_beat_last),
    .beat_status (gate_beat_status),
    .beat_take
  );

  always_comb begin
    if (first) assume (rst);

    if (!first) begin
      assert (gold_credit == gate_credit);
      assert (gold_beat_valid == gate_beat_valid);
      assert (gold_beat_next == gate_beat_next);
      assert (gold_beat_data == gate_beat_data);
      assert (gold_beat_keep == gate_beat_keep);
      assert (gold_beat_last == gate_beat_last);
      assert (gold_beat_status == gate_beat_status);
    end
  end

endmodule
