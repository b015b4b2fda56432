// Radix-2 single-delay-feedback butterfly, optionally storing -j times the difference.
module fft_butterfly #(
  parameter int WIDTH = 18,
  parameter int DELAY = 16
) (
  input  logic                    clk,
  input  logic                    advance,
  input  logic                    second_half,  // the input pairs with the delayed point
  input  logic                    rotate,       // store -j (difference), with second_half
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  logic signed [WIDTH:0] delay_re [DELAY];
  logic signed [WIDTH:0] delay_im [DELAY];
  logic signed [WIDTH:0] held_re;
  logic signed [WIDTH:0] held_im;

  assign held_re = delay_re[DELAY-1];
  assign held_im = delay_im[DELAY-1];

  // SUM AND DIFFERENCE
  logic signed [WIDTH:0] sum_re;
  logic signed [WIDTH:0] sum_im;
  logic signed [WIDTH:0] minuend_re;
  logic signed [WIDTH:0] minuend_im;
  logic signed [WIDTH:0] subtrahend_re;
  logic signed [WIDTH:0] subtrahend_im;
  logic signed [WIDTH:0] difference_re;
  logic signed [WIDTH:0] difference_im;

  assign sum_re = held_re + in_re;
  assign sum_im = held_im + in_im;

  // -j (d - x) = (d_im - x_im, x_re - d_re)
  assign minuend_re = rotate ? held_im : held_re;
  assign subtrahend_re = rotate ? (WIDTH+1)'(in_im) : (WIDTH+1)'(in_re);
  assign minuend_im = rotate ? (WIDTH+1)'(in_re) : held_im;
  assign subtrahend_im = rotate ? held_re : (WIDTH+1)'(in_im);
  assign difference_re = minuend_re - subtrahend_re;
  assign difference_im = minuend_im - subtrahend_im;

  // DELAY LINE
  always_ff @(posedge clk) begin
    if (advance) begin
      delay_re[0] <= second_half ? difference_re : (WIDTH+1)'(in_re);
      delay_im[0] <= second_half ? difference_im : (WIDTH+1)'(in_im);
      for (int i = 1; i < DELAY; i++) begin
        delay_re[i] <= delay_re[i-1];
        delay_im[i] <= delay_im[i-1];
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (advance) begin
      out_re <= second_half ? sum_re : held_re;
      out_im <= second_half ? sum_im : held_im;
    end
  end

endmodule
