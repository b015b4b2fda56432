// Output normalisation of one IX value: shift, round half up and saturate to 16 bits.
module out_normalise (
  input  logic               clk,
  input  logic signed [23:0] value,
  input  logic [5:0]         shift,     // r = 15 - u, taken as 0 to 39
  input  logic               zero,      // the pencil is a zero pencil
  output logic signed [15:0] mantissa
);

  // A right shift by r of value * 2^16 followed by a rounding halving gives round_r(value * 2^15),
  // which is value << u for u >= 0 and round_(-u)(value) otherwise.
  logic signed [39:0] shifted;
  logic signed [17:0] shifted_low;
  logic               high;
  logic               low;
  logic signed [17:0] rounded;

  assign shifted = $signed({value, 16'd0}) >>> shift;

  // SHIFT
  always_ff @(posedge clk) begin
    if (zero) begin
      shifted_low <= '0;
      high <= 1'b0;
      low <= 1'b0;
    end else begin
      shifted_low <= shifted[17:0];
      high <= shifted >= 40'sd65535;
      low <= shifted <= -40'sd65538;
    end
  end

  // ROUND AND SATURATE
  assign rounded = (shifted_low + 18'sd1) >>> 1;

  always_ff @(posedge clk) begin
    if (high) begin
      mantissa <= 16'sh7FFF;
    end else if (low) begin
      mantissa <= -16'sh8000;
    end else begin
      mantissa <= rounded[15:0];
    end
  end

endmodule
