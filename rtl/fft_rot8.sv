// Multiply by W8^e with K = 23170, and the output swap of the inverse transform.
module fft_rot8 (
  input  logic               clk,
  input  logic               advance,
  input  logic [1:0]         exponent,  // with the point at the input
  input  logic               swap,
  input  logic signed [22:0] in_re,
  input  logic signed [22:0] in_im,
  output logic signed [22:0] out_re,
  output logic signed [22:0] out_im
);

  import lane_pkg::ROT8_K;

  // OPERANDS
  // e = 0: (re, im)    e = 1: (re + im, im - re)    e = 2: (im, -re)    e = 3: (im - re, -(re + im))
  logic signed [23:0] first_left;
  logic signed [23:0] first_right;
  logic               first_subtract;
  logic signed [23:0] second_left;
  logic signed [23:0] second_right;
  logic               second_subtract;
  logic signed [23:0] first_operand;
  logic signed [23:0] second_operand;

  assign first_left = exponent[1] ? 24'(in_im) : 24'(in_re);
  assign first_right = (exponent == 2'd1) ? 24'(in_im) : (exponent == 2'd3) ? 24'(in_re) : 24'sd0;
  assign first_subtract = exponent == 2'd3;
  assign second_left = (exponent == 2'd2) ? 24'sd0 : 24'(in_im);
  assign second_right = (exponent == 2'd0) ? 24'sd0 : 24'(in_re);
  assign second_subtract = exponent != 2'd3;
  assign first_operand = first_left + (first_subtract ? ~first_right : first_right) + 24'(first_subtract);
  assign second_operand = second_left + (second_subtract ? ~second_right : second_right) + 24'(second_subtract);

  logic signed [23:0] first_value;
  logic signed [23:0] second_value;
  logic               scale;
  logic               negate;

  always_ff @(posedge clk) begin
    if (advance) begin
      first_value <= first_operand;
      second_value <= second_operand;
      scale <= exponent[0];
      negate <= exponent == 2'd3;
    end
  end

  // SCALE BY K, ROUND_15
  // -K s is formed as K ~s + K, so the negation folds into the product sum
  logic signed [23:0] second_signed;
  logic signed [39:0] first_product;
  logic signed [39:0] second_product;
  logic signed [22:0] first_result;
  logic signed [22:0] second_result;

  assign second_signed = negate ? ~second_value : second_value;
  assign first_product = first_value * ROT8_K + 40'sd16384;
  assign second_product = second_signed * ROT8_K + (negate ? 40'(ROT8_K) : 40'sd0) + 40'sd16384;
  assign first_result = scale ? first_product[37:15] : first_value[22:0];
  assign second_result = scale ? second_product[37:15] : second_value[22:0];

  always_ff @(posedge clk) begin
    if (advance) begin
      out_re <= swap ? second_result : first_result;
      out_im <= swap ? first_result : second_result;
    end
  end

endmodule
