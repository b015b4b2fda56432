diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -17,7 +17,7 @@
   output logic        pslverr,
   // to the core
   output logic        core_enable,
-  output logic [4:0]  infl_scale,
+  output logic [4:0]  core_scale,
   output logic        coef_write,
   output logic        coef_fetch,
   output logic [10:0] coef_waddr,
@@ -62,6 +62,7 @@
   logic          core_side_reset;
   access_state_t state;
   logic          ctrl_enable;
+  logic [4:0]    infl_scale;
   logic [10:0]   coef_index;
   logic [18:0]   staged_lo;
   logic [18:0]   fetched_hi;
@@ -235,6 +236,15 @@
     .q   (core_enable)
   );
 
+  // The core's copy of INFL_SCALE follows the register only while the synchronised enable is clear.
+  // An APB reset clears both registers at once, and a grid may still start on the enable for two clk
+  // edges after that, so the copy must keep the scale that the enable was set with.
+  always_ff @(posedge clk) begin
+    if (!core_enable) begin
+      core_scale <= infl_scale;
+    end
+  end
+
   coef_crossing u_coef_crossing (
     .pclk        (pclk),
     .pclk_reset  (crossing_reset),
@@ -258,11 +268,14 @@
     .coef_rdata  (coef_rdata)
   );
 
+  // An APB reset clears only the pclk side of the ERRORS clear and leaves the status crossing running,
+  // since a pulse shorter than a pclk period resets the clk side well before the pclk side, and the
+  // clk side would then repeat a finished clear or the pclk side lose its snapshot.
   pulse_crossing u_clear_crossing (
     .pclk       (pclk),
     .pclk_reset (crossing_reset),
     .clk        (clk),
-    .clk_reset  (core_side_reset),
+    .clk_reset  (rst),
     .send       (clear_errors),
     .pulse      (errors_clear)
   );
@@ -271,10 +284,10 @@
     .WIDTH (46)
   ) u_status_crossing (
     .clk        (clk),
-    .clk_reset  (core_side_reset),
+    .clk_reset  (rst),
     .live       ({underflow, saturated, turnaround, errors, pass, busy}),
     .pclk       (pclk),
-    .pclk_reset (crossing_reset),
+    .pclk_reset (core_reset),
     .snapshot   ({status_underflow, status_saturated, status_turnaround, status_errors, status_pass, status_busy})
   );
 
diff -ruN a/rtl/conv3d.sv b/rtl/conv3d.sv
--- a/rtl/conv3d.sv
+++ b/rtl/conv3d.sv
@@ -131,7 +131,7 @@
     .pready        (apb_pready),
     .pslverr       (apb_pslverr),
     .core_enable   (core_enable),
-    .infl_scale    (infl_scale),
+    .core_scale    (infl_scale),
     .coef_write    (coef_write),
     .coef_fetch    (coef_fetch),
     .coef_waddr    (coef_waddr),
diff -ruN a/rtl/pulse_crossing.sv b/rtl/pulse_crossing.sv
--- a/rtl/pulse_crossing.sv
+++ b/rtl/pulse_crossing.sv
@@ -51,12 +51,16 @@
     .q   (request_clk)
   );
 
+  // The acknowledge follows the request through a clk reset, so a request that the pclk side still
+  // holds after the reset is never taken for a new one.
+  always_ff @(posedge clk) begin
+    seen <= request_clk;
+  end
+
   always_ff @(posedge clk) begin
     if (clk_reset) begin
-      seen <= 1'b0;
       pulse <= 1'b0;
     end else begin
-      seen <= request_clk;
       pulse <= request_clk && !seen;
     end
   end
diff -ruN a/tb/conv3d_tb.sv b/tb/conv3d_tb.sv
--- a/tb/conv3d_tb.sv
+++ b/tb/conv3d_tb.sv
@@ -650,6 +650,11 @@
     end
   end
 
