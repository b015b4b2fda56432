// Normalisation of one complex word to the 17-bit stored range, or the raw value passed through.
module fft_normalise (
  input  logic               clk,
  input  logic               advance,
  input  logic               raw,
  input  logic signed [4:0]  shift,   // s, left for s >= 0, rounded right for s < 0
  input  logic signed [24:0] in_re,
  input  logic signed [24:0] in_im,
  output logic signed [23:0] out_re,
  output logic signed [23:0] out_im
);

  // SHIFT
  // Both directions are one rounded right shift of v * 2^16 by 16 - s, taken as a shift by 15 - s
  // that keeps the rounding bit. The pencil's bit length bounds the result to 20 bits.
  logic [4:0]         amount;
  logic signed [40:0] wide_re;
  logic signed [40:0] wide_im;
  logic signed [40:0] shifted_re;
  logic signed [40:0] shifted_im;
  logic signed [24:0] stage_re;
  logic signed [24:0] stage_im;

  assign amount = 5'd15 - shift;
  assign wide_re = {in_re, 16'd0};
  assign wide_im = {in_im, 16'd0};
  assign shifted_re = wide_re >>> amount;
  assign shifted_im = wide_im >>> amount;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_re <= raw ? in_re : 25'(signed'(shifted_re[19:0]));
      stage_im <= raw ? in_im : 25'(signed'(shifted_im[19:0]));
    end
  end

  // ROUND AND SATURATE
  function automatic logic signed [23:0] round_saturate(input logic signed [19:0] value);
    logic signed [20:0] rounded;
    rounded = (21'(value) + 21'sd1) >>> 1;
    if (rounded > 21'sd65535) begin
      return 24'sd65535;
    end
    if (rounded < -21'sd65536) begin
      return -24'sd65536;
    end
    return 24'(rounded);
  endfunction

  always_ff @(posedge clk) begin
    if (advance) begin
      out_re <= raw ? stage_re[23:0] : round_saturate(stage_re[19:0]);
      out_im <= raw ? stage_im[23:0] : round_saturate(stage_im[19:0]);
    end
  end

endmodule
