// East stream of IX: both lanes' pencils normalised, buffered as beats and sent in (y, z) order.
module out_stream (
  input  logic               clk,
  input  logic               rst,
  input  logic               active,
  input  logic               grid_start,
  input  logic signed [7:0]  shared_exp,
  input  logic [4:0]         maxexp,
  input  logic               lane_valid   [2],
  input  logic               lane_first   [2],
  input  logic signed [23:0] lane_re      [2],
  input  logic signed [23:0] lane_im      [2],
  input  logic [4:0]         lane_bits_re [2],
  input  logic [4:0]         lane_bits_im [2],
  output logic [63:0]        pot_data,
  output logic [4:0]         pot_exp,
  output logic               pot_valid,
  output logic               pot_first,
  output logic               done
);

  localparam int SLOTS = 19;
  localparam int GRID_BEATS = 8192;

  logic signed [9:0]  exponent_sum;
  logic [4:0]         bits_low;
  logic [4:0]         bits_high;
  logic [4:0]         exp_offset;
  logic [5:0]         shift_low;
  logic [4:0]         shift_high;
  logic               first_next   [2];
  logic               valid        [2];
  logic [63:0]        beat         [2][2];   // [lane][0: real pencil, 1: imaginary pencil]
  logic [4:0]         lane_exp     [2][2];
  logic               valid_next   [2];
  logic [4:0]         phase;
  logic [4:0]         phase_next;
  logic               write_next;
  logic [2:0]         index_next   [2];
  logic               take         [SLOTS][2][2];
  logic [63:0]        slot         [SLOTS];
  logic [4:0]         read_offset;
  logic               read_imag;
  logic [SLOTS-1:0]   slot_read;
  logic [63:0]        read_data;
  logic               window_valid;
  logic [4:0]         window_exp   [2];
  logic               first_pending;
  logic [12:0]        beat_count;
  logic               last_beat;
  logic               last_sent;

  function automatic logic [4:0] limit_bits(input logic signed [9:0] limit);
    if (limit < 10'sd0) begin
      return 5'd0;
    end else if (limit > 10'sd31) begin
      return 5'd31;
    end
    return limit[4:0];
  endfunction

  // Slot of beat k of a lane's real or imaginary pencil. Lane 1 uses the neighbour of lane 0's slot
  // below 14 and the same slot above; no two beats that are held at the same time share a slot.
  function automatic logic [4:0] slot_of(input logic lane, input logic imag, input logic [2:0] index);
    logic [4:0] lane0;
    case ({imag, index})
      4'b0_000: lane0 = 5'd10;
      4'b0_001: lane0 = 5'd12;
      4'b0_010: lane0 = 5'd14;
      4'b0_011: lane0 = 5'd15;
      4'b0_100: lane0 = 5'd16;
      4'b0_101: lane0 = 5'd7;
      4'b0_110: lane0 = 5'd10;
      4'b0_111: lane0 = 5'd10;
      4'b1_000: lane0 = 5'd0;
      4'b1_001: lane0 = 5'd2;
      4'b1_010: lane0 = 5'd4;
      4'b1_011: lane0 = 5'd6;
      4'b1_100: lane0 = 5'd8;
      4'b1_101: lane0 = 5'd17;
      4'b1_110: lane0 = 5'd12;
      default: lane0 = 5'd18;
    endcase
    if (lane && lane0 < 5'd14) begin
      return lane0 ^ 5'd1;
    end
    return lane0;
  endfunction

  // Whether a beat of the lane's real or imaginary pencil ever lands in the slot
  function automatic logic feeds(input logic lane, input logic imag, input logic [4:0] target);
    for (int index = 0; index < 8; index++) begin
      if (slot_of(lane, imag, 3'(index)) == target) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // CLAMP LIMITS
  // S and maxexp are constant through IX, so the clamps of P = S + maxexp - 30 + b are turned into
  // limits on b once, and each pencil only compares its b with them.
  assign exponent_sum = 10'(shared_exp) + 10'(maxexp);

  always_ff @(posedge clk) begin
    bits_low <= limit_bits(10'sd31 - exponent_sum);
    bits_high <= limit_bits(10'sd61 - exponent_sum);
    exp_offset <= exponent_sum[4:0] + 5'd2;
    shift_low <= (exponent_sum < -10'sd8) ? 6'd39 : 6'(10'sd31 - exponent_sum);
    shift_high <= (exponent_sum > 10'sd61) ? 5'd0 : 5'(10'sd61 - exponent_sum);
  end

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    out_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .bits_low     (bits_low),
      .bits_high    (bits_high),
      .exp_offset   (exp_offset),
      .shift_low    (shift_low),
      .shift_high   (shift_high),
      .lane_valid   (lane_valid[lane]),
      .lane_first   (lane_first[lane]),
      .lane_re      (lane_re[lane]),
      .lane_im      (lane_im[lane]),
      .lane_bits_re (lane_bits_re[lane]),
      .lane_bits_im (lane_bits_im[lane]),
      .first_next   (first_next[lane]),
      .valid_next   (valid_next[lane]),
      .valid        (valid[lane]),
      .beat_re      (beat[lane][0]),
      .beat_im      (beat[lane][1]),
      .exp_re       (lane_exp[lane][0]),
      .exp_im       (lane_exp[lane][1])
    );
  end

  // PHASE
  // Phase 0 is lane 0's first mantissa; lane 1 runs 16 cycles behind it.
  assign phase_next = first_next[0] ? 5'd0 : phase + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // BEAT WRITES
  // Slot enables and read selects are decoded a cycle ahead, so the slots see registered selects.
  assign write_next = phase_next[1:0] == 2'd3;
  assign index_next[0] = phase_next[4:2];
  assign index_next[1] = {!phase_next[4], phase_next[3:2]};

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    for (genvar lane = 0; lane < 2; lane++) begin : g_source_lane
      for (genvar imag = 0; imag < 2; imag++) begin : g_source_part
        if (feeds(1'(lane), 1'(imag), 5'(index))) begin : g_take
          always_ff @(posedge clk) begin
            take[index][lane][imag] <= write_next && valid_next[lane]
                                    && slot_of(1'(lane), 1'(imag), index_next[lane]) == 5'(index);
          end
        end else begin : g_never
          assign take[index][lane][imag] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take[index][0][0] || take[index][0][1] || take[index][1][0] || take[index][1][1]) begin
        slot[index] <= ({64{take[index][0][0]}} & beat[0][0])
                     | ({64{take[index][0][1]}} & beat[0][1])
                     | ({64{take[index][1][0]}} & beat[1][0])
                     | ({64{take[index][1][1]}} & beat[1][1]);
      end
    end
  end

  // BEAT READS
  // Lane 0's pair is read at phases 25 to 8, real pencil first, and lane 1's at phases 9 to 24.
  assign read_offset = phase_next - 5'd25;

  always_ff @(posedge clk) begin
    slot_read <= '0;
    slot_read[slot_of(read_offset[4], read_offset[3], read_offset[2:0])] <= 1'b1;
    read_imag <= read_offset[3];
  end

  always_comb begin
    read_data = '0;
    for (int index = 0; index < SLOTS; index++) begin
      read_data = read_data | ({64{slot_read[index]}} & slot[index]);
    end
  end

  // A pair's window opens one cycle before its first read, while its lane still holds its exponents.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else if (phase == 5'd24) begin
      window_valid <= valid[0] && active;
    end else if (phase == 5'd8) begin
      window_valid <= valid[1] && active;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 5'd24) begin
      window_exp[0] <= lane_exp[0][0];
      window_exp[1] <= lane_exp[0][1];
    end else if (phase == 5'd8) begin
      window_exp[0] <= lane_exp[1][0];
      window_exp[1] <= lane_exp[1][1];
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      pot_valid <= 1'b0;
      pot_first <= 1'b0;
    end else begin
      pot_valid <= window_valid;
      pot_first <= window_valid && first_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      pot_data <= read_data;
      pot_exp <= window_exp[read_imag];
    end
  end

  // GRID FRAMING
  assign last_beat = window_valid && beat_count == 13'(GRID_BEATS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b0;
      beat_count <= '0;
      last_sent <= 1'b0;
      done <= 1'b0;
    end else begin
      if (grid_start) begin
        first_pending <= 1'b1;
      end else if (window_valid) begin
        first_pending <= 1'b0;
      end
      if (grid_start) begin
        beat_count <= '0;
      end else if (window_valid) begin
        beat_count <= beat_count + 13'd1;
      end
      last_sent <= last_beat;
      done <= last_sent;
    end
  end

  // SCHEDULE CHECK
  always_ff @(posedge clk) begin
    if (!rst && first_next[1]) begin
      assert (phase == 5'd15);
    end
  end

endmodule
