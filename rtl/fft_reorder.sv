// Reorder buffer of one pencil with in-place addressing, and the headroom measure of the values written.
module fft_reorder (
  input  logic               clk,
  input  logic               restart,
  input  logic               advance,
  input  logic               separate,
  input  logic [4:0]         next_position,  // write position after the next advance
  input  logic signed [23:0] write_re,
  input  logic signed [23:0] write_im,
  output logic signed [23:0] read_re,        // entry at the write address, read before the write
  output logic signed [23:0] read_im,
  output logic [22:0]        peak_re,        // OR of magnitudes written since position 0
  output logic [22:0]        peak_im
);

  import lane_pkg::bitrev5;

  // ADDRESS MAPS
  // A pencil is written in the order its predecessor is read. In natural mode the map alternates
  // between natural and bit-reversed order. In separation mode the reads go 0, 16, 1, 31, 2, 30, ...
  // so that Z[k] and Z[32 - k] follow each other, and the map returns after 12 pencils. The table
  // spans all 16 phase codes.
  localparam int SEPARATION_PHASES = 12;

  function automatic logic [4:0] separation_step(input logic [4:0] position);
    logic [4:0] read_index;
    if (position == 5'd1) begin
      read_index = 5'd16;
    end else if (position[0]) begin
      read_index = 5'd0 - 5'(position[4:1]);
    end else begin
      read_index = 5'(position[4:1]);
    end
    return bitrev5(read_index);
  endfunction

  function automatic logic [16*32*5-1:0] separation_maps();
    logic [16*32*5-1:0] maps;
    logic [4:0] address;
    for (int position = 0; position < 32; position++) begin
      address = 5'(position);
      for (int phase = 0; phase < 16; phase++) begin
        maps[(phase * 32 + position) * 5 +: 5] = address;
        address = separation_step(address);
      end
    end
    return maps;
  endfunction

  localparam logic [16*32*5-1:0] SEPARATION_MAP = separation_maps();

  function automatic logic [4:0] slot_address(input logic separate_mode, input logic [3:0] phase,
                                              input logic [4:0] position);
    if (separate_mode) begin
      return SEPARATION_MAP[({phase, 5'd0} + 9'(position)) * 5 +: 5];
    end
    return phase[0] ? bitrev5(position) : position;
  endfunction

  // PHASE AND ADDRESSES
  logic [3:0] phase;
  logic [3:0] next_phase;
  logic [4:0] write_address;
  logic       write_start;

  assign next_phase = (next_position != 5'd0) ? phase : (phase == 4'(SEPARATION_PHASES - 1)) ? 4'd0 : phase + 4'd1;

  always_ff @(posedge clk) begin
    if (restart) begin
      phase <= '0;
    end else if (advance) begin
      phase <= next_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      write_address <= slot_address(separate, next_phase, next_position);
      write_start <= next_position == 5'd0;
    end
  end

  // ENTRIES
  logic [47:0] entry [32];

  always_ff @(posedge clk) begin
    if (advance) begin
      entry[write_address] <= {write_re, write_im};
      {read_re, read_im} <= entry[write_address];
    end
  end

  // HEADROOM
  logic [22:0] magnitude_re;
  logic [22:0] magnitude_im;

  assign magnitude_re = write_re[22:0] ^ {23{write_re[23]}};
  assign magnitude_im = write_im[22:0] ^ {23{write_im[23]}};

  always_ff @(posedge clk) begin
    if (advance) begin
      peak_re <= (write_start ? 23'd0 : peak_re) | magnitude_re;
      peak_im <= (write_start ? 23'd0 : peak_im) | magnitude_im;
    end
  end

endmodule
