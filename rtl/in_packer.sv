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

  function automatic logic [ROWS-1:0] ring_rotate(logic [ROWS-1:0] rows, int step);
    return (rows << step) | (rows >> (ROWS - step));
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
  // The read side keeps its rows one-hot, so a step along the ring is a
  // rotation. Its next state is formed for an advancing cycle from registers
  // alone, and the late step only chooses whether it is taken.
  logic            clear;
  logic            step;            // the lanes advance in FX
  logic [3:0]      phase;           // advancing cycles within the slot
  logic            turn;            // lane that starts the next pair
  logic [9:0]      started_pairs;
  logic [ROWS-1:0] start_rows;      // first row of the next pair to start, one-hot
  logic            pairs_left;      // fewer than 512 pairs started
  logic            slot_open;       // a pair starts if the lanes advance
  logic            slot_end;        // a slot with a pair left ends if the lanes advance
  logic [3:0]      phase_stepped;
  logic            turn_stepped;
  logic [9:0]      started_stepped;
  logic [ROWS-1:0] start_stepped;
  logic [3:0]      phase_next;
  logic [9:0]      started_next;
  logic [9:0]      ready_next;

  assign clear = rst || grid_start;
  assign step = fx && advance;
  // the count stops at 512, its only value with bit 9 set
  assign pairs_left = !started_pairs[9];
  assign slot_open = (phase == 4'd0) && pairs_left;
  assign slot_end = (phase == 4'd15) && pairs_left;

  assign phase_stepped = phase + 4'((started_pairs != 10'd0) || slot_open);
  assign turn_stepped = turn ^ slot_open;
  assign started_stepped = started_pairs + 10'(slot_open);
  assign start_stepped = slot_open ? ring_rotate(start_rows, 8) : start_rows;

  assign phase_next = step ? phase_stepped : phase;
  assign started_next = step ? started_stepped : started_pairs;
  assign ready_next = (grid_start ? 10'd0 : ready_pairs) + 10'(pair_complete);

  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= '0;
      turn <= 1'b0;
      started_pairs <= '0;
      start_rows <= ROWS'(1);
      advance <= !grid_start;
    end else begin
      if (step) begin
        phase <= phase_stepped;
        turn <= turn_stepped;
        started_pairs <= started_stepped;
        start_rows <= start_stepped;
      end
      // hold at a slot boundary until the next pair is buffered
      advance <= !(fx && (phase_next == 4'd0) && (started_next != 10'(PAIRS)) && (ready_next <= started_next));
    end
  end

  // FEED
  logic            feed_active   [2];
  logic [4:0]      feed_point    [2];
  logic [ROWS-1:0] feed_rows     [2];   // row of the next point, one-hot
  logic [8:0]      feed_pair     [2];
  logic            lane_opens    [2];   // the lane starts a pair if the lanes advance
  logic [4:0]      point_stepped [2];
  logic [ROWS-1:0] rows_stepped  [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_feed
    assign lane_opens[lane] = slot_open && (turn == lane[0]);

    always_comb begin
      point_stepped[lane] = feed_point[lane];
      rows_stepped[lane] = feed_rows[lane];
      if (lane_opens[lane]) begin
        point_stepped[lane] = 5'd1;
        rows_stepped[lane] = start_rows;
      end else if (feed_active[lane]) begin
        point_stepped[lane] = feed_point[lane] + 5'd1;
        if (feed_point[lane][1:0] == 2'd3)
          rows_stepped[lane] = ring_rotate(feed_rows[lane], 1);
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        feed_active[lane] <= 1'b0;
        feed_point[lane] <= '0;
        in_valid[lane] <= 1'b0;
        in_first[lane] <= 1'b0;
      end else if (step) begin
        if (lane_opens[lane]) begin
          feed_active[lane] <= 1'b1;
          feed_pair[lane] <= started_pairs[8:0];
        end else if (feed_active[lane] && (feed_point[lane] == 5'd31)) begin
          feed_active[lane] <= 1'b0;
        end
        feed_point[lane] <= point_stepped[lane];
        feed_rows[lane] <= rows_stepped[lane];
        in_valid[lane] <= lane_opens[lane] || feed_active[lane];
        in_first[lane] <= lane_opens[lane];
      end
    end
  end

  // READ SELECT
  // Registered a cycle ahead, so the slot decode stays out of the read path.
  // Each select holds the row and column that its lane reads in the next
  // advancing cycle. A slot that opens then starts at start_rows as it
  // stands, because no pair starts in the last cycle of a slot. After a clear
  // lane 0 opens at the first row, and lane 1 waits for its own slot.
  logic               opens_stepped  [2];
  logic [1:0]         column_stepped [2];
  logic [ROWS-1:0]    row_select     [2];
  logic [3:0]         column_select  [2];
  logic signed [15:0] read_even      [2];
  logic signed [15:0] read_odd       [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_select
    assign opens_stepped[lane] = slot_end && (turn == lane[0]);
    assign column_stepped[lane] = opens_stepped[lane] ? 2'd0 : point_stepped[lane][1:0];

    always_ff @(posedge clk) begin
      if (clear) begin
        row_select[lane] <= ROWS'(1);
        column_select[lane] <= 4'b0001;
      end else if (step) begin
        row_select[lane] <= opens_stepped[lane] ? start_rows : rows_stepped[lane];
        column_select[lane] <= 4'(1) << column_stepped[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (step) begin
        in_re[lane] <= 18'(read_even[lane]);
        in_im[lane] <= 18'(read_odd[lane]);
        if (lane_opens[lane])
          in_info[lane] <= {7'd0, started_pairs[8:4], started_pairs[3:0]};
      end
    end
  end

  assign feed_done = step && feed_active[1] && (feed_point[1] == 5'd31)
                     && (feed_pair[1] == 9'(PAIRS - 1));

  // BUFFER
  in_buffer #(
    .ROWS (ROWS)
  ) u_buffer (
    .clk           (buffer_clk),
    .write         (beat_take),
    .write_row     (row_now),
    .write_half    (beat_now[3]),
    .write_data    (beat_data),
    .row_select    (row_select),
    .column_select (column_select),
    .read_even     (read_even),
    .read_odd      (read_odd)
  );

endmodule
