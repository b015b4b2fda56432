// Input alignment of a complex value: round_k with k = shift, or zero.
module align_shift (
  input  logic               clk,
  input  logic               advance,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  input  logic [4:0]         shift,
  input  logic               zero,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  // SHIFT, KEEPING THE ROUNDING BIT
  logic signed [18:0] shifted_re;
  logic signed [18:0] shifted_im;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (zero) begin
        shifted_re <= '0;
        shifted_im <= '0;
      end else begin
        shifted_re <= signed'({in_re, 1'b0}) >>> shift;
        shifted_im <= signed'({in_im, 1'b0}) >>> shift;
      end
    end
  end

  // ROUND HALF UP
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;

  assign rounded_re = shifted_re + 19'sd1;
  assign rounded_im = shifted_im + 19'sd1;

  always_ff @(posedge clk) begin
    if (advance) begin
      out_re <= rounded_re[18:1];
      out_im <= rounded_im[18:1];
    end
  end

endmodule
