module lane_table (
  input  logic        clk,
  input  logic        rst,

  input  logic        wr_valid,
  input  logic [9:0]  wr_addr,
  input  logic [15:0] wr_data,

  input  logic        rd_enable,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  // entry write: read the word, then write it back with one field replaced
  logic        merge;
  logic [7:0]  merge_word;
  logic [1:0]  merge_field;
  logic [15:0] merge_data;
  logic [63:0] merged;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge <= 1'b0;
    end else begin
      merge <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      merge_word <= wr_addr[9:2];
      merge_field <= wr_addr[1:0];
      merge_data <= wr_data;
    end
  end

  // the field is picked by compare, because a write to a variable slice becomes a shift
  // whose bits out of range read as unknown
  always_comb begin
    merged = rd_data;
    for (int field = 0; field < 4; field++) begin
      if (merge_field == 2'(field)) begin
        merged[16*field +: 16] = merge_data;
      end
    end
  end

  // macro port
  logic        ce;
  logic        we;
  logic [7:0]  addr;

  assign ce = merge || wr_valid || rd_enable;
  assign we = merge;
  assign addr = (merge || wr_valid) ? (merge ? merge_word : wr_addr[9:2]) : rd_addr;

  lane_sram_256x64 u_sram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (merged),
    .rd_out  (rd_data)
  );

  // the parser leaves a cycle between two writes to one lane
  write_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wr_valid && merge));

endmodule
