// Pair buffer of the input packer: 19 rows of four charge values of two pencils.
module in_buffer #(
  parameter int ROWS = 19
) (
  input  logic               clk,          // gated outside FX
  input  logic               write,
  input  logic [4:0]         write_row,
  input  logic               write_half,   // 0: pencil y = 2p, 1: pencil y = 2p + 1
  input  logic [63:0]        write_data,
  input  logic [4:0]         read_row  [2],
  input  logic [1:0]         read_col  [2],
  output logic signed [15:0] read_even [2],  // x = 4 row + col of pencil 2p
  output logic signed [15:0] read_odd  [2]   // the same x of pencil 2p + 1
);

  logic [63:0] even_rows [ROWS];
  logic [63:0] odd_rows  [ROWS];

  always_ff @(posedge clk) begin
    if (write && !write_half)
      even_rows[write_row] <= write_data;
    if (write && write_half)
      odd_rows[write_row] <= write_data;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_read
    assign read_even[lane] = even_rows[read_row[lane]][16*read_col[lane] +: 16];
    assign read_odd[lane] = odd_rows[read_row[lane]][16*read_col[lane] +: 16];
  end

endmodule
