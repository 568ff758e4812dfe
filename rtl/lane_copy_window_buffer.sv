module lane_copy_window_buffer #(
  parameter int ADDRESS_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,

  input  logic                  write_valid,
  input  logic                  write_clean,
  input  logic [63:0]           write_data,

  input  logic [1:0]            pop_count,
  output logic [ADDRESS_BITS:0] readable,
  output logic [127:0]          front_pair
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [63:0]             entries [DEPTH];
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic [ADDRESS_BITS:0]   filled;
  logic [63:0]             first;
  logic [63:0]             second;

  // a clean word can be read in the cycle it is written
  assign readable = filled + (ADDRESS_BITS+1)'(write_valid && write_clean);
  assign first = (filled == '0) ? write_data : entries[read_pointer];
  assign second = (filled == (ADDRESS_BITS+1)'(1)) ? write_data : entries[read_pointer + 1'b1];
  assign front_pair = {second, first};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      read_pointer <= read_pointer + ADDRESS_BITS'(pop_count);
      filled <= filled + (ADDRESS_BITS+1)'(write_valid) - (ADDRESS_BITS+1)'(pop_count);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entries[write_pointer] <= write_data;
    end
  end

endmodule
