module lane_distance_decode (
  input  logic        clk,
  input  logic        rst,

  input  logic        reset_ring,
  input  logic        push,

  input  logic        explicit_code,
  input  logic [9:0]  code,
  input  logic [23:0] extra,
  input  logic [4:0]  extra_bits,
  input  logic        high_bit,
  input  logic [2:0]  low_bits,
  input  logic [1:0]  npostfix,
  input  logic [6:0]  ndirect,
  input  logic [14:0] max_distance,
  output logic [13:0] distance,
  output logic        bad,
  output logic        dictionary,

  input  logic        word_start,
  input  logic [4:0]  word_length,
  output logic [31:0] word_request,
  output logic        word_bad
);

  // ring of the last four distances, the last in slot 0
  logic [13:0] ring [4];
  logic [29:0] value;

  always_ff @(posedge clk) begin
    if (rst || reset_ring) begin
      ring[0] <= 14'd4;
      ring[1] <= 14'd11;
      ring[2] <= 14'd15;
      ring[3] <= 14'd16;
    end else if (push) begin
      ring[0] <= value[13:0];
      ring[1] <= ring[0];
      ring[2] <= ring[1];
      ring[3] <= ring[2];
    end
  end

  // short codes: a ring slot and a small offset
  logic [1:0]  short_slot;
  logic [2:0]  short_step;
  logic        short_down;
  logic [14:0] short_base;
  logic [14:0] short_distance;

  always_comb begin
    short_slot = (code[3:0] < 4'd4) ? code[1:0] : ((code[3:0] < 4'd10) ? 2'd0 : 2'd1);
    case (code[3:0])
      4'd4, 4'd5, 4'd10, 4'd11: short_step = 3'd1;
      4'd6, 4'd7, 4'd12, 4'd13: short_step = 3'd2;
      4'd8, 4'd9, 4'd14, 4'd15: short_step = 3'd3;
      default: short_step = 3'd0;
    endcase
    short_down = !code[0];
  end

  assign short_base = {1'b0, ring[short_slot]};
  assign short_distance = short_down ? (short_base - {12'd0, short_step}) : (short_base + {12'd0, short_step});

  // long codes: ((((2 + high) << bits) + extra - 4) << NPOSTFIX) + low + NDIRECT + 1
  logic [25:0] long_offset;
  logic [28:0] long_shifted;
  logic [29:0] long_distance;

  assign long_offset = (({24'd0, 1'b1, high_bit} << extra_bits) | {2'd0, extra}) - 26'd4;
  assign long_shifted = {3'd0, long_offset} << npostfix;
  assign long_distance = {1'b0, long_shifted} + {27'd0, low_bits} + {23'd0, ndirect} + 30'd1;

  logic is_short;
  logic is_direct;

  assign is_short = (code < 10'd16);
  assign is_direct = (code < (10'd16 + {3'd0, ndirect}));

  always_comb begin
    if (!explicit_code) begin
      value = {16'd0, ring[0]};
    end else if (is_short) begin
      value = {15'd0, short_distance};
    end else if (is_direct) begin
      value = {20'd0, code - 10'd15};
    end else begin
      value = long_distance;
    end
  end

  // a copy's distance is within the window and fits 14 bits
  assign distance = value[13:0];

  // a short code that reaches back past the start of the ring values gives 0 or less
  assign bad = explicit_code && is_short && (short_distance[14] || (short_distance == 15'd0));
  assign dictionary = (value > {15'd0, max_distance});

  // dictionary word: the distance beyond the window is the word index and transform
  logic [29:0] word_distance;
  logic [14:0] word_max;
  logic [4:0]  word_copy_length;
  logic [29:0] word_id;
  logic [3:0]  word_bits;
  logic [10:0] word_index;
  logic [29:0] word_transform;

  always_ff @(posedge clk) begin
    if (word_start) begin
      word_distance <= value;
      word_max <= max_distance;
      word_copy_length <= word_length;
    end
  end

  // NDBITS of RFC 7932 section 8, for copy lengths 4 to 24
  always_comb begin
    case (word_copy_length)
      5'd4, 5'd5, 5'd8, 5'd9, 5'd10, 5'd11, 5'd12: word_bits = 4'd10;
      5'd6, 5'd7: word_bits = 4'd11;
      5'd13, 5'd14: word_bits = 4'd9;
      5'd15, 5'd18: word_bits = 4'd8;
      5'd16, 5'd17, 5'd19, 5'd20: word_bits = 4'd7;
      5'd21, 5'd22: word_bits = 4'd6;
      5'd23, 5'd24: word_bits = 4'd5;
      default: word_bits = 4'd0;
    endcase
  end

  assign word_id = word_distance - {15'd0, word_max} - 30'd1;
  assign word_index = 11'(word_id & ((30'd1 << word_bits) - 30'd1));
  assign word_transform = word_id >> word_bits;
  assign word_bad = (word_bits == 4'd0) || (word_transform > 30'd120);
  assign word_request = {9'd0, word_transform[6:0], word_index, word_copy_length};

endmodule
