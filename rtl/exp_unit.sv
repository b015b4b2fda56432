// Pencil tags, shared exponent, tag caches and the alignment of every read point.
module exp_unit
  import conv3d_pkg::*;
#(
  parameter int READ_DELAY = 5         // read counter to lane input, cycles
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [2:0]         pass,
  input  logic               pass_start,       // first cycle of a pass
  input  logic               clear,            // grid restart
  input  logic               reads_done,       // last read of the pass (FX: last point fed)
  // read positions (stage 0)
  input  logic               position_valid [2],
  input  logic [12:0]        position       [2],
  // tags from the lanes, one per pencil
  input  logic               tag_valid      [2],
  input  logic signed [7:0]  tag            [2],
  input  logic [15:0]        tag_info       [2],
  // alignment at the lane input (lane_ outputs are 0 outside FY to IY)
  output logic [4:0]         shift          [2],
  output logic               zero           [2],
  output logic [4:0]         lane_shift     [2],
  output logic               lane_zero      [2],
  output logic signed [7:0]  shared_exp,       // S of the previous pass
  // tag macro
  output logic               tag_ce,
  output logic               tag_we,
  output logic [7:0]         tag_addr,
  output logic [31:0]        tag_wdata,
  input  logic [31:0]        tag_rdata
);

  localparam logic signed [7:0] ZERO_TAG = -8'sd128;

  // MODE
  // The pass one cycle late. Reads of a pass start in the cycle after
  // pass_start and its tags much later, so everything below sees the new pass.
  logic [2:0] mode;

  always_ff @(posedge clk) begin
    mode <= pass;
  end

  // LAYOUT
  // Pass n writes its tags into one half of the macro, laid out in the order
  // pass n + 1 reads them: groups of 16 (FY, IX) or 32 (FZ, IZ, IY) tags.
  function automatic logic write_region(logic [2:0] pass_code);
    return (pass_code == PASS_FY) || (pass_code == PASS_IZ);
  endfunction

  function automatic logic read_region(logic [2:0] reading_pass);
    return (reading_pass == PASS_FZ) || (reading_pass == PASS_IY);
  endfunction

  function automatic logic wide_groups(logic [2:0] reading_pass);
    return (reading_pass == PASS_FZ) || (reading_pass == PASS_IZ) || (reading_pass == PASS_IY);
  endfunction

  // word and slot of a tag written in pass_code for pencil info
  function automatic logic [8:0] destination(logic [2:0] pass_code, logic [15:0] info);
    logic [3:0] first;
    logic [4:0] second;
    logic [4:0] member;
    first = info[3:0];
    second = info[8:4];
    case (pass_code)
      PASS_FX: return {second, first};                              // group z, member p
      PASS_FY: return {first, second};                              // group kx, member z
      PASS_FZ: begin
        member = second + {1'b0, first[3], 1'b0, first[1:0]};       // group kx, IZ pencil position
        return {first, member};
      end
      PASS_IZ: return {first, second};                              // group kx, member ky
      default: return {second, first};                              // IY: group z, member kx
    endcase
  endfunction

  // group a lane reads at pencil q (pair index in IX)
  function automatic logic [4:0] group_of(logic [2:0] reading_pass, logic lane, logic [7:0] q);
    case (reading_pass)
      PASS_FY: return {q[7:6], lane, q[5:4]};
      PASS_IX: return q[7:3];
      default: return {1'b0, q[7], lane, q[6:5]};
    endcase
  endfunction

  function automatic logic [6:0] group_base(logic [2:0] reading_pass, logic [4:0] group);
    if (wide_groups(reading_pass))
      return {group[3:0], 3'b000};
    return {group, 2'b00};
  endfunction

  function automatic logic [4:0] member_of(logic [2:0] reading_pass, logic [7:0] q, logic [4:0] n);
    case (reading_pass)
      PASS_FY, PASS_IX: return {1'b0, n[4:1]};
      PASS_IZ: return q[4:0];
      default: return n;
    endcase
  endfunction

  function automatic logic last_of_group(logic [2:0] reading_pass, logic [7:0] q);
    case (reading_pass)
      PASS_FY: return q[3:0] == 4'hf;
      PASS_IX: return q[2:0] == 3'h7;
      default: return q[4:0] == 5'h1f;
    endcase
  endfunction

  function automatic logic [2:0] next_pass(logic [2:0] pass_code);
    return pass_code + 3'd1;
  endfunction

  // TAG INPUT
  // The lanes' tags are registered first, with their place in u_tags.
  logic              take       [2];
  logic signed [7:0] take_tag   [2];
  logic [8:0]        take_dest  [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst || clear)
        take[lane] <= 1'b0;
      else
        take[lane] <= tag_valid[lane] && (mode != PASS_IX) && (mode != PASS_IDLE);
      take_tag[lane] <= tag[lane];
      take_dest[lane] <= destination(mode, tag_info[lane]);
    end
  end

  // SHARED EXPONENT
  logic signed [7:0] shared_running;
  logic signed [7:0] shared_prev;
  logic signed [7:0] shared_next;

  always_comb begin
    shared_next = shared_running;
    for (int lane = 0; lane < 2; lane++) begin
      if (take[lane] && (take_tag[lane] != ZERO_TAG) && (take_tag[lane] > shared_next))
        shared_next = take_tag[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      shared_running <= ZERO_TAG;
      shared_prev <= ZERO_TAG;
    end else if (pass_start) begin
      shared_running <= ZERO_TAG;
      shared_prev <= shared_running;
    end else begin
      shared_running <= shared_next;
    end
  end

  assign shared_exp = shared_prev;

  // TAG QUEUE
  // Tags wait here for their read-modify-write. Both lanes can deliver one in
  // the same cycle, and the port serves about one every three cycles.
  localparam int QUEUE_DEPTH = 4;

  logic [17:0] queue [QUEUE_DEPTH];   // region, word, slot, tag
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        rmw_busy;      // a read-modify-write is between its read and its write
  logic [17:0] queue_entry [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      queue_entry[lane] = {write_region(mode), take_dest[lane], take_tag[lane]};
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count - 3'(queue_pop) + 3'(take[0]) + 3'(take[1]);
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] fill;
    if (queue_pop) begin
      for (int slot = 0; slot < QUEUE_DEPTH - 1; slot++)
        queue[slot] <= queue[slot + 1];
    end
    fill = queue_count - 3'(queue_pop);
    if (take[0]) begin
      queue[fill[1:0]] <= queue_entry[0];
      fill = fill + 3'd1;
    end
    if (take[1])
      queue[fill[1:0]] <= queue_entry[1];
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (queue_count <= 3'(QUEUE_DEPTH));
  end

  // CACHE JOBS
  // A job loads one group into a lane's cache, a word at a time. In-pass jobs
  // run during the last pencil of a group, each word once the lane has read
  // its old entries. Opening jobs load the next pass's first groups once the
  // queue holds no tag of an earlier cycle.
  logic       job_active [2];
  logic       job_open   [2];
  logic       job_wide   [2];
  logic       job_past   [2];
  logic       job_region [2];
  logic [2:0] job_kind   [2];     // pass whose reads the job feeds
  logic [6:0] job_base   [2];
  logic [2:0] job_word   [2];
  logic       job_ready  [2];
  logic       job_grant  [2];
  logic       refill_start [2];
  logic       open_wait;
  logic       open_go;
  logic       open_phase;
  logic [7:0] lane_q     [2];
  logic [4:0] lane_n     [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_q[lane] = position[lane][12:5];
      lane_n[lane] = position[lane][4:0];
    end
  end

  // eligibility of the next word of a job
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [5:0] threshold;
      logic       last_word;
      last_word = job_wide[lane] ? (job_word[lane] == 3'd7) : (job_word[lane] == 3'd3);
      case (job_kind[lane])
        PASS_FY, PASS_IX: threshold = {job_word[lane], 3'b000} + 6'd8;
        PASS_IZ: threshold = 6'd1;
        default: threshold = {1'b0, job_word[lane], 2'b00} + 6'd4;
      endcase
      if (job_open[lane])
        job_ready[lane] = job_active[lane] && open_go;
      else if (last_word)
        job_ready[lane] = job_active[lane] && job_past[lane];
      else
        job_ready[lane] = job_active[lane] && (job_past[lane] || ({1'b0, lane_n[lane]} >= threshold));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      open_wait <= 1'b0;
      open_go <= 1'b0;
      open_phase <= 1'b0;
    end else if (pass_start) begin
      open_wait <= 1'b0;
      open_go <= 1'b0;
      open_phase <= 1'b0;
    end else begin
      if (reads_done && (mode != PASS_IX)) begin
        open_wait <= 1'b1;
        open_phase <= 1'b1;
      end
      if (open_wait && (queue_count == 3'd0) && !rmw_busy) begin
        open_wait <= 1'b0;
        open_go <= 1'b1;
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_job
    logic       start_refill;
    logic [7:0] next_q;
    logic       last_word;

    assign next_q = lane_q[lane] + 8'd1;
    assign start_refill = position_valid[lane] && (lane_n[lane] == 5'd0)
                          && last_of_group(mode, lane_q[lane])
                          && (group_of(mode, lane[0], lane_q[lane]) != group_of(mode, lane[0], 8'hff))
                          && (mode != PASS_FX);
    assign last_word = job_wide[lane] ? (job_word[lane] == 3'd7) : (job_word[lane] == 3'd3);
    assign refill_start[lane] = start_refill;

    always_ff @(posedge clk) begin
      if (rst || clear || pass_start) begin
        job_active[lane] <= 1'b0;
        job_open[lane] <= 1'b0;
        job_past[lane] <= 1'b0;
        job_word[lane] <= '0;
      end else if (reads_done && (mode != PASS_IX)) begin
        job_active[lane] <= 1'b1;
        job_open[lane] <= 1'b1;
        job_past[lane] <= 1'b0;
        job_word[lane] <= '0;
        job_wide[lane] <= wide_groups(next_pass(mode));
        job_region[lane] <= write_region(mode);
        job_kind[lane] <= next_pass(mode);
        job_base[lane] <= group_base(next_pass(mode), group_of(next_pass(mode), lane[0], 8'd0));
      end else if (start_refill) begin
        job_active[lane] <= 1'b1;
        job_open[lane] <= 1'b0;
        job_past[lane] <= 1'b0;
        job_word[lane] <= '0;
        job_wide[lane] <= wide_groups(mode);
        job_region[lane] <= read_region(mode);
        job_kind[lane] <= mode;
        job_base[lane] <= group_base(mode, group_of(mode, lane[0], next_q));
      end else begin
        if (job_active[lane] && position_valid[lane] && (lane_n[lane] == 5'd31))
          job_past[lane] <= 1'b1;
        if (job_grant[lane]) begin
          job_word[lane] <= job_word[lane] + 3'd1;
          if (last_word)
            job_active[lane] <= 1'b0;
        end
      end
    end
  end

  // the opening groups are loaded before the next pass reads them
  always_ff @(posedge clk) begin
    if (!rst && pass_start && (pass != PASS_FX))
      assert (!job_active[0] && !job_active[1]);
  end

  // TAG PORT
  // Priority: the write of a read-modify-write, cache loads, then the read of
  // the next queued tag. A read-modify-write holds the queue head until its
  // write is on the port, so two never overlap.
  typedef enum logic [1:0] {
    READ_NONE = 2'd0,
    READ_RMW  = 2'd1,
    READ_LOAD = 2'd2
  } read_kind_t;

  logic       rmw_read;
  logic       rmw_write;
  logic [17:0] rmw_entry;
  read_kind_t port_kind;          // access on the port this cycle
  logic       port_lane;
  logic [2:0] port_word;
  read_kind_t data_kind;          // read data at the macro output this cycle
  logic       data_lane;
  logic [2:0] data_word;
  logic [31:0] merged;

  assign rmw_entry = queue[0];
  assign rmw_write = (data_kind == READ_RMW);

  always_comb begin
    job_grant[0] = 1'b0;
    job_grant[1] = 1'b0;
    rmw_read = 1'b0;
    if (!rmw_write) begin
      if (job_ready[0])
        job_grant[0] = 1'b1;
      else if (job_ready[1])
        job_grant[1] = 1'b1;
      else if ((queue_count != 3'd0) && !rmw_busy)
        rmw_read = 1'b1;
    end
  end

  assign queue_pop = rmw_write;

  always_comb begin
    merged = tag_rdata;
    case (rmw_entry[9:8])
      2'd0: merged[7:0] = rmw_entry[7:0];
      2'd1: merged[15:8] = rmw_entry[7:0];
      2'd2: merged[23:16] = rmw_entry[7:0];
      default: merged[31:24] = rmw_entry[7:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      rmw_busy <= 1'b0;
      tag_ce <= 1'b0;
      tag_we <= 1'b0;
      port_kind <= READ_NONE;
      data_kind <= READ_NONE;
    end else begin
      if (rmw_read)
        rmw_busy <= 1'b1;
      else if (rmw_write)
        rmw_busy <= 1'b0;
      tag_ce <= rmw_write || rmw_read || job_grant[0] || job_grant[1];
      tag_we <= rmw_write;
      if (rmw_read)
        port_kind <= READ_RMW;
      else if (job_grant[0] || job_grant[1])
        port_kind <= READ_LOAD;
      else
        port_kind <= READ_NONE;
      data_kind <= port_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_write) begin
      tag_addr <= rmw_entry[17:10];
      tag_wdata <= merged;
    end else if (job_grant[0]) begin
      tag_addr <= {job_region[0], job_base[0] + {4'd0, job_word[0]}};
    end else if (job_grant[1]) begin
      tag_addr <= {job_region[1], job_base[1] + {4'd0, job_word[1]}};
    end else if (rmw_read) begin
      tag_addr <= rmw_entry[17:10];
    end
    port_lane <= job_grant[1];
    port_word <= job_grant[1] ? job_word[1] : job_word[0];
    data_lane <= port_lane;
    data_word <= port_word;
  end

  // CACHES
  logic signed [7:0] cache    [2][32];
  logic [31:0]       bypassed [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_cache
    logic       load;
    logic       hit   [2];
    logic [4:0] entry [2];

    assign load = (data_kind == READ_LOAD) && (data_lane == lane[0]);

    // tags of the last pencils, straight into the opening groups
    always_comb begin
      for (int source = 0; source < 2; source++) begin
        if (job_wide[lane]) begin
          hit[source] = take_dest[source][8:5] == job_base[lane][6:3];
          entry[source] = take_dest[source][4:0];
        end else begin
          hit[source] = take_dest[source][8:4] == job_base[lane][6:2];
          entry[source] = {1'b0, take_dest[source][3:0]};
        end
        hit[source] = hit[source] && take[source] && open_phase && job_open[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (rst || clear || pass_start || (reads_done && (mode != PASS_IX)))
        bypassed[lane] <= '0;
      else begin
        for (int source = 0; source < 2; source++)
          if (hit[source])
            bypassed[lane][entry[source]] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (!bypassed[lane][{data_word, 2'(slot)}])
            cache[lane][{data_word, 2'(slot)}] <= tag_rdata[8*slot +: 8];
        end
      end
      for (int source = 0; source < 2; source++)
        if (hit[source])
          cache[lane][entry[source]] <= take_tag[source];
    end
  end

  // LOAD CHECK
  // A lane that has entered a new group reads only words already loaded.
  logic [3:0] job_loaded [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_load_check
    logic [4:0] member;
    logic [2:0] member_word;

    assign member = member_of(mode, lane_q[lane], lane_n[lane]);
    assign member_word = job_wide[lane] ? member[4:2] : {1'b0, member[3:2]};

    always_ff @(posedge clk) begin
      if (rst || clear || pass_start || refill_start[lane])
        job_loaded[lane] <= '0;
      else if ((data_kind == READ_LOAD) && (data_lane == lane[0]))
        job_loaded[lane] <= job_loaded[lane] + 4'd1;
    end

    always_ff @(posedge clk) begin
      if (!rst && job_active[lane] && !job_open[lane] && job_past[lane] && position_valid[lane])
        assert ({1'b0, member_word} < job_loaded[lane]);
    end
  end

  // ALIGNMENT
  localparam int DELAY_STAGES = READ_DELAY - 2;

  logic              middle;
  logic signed [7:0] source_tag  [2];

  assign middle = (mode == PASS_FY) || (mode == PASS_FZ) || (mode == PASS_IZ) || (mode == PASS_IY);

  logic [4:0]        align_shift [2][DELAY_STAGES + 1];
  logic              align_zero  [2][DELAY_STAGES + 1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_align
    logic signed [8:0] distance;

    always_ff @(posedge clk) begin
      source_tag[lane] <= cache[lane][member_of(mode, lane_q[lane], lane_n[lane])];
    end

    assign distance = 9'(shared_prev) - 9'(source_tag[lane]);

    always_ff @(posedge clk) begin
      align_zero[lane][0] <= source_tag[lane] == ZERO_TAG;
      align_shift[lane][0] <= (distance > 9'sd31) ? 5'd31 : distance[4:0];
      for (int stage = 1; stage <= DELAY_STAGES; stage++) begin
        align_zero[lane][stage] <= align_zero[lane][stage - 1];
        align_shift[lane][stage] <= align_shift[lane][stage - 1];
      end
    end

    assign shift[lane] = align_shift[lane][DELAY_STAGES];
    assign zero[lane] = align_zero[lane][DELAY_STAGES];

    // A copy for the lane's own shifter, which starts at its input pins, so
    // the pass select sits before this register and not after it.
    always_ff @(posedge clk) begin
      lane_shift[lane] <= middle ? align_shift[lane][DELAY_STAGES - 1] : 5'd0;
      lane_zero[lane] <= middle && align_zero[lane][DELAY_STAGES - 1];
    end
  end

endmodule
