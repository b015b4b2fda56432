diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -30,7 +30,9 @@
   input  logic        busy,
   input  logic [2:0]  pass,
   input  logic [31:0] errors,
-  input  logic [7:0]  turnaround
+  input  logic [7:0]  turnaround,
+  input  logic        saturated,
+  input  logic        underflow
 );
 
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -42,7 +44,7 @@
   localparam logic [9:0] ADDR_COEF_INDEX = 10'h008;
   localparam logic [9:0] ADDR_COEF_LO = 10'h009;
   localparam logic [9:0] ADDR_COEF_HI = 10'h00A;
-  localparam logic [31:0] ID_VALUE = 32'hC03D0001;
+  localparam logic [31:0] ID_VALUE = 32'hC03D0002;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -68,6 +70,8 @@
   logic [2:0]    status_pass;
   logic [31:0]   status_errors;
   logic [7:0]    status_turnaround;
+  logic          status_saturated;
+  logic          status_underflow;
   logic          active;
   logic          is_read;
   logic          is_write;
@@ -162,7 +166,7 @@
     case (word_q)
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CTRL: read_value[0] = ctrl_enable;
-      ADDR_STATUS: read_value[6:0] = {coef_lost_flag, crossing_pending, core_reset, status_pass, status_busy};
+      ADDR_STATUS: read_value[8:0] = {status_underflow, status_saturated, coef_lost_flag, crossing_pending, core_reset, status_pass, status_busy};
       ADDR_ERRORS: read_value = status_errors;
       ADDR_INFL_SCALE: read_value[4:0] = infl_scale;
       ADDR_TURNAROUND: read_value[7:0] = status_turnaround;
@@ -264,14 +268,14 @@
   );
 
   status_crossing #(
-    .WIDTH (44)
+    .WIDTH (46)
   ) u_status_crossing (
     .clk        (clk),
     .clk_reset  (core_side_reset),
-    .live       ({turnaround, errors, pass, busy}),
+    .live       ({underflow, saturated, turnaround, errors, pass, busy}),
     .pclk       (pclk),
     .pclk_reset (crossing_reset),
-    .snapshot   ({status_turnaround, status_errors, status_pass, status_busy})
+    .snapshot   ({status_underflow, status_saturated, status_turnaround, status_errors, status_pass, status_busy})
   );
 
 endmodule
diff -ruN a/rtl/conv3d.sv b/rtl/conv3d.sv
--- a/rtl/conv3d.sv
+++ b/rtl/conv3d.sv
@@ -112,6 +112,8 @@
   logic [2:0]  pass;
   logic [31:0] errors;
   logic [7:0]  turnaround;
+  logic        saturated;
+  logic        underflow;
 
   apb_regs u_apb_regs (
     .pclk          (pclk),
@@ -141,7 +143,9 @@
     .busy          (busy),
     .pass          (pass),
     .errors        (errors),
-    .turnaround    (turnaround)
+    .turnaround    (turnaround),
+    .saturated     (saturated),
+    .underflow     (underflow)
   );
 
   // PASS CONTROL
@@ -631,7 +635,9 @@
     .pot_exp      (stream_exp),
     .pot_valid    (stream_valid),
     .pot_first    (stream_first),
-    .done         (out_done)
+    .done         (out_done),
+    .saturated    (saturated),
+    .underflow    (underflow)
   );
 
   // EAST PORT REGISTERS
diff -ruN a/rtl/out_stream.sv b/rtl/out_stream.sv
--- a/rtl/out_stream.sv
+++ b/rtl/out_stream.sv
@@ -16,7 +16,9 @@
   output logic [4:0]         pot_exp,
   output logic               pot_valid,
   output logic               pot_first,
-  output logic               done
+  output logic               done,
+  output logic               saturated,   // last finished grid had a pencil with P above 31
+  output logic               underflow    // last finished grid had a non-zero pencil with P below 1
 );
 
   localparam int SLOTS = 19;
@@ -49,6 +51,10 @@
   logic [12:0]        beat_count;
   logic               last_beat;
   logic               last_sent;
