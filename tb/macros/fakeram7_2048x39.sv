// read faults for the bench, one armed mask for each bank of each bay, the SEC-DED class of every
// word read (0 clean, 1 corrected, 2 uncorrectable), and the reads of each word pair
package fakeram7_2048x39_faults;
  logic [38:0] flip [4][2] = '{default: '{default: '0}};
  bit          armed [4][2] = '{default: '{default: 1'b0}};
  int          applied [4][2] = '{default: '{default: 0}};
  int          reads [4][2] = '{default: '{default: 0}};
  int          read_class [4][2] = '{default: '{default: 0}};
  int          address_reads [4][2048] = '{default: '{default: 0}};

  // data bits under each check bit of the Hsiao (39,32) code
  localparam logic [31:0] CHECK_ROWS [7] = '{
    32'h00001FFF, 32'h007FE007, 32'h1F81E078, 32'hE38E2388,
    32'h6CB24C91, 32'hB5549522, 32'hDA691A44
  };

  function automatic int word_class(input logic [38:0] word);
    logic [6:0] syndrome;
    logic [6:0] column;
    for (int row = 0; row < 7; row++)
      syndrome[row] = ^(word[31:0] & CHECK_ROWS[row]) ^ word[32 + row];
    if (syndrome == 7'd0)
      return 0;
    if ($countones(syndrome) == 1)
      return 1;
    for (int data_bit = 0; data_bit < 32; data_bit++) begin
      for (int row = 0; row < 7; row++)
        column[row] = CHECK_ROWS[row][data_bit];
      if (syndrome == column)
        return 1;
    end
    return 2;
  endfunction
endpackage

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] mem [2048];
  int          bay;
  int          bank;
  logic [38:0] fault;

  // the instance path names the bay and the bank, in the RTL and in flattened netlists alike
  initial begin
    string path;
    path = $sformatf("%m");
    bay = -1;
    bank = 0;
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == "u_bay" && path[i + 5] >= "0" && path[i + 5] <= "3")
        bay = path[i + 5] - "0";
      if (path.substr(i, i + 2) == "odd")
        bank = 1;
    end
  end

  // a write replaces the word, and the read returns the word from before the edge. An armed mask
  // inverts the bits of the next read and is then used up
  always @(posedge clk) begin
    if (ce_in) begin
      if (!we_in && bay >= 0) begin
        fault = fakeram7_2048x39_faults::armed[bay][bank] ? fakeram7_2048x39_faults::flip[bay][bank] : '0;
        if (fakeram7_2048x39_faults::armed[bay][bank])
          fakeram7_2048x39_faults::applied[bay][bank] = fakeram7_2048x39_faults::applied[bay][bank] + 1;
        fakeram7_2048x39_faults::armed[bay][bank] = 0;
        fakeram7_2048x39_faults::read_class[bay][bank] = fakeram7_2048x39_faults::word_class(mem[addr_in] ^ fault);
        fakeram7_2048x39_faults::reads[bay][bank] = fakeram7_2048x39_faults::reads[bay][bank] + 1;
        if (bank == 0)
          fakeram7_2048x39_faults::address_reads[bay][addr_in] = fakeram7_2048x39_faults::address_reads[bay][addr_in] + 1;
        rd_out <= mem[addr_in] ^ fault;
      end else begin
        rd_out <= mem[addr_in];
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
