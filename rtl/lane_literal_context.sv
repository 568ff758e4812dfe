module lane_literal_context (
  input  logic [1:0] mode,
  input  logic [7:0] p1,
  input  logic [7:0] p2,
  output logic [5:0] context_id
);

  localparam logic [1:0] MODE_LSB6 = 2'd0;
  localparam logic [1:0] MODE_MSB6 = 2'd1;
  localparam logic [1:0] MODE_UTF8 = 2'd2;

  // RFC 7932 section 7.1, Lut0 for bytes below 128
  function automatic logic [5:0] lut0_ascii(input logic [7:0] value);
    case (value) inside
      [8'd9:8'd10], 8'd13: lut0_ascii = 6'd4;
      8'd32: lut0_ascii = 6'd8;
      8'd33, [8'd35:8'd36], 8'd38, [8'd42:8'd43], 8'd45, 8'd47, [8'd63:8'd64], 8'd92, [8'd94:8'd96], 8'd124, 8'd126: lut0_ascii = 6'd12;
      8'd34, 8'd39: lut0_ascii = 6'd16;
      8'd37: lut0_ascii = 6'd20;
      8'd40, 8'd60, 8'd91, 8'd123: lut0_ascii = 6'd24;
      8'd41, 8'd62, 8'd93, 8'd125: lut0_ascii = 6'd28;
      8'd44, [8'd58:8'd59]: lut0_ascii = 6'd32;
      8'd46: lut0_ascii = 6'd36;
      8'd61: lut0_ascii = 6'd40;
      [8'd48:8'd57]: lut0_ascii = 6'd44;
      8'd65, 8'd69, 8'd73, 8'd79, 8'd85: lut0_ascii = 6'd48;
      [8'd66:8'd68], [8'd70:8'd72], [8'd74:8'd78], [8'd80:8'd84], [8'd86:8'd90]: lut0_ascii = 6'd52;
      8'd97, 8'd101, 8'd105, 8'd111, 8'd117: lut0_ascii = 6'd56;
      [8'd98:8'd100], [8'd102:8'd104], [8'd106:8'd110], [8'd112:8'd116], [8'd118:8'd122]: lut0_ascii = 6'd60;
      default: lut0_ascii = 6'd0;
    endcase
  endfunction

  // Lut0 above 127 follows bit 6 and the low bit
  function automatic logic [5:0] lut0(input logic [7:0] value);
    if (!value[7]) begin
      lut0 = lut0_ascii(value);
    end else begin
      lut0 = {4'd0, value[6], value[0]};
    end
  endfunction

  function automatic logic [1:0] lut1(input logic [7:0] value);
    case (value) inside
      [8'd33:8'd47], [8'd58:8'd64], [8'd91:8'd96], [8'd123:8'd126]: lut1 = 2'd1;
      [8'd48:8'd57], [8'd65:8'd90], [8'd224:8'd255]: lut1 = 2'd2;
      [8'd97:8'd122]: lut1 = 2'd3;
      default: lut1 = 2'd0;
    endcase
  endfunction

  function automatic logic [2:0] lut2(input logic [7:0] value);
    case (value) inside
      8'd0: lut2 = 3'd0;
      [8'd1:8'd15]: lut2 = 3'd1;
      [8'd16:8'd63]: lut2 = 3'd2;
      [8'd64:8'd127]: lut2 = 3'd3;
      [8'd128:8'd191]: lut2 = 3'd4;
      [8'd192:8'd239]: lut2 = 3'd5;
      [8'd240:8'd254]: lut2 = 3'd6;
      default: lut2 = 3'd7;
    endcase
  endfunction

  always_comb begin
    case (mode)
      MODE_LSB6: context_id = p1[5:0];
      MODE_MSB6: context_id = p1[7:2];
      MODE_UTF8: context_id = lut0(p1) | {4'd0, lut1(p2)};
      default: context_id = {lut2(p1), lut2(p2)};
    endcase
  end

endmodule
