// Unit bench of the output stream against the beats computed by out_stream_cases.py.
module out_stream_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PAIRS = 512;
  localparam int BEATS = 8192;
  localparam int GRIDS = 6;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               active = 1'b0;
  logic               grid_start = 1'b0;
  logic signed [7:0]  shared_exp = '0;
  logic [4:0]         maxexp = '0;
  logic               lane_valid   [2];
  logic               lane_first   [2];
  logic signed [23:0] lane_re      [2];
  logic signed [23:0] lane_im      [2];
  logic [4:0]         lane_bits_re [2];
  logic [4:0]         lane_bits_im [2];
  logic [63:0]        pot_data;
  logic [4:0]         pot_exp;
  logic               pot_valid;
  logic               pot_first;
  logic               done;

  always #1 clk = !clk;

  out_stream u_dut (
    .clk          (clk),
    .rst          (rst),
    .active       (active),
    .grid_start   (grid_start),
    .shared_exp   (shared_exp),
    .maxexp       (maxexp),
    .lane_valid   (lane_valid),
    .lane_first   (lane_first),
    .lane_re      (lane_re),
    .lane_im      (lane_im),
    .lane_bits_re (lane_bits_re),
    .lane_bits_im (lane_bits_im),
    .pot_data     (pot_data),
    .pot_exp      (pot_exp),
    .pot_valid    (pot_valid),
    .pot_first    (pot_first),
    .done         (done)
  );

  logic [7:0]  params [2];
  logic [15:0] bits   [PAIRS];
  logic [47:0] points [PAIRS * 32];
  logic [71:0] beats  [BEATS];
  string       cases;
  int          failures = 0;
  int          reported = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      if (reported < 20) begin
        reported++;
        $display("MISS %0t: %s", $time, what);
      end
    end
  endtask

  // LANES
  // Pair p goes to lane p mod 2 and starts 16 cycles after pair p - 1.
  task automatic drive_idle();
    for (int lane = 0; lane < 2; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_first[lane] = 1'b0;
      lane_re[lane] = 'x;
      lane_im[lane] = 'x;
    end
  endtask

  bit stop_lanes = 1'b0;

  task automatic drive_grid(input int pairs);
    int cycle;
    int last;
    last = 16 * (pairs - 1) + 32;
    for (cycle = 0; cycle < last && !stop_lanes; cycle++) begin
      @(posedge clk);
      #0.1;
      for (int lane = 0; lane < 2; lane++) begin
        int offset;
        int pair;
        int point;
        offset = cycle - 16 * lane;
        pair = 2 * (offset / 32) + lane;
        point = offset % 32;
        if (offset >= 0 && pair < pairs) begin
          lane_valid[lane] = 1'b1;
          lane_first[lane] = point == 0;
          lane_re[lane] = points[32 * pair + point][47:24];
          lane_im[lane] = points[32 * pair + point][23:0];
          // The lane changes its bit counts at the first point of a pencil
          if (point == 0) begin
            lane_bits_re[lane] = bits[pair][12:8];
            lane_bits_im[lane] = bits[pair][4:0];
          end
        end else begin
          lane_valid[lane] = 1'b0;
          lane_first[lane] = 1'b0;
          lane_re[lane] = 'x;
          lane_im[lane] = 'x;
        end
      end
    end
    @(posedge clk);
    #0.1;
    drive_idle();
  endtask

  // EAST STREAM CHECK
  int  received;
  int  firsts;
  int  dones;
  int  gaps;
  int  first_time;
  int  lane_time;
  int  cycle_count = 0;
  bit  checking = 1'b0;

  always @(posedge clk) begin
    cycle_count++;
    if (checking && !rst) begin
      if (lane_valid[0] && lane_first[0] && lane_time < 0) begin
        lane_time = cycle_count;
      end
      if (pot_valid) begin
        if (received < BEATS) begin
          check(pot_data === beats[received][63:0] && pot_exp === beats[received][68:64],
                $sformatf("beat %0d: %h exp %0d, expected %h exp %0d", received, pot_data, pot_exp,
                          beats[received][63:0], beats[received][68:64]));
        end
        check(pot_first === (received == 0), $sformatf("pot_first %b on beat %0d", pot_first, received));
        if (received == 0) begin
          first_time = cycle_count;
        end
        received++;
      end else if (received > 0 && received < BEATS) begin
        gaps++;
      end
      if (done) begin
        dones++;
        check(received == BEATS, $sformatf("done after %0d beats", received));
      end
    end
  end

  task automatic load_grid(input int grid);
    $readmemh($sformatf("%s/grid%0d_params.hex", cases, grid), params);
    $readmemh($sformatf("%s/grid%0d_bits.hex", cases, grid), bits);
    $readmemh($sformatf("%s/grid%0d_points.hex", cases, grid), points);
    $readmemh($sformatf("%s/grid%0d_beats.hex", cases, grid), beats);
    shared_exp = params[0];
    maxexp = params[1][4:0];
  endtask

  task automatic run_grid(input int grid);
    load_grid(grid);
    received = 0;
    firsts = 0;
    dones = 0;
    gaps = 0;
    lane_time = -1;
    checking = 1'b1;
    @(posedge clk);
    #0.1;
    active = 1'b1;
    grid_start = 1'b1;
    @(posedge clk);
    #0.1;
    grid_start = 1'b0;
    repeat (3) @(posedge clk);
    drive_grid(PAIRS);
    repeat (80) @(posedge clk);
    check(received == BEATS, $sformatf("grid %0d: %0d beats", grid, received));
    check(dones == 1, $sformatf("grid %0d: %0d done pulses", grid, dones));
    check(gaps == 0, $sformatf("grid %0d: %0d gaps in the stream", grid, gaps));
    $display("INFO grid %0d: S %0d maxexp %0d, %0d beats, first beat %0d cycles after lane 0's first point",
             grid, shared_exp, maxexp, received, first_time - lane_time);
    #0.1;
    active = 1'b0;
    checking = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases= folder");
    end
    drive_idle();
    for (int lane = 0; lane < 2; lane++) begin
      lane_bits_re[lane] = '0;
      lane_bits_im[lane] = '0;
    end
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;
    for (int grid = 0; grid < GRIDS; grid++) begin
      run_grid(grid);
    end

    // Reset in the middle of a grid: the stream stops and the next grid is whole
    load_grid(0);
    active = 1'b1;
    grid_start = 1'b1;
    @(posedge clk);
    #0.1 grid_start = 1'b0;
    fork
      drive_grid(100);
      begin
        repeat (700) @(posedge clk);
        #0.1 rst = 1'b1;
        stop_lanes = 1'b1;
        repeat (3) @(posedge clk);
        #0.1 rst = 1'b0;
      end
    join
    stop_lanes = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    active = 1'b0;
    begin
      int late;
      late = 0;
      repeat (80) begin
        @(posedge clk);
        if (pot_valid || done) begin
          late++;
        end
      end
      check(late == 0, $sformatf("%0d beats or done pulses after a reset", late));
    end
    run_grid(1);

    if (failures == 0) begin
      $display("PASS out_stream_tb");
    end else begin
      $fatal(1, "FAIL out_stream_tb: %0d misses", failures);
    end
    $finish;
  end

endmodule
