// Latencies, twiddle constants and helpers shared by the FFT lanes.
package lane_pkg;

  // PIPELINE DEPTHS
  localparam int ALIGN_LATENCY = 2;
  localparam int CMUL_LATENCY = 2;
  localparam int ROT8_LATENCY = 2;

  // Core input to core output: delay lines 16 + 8 + 4 + 2 + 1, five butterfly registers
  localparam int CORE_DEPTH = 36 + CMUL_LATENCY + ROT8_LATENCY;

  // LANE LATENCIES, IN ADVANCING CYCLES
  localparam int LANE_CORE_LATENCY = ALIGN_LATENCY + CORE_DEPTH;
  localparam int INFL_LATENCY = 6;
  localparam int LANE_OUT_LATENCY = 38;
  localparam int LANE_LATENCY = LANE_CORE_LATENCY + INFL_LATENCY + LANE_OUT_LATENCY;
  localparam int LANE_TAG_LATENCY = LANE_CORE_LATENCY + INFL_LATENCY + 36;
  localparam int RFFT_LATENCY = 20;

  // Rotation constant of W8
  localparam logic signed [15:0] ROT8_K = 16'sd23170;

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // Bit length of a 23-bit magnitude (0 for zero)
  function automatic logic [4:0] bitlen23(input logic [22:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int i = 0; i < 23; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

  // W32^e for e = 0..21, scaled by 2^15
  function automatic logic signed [16:0] twiddle_cos(input logic [4:0] exponent);
    case (exponent)
      5'd0:    return 17'sd32768;
      5'd1:    return 17'sd32138;
      5'd2:    return 17'sd30274;
      5'd3:    return 17'sd27246;
      5'd4:    return 17'sd23170;
      5'd5:    return 17'sd18205;
      5'd6:    return 17'sd12540;
      5'd7:    return 17'sd6393;
      5'd8:    return 17'sd0;
      5'd9:    return -17'sd6393;
      5'd10:   return -17'sd12540;
      5'd11:   return -17'sd18205;
      5'd12:   return -17'sd23170;
      5'd13:   return -17'sd27246;
      5'd14:   return -17'sd30274;
      5'd15:   return -17'sd32138;
      5'd16:   return -17'sd32768;
      5'd17:   return -17'sd32138;
      5'd18:   return -17'sd30274;
      5'd19:   return -17'sd27246;
      5'd20:   return -17'sd23170;
      5'd21:   return -17'sd18205;
      default: return 17'sd0;
    endcase
  endfunction

  function automatic logic signed [16:0] twiddle_sin(input logic [4:0] exponent);
    case (exponent)
      5'd0:    return 17'sd0;
      5'd1:    return -17'sd6393;
      5'd2:    return -17'sd12540;
      5'd3:    return -17'sd18205;
      5'd4:    return -17'sd23170;
      5'd5:    return -17'sd27246;
      5'd6:    return -17'sd30274;
      5'd7:    return -17'sd32138;
      5'd8:    return -17'sd32768;
      5'd9:    return -17'sd32138;
      5'd10:   return -17'sd30274;
      5'd11:   return -17'sd27246;
      5'd12:   return -17'sd23170;
      5'd13:   return -17'sd18205;
      5'd14:   return -17'sd12540;
      5'd15:   return -17'sd6393;
      5'd16:   return 17'sd0;
      5'd17:   return 17'sd6393;
      5'd18:   return 17'sd12540;
      5'd19:   return 17'sd18205;
      5'd20:   return 17'sd23170;
      5'd21:   return 17'sd27246;
      default: return 17'sd0;
    endcase
  endfunction

endpackage
