`timescale 1ns/1ps

// cycles from the edge that takes the copy engine's decision to send a window read (a copy's read or
// a context read) to the edge at which the engine takes the returned pair, reads answered in order.
// A probe further out adds the cycles of the registers between it and the engine as OFFSET
module window_latency_probe #(
  parameter int    LANE = 0,
  parameter int    LIMIT = 6,
  parameter int    OFFSET = 0,
  parameter string NAME = "window latency"
) (
  input logic clk,
  input logic rst,
  input logic issue,
  input logic back
);

  localparam int DEPTH = 16;

  longint cycle = 0;
  longint issued [DEPTH];
  int head = 0;
  int count = 0;
  int reads = 0;
  int shortest = 0;
  int longest = 0;
  int late = 0;
  int unasked = 0;
  // nothing counts before the lane's first reset: a random start state may hold any response
  bit armed = 1'b0;
  int histogram [LIMIT + 2];
  int latency;

  initial begin
    for (int index = 0; index < LIMIT + 2; index++) begin
      histogram[index] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst === 1'b1) begin
      armed <= 1'b1;
    end
    if (rst !== 1'b0 || !armed) begin
      head <= 0;
      count <= 0;
    end else begin
      automatic int next_head = head;
      automatic int next_count = count;
      if (back === 1'b1) begin
        if (next_count == 0) begin
          if (unasked == 0) begin
            $display("FAIL %s lane %0d: an answer at edge %0d with no read out", NAME, LANE, cycle);
          end
          unasked++;
        end else begin
          latency = int'(cycle - issued[next_head]) + OFFSET;
          reads++;
          histogram[latency > LIMIT ? LIMIT + 1 : latency]++;
          shortest = (reads == 1 || latency < shortest) ? latency : shortest;
          longest = latency > longest ? latency : longest;
          next_head = (next_head + 1) % DEPTH;
          next_count--;
        end
      end
      // a read still out at its last allowed edge is late, and counts once
      if (next_count > 0 && cycle - issued[next_head] + OFFSET == longint'(LIMIT)) begin
        if (late == 0) begin
          $display("FAIL %s lane %0d: the read taken at edge %0d is not back after %0d cycles",
                   NAME, LANE, issued[next_head], LIMIT);
        end
        late++;
      end
      if (issue === 1'b1) begin
        issued[(next_head + next_count) % DEPTH] = cycle;
        next_count++;
      end
      head <= next_head;
      count <= next_count;
    end
  end

  final begin
    string spread;
    spread = "";
    for (int index = 1; index <= LIMIT + 1; index++) begin
      if (histogram[index] != 0) begin
        spread = {spread, index > LIMIT ? $sformatf(" over:%0d", histogram[index])
                                        : $sformatf(" %0d:%0d", index, histogram[index])};
      end
    end
    if (reads == 0) begin
      $display("info  %s lane %0d: no window read", NAME, LANE);
    end else if (late != 0 || longest > LIMIT || unasked != 0) begin
      $display("FAIL %s lane %0d: %0d reads, %0d to %0d cycles, %0d past %0d cycles, %0d answers unasked (cycles:count%s)",
               NAME, LANE, reads, shortest, longest, late, LIMIT, unasked, spread);
    end else begin
      $display("PASS %s lane %0d: %0d reads, %0d to %0d cycles (limit %0d; cycles:count%s)",
               NAME, LANE, reads, shortest, longest, LIMIT, spread);
    end
  end

endmodule
