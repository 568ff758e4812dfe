module lane_copy_history (
  input  logic        clk,

  input  logic [6:0]  write_index,
  input  logic [31:0] write_data,

  input  logic [6:0]  read_base,
  input  logic [7:0]  read_offsets,
  output logic [31:0] read_data
);

  localparam int BYTES = 128;
  localparam int WORDS = BYTES / 4;

  logic [7:0]       entries [BYTES];
  logic [BYTES-1:0] first;
  logic [BYTES-1:0] written;
  logic [7:0]       lane_data [4];

  // four entries from the write index take a write every cycle
  always_comb begin
    first = '0;
    first[write_index] = 1'b1;
  end

  assign written = first
                 | {first[BYTES-2:0], first[BYTES-1]}
                 | {first[BYTES-3:0], first[BYTES-1:BYTES-2]}
                 | {first[BYTES-4:0], first[BYTES-1:BYTES-3]};

  // entry i always takes the byte that lands on i mod 4
  for (genvar lane = 0; lane < 4; lane++) begin : g_write_lane
    logic [1:0] source;
    assign source = lane[1:0] - write_index[1:0];
    assign lane_data[lane] = write_data[{source, 3'b000} +: 8];
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BYTES; entry++) begin
      if (written[entry]) begin
        entries[entry] <= lane_data[entry % 4];
      end
    end
  end

  // read the word at the base and the one after it from the even and odd banks
  logic [31:0] words [WORDS];
  logic [4:0]  base_word;
  logic [3:0]  even_index;
  logic [3:0]  odd_index;
  logic [31:0] even_word;
  logic [31:0] odd_word;
  logic [63:0] span;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    assign words[word] = {entries[4*word + 3], entries[4*word + 2], entries[4*word + 1], entries[4*word]};
  end

  assign base_word = read_base[6:2];
  assign even_index = base_word[4:1] + {3'd0, base_word[0]};
  assign odd_index = base_word[4:1];
  assign even_word = words[{even_index, 1'b0}];
  assign odd_word = words[{odd_index, 1'b1}];
  assign span = base_word[0] ? {even_word, odd_word} : {odd_word, even_word};

  for (genvar lane = 0; lane < 4; lane++) begin : g_read_lane
    logic [2:0] position;
    assign position = {1'b0, read_base[1:0]} + {1'b0, read_offsets[2*lane +: 2]};
    assign read_data[8*lane +: 8] = span[{position, 3'b000} +: 8];
  end

endmodule
