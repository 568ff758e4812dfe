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
  output logic        word_bad,
  output logic [5:0]  word_size,
  output logic        word_tail_known,
  output logic [15:0] word_tail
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
  logic [4:0]  word_copy_length;
  logic [29:0] word_id;
  logic [3:0]  word_bits;
  logic [10:0] word_index;
  logic [29:0] word_transform;

  always_ff @(posedge clk) begin
    if (word_start) begin
      word_id <= value - {15'd0, max_distance} - 30'd1;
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

  assign word_index = 11'(word_id & ((30'd1 << word_bits) - 30'd1));
  assign word_transform = word_id >> word_bits;
  assign word_bad = (word_bits == 4'd0) || (word_transform > 30'd120);
  assign word_request = {9'd0, word_transform[6:0], word_index, word_copy_length};

  // RFC 7932 appendix B: prefix length, bytes omitted, suffix length, and the
  // suffix's last two bytes when it has two or more
  logic [27:0] shape;
  logic [2:0]  prefix_length;
  logic [3:0]  omitted;
  logic [3:0]  suffix_length;
  logic [4:0]  body_length;

  always_comb begin
    case (word_transform[6:0])
      7'd0: shape = {3'd0, 4'd0, 4'd0, 1'b0, 16'h0000};
      7'd1: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd2: shape = {3'd1, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd3: shape = {3'd0, 4'd1, 4'd0, 1'b0, 16'h0000};
      7'd4: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd5: shape = {3'd0, 4'd0, 4'd5, 1'b1, 16'h6520};
      7'd6: shape = {3'd1, 4'd0, 4'd0, 1'b0, 16'h0000};
      7'd7: shape = {3'd2, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd8: shape = {3'd0, 4'd0, 4'd4, 1'b1, 16'h6620};
      7'd9: shape = {3'd0, 4'd0, 4'd0, 1'b0, 16'h0000};
      7'd10: shape = {3'd0, 4'd0, 4'd5, 1'b1, 16'h6420};
      7'd11: shape = {3'd0, 4'd2, 4'd0, 1'b0, 16'h0000};
      7'd12: shape = {3'd0, 4'd1, 4'd0, 1'b0, 16'h0000};
      7'd13: shape = {3'd2, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd14: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h2C20};
      7'd15: shape = {3'd1, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd16: shape = {3'd0, 4'd0, 4'd4, 1'b1, 16'h6E20};
      7'd17: shape = {3'd0, 4'd0, 4'd4, 1'b1, 16'h6F20};
      7'd18: shape = {3'd2, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd19: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd20: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd21: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h223E};
      7'd22: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd23: shape = {3'd0, 4'd3, 4'd0, 1'b0, 16'h0000};
      7'd24: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd25: shape = {3'd0, 4'd0, 4'd5, 1'b1, 16'h7220};
      7'd26: shape = {3'd0, 4'd3, 4'd0, 1'b0, 16'h0000};
      7'd27: shape = {3'd0, 4'd2, 4'd0, 1'b0, 16'h0000};
      7'd28: shape = {3'd0, 4'd0, 4'd3, 1'b1, 16'h6120};
      7'd29: shape = {3'd0, 4'd0, 4'd6, 1'b1, 16'h7420};
      7'd30: shape = {3'd1, 4'd0, 4'd0, 1'b0, 16'h0000};
      7'd31: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h2E20};
      7'd32: shape = {3'd1, 4'd0, 4'd0, 1'b0, 16'h0000};
      7'd33: shape = {3'd1, 4'd0, 4'd2, 1'b1, 16'h2C20};
      7'd34: shape = {3'd0, 4'd4, 4'd0, 1'b0, 16'h0000};
      7'd35: shape = {3'd0, 4'd0, 4'd6, 1'b1, 16'h6820};
      7'd36: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd37: shape = {3'd0, 4'd0, 4'd6, 1'b1, 16'h6D20};
      7'd38: shape = {3'd0, 4'd0, 4'd4, 1'b1, 16'h7920};
      7'd39: shape = {3'd0, 4'd5, 4'd0, 1'b0, 16'h0000};
      7'd40: shape = {3'd0, 4'd6, 4'd0, 1'b0, 16'h0000};
      7'd41: shape = {3'd5, 4'd0, 4'd0, 1'b0, 16'h0000};
      7'd42: shape = {3'd0, 4'd4, 4'd0, 1'b0, 16'h0000};
      7'd43: shape = {3'd0, 4'd0, 4'd6, 1'b1, 16'h6520};
      7'd44: shape = {3'd0, 4'd0, 4'd0, 1'b0, 16'h0000};
      7'd45: shape = {3'd0, 4'd0, 4'd4, 1'b1, 16'h6E20};
      7'd46: shape = {3'd0, 4'd0, 4'd4, 1'b1, 16'h7320};
      7'd47: shape = {3'd0, 4'd0, 4'd4, 1'b1, 16'h7320};
      7'd48: shape = {3'd0, 4'd7, 4'd0, 1'b0, 16'h0000};
      7'd49: shape = {3'd0, 4'd1, 4'd4, 1'b1, 16'h6720};
      7'd50: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h0A09};
      7'd51: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd52: shape = {3'd1, 4'd0, 4'd2, 1'b1, 16'h2E20};
      7'd53: shape = {3'd0, 4'd0, 4'd3, 1'b1, 16'h6420};
      7'd54: shape = {3'd0, 4'd9, 4'd0, 1'b0, 16'h0000};
      7'd55: shape = {3'd0, 4'd7, 4'd0, 1'b0, 16'h0000};
      7'd56: shape = {3'd0, 4'd6, 4'd0, 1'b0, 16'h0000};
      7'd57: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd58: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h2C20};
      7'd59: shape = {3'd0, 4'd8, 4'd0, 1'b0, 16'h0000};
      7'd60: shape = {3'd0, 4'd0, 4'd4, 1'b1, 16'h7420};
      7'd61: shape = {3'd0, 4'd0, 4'd3, 1'b1, 16'h7920};
      7'd62: shape = {3'd5, 4'd0, 4'd4, 1'b1, 16'h6620};
      7'd63: shape = {3'd0, 4'd5, 4'd0, 1'b0, 16'h0000};
      7'd64: shape = {3'd0, 4'd9, 4'd0, 1'b0, 16'h0000};
      7'd65: shape = {3'd1, 4'd0, 4'd2, 1'b1, 16'h2C20};
      7'd66: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd67: shape = {3'd1, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd68: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd69: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h223E};
      7'd70: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h3D22};
      7'd71: shape = {3'd1, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd72: shape = {3'd5, 4'd0, 4'd0, 1'b0, 16'h0000};
      7'd73: shape = {3'd5, 4'd0, 4'd8, 1'b1, 16'h6520};
      7'd74: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd75: shape = {3'd0, 4'd0, 4'd7, 1'b1, 16'h7320};
      7'd76: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd77: shape = {3'd1, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd78: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd79: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd80: shape = {3'd0, 4'd0, 4'd5, 1'b1, 16'h7420};
      7'd81: shape = {3'd1, 4'd0, 4'd2, 1'b1, 16'h3D22};
      7'd82: shape = {3'd0, 4'd0, 4'd3, 1'b1, 16'h7220};
      7'd83: shape = {3'd1, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd84: shape = {3'd0, 4'd0, 4'd3, 1'b1, 16'h6C20};
      7'd85: shape = {3'd1, 4'd0, 4'd0, 1'b0, 16'h0000};
      7'd86: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h3D27};
      7'd87: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd88: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h2E20};
      7'd89: shape = {3'd1, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd90: shape = {3'd0, 4'd0, 4'd4, 1'b1, 16'h6C20};
      7'd91: shape = {3'd1, 4'd0, 4'd2, 1'b1, 16'h2E20};
      7'd92: shape = {3'd0, 4'd0, 4'd4, 1'b1, 16'h6520};
      7'd93: shape = {3'd0, 4'd0, 4'd5, 1'b1, 16'h7320};
      7'd94: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd95: shape = {3'd0, 4'd0, 4'd4, 1'b1, 16'h7420};
      7'd96: shape = {3'd1, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd97: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h223E};
      7'd98: shape = {3'd1, 4'd0, 4'd2, 1'b1, 16'h3D27};
      7'd99: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd100: shape = {3'd0, 4'd0, 4'd4, 1'b1, 16'h6520};
      7'd101: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd102: shape = {3'd2, 4'd0, 4'd0, 1'b0, 16'h0000};
      7'd103: shape = {3'd1, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd104: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h3D22};
      7'd105: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h3D22};
      7'd106: shape = {3'd0, 4'd0, 4'd4, 1'b1, 16'h7320};
      7'd107: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h2C20};
      7'd108: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h3D27};
      7'd109: shape = {3'd1, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd110: shape = {3'd1, 4'd0, 4'd2, 1'b1, 16'h3D22};
      7'd111: shape = {3'd1, 4'd0, 4'd2, 1'b1, 16'h2C20};
      7'd112: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd113: shape = {3'd0, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd114: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h2E20};
      7'd115: shape = {3'd1, 4'd0, 4'd1, 1'b0, 16'h0000};
      7'd116: shape = {3'd0, 4'd0, 4'd2, 1'b1, 16'h3D27};
      7'd117: shape = {3'd1, 4'd0, 4'd2, 1'b1, 16'h2E20};
      7'd118: shape = {3'd1, 4'd0, 4'd2, 1'b1, 16'h3D22};
      7'd119: shape = {3'd1, 4'd0, 4'd2, 1'b1, 16'h3D27};
      7'd120: shape = {3'd1, 4'd0, 4'd2, 1'b1, 16'h3D27};
      default: shape = '0;
    endcase
  end

  assign {prefix_length, omitted, suffix_length, word_tail_known, word_tail} = shape;
  assign body_length = (word_copy_length > {1'b0, omitted}) ? (word_copy_length - {1'b0, omitted}) : 5'd0;
  assign word_size = {3'd0, prefix_length} + {1'b0, body_length} + {2'd0, suffix_length};

endmodule
