module dcmp_secded_decode (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // column of each data bit in the check matrix, check bit 6 first
  localparam logic [6:0] COLUMN [32] = '{
    7'b0010011, 7'b0100011, 7'b1000011, 7'b0001101,
    7'b0010101, 7'b0100101, 7'b1000101, 7'b0011001,
    7'b0101001, 7'b1001001, 7'b0110001, 7'b1010001,
    7'b1100001, 7'b0001110, 7'b0010110, 7'b0100110,
    7'b1000110, 7'b0011010, 7'b0101010, 7'b1001010,
    7'b0110010, 7'b1010010, 7'b1100010, 7'b0011100,
    7'b0101100, 7'b1001100, 7'b0110100, 7'b1010100,
    7'b1100100, 7'b0111000, 7'b1011000, 7'b1101000
  };

  logic [6:0]  recomputed;
  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        check_bit_error;

  dcmp_secded_encode u_encode (
    .data  (word[31:0]),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ word[38:32];

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      flip[bit_index] = (syndrome == COLUMN[bit_index]);
    end
  end

  assign check_bit_error = (syndrome != 7'd0) && ((syndrome & (syndrome - 7'd1)) == 7'd0);
  assign data = word[31:0] ^ flip;
  assign corrected = (|flip) || check_bit_error;
  assign uncorrectable = (syndrome != 7'd0) && !corrected;

endmodule
