// Grid framing, error counts, pass sequence and turnaround measurement.
module pass_ctrl
  import conv3d_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  // west port registers
  input  logic        beat_valid,
  input  logic        beat_first,
  // from the registers
  input  logic        core_enable,
  input  logic [4:0]  infl_scale,
  input  logic        errors_clear,
  // events
  input  logic        write_last,      // last write of the pass (stage 0)
  input  logic        read_first,      // first read of the pass (stage 0)
  input  logic        out_done,        // last beat of the grid sent
  // control
  output logic [2:0]  pass,
  output logic        pass_start,      // first cycle of a pass
  output logic        grid_start,      // the port beat is beat 1 of a grid
  output logic        grid_clear,      // discard everything in flight
  output logic        beat_take,       // the port beat belongs to the running grid
  output logic        lane_clear,
  output logic [4:0]  maxexp,
  // status
  output logic        busy,
  output logic [31:0] errors,
  output logic [7:0]  turnaround
);

  // FRAMING
  logic        grid_first;
  logic        receiving;        // FX, before beat 8,192
  logic [13:0] beats;            // beats taken of the running grid
  logic        past_end;         // beat 8,192 taken and no chg_first since
  logic        abort;
  logic        drop;
  logic        stray;
  logic        past;
  logic        grid_beat;

  assign grid_first = beat_valid && beat_first;
  assign receiving = (pass == PASS_FX) && (beats != 14'(GRID_BEATS));
  assign abort = grid_first && receiving;
  assign grid_start = grid_first && ((pass == PASS_IDLE) || receiving) && core_enable;
  assign drop = grid_first && !grid_start;
  assign grid_beat = beat_valid && !beat_first && receiving;
  assign beat_take = grid_start || grid_beat;
  assign past = beat_valid && !beat_first && !grid_beat && past_end;
  assign stray = beat_valid && !beat_first && !grid_beat && !past_end;
  assign grid_clear = grid_first && ((pass == PASS_IDLE) || receiving);

  always_ff @(posedge clk) begin
    if (rst) begin
      beats <= '0;
      past_end <= 1'b0;
    end else begin
      if (grid_start)
        beats <= 14'd1;
      else if (grid_beat)
        beats <= beats + 14'd1;
      if (grid_first)
        past_end <= 1'b0;
      else if (grid_beat && (beats == 14'(GRID_BEATS - 1)))
        past_end <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_start)
      maxexp <= infl_scale;
  end

  // ERROR COUNTS
  logic [7:0] dropped;
  logic [7:0] aborted;
  logic [7:0] strays;
  logic [7:0] pasts;

  function automatic logic [7:0] count_up(logic [7:0] count, logic event_seen);
    return (event_seen && (count != 8'hff)) ? count + 8'd1 : count;
  endfunction

  always_ff @(posedge clk) begin
    if (rst || errors_clear) begin
      dropped <= '0;
      aborted <= '0;
      strays <= '0;
      pasts <= '0;
    end else begin
      dropped <= count_up(dropped, drop);
      aborted <= count_up(aborted, abort);
      strays <= count_up(strays, stray);
      pasts <= count_up(pasts, past);
    end
  end

  assign errors = {pasts, strays, aborted, dropped};

  // PASS SEQUENCE
  // The next pass starts right after the last write of the previous one.
  logic pass_next;

  assign pass_next = write_last && (pass != PASS_IX) && (pass != PASS_IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass <= PASS_IDLE;
      pass_start <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      if (grid_start) begin
        pass <= PASS_FX;
        pass_start <= 1'b1;
      end else if (abort) begin
        pass <= PASS_IDLE;
      end else if (pass_next) begin
        pass <= pass + 3'd1;
        pass_start <= 1'b1;
      end else if ((pass == PASS_IX) && out_done) begin
        pass <= PASS_IDLE;
      end
    end
  end

  assign busy = pass != PASS_IDLE;
  assign lane_clear = grid_clear || pass_start;

  // TURNAROUND
  logic       measuring;
  logic [7:0] turn_count;
  logic [7:0] grid_turn;

  always_ff @(posedge clk) begin
    if (rst || grid_clear) begin
      measuring <= 1'b0;
      turn_count <= '0;
      grid_turn <= '0;
    end else begin
      if (pass_next) begin
        measuring <= 1'b1;
        turn_count <= 8'd1;
      end else if (measuring && read_first) begin
        measuring <= 1'b0;
        if (turn_count > grid_turn)
          grid_turn <= turn_count;
      end else if (measuring && (turn_count != 8'hff)) begin
        turn_count <= turn_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      turnaround <= '0;
    else if ((pass == PASS_IX) && out_done)
      turnaround <= (measuring && (turn_count > grid_turn)) ? turn_count : grid_turn;
  end

endmodule
