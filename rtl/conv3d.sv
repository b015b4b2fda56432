// 3D FFT convolution engine: a 32x32x32 charge grid in, its potential grid out.
module conv3d
  import conv3d_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  // west stream
  input  logic [63:0] chg_data,
  input  logic        chg_valid,
  input  logic        chg_first,
  // east stream
  output logic [63:0] pot_data,
  output logic [4:0]  pot_exp,
  output logic        pot_valid,
  output logic        pot_first,
  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // test
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // SCHEDULE CONSTANTS
  // The read-to-write distance D of the middle passes covers the read path and
  // the lane, padded to the next conflict-free value with extra hub stages.
  localparam int DISTANCE = padded_distance(READ_STAGES + lane_pkg::LANE_LATENCY);
  localparam int READ_PAD = DISTANCE - READ_STAGES - lane_pkg::LANE_LATENCY;
  localparam int READ_DELAY = READ_STAGES + READ_PAD;

  if (LANES != 2) begin : g_lanes_check
    $error("conv3d is built for two lanes");
  end

  if (DISTANCE > 103) begin : g_distance_check
    $error("read-to-write distance %0d exceeds 103", DISTANCE);
  end

  // RESETS
  logic rst;
  logic prst;
  logic core_rst_pclk;
  logic apb_rst_clk;

  reset_sync u_rst_clk (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  reset_sync u_rst_pclk (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst         (prst)
  );

  reset_sync u_rst_core_pclk (
    .clk         (pclk),
    .rst_n_async (rst_n),
    .rst         (core_rst_pclk)
  );

  reset_sync u_rst_apb_clk (
    .clk         (clk),
    .rst_n_async (presetn),
    .rst         (apb_rst_clk)
  );

  // WEST PORT REGISTERS
  logic [63:0] beat_data;
  logic        beat_valid;
  logic        beat_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= chg_valid;
      beat_first <= chg_first;
    end
  end

  always_ff @(posedge clk) begin
    if (chg_valid)
      beat_data <= chg_data;
  end

  // REGISTERS
  logic        core_enable;
  logic [4:0]  infl_scale;
  logic        coef_write;
  logic        coef_fetch;
  logic [10:0] coef_waddr;
  logic [37:0] coef_wdata;
  logic        coef_done;
  logic        coef_lost;
  logic [37:0] coef_rdata;
  logic        errors_clear;
  logic        busy;
  logic [2:0]  pass;
  logic [31:0] errors;
  logic [7:0]  turnaround;

  apb_regs u_apb_regs (
    .pclk          (pclk),
    .prst          (prst),
    .core_rst_pclk (core_rst_pclk),
    .clk           (clk),
    .rst           (rst),
    .apb_rst_clk   (apb_rst_clk),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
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

  // PASS CONTROL
  logic        pass_start;
  logic        grid_start;
  logic        grid_clear;
  logic        beat_take;
  logic        lane_clear;
  logic [4:0]  maxexp;
  logic        write_last;
  logic        read_first;
  logic        read_last;
  logic        out_done;

  pass_ctrl u_pass_ctrl (
    .clk          (clk),
    .rst          (rst),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .core_enable  (core_enable),
    .infl_scale   (infl_scale),
    .errors_clear (errors_clear),
    .write_last   (write_last),
    .read_first   (read_first),
    .out_done     (out_done),
    .pass         (pass),
    .pass_start   (pass_start),
    .grid_start   (grid_start),
    .grid_clear   (grid_clear),
    .beat_take    (beat_take),
    .lane_clear   (lane_clear),
    .maxexp       (maxexp),
    .busy         (busy),
    .errors       (errors),
    .turnaround   (turnaround)
  );

  // LANE MODES
  // The lanes and their input select take the pass one cycle late, from
  // registers of their own: a pass's first lane input comes six cycles after
  // its start, and its first output long after that.
  logic fx;
  logic ix;
  logic mode_fx;
  logic mode_fz;
  logic mode_ix;
  logic mode_inverse;

  assign fx = pass == PASS_FX;
  assign ix = pass == PASS_IX;

  always_ff @(posedge clk) begin
    mode_fx <= fx;
    mode_fz <= pass == PASS_FZ;
    mode_ix <= ix;
    mode_inverse <= (pass == PASS_IZ) || (pass == PASS_IY) || ix;
  end

  // CLOCK GATES
  // Each enable is ORed with the reset and stays on one cycle past the unit's
  // last output, so gated flops see the reset and finish cleanly.
  logic busy_late;
  logic ix_late;
  logic core_clk;
  logic pack_clk;
  logic out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_late <= 1'b0;
      ix_late <= 1'b0;
    end else begin
      busy_late <= busy;
      ix_late <= ix;
    end
  end

  clock_gate u_gate_core (
    .clk         (clk),
    .enable      (busy || busy_late || rst),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // The packer's ring is read without its clock, so the clock runs only
  // for the beats that are written, the grid's first beat included.
  clock_gate u_gate_pack (
    .clk         (clk),
    .enable      (beat_take || rst),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (ix || ix_late || rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // INPUT PACKER
  logic               advance;
  logic               fx_valid [2];
  logic               fx_first [2];
  logic signed [17:0] fx_re    [2];
  logic signed [17:0] fx_im    [2];
  logic [15:0]        fx_info  [2];
  logic               feed_done;

  in_packer u_in_packer (
    .clk        (clk),
    .rst        (rst),
    .buffer_clk (pack_clk),
    .fx         (fx),
    .grid_start (grid_start),
    .beat_take  (beat_take),
    .beat_data  (beat_data),
    .advance    (advance),
    .in_valid   (fx_valid),
    .in_first   (fx_first),
    .in_re      (fx_re),
    .in_im      (fx_im),
    .in_info    (fx_info),
    .feed_done  (feed_done)
  );

  // ADDRESS GENERATOR
  logic        position_valid [2];
  logic [12:0] position       [2];
  logic        read_valid     [2];
  logic [2:0]  read_bank      [2];
  logic [10:0] read_addr      [2];
  logic        write_valid    [2];
  logic [2:0]  write_bank     [2];
  logic [10:0] write_addr     [2];
  logic        side_valid     [2];
  logic        side_first     [2];
  logic [15:0] side_info      [2];
  logic        write_point    [2];
  logic        write_start    [2];
  logic        lane_out_first [2];

  addr_gen #(
    .DISTANCE   (DISTANCE),
    .READ_DELAY (READ_DELAY)
  ) u_addr_gen (
    .clk            (clk),
    .rst            (rst),
    .pass           (pass),
    .pass_start     (pass_start),
    .clear          (grid_clear),
    .advance        (advance),
    .fx_out_first   (lane_out_first[0]),
    .position_valid (position_valid),
    .position       (position),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_addr      (read_addr),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_addr     (write_addr),
    .write_point    (write_point),
    .write_start    (write_start),
    .side_valid     (side_valid),
    .side_first     (side_first),
    .side_info      (side_info),
    .read_first     (read_first),
    .read_last      (read_last),
    .write_last     (write_last)
  );

  // EXPONENT UNIT
  logic               lane_tag_valid [2];
  logic signed [7:0]  lane_tag       [2];
  logic [15:0]        lane_tag_info  [2];
  logic               tag_take       [2];
  logic [4:0]         align_shift    [2];
  logic               align_zero     [2];
  logic [4:0]         lane_shift     [2];
  logic               lane_zero      [2];
  logic signed [7:0]  shared_exp;
  logic               tag_ce;
  logic               tag_we;
  logic [7:0]         tag_addr;
  logic [31:0]        tag_wdata;
  logic [31:0]        tag_rdata;

  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      tag_take[lane] = lane_tag_valid[lane] && advance;
  end

  exp_unit #(
    .READ_DELAY (READ_DELAY)
  ) u_exp_unit (
    .clk            (clk),
    .rst            (rst),
    .pass           (pass),
    .pass_start     (pass_start),
    .clear          (grid_clear),
    .reads_done     (fx ? feed_done : read_last),
    .position_valid (position_valid),
    .position       (position),
    .tag_valid      (tag_take),
    .tag            (lane_tag),
    .tag_info       (lane_tag_info),
    .shift          (align_shift),
    .zero           (align_zero),
    .lane_shift     (lane_shift),
    .lane_zero      (lane_zero),
    .shared_exp     (shared_exp),
    .tag_ce         (tag_ce),
    .tag_we         (tag_we),
    .tag_addr       (tag_addr),
    .tag_wdata      (tag_wdata),
    .tag_rdata      (tag_rdata)
  );

  sram_256x32 u_tags (
    .clk     (clk),
    .ce      (tag_ce),
    .we      (tag_we),
    .addr    (tag_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata),
    .scan_en (scan_en)
  );

  // CROSSBAR AND BANKS
  logic [POINT_BITS-1:0] lane_write [2];
  logic [POINT_BITS-1:0] lane_read  [2];
  logic                  bank_ce    [BANKS];
  logic                  bank_we    [BANKS];
  logic [ADDR_BITS-1:0]  bank_addr  [BANKS];
  logic [WORD_BITS-1:0]  bank_wdata [BANKS];
  logic [WORD_BITS-1:0]  bank_rdata [BANKS];

  xbar #(
    .READ_PAD (READ_PAD)
  ) u_xbar (
    .clk         (core_clk),
    .rst         (rst),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (lane_write),
    .read_data   (lane_read),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata)
  );

  sram_2048x39 u_bank0 (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(bank_wdata[0]), .rdata(bank_rdata[0]), .scan_en(scan_en));
  sram_2048x39 u_bank1 (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(bank_wdata[1]), .rdata(bank_rdata[1]), .scan_en(scan_en));
  sram_2048x39 u_bank2 (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(bank_wdata[2]), .rdata(bank_rdata[2]), .scan_en(scan_en));
  sram_2048x39 u_bank3 (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(bank_wdata[3]), .rdata(bank_rdata[3]), .scan_en(scan_en));
  sram_2048x39 u_bank4 (.clk(clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr[4]), .wdata(bank_wdata[4]), .rdata(bank_rdata[4]), .scan_en(scan_en));
  sram_2048x39 u_bank5 (.clk(clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_addr[5]), .wdata(bank_wdata[5]), .rdata(bank_rdata[5]), .scan_en(scan_en));
  sram_2048x39 u_bank6 (.clk(clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_addr[6]), .wdata(bank_wdata[6]), .rdata(bank_rdata[6]), .scan_en(scan_en));
  sram_2048x39 u_bank7 (.clk(clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_addr[7]), .wdata(bank_wdata[7]), .rdata(bank_rdata[7]), .scan_en(scan_en));

  // LANES
  logic signed [7:0]  exp_in;
  logic               core_valid [2];
  logic               core_first [2];
  logic [4:0]         core_index [2];
  logic signed [23:0] core_re    [2];
  logic signed [23:0] core_im    [2];
  logic [15:0]        core_info  [2];
  logic               post_valid [2];
  logic               post_first [2];
  logic [4:0]         post_index [2];
  logic signed [23:0] post_re    [2];
  logic signed [23:0] post_im    [2];
  logic [15:0]        post_info  [2];
  logic               out_valid  [2];
  logic               out_first  [2];
  logic signed [23:0] out_re     [2];
  logic signed [23:0] out_im     [2];
  logic [4:0]         out_bits_re [2];
  logic [4:0]         out_bits_im [2];

  assign exp_in = mode_fx ? 8'sd0 : shared_exp;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic               in_valid;
    logic               in_first;
    logic signed [17:0] in_re;
    logic signed [17:0] in_im;
    logic [15:0]        in_info;
    logic               z_valid;
    logic               z_first;
    logic signed [17:0] z_re;
    logic signed [17:0] z_im;
    logic [15:0]        z_info;
    logic [4:0]         out_index;
    logic signed [7:0]  out_tag;
    logic [15:0]        out_info;

    // lane input: packer in FX, scramble in IX, crossbar otherwise
    always_comb begin
      if (mode_fx) begin
        in_valid = fx_valid[lane];
        in_first = fx_first[lane];
        in_re = fx_re[lane];
        in_im = fx_im[lane];
        in_info = fx_info[lane];
      end else if (mode_ix) begin
        in_valid = z_valid;
        in_first = z_first;
        in_re = z_re;
        in_im = z_im;
        in_info = z_info;
      end else begin
        in_valid = side_valid[lane];
        in_first = side_first[lane];
        in_re = lane_read[lane][17:0];
        in_im = lane_read[lane][35:18];
        in_info = side_info[lane];
      end
    end

    rfft_pack u_rfft_pack (
      .clk        (core_clk),
      .rst        (rst),
      .clear      (lane_clear),
      .advance    (advance),
      .word_valid (side_valid[lane] && mode_ix),
      .word_first (side_first[lane] && mode_ix),
      .word_re    (lane_read[lane][17:0]),
      .word_im    (lane_read[lane][35:18]),
      .word_shift (align_shift[lane]),
      .word_zero  (align_zero[lane]),
      .word_info  (side_info[lane]),
      .z_valid    (z_valid),
      .z_first    (z_first),
      .z_re       (z_re),
      .z_im       (z_im),
      .z_info     (z_info)
    );

    fft_lane u_lane (
      .clk         (core_clk),
      .rst         (rst),
      .clear       (lane_clear),
      .advance     (advance),
      .inverse     (mode_inverse),
      .separate    (mode_fx),
      .raw_out     (mode_ix),
      .exp_in      (exp_in),
      .in_valid    (in_valid),
      .in_first    (in_first),
      .in_re       (in_re),
      .in_im       (in_im),
      .in_shift    (lane_shift[lane]),
      .in_zero     (lane_zero[lane]),
      .in_info     (in_info),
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
      .tag_valid   (lane_tag_valid[lane]),
      .tag         (lane_tag[lane]),
      .tag_info    (lane_tag_info[lane]),
      .out_valid   (out_valid[lane]),
      .out_first   (out_first[lane]),
      .out_index   (out_index),
      .out_re      (out_re[lane]),
      .out_im      (out_im[lane]),
      .out_tag     (out_tag),
      .out_info    (out_info),
      .out_bits_re (out_bits_re[lane]),
      .out_bits_im (out_bits_im[lane])
    );

    assign lane_write[lane] = {out_im[lane][17:0], out_re[lane][17:0]};
    assign lane_out_first[lane] = out_valid[lane] && out_first[lane] && mode_fx;

    // every write meets its lane's output word
    always_ff @(posedge clk) begin
      if (!rst && write_point[lane])
        assert (out_valid[lane] && (out_first[lane] == write_start[lane]));
    end
  end

  // INFLUENCE MULTIPLY
  // The multiplier carries every pass's values at a fixed latency, so it
  // shares the lanes' gated clock.
  logic        infl_read;
  logic [10:0] infl_addr;
  logic [38:0] infl_data;

  infl_mul u_infl_mul (
    .clk        (core_clk),
    .rst        (rst),
    .advance    (advance),
    .multiply   (mode_fz),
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
    .coef_read  (infl_read),
    .coef_addr  (infl_addr),
    .coef_data  (infl_data)
  );

  // COEFFICIENT MEMORY
  logic        coef_ce;
  logic        coef_we;
  logic [10:0] coef_addr;
  logic [38:0] coef_wdata_word;
  logic [38:0] coef_rdata_word;

  coef_port u_coef_port (
    .clk        (clk),
    .rst        (rst),
    .busy       (busy),
    .infl_read  (infl_read),
    .infl_addr  (infl_addr),
    .infl_data  (infl_data),
    .coef_write (coef_write),
    .coef_fetch (coef_fetch),
    .coef_waddr (coef_waddr),
    .coef_wdata (coef_wdata),
    .coef_done  (coef_done),
    .coef_lost  (coef_lost),
    .coef_rdata (coef_rdata),
    .mem_ce     (coef_ce),
    .mem_we     (coef_we),
    .mem_addr   (coef_addr),
    .mem_wdata  (coef_wdata_word),
    .mem_rdata  (coef_rdata_word)
  );

  sram_2048x39 u_coef (
    .clk     (clk),
    .ce      (coef_ce),
    .we      (coef_we),
    .addr    (coef_addr),
    .wdata   (coef_wdata_word),
    .rdata   (coef_rdata_word),
    .scan_en (scan_en)
  );

  // OUTPUT STREAM
  logic [63:0] stream_data;
  logic [4:0]  stream_exp;
  logic        stream_valid;
  logic        stream_first;

  out_stream u_out_stream (
    .clk          (out_clk),
    .rst          (rst),
    .active       (ix),
    .grid_start   (pass_start && ix),
    .shared_exp   (shared_exp),
    .maxexp       (maxexp),
    .lane_valid   ('{out_valid[0] && ix, out_valid[1] && ix}),
    .lane_first   (out_first),
    .lane_re      (out_re),
    .lane_im      (out_im),
    .lane_bits_re (out_bits_re),
    .lane_bits_im (out_bits_im),
    .pot_data     (stream_data),
    .pot_exp      (stream_exp),
    .pot_valid    (stream_valid),
    .pot_first    (stream_first),
    .done         (out_done)
  );

  // EAST PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      pot_valid <= 1'b0;
      pot_first <= 1'b0;
    end else begin
      pot_valid <= stream_valid;
      pot_first <= stream_first;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_valid) begin
      pot_data <= stream_data;
      pot_exp <= stream_exp;
    end
  end

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = 8'd0;

endmodule
