module parser_window_start (
  input  logic         clk,
  input  logic         rst,
  input  logic         grant_valid,
  input  logic [1:0]   grant_lane,
  input  logic [14:0]  grant_pos,
  input  logic         grant_new_object,
  input  logic         grant_corrupt,
  input  logic         ring_rd_ready,
  input  logic         ring_rsp_valid,
  input  logic         ring_rsp_dry,
  input  logic [127:0] ring_rsp_data,
  input  logic         ring_rsp_last
);

  (* keep *) logic started = 1'b0;
  logic first;

  always_ff @(posedge clk) started <= 1'b1;
  assign first = !started;

  logic window_start;
  logic speculate;
  logic in_skip;
  logic in_loop;
  logic in_end;
  logic in_send;
  logic end_ok;
  logic aborting;
  logic resume_map;
  logic resume_replay;

  dcmp_parser_mutant parser (
    .clk, .rst, .grant_valid, .grant_lane, .grant_pos, .grant_new_object, .grant_corrupt,
    .busy (), .result_valid (), .result_kind (), .result_pos (), .result_skip_bytes (),
    .ring_rd_valid (), .ring_rd_lane (), .ring_rd_addr (),
    .ring_rd_ready, .ring_rsp_valid, .ring_rsp_dry, .ring_rsp_data, .ring_rsp_last,
    .tbl_valid (), .tbl_sel (), .tbl_addr (), .tbl_data (),
    .mb_valid (), .mb_kind (), .mb_status (), .mb_last (), .mb_pos (), .mb_mlen (),
    .window_start_probe (window_start),
    .speculate_probe    (speculate),
    .front_probe        ({in_skip, in_loop, in_end, in_send, end_ok, aborting, resume_map, resume_replay})
  );

  // The window starts in S_IDLE and S_SEEK only, and the loop speculates in its loop phase only.
  // The helper invariants confine that phase to the front states that can hold it, and each is
  // asserted, so the set is proved by induction rather than assumed.
  always_comb begin
    if (first) assume (rst);

    if (!first) begin
      assert (!(window_start && speculate));

      // loop phase only in the skip of a replay, the loop, and the end of an aborted job
      assert (!speculate || in_skip || in_loop || in_end || in_send);
      assert (!(speculate && in_skip) || resume_replay);
      assert (!in_skip || !(resume_map && resume_replay));
      assert (!(speculate && in_end) || !end_ok);
      assert (!(speculate && in_send) || aborting);
    end
  end

endmodule
