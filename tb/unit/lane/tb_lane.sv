// Unit bench of two lanes with the influence multiplier and the IX scramble in the loop.
module tb_lane;

  import lane_pkg::*;

  localparam int DEPTH = 8192;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic advance = 1'b0;

  always #1 clk = !clk;

  // VECTORS
  logic [31:0] config_words [12];
  logic [63:0] stimulus [2*DEPTH];
  logic [71:0] expected_core [2*DEPTH];
  logic [23:0] expected_tag [2*DEPTH];
  logic [86:0] expected_out [2*DEPTH];
  logic [38:0] coefficient_memory [2048];
  string       folder;
  int          advance_percent;

  logic        inverse;
  logic        separate;
  logic        raw;
  logic        multiply;
  logic        words;
  logic [4:0]  maxexp;
  logic [7:0]  exponent;
  int          steps;
  int          core_total;
  int          tag_total;
  int          out_total;
  logic        checking;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    if (!$value$plusargs("advance=%d", advance_percent)) begin
      advance_percent = 70;
    end
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/stimulus0.hex"}, stimulus, 0*DEPTH);
    $readmemh({folder, "/stimulus1.hex"}, stimulus, 1*DEPTH);
    $readmemh({folder, "/core0.hex"}, expected_core, 0*DEPTH);
    $readmemh({folder, "/core1.hex"}, expected_core, 1*DEPTH);
    $readmemh({folder, "/tag0.hex"}, expected_tag, 0*DEPTH);
    $readmemh({folder, "/tag1.hex"}, expected_tag, 1*DEPTH);
    $readmemh({folder, "/out0.hex"}, expected_out, 0*DEPTH);
    $readmemh({folder, "/out1.hex"}, expected_out, 1*DEPTH);
    $readmemh({folder, "/coefficients.hex"}, coefficient_memory);
    {inverse, separate, raw, multiply, words} = {config_words[0][0], config_words[1][0], config_words[2][0],
                                                 config_words[3][0], config_words[4][0]};
    maxexp = config_words[5][4:0];
    exponent = config_words[6][7:0];
    steps = config_words[7];
    core_total = config_words[8];
    tag_total = config_words[9];
    out_total = config_words[10];
    checking = !config_words[11][0];
  end

  // DRIVE
  int   step = 0;
  int   tick = 0;
  logic clear;

  assign clear = (step < steps) && stimulus[step][60];

  always @(posedge clk) begin
    if (!rst && advance) begin
      step <= step + 1;
      tick <= tick + 1;
    end
    advance <= int'($urandom_range(99)) < advance_percent;
  end

  logic               source_valid [2];
  logic               source_first [2];
  logic               source_zero [2];
  logic [4:0]         source_shift [2];
  logic signed [17:0] source_re [2];
  logic signed [17:0] source_im [2];
  logic [15:0]        source_info [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      {source_info[lane], source_im[lane], source_re[lane], source_shift[lane], source_zero[lane],
       source_first[lane], source_valid[lane]} = (step < steps) ? stimulus[lane*DEPTH + step][59:0] : 60'd0;
    end
  end

  // LANES
  logic               in_valid [2];
  logic               in_first [2];
  logic signed [17:0] in_re [2];
  logic signed [17:0] in_im [2];
  logic [4:0]         in_shift [2];
  logic               in_zero [2];
  logic [15:0]        in_info [2];
  logic               z_valid [2];
  logic               z_first [2];
  logic signed [17:0] z_re [2];
  logic signed [17:0] z_im [2];
  logic [15:0]        z_info [2];

  logic               core_valid [2];
  logic               core_first [2];
  logic [4:0]         core_index [2];
  logic signed [23:0] core_re [2];
  logic signed [23:0] core_im [2];
  logic [15:0]        core_info [2];
  logic               post_valid [2];
  logic               post_first [2];
  logic [4:0]         post_index [2];
  logic signed [23:0] post_re [2];
  logic signed [23:0] post_im [2];
  logic [15:0]        post_info [2];
  logic               tag_valid [2];
  logic signed [7:0]  tag [2];
  logic [15:0]        tag_info [2];
  logic               out_valid [2];
  logic               out_first [2];
  logic [4:0]         out_index [2];
  logic signed [23:0] out_re [2];
  logic signed [23:0] out_im [2];
  logic signed [7:0]  out_tag [2];
  logic [15:0]        out_info [2];
  logic [4:0]         out_bits_re [2];
  logic [4:0]         out_bits_im [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    rfft_pack u_pack (
      .clk        (clk),
      .rst        (rst),
      .clear      (clear),
      .advance    (advance),
      .word_valid (source_valid[lane] && words),
      .word_first (source_first[lane]),
      .word_re    (source_re[lane]),
      .word_im    (source_im[lane]),
      .word_shift (source_shift[lane]),
      .word_zero  (source_zero[lane]),
      .word_info  (source_info[lane]),
      .z_valid    (z_valid[lane]),
      .z_first    (z_first[lane]),
      .z_re       (z_re[lane]),
      .z_im       (z_im[lane]),
      .z_info     (z_info[lane])
    );

    assign in_valid[lane] = words ? z_valid[lane] : source_valid[lane];
    assign in_first[lane] = words ? z_first[lane] : source_first[lane];
    assign in_re[lane] = words ? z_re[lane] : source_re[lane];
    assign in_im[lane] = words ? z_im[lane] : source_im[lane];
    assign in_shift[lane] = words ? 5'd0 : source_shift[lane];
    assign in_zero[lane] = words ? 1'b0 : source_zero[lane];
    assign in_info[lane] = words ? z_info[lane] : source_info[lane];

    fft_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .clear       (clear),
      .advance     (advance),
      .inverse     (inverse),
      .separate    (separate),
      .raw_out     (raw),
      .exp_in      (exponent),
      .in_valid    (in_valid[lane]),
      .in_first    (in_first[lane]),
      .in_re       (in_re[lane]),
      .in_im       (in_im[lane]),
      .in_shift    (in_shift[lane]),
      .in_zero     (in_zero[lane]),
      .in_info     (in_info[lane]),
      .core_valid  (core_valid[lane]),
      .core_first  (core_first[lane]),
      .core_index  (core_index[lane]),
      .core_re     (core_re[lane]),
      .core_im     (core_im[lane]),
      .core_info   (core_info[lane]),
      .post_valid  (post_valid[lane]),
      .post_first  (post_first[lane]),
      .post_index  (post_index[lane]),
      .post_re     (post_re[lane]),
      .post_im     (post_im[lane]),
      .post_info   (post_info[lane]),
      .tag_valid   (tag_valid[lane]),
      .tag         (tag[lane]),
      .tag_info    (tag_info[lane]),
      .out_valid   (out_valid[lane]),
      .out_first   (out_first[lane]),
      .out_index   (out_index[lane]),
      .out_re      (out_re[lane]),
      .out_im      (out_im[lane]),
      .out_tag     (out_tag[lane]),
      .out_info    (out_info[lane]),
      .out_bits_re (out_bits_re[lane]),
      .out_bits_im (out_bits_im[lane])
    );
  end

  // MULTIPLIER AND COEFFICIENT MEMORY
  logic        coef_read;
  logic [10:0] coef_addr;
  logic [38:0] coef_data;

  infl_mul u_infl (
    .clk        (clk),
    .rst        (rst),
    .advance    (advance),
    .multiply   (multiply),
    .maxexp     (maxexp),
    .core_valid (core_valid),
    .core_first (core_first),
    .core_index (core_index),
    .core_re    (core_re),
    .core_im    (core_im),
    .core_info  (core_info),
    .post_valid (post_valid),
    .post_first (post_first),
    .post_index (post_index),
    .post_re    (post_re),
    .post_im    (post_im),
    .post_info  (post_info),
    .coef_read  (coef_read),
    .coef_addr  (coef_addr),
    .coef_data  (coef_data)
  );

  always @(posedge clk) begin
    if (coef_read) begin
      coef_data <= coefficient_memory[coef_addr];
    end
  end

  // CHECKS
  int errors = 0;
  int core_count [2] = '{0, 0};
  int tag_count [2] = '{0, 0};
  int out_count [2] = '{0, 0};
  int word_first_count [2] = '{0, 0};
  int first_count [2] = '{0, 0};
  int z_first_count [2] = '{0, 0};
  int core_first_count [2] = '{0, 0};
  int out_first_count [2] = '{0, 0};
  int word_first_tick [2][256];
  int first_tick [2][256];

  task automatic miss(input string what, input int lane, input int index, input logic [127:0] got,
                      input logic [127:0] want);
    errors++;
    if (errors <= 12) begin
      $display("MISS %s lane %0d item %0d: got %h want %h", what, lane, index, got, want);
    end
  endtask

  // Pencils that a clear drops have no expectations; counting starts again after it
  always @(posedge clk) begin
    if (clear) begin
      checking <= 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        core_count[lane] = 0;
        tag_count[lane] = 0;
        out_count[lane] = 0;
        word_first_count[lane] = 0;
        first_count[lane] = 0;
        z_first_count[lane] = 0;
        core_first_count[lane] = 0;
        out_first_count[lane] = 0;
      end
    end else if (!rst && advance && checking) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (words && source_valid[lane] && source_first[lane]) begin
          word_first_tick[lane][word_first_count[lane]] = tick;
          word_first_count[lane]++;
        end
        if (words && z_first[lane]) begin
          if (tick - word_first_tick[lane][z_first_count[lane]] != RFFT_LATENCY) begin
            miss("z_first latency", lane, z_first_count[lane], 128'(tick - word_first_tick[lane][z_first_count[lane]]),
                 128'(RFFT_LATENCY));
          end
          z_first_count[lane]++;
        end
        if (in_valid[lane] && in_first[lane]) begin
          first_tick[lane][first_count[lane]] = tick;
          first_count[lane]++;
        end
        if (core_valid[lane]) begin
          if (core_count[lane] >= core_total) begin
            miss("core extra", lane, core_count[lane], 0, 0);
          end else if ({core_info[lane], core_index[lane], core_re[lane], core_im[lane]}
                       != expected_core[lane*DEPTH + core_count[lane]][68:0]) begin
            miss("core", lane, core_count[lane], 128'({core_info[lane], core_index[lane], core_re[lane], core_im[lane]}),
                 128'(expected_core[lane*DEPTH + core_count[lane]][68:0]));
          end
          if (core_first[lane] != (core_count[lane] % 32 == 0)) begin
            miss("core_first", lane, core_count[lane], 128'(core_first[lane]), 0);
          end
          if (core_first[lane]) begin
            if (tick - first_tick[lane][core_first_count[lane]] != LANE_CORE_LATENCY) begin
              miss("core latency", lane, core_first_count[lane], 128'(tick - first_tick[lane][core_first_count[lane]]), 0);
            end
            core_first_count[lane]++;
          end
          core_count[lane]++;
        end
        if (tag_valid[lane]) begin
          if (tag_count[lane] >= tag_total) begin
            miss("tag extra", lane, tag_count[lane], 0, 0);
          end else begin
            if ({tag_info[lane], tag[lane]} != expected_tag[lane*DEPTH + tag_count[lane]]) begin
              miss("tag", lane, tag_count[lane], 128'({tag_info[lane], tag[lane]}), 128'(expected_tag[lane*DEPTH + tag_count[lane]]));
            end
            if (tick - first_tick[lane][tag_count[lane]] != LANE_TAG_LATENCY) begin
              miss("tag latency", lane, tag_count[lane], 128'(tick - first_tick[lane][tag_count[lane]]), 0);
            end
          end
          tag_count[lane]++;
        end
        if (out_valid[lane]) begin
          if (out_count[lane] >= out_total) begin
            miss("out extra", lane, out_count[lane], 0, 0);
          end else if ({out_bits_im[lane], out_bits_re[lane], out_info[lane], out_tag[lane], out_index[lane],
                        out_re[lane], out_im[lane]} != expected_out[lane*DEPTH + out_count[lane]]) begin
            miss("out", lane, out_count[lane],
                 128'({out_bits_im[lane], out_bits_re[lane], out_info[lane], out_tag[lane], out_index[lane],
                       out_re[lane], out_im[lane]}), 128'(expected_out[lane*DEPTH + out_count[lane]]));
          end
          if (out_first[lane] != (out_count[lane] % 32 == 0)) begin
            miss("out_first", lane, out_count[lane], 128'(out_first[lane]), 0);
          end
          if (out_first[lane]) begin
            if (tick - first_tick[lane][out_first_count[lane]] != LANE_LATENCY) begin
              miss("out latency", lane, out_first_count[lane], 128'(tick - first_tick[lane][out_first_count[lane]]), 0);
            end
            out_first_count[lane]++;
          end
          out_count[lane]++;
        end
      end
    end
  end

  // RUN
  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (step >= steps);
    repeat (8) @(posedge clk);
    for (int lane = 0; lane < 2; lane++) begin
      if (core_count[lane] != core_total || tag_count[lane] != tag_total || out_count[lane] != out_total) begin
        errors++;
        $display("MISS counts lane %0d: core %0d/%0d tag %0d/%0d out %0d/%0d", lane, core_count[lane], core_total,
                 tag_count[lane], tag_total, out_count[lane], out_total);
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d misses", folder, errors);
    end
    $display("PASS %s: %0d outputs, %0d tags a lane", folder, out_total, tag_total);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL %s: timeout", folder);
  end

endmodule
