module lane_block_switch (
  input  logic       clk,
  input  logic       rst,

  input  logic       wr_valid,
  input  logic [9:0] wr_addr,
  input  logic [5:0] wr_data,

  input  logic       start,
  input  logic [2:0] code,
  input  logic       step,
  input  logic       bit_in,
  output logic       single,
  output logic       found,
  output logic [5:0] symbol,
  output logic       invalid
);

  // codes b = 2c + k: block type codes hold NBLTYPES + 2 symbols, block count codes 26
  localparam int CODES = 6;
  localparam int MAX_LENGTH = 15;
  localparam int SYMBOLS [CODES] = '{34, 26, 6, 26, 34, 26};
  localparam int BASES [CODES] = '{0, 34, 60, 66, 92, 126};
  localparam int STORED = 152;

  logic [5:0] counts [CODES][MAX_LENGTH];
  logic [5:0] symbols [STORED];

  // register writes at 0x040 + 0x40 b: counts from offset 0x00, symbols from 0x10
  logic [3:0] block;
  logic [5:0] offset;

  assign block = wr_addr[9:6] - 4'd1;
  assign offset = wr_addr[5:0];

  for (genvar b = 0; b < CODES; b++) begin : g_code
    for (genvar l = 0; l < MAX_LENGTH; l++) begin : g_count
      always_ff @(posedge clk) begin
        if (rst) begin
          counts[b][l] <= '0;
        end else if (wr_valid && (block == 4'(b)) && (offset == 6'(l))) begin
          counts[b][l] <= wr_data;
        end
      end
    end
    for (genvar i = 0; i < SYMBOLS[b]; i++) begin : g_symbol
      always_ff @(posedge clk) begin
        if (wr_valid && (block == 4'(b)) && (offset == 6'(16 + i))) begin
          symbols[BASES[b] + i] <= wr_data;
        end
      end
    end
  end

  // canonical decode, one bit a cycle
  logic [2:0]  selected;
  logic [3:0]  length;
  logic [15:0] code_bits;
  logic [15:0] first;
  logic [5:0]  index;

  logic [5:0]  count;
  logic        hit;
  logic [5:0]  slot;
  logic [5:0]  symbol_count;

  // the selected code's counts, symbol range and place in the store
  logic [5:0] code_counts [MAX_LENGTH];
  logic [7:0] symbol_base;

  always_comb begin
    for (int l = 0; l < MAX_LENGTH; l++) begin
      code_counts[l] = '0;
    end
    symbol_count = '0;
    symbol_base = '0;
    for (int b = 0; b < CODES; b++) begin
      if (selected == 3'(b)) begin
        for (int l = 0; l < MAX_LENGTH; l++) begin
          code_counts[l] = counts[b][l];
        end
        symbol_count = 6'(SYMBOLS[b]);
        symbol_base = 8'(BASES[b]);
      end
    end
  end

  always_comb begin
    single = 1'b1;
    for (int l = 0; l < MAX_LENGTH; l++) begin
      if (code_counts[l] != 6'd0) begin
        single = 1'b0;
      end
    end
  end

  always_comb begin
    count = '0;
    for (int l = 0; l < MAX_LENGTH; l++) begin
      if (length == 4'(l + 1)) begin
        count = code_counts[l];
      end
    end
  end

  // both outcomes of the next bit come from registers, and the bit only selects one
  logic [15:0] distance;
  logic [5:0]  slot_zero;
  logic [5:0]  slot_one;
  logic        hit_zero;
  logic        hit_one;
  logic [5:0]  symbol_zero;
  logic [5:0]  symbol_one;

  assign distance = code_bits - first;
  assign hit_zero = (distance[15:6] == 10'd0) && (distance[5:0] < count);
  assign hit_one = (distance[15:6] == 10'd0) && ((distance[5:0] | 6'd1) < count);
  assign slot_zero = single ? 6'd0 : (index + distance[5:0]);
  assign slot_one = index + (distance[5:0] | 6'd1);

  always_comb begin
    symbol_zero = '0;
    symbol_one = '0;
    for (int i = 0; i < STORED; i++) begin
      if ((slot_zero < symbol_count) && ((symbol_base + 8'(slot_zero)) == 8'(i))) begin
        symbol_zero = symbols[i];
      end
      if ((slot_one < symbol_count) && ((symbol_base + 8'(slot_one)) == 8'(i))) begin
        symbol_one = symbols[i];
      end
    end
  end

  assign hit = bit_in ? hit_one : hit_zero;
  assign found = single || hit;
  assign symbol = (bit_in && !single) ? symbol_one : symbol_zero;
  assign slot = (bit_in && !single) ? slot_one : slot_zero;
  assign invalid = (!single && !hit && (length == 4'(MAX_LENGTH))) || (found && (slot >= symbol_count));

  always_ff @(posedge clk) begin
    if (start) begin
      selected <= code;
      length <= 4'd1;
      code_bits <= '0;
      first <= '0;
      index <= '0;
    end else if (step && !hit) begin
      length <= length + 4'd1;
      code_bits <= {code_bits[14:1], bit_in, 1'b0};
      first <= {first[14:0] + {9'd0, count}, 1'b0};
      index <= index + count;
    end
  end

endmodule
