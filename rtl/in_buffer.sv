// Pair buffer of the input packer: rows of four charge values of two pencils.
module in_buffer #(
  parameter int ROWS = 18
) (
  input  logic               clk,                // gated outside FX
  input  logic               write,
  input  logic [4:0]         write_row,
  input  logic               write_half,         // 0: pencil y = 2p, 1: pencil y = 2p + 1
  input  logic [63:0]        write_data,
  input  logic [ROWS-1:0]    row_select    [2],  // one-hot
  input  logic [3:0]         column_select [2],  // one-hot
  output logic signed [15:0] read_even     [2],  // x = 4 row + column of pencil 2p
  output logic signed [15:0] read_odd      [2]   // the same x of pencil 2p + 1
);

  logic [63:0] even_rows [ROWS];
  logic [63:0] odd_rows  [ROWS];

  always_ff @(posedge clk) begin
    if (write && !write_half)
      even_rows[write_row] <= write_data;
    if (write && write_half)
      odd_rows[write_row] <= write_data;
  end

  // AND-OR READ
  logic [63:0] even_word [2];
  logic [63:0] odd_word  [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_read
    always_comb begin
      even_word[lane] = '0;
      odd_word[lane] = '0;
      for (int row = 0; row < ROWS; row++) begin
        even_word[lane] |= even_rows[row] & {64{row_select[lane][row]}};
        odd_word[lane] |= odd_rows[row] & {64{row_select[lane][row]}};
      end
    end

    always_comb begin
      read_even[lane] = '0;
      read_odd[lane] = '0;
      for (int column = 0; column < 4; column++) begin
        read_even[lane] |= even_word[lane][16*column +: 16] & {16{column_select[lane][column]}};
        read_odd[lane] |= odd_word[lane][16*column +: 16] & {16{column_select[lane][column]}};
      end
    end
  end

endmodule
