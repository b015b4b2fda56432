// One FFT lane: input alignment, SDF core, reorder buffer, headroom, normalisation and separation.
module fft_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               advance,
  input  logic               inverse,
  input  logic               separate,
  input  logic               raw_out,
  input  logic signed [7:0]  exp_in,       // held for the whole pass
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  input  logic [4:0]         in_shift,
  input  logic               in_zero,
  input  logic [15:0]        in_info,
  output logic               core_valid,
  output logic               core_first,
  output logic [4:0]         core_index,
  output logic signed [23:0] core_re,
  output logic signed [23:0] core_im,
  output logic [15:0]        core_info,
  input  logic               post_valid,
  input  logic               post_first,
  input  logic [4:0]         post_index,
  input  logic signed [23:0] post_re,
  input  logic signed [23:0] post_im,
  input  logic [15:0]        post_info,
  output logic               tag_valid,
  output logic signed [7:0]  tag,
  output logic [15:0]        tag_info,
  output logic               out_valid,
  output logic               out_first,
  output logic [4:0]         out_index,
  output logic signed [23:0] out_re,
  output logic signed [23:0] out_im,
  output logic signed [7:0]  out_tag,
  output logic [15:0]        out_info,
  output logic [4:0]         out_bits_re,
  output logic [4:0]         out_bits_im
);

  import lane_pkg::*;

  // Every step runs at a fixed distance from the input, counted in advancing cycles, so the
  // schedule comes from one position counter. Pencil sideband moves in records at slot edges.
  localparam int POST_AT = LANE_CORE_LATENCY + INFL_LATENCY;
  localparam int WRITE_AT = POST_AT + 1;
  localparam int WORD_AT = WRITE_AT + 1;
  localparam int OUT_AT = POST_AT + LANE_OUT_LATENCY;
  localparam int CORE_SOURCE = (LANE_CORE_LATENCY - 2) / 32;

  logic restart;

  assign restart = rst || clear;

  // INPUT POSITION
  logic       active;
  logic       start;
  logic [4:0] position;
  logic [4:0] next_position;

  assign start = !active && in_valid && in_first;
  assign next_position = position + 5'd1;

  always_ff @(posedge clk) begin
    if (restart) begin
      active <= 1'b0;
      position <= '0;
    end else if (advance && (active || start)) begin
      active <= 1'b1;
      position <= next_position;
    end
  end

  // PENCIL RECORDS
  logic        input_boundary;
  logic        core_boundary;
  logic        write_boundary;
  logic        bits_boundary;
  logic        tag_boundary;
  logic        out_boundary;
  logic [1:0]  input_valid;
  logic [15:0] input_info [2];
  logic        core_record_valid;
  logic [15:0] core_record_info;
  logic        post_record_valid;
  logic [15:0] post_record_info;
  logic        full_record_valid;
  logic [15:0] full_record_info;

  assign input_boundary = start || (active && position == 5'd0);
  assign core_boundary = active && next_position == 5'(LANE_CORE_LATENCY);
  assign write_boundary = active && next_position == 5'(WRITE_AT);
  assign bits_boundary = active && next_position == 5'(WRITE_AT + 1);
  assign tag_boundary = active && next_position == 5'(WRITE_AT + 3);
  assign out_boundary = active && next_position == 5'(OUT_AT);

  always_ff @(posedge clk) begin
    if (restart) begin
      input_valid <= '0;
      core_record_valid <= 1'b0;
      post_record_valid <= 1'b0;
      full_record_valid <= 1'b0;
    end else if (advance) begin
      if (input_boundary) begin
        input_valid <= {input_valid[0], in_valid};
      end
      if (core_boundary) begin
        core_record_valid <= input_valid[CORE_SOURCE];
      end
      if (write_boundary) begin
        post_record_valid <= core_record_valid;
        full_record_valid <= post_record_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (input_boundary) begin
        input_info[0] <= in_info;
        input_info[1] <= input_info[0];
      end
      if (core_boundary) begin
        core_record_info <= input_info[CORE_SOURCE];
      end
      if (write_boundary) begin
        post_record_info <= post_info;
        full_record_info <= post_record_info;
      end
    end
  end

  // ALIGNMENT AND CORE
  logic signed [17:0] aligned_re;
  logic signed [17:0] aligned_im;

  align_shift u_align (
    .clk     (clk),
    .advance (advance),
    .in_re   (in_re),
    .in_im   (in_im),
    .shift   (in_shift),
    .zero    (in_zero),
    .out_re  (aligned_re),
    .out_im  (aligned_im)
  );

  fft_sdf_core u_core (
    .clk           (clk),
    .advance       (advance),
    .inverse       (inverse),
    .next_position (next_position - 5'(ALIGN_LATENCY)),
    .in_re         (aligned_re),
    .in_im         (aligned_im),
    .out_re        (core_re),
    .out_im        (core_im)
  );

  // CORE OUTPUT
  logic [4:0] core_position;

  always_ff @(posedge clk) begin
    if (advance) begin
      core_position <= next_position - 5'(LANE_CORE_LATENCY);
    end
  end

  assign core_valid = core_record_valid;
  assign core_first = core_record_valid && core_position == 5'd0;
  assign core_index = bitrev5(core_position);
  assign core_info = core_record_info;

  // REORDER BUFFER
  logic signed [23:0] write_re;
  logic signed [23:0] write_im;
  logic signed [23:0] read_re;
  logic signed [23:0] read_im;
  logic [22:0]        peak_re;
  logic [22:0]        peak_im;

  always_ff @(posedge clk) begin
    if (advance) begin
      write_re <= post_re;
      write_im <= post_im;
    end
  end

  fft_reorder u_reorder (
    .clk           (clk),
    .restart       (restart),
    .advance       (advance),
    .separate      (separate),
    .next_position (next_position - 5'(WRITE_AT)),
    .write_re      (write_re),
    .write_im      (write_im),
    .read_re       (read_re),
    .read_im       (read_im),
    .peak_re       (peak_re),
    .peak_im       (peak_im)
  );

  // TAG
  // The peaks hold the finished pencil in the first cycle of the next slot only
  logic [4:0]        bits_re;
  logic [4:0]        bits_im;
  logic [4:0]        bits;
  logic signed [7:0] pencil_tag;
  logic signed [4:0] pencil_shift;
  logic              tag_record_valid;
  logic [15:0]       tag_record_info;
  logic signed [7:0] tag_record_tag;
  logic signed [4:0] tag_record_shift;
  logic [4:0]        tag_record_bits_re;
  logic [4:0]        tag_record_bits_im;

  always_ff @(posedge clk) begin
    if (advance && bits_boundary) begin
      bits_re <= bitlen23(peak_re);
      bits_im <= bitlen23(peak_im);
    end
  end

  assign bits = (bits_re > bits_im) ? bits_re : bits_im;
  assign pencil_tag = (bits == 5'd0) ? -8'sd128 : exp_in + 8'(bits) - 8'sd16;
  assign pencil_shift = 5'((separate ? 6'd15 : 6'd16) - 6'(bits));

  always_ff @(posedge clk) begin
    if (restart) begin
      tag_record_valid <= 1'b0;
      tag_valid <= 1'b0;
    end else if (advance) begin
      if (tag_boundary) begin
        tag_record_valid <= full_record_valid;
      end
      tag_valid <= tag_boundary && full_record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && tag_boundary) begin
      tag_record_info <= full_record_info;
      tag_record_tag <= pencil_tag;
      tag_record_shift <= pencil_shift;
      tag_record_bits_re <= bits_re;
      tag_record_bits_im <= bits_im;
    end
  end

  assign tag = tag_record_tag;
  assign tag_info = tag_record_info;

  // WORDS
  // In separation mode the reads give Z[k] and then Z[32 - k] (Z[16] for k = 0, which is not used);
  // X2[k] leaves after the second and Y2[k] a cycle later. Other modes pass through the same stages.
  logic               word_odd;
  logic               word_dc;
  logic [4:0]         word_next;
  logic signed [23:0] previous_re;
  logic signed [23:0] previous_im;
  logic signed [23:0] partner_re;
  logic signed [23:0] partner_im;
  logic signed [24:0] word_re;
  logic signed [24:0] word_im;
  logic signed [24:0] held_re;
  logic signed [24:0] held_im;

  assign word_next = next_position - 5'(WORD_AT);
  assign partner_re = word_dc ? previous_re : read_re;
  assign partner_im = word_dc ? previous_im : read_im;

  always_ff @(posedge clk) begin
    if (advance) begin
      word_odd <= word_next[0];
      word_dc <= word_next == 5'd1;
      previous_re <= read_re;
      previous_im <= read_im;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (!separate) begin
        word_re <= 25'(previous_re);
        word_im <= 25'(previous_im);
      end else if (word_odd) begin
        word_re <= 25'(previous_re) + 25'(partner_re);
        word_im <= 25'(previous_im) - 25'(partner_im);
        held_re <= 25'(previous_im) + 25'(partner_im);
        held_im <= 25'(partner_re) - 25'(previous_re);
      end else begin
        word_re <= held_re;
        word_im <= held_im;
      end
    end
  end

  // NORMALISE
  fft_normalise u_normalise (
    .clk     (clk),
    .advance (advance),
    .raw     (raw_out),
    .shift   (tag_record_shift),
    .in_re   (word_re),
    .in_im   (word_im),
    .out_re  (out_re),
    .out_im  (out_im)
  );

  // OUTPUT
  logic              out_record_valid;
  logic [4:0]        out_position;

  always_ff @(posedge clk) begin
    if (restart) begin
      out_record_valid <= 1'b0;
    end else if (advance && out_boundary) begin
      out_record_valid <= tag_record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_position <= next_position - 5'(OUT_AT);
      if (out_boundary) begin
        out_tag <= tag_record_tag;
        out_info <= tag_record_info;
        out_bits_re <= tag_record_bits_re;
        out_bits_im <= tag_record_bits_im;
      end
    end
  end

  assign out_valid = out_record_valid;
  assign out_first = out_record_valid && out_position == 5'd0;
  assign out_index = out_position;

  // SCHEDULE CHECK
  // The multiplier gives the stream back at a fixed latency; post_valid and post_info are taken
  // on that schedule.
  always_ff @(posedge clk) begin
    if (!restart && advance && active && position == 5'(POST_AT) && core_record_valid) begin
      assert (post_valid && post_first && post_index == 5'd0);
    end
  end

endmodule
