module dcmp_secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // hsiao (39,32): every data column has weight 3, rows carry 13 or 14 bits
  localparam logic [31:0] ROW_MASK [7] = '{
    32'h00001FFF,
    32'h007FE007,
    32'h1F81E078,
    32'hE38E2388,
    32'h6CB24C91,
    32'hB5549522,
    32'hDA691A44
  };

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      check[row] = ^(data & ROW_MASK[row]);
    end
  end

endmodule
