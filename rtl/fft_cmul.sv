// Twiddle multiply by W32^e: products, then sums with round_15.
module fft_cmul (
  input  logic               clk,
  input  logic               advance,
  input  logic signed [16:0] twiddle_re,  // C(e), with the point at the input
  input  logic signed [16:0] twiddle_im,  // D(e)
  input  logic signed [19:0] in_re,
  input  logic signed [19:0] in_im,
  output logic signed [20:0] out_re,
  output logic signed [20:0] out_im
);

  // PRODUCTS
  logic signed [36:0] product_re_c;
  logic signed [36:0] product_im_d;
  logic signed [36:0] product_re_d;
  logic signed [36:0] product_im_c;

  always_ff @(posedge clk) begin
    if (advance) begin
      product_re_c <= in_re * twiddle_re;
      product_im_d <= in_im * twiddle_im;
      product_re_d <= in_re * twiddle_im;
      product_im_c <= in_im * twiddle_re;
    end
  end

  // SUMS, ROUND_15
  logic signed [37:0] sum_re;
  logic signed [37:0] sum_im;

  assign sum_re = product_re_c - product_im_d + 38'sd16384;
  assign sum_im = product_re_d + product_im_c + 38'sd16384;

  always_ff @(posedge clk) begin
    if (advance) begin
      out_re <= sum_re[35:15];
      out_im <= sum_im[35:15];
    end
  end

endmodule
