// IX input: alignment of the word pairs X[k], Y[k], scramble buffer and scramble to Z[n].
module rfft_pack (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               advance,
  input  logic               word_valid,
  input  logic               word_first,
  input  logic signed [17:0] word_re,
  input  logic signed [17:0] word_im,
  input  logic [4:0]         word_shift,
  input  logic               word_zero,
  input  logic [15:0]        word_info,
  output logic               z_valid,
  output logic               z_first,
  output logic signed [17:0] z_re,
  output logic signed [17:0] z_im,
  output logic [15:0]        z_info
);

  import lane_pkg::*;

  // Z[n] for n <= 15 needs the pair's word 2n + 1, and Z[15], Z[17] need the last word, so the
  // output starts 17 cycles after the first aligned word.
  localparam int WRITE_AT = ALIGN_LATENCY;
  localparam int READ_AT = RFFT_LATENCY - 1;

  logic restart;

  assign restart = rst || clear;

  // POSITION
  logic       active;
  logic       start;
  logic [4:0] position;
  logic [4:0] next_position;

  assign start = !active && word_valid && word_first;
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

  // PAIR RECORDS
  logic        input_boundary;
  logic        output_boundary;
  logic        input_valid;
  logic [15:0] input_info;

  assign input_boundary = start || (active && position == 5'd0);
  assign output_boundary = active && next_position == 5'(RFFT_LATENCY);

  always_ff @(posedge clk) begin
    if (restart) begin
      input_valid <= 1'b0;
      z_valid <= 1'b0;
    end else if (advance) begin
      if (input_boundary) begin
        input_valid <= word_valid;
      end
      if (output_boundary) begin
        z_valid <= input_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (input_boundary) begin
        input_info <= word_info;
      end
      if (output_boundary) begin
        z_info <= input_info;
      end
    end
  end

  // ALIGNMENT
  logic signed [17:0] aligned_re;
  logic signed [17:0] aligned_im;

  align_shift u_align (
    .clk     (clk),
    .advance (advance),
    .in_re   (word_re),
    .in_im   (word_im),
    .shift   (word_shift),
    .zero    (word_zero),
    .out_re  (aligned_re),
    .out_im  (aligned_im)
  );

  // SLOT MAP
  // A pair reads its entries back as k = 0, 1 .. 15, then 15 .. 1, so the next pair writes its
  // word k into the slot of entry 16 - k. The map therefore alternates between k and -k mod 16.
  logic       write_parity;
  logic       read_parity;
  logic [4:0] write_next;
  logic [4:0] read_next;
  logic [4:0] write_position;
  logic [4:0] read_position;
  logic [4:0] output_position;

  assign write_next = next_position - 5'(WRITE_AT);
  assign read_next = next_position - 5'(READ_AT);

  always_ff @(posedge clk) begin
    if (restart) begin
      write_parity <= 1'b0;
      read_parity <= 1'b0;
    end else if (advance && active) begin
      if (write_next == 5'd0) begin
        write_parity <= !write_parity;
      end
      if (read_next == 5'd0) begin
        read_parity <= !read_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      write_position <= write_next;
      read_position <= read_next;
      output_position <= next_position - 5'(RFFT_LATENCY);
    end
  end

  function automatic logic [3:0] slot(input logic parity, input logic [3:0] k);
    return parity ? 4'd0 - k : k;
  endfunction

  // SCRAMBLE BUFFER
  // Aligned stored mantissas fit 17 bits
  logic signed [16:0] x_re [16];
  logic signed [16:0] x_im [16];
  logic signed [16:0] y_re [16];
  logic signed [16:0] y_im [16];
  logic [3:0]         write_slot;

  assign write_slot = slot(write_parity, write_position[4:1]);

  always_ff @(posedge clk) begin
    if (advance) begin
      if (write_position[0]) begin
        y_re[write_slot] <= aligned_re[16:0];
        y_im[write_slot] <= aligned_im[16:0];
      end else begin
        x_re[write_slot] <= aligned_re[16:0];
        x_im[write_slot] <= aligned_im[16:0];
      end
    end
  end

  // SCRAMBLE
  logic [3:0]         read_k;
  logic [3:0]         read_slot;
  logic signed [17:0] xr;
  logic signed [17:0] xi;
  logic signed [17:0] yr;
  logic signed [17:0] yi;

  assign read_k = read_position[4] ? 4'd0 - read_position[3:0] : read_position[3:0];
  assign read_slot = slot(read_parity, read_k);
  assign xr = 18'(x_re[read_slot]);
  assign xi = 18'(x_im[read_slot]);
  assign yr = 18'(y_re[read_slot]);
  assign yi = 18'(y_im[read_slot]);

  always_ff @(posedge clk) begin
    if (advance) begin
      if (read_position == 5'd0) begin
        z_re <= xr;
        z_im <= yr;
      end else if (read_position == 5'd16) begin
        z_re <= '0;
        z_im <= '0;
      end else if (!read_position[4]) begin
        z_re <= xr - yi;
        z_im <= xi + yr;
      end else begin
        z_re <= xr + yi;
        z_im <= yr - xi;
      end
    end
  end

  assign z_first = z_valid && output_position == 5'd0;

endmodule
