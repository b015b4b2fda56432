// Pass codes and schedule constants of the conv3d core.
package conv3d_pkg;

  // PASSES
  localparam logic [2:0] PASS_IDLE = 3'd0;
  localparam logic [2:0] PASS_FX = 3'd1;
  localparam logic [2:0] PASS_FY = 3'd2;
  localparam logic [2:0] PASS_FZ = 3'd3;
  localparam logic [2:0] PASS_IZ = 3'd4;
  localparam logic [2:0] PASS_IY = 3'd5;
  localparam logic [2:0] PASS_IX = 3'd6;

  // GRID AND BANKS
  localparam int BANKS = 8;
  localparam int ADDR_BITS = 11;
  localparam int WORD_BITS = 39;
  localparam int POINT_BITS = 36;        // re [17:0] and im [35:18], [38:36] written as zero
  localparam int PASS_CYCLES = 8192;     // 256 pencils of 32 points a lane
  localparam int PAIR_LAG = 16;          // lane 1 behind lane 0 in FX and IX
  localparam int GRID_BEATS = 8192;

  // PIPELINE
  // Read: counter, address register, bank-side register (macro input), macro
  // output, bank read register, hub register. The hub register drives the lane.
  localparam int READ_STAGES = 5;

  // READ-TO-WRITE DISTANCE
  // The four bank accesses of a cycle are distinct when (m + d) mod 4 is 1 or
  // 2 (m = D div 32, d = D mod 32), and at D = 32, 64 and 96.
  function automatic bit distance_allowed(int distance);
    int m;
    int d;
    m = distance / 32;
    d = distance % 32;
    if (d == 0)
      return (m >= 1) && (m <= 3);
    return (((m + d) % 4) == 1) || (((m + d) % 4) == 2);
  endfunction

  function automatic int padded_distance(int latency);
    int distance;
    distance = latency;
    while (!distance_allowed(distance))
      distance = distance + 1;
    return distance;
  endfunction

endpackage
