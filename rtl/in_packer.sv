// West stream into pencil pairs for FX, with the slot rule and the common hold.
module in_packer
  import conv3d_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               buffer_clk,     // gated outside FX
  input  logic               fx,             // pass is FX
  input  logic               grid_start,     // the port beat is beat 1 of a grid
  input  logic               beat_take,      // the port beat belongs to the grid
  input  logic [63:0]        beat_data,
  output logic               advance,        // 0 holds the lanes, the write counter and the tags
  output logic               in_valid [2],
  output logic               in_first [2],
  output logic signed [17:0] in_re    [2],
  output logic signed [17:0] in_im    [2],
  output logic [15:0]        in_info  [2],
  output logic               feed_done       // the last point of the grid enters lane 1
);

  // A pair's rows are freed as its lane moves on. A pair starts exactly when
  // its last beat is in, so beats of the pair two ahead reach a row no sooner
  // than the cycle of its last read, and beat 7 of that pair lands in exactly
  // that cycle. 18 rows is the least that holds the pair being filled and the
  // two being read; 17 overwrite rows still to be read.
  localparam int ROWS = 18;
  localparam int PAIRS = 512;

  function automatic logic [4:0] ring_add(logic [4:0] row, logic [4:0] step);
    logic [5:0] sum;
    sum = {1'b0, row} + {1'b0, step};
    return (sum >= 6'(ROWS)) ? 5'(sum - 6'(ROWS)) : sum[4:0];
  endfunction

  // WRITE SIDE
  logic [3:0]  fill_beat;       // beat within the pair being filled
  logic [4:0]  fill_base;       // its first row
  logic [4:0]  fill_row;        // row of the next beat
  logic [9:0]  ready_pairs;
  logic [3:0]  beat_now;
  logic [4:0]  base_now;
  logic [4:0]  row_now;
  logic        pair_complete;

  assign beat_now = grid_start ? 4'd0 : fill_beat;
  assign base_now = grid_start ? 5'd0 : fill_base;
  assign row_now = grid_start ? 5'd0 : fill_row;
  assign pair_complete = beat_take && (beat_now == 4'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_beat <= '0;
      fill_base <= '0;
      fill_row <= '0;
      ready_pairs <= '0;
    end else if (beat_take) begin
      fill_beat <= beat_now + 4'd1;
      fill_base <= pair_complete ? ring_add(base_now, 5'd8) : base_now;
      if (pair_complete)
        fill_row <= ring_add(base_now, 5'd8);
      else if (beat_now == 4'd7)
        fill_row <= base_now;
      else
        fill_row <= ring_add(row_now, 5'd1);
      ready_pairs <= (grid_start ? 10'd0 : ready_pairs) + 10'(pair_complete);
    end
  end

  // SLOTS AND HOLD
  logic [3:0]  phase;           // advancing cycles within the slot
  logic        turn;            // lane that starts the next pair
  logic [9:0]  started_pairs;
  logic [4:0]  start_base;      // first row of the next pair to start
  logic        start_pair;
  logic        phase_step;
  logic [3:0]  phase_next;
  logic [9:0]  started_next;
  logic [9:0]  ready_next;

  assign start_pair = fx && advance && (phase == 4'd0) && (started_pairs != 10'(PAIRS));
  assign phase_step = fx && advance && ((started_pairs != 10'd0) || start_pair);
  assign phase_next = phase_step ? phase + 4'd1 : phase;
  assign started_next = started_pairs + 10'(start_pair);
  assign ready_next = (grid_start ? 10'd0 : ready_pairs) + 10'(pair_complete);

  always_ff @(posedge clk) begin
    if (rst || grid_start) begin
      phase <= '0;
      turn <= 1'b0;
      started_pairs <= '0;
      start_base <= '0;
      advance <= !grid_start;
    end else begin
      phase <= phase_next;
      if (start_pair) begin
        turn <= !turn;
        start_base <= ring_add(start_base, 5'd8);
      end
      started_pairs <= started_next;
      // hold at a slot boundary until the next pair is buffered
      advance <= !(fx && (phase_next == 4'd0) && (started_next != 10'(PAIRS)) && (ready_next <= started_next));
    end
  end

  // FEED
  logic        feed_active [2];
  logic [4:0]  feed_point  [2];
  logic [4:0]  feed_row    [2];   // row of the next point
  logic [8:0]  feed_pair   [2];
  logic [4:0]  read_row    [2];
  logic [1:0]  read_col    [2];
  logic signed [15:0] read_even [2];
  logic signed [15:0] read_odd  [2];
  logic        lane_start  [2];
  logic [4:0]  point_now   [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_feed
    assign lane_start[lane] = start_pair && (turn == lane[0]);
    assign point_now[lane] = lane_start[lane] ? 5'd0 : feed_point[lane];
    assign read_row[lane] = lane_start[lane] ? start_base : feed_row[lane];
    assign read_col[lane] = point_now[lane][1:0];

    always_ff @(posedge clk) begin
      if (rst || grid_start) begin
        feed_active[lane] <= 1'b0;
        feed_point[lane] <= '0;
        in_valid[lane] <= 1'b0;
        in_first[lane] <= 1'b0;
      end else if (fx && advance) begin
        if (lane_start[lane]) begin
          feed_active[lane] <= 1'b1;
          feed_point[lane] <= 5'd1;
          feed_row[lane] <= start_base;
          feed_pair[lane] <= started_pairs[8:0];
        end else if (feed_active[lane]) begin
          feed_point[lane] <= feed_point[lane] + 5'd1;
          if (feed_point[lane][1:0] == 2'd3)
            feed_row[lane] <= ring_add(feed_row[lane], 5'd1);
          if (feed_point[lane] == 5'd31)
            feed_active[lane] <= 1'b0;
        end
        in_valid[lane] <= lane_start[lane] || feed_active[lane];
        in_first[lane] <= lane_start[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (fx && advance) begin
        in_re[lane] <= 18'(read_even[lane]);
        in_im[lane] <= 18'(read_odd[lane]);
        if (lane_start[lane])
          in_info[lane] <= {7'd0, started_pairs[8:4], started_pairs[3:0]};
      end
    end
  end

  assign feed_done = fx && advance && feed_active[1] && (feed_point[1] == 5'd31)
                     && (feed_pair[1] == 9'(PAIRS - 1));

  // BUFFER
  in_buffer #(
    .ROWS (ROWS)
  ) u_buffer (
    .clk        (buffer_clk),
    .write      (beat_take),
    .write_row  (row_now),
    .write_half (beat_now[3]),
    .write_data (beat_data),
    .read_row   (read_row),
    .read_col   (read_col),
    .read_even  (read_even),
    .read_odd   (read_odd)
  );

endmodule
