// the reads of each staging ring, for the bench: a count and the last address
package fakeram_256x128_reads;
  int          reads [4] = '{default: 0};
  logic [7:0]  address [4] = '{default: '0};
endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  int           ring;

  // the instance path names the ring, in the RTL and in flattened netlists alike
  initial begin
    string path;
    path = $sformatf("%m");
    ring = -1;
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 5) == "u_ring" && path[i + 6] >= "0" && path[i + 6] <= "3")
        ring = path[i + 6] - "0";
  end

  // a write replaces the word, and the read returns the word from before the edge
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (!we_in && ring >= 0) begin
        fakeram_256x128_reads::reads[ring] = fakeram_256x128_reads::reads[ring] + 1;
        fakeram_256x128_reads::address[ring] = addr_in;
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
