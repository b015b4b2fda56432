// Read and write counters of each pass and the bank and address of every access.
module addr_gen
  import conv3d_pkg::*;
#(
  parameter int DISTANCE = 96,         // read-to-write distance D of the middle passes
  parameter int READ_DELAY = 5         // read counter to lane input, cycles
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [2:0]        pass,
  input  logic              pass_start,     // first cycle of a pass
  input  logic              clear,          // grid restart
  input  logic              advance,        // FX hold
  input  logic              fx_out_first,   // lane 0 gives its first FX word
  // read counter position of each lane (stage 0)
  output logic              position_valid [2],
  output logic [12:0]       position       [2],
  // read ports (stage 1)
  output logic              read_valid     [2],
  output logic [2:0]        read_bank      [2],
  output logic [10:0]       read_addr      [2],
  // write ports (stage 1)
  output logic              write_valid    [2],
  output logic [2:0]        write_bank     [2],
  output logic [10:0]       write_addr     [2],
  output logic              write_point    [2],   // stage 0: a lane output word is written
  output logic              write_start    [2],   // stage 0: it is point 0 of a pencil
  // read sideband at the lane input
  output logic              side_valid     [2],
  output logic              side_first     [2],
  output logic [15:0]       side_info      [2],
  // events (stage 0)
  output logic              read_first,     // first read of the pass
  output logic              read_last,      // last read of the pass
  output logic              write_last      // last write of the pass
);

  // MODE
  // Registered copies of the pass, one cycle behind it. The counters start in
  // the cycle after pass_start, so they always see the new pass, and the
  // decode below needs no comparison of its own.
  logic       mode_fx;
  logic       mode_ix;
  logic [2:0] mode_axis;     // FY, FZ or IZ, IY

  always_ff @(posedge clk) begin
    mode_fx <= pass == PASS_FX;
    mode_ix <= pass == PASS_IX;
    mode_axis <= {pass == PASS_IY, (pass == PASS_FZ) || (pass == PASS_IZ), pass == PASS_FY};
  end

  // ACCESS DECODE
  typedef struct packed {
    logic        valid;
    logic        first;
    logic [2:0]  bank;
    logic [10:0] addr;
    logic [8:0]  info;
  } access_t;

  function automatic access_t decode(logic [2:0] axis, logic lane, logic valid, logic [12:0] pos);
    access_t     result;
    logic [7:0]  q;
    logic [4:0]  n;
    logic [4:0]  z;
    logic [4:0]  y;
    logic [3:0]  kx;
    logic [4:0]  inner;
    logic [8:0]  pair;
    logic [3:0]  k;
    q = pos[12:5];
    n = pos[4:0];
    result.valid = valid;
    result.first = valid && (n == 5'd0);
    if (axis[0]) begin
      // outer z, inner kx, along y
      z = {q[7:6], lane, q[5:4]};
      kx = q[3:0] - {q[6], 1'b0, q[5:4]};
      result.addr = {z, n, kx[3]};
      result.bank = kx[2:0] + n[2:0] + z[2:0];
      result.info = {z, kx};
    end else if (axis[1]) begin
      // outer kx, inner ky, along z
      kx = {q[7], lane, q[6:5]};
      inner = q[4:0] - {1'b0, q[7], 1'b0, q[6:5]};
      result.addr = {n, inner, kx[3]};
      result.bank = kx[2:0] + inner[2:0] + n[2:0];
      result.info = {inner, kx};
    end else if (axis[2]) begin
      // outer kx, inner z, along y
      kx = {q[7], lane, q[6:5]};
      inner = q[4:0] - {1'b0, q[7], 1'b0, q[6:5]};
      result.addr = {inner, n, kx[3]};
      result.bank = kx[2:0] + n[2:0] + inner[2:0];
      result.info = {inner, kx};
    end else begin
      // FX and IX: word n of pair 2q + lane, X2[0], Y2[0], X2[1], ...
      pair = {q, lane};
      z = pair[8:4];
      y = {pair[3:0], n[0]};
      k = n[4:1];
      result.addr = {z, y, k[3]};
      result.bank = k[2:0] + y[2:0] + z[2:0];
      result.info = {z, pair[3:0]};
    end
    return result;
  endfunction

  // READ COUNTER
  logic        read_run;
  logic [13:0] read_count;
  logic [13:0] read_end;

  assign read_end = mode_ix ? 14'(PASS_CYCLES + PAIR_LAG - 1) : 14'(PASS_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_run <= 1'b0;
      read_count <= '0;
    end else if (pass_start && pass != PASS_FX) begin
      read_run <= 1'b1;
      read_count <= '0;
    end else if (read_run) begin
      read_count <= read_count + 14'd1;
      if (read_count == read_end)
        read_run <= 1'b0;
    end
  end

  assign read_first = read_run && (read_count == 14'd0);
  assign read_last = read_run && (read_count == read_end);

  // WRITE COUNTER
  // Middle passes start it DISTANCE cycles after the read counter. FX starts it
  // at lane 0's first output word and steps it only on advancing cycles.
  logic        fx_armed;
  logic        middle_start;
  logic        write_run;
  logic [13:0] write_count;
  logic        write_trigger;
  logic        write_active;
  logic [13:0] write_now;
  logic [13:0] write_end;
  logic        write_step;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fx_armed <= 1'b0;
    end else if (pass_start && pass == PASS_FX) begin
      fx_armed <= 1'b1;
    end else if (fx_armed && fx_out_first && advance) begin
      fx_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      middle_start <= 1'b0;
    end else begin
      middle_start <= read_run && !mode_ix && (read_count == 14'(DISTANCE - 1));
    end
  end

  assign write_trigger = (fx_armed && fx_out_first) || middle_start;
  assign write_active = write_run || write_trigger;
  assign write_now = write_run ? write_count : 14'd0;
  assign write_end = mode_fx ? 14'(PASS_CYCLES + PAIR_LAG - 1) : 14'(PASS_CYCLES - 1);
  assign write_step = write_active && advance;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_run <= 1'b0;
      write_count <= '0;
    end else if (write_step) begin
      write_count <= write_now + 14'd1;
      write_run <= (write_now != write_end);
    end
  end

  assign write_last = write_step && (write_now == write_end);

  // LANE POSITIONS
  logic        read_lane_valid [2];
  logic [12:0] read_lane_pos   [2];
  logic        write_lane_valid [2];
  logic [12:0] write_lane_pos   [2];
  logic        split;
  logic [13:0] read_lagged;
  logic [13:0] write_lagged;

  assign split = mode_fx || mode_ix;
  assign read_lagged = read_count - 14'(PAIR_LAG);
  assign write_lagged = write_now - 14'(PAIR_LAG);

  always_comb begin
    read_lane_valid[0] = read_run && (read_count < 14'(PASS_CYCLES));
    read_lane_pos[0] = read_count[12:0];
    write_lane_valid[0] = write_step && (write_now < 14'(PASS_CYCLES));
    write_lane_pos[0] = write_now[12:0];
    if (split) begin
      read_lane_valid[1] = read_run && (read_count >= 14'(PAIR_LAG));
      read_lane_pos[1] = read_lagged[12:0];
      write_lane_valid[1] = write_step && (write_now >= 14'(PAIR_LAG));
      write_lane_pos[1] = write_lagged[12:0];
    end else begin
      read_lane_valid[1] = read_lane_valid[0];
      read_lane_pos[1] = read_lane_pos[0];
      write_lane_valid[1] = write_lane_valid[0];
      write_lane_pos[1] = write_lane_pos[0];
    end
  end

  assign position_valid = read_lane_valid;
  assign position = read_lane_pos;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      write_point[lane] = write_lane_valid[lane];
      write_start[lane] = write_lane_valid[lane] && (write_lane_pos[lane][4:0] == 5'd0);
    end
  end

  // ADDRESS REGISTERS
  localparam int SIDE_STAGES = READ_DELAY;

  access_t read_access  [2];
  access_t write_access [2];
  logic    side_pipe_valid [2][SIDE_STAGES];
  logic    side_pipe_first [2][SIDE_STAGES];
  logic [8:0] side_pipe_info [2][SIDE_STAGES];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign read_access[lane] = decode(mode_axis, lane[0], read_lane_valid[lane], read_lane_pos[lane]);
    assign write_access[lane] = decode(mode_axis, lane[0], write_lane_valid[lane], write_lane_pos[lane]);

    // cleared with the counters, so a crossbar whose clock stops after an
    // abort does not keep its last access
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        read_valid[lane] <= 1'b0;
        write_valid[lane] <= 1'b0;
      end else begin
        read_valid[lane] <= read_access[lane].valid;
        write_valid[lane] <= write_access[lane].valid;
      end
    end

    always_ff @(posedge clk) begin
      read_bank[lane] <= read_access[lane].bank;
      read_addr[lane] <= read_access[lane].addr;
      write_bank[lane] <= write_access[lane].bank;
      write_addr[lane] <= write_access[lane].addr;
    end

    // read sideband, in step with the hub data
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        for (int stage = 0; stage < SIDE_STAGES; stage++) begin
          side_pipe_valid[lane][stage] <= 1'b0;
          side_pipe_first[lane][stage] <= 1'b0;
        end
      end else begin
        side_pipe_valid[lane][0] <= read_access[lane].valid;
        side_pipe_first[lane][0] <= read_access[lane].first;
        for (int stage = 1; stage < SIDE_STAGES; stage++) begin
          side_pipe_valid[lane][stage] <= side_pipe_valid[lane][stage - 1];
          side_pipe_first[lane][stage] <= side_pipe_first[lane][stage - 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      side_pipe_info[lane][0] <= read_access[lane].info;
      for (int stage = 1; stage < SIDE_STAGES; stage++)
        side_pipe_info[lane][stage] <= side_pipe_info[lane][stage - 1];
    end

    assign side_valid[lane] = side_pipe_valid[lane][SIDE_STAGES - 1];
    assign side_first[lane] = side_pipe_first[lane][SIDE_STAGES - 1];
    assign side_info[lane] = {7'd0, side_pipe_info[lane][SIDE_STAGES - 1]};
  end

endmodule
