module lane_table
  import dcmp_pkg::*;
#(
  parameter logic [2:0] TABLE = 3'd0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        wr_valid,
  input  logic [2:0]  wr_sel,
  input  logic [9:0]  wr_addr,
  input  logic [15:0] wr_data,

  input  logic        rd_enable,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  // words of this table that the write touches
  logic [6:0] count;
  logic       accept;
  logic [3:0] length;
  logic [7:0] start;
  logic [6:0] low_mask;
  logic       fill;

  assign count = touched_words(TABLE, wr_sel, wr_addr, wr_data);
  assign accept = wr_valid && (count != 7'd0);
  assign length = wr_data[14:11];
  assign low_mask = 7'((8'd1 << length) - 8'd1);
  assign fill = (TABLE != TBL_CONTEXT_MAP) && !wr_addr[9] && wr_data[10] && !wr_data[15] && (length <= 4'd7);

  // a fill starts at the lowest word of its set in this table, whatever word of the set was sent
  always_comb begin
    start = wr_addr[9:2];
    if (!wr_addr[9] && (count > 7'd1)) begin
      if (TABLE[2]) begin
        start = {1'b0, TABLE[0] ^ wr_sel[0], wr_addr[7:2] & low_mask[5:0]};
      end else begin
        start = {1'b0, TABLE[1:0] ^ wr_sel[1:0], wr_addr[6:2] & low_mask[4:0]};
      end
    end else if (!wr_addr[9]) begin
      if (TABLE[2] && (TABLE != TBL_CONTEXT_MAP)) begin
        start = {1'b0, TABLE[0] ^ wr_sel[0], wr_addr[7:2]};
      end else if (TABLE != TBL_CONTEXT_MAP) begin
        start = {1'b0, TABLE[1:0] ^ wr_sel[1:0], wr_addr[6:2]};
      end
    end
  end

  // sequencer: each touched word is read, then written back with one field replaced
  logic        active;
  logic        merge;
  logic [7:0]  word;
  logic [6:0]  left;
  logic [3:0]  step;
  logic [1:0]  merge_field;
  logic [15:0] merge_data;
  logic [63:0] merged;
  logic [7:0]  next_word;

  assign next_word = word + (8'd1 << step);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      merge <= 1'b0;
    end else if (accept) begin
      active <= 1'b1;
      merge <= 1'b1;
    end else if (merge) begin
      merge <= 1'b0;
      active <= left != 7'd1;
    end else if (active) begin
      merge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word <= start;
      left <= count;
      step <= length;
      merge_field <= wr_addr[1:0];
      merge_data <= {wr_data[15:11], wr_data[10] && !fill, wr_data[9:0]};
    end else if (merge && (left != 7'd1)) begin
      word <= next_word;
      left <= left - 7'd1;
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
  logic        loading;
  logic [7:0]  load_address;
  logic [7:0]  addr;

  // the decoder's read address passes one mux, since it closes the table loop
  assign loading = accept || active;
  assign load_address = accept ? start : (active ? word : 8'd0);
  assign ce = loading || rd_enable;
  assign we = merge;
  assign addr = load_address | (loading ? 8'd0 : rd_addr);

  lane_sram_256x64 u_sram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (merged),
    .rd_out  (rd_data)
  );

  // a write that meets a busy table would be dropped or merged, so the parser waits until the
  // table has finished its last write
  write_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(accept && active));
  fill_inside: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (merge && !word[7] && (left != 7'd1)) |-> (TABLE[2] ? (next_word[6] == word[6]) : (next_word[6:5] == word[6:5])));

endmodule
