module dcmp_parser_row_store (
  input  logic         clk,
  input  logic         shift,
  input  logic [31:0]  shift_in,
  input  logic [3:0]   tap_select,
  output logic [31:0]  tap_row
);

  // 88 rows of eight 4-bit code lengths, first row in at row 0
  logic [31:0] row [88];

  always_ff @(posedge clk) begin
    if (shift) begin
      row[0] <= shift_in;
      for (int r = 1; r < 88; r++) begin
        row[r] <= row[r - 1];
      end
    end
  end

  // taps every eighth row keep the alignment shifts short
  always_comb begin
    tap_row = row[87];
    for (int t = 0; t < 11; t++) begin
      if (tap_select == 4'(t)) begin
        tap_row = row[8 * t + 7];
      end
    end
  end

endmodule
