// Unit bench of the APB registers and their crossings, with a small model of the core side.
module apb_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PCLK_PERIOD = 10.0;
  localparam real CLK_REAL = 1.176;

  // CLOCKS AND RESETS
  logic pclk = 1'b0;
  logic clk = 1'b0;
  logic presetn = 1'b0;
  logic rst_n = 1'b0;
  real  clk_period = CLK_REAL;
  logic prst;
  logic core_rst_pclk;
  logic rst;
  logic apb_rst_clk;

  always #(PCLK_PERIOD / 2.0) pclk = !pclk;

  initial begin
    #0.37;
    forever #(clk_period / 2.0) clk = !clk;
  end

  reset_sync u_prst (.clk(pclk), .rst_n_async(presetn), .rst(prst));
  reset_sync u_core_rst_pclk (.clk(pclk), .rst_n_async(rst_n), .rst(core_rst_pclk));
  reset_sync u_rst (.clk(clk), .rst_n_async(rst_n), .rst(rst));
  reset_sync u_apb_rst_clk (.clk(clk), .rst_n_async(presetn), .rst(apb_rst_clk));

  // DUT
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        core_enable;
  logic [4:0]  infl_scale;
  logic        coef_write;
  logic        coef_fetch;
  logic [10:0] coef_waddr;
  logic [37:0] coef_wdata;
  logic        coef_done = 1'b0;
  logic        coef_lost = 1'b0;
  logic [37:0] coef_rdata = '0;
  logic        errors_clear;
  logic        busy = 1'b0;
  logic [2:0]  pass = '0;
  logic [31:0] errors = '0;
  logic [7:0]  turnaround = '0;

  apb_regs u_dut (
    .pclk          (pclk),
    .prst          (prst),
    .core_rst_pclk (core_rst_pclk),
    .clk           (clk),
    .rst           (rst),
    .apb_rst_clk   (apb_rst_clk),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .core_enable   (core_enable),
    .infl_scale    (infl_scale),
    .coef_write    (coef_write),
    .coef_fetch    (coef_fetch),
    .coef_waddr    (coef_waddr),
    .coef_wdata    (coef_wdata),
    .coef_done     (coef_done),
    .coef_lost     (coef_lost),
    .coef_rdata    (coef_rdata),
    .errors_clear  (errors_clear),
    .busy          (busy),
    .pass          (pass),
    .errors        (errors),
    .turnaround    (turnaround)
  );

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERRORS = 12'h00C;
  localparam logic [11:0] INFL_SCALE = 12'h010;
  localparam logic [11:0] TURNAROUND = 12'h014;
  localparam logic [11:0] COEF_INDEX = 12'h020;
  localparam logic [11:0] COEF_LO = 12'h024;
  localparam logic [11:0] COEF_HI = 12'h028;

  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("MISS %0t: %s", $time, what);
    end
  endtask

  // CORE MODEL
  // Answers each request after a chosen latency; a request that meets the busy core is discarded.
  logic [37:0] coef_memory [2048];
  int          answer_latency = 2;
  int          answer_countdown = 0;
  logic        answer_fetch;
  logic        answer_lost;
  logic [10:0] answer_index;
  logic [37:0] answer_data;
  bit          count_errors = 1'b0;
  bit          core_busy_next = 1'b0;
  logic [2:0]  pass_next = '0;
  logic [7:0]  turnaround_next = '0;
  logic [31:0] errors_value = '0;
  int          errors_load = 0;
  int          errors_loaded = 0;
  int          clear_pulses = 0;
  int          request_count = 0;
  real         value_end_time [65536];

  always @(posedge clk) begin
    coef_done <= 1'b0;
    if (rst) begin
      answer_countdown <= 0;
      errors <= '0;
      turnaround <= '0;
      busy <= 1'b0;
      pass <= '0;
      errors_loaded <= errors_load;
    end else begin
      busy <= core_busy_next;
      pass <= pass_next;
      turnaround <= turnaround_next;
      if (coef_write || coef_fetch) begin
        check(answer_countdown == 0, "request while the previous one is unanswered");
        check(!(coef_write && coef_fetch), "write and fetch together");
        request_count++;
        answer_countdown <= answer_latency;
        answer_fetch <= coef_fetch;
        answer_lost <= busy;
        answer_index <= coef_waddr;
        answer_data <= coef_wdata;
      end else if (answer_countdown > 1) begin
        answer_countdown <= answer_countdown - 1;
      end else if (answer_countdown == 1) begin
        answer_countdown <= 0;
        coef_done <= 1'b1;
        coef_lost <= answer_lost;
        if (!answer_lost && answer_fetch) begin
          coef_rdata <= coef_memory[answer_index];
        end
        if (!answer_lost && !answer_fetch) begin
          coef_memory[answer_index] <= answer_data;
        end
      end
      if (errors_clear) begin
        clear_pulses++;
        errors <= '0;
      end else if (errors_load != errors_loaded) begin
        errors_loaded <= errors_load;
        errors <= errors_value;
      end else if (count_errors) begin
        value_end_time[errors[15:0]] = $realtime;
        errors <= errors + 1;
      end
    end
  end

  // APB MASTER
  logic [31:0] last_rdata;
  bit          last_error;
  int          last_cycles;
  bit          last_done;
  real         last_data_time;

  // Starts right after a pclk edge, so the setup phase is sampled on the next edge.
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     input int limit = 200);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    last_cycles = 1;
    last_done = 1'b0;
    @(posedge pclk);
    #1 penable = 1'b1;
    while (!last_done && last_cycles < limit && presetn) begin
      @(negedge pclk);
      last_cycles++;
      if (pready) begin
        last_done = 1'b1;
        last_rdata = prdata;
        last_error = pslverr;
        last_data_time = $realtime - PCLK_PERIOD / 2.0;
      end
      @(posedge pclk);
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input string what);
    apb(1'b1, address, data);
    check(last_done && !last_error, $sformatf("%s: write refused or unfinished", what));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    apb(1'b0, address, '0);
    check(last_done && !last_error && last_rdata === value,
          $sformatf("%s: read %h, expected %h", what, last_rdata, value));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  task automatic set_clk(input real period);
    clk_period = period;
    idle(4);
  endtask

  // Waits long enough for a status snapshot at any clock ratio of the bench.
  task automatic settle();
    idle(12 + int'(8.0 * clk_period / PCLK_PERIOD));
  endtask

  task automatic start_up();
    presetn = 1'b0;
    rst_n = 1'b0;
    idle(6);
    presetn = 1'b1;
    rst_n = 1'b1;
    idle(8);
  endtask

  // REGISTER ACCESS AND TIMING
  task automatic test_registers();
    read_expect(ID, 32'hC03D0001, "ID");
    check(last_cycles == 3, $sformatf("read took %0d cycles", last_cycles));
    write_ok(CTRL, 32'hFFFF_FFFF, "CTRL");
    check(last_cycles == 3, $sformatf("write took %0d cycles", last_cycles));
    read_expect(CTRL, 32'h1, "CTRL back");
    write_ok(CTRL, 32'h0, "CTRL clear");
    read_expect(CTRL, 32'h0, "CTRL cleared");
    write_ok(INFL_SCALE, 32'hFFFF_FFF3, "INFL_SCALE");
    read_expect(INFL_SCALE, 32'h13, "INFL_SCALE back");
    check(infl_scale == 5'h13, "infl_scale port");
    write_ok(COEF_INDEX, 32'hFFFF_F9A5, "COEF_INDEX");
    read_expect(COEF_INDEX, 32'h1A5, "COEF_INDEX back");
    read_expect(COEF_INDEX | 12'h3, 32'h1A5, "address bits 1 and 0 ignored");
    write_ok(ID, 32'h0, "ID write");
    read_expect(ID, 32'hC03D0001, "ID after write");
    write_ok(STATUS, 32'hFFFF_FFFF, "STATUS write");
    write_ok(TURNAROUND, 32'hFFFF_FFFF, "TURNAROUND write");
    write_ok(12'h018, 32'hFFFF_FFFF, "unmapped write");
    read_expect(12'h018, 32'h0, "unmapped read");
    read_expect(12'hFFC, 32'h0, "unmapped read at the top");
    read_expect(12'h02C, 32'h0, "unmapped read after COEF_HI");

    // Back-to-back accesses keep three cycles each
    begin
      real start;
      start = $realtime;
      apb(1'b0, ID, '0);
      apb(1'b0, CTRL, '0);
      apb(1'b1, CTRL, 32'h1);
      apb(1'b1, CTRL, 32'h0);
      check($realtime - start < 12.0 * PCLK_PERIOD + 2.0, "back-to-back accesses took longer than 3 cycles");
    end

    // Status fields
    pass_next = 3'd5;
    turnaround_next = 8'd7;
    errors_value = 32'h0403_0201;
    errors_load++;
    core_busy_next = 1'b1;
    settle();
    read_expect(STATUS, 32'h0000_000B, "STATUS busy, pass 5");
    read_expect(ERRORS, 32'h0403_0201, "ERRORS");
    read_expect(TURNAROUND, 32'h7, "TURNAROUND");
    core_busy_next = 1'b0;
    pass_next = 3'd0;
    turnaround_next = 8'd0;
    settle();
    read_expect(STATUS, 32'h0, "STATUS idle");

    // ERRORS write sends one clear pulse
    begin
      int count_before;
      count_before = clear_pulses;
      write_ok(ERRORS, 32'h0, "ERRORS clear");
      check(last_cycles == 3, "ERRORS write waited");
      settle();
      check(clear_pulses == count_before + 1, $sformatf("%0d clear pulses, expected 1", clear_pulses - count_before));
      read_expect(ERRORS, 32'h0, "ERRORS after clear");
      // Two writes in a row give a second clear after the first
      count_before = clear_pulses;
      write_ok(ERRORS, 32'h0, "ERRORS clear 1");
      write_ok(ERRORS, 32'h0, "ERRORS clear 2");
      settle();
      check(clear_pulses == count_before + 2, $sformatf("%0d clear pulses for two writes", clear_pulses - count_before));
    end

    // CTRL.enable reaches the core
    write_ok(CTRL, 32'h1, "enable");
    settle();
    check(core_enable === 1'b1, "core_enable not set");
    write_ok(CTRL, 32'h0, "disable");
    settle();
    check(core_enable === 1'b0, "core_enable not cleared");
  endtask

  // Status age at the real clock ratio: the errors count runs every clk cycle.
  task automatic test_status_age();
    real worst;
    real age;
    worst = 0.0;
    count_errors = 1'b1;
    settle();
    for (int i = 0; i < 300; i++) begin
      apb(1'b0, ERRORS, '0);
      age = (last_data_time - value_end_time[last_rdata[15:0]]) / PCLK_PERIOD;
      if (age > worst) begin
        worst = age;
      end
      idle($urandom_range(0, 3));
    end
    count_errors = 1'b0;
    $display("FIGURE status_age_pclk %0.2f", worst);
    check(worst <= 8.0, $sformatf("status %0.2f pclk cycles old", worst));
    write_ok(ERRORS, 32'h0, "clear after age test");
  endtask

  // COEFFICIENT LOAD AND READ-BACK
  logic [37:0] expected [2048];

  task automatic fill_memory(input logic [37:0] pattern);
    for (int i = 0; i < 2048; i++) begin
      coef_memory[i] = pattern ^ 38'(i);
      expected[i] = pattern ^ 38'(i);
    end
  endtask

  task automatic load_words(input int first, input int count, output int pclk_cycles);
    logic [37:0] word;
    real start;
    start = $realtime;
    write_ok(COEF_INDEX, 32'(first), "load index");
    for (int i = 0; i < count; i++) begin
      word = 38'({$urandom(), $urandom()});
      write_ok(COEF_LO, 32'(word[18:0]) | 32'hFFF8_0000, "COEF_LO");
      write_ok(COEF_HI, 32'(word[37:19]), "COEF_HI");
      expected[(first + i) % 2048] = word;
    end
    pclk_cycles = int'(($realtime - start) / PCLK_PERIOD);
  endtask

  task automatic read_words(input int first, input int count, output int pclk_cycles);
    real start;
    int index;
    start = $realtime;
    write_ok(COEF_INDEX, 32'(first), "read-back index");
    for (int i = 0; i < count; i++) begin
      index = (first + i) % 2048;
      read_expect(COEF_LO, 32'(expected[index][18:0]), $sformatf("COEF_LO of word %0d", index));
      read_expect(COEF_HI, 32'(expected[index][37:19]), $sformatf("COEF_HI of word %0d", index));
    end
    pclk_cycles = int'(($realtime - start) / PCLK_PERIOD);
  endtask

  task automatic check_memory(input string what);
    int wrong;
    wrong = 0;
    for (int i = 0; i < 2048; i++) begin
      if (coef_memory[i] !== expected[i]) begin
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d words differ", what, wrong));
  endtask

  task automatic test_table(input real period, input int words);
    int load_cycles;
    int read_cycles;
    set_clk(period);
    answer_latency = $urandom_range(1, 4);
    load_words($urandom_range(0, 2047), words, load_cycles);
    settle();
    check_memory($sformatf("load at clk %0.3f ns", period));
    read_words($urandom_range(0, 2047), words, read_cycles);
    $display("INFO clk %0.3f ns, latency %0d: %0d words loaded in %0d pclk, read in %0d pclk",
             period, answer_latency, words, load_cycles, read_cycles);
  endtask

  // REFUSALS
  task automatic expect_refused(input bit write, input logic [11:0] address, input string what);
    int count_before;
    count_before = request_count;
    apb(write, address, 32'h7FFFF);
    check(last_done && last_error, $sformatf("%s: not refused", what));
    check(last_cycles == 3, $sformatf("%s: refusal took %0d cycles", what, last_cycles));
    check(!write ? last_rdata == '0 : 1'b1, $sformatf("%s: refused read gave data", what));
    idle(6);
    check(request_count == count_before, $sformatf("%s: a request reached the core", what));
  endtask

  task automatic test_refusals();
    int count_before;

    write_ok(COEF_INDEX, 32'd100, "index");
    write_ok(INFL_SCALE, 32'd9, "scale");

    // Enable set
    write_ok(CTRL, 32'h1, "enable");
    expect_refused(1'b1, COEF_HI, "COEF_HI write while enabled");
    expect_refused(1'b0, COEF_LO, "COEF_LO read while enabled");
    expect_refused(1'b1, INFL_SCALE, "INFL_SCALE write while enabled");
    read_expect(INFL_SCALE, 32'd9, "INFL_SCALE kept");
    read_expect(COEF_INDEX, 32'd100, "index kept after refusals");
    write_ok(COEF_LO, 32'h1234, "COEF_LO write while enabled");
    write_ok(COEF_INDEX, 32'd101, "COEF_INDEX write while enabled");
    write_ok(CTRL, 32'h0, "disable");

    // Busy
    core_busy_next = 1'b1;
    settle();
    expect_refused(1'b1, COEF_HI, "COEF_HI write while busy");
    expect_refused(1'b0, COEF_LO, "COEF_LO read while busy");
    expect_refused(1'b1, INFL_SCALE, "INFL_SCALE write while busy");
    write_ok(CTRL, 32'h1, "CTRL write while busy");
    write_ok(CTRL, 32'h0, "CTRL write while busy");
    read_expect(COEF_INDEX, 32'd101, "index kept while busy");
    core_busy_next = 1'b0;
    settle();

    // Core in reset
    rst_n = 1'b0;
    idle(4);
    read_expect(STATUS, 32'h10, "STATUS.core_reset");
    expect_refused(1'b1, COEF_HI, "COEF_HI write in core reset");
    expect_refused(1'b0, COEF_LO, "COEF_LO read in core reset");
    count_before = clear_pulses;
    expect_refused(1'b1, ERRORS, "ERRORS write in core reset");
    write_ok(INFL_SCALE, 32'd10, "INFL_SCALE write in core reset");
    write_ok(COEF_INDEX, 32'd102, "COEF_INDEX write in core reset");
    write_ok(COEF_LO, 32'h55, "COEF_LO write in core reset");
    read_expect(COEF_INDEX, 32'd102, "index in core reset");
    rst_n = 1'b1;
    settle();
    check(clear_pulses == count_before, "refused ERRORS write sent a clear");
    read_expect(STATUS, 32'h0, "STATUS after core reset");
    read_expect(INFL_SCALE, 32'd10, "INFL_SCALE kept over core reset");

    // A word that meets the busy core is discarded and flagged
    fill_memory(38'h2A_AAAA_AAAA);
    write_ok(COEF_INDEX, 32'd7, "index 7");
    write_ok(COEF_LO, 32'h11, "lo");
    core_busy_next = 1'b1;
    idle(1);
    write_ok(COEF_HI, 32'h22, "COEF_HI taken count_before busy is seen");
    settle();
    check_memory("discarded word");
    read_expect(STATUS, 32'h41, "STATUS.coef_lost with busy");
    core_busy_next = 1'b0;
    settle();
    read_expect(STATUS, 32'h40, "STATUS.coef_lost stays");
    write_ok(ERRORS, 32'h0, "clear coef_lost");
    read_expect(STATUS, 32'h0, "STATUS.coef_lost cleared");

    // A fetch that meets the busy core ends with an error
    write_ok(COEF_INDEX, 32'd7, "index 7");
    core_busy_next = 1'b1;
    apb(1'b0, COEF_LO, '0);
    check(last_done && last_error, "fetch from the busy core not refused");
    read_expect(STATUS, 32'h41, "STATUS.coef_lost after a lost fetch");
    core_busy_next = 1'b0;
    settle();
    write_ok(ERRORS, 32'h0, "clear coef_lost");

    // Core reset clears coef_lost
    write_ok(COEF_LO, 32'h11, "lo");
    core_busy_next = 1'b1;
    idle(1);
    write_ok(COEF_HI, 32'h22, "word for the busy core");
    settle();
    read_expect(STATUS, 32'h41, "coef_lost count_before core reset");
    core_busy_next = 1'b0;
    rst_n = 1'b0;
    idle(6);
    rst_n = 1'b1;
    settle();
    read_expect(STATUS, 32'h0, "coef_lost cleared by core reset");
  endtask

  // RESETS IN MID-TRANSFER
  // Loads words while one domain is reset at a random moment. Every word is whole or absent,
  // and only the last word sent count_before the reset may be absent.
  task automatic test_reset_during_load(input bit apb_reset, input real period);
    int first;
    int sent;
    int refused;
    int lost;
    int partial;
    real when;
    real reset_time;
    real last_sent_time;
    int last_sent_index;
    logic [37:0] word;
    logic [37:0] old_words [2048];
    bit reset_done;
    bit reset_seen;
    bit reset_started;
    bit started_before_low;
    int uncertain_index;
    logic [37:0] uncertain_word;
    set_clk(period);
    answer_latency = $urandom_range(1, 4);
    fill_memory(38'({$urandom(), $urandom()}));
    foreach (old_words[i]) begin
      old_words[i] = coef_memory[i];
    end
    write_ok(CTRL, 32'h0, "disable");
    first = $urandom_range(0, 2047);
    write_ok(COEF_INDEX, 32'(first), "index");
    when = $urandom_range(20, 200) * PCLK_PERIOD + $urandom_range(0, 9999) / 1000.0;
    sent = 0;
    refused = 0;
    reset_done = 1'b0;
    reset_seen = 1'b0;
    reset_started = 1'b0;
    uncertain_index = -1;
    last_sent_index = -1;
    fork
      begin
        #(when);
        reset_time = $realtime;
        reset_started = 1'b1;
        if (apb_reset) begin
          presetn = 1'b0;
        end else begin
          rst_n = 1'b0;
        end
        #($urandom_range(1, 60) * 1.0);
        presetn = 1'b1;
        rst_n = 1'b1;
        reset_done = 1'b1;
      end
      begin
        while (!reset_done || sent < 40) begin
          int index;
          index = (first + sent) % 2048;
          word = 38'({$urandom(), $urandom()});
          if (!presetn || prst) begin
            idle(8);
            continue;
          end
          if (reset_done && !reset_seen) begin
            reset_seen = 1'b1;
            idle(8);
            if (apb_reset) begin
              write_ok(COEF_INDEX, 32'(index), "index after presetn");
            end
          end
          started_before_low = reset_started;
          apb(1'b1, COEF_LO, 32'(word[18:0]));
          if (!last_done) begin
            continue;
          end
          apb(1'b1, COEF_HI, 32'(word[37:19]));
          if (!last_done) begin
            continue;
          end
          if (last_error) begin
            refused++;
            idle(20);
            continue;
          end
          expected[index] = word;
          // An APB reset between the two halves may have cleared the staged low half
          if (apb_reset && reset_started && !started_before_low) begin
            uncertain_index = index;
            uncertain_word = {word[37:19], 19'h0};
          end
          if (!reset_done) begin
            last_sent_index = index;
            last_sent_time = $realtime;
          end
          sent++;
        end
      end
    join
    settle();
    lost = 0;
    partial = 0;
    for (int i = 0; i < 2048; i++) begin
      if (coef_memory[i] !== expected[i]) begin
        if (coef_memory[i] === old_words[i] && i == last_sent_index) begin
          lost++;
        end else if (i == uncertain_index && coef_memory[i] === uncertain_word) begin
          lost += 0;
        end else begin
          partial++;
        end
      end
    end
    check(partial == 0, $sformatf("reset during load: %0d words wrong", partial));
    $display("INFO %s at %0.1f ns during load, clk %0.3f ns: %0d words, %0d refused, %0d lost in flight",
             apb_reset ? "presetn" : "rst_n", reset_time, period, sent, refused, lost);
  endtask

  // A presetn glitch right after a posted word, with clk slower than pclk: the word is whole or absent.
  task automatic test_presetn_glitch();
    logic [37:0] word;
    logic [37:0] old_word;
    int written;
    written = 0;
    for (int trial = 0; trial < 12; trial++) begin
      set_clk(30.0 + $urandom_range(0, 15000) / 1000.0);
      answer_latency = 1;
      word = 38'({$urandom(), $urandom()});
      old_word = coef_memory[trial];
      write_ok(COEF_INDEX, 32'(trial), "glitch index");
      write_ok(COEF_LO, 32'(word[18:0]), "glitch lo");
      write_ok(COEF_HI, 32'(word[37:19]), "glitch hi");
      #($urandom_range(0, 30000) / 1000.0);
      presetn = 1'b0;
      #1 presetn = 1'b1;
      idle(40);
      check(coef_memory[trial] === word || coef_memory[trial] === old_word,
            $sformatf("presetn glitch: word %0d is %h, neither %h nor %h", trial, coef_memory[trial], word, old_word));
      if (coef_memory[trial] === word) begin
        written++;
      end
    end
    $display("INFO presetn glitch after a posted word: %0d of 12 written", written);
    set_clk(CLK_REAL);
  endtask

  // Holds one reset in mid-fetch and checks the outcome of the waiting access.
  task automatic test_reset_during_fetch();
    set_clk(37.0);
    answer_latency = 4;
    write_ok(COEF_INDEX, 32'd3, "index");
    fork
      apb(1'b0, COEF_LO, '0);
      begin
        idle(3);
        rst_n = 1'b0;
        idle(20);
        rst_n = 1'b1;
      end
    join
    check(last_done && last_error, "fetch ended by a core reset did not end with an error");
    check(last_cycles < 30, $sformatf("fetch ended by a core reset took %0d cycles", last_cycles));
    idle(40);
    read_expect(COEF_INDEX, 32'd3, "index kept over a core reset");
    read_expect(STATUS, 32'h0, "STATUS after fetch and core reset");
    set_clk(CLK_REAL);
  endtask

  // The APB reset alone keeps the core running and clears only the pclk registers.
  task automatic test_apb_reset_alone();
    int count_before;
    write_ok(INFL_SCALE, 32'd21, "scale");
    write_ok(CTRL, 32'h1, "enable");
    write_ok(COEF_INDEX, 32'd99, "index");
    write_ok(COEF_LO, 32'h3_0303, "lo");
    errors_value = 32'h0908_0706;
    errors_load++;
    turnaround_next = 8'd5;
    core_busy_next = 1'b1;
    settle();
    presetn = 1'b0;
    for (int i = 0; i < 6; i++) begin
      @(negedge pclk);
      if (i >= 2) begin
        check(pready === 1'b0, "pready during presetn");
      end
    end
    #3 presetn = 1'b1;
    settle();
    check(core_enable === 1'b0, "core_enable still set after presetn");
    read_expect(CTRL, 32'h0, "CTRL after presetn");
    read_expect(INFL_SCALE, 32'h0, "INFL_SCALE after presetn");
    read_expect(COEF_INDEX, 32'h0, "COEF_INDEX after presetn");
    read_expect(ERRORS, 32'h0908_0706, "ERRORS kept over presetn");
    read_expect(TURNAROUND, 32'h5, "TURNAROUND kept over presetn");
    read_expect(STATUS, 32'h1, "STATUS busy kept over presetn");
    core_busy_next = 1'b0;
    settle();
    // The staged low half was cleared
    fill_memory(38'h0);
    count_before = request_count;
    write_ok(COEF_HI, 32'h1, "COEF_HI after presetn");
    settle();
    check(coef_memory[0] === {19'h1, 19'h0}, $sformatf("staged half not cleared: %h", coef_memory[0]));
    // The core reset alone clears the core fields
    rst_n = 1'b0;
    idle(5);
    read_expect(ERRORS, 32'h0, "ERRORS in rst_n");
    read_expect(TURNAROUND, 32'h0, "TURNAROUND in rst_n");
    turnaround_next = 8'd0;
    rst_n = 1'b1;
    settle();
    read_expect(ERRORS, 32'h0, "ERRORS after rst_n");
    read_expect(TURNAROUND, 32'h0, "TURNAROUND after rst_n");
  endtask

  // FIRST TRANSFER AFTER A RESET
  // Raises the reset between two edges and starts an access whose setup is sampled on edge n.
  task automatic first_access(input bit apb_reset, input int setup_edge, input real phase);
    if (apb_reset) begin
      presetn = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    idle(6);
    #(phase);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (setup_edge - 1) @(posedge pclk);
    #1;
  endtask

  task automatic test_first_transfer();
    real phase;
    for (int trial = 0; trial < 4; trial++) begin
      phase = $urandom_range(500, 8000) / 1000.0;

      // APB: setup on edge 4 is ignored, on edge 5 taken
      first_access(1'b1, 4, phase);
      apb(1'b1, CTRL, 32'h1, 8);
      check(!last_done, "APB access with setup on edge 4 after presetn was answered");
      idle(2);
      read_expect(CTRL, 32'h0, "access on edge 4 after presetn had an effect");
      first_access(1'b1, 5, phase);
      apb(1'b1, CTRL, 32'h1);
      check(last_done && !last_error && last_cycles == 3, "APB access with setup on edge 5 after presetn");
      read_expect(CTRL, 32'h1, "access on edge 5 after presetn");
      write_ok(CTRL, 32'h0, "disable");

      // Core accesses: setup on edge 4 after rst_n is refused, on edge 5 taken
      write_ok(COEF_INDEX, 32'd50, "index");
      write_ok(COEF_LO, 32'h0, "lo");
      first_access(1'b0, 4, phase);
      apb(1'b1, COEF_HI, 32'h1);
      check(last_done && last_error && last_cycles == 3, "COEF_HI on edge 4 after rst_n not refused");
      first_access(1'b0, 5, phase);
      apb(1'b1, COEF_HI, 32'h1);
      check(last_done && !last_error, "COEF_HI on edge 5 after rst_n refused");
      read_expect(COEF_INDEX, 32'd51, "one word taken after rst_n");
    end
  endtask

  // SEQUENCE
  int load_cycles;
  int read_cycles;
  real ratios [6] = '{1.176, 0.9, 3.3, 9.7, 14.1, 23.0};

  initial begin
    void'($urandom(7));
    start_up();
    test_registers();
    test_status_age();
    test_refusals();
    fill_memory(38'h0);

    // Full table at the real clock ratio
    set_clk(CLK_REAL);
    answer_latency = 3;
    load_words(0, 2048, load_cycles);
    idle(4);
    check_memory("full table");
    read_words(0, 2048, read_cycles);
    $display("FIGURE coef_table_load_pclk %0d", load_cycles);
    $display("FIGURE coef_table_read_pclk %0d", read_cycles);

    foreach (ratios[i]) begin
      test_table(ratios[i] * (0.95 + $urandom_range(0, 100) / 1000.0), 24);
    end
    set_clk(CLK_REAL);
    write_ok(COEF_INDEX, 32'd2047, "last index");
    write_ok(COEF_LO, 32'h0, "lo");
    write_ok(COEF_HI, 32'h0, "hi");
    read_expect(COEF_INDEX, 32'd0, "index wraps to 0");

    for (int i = 0; i < 4; i++) begin
      test_reset_during_load(1'b1, ratios[$urandom_range(0, 5)]);
      test_reset_during_load(1'b0, ratios[$urandom_range(0, 5)]);
    end
    set_clk(CLK_REAL);
    test_presetn_glitch();
    test_reset_during_fetch();
    test_apb_reset_alone();
    test_first_transfer();

    if (failures == 0) begin
      $display("PASS apb_regs_tb");
    end else begin
      $fatal(1, "FAIL apb_regs_tb: %0d misses", failures);
    end
    $finish;
  end

endmodule
