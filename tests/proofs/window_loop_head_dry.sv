module window_loop_head_dry (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [1:0]   start_lane,
  input  logic [7:0]   start_base,
  input  logic [8:0]   start_word,
  input  logic [1:0]   start_chunk,
  input  logic         stop,
  input  logic         ring_rd_ready,
  input  logic         ring_rsp_valid,
  input  logic         ring_rsp_dry,
  input  logic [127:0] ring_rsp_data,
  input  logic         ring_rsp_last,
  input  logic         front_take_valid,
  input  logic [5:0]   front_take,
  input  logic         clc_start,
  input  logic         loop_start,
  input  logic         replay,
  input  logic         row_full,
  input  logic [9:0]   alphabet,
  input  logic         abort
);

  (* keep *) logic started = 1'b0;
  logic first;

  always_ff @(posedge clk) started <= 1'b1;
  assign first = !started;

  // the parser's own part of the window inputs is free, the length loop's part is its own
  typedef struct packed {
    logic        ring_rd_valid;
    logic [1:0]  ring_rd_lane;
    logic [7:0]  ring_rd_addr;
    logic [63:0] bits;
    logic [6:0]  have;
    logic [15:0] bit_position;
    logic        head_dry;
    logic        at_end;
    logic        at_limit;
    logic        quiet;
    logic        loop_take_valid;
    logic [5:0]  loop_take;
    logic        speculate;
    logic        checkpoint;
    logic        advance;
    logic        restore;
    logic [5:0]  restore_take;
    logic        clc_ready;
    logic        loop_done;
    logic        error;
    logic        need_bits;
    logic [6:0]  rows;
    logic        row_push;
    logic [31:0] push_row;
  } ports_t;

  ports_t       gold, gate;
  logic [149:0] gold_counts, gate_counts;

  dcmp_parser_bit_window gold_window (
    .clk, .rst, .start, .start_lane, .start_base, .start_word, .start_chunk, .stop,
    .ring_rd_valid (gold.ring_rd_valid),
    .ring_rd_lane  (gold.ring_rd_lane),
    .ring_rd_addr  (gold.ring_rd_addr),
    .ring_rd_ready, .ring_rsp_valid, .ring_rsp_dry, .ring_rsp_data, .ring_rsp_last,
    .take_valid    (gold.loop_take_valid | front_take_valid),
    .take          (gold.loop_take_valid ? gold.loop_take : front_take),
    .speculate     (gold.speculate),
    .checkpoint    (gold.checkpoint),
    .advance       (gold.advance),
    .restore       (gold.restore),
    .restore_take  (gold.restore_take),
    .bits          (gold.bits),
    .have          (gold.have),
    .bit_position  (gold.bit_position),
    .head_dry      (gold.head_dry),
    .at_end        (gold.at_end),
    .at_limit      (gold.at_limit),
    .quiet         (gold.quiet)
  );

  dcmp_parser_length_loop gold_loop (
    .clk, .rst,
    .bits         (gold.bits),
    .have         (gold.have),
    .clc_start,
    .hskip        (gold.bits[1:0]),
    .loop_start, .replay, .row_full, .alphabet, .abort,
    .take_valid   (gold.loop_take_valid),
    .take         (gold.loop_take),
    .speculate    (gold.speculate),
    .checkpoint   (gold.checkpoint),
    .advance      (gold.advance),
    .restore      (gold.restore),
    .restore_take (gold.restore_take),
    .clc_ready    (gold.clc_ready),
    .loop_done    (gold.loop_done),
    .error        (gold.error),
    .need_bits    (gold.need_bits),
    .counts       (gold_counts),
    .rows         (gold.rows),
    .row_push     (gold.row_push),
    .push_row     (gold.push_row)
  );

  dcmp_parser_bit_window_mutant gate_window (
    .clk, .rst, .start, .start_lane, .start_base, .start_word, .start_chunk, .stop,
    .ring_rd_valid (gate.ring_rd_valid),
    .ring_rd_lane  (gate.ring_rd_lane),
    .ring_rd_addr  (gate.ring_rd_addr),
    .ring_rd_ready, .ring_rsp_valid, .ring_rsp_dry, .ring_rsp_data, .ring_rsp_last,
    .take_valid    (gate.loop_take_valid | front_take_valid),
    .take          (gate.loop_take_valid ? gate.loop_take : front_take),
    .speculate     (gate.speculate),
    .checkpoint    (gate.checkpoint),
    .advance       (gate.advance),
    .restore       (gate.restore),
    .restore_take  (gate.restore_take),
    .bits          (gate.bits),
    .have          (gate.have),
    .bit_position  (gate.bit_position),
    .head_dry      (gate.head_dry),
    .at_end        (gate.at_end),
    .at_limit      (gate.at_limit),
    .quiet         (gate.quiet)
  );

  dcmp_parser_length_loop_mutant gate_loop (
    .clk, .rst,
    .bits         (gate.bits),
    .have         (gate.have),
    .clc_start,
    .hskip        (gate.bits[1:0]),
    .loop_start, .replay, .row_full, .alphabet, .abort,
    .take_valid   (gate.loop_take_valid),
    .take         (gate.loop_take),
    .speculate    (gate.speculate),
    .checkpoint   (gate.checkpoint),
    .advance      (gate.advance),
    .restore      (gate.restore),
    .restore_take (gate.restore_take),
    .clc_ready    (gate.clc_ready),
    .loop_done    (gate.loop_done),
    .error        (gate.error),
    .need_bits    (gate.need_bits),
    .counts       (gate_counts),
    .rows         (gate.rows),
    .row_push     (gate.row_push),
    .push_row     (gate.push_row)
  );

  always_comb begin
    if (first) assume (rst);

    // The parser starts the window only outside a length loop. parser_window_start proves it from
    // the cycle after reset on, so the reset cycle is left free.
    if (start && !first) assume (!gold.speculate);

    if (!first) begin
      assert (gold == gate);
      assert (gold_counts == gate_counts);
    end
  end

endmodule
