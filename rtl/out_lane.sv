// IX output of one lane: pencil exponents, normalised mantissas and beat assembly for both pencils.
module out_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic [4:0]         bits_low,
  input  logic [4:0]         bits_high,
  input  logic [4:0]         exp_offset,
  input  logic [5:0]         shift_low,
  input  logic [4:0]         shift_high,
  input  logic               lane_valid,
  input  logic               lane_first,
  input  logic signed [23:0] lane_re,
  input  logic signed [23:0] lane_im,
  input  logic [4:0]         lane_bits_re,
  input  logic [4:0]         lane_bits_im,
  output logic               first_next, // the pencil's first mantissa is out next cycle
  output logic               valid_next,
  output logic               valid,      // a mantissa of a valid pencil is out this cycle
  output logic [63:0]        beat_re,    // the three held mantissas and the current one
  output logic [63:0]        beat_im,
  output logic [4:0]         exp_re,     // pot_exp of the pencil whose mantissas are out
  output logic [4:0]         exp_im
);

  logic               valid_in;
  logic               first_in;
  logic signed [23:0] re_in;
  logic signed [23:0] im_in;
  logic [5:0]         shift_re;
  logic [5:0]         shift_im;
  logic               zero_re;
  logic               zero_im;
  logic [4:0]         pot_exp_re;
  logic [4:0]         pot_exp_im;
  logic [5:0]         next_shift_re;
  logic [5:0]         next_shift_im;
  logic [4:0]         next_exp_re;
  logic [4:0]         next_exp_im;
  logic               valid_shift;
  logic               first_shift;
  logic signed [15:0] mantissa_re;
  logic signed [15:0] mantissa_im;
  logic [47:0]        held_re;
  logic [47:0]        held_im;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_in <= 1'b0;
      first_in <= 1'b0;
    end else begin
      valid_in <= lane_valid;
      first_in <= lane_valid && lane_first;
    end
  end

  always_ff @(posedge clk) begin
    re_in <= lane_re;
    im_in <= lane_im;
  end

  // PENCIL EXPONENTS
  out_exponent u_exponent_re (
    .bits       (lane_bits_re),
    .bits_low   (bits_low),
    .bits_high  (bits_high),
    .exp_offset (exp_offset),
    .shift_low  (shift_low),
    .shift_high (shift_high),
    .pot_exp    (next_exp_re),
    .shift      (next_shift_re)
  );

  out_exponent u_exponent_im (
    .bits       (lane_bits_im),
    .bits_low   (bits_low),
    .bits_high  (bits_high),
    .exp_offset (exp_offset),
    .shift_low  (shift_low),
    .shift_high (shift_high),
    .pot_exp    (next_exp_im),
    .shift      (next_shift_im)
  );

  // The lane holds its bit counts through the pencil, so they are taken straight from its ports
  // with the first point; the last point of the previous pencil still meets its own shift.
  always_ff @(posedge clk) begin
    if (lane_valid && lane_first) begin
      shift_re <= next_shift_re;
      shift_im <= next_shift_im;
      zero_re <= lane_bits_re == 5'd0;
      zero_im <= lane_bits_im == 5'd0;
      pot_exp_re <= next_exp_re;
      pot_exp_im <= next_exp_im;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_shift <= 1'b0;
      first_shift <= 1'b0;
      valid <= 1'b0;
    end else begin
      valid_shift <= valid_in;
      first_shift <= first_in;
      valid <= valid_shift;
    end
  end

  assign first_next = first_shift;
  assign valid_next = valid_shift;

  // NORMALISE
  out_normalise u_normalise_re (
    .clk      (clk),
    .value    (re_in),
    .shift    (shift_re),
    .zero     (zero_re),
    .mantissa (mantissa_re)
  );

  out_normalise u_normalise_im (
    .clk      (clk),
    .value    (im_in),
    .shift    (shift_im),
    .zero     (zero_im),
    .mantissa (mantissa_im)
  );

  // BEAT ASSEMBLY
  always_ff @(posedge clk) begin
    held_re <= {mantissa_re, held_re[47:16]};
    held_im <= {mantissa_im, held_im[47:16]};
  end

  assign beat_re = {mantissa_re, held_re};
  assign beat_im = {mantissa_im, held_im};
  assign exp_re = pot_exp_re;
  assign exp_im = pot_exp_im;

endmodule
