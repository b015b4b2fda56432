`timescale 1ns/1ps

// Smoke bench of the core: one case through the top, east stream against the model.
module conv3d_smoke_tb;

  // SETTINGS
  string       case_dir;
  int          gap_percent;
  int          seed;
  int          grids;
  int          coef_by_apb;
  int          timeout_cycles;
  string       scenario;
  logic [31:0] errors_expected;

  // PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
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
  logic [7:0]  scan_out;

  always #0.588 clk = !clk;
  always #5 pclk = !pclk;

  conv3d u_dut (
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
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // CASE FILES
  logic [63:0] charge [8192];
  logic [38:0] table_words [2048];
  logic [7:0]  scale [1];
  logic [68:0] expected [8192];

  task automatic read_expected(string path);
    int file;
    int code;
    int exponent;
    longint unsigned data;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    for (int beat = 0; beat < 8192; beat++) begin
      code = $fscanf(file, "%h %h\n", exponent, data);
      if (code != 2)
        $fatal(1, "%s: line %0d unreadable", path, beat + 1);
      expected[beat] = {exponent[4:0], data};
    end
    $fclose(file);
  endtask

  // APB
  // Inputs change at the falling edge, so no sampling edge races them.
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data_in, output logic [31:0] data_out);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data_in;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready)
      @(negedge pclk);
    data_out = apb_prdata;
    if (apb_pslverr)
      $error("APB access to %03h ended with PSLVERR", address);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0, data);
  endtask

  // EAST STREAM CHECK
  int     received;
  int     mismatches;
  longint cycle;
  longint first_in;
  longint last_in;
  longint last_out;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (rst_n && pot_valid) begin
      if ((received % 8192 == 0) != pot_first)
        $display("MISMATCH beat %0d: pot_first %0b", received, pot_first);
      if ({pot_exp, pot_data} !== expected[received % 8192]) begin
        mismatches++;
        if (mismatches <= 40)
          $display("MISMATCH beat %0d: got %02h %016h, expected %02h %016h", received % 8192, pot_exp, pot_data,
                 expected[received % 8192][68:64], expected[received % 8192][63:0]);
      end
      received++;
      last_out = cycle;
    end
  end

  // PASS FIGURES
  // Cycles of each pass's first read and last write, at the counters (the
  // banks see both two cycles later).
  longint pass_first_read [7];
  longint pass_last_write [7];
  longint last_lane_out;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.read_first)
        pass_first_read[u_dut.pass] = cycle;
      if (u_dut.write_last)
        pass_last_write[u_dut.pass] = cycle;
      if (u_dut.ix && (u_dut.out_valid[0] || u_dut.out_valid[1]))
        last_lane_out = cycle;
    end
  end

  task automatic print_budget();
    string names [7] = '{"", "FX", "FY", "FZ", "IZ", "IY", "IX"};
    $display("FIGURE FX: first beat in to last write %0d cycles", pass_last_write[1] - first_in + 1);
    for (int pass = 2; pass <= 5; pass++)
      $display("FIGURE %s: turnaround %0d, first read to last write %0d cycles", names[pass],
               pass_first_read[pass] - pass_last_write[pass - 1], pass_last_write[pass] - pass_first_read[pass] + 1);
    $display("FIGURE IX: turnaround %0d, first read to last lane output %0d, to last beat out %0d cycles",
             pass_first_read[6] - pass_last_write[5], last_lane_out - pass_first_read[6] + 1,
             last_out - pass_first_read[6] + 1);
  endtask

  // IDLE BANKS
  // No bank may stay enabled once the engine has been idle for a few cycles.
  int idle_cycles;

  always @(posedge clk) begin
    if (!rst_n || u_dut.pass != 3'd0) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
      if (idle_cycles == 4) begin
        for (int b = 0; b < 8; b++) begin
          if (u_dut.bank_ce[b]) begin
            mismatches++;
            $display("MISMATCH bank %0d still enabled while idle", b);
          end
        end
      end
    end
  end

  // BANK IMAGES
  // With +banks=DIR (from bank_images.py), the banks and the tag macro are
  // compared with the model's grid and tags after each of FX to IY, which
  // checks the bank map and the tag layout themselves.
  string       bank_dir;
  logic [38:0] image [8 * 2048];
  logic [31:0] tag_image [128];
  int          image_misses;

  function automatic logic [38:0] bank_word(int b, int address);
    case (b)
      0: return u_dut.u_bank0.u_macro.memory[address];
      1: return u_dut.u_bank1.u_macro.memory[address];
      2: return u_dut.u_bank2.u_macro.memory[address];
      3: return u_dut.u_bank3.u_macro.memory[address];
      4: return u_dut.u_bank4.u_macro.memory[address];
      5: return u_dut.u_bank5.u_macro.memory[address];
      6: return u_dut.u_bank6.u_macro.memory[address];
      default: return u_dut.u_bank7.u_macro.memory[address];
    endcase
  endfunction

  task automatic check_banks(string name);
    int misses;
    $readmemh({bank_dir, "/", name, ".hex"}, image);
    misses = 0;
    for (int b = 0; b < 8; b++) begin
      for (int address = 0; address < 2048; address++) begin
        if (bank_word(b, address) !== image[2048 * b + address]) begin
          misses++;
          if (misses <= 4)
            $display("MISMATCH after %s: bank %0d address %0d holds %010h, expected %010h", name, b, address,
                     bank_word(b, address), image[2048 * b + address]);
        end
      end
    end
    $display("FIGURE banks after %s: %0d of 16384 words differ", name, misses);
    image_misses += misses;

    // FY and IZ write the upper half of u_tags, the other passes the lower one
    $readmemh({bank_dir, "/", name, "_tags.hex"}, tag_image);
    misses = 0;
    for (int word = 0; word < 128; word++) begin
      automatic int address = word + (((name == "FY") || (name == "IZ")) ? 128 : 0);
      if (u_dut.u_tags.u_macro.memory[address] !== tag_image[word]) begin
        misses++;
        if (misses <= 4)
          $display("MISMATCH after %s: tag word %0d holds %08h, expected %08h", name, address,
                   u_dut.u_tags.u_macro.memory[address], tag_image[word]);
      end
    end
    $display("FIGURE tags after %s: %0d of 128 words differ", name, misses);
    image_misses += misses;
  endtask

  initial begin : bank_watch
    static string names [7] = '{"", "", "FX", "FY", "FZ", "IZ", "IY"};
    image_misses = 0;
    if ($value$plusargs("banks=%s", bank_dir)) begin
      forever begin
        @(posedge clk);
        if (u_dut.pass_start && u_dut.pass >= 3'd2) begin
          automatic int pass_now = int'(u_dut.pass);
          repeat (3) @(posedge clk);
          check_banks(names[pass_now]);
        end
      end
    end
  end

  // WEST STREAM
  // Idle cycles may carry chg_first without chg_valid, which must be ignored.
  task automatic send_beats(int count, int with_first, int timed = 1);
    for (int beat = 0; beat < count; beat++) begin
      while ($urandom_range(99) < gap_percent) begin
        chg_valid = 1'b0;
        chg_first = 1'($urandom_range(1));
        @(negedge clk);
      end
      chg_data = charge[beat];
      chg_valid = 1'b1;
      chg_first = (beat == 0) && (with_first != 0);
      if (timed != 0 && beat == 0)
        first_in = cycle;
      if (timed != 0)
        last_in = cycle;
      @(negedge clk);
    end
    chg_valid = 1'b0;
    chg_first = 1'b0;
  endtask

  task automatic send_grid();
    send_beats(8192, 1);
  endtask

  task automatic wait_grid(int grid);
    int waited;
    waited = 0;
    while (received < 8192 * (grid + 1)) begin
      @(posedge clk);
      waited++;
      if (waited > timeout_cycles)
        $fatal(1, "timeout: %0d beats received", received);
    end
    $display("FIGURE grid %0d: first in to last out %0d cycles, last in to last out %0d cycles",
             grid, last_out - first_in + 1, last_out - last_in);
    print_budget();
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] turn;

    // flops start random, so checks wait until the reset has reached them
    $assertoff;
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/workload";
    if (!$value$plusargs("gaps=%d", gap_percent))
      gap_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("grids=%d", grids))
      grids = 1;
    if (!$value$plusargs("coef_apb=%d", coef_by_apb))
      coef_by_apb = 0;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "plain";
    void'($urandom(seed));
    timeout_cycles = 60000 * grids + 400000;

    $readmemh({case_dir, "/charge.hex"}, charge);
    $readmemh({case_dir, "/coef.hex"}, table_words);
    $readmemh({case_dir, "/scale.hex"}, scale);
    read_expected({case_dir, "/potential.hex"});

    cycle = 0;
    received = 0;
    mismatches = 0;
    repeat (3) @(negedge pclk);
    $asserton;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);

    // coefficient table
    if (coef_by_apb != 0) begin
      apb_write(12'h020, 32'd0);
      for (int word = 0; word < 2048; word++) begin
        apb_write(12'h024, {13'd0, table_words[word][18:0]});
        apb_write(12'h028, {13'd0, table_words[word][37:19]});
      end
    end else begin
      for (int word = 0; word < 2048; word++)
        u_dut.u_coef.u_macro.memory[word] = table_words[word];
    end
    apb_write(12'h010, {27'd0, scale[0][4:0]});
    apb_write(12'h004, 32'd1);
    repeat (4) @(posedge pclk);

    errors_expected = 32'd0;
    case (scenario)
      // grids that precede the real one and are discarded
      "abort": begin
        @(negedge clk);
        send_beats(3000, 1);
        errors_expected = 32'h0000_0100;
      end
      "short": begin
        @(negedge clk);
        send_beats(8191, 1);
        errors_expected = 32'h0000_0100;
      end
      "disabled": begin
        apb_write(12'h004, 32'd0);
        repeat (4) @(negedge pclk);
        @(negedge clk);
        send_beats(100, 1);
        apb_write(12'h004, 32'd1);
        repeat (4) @(negedge pclk);
        errors_expected = 32'h0063_0001;
      end
      // the enable falls while the stream runs, so the abort meets FX writes
      "abort_disabled": begin
        fork
          begin
            repeat (1500) @(negedge clk);
            apb_write(12'h004, 32'd0);
          end
        join_none
        @(negedge clk);
        send_beats(3000, 1);
        send_beats(50, 1, 0);
        repeat (20) @(negedge clk);
        apb_write(12'h004, 32'd1);
        repeat (4) @(negedge pclk);
        errors_expected = 32'h0031_0101;
      end
      default: ;
    endcase

    for (int grid = 0; grid < grids; grid++) begin
      @(negedge clk);
      send_grid();
      if (scenario == "extra") begin
        // beats past 8,192, then a grid that meets the running one
        send_beats(20, 0, 0);
        repeat (12000) @(negedge clk);
        send_beats(30, 1, 0);
        errors_expected = {8'(20 * (grid + 1)), 8'(29 * (grid + 1)), 8'd0, 8'(grid + 1)};
      end
      wait_grid(grid);
    end

    repeat (20) @(posedge pclk);
    apb_read(12'h014, turn);
    apb_read(12'h008, status);
    $display("FIGURE turnaround %0d cycles (register), %0d (hierarchy)", turn[7:0],
             u_dut.u_pass_ctrl.turnaround);
    apb_read(12'h00c, status);
    if (status != errors_expected) begin
      mismatches++;
      $display("MISMATCH ERRORS %08h, expected %08h", status, errors_expected);
    end
    mismatches += image_misses;
    if (mismatches == 0)
      $display("PASS %s: %0d beats match", case_dir, received);
    else
      $display("FAIL %s: %0d mismatches (beats, bank words and counts) in %0d beats", case_dir, mismatches, received);
    $finish;
  end

endmodule
