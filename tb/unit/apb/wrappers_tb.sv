// Unit bench of the reset synchroniser, bit synchroniser, clock gate and memory wrappers.
module wrappers_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;
  logic sync_in = 1'b0;
  logic sync_out;
  logic gate_enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic scan_en = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [10:0] addr_big = '0;
  logic [38:0] wdata_big = '0;
  logic [38:0] rdata_big;
  logic [7:0] addr_small = '0;
  logic [31:0] wdata_small = '0;
  logic [31:0] rdata_small;
  int errors = 0;
  int gated_edges = 0;

  always #5 clk = !clk;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  sync_bit u_sync_bit (
    .clk (clk),
    .d   (sync_in),
    .q   (sync_out)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  sram_2048x39 u_big (
    .clk     (clk),
    .ce      (ce),
    .we      (we),
    .addr    (addr_big),
    .wdata   (wdata_big),
    .rdata   (rdata_big),
    .scan_en (scan_en)
  );

  sram_256x32 u_small (
    .clk     (clk),
    .ce      (ce),
    .we      (we),
    .addr    (addr_small),
    .wdata   (wdata_small),
    .rdata   (rdata_small),
    .scan_en (scan_en)
  );

  always @(posedge gated_clk) gated_edges++;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("MISS %0t: %s", $time, what);
    end
  endtask

  task automatic access(input bit write, input int address, input logic [38:0] value);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr_big = address[10:0];
    addr_small = address[7:0];
    wdata_big = value;
    wdata_small = value[31:0];
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  // RESET RELEASE AND ASSERTION
  task automatic reset_release_edges();
    int edges;
    @(negedge clk);
    #2 rst_n = 1'b1;
    edges = 0;
    while (rst) begin
      @(posedge clk);
      edges++;
      #1;
    end
    check(edges == 4, $sformatf("reset released after %0d edges, expected 4", edges));
  endtask

  initial begin
    logic [38:0] pattern;
    int edges;

    repeat (3) @(posedge clk);
    #1 check(rst === 1'b1, "reset not asserted while rst_n is low");
    reset_release_edges();

    // Short pulse between two edges
    repeat (3) @(posedge clk);
    #3 rst_n = 1'b0;
    #1 rst_n = 1'b1;
    edges = 0;
    while (!rst && edges < 4) begin
      @(posedge clk);
      edges++;
      #1;
    end
    check(rst === 1'b1, "one-nanosecond reset pulse was missed");
    check(edges == 2, $sformatf("reset asserted after %0d edges, expected 2", edges));
    while (rst) begin
      @(posedge clk);
      edges++;
      #1;
    end
    check(edges == 4, $sformatf("short pulse: reset released %0d edges after rst_n rose, expected 4", edges));

    // Long reset in the middle of operation
    repeat (2) @(posedge clk);
    #4 rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #1 check(rst === 1'b1, "reset not asserted during a long rst_n");
    reset_release_edges();

    // BIT SYNCHRONISER
    @(negedge clk);
    sync_in = 1'b1;
    @(posedge clk);
    #1 check(sync_out === 1'b0, "synchroniser passed the bit after one edge");
    @(posedge clk);
    #1 check(sync_out === 1'b1, "synchroniser did not pass the bit after two edges");

    // CLOCK GATE
    gated_edges = 0;
    repeat (4) @(posedge clk);
    check(gated_edges == 0, "closed gate passed a clock edge");
    @(negedge clk);
    gate_enable = 1'b1;
    repeat (4) @(posedge clk);
    #1 check(gated_edges == 4, $sformatf("open gate passed %0d of 4 edges", gated_edges));
    @(negedge clk);
    gate_enable = 1'b0;
    test_enable = 1'b1;
    gated_edges = 0;
    repeat (3) @(posedge clk);
    #1 check(gated_edges == 3, "test enable did not open the gate");
    @(negedge clk);
    test_enable = 1'b0;

    // MEMORY WRAPPERS
    pattern = 39'h5a5a5a5a5a;
    access(1'b1, 5, pattern);
    access(1'b1, 6, ~pattern);
    access(1'b0, 5, '0);
    check(rdata_big === pattern, "2048x39 read after write");
    check(rdata_small === pattern[31:0], "256x32 read after write");
    access(1'b1, 5, 39'h1);
    access(1'b0, 5, '0);
    check(rdata_big === 39'h1, "2048x39 write did not replace the word");
    check(rdata_small === 32'h1, "256x32 write did not replace the word");
    repeat (3) @(posedge clk);
    #1 check(rdata_big === 39'h1, "2048x39 output did not hold");
    access(1'b1, 7, pattern);
    check(rdata_big === 39'h1, "2048x39 output changed on a write");
    access(1'b0, 6, '0);
    check(rdata_big === ~pattern, "2048x39 second word");

    // Scan shift blocks every access
    scan_en = 1'b1;
    access(1'b1, 6, 39'h0);
    access(1'b0, 5, '0);
    check(rdata_big === ~pattern, "2048x39 read or write during scan shift");
    check(rdata_small === ~pattern[31:0], "256x32 read or write during scan shift");
    scan_en = 1'b0;
    access(1'b0, 6, '0);
    check(rdata_big === ~pattern, "2048x39 word changed by a write during scan shift");
    check(rdata_small === ~pattern[31:0], "256x32 word changed by a write during scan shift");

    if (errors == 0) begin
      $display("PASS wrappers_tb");
    end else begin
      $fatal(1, "FAIL wrappers_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
