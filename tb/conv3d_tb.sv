`timescale 1ns/1ps

module conv3d_tb;

  // CONSTANTS

  localparam int BEATS = 8192;
  localparam int WORDS = 2048;
  localparam int CASES = 9;
  localparam int GRIDS = 64;

  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS       = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h008;
  localparam logic [11:0] ERRORS_ADDRESS     = 12'h00C;
  localparam logic [11:0] SCALE_ADDRESS      = 12'h010;
  localparam logic [11:0] TURNAROUND_ADDRESS = 12'h014;
  localparam logic [11:0] INDEX_ADDRESS      = 12'h020;
  localparam logic [11:0] COEF_LO_ADDRESS    = 12'h024;
  localparam logic [11:0] COEF_HI_ADDRESS    = 12'h028;
  localparam logic [31:0] ID_VALUE           = 32'hC03D0001;

  localparam int RESET_ASSERT  = 1;
  localparam int RESET_RELEASE = 2;

  localparam int GAP_NONE   = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_FIRST  = 2;   // idle cycles with chg_first high, between every 512 beats

  localparam logic [64:0] MISSING = {1'b1, 64'h0};

  // PORTS

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n_stream = 1'b0;   // released in step with the west stream
  logic        rst_n_direct = 1'b1;   // asserted at any time
  wire         rst_n = rst_n_stream & rst_n_direct;
  logic        presetn = 1'b0;
  logic [63:0] chg_data = '0;
  logic        chg_valid = 1'b0;
  logic        chg_first = 1'b0;
  logic [63:0] pot_data;
  logic [4:0]  pot_exp;
  logic        pot_valid;
  logic        pot_first;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  conv3d dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .chg_data    (chg_data),
    .chg_valid   (chg_valid),
    .chg_first   (chg_first),
    .pot_data    (pot_data),
    .pot_exp     (pot_exp),
    .pot_valid   (pot_valid),
    .pot_first   (pot_first),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS

  // The start offsets keep every clk edge off every pclk edge (edges at 250 ps + k 588 ps and 3301 ps + k 5000 ps).
  real clk_period = 1.176;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    #0.250;
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    #3.301;
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  longint cycle = 0;             // rising clk edges so far
  longint pclk_cycle = 0;
  int     core_low_edges = 0;    // rising clk edges seen with rst_n low, in a row
  int     apb_low_edges = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
  end

  always @(posedge pclk) begin
    pclk_cycle = pclk_cycle + 1;
    apb_low_edges = presetn ? 0 : apb_low_edges + 1;
  end

  // RESULTS

  int    error_count = 0;
  string test_name = "workload";
  bit    x_checks = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= 200) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string choose(input bit condition, input string when_true, input string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // CASE DATA

  string       case_names [CASES];
  int          case_count = 0;
  logic [63:0] charge [CASES][BEATS];
  logic [63:0] potential [CASES][BEATS];
  logic [4:0]  exponent [CASES][BEATS];
  logic [37:0] coefficient [CASES][WORDS];
  logic [4:0]  scale [CASES];
  logic [64:0] file_words [2 * BEATS];

  task automatic load_case(input string name, output int slot);
    string folder;
    int    missing;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < case_count; i++) begin
      if (case_names[i] == name) begin
        slot = i;
        return;
      end
    end
    slot = case_count;
    case_count++;
    case_names[slot] = name;

    missing = 0;
    foreach (file_words[i]) file_words[i] = MISSING;
    $readmemh({folder, "charge.hex"}, file_words, 0, BEATS - 1);
    for (int b = 0; b < BEATS; b++) begin
      if (file_words[b][64]) missing++;
      charge[slot][b] = file_words[b][63:0];
    end
    if (missing != 0) fail($sformatf("%scharge.hex is missing or has %0d lines too few", folder, missing));

    missing = 0;
    foreach (file_words[i]) file_words[i] = MISSING;
    $readmemh({folder, "potential.hex"}, file_words, 0, 2 * BEATS - 1);
    for (int b = 0; b < BEATS; b++) begin
      if (file_words[2 * b][64] || file_words[2 * b + 1][64]) missing++;
      if (file_words[2 * b][63:5] != 0) fail($sformatf("%spotential.hex line %0d has an exponent above 31", folder, b + 1));
      exponent[slot][b] = file_words[2 * b][4:0];
      potential[slot][b] = file_words[2 * b + 1][63:0];
    end
    if (missing != 0) fail($sformatf("%spotential.hex is missing or has %0d lines too few", folder, missing));

    missing = 0;
    foreach (file_words[i]) file_words[i] = MISSING;
    $readmemh({folder, "coef.hex"}, file_words, 0, WORDS - 1);
    for (int w = 0; w < WORDS; w++) begin
      if (file_words[w][64]) missing++;
      coefficient[slot][w] = file_words[w][37:0];
    end
    if (missing != 0) fail($sformatf("%scoef.hex is missing or has %0d lines too few", folder, missing));

    file_words[0] = MISSING;
    $readmemh({folder, "scale.hex"}, file_words, 0, 0);
    if (file_words[0][64]) fail($sformatf("%sscale.hex is missing", folder));
    scale[slot] = file_words[0][4:0];
    note($sformatf("case %s loaded, INFL_SCALE %0d", name, scale[slot]));
  endtask

  // GRID RECORDS

  logic [37:0] table_word [WORDS];   // what the core's table holds, as far as the bench knows
  bit          table_known [WORDS];
  logic [10:0] index_model = '0;

  int     grid_count = 0;
  int     grid_slot [GRIDS];
  bit     grid_gap_free [GRIDS];
  longint grid_first_in [GRIDS];
  longint grid_last_in [GRIDS];
  longint grid_last_out [GRIDS];
  bit     grid_done [GRIDS];
  int     grid_mismatches [GRIDS];
  bit     grid_negated [GRIDS];     // charges negated, output checked against the negated potential
  int     expected_grids [$];
  int     output_beat = 0;
  longint first_to_last = -1;    // first beat in to last beat out, gap-free grids
  longint last_to_last = -1;     // last beat in to last beat out, every grid
  int     grids_lost = 0;

  function automatic int new_grid(input int slot, input bit gap_free);
    int id;
    id = grid_count;
    grid_count++;
    grid_slot[id] = slot;
    grid_gap_free[id] = gap_free;
    grid_first_in[id] = -1;
    grid_last_in[id] = -1;
    grid_last_out[id] = -1;
    grid_done[id] = 1'b0;
    grid_mismatches[id] = 0;
    grid_negated[id] = 1'b0;
    return id;
  endfunction

  // The expected output holds only for the case's own table, so the bench's record of the table must match it.
  function automatic void expect_grid(input int id);
    int differ;
    differ = 0;
    for (int w = 0; w < WORDS; w++) begin
      if (!table_known[w] || table_word[w] !== coefficient[grid_slot[id]][w]) differ++;
    end
    if (differ != 0) fail($sformatf("bench: grid %0d expected with %0d table words not those of %s", id, differ,
                                    case_names[grid_slot[id]]));
    expected_grids.push_back(id);
  endfunction

  task automatic wait_grid(input int id, input int limit_cycles);
    longint start;
    start = cycle;
    while (!grid_done[id]) begin
      #(100.0 * clk_period);
      if (cycle - start > longint'(limit_cycles)) begin
        fail($sformatf("grid %0d (%s) gave %0d of its 8192 output beats within %0d cycles",
                       id, case_names[grid_slot[id]], expected_grids.size() > 0 && expected_grids[0] == id ? output_beat : 0,
                       limit_cycles));
        return;
      end
    end
  endtask

  // Waits until the grid at the head of the checker has given count beats.
  task automatic wait_output(input int id, input int count);
    longint start;
    start = cycle;
    while (!grid_done[id] && !(expected_grids.size() != 0 && expected_grids[0] == id && output_beat >= count)) begin
      #(10.0 * clk_period);
      if (cycle - start > 60000) begin
        fail($sformatf("grid %0d (%s) did not reach output beat %0d", id, case_names[grid_slot[id]], count));
        return;
      end
    end
  endtask

  // WEST STREAM DRIVER

  typedef struct packed {
    logic        valid;
    logic        first;
    logic [63:0] data;
    logic [5:0]  grid;
    logic        mark_first;
    logic        mark_last;
    logic [1:0]  reset;
  } beat_t;

  beat_t stream [$];   // idle entries carry random data and a random chg_first

  function automatic logic [63:0] junk();
    return {$urandom, $urandom};
  endfunction

  always @(negedge clk) begin
    beat_t beat;
    if (stream.size() != 0) begin
      beat = stream.pop_front();
      if (beat.reset == 2'(RESET_ASSERT)) rst_n_stream = 1'b0;
      if (beat.reset == 2'(RESET_RELEASE)) rst_n_stream = 1'b1;
      chg_valid = beat.valid;
      chg_first = beat.first;
      chg_data = beat.data;
      if (beat.mark_first) grid_first_in[beat.grid] = cycle + 1;
      if (beat.mark_last) grid_last_in[beat.grid] = cycle + 1;
    end else begin
      chg_valid = 1'b0;
      chg_first = 1'($urandom_range(0, 1));
      chg_data = junk();
    end
  end

  function automatic void push_beat(input bit valid, input bit first, input logic [63:0] data);
    beat_t beat;
    beat = '0;
    beat.valid = valid;
    beat.first = first;
    beat.data = data;
    stream.push_back(beat);
  endfunction

  function automatic void push_idle(input int count);
    for (int i = 0; i < count; i++) push_beat(1'b0, 1'($urandom_range(0, 1)), junk());
  endfunction

  function automatic void push_reset(input int action);
    beat_t beat;
    beat = '0;
    beat.first = 1'($urandom_range(0, 1));
    beat.data = junk();
    beat.reset = 2'(action);
    stream.push_back(beat);
  endfunction

  function automatic int gap_before(input int mode, input int b);
    int r;
    if (mode == GAP_FIRST) return (b % 512 == 0 && b != 0) ? 3 : 0;
    if (mode != GAP_RANDOM) return 0;
    if (b == 9) return 17;
    if (b == 15) return 1;
    if (b == 16 * 100 + 12) return 120;
    if (b == 16 * 200 + 8) return 16;
    if (b == 16 * 300) return 31;
    if (b == BEATS - 1) return 33;
    r = $urandom_range(0, 999);
    if (b % 16 >= 8) begin
      if (r < 60) return $urandom_range(1, 3);
      if (r < 75) return $urandom_range(4, 40);
    end else begin
      if (r < 30) return $urandom_range(1, 3);
      if (r < 35) return $urandom_range(4, 40);
    end
    return 0;
  endfunction

  // Beats start..start+count-1 of a case; the grid record gets the cycles of beat 0 and beat 8191.
  function automatic void push_grid(input int slot, input int id, input int mode, input int count = BEATS,
                                    input int start = 0, input bit negate = 1'b0);
    beat_t beat;
    for (int b = start; b < start + count; b++) begin
      int gap;
      gap = gap_before(mode, b);
      for (int i = 0; i < gap; i++) begin
        push_beat(1'b0, mode == GAP_FIRST ? 1'b1 : 1'($urandom_range(0, 1)), junk());
      end
      beat = '0;
      beat.valid = 1'b1;
      beat.first = (b == 0);
      beat.data = charge[slot][b];
      if (negate) begin
        for (int x = 0; x < 4; x++) beat.data[16 * x +: 16] = -charge[slot][b][16 * x +: 16];
      end
      if (id >= 0) begin
        beat.grid = 6'(id);
        beat.mark_first = (b == 0);
        beat.mark_last = (b == BEATS - 1);
      end
      stream.push_back(beat);
    end
  endfunction

  task automatic stream_drain();
    while (stream.size() != 0) @(negedge clk);
  endtask

  // OUTPUT CHECKER

  logic [4:0] pencil_exp;

  // Nothing is judged before the power-up reset has acted.
  always @(negedge clk) begin
    if (!x_checks) begin
    end else if ($isunknown({pot_valid, pot_first})) begin
      fail("pot_valid or pot_first is unknown after reset");
    end else if (core_low_edges >= 3) begin
      if (pot_valid !== 1'b0 || pot_first !== 1'b0) fail("pot_valid or pot_first high three edges into rst_n");
      if (expected_grids.size() != 0) begin
        grids_lost += expected_grids.size();
        note($sformatf("rst_n: %0d expected grid(s) lost, output stopped at beat %0d", expected_grids.size(), output_beat));
        expected_grids.delete();
      end
      output_beat = 0;
    end else if (pot_valid === 1'b1) begin
      check_beat();
    end else if (pot_first !== 1'b0) begin
      fail("pot_first without pot_valid");
    end
  end

  function automatic void check_beat();
    int id;
    int slot;
    int b;
    if (expected_grids.size() == 0) begin
      fail($sformatf("output beat with no grid expected (pot_first %b, pot_exp %h, pot_data %h)", pot_first, pot_exp,
                     pot_data));
      return;
    end
    id = expected_grids[0];
    slot = grid_slot[id];
    b = output_beat;
    if (pot_first !== (b == 0)) begin
      fail($sformatf("grid %0d (%s) beat %0d: pot_first is %b", id, case_names[slot], b, pot_first));
    end
    if (b % 8 != 0 && pot_exp !== pencil_exp) begin
      fail($sformatf("grid %0d (%s) beat %0d: pot_exp changed inside a pencil, %h after %h", id, case_names[slot], b,
                     pot_exp, pencil_exp));
    end
    pencil_exp = pot_exp;
    if (grid_negated[id]) begin
      if (!negation_close(slot, b)) begin
        grid_mismatches[id]++;
        if (grid_mismatches[id] <= 10) begin
          fail($sformatf("grid %0d (%s negated) beat %0d (pencil y %0d z %0d): exp %h data %h is not the negation of exp %h data %h",
                         id, case_names[slot], b, (b / 8) % 32, b / 256, pot_exp, pot_data, exponent[slot][b],
                         potential[slot][b]));
        end
      end
    end else if (pot_exp !== exponent[slot][b] || pot_data !== potential[slot][b]) begin
      grid_mismatches[id]++;
      if (grid_mismatches[id] <= 10) begin
        fail($sformatf("grid %0d (%s) beat %0d (pencil y %0d z %0d, x %0d..%0d): expected exp %h data %h, got exp %h data %h",
                       id, case_names[slot], b, (b / 8) % 32, b / 256, 4 * (b % 8), 4 * (b % 8) + 3,
                       exponent[slot][b], potential[slot][b], pot_exp, pot_data));
      end
    end
    output_beat++;
    if (output_beat == BEATS) begin
      output_beat = 0;
      void'(expected_grids.pop_front());
      finish_grid(id);
    end
  endfunction

  // Both outputs lie within 2^-7 of the clipped reference's peak (2^30 at pot_exp 31), so their sum within 2^-6 of it.
  function automatic bit negation_close(input int slot, input int b);
    longint own;
    longint negated;
    if ($isunknown({pot_exp, pot_data})) return 1'b0;
    for (int x = 0; x < 4; x++) begin
      own = longint'($signed(potential[slot][b][16 * x +: 16])) <<< exponent[slot][b];
      negated = longint'($signed(pot_data[16 * x +: 16])) <<< pot_exp;
      if (own + negated > (longint'(1) <<< 40) || own + negated < -(longint'(1) <<< 40)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void finish_grid(input int id);
    longint tail;
    longint whole;
    string  kind;
    grid_last_out[id] = cycle;
    grid_done[id] = 1'b1;
    tail = cycle - grid_last_in[id];
    whole = cycle - grid_first_in[id];
    kind = choose(grid_gap_free[id], "gap-free", "with gaps");
    note($sformatf("grid %0d (%s, %s) out: %0d mismatching beats, first in to last out %0d cycles, last in to last out %0d",
                   id, case_names[grid_slot[id]], kind, grid_mismatches[id], whole, tail));
    if (grid_mismatches[id] > 10) fail($sformatf("grid %0d: %0d mismatching beats in all", id, grid_mismatches[id]));
    if (grid_last_in[id] < 0 || grid_first_in[id] < 0) fail($sformatf("grid %0d finished before all its beats went in", id));
    if (last_to_last < 0) begin
      last_to_last = tail;
    end else if (tail != last_to_last) begin
      fail($sformatf("grid %0d: last beat in to last beat out is %0d cycles, earlier grids took %0d", id, tail,
                     last_to_last));
    end
    if (grid_gap_free[id]) begin
      if (first_to_last < 0) begin
        first_to_last = whole;
      end else if (whole != first_to_last) begin
        fail($sformatf("grid %0d: first beat in to last beat out is %0d cycles, earlier gap-free grids took %0d", id,
                       whole, first_to_last));
      end
    end
  endfunction

  // APB MASTER

  realtime apb_step_time = -1.0;   // a negedge of pclk at which the next access may start at once
  int      apb_last_cycles = 0;
  bit      apb_aborted = 1'b0;

  task automatic apb_now();
    apb_step_time = $realtime;
  endtask

  // One process drives the bus, so that each access in the tests expands to a single wait.
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  bit          response_error;
  int          requests = 0;
  int          responses = 0;

  initial begin
    forever begin
      int cycles;
      wait (requests != responses);
      if ($realtime != apb_step_time) @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_data : 32'(junk());
      @(negedge pclk);
      apb_penable = 1'b1;
      cycles = 3;
      apb_aborted = 1'b0;
      forever begin
        @(negedge pclk);
        if (!presetn) begin
          apb_aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) break;
        cycles++;
        if (cycles > 4000) begin
          fail($sformatf("APB %s at %h: no apb_pready after 4000 cycles", choose(request_write, "write", "read"),
                         request_address));
          apb_aborted = 1'b1;
          break;
        end
      end
      response_data = apb_prdata;
      response_error = apb_pslverr;
      if (!request_write && !apb_aborted && $isunknown(response_data)) begin
        fail($sformatf("APB read at %h returned unknown bits %h", request_address, response_data));
      end
      if (!apb_aborted) @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_last_cycles = cycles;
      apb_step_time = $realtime;
      responses++;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    request_write = write;
    request_address = address;
    request_data = wdata;
    requests++;
    wait (responses == requests);
    rdata = response_data;
    error = response_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("APB write %h to %h ended with PSLVERR", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("APB read at %h ended with PSLVERR", address));
    if (apb_last_cycles != 3 && address[11:2] != COEF_LO_ADDRESS[11:2]) begin
      fail($sformatf("APB read at %h took %0d cycles, expected 3", address, apb_last_cycles));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s: read %h at %h, expected %h", what, data, address, expected));
  endtask

  // An access that must end with PSLVERR (or must not), and at once where the interface says so.
  task automatic apb_expect(input bit write, input logic [11:0] address, input logic [31:0] data, input bit error_expected,
                            input bit at_once, input string what);
    logic [31:0] rdata;
    bit          error;
    apb_access(write, address, data, rdata, error);
    if (error !== error_expected) begin
      fail($sformatf("%s: %s at %h ended %s, expected %s", what, choose(write, "write", "read"), address,
                     choose(error, "with PSLVERR", "without PSLVERR"), choose(error_expected, "PSLVERR", "no error")));
    end
    if (at_once && apb_last_cycles != 3) fail($sformatf("%s: took %0d cycles, expected 3", what, apb_last_cycles));
  endtask

  task automatic apb_idle(input int count);
    repeat (count) @(negedge pclk);
    apb_now();
  endtask

  // APB PORT RULES

  logic pready_seen = 1'b0;
  logic pslverr_seen = 1'b0;

  always @(negedge pclk) begin
    pready_seen = apb_pready;
    pslverr_seen = apb_pslverr;
    if (x_checks && presetn && $isunknown({apb_pready, apb_pslverr})) fail("apb_pready or apb_pslverr is unknown");
    if (x_checks && apb_low_edges >= 3 && apb_pready !== 1'b0) fail("apb_pready high three edges into presetn");
  end

  always @(posedge pclk) begin
    if (x_checks && presetn && apb_low_edges == 0) begin
      if (pready_seen === 1'b1 && !(apb_psel && apb_penable)) fail("apb_pready high outside an access phase");
      if (pslverr_seen === 1'b1 && pready_seen !== 1'b1) fail("apb_pslverr high without apb_pready");
    end
  end

  // REGISTERS

  logic [31:0] last_status;

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS_ADDRESS, status);
    if (status[31:7] != 0) fail($sformatf("STATUS reserved bits set: %h", status));
    if (status[3:1] > 6) fail($sformatf("STATUS.pass is %0d", status[3:1]));
    if (status[0] != (status[3:1] != 0)) fail($sformatf("STATUS.busy %b with pass %0d", status[0], status[3:1]));
    last_status = status;
  endtask

  int last_pass = 0;

  // Reads STATUS.pass and checks that the passes follow FX to IX.
  task automatic poll_pass(output int pass);
    logic [31:0] status;
    read_status(status);
    pass = int'(status[3:1]);
    if (pass != last_pass) begin
      if (!(pass == last_pass + 1 || (pass == 0 && last_pass == 6) || (pass == 1 && last_pass == 0))) begin
        fail($sformatf("STATUS.pass went from %0d to %0d", last_pass, pass));
      end
      last_pass = pass;
    end
  endtask

  task automatic wait_pass(input int target, input int limit_cycles);
    longint start;
    int     pass;
    start = pclk_cycle;
    forever begin
      poll_pass(pass);
      if (pass == target) return;
      if (pclk_cycle - start > longint'(limit_cycles)) begin
        fail($sformatf("STATUS.pass did not reach %0d within %0d pclk cycles (at %0d)", target, limit_cycles, pass));
        return;
      end
    end
  endtask

  task automatic wait_idle();
    longint start;
    start = pclk_cycle;
    last_pass = 0;
    forever begin
      read_status(last_status);
      if (!last_status[0]) break;
      if (pclk_cycle - start > 20000) begin
        fail($sformatf("STATUS.busy still 1 after 20000 pclk cycles (pass %0d)", last_status[3:1]));
        break;
      end
      apb_idle(20);
    end
  endtask

  task automatic settle();
    apb_idle(12);
  endtask

  task automatic check_errors(input int dropped, input int aborted, input int stray, input int past, input string what);
    logic [31:0] data;
    settle();
    apb_read(ERRORS_ADDRESS, data);
    if (data !== {8'(past), 8'(stray), 8'(aborted), 8'(dropped)}) begin
      fail($sformatf("%s: ERRORS reads dropped %0d aborted %0d stray %0d past %0d, expected %0d %0d %0d %0d", what,
                     data[7:0], data[15:8], data[23:16], data[31:24], dropped, aborted, stray, past));
    end
  endtask

  task automatic clear_errors();
    apb_write(ERRORS_ADDRESS, 32'h0);
    check_errors(0, 0, 0, 0, "ERRORS after a clear");
  endtask

  task automatic check_turnaround(input string what, output int value);
    logic [31:0] data;
    settle();
    apb_read(TURNAROUND_ADDRESS, data);
    value = int'(data[7:0]);
    if (data[31:8] != 0) fail($sformatf("%s: TURNAROUND reserved bits set, %h", what, data));
    if (data[7:0] == 0 || data[7:0] > 8) fail($sformatf("%s: TURNAROUND is %0d, expected 1 to 8", what, data[7:0]));
  endtask

  // COEFFICIENT TABLE

  task automatic write_word(input int index, input logic [37:0] word);
    if (index_model != 11'(index)) apb_write(INDEX_ADDRESS, 32'(index));
    apb_write(COEF_LO_ADDRESS, {13'h0, word[18:0]});
    apb_write(COEF_HI_ADDRESS, {13'h0, word[37:19]});
    table_word[index] = word;
    table_known[index] = 1'b1;
    index_model = 11'(index + 1);
  endtask

  task automatic program_table(input int slot);
    int     written;
    longint start;
    written = 0;
    start = pclk_cycle;
    apb_write(INDEX_ADDRESS, 32'h0);
    index_model = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (!table_known[w] || table_word[w] !== coefficient[slot][w]) begin
        write_word(w, coefficient[slot][w]);
        written++;
      end
    end
    note($sformatf("table of %s: %0d words written in %0d pclk cycles", case_names[slot], written,
                   pclk_cycle - start));
  endtask

  task automatic check_word(input int index, input logic [37:0] expected, input string what);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] next;
    apb_write(INDEX_ADDRESS, 32'(index));
    apb_read(COEF_LO_ADDRESS, low);
    apb_read(COEF_HI_ADDRESS, high);
    apb_read(INDEX_ADDRESS, next);
    index_model = 11'(index + 1);
    if (low !== {13'h0, expected[18:0]} || high !== {13'h0, expected[37:19]}) begin
      fail($sformatf("%s: word %0d reads back %h %h, expected %h %h", what, index, high[18:0], low[18:0],
                     expected[37:19], expected[18:0]));
    end
    if (next !== 32'((index + 1) % WORDS)) fail($sformatf("%s: COEF_INDEX %0d after reading word %0d", what, next, index));
  endtask

  // The safe sequence of the interface notes: disable, wait until idle, load, scale, enable.
  task automatic reload_table(input int slot);
    apb_write(CTRL_ADDRESS, 32'h0);
    wait_idle();
    program_table(slot);
    apb_write(SCALE_ADDRESS, 32'(scale[slot]));
    apb_write(CTRL_ADDRESS, 32'h1);
  endtask

  // RESETS

  task automatic power_up();
    rst_n_direct = 1'b1;
    presetn = 1'b0;
    push_idle(24);
    repeat (20) @(negedge pclk);
    x_checks = 1'b1;
    presetn = 1'b1;
    push_reset(RESET_RELEASE);
    stream_drain();
    apb_idle(6);
    for (int w = 0; w < WORDS; w++) table_known[w] = 1'b0;
  endtask

  // rst_n low at a time between clk edges, released later in step with the stream.
  task automatic core_reset_assert();
    @(posedge clk);
    #0.3;
    rst_n_direct = 1'b0;
  endtask

  // Releases rst_n at the next free negedge of clk; the caller pushes what follows right after.
  task automatic core_reset_release_prepare();
    push_reset(RESET_ASSERT);
    stream_drain();
    rst_n_direct = 1'b1;
  endtask

  task automatic apb_reset_assert();
    @(posedge pclk);
    #2.3;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_reset_release();
    @(negedge pclk);
    presetn = 1'b1;
    apb_now();
  endtask

  // TESTS

  int workload_slot;
  int random1_slot;
  int random2_slot;

  task automatic test_workload();
    int          id;
    int          turnaround;
    logic [31:0] status;
    load_case("workload", workload_slot);
    power_up();
    apb_check(ID_ADDRESS, ID_VALUE, "ID");
    reload_table(workload_slot);
    id = new_grid(workload_slot, 1'b1);
    expect_grid(id);
    push_grid(workload_slot, id, GAP_NONE);
    while (grid_first_in[id] < 0) @(negedge clk);
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    wait_pass(1, 100);
    wait_grid(id, 120000);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    wait_idle();
    check_turnaround("workload", turnaround);
    if (grid_done[id]) $display("FIGURE conv_cycles %0d", grid_last_out[id] - grid_first_in[id]);
    $display("FIGURE turnaround_cycles %0d", turnaround);
    check_errors(0, 0, 0, 0, "workload");
    read_status(status);
    if (status[6:4] != 0) fail($sformatf("workload: STATUS %h after the grid", status));
  endtask

  // Two cases back to back, each with its own table, reloaded between the grids with the engine disabled.
  task automatic test_random();
    int id;
    int turnaround;
    load_case("random1", random1_slot);
    load_case("random2", random2_slot);
    power_up();
    reload_table(random1_slot);
    id = new_grid(random1_slot, 1'b1);
    expect_grid(id);
    push_grid(random1_slot, id, GAP_NONE);
    wait_pass(6, 120000);
    reload_table(random2_slot);
    wait_grid(id, 120000);
    check_turnaround("random1", turnaround);
    id = new_grid(random2_slot, 1'b1);
    expect_grid(id);
    push_grid(random2_slot, id, GAP_NONE);
    wait_grid(id, 120000);
    wait_idle();
    check_turnaround("random2", turnaround);
    check_errors(0, 0, 0, 0, "random");
  endtask

  task automatic test_gaps();
    int id;
    int turnaround;
    load_case("random2", random2_slot);
    power_up();
    reload_table(random2_slot);
    id = new_grid(random2_slot, 1'b1);
    expect_grid(id);
    push_grid(random2_slot, id, GAP_NONE);
    wait_grid(id, 120000);
    wait_idle();
    check_turnaround("gap-free grid", turnaround);
    id = new_grid(random2_slot, 1'b0);
    expect_grid(id);
    push_grid(random2_slot, id, GAP_RANDOM);
    note($sformatf("gapped grid: %0d stream cycles for 8192 beats", stream.size()));
    wait_grid(id, 140000);
    wait_idle();
    check_turnaround("gapped grid", turnaround);
    check_errors(0, 0, 0, 0, "gaps");
  endtask

  task automatic test_framing();
    int          slot;
    int          id;
    int          turnaround;
    int          dropped;
    int          aborted;
    int          burst;
    logic [31:0] status;
    logic [31:0] data;
    load_case("random1", slot);
    power_up();
    program_table(slot);
    apb_write(SCALE_ADDRESS, 32'(scale[slot]));
    clear_errors();

    // idle and disabled
    push_beat(1'b1, 1'b1, junk());
    push_idle(5);
    for (int i = 0; i < 5; i++) push_beat(1'b1, 1'b0, junk());
    stream_drain();
    check_errors(1, 0, 5, 0, "chg_first while disabled, five stray beats");
    read_status(status);
    if (status[0]) fail("framing: busy after a chg_first while disabled");

    // short grid, then an abort while disabled
    apb_write(CTRL_ADDRESS, 32'h1);
    settle();
    push_grid(slot, -1, GAP_NONE, 3000);
    push_idle(300);
    stream_drain();
    read_status(status);
    if (status[3:0] != 4'b0011) fail($sformatf("framing: STATUS %h while a short grid waits in FX", status));
    apb_write(CTRL_ADDRESS, 32'h0);
    settle();
    push_beat(1'b1, 1'b1, junk());
    stream_drain();
    check_errors(1 + 1, 1, 5, 0, "chg_first during FX while disabled");
    read_status(status);
    if (status[0]) fail("framing: busy after a grid was aborted while disabled");

    // chg_first in mid-grid, at the place of beat 8192, and an overlong grid
    apb_write(CTRL_ADDRESS, 32'h1);
    settle();
    id = new_grid(slot, 1'b1);
    expect_grid(id);
    push_grid(slot, -1, GAP_NONE, 5000);
    push_grid(slot, -1, GAP_NONE, 8191);
    push_grid(slot, id, GAP_NONE);
    for (int i = 0; i < 300; i++) push_beat(1'b1, 1'b0, junk());
    push_beat(1'b1, 1'b1, junk());
    last_pass = 1;
    stream_drain();
    for (int pass = 2; pass <= 6; pass++) begin
      wait_pass(pass, 20000);
      push_beat(1'b1, 1'b1, junk());
    end
    check_errors(2 + 6, 1 + 2, 5, 255, "aborts at beat 5000 and 8192, 300 beats past 8192, chg_first in each pass");

    // chg_first in every cycle around the end of the grid: dropped while busy, then a start and aborts
    wait_output(id, BEATS - 100);
    burst = 200;
    for (int i = 0; i < burst; i++) push_beat(1'b1, 1'b1, junk());
    stream_drain();
    wait_grid(id, 2000);
    settle();
    apb_read(ERRORS_ADDRESS, data);
    dropped = int'(data[7:0]) - 8;
    aborted = int'(data[15:8]) - 3;
    read_status(status);
    note($sformatf("burst of %0d chg_first beats over the end of the grid: %0d dropped, %0d aborted, STATUS %h", burst,
                   dropped, aborted, status));
    if (data[31:16] != {8'd255, 8'd5}) fail($sformatf("framing burst: ERRORS %h, stray and past counts changed", data));
    if (status[0]) begin
      if (dropped + aborted != burst - 1 || dropped < 1) begin
        fail($sformatf("framing burst: %0d dropped and %0d aborted, expected %0d together", dropped, aborted, burst - 1));
      end
      if (status[3:0] != 4'b0011) fail($sformatf("framing: STATUS %h after the burst, expected FX", status));
    end else begin
      if (dropped != burst || aborted != 0) fail($sformatf("framing burst: %0d dropped and %0d aborted, engine idle", dropped,
                                                           aborted));
      note("the engine went idle only after the burst; the start at the idle edge was not exercised");
    end
    check_turnaround("grid with framing errors", turnaround);

    // chg_first without chg_valid inside a grid, and chg_first in the cycle after its beat 8192
    id = new_grid(slot, 1'b0);
    expect_grid(id);
    push_grid(slot, id, GAP_FIRST);
    push_beat(1'b1, 1'b1, junk());
    wait_grid(id, 120000);
    wait_idle();
    check_errors(8 + dropped + 1, 3 + aborted + (status[0] ? 1 : 0), 5, 255, "grid with chg_first during gaps");
    check_turnaround("grid after the burst", turnaround);

    // saturation
    clear_errors();
    for (int i = 0; i < 300; i++) push_beat(1'b1, 1'b1, junk());
    stream_drain();
    check_errors(0, 255, 0, 0, "aborted count saturates");
    apb_write(CTRL_ADDRESS, 32'h0);
    clear_errors();
    for (int i = 0; i < 300; i++) begin
      push_beat(1'b1, 1'b1, junk());
      push_beat(1'b1, 1'b0, junk());
    end
    stream_drain();
    check_errors(255, 1, 255, 0, "dropped and stray counts saturate");
    apb_write(ERRORS_ADDRESS, 32'hFFFFFFFF);
    check_errors(0, 0, 0, 0, "ERRORS after a clear");

    // an ERRORS write soon after another, with stray beats between them, still clears them
    for (int gap = 0; gap < 4; gap++) begin
      apb_write(ERRORS_ADDRESS, 32'h0);
      for (int i = 0; i < 4; i++) push_beat(1'b1, 1'b0, junk());
      apb_idle(gap);
      apb_write(ERRORS_ADDRESS, 32'h0);
      check_errors(0, 0, 0, 0, $sformatf("second ERRORS write %0d pclk cycles after the first, stray beats between", gap));
    end
  endtask

  task automatic check_status_flags(input logic [6:0] expected, input string what);
    logic [31:0] status;
    settle();
    read_status(status);
    if (status[6:0] !== expected) fail($sformatf("%s: STATUS reads %h, expected %h", what, status[6:0], expected));
  endtask

  // One access that needs the core, with its setup phase on pclk edge 4 or 5 after rst_n rises. The west stream sends
  // a stray beat on clk edge 4 (ignored) and 16 from edge 5 (counted).
  task automatic access_after_core_reset(input int edge_number, input int kind);
    int          index;
    logic [37:0] word;
    logic [31:0] data;
    bit          error;
    string       what;
    index = 700 + 3 * kind + edge_number;
    word = {19'($urandom), 19'($urandom)};
    case (kind)
      0: what = "ERRORS write";
      1: what = "COEF_HI write";
      default: what = "COEF_LO read";
    endcase
    what = $sformatf("%s on pclk edge %0d after rst_n rises", what, edge_number);
    apb_write(INDEX_ADDRESS, 32'(index));
    apb_write(COEF_LO_ADDRESS, {13'h0, word[18:0]});
    core_reset_assert();
    settle();
    core_reset_release_prepare();
    push_reset(RESET_RELEASE);
    push_idle(2);
    for (int i = 0; i < 17; i++) push_beat(1'b1, 1'b0, junk());
    @(posedge rst_n);
    repeat (edge_number - 1) @(posedge pclk);
    @(negedge pclk);
    apb_now();
    case (kind)
      0: apb_access(1'b1, ERRORS_ADDRESS, 32'h0, data, error);
      1: apb_access(1'b1, COEF_HI_ADDRESS, {13'h0, word[37:19]}, data, error);
      default: apb_access(1'b0, COEF_LO_ADDRESS, 32'h0, data, error);
    endcase
    if (error != (edge_number < 5)) fail($sformatf("%s: PSLVERR is %b", what, error));
    case (kind)
      0: check_errors(0, 0, edge_number < 5 ? 16 : 0, 0, what);
      1: begin
        if (!error) begin
          table_word[index] = word;
          table_known[index] = 1'b1;
        end
        apb_check(INDEX_ADDRESS, error ? 32'(index) : 32'(index + 1), what);
        check_word(index, table_word[index], what);
      end
      default: begin
        if (!error && data !== {13'h0, table_word[index][18:0]}) begin
          fail($sformatf("%s: read %h, expected %h", what, data, table_word[index][18:0]));
        end
        check_word(index, table_word[index], what);
      end
    endcase
    clear_errors();
  endtask

  task automatic test_reset();
    int          slot;
    int          id;
    int          turnaround;
    int          index;
    logic [31:0] status;
    logic [37:0] word;
    logic [37:0] saved;
    logic [31:0] low;
    logic [31:0] high;
    load_case("random2", slot);
    power_up();
    reload_table(slot);
    apb_write(INDEX_ADDRESS, 32'h123);

    // rst_n alone while the west stream runs
    push_grid(slot, -1, GAP_NONE);
    #(2000.0 * clk_period);
    core_reset_assert();
    #(40.0 * clk_period);
    stream.delete();
    check_status_flags(7'b0010000, "rst_n low during FX");
    apb_expect(1'b1, COEF_HI_ADDRESS, 32'h0, 1'b1, 1'b1, "COEF_HI write in core reset");
    apb_expect(1'b0, COEF_LO_ADDRESS, 32'h0, 1'b1, 1'b1, "COEF_LO read in core reset");
    apb_expect(1'b1, ERRORS_ADDRESS, 32'h0, 1'b1, 1'b1, "ERRORS write in core reset");
    apb_check(INDEX_ADDRESS, 32'h123, "COEF_INDEX in core reset");
    apb_check(CTRL_ADDRESS, 32'h1, "CTRL in core reset");
    apb_check(SCALE_ADDRESS, 32'(scale[slot]), "INFL_SCALE in core reset");
    apb_check(ERRORS_ADDRESS, 32'h0, "ERRORS in core reset");
    apb_check(TURNAROUND_ADDRESS, 32'h0, "TURNAROUND in core reset");

    // rst_n rises: a chg_first on clk edge 4 is ignored, the grid from edge 5 is taken
    core_reset_release_prepare();
    id = new_grid(slot, 1'b1);
    push_reset(RESET_RELEASE);
    push_idle(2);
    push_beat(1'b1, 1'b1, junk());
    push_grid(slot, id, GAP_NONE);
    @(posedge rst_n);
    expect_grid(id);
    settle();
    check_errors(0, 0, 0, 0, "grid on clk edge 5 after rst_n");
    check_status_flags(7'b0000011, "grid on clk edge 5 after rst_n");
    apb_check(INDEX_ADDRESS, 32'h123, "COEF_INDEX after rst_n");
    apb_check(CTRL_ADDRESS, 32'h1, "CTRL after rst_n");
    apb_check(SCALE_ADDRESS, 32'(scale[slot]), "INFL_SCALE after rst_n");
    wait_grid(id, 120000);
    wait_idle();
    check_turnaround("grid after rst_n", turnaround);

    // rst_n alone while the east stream runs
    for (int i = 0; i < 3; i++) push_beat(1'b1, 1'b0, junk());
    check_errors(0, 0, 0, 3, "three beats after the grid's beat 8192");
    id = new_grid(slot, 1'b1);
    expect_grid(id);
    push_grid(slot, id, GAP_NONE);
    wait_pass(6, 20000);
    wait_output(id, 3000);
    core_reset_assert();
    #(100.0 * clk_period);
    if (grid_done[id] || grids_lost != 1) fail("rst_n during IX: the grid's output did not stop");
    check_status_flags(7'b0010000, "rst_n low during IX");
    apb_check(ERRORS_ADDRESS, 32'h0, "ERRORS in core reset");
    apb_check(TURNAROUND_ADDRESS, 32'h0, "TURNAROUND in core reset");
    core_reset_release_prepare();
    push_reset(RESET_RELEASE);
    stream_drain();
    check_errors(0, 0, 0, 0, "after rst_n during IX");
    check_status_flags(7'b0000000, "after rst_n during IX");
    apb_check(TURNAROUND_ADDRESS, 32'h0, "TURNAROUND after rst_n");

    // a rst_n pulse shorter than a clk period
    for (int i = 0; i < 4; i++) push_beat(1'b1, 1'b0, junk());
    check_errors(0, 0, 4, 0, "four stray beats after rst_n");
    @(posedge clk);
    #0.15;
    rst_n_direct = 1'b0;
    #0.3;
    rst_n_direct = 1'b1;
    check_errors(0, 0, 0, 0, "after a 0.3 ns rst_n pulse");

    // accesses that need the core, on pclk edges 4 and 5 after rst_n rises, with the engine disabled
    apb_write(CTRL_ADDRESS, 32'h0);
    for (int edge_number = 4; edge_number <= 5; edge_number++) begin
      for (int kind = 0; kind < 3; kind++) access_after_core_reset(edge_number, kind);
    end
    program_table(slot);
    apb_write(CTRL_ADDRESS, 32'h1);

    // presetn alone during a grid
    clear_errors();
    apb_write(INDEX_ADDRESS, 32'h155);
    id = new_grid(slot, 1'b1);
    expect_grid(id);
    push_grid(slot, id, GAP_NONE);
    last_pass = 0;
    wait_pass(2, 20000);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = STATUS_ADDRESS;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_reset_assert();
    repeat (3) @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = CTRL_ADDRESS;
    apb_pwdata = 32'h1;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (10) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(negedge pclk);
    apb_reset_release();

    // an access on pclk edge 4 after presetn rises is ignored
    repeat (3) @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = CTRL_ADDRESS;
    apb_pwdata = 32'h1;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int i = 0; i < 12; i++) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0) fail("an access set up on pclk edge 4 after presetn rises got apb_pready");
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_idle(2);
    apb_check(CTRL_ADDRESS, 32'h0, "CTRL after presetn");
    apb_check(SCALE_ADDRESS, 32'h0, "INFL_SCALE after presetn");
    apb_check(INDEX_ADDRESS, 32'h0, "COEF_INDEX after presetn");
    read_status(status);
    if (status[3:0] != 4'b0101) fail($sformatf("presetn during FY: STATUS %h, expected FY", status));
    apb_write(COEF_LO_ADDRESS, 32'h5A5A5);

    // an access on pclk edge 5 after presetn rises is taken
    wait_pass(3, 20000);
    apb_reset_assert();
    repeat (10) @(negedge pclk);
    apb_reset_release();
    repeat (4) @(negedge pclk);
    apb_now();
    apb_write(INDEX_ADDRESS, 32'h2A5);
    if (apb_last_cycles != 3) fail($sformatf("COEF_INDEX write on pclk edge 5 after presetn took %0d cycles", apb_last_cycles));
    apb_check(INDEX_ADDRESS, 32'h2A5, "COEF_INDEX written on pclk edge 5 after presetn");
    wait_grid(id, 120000);
    wait_idle();
    push_beat(1'b1, 1'b1, junk());
    check_errors(1, 0, 0, 0, "chg_first after presetn, enable cleared");

    // the staged coefficients are cleared by presetn
    index = 'h2A5;
    saved = table_word[index];
    word = {19'h6B3C1, 19'h0};
    apb_write(COEF_HI_ADDRESS, {13'h0, word[37:19]});
    table_word[index] = word;
    check_word(index, word, "COEF_HI write after presetn cleared the staged COEF_LO");
    write_word(index, saved);
    check_word(0, table_word[0], "word 0 after presetn");

    // a word in flight when presetn asserts is written whole or not at all
    index = 'h3C1;
    saved = table_word[index];
    word = {19'($urandom), 19'($urandom)};
    apb_write(INDEX_ADDRESS, 32'(index));
    apb_write(COEF_LO_ADDRESS, {13'h0, word[18:0]});
    apb_write(COEF_HI_ADDRESS, {13'h0, word[37:19]});
    apb_reset_assert();
    repeat (10) @(negedge pclk);
    apb_reset_release();
    apb_idle(6);
    apb_write(INDEX_ADDRESS, 32'(index));
    apb_read(COEF_LO_ADDRESS, low);
    apb_read(COEF_HI_ADDRESS, high);
    if ({high[18:0], low[18:0]} !== saved && {high[18:0], low[18:0]} !== word) begin
      fail($sformatf("word in flight at presetn reads %h %h, neither the old %h nor the new %h", high[18:0], low[18:0],
                     saved, word));
    end
    note($sformatf("word in flight at presetn was %s", choose({high[18:0], low[18:0]} === word, "written", "not written")));
    table_word[index] = {high[18:0], low[18:0]};
    check_word(0, table_word[0], "word 0 after presetn");
    check_word(index + 1, table_word[index + 1], "the word after the one in flight at presetn");

    // a word in flight when rst_n asserts is written whole or not at all
    index = 'h4D2;
    saved = table_word[index];
    word = {19'($urandom), 19'($urandom)};
    apb_write(INDEX_ADDRESS, 32'(index));
    apb_write(COEF_LO_ADDRESS, {13'h0, word[18:0]});
    apb_write(COEF_HI_ADDRESS, {13'h0, word[37:19]});
    core_reset_assert();
    settle();
    core_reset_release_prepare();
    push_reset(RESET_RELEASE);
    stream_drain();
    settle();
    apb_write(INDEX_ADDRESS, 32'(index));
    apb_read(COEF_LO_ADDRESS, low);
    apb_read(COEF_HI_ADDRESS, high);
    if ({high[18:0], low[18:0]} !== saved && {high[18:0], low[18:0]} !== word) begin
      fail($sformatf("word in flight at rst_n reads %h %h, neither the old %h nor the new %h", high[18:0], low[18:0],
                     saved, word));
    end
    note($sformatf("word in flight at rst_n was %s", choose({high[18:0], low[18:0]} === word, "written", "not written")));
    table_word[index] = {high[18:0], low[18:0]};
    check_word(0, table_word[0], "word 0 after rst_n");
    check_word(index + 1, table_word[index + 1], "the word after the one in flight at rst_n");

    // the table, the scale and both crossings still serve a grid
    reload_table(slot);
    id = new_grid(slot, 1'b1);
    expect_grid(id);
    push_grid(slot, id, GAP_NONE);
    wait_grid(id, 120000);
    wait_idle();
    check_errors(0, 0, 0, 0, "reset");
  endtask

  task automatic test_apb();
    int          slot;
    int          id;
    int          turnaround;
    int          index;
    int          tries;
    int          started_count;
    int          lost_count;
    int          refused_count;
    int          dropped_count;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [37:0] word;
    bit          error;
    bit          started;
    logic [11:0] unmapped [12] = '{12'h018, 12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h100, 12'h404, 12'h80C,
                                   12'h810, 12'hC24, 12'hFFC};
    load_case("random1", slot);
    power_up();

    // reset values
    apb_check(ID_ADDRESS, ID_VALUE, "ID");
    apb_check(12'h001, ID_VALUE, "ID at byte address 1");
    apb_check(12'h002, ID_VALUE, "ID at byte address 2");
    apb_check(12'h003, ID_VALUE, "ID at byte address 3");
    apb_check(CTRL_ADDRESS, 32'h0, "CTRL after reset");
    apb_check(STATUS_ADDRESS, 32'h0, "STATUS after reset");
    apb_check(ERRORS_ADDRESS, 32'h0, "ERRORS after reset");
    apb_check(SCALE_ADDRESS, 32'h0, "INFL_SCALE after reset");
    apb_check(TURNAROUND_ADDRESS, 32'h0, "TURNAROUND after reset");
    apb_check(INDEX_ADDRESS, 32'h0, "COEF_INDEX after reset");

    // read-only and unmapped addresses
    apb_expect(1'b1, ID_ADDRESS, 32'hFFFFFFFF, 1'b0, 1'b0, "write to ID");
    apb_expect(1'b1, STATUS_ADDRESS, 32'hFFFFFFFF, 1'b0, 1'b0, "write to STATUS");
    apb_expect(1'b1, TURNAROUND_ADDRESS, 32'hFFFFFFFF, 1'b0, 1'b0, "write to TURNAROUND");
    apb_check(ID_ADDRESS, ID_VALUE, "ID after a write");
    apb_check(STATUS_ADDRESS, 32'h0, "STATUS after a write");
    apb_check(TURNAROUND_ADDRESS, 32'h0, "TURNAROUND after a write");
    foreach (unmapped[i]) begin
      apb_check(unmapped[i], 32'h0, "unmapped address");
      apb_expect(1'b1, unmapped[i], 32'hFFFFFFFF, 1'b0, 1'b0, "write to an unmapped address");
    end
    apb_check(CTRL_ADDRESS, 32'h0, "CTRL after unmapped writes");
    apb_check(SCALE_ADDRESS, 32'h0, "INFL_SCALE after unmapped writes");
    apb_check(INDEX_ADDRESS, 32'h0, "COEF_INDEX after unmapped writes");
    apb_check(ERRORS_ADDRESS, 32'h0, "ERRORS after unmapped writes");

    // fields and the bits beside them
    apb_write(CTRL_ADDRESS, 32'hFFFFFFFE);
    apb_check(CTRL_ADDRESS, 32'h0, "CTRL bits above enable");
    apb_write(CTRL_ADDRESS, 32'hFFFFFFFF);
    apb_check(CTRL_ADDRESS, 32'h1, "CTRL written with ones");
    apb_write(12'h007, 32'h0);
    apb_check(12'h006, 32'h0, "CTRL at byte addresses 7 and 6");
    apb_write(12'h005, 32'h1);
    apb_check(CTRL_ADDRESS, 32'h1, "CTRL at byte address 5");
    apb_write(CTRL_ADDRESS, 32'h0);
    apb_write(SCALE_ADDRESS, 32'hFFFFFFE0);
    apb_check(SCALE_ADDRESS, 32'h0, "INFL_SCALE bits above maxexp");
    apb_write(SCALE_ADDRESS, 32'hFFFFFFFF);
    apb_check(SCALE_ADDRESS, 32'h1F, "INFL_SCALE written with ones");
    apb_write(INDEX_ADDRESS, 32'hFFFFFFFF);
    apb_check(INDEX_ADDRESS, 32'h7FF, "COEF_INDEX written with ones");
    apb_write(INDEX_ADDRESS, 32'hFFFFF800);
    apb_check(INDEX_ADDRESS, 32'h0, "COEF_INDEX bits above the index");

    // every access while the core alone is in reset
    core_reset_assert();
    check_status_flags(7'b0010000, "rst_n low");
    apb_check(ID_ADDRESS, ID_VALUE, "ID in core reset");
    apb_check(CTRL_ADDRESS, 32'h0, "CTRL in core reset");
    apb_check(ERRORS_ADDRESS, 32'h0, "ERRORS in core reset");
    apb_check(SCALE_ADDRESS, 32'h1F, "INFL_SCALE in core reset");
    apb_check(TURNAROUND_ADDRESS, 32'h0, "TURNAROUND in core reset");
    apb_check(INDEX_ADDRESS, 32'h0, "COEF_INDEX in core reset");
    apb_check(12'h018, 32'h0, "unmapped address in core reset");
    apb_expect(1'b0, COEF_LO_ADDRESS, 32'h0, 1'b1, 1'b1, "COEF_LO read in core reset");
    apb_expect(1'b0, COEF_HI_ADDRESS, 32'h0, 1'b0, 1'b1, "COEF_HI read in core reset");
    apb_check(INDEX_ADDRESS, 32'h1, "COEF_INDEX after a COEF_HI read in core reset");
    apb_expect(1'b1, COEF_HI_ADDRESS, 32'h1, 1'b1, 1'b1, "COEF_HI write in core reset");
    apb_expect(1'b1, ERRORS_ADDRESS, 32'h0, 1'b1, 1'b1, "ERRORS write in core reset");
    apb_check(INDEX_ADDRESS, 32'h1, "COEF_INDEX after a COEF_HI write in core reset");
    apb_expect(1'b1, CTRL_ADDRESS, 32'h1, 1'b0, 1'b0, "CTRL write in core reset");
    apb_check(CTRL_ADDRESS, 32'h1, "CTRL written in core reset");
    apb_write(CTRL_ADDRESS, 32'h0);
    apb_expect(1'b1, SCALE_ADDRESS, 32'h11, 1'b0, 1'b0, "INFL_SCALE write in core reset");
    apb_check(SCALE_ADDRESS, 32'h11, "INFL_SCALE written in core reset");
    apb_expect(1'b1, INDEX_ADDRESS, 32'h10, 1'b0, 1'b0, "COEF_INDEX write in core reset");
    apb_check(INDEX_ADDRESS, 32'h10, "COEF_INDEX written in core reset");
    apb_expect(1'b1, COEF_LO_ADDRESS, 32'h12345, 1'b0, 1'b0, "COEF_LO write in core reset");
    apb_expect(1'b1, ID_ADDRESS, 32'h0, 1'b0, 1'b0, "ID write in core reset");
    apb_expect(1'b1, STATUS_ADDRESS, 32'h0, 1'b0, 1'b0, "STATUS write in core reset");
    apb_expect(1'b1, TURNAROUND_ADDRESS, 32'h0, 1'b0, 1'b0, "TURNAROUND write in core reset");
    core_reset_release_prepare();
    push_reset(RESET_RELEASE);
    stream_drain();
    check_status_flags(7'b0000000, "rst_n released");
    apb_expect(1'b1, ERRORS_ADDRESS, 32'h0, 1'b0, 1'b0, "ERRORS write");

    // table load and read-back
    program_table(slot);
    apb_write(SCALE_ADDRESS, 32'(scale[slot]));
    for (int w = 0; w < 8; w++) check_word(w, coefficient[slot][w], "read-back");
    for (int w = WORDS - 8; w < WORDS; w++) check_word(w, coefficient[slot][w], "read-back");
    for (int i = 0; i < 24; i++) begin
      index = $urandom_range(8, WORDS - 9);
      check_word(index, coefficient[slot][index], "read-back");
    end
    apb_write(INDEX_ADDRESS, 32'd5);
    apb_read(COEF_LO_ADDRESS, data);
    note($sformatf("COEF_LO read took %0d pclk cycles", apb_last_cycles));
    apb_check(INDEX_ADDRESS, 32'd5, "COEF_INDEX after a COEF_LO read");
    apb_read(COEF_HI_ADDRESS, data);
    apb_check(INDEX_ADDRESS, 32'd6, "COEF_INDEX after a COEF_HI read");
    index_model = 11'd6;
    write_word(WORDS - 1, coefficient[slot][WORDS - 1]);
    apb_check(INDEX_ADDRESS, 32'd0, "COEF_INDEX after writing word 2047");

    // two COEF_HI writes in a row: the second waits while the first word crosses
    word = {19'h7ABCD, coefficient[slot][100][18:0]};
    apb_write(INDEX_ADDRESS, 32'd100);
    apb_write(COEF_LO_ADDRESS, {13'h0, coefficient[slot][100][18:0]});
    apb_write(COEF_HI_ADDRESS, {13'h0, coefficient[slot][100][37:19]});
    apb_write(COEF_HI_ADDRESS, {13'h0, word[37:19]});
    note($sformatf("a COEF_HI write right after another took %0d pclk cycles", apb_last_cycles));
    apb_read(STATUS_ADDRESS, status);
    note($sformatf("STATUS.coef_pending right after it: %b", status[5]));
    table_word[101] = word;
    check_word(100, coefficient[slot][100], "first of two COEF_HI writes");
    check_word(101, word, "second of two COEF_HI writes");
    write_word(101, coefficient[slot][101]);
    check_status_flags(7'b0000000, "after the table load");

    // coefficient and scale accesses while enabled and idle
    apb_write(CTRL_ADDRESS, 32'h1);
    apb_write(INDEX_ADDRESS, 32'd101);
    apb_write(COEF_LO_ADDRESS, 32'h1111);
    apb_expect(1'b1, COEF_HI_ADDRESS, 32'h2222, 1'b1, 1'b0, "COEF_HI write while enabled");
    apb_expect(1'b0, COEF_LO_ADDRESS, 32'h0, 1'b1, 1'b0, "COEF_LO read while enabled");
    apb_expect(1'b1, SCALE_ADDRESS, 32'h3, 1'b1, 1'b0, "INFL_SCALE write while enabled");
    apb_check(INDEX_ADDRESS, 32'd101, "COEF_INDEX after refused accesses");
    apb_check(SCALE_ADDRESS, 32'(scale[slot]), "INFL_SCALE after a refused write");
    check_status_flags(7'b0000000, "after refused accesses while enabled");

    // a grid with coefficient accesses in FY while enabled and in FZ while disabled
    id = new_grid(slot, 1'b1);
    expect_grid(id);
    push_grid(slot, id, GAP_NONE);
    last_pass = 0;
    wait_pass(2, 20000);
    apb_expect(1'b1, COEF_HI_ADDRESS, 32'h2222, 1'b1, 1'b0, "COEF_HI write in FY");
    apb_expect(1'b0, COEF_LO_ADDRESS, 32'h0, 1'b1, 1'b0, "COEF_LO read in FY");
    apb_expect(1'b1, SCALE_ADDRESS, 32'h3, 1'b1, 1'b0, "INFL_SCALE write in FY");
    apb_expect(1'b1, ERRORS_ADDRESS, 32'h0, 1'b0, 1'b0, "ERRORS write in FY");
    wait_pass(3, 20000);
    apb_write(CTRL_ADDRESS, 32'h0);
    tries = 0;
    forever begin
      int pass;
      apb_write(INDEX_ADDRESS, 32'(64 * tries % WORDS));
      apb_write(COEF_LO_ADDRESS, 32'h7FFFF);
      apb_expect(1'b1, COEF_HI_ADDRESS, 32'h7FFFF, 1'b1, 1'b0, "COEF_HI write in FZ");
      apb_expect(1'b0, COEF_LO_ADDRESS, 32'h0, 1'b1, 1'b0, "COEF_LO read in FZ");
      apb_expect(1'b1, SCALE_ADDRESS, 32'h0, 1'b1, 1'b0, "INFL_SCALE write in FZ");
      tries++;
      poll_pass(pass);
      if (pass != 3) break;
    end
    note($sformatf("%0d rounds of refused accesses during FZ", tries));
    wait_grid(id, 120000);
    wait_idle();
    check_status_flags(7'b0000000, "after the grid");
    apb_check(SCALE_ADDRESS, 32'(scale[slot]), "INFL_SCALE after refused writes");
    for (int i = 0; i < tries; i += 7) check_word(64 * i % WORDS, table_word[64 * i % WORDS], "word after refused writes");

    // a coefficient word that reaches the core after a grid started: refused, or discarded and coef_lost set
    started_count = 0;
    lost_count = 0;
    refused_count = 0;
    dropped_count = 0;
    for (int attempt = 0; attempt < 36 && !(lost_count > 0 && dropped_count > 0); attempt++) begin
      index = 900 + attempt;
      word = {19'($urandom), 19'($urandom)};
      apb_write(CTRL_ADDRESS, 32'h1);
      apb_write(INDEX_ADDRESS, 32'(index));
      apb_write(COEF_LO_ADDRESS, {13'h0, word[18:0]});
      settle();
      fork
        begin
          apb_write(CTRL_ADDRESS, 32'h0);
          apb_access(1'b1, COEF_HI_ADDRESS, {13'h0, word[37:19]}, data, error);
        end
        begin
          #(1.1 * attempt);
          push_beat(1'b1, 1'b1, junk());
        end
      join
      settle();
      read_status(status);
      started = status[0];
      if (started) begin
        started_count++;
        push_beat(1'b1, 1'b1, junk());
        wait_idle();
      end else begin
        dropped_count++;
      end
      settle();
      read_status(status);
      apb_write(INDEX_ADDRESS, 32'(index));
      apb_read(COEF_LO_ADDRESS, low);
      apb_read(COEF_HI_ADDRESS, high);
      if (error) begin
        refused_count++;
        if (!started) fail("COEF_HI write refused while disabled and idle");
        if ({high[18:0], low[18:0]} !== table_word[index] || status[6]) begin
          fail($sformatf("refused COEF_HI write: word %0d reads %h %h, coef_lost %b", index, high[18:0], low[18:0],
                         status[6]));
        end
      end else if (status[6]) begin
        lost_count++;
        if (!started) fail("coef_lost set with no grid running");
        if ({high[18:0], low[18:0]} !== table_word[index]) begin
          fail($sformatf("discarded word %0d reads %h %h, expected the old %h", index, high[18:0], low[18:0],
                         table_word[index]));
        end
      end else begin
        if ({high[18:0], low[18:0]} !== word) begin
          fail($sformatf("accepted word %0d reads %h %h, expected %h, and coef_lost is 0", index, high[18:0], low[18:0],
                         word));
        end
        table_word[index] = word;
      end
      check_errors(1, started ? 1 : 0, 0, 0, "grid start against a coefficient word");
      clear_errors();
      check_status_flags(7'b0000000, "coef_lost after an ERRORS write");
    end
    note($sformatf("coefficient word against a grid start: %0d grids started (%0d words refused, %0d discarded), %0d dropped",
                   started_count, refused_count, lost_count, dropped_count));

    // a COEF_LO fetch that reaches the core after a grid started: refused, or lost with coef_lost set
    started_count = 0;
    lost_count = 0;
    refused_count = 0;
    dropped_count = 0;
    for (int attempt = 0; attempt < 36 && !(lost_count > 0 && dropped_count > 0); attempt++) begin
      int reference;
      index = 1000 + attempt;
      reference = index + 700;
      check_word(reference, table_word[reference], "word fetched before a COEF_LO read against a grid start");
      apb_write(CTRL_ADDRESS, 32'h1);
      apb_write(INDEX_ADDRESS, 32'(index));
      settle();
      fork
        begin
          apb_write(CTRL_ADDRESS, 32'h0);
          apb_access(1'b0, COEF_LO_ADDRESS, 32'h0, low, error);
        end
        begin
          #(1.1 * attempt);
          push_beat(1'b1, 1'b1, junk());
        end
      join
      settle();
      read_status(status);
      started = status[0];
      if (started) begin
        started_count++;
        push_beat(1'b1, 1'b1, junk());
        wait_idle();
      end else begin
        dropped_count++;
      end
      settle();
      read_status(status);
      apb_read(COEF_HI_ADDRESS, high);
      apb_check(INDEX_ADDRESS, 32'(index + 1), "COEF_INDEX after a COEF_LO read against a grid start and a COEF_HI read");
      index_model = 11'(index + 1);

      // A COEF_HI read returns the high half of the last fetch that succeeded.
      if (error) begin
        if (!started) fail("COEF_LO read refused while disabled and idle");
        if (status[6]) lost_count++;
        else refused_count++;
        if (high !== {13'h0, table_word[reference][37:19]}) begin
          fail($sformatf("COEF_HI after a failed fetch of word %0d reads %h, expected %h from word %0d", index, high[18:0],
                         table_word[reference][37:19], reference));
        end
      end else begin
        if (status[6]) fail($sformatf("coef_lost set after a fetch of word %0d that succeeded", index));
        if ({high[18:0], low[18:0]} !== table_word[index]) begin
          fail($sformatf("fetched word %0d reads %h %h, expected %h", index, high[18:0], low[18:0], table_word[index]));
        end
      end
      check_errors(1, started ? 1 : 0, 0, 0, "grid start against a COEF_LO read");
      clear_errors();
      check_status_flags(7'b0000000, "coef_lost after an ERRORS write");
    end
    note($sformatf("COEF_LO read against a grid start: %0d grids started (%0d reads refused, %0d lost), %0d dropped",
                   started_count, refused_count, lost_count, dropped_count));
    if (lost_count == 0) fail("no COEF_LO fetch reached the core after a grid start");

    // the next convolution shows that no refused access had an effect
    reload_table(slot);
    id = new_grid(slot, 1'b1);
    expect_grid(id);
    push_grid(slot, id, GAP_NONE);
    wait_grid(id, 120000);
    wait_idle();
    check_turnaround("grid after refused accesses", turnaround);
    check_errors(0, 0, 0, 0, "apb");
  endtask

  task automatic test_edge();
    string names [7] = '{"zero", "fullscale", "negfull", "overrange", "nyquist", "single", "sparse_table"};
    int    slot;
    int    id;
    int    turnaround;
    power_up();
    foreach (names[i]) begin
      load_case(names[i], slot);
      reload_table(slot);
      id = new_grid(slot, 1'b1);
      expect_grid(id);
      push_grid(slot, id, GAP_NONE);
      wait_grid(id, 120000);
      wait_idle();
      check_turnaround(names[i], turnaround);
    end

    // overrange negated, for negative saturation
    load_case("overrange", slot);
    reload_table(slot);
    id = new_grid(slot, 1'b1);
    grid_negated[id] = 1'b1;
    expect_grid(id);
    push_grid(slot, id, GAP_NONE, BEATS, 0, 1'b1);
    wait_grid(id, 120000);
    wait_idle();
    check_turnaround("overrange negated", turnaround);
    check_errors(0, 0, 0, 0, "edge");
  endtask

  // TEST SELECTION

  // Each test runs in a process of its own, which keeps the simulator's generated code in pieces of moderate size.
  string test_names [7] = '{"workload", "random", "gaps", "framing", "reset", "apb", "edge"};
  int    test_selected = 0;
  bit    test_finished = 1'b0;

  initial begin
    wait (test_selected == 1);
    test_workload();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_selected == 2);
    test_random();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_selected == 3);
    test_gaps();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_selected == 4);
    test_framing();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_selected == 5);
    test_reset();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_selected == 6);
    test_apb();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_selected == 7);
    test_edge();
    test_finished = 1'b1;
  end

  initial begin
    realtime limit;
    int      seed;
    seed = 1;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    limit = 3.0e6;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    note($sformatf("test %s, clk period %0.3f ns, seed %0d", test_name, clk_period, seed));
    foreach (test_names[i]) begin
      if (test_names[i] == test_name) test_selected = i + 1;
    end
    if (test_selected == 0) begin
      fail($sformatf("unknown test %s", test_name));
    end else begin
      wait (test_finished);
    end
    apb_idle(20);
    if (expected_grids.size() != 0) fail($sformatf("%0d expected grid(s) never came out", expected_grids.size()));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