+  logic               clamp_high;
+  logic               clamp_low;
+  logic               saturated_seen;
+  logic               underflow_seen;
 
   function automatic logic [4:0] limit_bits(input logic signed [9:0] limit);
     if (limit < 10'sd0) begin
@@ -259,6 +265,50 @@
     end
   end
 
+  // CLAMP FLAGS
+  // The same comparisons as the lanes' exponent units, on the bit counts that they take with a
+  // pencil's first point. A grid's flags reach the status outputs as its last beat leaves, so an
+  // aborted grid, which never reaches IX, leaves them as they were.
+  always_comb begin
+    clamp_high = 1'b0;
+    clamp_low = 1'b0;
+    for (int lane = 0; lane < 2; lane++) begin
+      if (lane_valid[lane] && lane_first[lane]) begin
+        if (lane_bits_re[lane] > bits_high || lane_bits_im[lane] > bits_high) begin
+          clamp_high = 1'b1;
+        end
+        if ((lane_bits_re[lane] != 5'd0 && lane_bits_re[lane] < bits_low)
+            || (lane_bits_im[lane] != 5'd0 && lane_bits_im[lane] < bits_low)) begin
+          clamp_low = 1'b1;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || grid_start) begin
+      saturated_seen <= 1'b0;
+      underflow_seen <= 1'b0;
+    end else begin
+      if (clamp_high) begin
+        saturated_seen <= 1'b1;
+      end
+      if (clamp_low) begin
+        underflow_seen <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturated <= 1'b0;
+      underflow <= 1'b0;
+    end else if (done) begin
+      saturated <= saturated_seen;
+      underflow <= underflow_seen;
+    end
+  end
+
   // SCHEDULE CHECK
   always_ff @(posedge clk) begin
     if (!rst && first_next[1]) begin
diff -ruN a/tb/conv3d_tb.sv b/tb/conv3d_tb.sv
--- a/tb/conv3d_tb.sv
+++ b/tb/conv3d_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] INDEX_ADDRESS      = 12'h020;
   localparam logic [11:0] COEF_LO_ADDRESS    = 12'h024;
   localparam logic [11:0] COEF_HI_ADDRESS    = 12'h028;
-  localparam logic [31:0] ID_VALUE           = 32'hC03D0001;
+  localparam logic [31:0] ID_VALUE           = 32'hC03D0002;
 
   localparam int RESET_ASSERT  = 1;
   localparam int RESET_RELEASE = 2;
@@ -151,8 +151,26 @@
   logic [4:0]  exponent [CASES][BEATS];
   logic [37:0] coefficient [CASES][WORDS];
   logic [4:0]  scale [CASES];
+  logic [1:0]  outcome [CASES];   // STATUS[8:7] after a grid of the case
   logic [64:0] file_words [2 * BEATS];
 
+  // STATUS.underflow and STATUS.saturated after each case, by the reference model
+  function automatic logic [1:0] case_flags(input string name);
+    case (name)
+      "workload":     return 2'b00;
+      "random1":      return 2'b00;
+      "random2":      return 2'b00;
+      "zero":         return 2'b00;
+      "fullscale":    return 2'b00;
+      "negfull":      return 2'b00;
+      "overrange":    return 2'b01;
+      "nyquist":      return 2'b00;
+      "single":       return 2'b10;
+      "sparse_table": return 2'b00;
+      default:        return 2'bxx;
+    endcase
+  endfunction
+
   task automatic load_case(input string name, output int slot);
     string folder;
     int    missing;
@@ -200,6 +218,8 @@
     $readmemh({folder, "scale.hex"}, file_words, 0, 0);
     if (file_words[0][64]) fail($sformatf("%sscale.hex is missing", folder));
     scale[slot] = file_words[0][4:0];
+    outcome[slot] = case_flags(name);
+    if ($isunknown(outcome[slot])) fail($sformatf("case %s has no expected STATUS flags", name));
     note($sformatf("case %s loaded, INFL_SCALE %0d", name, scale[slot]));
   endtask
 
@@ -636,7 +656,7 @@
 
   task automatic read_status(output logic [31:0] status);
     apb_read(STATUS_ADDRESS, status);
-    if (status[31:7] != 0) fail($sformatf("STATUS reserved bits set: %h", status));
+    if (status[31:9] != 0) fail($sformatf("STATUS reserved bits set: %h", status));
     if (status[3:1] > 6) fail($sformatf("STATUS.pass is %0d", status[3:1]));
     if (status[0] != (status[3:1] != 0)) fail($sformatf("STATUS.busy %b with pass %0d", status[0], status[3:1]));
     last_status = status;
@@ -810,6 +830,81 @@
     apb_now();
   endtask
 
+  // presetn low for ten pclk cycles; the next access has its setup phase on pclk edge 5 after presetn rises.
+  task automatic apb_reset_pulse();
+    apb_reset_assert();
+    repeat (10) @(negedge pclk);
+    apb_reset_release();
+    repeat (4) @(negedge pclk);
+    apb_now();
+    index_model = '0;
+  endtask
+
+  // STATUS FLAGS
+
+  function automatic string flag_text(input logic [1:0] flags);
+    return $sformatf("underflow %b saturated %b", flags[1], flags[0]);
+  endfunction
+
+  task automatic check_outcome(input int slot, input string what);
+    logic [31:0] status;
+    settle();
+    read_status(status);
+    if (status[8:7] !== outcome[slot]) begin
+      fail($sformatf("%s: STATUS %s after the grid, expected %s", what, flag_text(status[8:7]), flag_text(outcome[slot])));
+    end
+    apb_check(ID_ADDRESS, ID_VALUE, $sformatf("ID after %s", what));
+  endtask
+
+  // Reads STATUS back to back from before the grid starts until busy clears. Every read with busy 1 must show the
+  // flags of the grid before, and the first read with busy 0 must already show the grid's own. With apb_reset_pass
+  // at 1 to 6, presetn pulses once when STATUS.pass first reads that value.
+  task automatic watch_grid(input int id, input logic [1:0] old_flags, input int apb_reset_pass, input string what);
+    logic [1:0] new_flags;
+    bit         started;
+    bit         pulsed;
+    int         pass;
+    int         reads;
+    int         wrong;
+    longint     start;
+    new_flags = outcome[grid_slot[id]];
+    started = 1'b0;
+    pulsed = 1'b0;
+    reads = 0;
+    wrong = 0;
+    last_pass = 0;
+    start = pclk_cycle;
+    forever begin
+      poll_pass(pass);
+      reads++;
+      if (pass != 0) started = 1'b1;
+      if (pass != 0 || !started) begin
+        if (last_status[8:7] !== old_flags) begin
+          wrong++;
+          if (wrong == 1) fail($sformatf("%s: STATUS %s in pass %0d, expected %s until the grid ends", what,
+                                         flag_text(last_status[8:7]), pass, flag_text(old_flags)));
+        end
+      end else begin
+        if (!grid_done[id]) fail($sformatf("%s: STATUS.busy cleared before the last output beat", what));
+        if (last_status[8:7] !== new_flags) begin
+          fail($sformatf("%s: STATUS %s as busy clears, expected %s", what, flag_text(last_status[8:7]),
+                         flag_text(new_flags)));
+        end
+        break;
+      end
+      if (pass == apb_reset_pass && !pulsed) begin
+        apb_reset_pulse();
+        pulsed = 1'b1;
+      end
+      if (pclk_cycle - start > 20000) begin
+        fail($sformatf("%s: STATUS.busy still 1 after 20000 pclk cycles", what));
+        return;
+      end
+    end
+    if (wrong > 1) fail($sformatf("%s: %0d of %0d STATUS reads had the wrong flags", what, wrong, reads));
+    note($sformatf("%s: %0d STATUS reads, flags %s after the grid", what, reads, flag_text(last_status[8:7])));
+  endtask
+
   // TESTS
 
   int workload_slot;
@@ -839,6 +934,7 @@
     check_errors(0, 0, 0, 0, "workload");
     read_status(status);
     if (status[6:4] != 0) fail($sformatf("workload: STATUS %h after the grid", status));
+    check_outcome(workload_slot, "workload");
   endtask
 
   // Two cases back to back, each with its own table, reloaded between the grids with the engine disabled.
@@ -856,12 +952,14 @@
     reload_table(random2_slot);
     wait_grid(id, 120000);
     check_turnaround("random1", turnaround);
+    check_outcome(random1_slot, "random1");
     id = new_grid(random2_slot, 1'b1);
     expect_grid(id);
     push_grid(random2_slot, id, GAP_NONE);
     wait_grid(id, 120000);
     wait_idle();
     check_turnaround("random2", turnaround);
+    check_outcome(random2_slot, "random2");
     check_errors(0, 0, 0, 0, "random");
   endtask
 
@@ -877,6 +975,7 @@
     wait_grid(id, 120000);
     wait_idle();
     check_turnaround("gap-free grid", turnaround);
+    check_outcome(random2_slot, "gap-free grid");
     id = new_grid(random2_slot, 1'b0);
     expect_grid(id);
     push_grid(random2_slot, id, GAP_RANDOM);
@@ -884,6 +983,7 @@
     wait_grid(id, 140000);
     wait_idle();
     check_turnaround("gapped grid", turnaround);
+    check_outcome(random2_slot, "gapped grid");
     check_errors(0, 0, 0, 0, "gaps");
   endtask
 
@@ -1007,11 +1107,15 @@
     end
   endtask
 
-  task automatic check_status_flags(input logic [6:0] expected, input string what);
+  task automatic check_status_now(input logic [8:0] expected, input string what);
     logic [31:0] status;
-    settle();
     read_status(status);
-    if (status[6:0] !== expected) fail($sformatf("%s: STATUS reads %h, expected %h", what, status[6:0], expected));
+    if (status[8:0] !== expected) fail($sformatf("%s: STATUS reads %h, expected %h", what, status[8:0], expected));
+  endtask
+
+  task automatic check_status_flags(input logic [8:0] expected, input string what);
+    settle();
+    check_status_now(expected, what);
   endtask
 
   // One access that needs the core, with its setup phase on pclk edge 4 or 5 after rst_n rises. The west stream sends
@@ -1089,7 +1193,7 @@
     core_reset_assert();
     #(40.0 * clk_period);
     stream.delete();
-    check_status_flags(7'b0010000, "rst_n low during FX");
+    check_status_flags(9'b000010000, "rst_n low during FX");
     apb_expect(1'b1, COEF_HI_ADDRESS, 32'h0, 1'b1, 1'b1, "COEF_HI write in core reset");
     apb_expect(1'b0, COEF_LO_ADDRESS, 32'h0, 1'b1, 1'b1, "COEF_LO read in core reset");
     apb_expect(1'b1, ERRORS_ADDRESS, 32'h0, 1'b1, 1'b1, "ERRORS write in core reset");
@@ -1110,7 +1214,7 @@
     expect_grid(id);
     settle();
     check_errors(0, 0, 0, 0, "grid on clk edge 5 after rst_n");
-    check_status_flags(7'b0000011, "grid on clk edge 5 after rst_n");
+    check_status_flags(9'b000000011, "grid on clk edge 5 after rst_n");
     apb_check(INDEX_ADDRESS, 32'h123, "COEF_INDEX after rst_n");
     apb_check(CTRL_ADDRESS, 32'h1, "CTRL after rst_n");
     apb_check(SCALE_ADDRESS, 32'(scale[slot]), "INFL_SCALE after rst_n");
@@ -1129,14 +1233,14 @@
     core_reset_assert();
     #(100.0 * clk_period);
     if (grid_done[id] || grids_lost != 1) fail("rst_n during IX: the grid's output did not stop");
-    check_status_flags(7'b0010000, "rst_n low during IX");
+    check_status_flags(9'b000010000, "rst_n low during IX");
     apb_check(ERRORS_ADDRESS, 32'h0, "ERRORS in core reset");
     apb_check(TURNAROUND_ADDRESS, 32'h0, "TURNAROUND in core reset");
     core_reset_release_prepare();
     push_reset(RESET_RELEASE);
     stream_drain();
     check_errors(0, 0, 0, 0, "after rst_n during IX");
-    check_status_flags(7'b0000000, "after rst_n during IX");
+    check_status_flags(9'b000000000, "after rst_n during IX");
     apb_check(TURNAROUND_ADDRESS, 32'h0, "TURNAROUND after rst_n");
 
     // a rst_n pulse shorter than a clk period
@@ -1309,6 +1413,10 @@
     bit          started;
     logic [11:0] unmapped [12] = '{12'h018, 12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h100, 12'h404, 12'h80C,
                                    12'h810, 12'hC24, 12'hFFC};
+    real         run_period;
+    int          slow_index [4] = '{400, 401, 402, 1801};
+    logic [37:0] slow_word [4] = '{{19'h5A5A5, 19'h12345}, {19'h2D2D2, 19'h6BCDE}, {19'h0F0F0, 19'h70F0F},
+                                   {19'h7FFFF, 19'h00001}};
     load_case("random1", slot);
     power_up();
 
@@ -1361,7 +1469,7 @@
 
     // every access while the core alone is in reset
     core_reset_assert();
-    check_status_flags(7'b0010000, "rst_n low");
+    check_status_flags(9'b000010000, "rst_n low");
     apb_check(ID_ADDRESS, ID_VALUE, "ID in core reset");
     apb_check(CTRL_ADDRESS, 32'h0, "CTRL in core reset");
     apb_check(ERRORS_ADDRESS, 32'h0, "ERRORS in core reset");
@@ -1389,7 +1497,7 @@
     core_reset_release_prepare();
     push_reset(RESET_RELEASE);
     stream_drain();
-    check_status_flags(7'b0000000, "rst_n released");
+    check_status_flags(9'b000000000, "rst_n released");
     apb_expect(1'b1, ERRORS_ADDRESS, 32'h0, 1'b0, 1'b0, "ERRORS write");
 
     // table load and read-back
@@ -1424,7 +1532,7 @@
     check_word(100, coefficient[slot][100], "first of two COEF_HI writes");
     check_word(101, word, "second of two COEF_HI writes");
     write_word(101, coefficient[slot][101]);
-    check_status_flags(7'b0000000, "after the table load");
+    check_status_flags(9'b000000000, "after the table load");
 
     // coefficient and scale accesses while enabled and idle
     apb_write(CTRL_ADDRESS, 32'h1);
@@ -1435,7 +1543,7 @@
     apb_expect(1'b1, SCALE_ADDRESS, 32'h3, 1'b1, 1'b0, "INFL_SCALE write while enabled");
     apb_check(INDEX_ADDRESS, 32'd101, "COEF_INDEX after refused accesses");
     apb_check(SCALE_ADDRESS, 32'(scale[slot]), "INFL_SCALE after a refused write");
-    check_status_flags(7'b0000000, "after refused accesses while enabled");
+    check_status_flags(9'b000000000, "after refused accesses while enabled");
 
     // a grid with coefficient accesses in FY while enabled and in FZ while disabled
     id = new_grid(slot, 1'b1);
@@ -1464,7 +1572,7 @@
     note($sformatf("%0d rounds of refused accesses during FZ", tries));
     wait_grid(id, 120000);
     wait_idle();
-    check_status_flags(7'b0000000, "after the grid");
+    check_status_flags(9'b000000000, "after the grid");
     apb_check(SCALE_ADDRESS, 32'(scale[slot]), "INFL_SCALE after refused writes");
     for (int i = 0; i < tries; i += 7) check_word(64 * i % WORDS, table_word[64 * i % WORDS], "word after refused writes");
 
@@ -1528,7 +1636,7 @@
       end
       check_errors(1, started ? 1 : 0, 0, 0, "grid start against a coefficient word");
       clear_errors();
-      check_status_flags(7'b0000000, "coef_lost after an ERRORS write");
+      check_status_flags(9'b000000000, "coef_lost after an ERRORS write");
     end
     note($sformatf("coefficient word against a grid start: %0d grids started (%0d words refused, %0d discarded), %0d dropped",
                    started_count, refused_count, lost_count, dropped_count));
@@ -1589,12 +1697,31 @@
       end
       check_errors(1, started ? 1 : 0, 0, 0, "grid start against a COEF_LO read");
       clear_errors();
-      check_status_flags(7'b0000000, "coef_lost after an ERRORS write");
+      check_status_flags(9'b000000000, "coef_lost after an ERRORS write");
     end
     note($sformatf("COEF_LO read against a grid start: %0d grids started (%0d reads refused, %0d lost), %0d dropped",
                    started_count, refused_count, lost_count, dropped_count));
     if (lost_count == 0) fail("no COEF_LO fetch reached the core after a grid start");
 
+    // table access with clk slower than pclk
+    // A fetch is answered within one pclk cycle at 850 MHz, so only a slow clk shows a COEF_LO read
+    // that ends before the acknowledgement. The half period of 11.85 ns keeps clk edges on even
+    // picoseconds and off the pclk edges, which fall on odd ones.
+    apb_write(CTRL_ADDRESS, 32'h0);
+    wait_idle();
+    run_period = clk_period;
+    clk_period = 23.7;
+    settle();
+    foreach (slow_index[i]) write_word(slow_index[i], slow_word[i]);
+    foreach (slow_index[i]) check_word(slow_index[i], slow_word[i], "read-back with clk at 23.7 ns");
+    apb_write(INDEX_ADDRESS, 32'(slow_index[1]));
+    apb_check(COEF_LO_ADDRESS, {13'h0, slow_word[1][18:0]}, "COEF_LO with clk at 23.7 ns");
+    index_model = 11'(slow_index[1]);
+    note($sformatf("COEF_LO read with clk at 23.7 ns took %0d pclk cycles", apb_last_cycles));
+
+    clk_period = run_period;
+    settle();
+
     // the next convolution shows that no refused access had an effect
     reload_table(slot);
     id = new_grid(slot, 1'b1);
@@ -1621,9 +1748,10 @@
       wait_grid(id, 120000);
       wait_idle();
       check_turnaround(names[i], turnaround);
+      check_outcome(slot, names[i]);
     end
 
-    // overrange negated, for negative saturation
+    // overrange negated, for negative saturation (no STATUS flags expected)
     load_case("overrange", slot);
     reload_table(slot);
     id = new_grid(slot, 1'b1);
@@ -1636,10 +1764,87 @@
     check_errors(0, 0, 0, 0, "edge");
   endtask
 
+  task automatic test_status();
+    int single_slot;
+    int overrange_slot;
+    int id;
+    int lost;
+    load_case("single", single_slot);
+    load_case("overrange", overrange_slot);
+    power_up();
+    check_status_flags(9'b000000000, "after power-up");
+    apb_check(ID_ADDRESS, ID_VALUE, "ID after power-up");
+
+    // flags set only as busy clears
+    reload_table(single_slot);
+    id = new_grid(single_slot, 1'b1);
+    expect_grid(id);
+    push_grid(single_slot, id, GAP_NONE);
+    watch_grid(id, 2'b00, -1, "single");
+    check_outcome(single_slot, "single");
+
+    // an aborted grid leaves them
+    push_grid(single_slot, -1, GAP_NONE, 3000);
+    push_idle(300);
+    stream_drain();
+    check_status_flags(9'b100000011, "short grid waiting in FX");
+    apb_write(CTRL_ADDRESS, 32'h0);
+    settle();
+    push_beat(1'b1, 1'b1, junk());
+    stream_drain();
+    check_errors(1, 1, 0, 0, "short grid aborted while disabled");
+    check_status_flags(9'b100000000, "after the aborted grid");
+    clear_errors();
+
+    // kept while the next grid runs, across presetn in FY
+    reload_table(overrange_slot);
+    id = new_grid(overrange_slot, 1'b1);
+    expect_grid(id);
+    push_grid(overrange_slot, id, GAP_NONE);
+    watch_grid(id, 2'b10, 2, "overrange with presetn in FY");
+    check_outcome(overrange_slot, "overrange with presetn in FY");
+    apb_check(CTRL_ADDRESS, 32'h0, "CTRL after presetn in FY");
+
+    // presetn while idle
+    apb_reset_pulse();
+    check_status_now(9'b010000000, "first access after presetn");
+    check_status_flags(9'b010000000, "after presetn");
+    apb_check(ID_ADDRESS, ID_VALUE, "ID after presetn");
+
+    // rst_n in IX clears them
+    apb_write(SCALE_ADDRESS, 32'(scale[overrange_slot]));
+    apb_write(CTRL_ADDRESS, 32'h1);
+    lost = grids_lost;
+    id = new_grid(overrange_slot, 1'b1);
+    expect_grid(id);
+    push_grid(overrange_slot, id, GAP_NONE);
+    wait_pass(6, 20000);
+    wait_output(id, 3000);
+    check_status_now(9'b010001101, "overrange in IX");
+    core_reset_assert();
+    #(100.0 * clk_period);
+    if (grid_done[id] || grids_lost != lost + 1) fail("rst_n during IX: the grid's output did not stop");
+    check_status_flags(9'b000010000, "rst_n low during IX");
+    core_reset_release_prepare();
+    push_reset(RESET_RELEASE);
+    stream_drain();
+    check_status_flags(9'b000000000, "after rst_n during IX");
+    apb_check(ID_ADDRESS, ID_VALUE, "ID after rst_n");
+
+    // the next grid gives its own flags, none left from the reset one
+    reload_table(single_slot);
+    id = new_grid(single_slot, 1'b1);
+    expect_grid(id);
+    push_grid(single_slot, id, GAP_NONE);
+    watch_grid(id, 2'b00, -1, "single after rst_n");
+    check_outcome(single_slot, "single after rst_n");
+    check_errors(0, 0, 0, 0, "status");
+  endtask
+
   // TEST SELECTION
 
   // Each test runs in a process of its own, which keeps the simulator's generated code in pieces of moderate size.
-  string test_names [7] = '{"workload", "random", "gaps", "framing", "reset", "apb", "edge"};
+  string test_names [8] = '{"workload", "random", "gaps", "framing", "reset", "apb", "edge", "status"};
   int    test_selected = 0;
   bit    test_finished = 1'b0;
 
@@ -1685,6 +1890,12 @@
     test_finished = 1'b1;
   end
 
+  initial begin
+    wait (test_selected == 8);
+    test_status();
+    test_finished = 1'b1;
+  end
+
   initial begin
     realtime limit;
     int      seed;
