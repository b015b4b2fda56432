`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_PCLK_CYCLES = 10;
  localparam int CHECK_CLK_CYCLES = 800;
  localparam int GRID_BEATS = 256;
  localparam int REPORT_LIMIT = 20;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic [63:0] chg_data;
  logic        chg_valid;
  logic        chg_first;
  logic [63:0] pot_data;
  logic [4:0]  pot_exp;
  logic        pot_valid;
  logic        pot_first;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  conv3d dut (.*);

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  // MEMORY ENABLES AT THE MACRO PINS
  localparam int MEMORIES = 10;
  localparam string MEMORY_NAMES [MEMORIES] = '{
    "u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_bank4",
    "u_bank5", "u_bank6", "u_bank7", "u_coef", "u_tags"};

  logic [MEMORIES-1:0] chip_enable;
  logic [MEMORIES-1:0] write_enable;

  assign chip_enable = {dut.u_tags.u_macro.ce_in, dut.u_coef.u_macro.ce_in,
                        dut.u_bank7.u_macro.ce_in, dut.u_bank6.u_macro.ce_in,
                        dut.u_bank5.u_macro.ce_in, dut.u_bank4.u_macro.ce_in,
                        dut.u_bank3.u_macro.ce_in, dut.u_bank2.u_macro.ce_in,
                        dut.u_bank1.u_macro.ce_in, dut.u_bank0.u_macro.ce_in};
  assign write_enable = {dut.u_tags.u_macro.we_in, dut.u_coef.u_macro.we_in,
                         dut.u_bank7.u_macro.we_in, dut.u_bank6.u_macro.we_in,
                         dut.u_bank5.u_macro.we_in, dut.u_bank4.u_macro.we_in,
                         dut.u_bank3.u_macro.we_in, dut.u_bank2.u_macro.we_in,
                         dut.u_bank1.u_macro.we_in, dut.u_bank0.u_macro.we_in};

  // CHECKS AT EVERY EDGE
  // Each check reads the values that the edge samples, from the end of reset on.
  bit checking = 1'b0;
  int clk_edges = 0;
  int pclk_edges = 0;
  int unknown = 0;
  int memory_enables_seen = 0;
  int pready_seen = 0;
  int pslverr_seen = 0;
  bit unknown_at_start;

  function automatic void report_unknown(string signal, string clock, int edge_number);
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      $display("UNKNOWN %s at %s edge %0d after reset (%0t)", signal, clock, edge_number, $realtime);
    end
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      clk_edges++;
      if ($isunknown(pot_valid)) report_unknown("pot_valid", "clk", clk_edges);
      if ($isunknown(pot_first)) report_unknown("pot_first", "clk", clk_edges);
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if ($isunknown(chip_enable[memory])) report_unknown({MEMORY_NAMES[memory], " chip enable"}, "clk", clk_edges);
        if ($isunknown(write_enable[memory])) report_unknown({MEMORY_NAMES[memory], " write enable"}, "clk", clk_edges);
      end
      if (|chip_enable === 1'b1) memory_enables_seen++;
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      pclk_edges++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", "pclk", pclk_edges);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", "pclk", pclk_edges);
      if (apb_pready === 1'b1) pready_seen++;
      if (apb_pready === 1'b1 && apb_pslverr === 1'b1) pslverr_seen++;
    end
  end

  // APB ACCESS
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $assertoff;
    rst_n = 1'b0;
    presetn = 1'b0;
    chg_data = '0;
    chg_valid = 1'b0;
    chg_first = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // The outputs start unknown, or the simulator is not running in four states.
    @(posedge clk);
    unknown_at_start = $isunknown({pot_valid, pot_first, chip_enable, write_enable});

    // Both resets from an unknown start; the RTL's assertions wait until they have acted.
    repeat (4) @(posedge pclk);
    $asserton;
    repeat (RESET_PCLK_CYCLES - 4) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    checking = 1'b1;

    fork
      begin
        // registers: ID, enable, a refused INFL_SCALE write, STATUS
        repeat (5) @(posedge pclk);
        apb_access(1'b0, 12'h000, 32'h0);
        apb_access(1'b1, 12'h004, 32'h1);
        apb_access(1'b1, 12'h010, 32'h1F);
        apb_access(1'b0, 12'h008, 32'h0);
      end
      begin
        // a short grid start once the enable has crossed
        repeat (260) @(posedge clk);
        for (int beat = 0; beat < GRID_BEATS; beat++) begin
          @(negedge clk);
          chg_valid = 1'b1;
          chg_first = beat == 0;
          chg_data = {16'(beat), 16'(beat + 1), 16'(-beat), 16'(3 * beat)};
        end
        @(negedge clk);
        chg_valid = 1'b0;
        chg_first = 1'b0;
      end
    join

    while (clk_edges < CHECK_CLK_CYCLES) @(posedge clk);
    $display("reset_x: unknown at start %0d", unknown_at_start);
    $display("reset_x: %0d clk edges, %0d pclk edges checked, %0d unknown values", clk_edges, pclk_edges, unknown);
    $display("reset_x: %0d clk edges with a chip enable, %0d APB completions, %0d with PSLVERR",
             memory_enables_seen, pready_seen, pslverr_seen);
    if (unknown != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
