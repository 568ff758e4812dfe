module dcmp_parser_row_store #(
  parameter int ROWS = 4
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         push,
  input  logic [31:0]  push_row,
  input  logic         pop,
  output logic         row_valid,
  output logic [31:0]  row,
  output logic         full
);

  // a short queue of rows of eight 4-bit code lengths between the second pass and the builder
  localparam int INDEX_BITS = (ROWS > 1) ? $clog2(ROWS) : 1;

  logic [31:0]           entry [ROWS];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(ROWS - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(ROWS - 1)) ? '0 : read_index + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_row;
    end
  end

  assign row_valid = (count != '0);
  assign row = entry[read_index];
  assign full = (count == (INDEX_BITS+1)'(ROWS));

  no_overflow: assert property (@(posedge clk) disable iff (rst) push |-> (!full || pop));
  no_underflow: assert property (@(posedge clk) disable iff (rst) pop |-> row_valid);

endmodule
