module dcmp_parser_context_map (
  input  logic         clk,
  input  logic         rst,
  input  logic         abort,

  input  logic         start,
  input  logic [11:0]  size,
  input  logic [4:0]   trees,
  input  logic         distance,
  input  logic         move_to_front,
  input  logic         zero_fill,

  // one value, or a run of zeros
  input  logic         push_valid,
  input  logic [3:0]   push_value,
  input  logic [16:0]  push_zeros,
  output logic         ready,
  output logic         full,
  output logic         overrun,

  output logic         write_valid,
  output logic [9:0]   write_address,
  output logic [15:0]  write_data,
  input  logic         write_grant,

  output logic         done,
  output logic         every_tree
);

  logic         active;
  logic [17:0]  accepted;
  logic [11:0]  written;
  logic [11:0]  map_size;
  logic         map_distance;
  logic         use_front;
  logic [17:0]  run_left;
  logic         single_pending;
  logic [3:0]   single_value;
  logic [3:0]   order [16];
  logic [15:0]  used;
  logic [15:0]  expected;
  logic [3:0]   field [4];
  logic [2:0]   fill;
  logic         field_ready;
  logic         push_held;
  logic [15:0]  tree_mask;

  assign tree_mask = ~(16'hFFFF << trees);
  logic [3:0]   held_value;
  logic [16:0]  held_zeros;

  // a push is held for a cycle before it counts
  always_ff @(posedge clk) begin
    if (rst | abort | start) begin
      push_held <= 1'b0;
    end else begin
      push_held <= push_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      held_value <= push_value;
      held_zeros <= push_zeros;
    end
  end

  assign field_ready = fill == 3'd4;
  assign ready = active & ~push_held & ~single_pending & (run_left == 18'd0) & ~overrun;
  assign full = accepted == {6'd0, map_size};

  // entries added this cycle
  logic [2:0]   room;
  logic [2:0]   zeros_now;
  logic         single_now;

  assign room = 3'd4 - fill;
  assign single_now = active & ~field_ready & single_pending & (run_left == 18'd0);
  assign zeros_now = (active & ~field_ready & ~overrun) ? ((run_left > {15'd0, room}) ? room : run_left[2:0]) : 3'd0;

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      active <= 1'b0;
      overrun <= 1'b0;
      single_pending <= 1'b0;
      run_left <= 18'd0;
    end else if (start) begin
      active <= 1'b1;
      overrun <= 1'b0;
      single_pending <= 1'b0;
      run_left <= zero_fill ? {6'd0, size} : 18'd0;
      accepted <= zero_fill ? {6'd0, size} : 18'd0;
      map_size <= size;
      map_distance <= distance;
      use_front <= move_to_front;
      expected <= tree_mask;
    end else begin
      // a run that passes the end is caught a cycle later, before any of it is written
      if (accepted > {6'd0, map_size}) begin
        overrun <= 1'b1;
        run_left <= 18'd0;
      end else if (push_held) begin
        if (held_zeros == 17'd0) begin
          single_pending <= 1'b1;
          single_value <= held_value;
          accepted <= accepted + 18'd1;
        end else begin
          run_left <= {1'b0, held_zeros};
          accepted <= accepted + {1'b0, held_zeros};
        end
      end else begin
        run_left <= run_left - {15'd0, zeros_now};
        if (single_now) begin
          single_pending <= 1'b0;
        end
      end
    end
  end

  // inverse move-to-front on the way in
  logic [3:0] value_now;

  always_comb begin
    value_now = use_front ? order[single_value] : single_value;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < 16; i++) begin
        order[i] <= 4'(i);
      end
    end else if (single_now && use_front) begin
      for (int i = 1; i < 16; i++) begin
        if (4'(i) <= single_value) begin
          order[i] <= order[i - 1];
        end
      end
      order[0] <= order[single_value];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill <= 3'd0;
      written <= 12'd0;
      used <= 16'd0;
    end else if (field_ready) begin
      if (write_grant) begin
        fill <= 3'd0;
        written <= written + 12'd4;
      end
    end else if (single_now) begin
      field[fill[1:0]] <= value_now;
      used[value_now] <= 1'b1;
      fill <= fill + 3'd1;
    end else if (zeros_now != 3'd0) begin
      for (int j = 0; j < 4; j++) begin
        if ((3'(j) >= fill) && (3'(j) < fill + zeros_now)) begin
          field[j] <= use_front ? order[0] : 4'd0;
        end
      end
      used[use_front ? order[0] : 4'd0] <= 1'b1;
      fill <= fill + zeros_now;
    end
  end

  assign write_valid = active & field_ready;
  assign write_address = (map_distance ? 10'd512 : 10'd0) + {written[11:2]};
  assign write_data = {field[3], field[2], field[1], field[0]};
  assign done = active & (written == map_size);
  assign every_tree = used == expected;

  // map writes stay inside the map
  write_inside: assert property (@(posedge clk) disable iff (rst) write_valid |-> (written < map_size));

endmodule
