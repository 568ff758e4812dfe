module dcmp_reset_sync #(
  parameter int OUTPUTS = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic [OUTPUTS-1:0] rst
);

  logic rst_n_sync;

  dcmp_sync_cell u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // one flop per output, so each unit gets its own reset tree
  always_ff @(posedge clk) begin
    rst <= {OUTPUTS{!rst_n_sync}};
  end

endmodule
