// 32-point radix-2^2 single-delay-feedback FFT core, natural order in, bit-reversed order out.
module fft_sdf_core (
  input  logic               clk,
  input  logic               advance,
  input  logic               inverse,
  input  logic [4:0]         next_position,  // index of the point at the input after the next advance
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic signed [23:0] out_re,
  output logic signed [23:0] out_im
);

  import lane_pkg::*;

  // STAGE OFFSETS FROM THE CORE INPUT
  localparam int STAGE2_AT = 17;
  localparam int CMUL_AT = STAGE2_AT + 9;
  localparam int STAGE3_AT = CMUL_AT + CMUL_LATENCY;
  localparam int STAGE4_AT = STAGE3_AT + 5;
  localparam int ROT8_AT = STAGE4_AT + 3;
  localparam int STAGE5_AT = ROT8_AT + ROT8_LATENCY;

  // STAGE CONTROL
  logic [4:0] stage2_next;
  logic [4:0] cmul_next;
  logic [4:0] stage3_next;
  logic [4:0] stage4_next;
  logic [4:0] rot8_next;
  logic [4:0] stage5_next;
  logic [4:0] cmul_exponent;

  assign stage2_next = next_position - 5'(STAGE2_AT);
  assign cmul_next = next_position - 5'(CMUL_AT);
  assign stage3_next = next_position - 5'(STAGE3_AT);
  assign stage4_next = next_position - 5'(STAGE4_AT);
  assign rot8_next = next_position - 5'(ROT8_AT);
  assign stage5_next = next_position - 5'(STAGE5_AT);
  assign cmul_exponent = 5'(cmul_next[2:0]) * 5'({cmul_next[3], cmul_next[4]});

  logic               stage1_second;
  logic               stage1_rotate;
  logic               stage2_second;
  logic signed [16:0] twiddle_re;
  logic signed [16:0] twiddle_im;
  logic               stage3_second;
  logic               stage3_rotate;
  logic               stage4_second;
  logic [1:0]         rot8_exponent;
  logic               stage5_second;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_second <= next_position[4];
      stage1_rotate <= next_position[4:3] == 2'b11;
      stage2_second <= stage2_next[3];
      twiddle_re <= twiddle_cos(cmul_exponent);
      twiddle_im <= twiddle_sin(cmul_exponent);
      stage3_second <= stage3_next[2];
      stage3_rotate <= stage3_next[2:1] == 2'b11;
      stage4_second <= stage4_next[1];
      rot8_exponent <= rot8_next[0] ? {rot8_next[1], rot8_next[2]} : 2'd0;
      stage5_second <= stage5_next[0];
    end
  end

  // INPUT SWAP OF THE INVERSE
  logic signed [17:0] input_re;
  logic signed [17:0] input_im;

  assign input_re = inverse ? in_im : in_re;
  assign input_im = inverse ? in_re : in_im;

  // DATAPATH
  logic signed [18:0] stage1_re;
  logic signed [18:0] stage1_im;
  logic signed [19:0] stage2_re;
  logic signed [19:0] stage2_im;
  logic signed [20:0] cmul_re;
  logic signed [20:0] cmul_im;
  logic signed [21:0] stage3_re;
  logic signed [21:0] stage3_im;
  logic signed [22:0] stage4_re;
  logic signed [22:0] stage4_im;
  logic signed [22:0] rot8_re;
  logic signed [22:0] rot8_im;

  fft_butterfly #(.WIDTH(18), .DELAY(16)) u_stage1 (
    .clk         (clk),
    .advance     (advance),
    .second_half (stage1_second),
    .rotate      (stage1_rotate),
    .in_re       (input_re),
    .in_im       (input_im),
    .out_re      (stage1_re),
    .out_im      (stage1_im)
  );

  fft_butterfly #(.WIDTH(19), .DELAY(8)) u_stage2 (
    .clk         (clk),
    .advance     (advance),
    .second_half (stage2_second),
    .rotate      (1'b0),
    .in_re       (stage1_re),
    .in_im       (stage1_im),
    .out_re      (stage2_re),
    .out_im      (stage2_im)
  );

  fft_cmul u_cmul (
    .clk        (clk),
    .advance    (advance),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .in_re      (stage2_re),
    .in_im      (stage2_im),
    .out_re     (cmul_re),
    .out_im     (cmul_im)
  );

  fft_butterfly #(.WIDTH(21), .DELAY(4)) u_stage3 (
    .clk         (clk),
    .advance     (advance),
    .second_half (stage3_second),
    .rotate      (stage3_rotate),
    .in_re       (cmul_re),
    .in_im       (cmul_im),
    .out_re      (stage3_re),
    .out_im      (stage3_im)
  );

  fft_butterfly #(.WIDTH(22), .DELAY(2)) u_stage4 (
    .clk         (clk),
    .advance     (advance),
    .second_half (stage4_second),
    .rotate      (1'b0),
    .in_re       (stage3_re),
    .in_im       (stage3_im),
    .out_re      (stage4_re),
    .out_im      (stage4_im)
  );

  // The output swap of the inverse commutes with the last butterfly, so it is taken here
  fft_rot8 u_rot8 (
    .clk      (clk),
    .advance  (advance),
    .exponent (rot8_exponent),
    .swap     (inverse),
    .in_re    (stage4_re),
    .in_im    (stage4_im),
    .out_re   (rot8_re),
    .out_im   (rot8_im)
  );

  fft_butterfly #(.WIDTH(23), .DELAY(1)) u_stage5 (
    .clk         (clk),
    .advance     (advance),
    .second_half (stage5_second),
    .rotate      (1'b0),
    .in_re       (rot8_re),
    .in_im       (rot8_im),
    .out_re      (out_re),
    .out_im      (out_im)
  );

endmodule