+  // Returns on the rising pclk edge where the access in progress ends.
+  task automatic wait_access_end();
+    do @(posedge pclk); while (!(pready_seen === 1'b1 && apb_psel && apb_penable));
+  endtask
+
   // REGISTERS
 
   logic [31:0] last_status;
@@ -840,6 +845,20 @@
     index_model = '0;
   endtask
 
+  // presetn low for width ns from delay ns on; the next access has its setup phase on pclk edge 5 after presetn rises.
+  task automatic apb_reset_timed(input real delay, input real width);
+    #(delay);
+    presetn = 1'b0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    #(width);
+    presetn = 1'b1;
+    repeat (4) @(posedge pclk);
+    @(negedge pclk);
+    apb_now();
+    index_model = '0;
+  endtask
+
   // STATUS FLAGS
 
   function automatic string flag_text(input logic [1:0] flags);
@@ -1841,10 +1860,277 @@
     check_errors(0, 0, 0, 0, "status");
   endtask
 
+  // Rising clk edges are numbered from the pclk edge at reference: -1 is the last one before it, 1 the first after it.
+  function automatic int clk_edge_from(input realtime reference, input realtime edge_time);
+    if (edge_time < reference) return -int'($floor((reference - edge_time) / clk_period)) - 1;
+    return int'($floor((edge_time - reference) / clk_period)) + 1;
+  endfunction
+
+  // A grid whose chg_first meets presetn runs with the scale that software wrote, or is dropped. P is the third rising
+  // pclk edge after presetn falls, where CTRL and INFL_SCALE clear. Before pclk edge 2 the enable is still set, so a
+  // grid must start there.
+  task automatic test_scale_reset();
+    int          edges [10] = '{-12, -9, -6, -4, -3, -2, -1, 1, 2, 3};
+    int          slot;
+    int          id;
+    int          started_count;
+    int          dropped_count;
+    realtime     clear_edge;
+    realtime     first_edge;
+    logic [31:0] data;
+    string       what;
+    load_case("workload", slot);
+    power_up();
+    reload_table(slot);
+    started_count = 0;
+    dropped_count = 0;
+
+    foreach (edges[i]) begin
+      if ((1 - edges[i]) * clk_period >= 40.0) begin
+        note($sformatf("scale_reset: clk edge %0d from P skipped, the sweep starts 40 ns before P", edges[i]));
+        continue;
+      end
+      apb_write(CTRL_ADDRESS, 32'h0);
+      apb_write(SCALE_ADDRESS, 32'(scale[slot]));
+      apb_write(CTRL_ADDRESS, 32'h1);
+      clear_errors();
+      id = new_grid(slot, 1'b1);
+
+      // chg_first on the chosen clk edge from P, presetn falling after the next rising pclk edge and held low three
+      // pclk cycles past P
+      @(posedge pclk);
+      clear_edge = $realtime + 40.0;
+      fork
+        begin
+          do @(posedge clk); while (clk_edge_from(clear_edge, $realtime + clk_period) != edges[i]);
+          first_edge = $realtime + clk_period;
+          push_grid(slot, id, GAP_NONE);
+        end
+        begin
+          apb_reset_assert();
+          repeat (6) @(negedge pclk);
+          apb_reset_release();
+        end
+      join
+      repeat (4) @(negedge pclk);
+      apb_now();
+      index_model = '0;
+      what = $sformatf("scale_reset: chg_first on clk edge %0d from P, at P %s %0.3f ns", edges[i],
+                       choose(first_edge < clear_edge, "-", "+"), first_edge < clear_edge ? clear_edge - first_edge :
+                       first_edge - clear_edge);
+      stream_drain();
+      settle();
+      apb_read(ERRORS_ADDRESS, data);
+
+      // started and right, or dropped with its beats stray
+      if (data === 32'h0) begin
+        started_count++;
+        expect_grid(id);
+        wait_grid(id, 120000);
+        wait_idle();
+        if (grid_mismatches[id] != 0) begin
+          fail($sformatf("%s: the grid ran with %0d wrong output beats, not with INFL_SCALE %0d", what,
+                         grid_mismatches[id], scale[slot]));
+        end
+        note($sformatf("%s: grid started, output right", what));
+      end else if (data === 32'h00FF0001) begin
+        dropped_count++;
+        if (first_edge < clear_edge - 10.0) fail($sformatf("%s: grid dropped before pclk edge 2 after presetn fell", what));
+        note($sformatf("%s: grid dropped", what));
+      end else begin
+        fail($sformatf("%s: ERRORS reads %h, expected 00000000 (started) or 00ff0001 (dropped)", what, data));
+      end
+      apb_check(SCALE_ADDRESS, 32'h0, $sformatf("%s: INFL_SCALE after presetn", what));
+      apb_check(CTRL_ADDRESS, 32'h0, $sformatf("%s: CTRL after presetn", what));
+    end
+    note($sformatf("scale_reset: %0d grids started, %0d dropped", started_count, dropped_count));
+  endtask
+
+  // The first read after a short presetn pulse gives the fields of the clk domain, during a grid. Each read has its
+  // setup phase on pclk edge 5 after presetn rises.
+  task automatic test_status_reset();
+    real         widths [6] = '{0.5, 1.0, 1.6, 2.6, 4.3, 7.1};
+    real         long_delays [8] = '{2.3, 7.7, 0.4, 5.1, 9.6, 3.9, 6.2, 1.3};
+    real         long_widths [8] = '{10.0, 10.6, 13.3, 19.9, 25.4, 31.0, 10.2, 40.5};
+    logic [11:0] addresses [3] = '{ERRORS_ADDRESS, STATUS_ADDRESS, TURNAROUND_ADDRESS};
+    string       names [3] = '{"ERRORS", "STATUS", "TURNAROUND"};
+    int          slot;
+    int          id;
+    int          turnaround;
+    int          pass;
+    int          reads;
+    int          wrong;
+    int          register;
+    real         delay;
+    real         width;
+    logic [31:0] data;
+    bit          right;
+    string       what;
+    load_case("workload", slot);
+    power_up();
+    reload_table(slot);
+
+    // a finished grid for TURNAROUND, then five stray beats
+    id = new_grid(slot, 1'b1);
+    expect_grid(id);
+    push_grid(slot, id, GAP_NONE);
+    wait_grid(id, 120000);
+    wait_idle();
+    check_turnaround("status_reset first grid", turnaround);
+    apb_write(CTRL_ADDRESS, 32'h0);
+    settle();
+    push_beat(1'b1, 1'b1, junk());
+    stream_drain();
+    clear_errors();
+    for (int i = 0; i < 5; i++) push_beat(1'b1, 1'b0, junk());
+    stream_drain();
+    check_errors(0, 0, 5, 0, "status_reset: five stray beats");
+    apb_write(CTRL_ADDRESS, 32'h1);
+    settle();
+
+    // 16 reads in each of FY to IX, with pulses within one pclk cycle over its phase, then pulses of a period or longer
+    id = new_grid(slot, 1'b1);
+    expect_grid(id);
+    push_grid(slot, id, GAP_NONE);
+    last_pass = 0;
+    reads = 0;
+    wrong = 0;
+    pass = 0;
+    for (int i = 0; i < 80; i++) begin
+      if (i % 16 == 0) begin
+        wait_pass(2 + i / 16, 20000);
+        pass = 2 + i / 16;
+      end
+      if (i < 72) begin
+        width = widths[i % 6];
+        delay = 0.07 + (i / 6) * (9.86 - width) / 11.0;
+        register = (i / 6 + i % 6) % 3;
+      end else begin
+        width = long_widths[i - 72];
+        delay = long_delays[i - 72];
+        register = i % 3;
+      end
+      what = $sformatf("status_reset: %s read after a presetn pulse of %0.2f ns, %0.2f ns after a rising pclk edge",
+                       names[register], width, delay);
+      if (grid_done[id]) begin
+        fail($sformatf("%s: the grid ended before the reads did", what));
+        break;
+      end
+      apb_idle(i % 7);
+      @(posedge pclk);
+      apb_reset_timed(delay, width);
+      apb_read(addresses[register], data);
+      reads++;
+      case (register)
+        0: begin
+          right = (data === 32'h00050000);
+          if (!right) fail($sformatf("%s: read %h, expected 00050000", what, data));
+        end
+        1: begin
+          right = (data[31:4] === 28'h0 && data[0] === 1'b1 && int'(data[3:1]) >= pass && data[3:1] <= 3'd6);
+          if (!right) fail($sformatf("%s: read %h, expected busy 1 and pass %0d to 6", what, data, pass));
+          else pass = int'(data[3:1]);
+        end
+        default: begin
+          right = (data === 32'(turnaround));
+          if (!right) fail($sformatf("%s: read %h, expected %h", what, data, 32'(turnaround)));
+        end
+      endcase
+      if (!right) wrong++;
+    end
+    note($sformatf("status_reset: %0d reads after presetn pulses, the last in pass %0d, %0d wrong", reads, pass, wrong));
+
+    // the grid and its record after the pulses
+    wait_grid(id, 120000);
+    wait_idle();
+    check_turnaround("status_reset second grid", turnaround);
+    check_errors(0, 0, 5, 0, "status_reset after the grid");
+    check_outcome(slot, "status_reset");
+  endtask
+
+  // A presetn pulse after an ERRORS write has ended must not clear what was counted after the write. Stray beats start
+  // on the first clk edges after the write ends, and the pulse falls within the next three pclk cycles. The first 40
+  // pulses are shorter than a pclk period, the last eight last one to four periods.
+  task automatic test_clear_reset();
+    real         widths [5] = '{0.5, 1.3, 2.2, 3.1, 4.4};
+    real         long_delays [8] = '{0.9, 3.1, 7.4, 1.6, 12.2, 5.5, 20.3, 27.9};
+    real         long_widths [8] = '{13.2, 10.4, 19.7, 25.3, 31.9, 38.6, 12.1, 16.8};
+    real         delay;
+    real         width;
+    int          strays;
+    int          wrong;
+    logic [31:0] previous;
+    logic [31:0] data;
+    string       what;
+    power_up();
+
+    // counts to clear
+    push_beat(1'b1, 1'b1, junk());
+    for (int i = 0; i < 7; i++) push_beat(1'b1, 1'b0, junk());
+    stream_drain();
+    check_errors(1, 0, 7, 0, "clear_reset: a dropped grid and seven stray beats");
+
+    // stray beats right after the write without a pulse, for comparison
+    for (int trial = 0; trial < 12; trial++) begin
+      strays = 40 + (trial % 7) * 10;
+      apb_idle(trial % 4);
+      fork
+        apb_write(ERRORS_ADDRESS, 32'h0);
+        begin
+          wait_access_end();
+          for (int i = 0; i < strays; i++) push_beat(1'b1, 1'b0, junk());
+        end
+      join
+      stream_drain();
+      check_errors(0, 0, strays, 0, $sformatf("clear_reset: no presetn pulse, %0d stray beats after an ERRORS write ended",
+                                             strays));
+    end
+    previous = {8'h0, 8'(strays), 16'h0};
+    wrong = 0;
+
+    for (int trial = 0; trial < 48; trial++) begin
+      if (trial < 40) begin
+        delay = 0.13 + trial * 0.493;
+        width = widths[trial % 5];
+      end else begin
+        delay = long_delays[trial - 40];
+        width = long_widths[trial - 40];
+      end
+      strays = 40 + (trial % 7) * 10;
+      what = $sformatf("clear_reset: presetn pulse of %0.2f ns, %0.2f ns after an ERRORS write ended, %0d stray beats",
+                       width, delay, strays);
+      fork
+        apb_write(ERRORS_ADDRESS, 32'h0);
+        begin
+          wait_access_end();
+          for (int i = 0; i < strays; i++) push_beat(1'b1, 1'b0, junk());
+          apb_reset_timed(delay, width);
+        end
+      join
+
+      // The first read may be up to 8 pclk cycles old, so it may show the counts before the clear.
+      apb_read(ERRORS_ADDRESS, data);
+      if (data !== previous && (data[31:24] !== 8'h0 || data[23:16] > 8'(strays) || data[15:0] !== 16'h0)) begin
+        fail($sformatf("%s: first read after presetn gives %h, expected %h or a stray count up to %0d", what, data,
+                       previous, strays));
+      end
+      stream_drain();
+      settle();
+      apb_read(ERRORS_ADDRESS, data);
+      if (data !== {8'h0, 8'(strays), 16'h0}) begin
+        wrong++;
+        fail($sformatf("%s: ERRORS reads %h, expected stray count %0d", what, data, strays));
+      end
+      previous = data;
+    end
+    note($sformatf("clear_reset: %0d of 48 stray counts wrong", wrong));
+  endtask
+
   // TEST SELECTION
 
   // Each test runs in a process of its own, which keeps the simulator's generated code in pieces of moderate size.
-  string test_names [8] = '{"workload", "random", "gaps", "framing", "reset", "apb", "edge", "status"};
+  string test_names [11] = '{"workload", "random", "gaps", "framing", "reset", "apb", "edge", "status", "scale_reset",
+                              "status_reset", "clear_reset"};
   int    test_selected = 0;
   bit    test_finished = 1'b0;
 
@@ -1896,6 +2182,24 @@
     test_finished = 1'b1;
   end
 
+  initial begin
+    wait (test_selected == 9);
+    test_scale_reset();
+    test_finished = 1'b1;
+  end
+
+  initial begin
+    wait (test_selected == 10);
+    test_status_reset();
+    test_finished = 1'b1;
+  end
+
+  initial begin
+    wait (test_selected == 11);
+    test_clear_reset();
+    test_finished = 1'b1;
+  end
+
   initial begin
     realtime limit;
     int      seed;
