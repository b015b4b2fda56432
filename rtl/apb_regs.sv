// APB register map of conv3d and the crossings of its fields to and from the core.
module apb_regs (
  input  logic        pclk,
  input  logic        prst,
  input  logic        core_rst_pclk,
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_rst_clk,
  // APB ports, registered here
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  // to the core
  output logic        core_enable,
  output logic [4:0]  infl_scale,
  output logic        coef_write,
  output logic        coef_fetch,
  output logic [10:0] coef_waddr,
  output logic [37:0] coef_wdata,
  input  logic        coef_done,
  input  logic        coef_lost,
  input  logic [37:0] coef_rdata,
  output logic        errors_clear,
  // core status
  input  logic        busy,
  input  logic [2:0]  pass,
  input  logic [31:0] errors,
  input  logic [7:0]  turnaround
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ERRORS = 10'h003;
  localparam logic [9:0] ADDR_INFL_SCALE = 10'h004;
  localparam logic [9:0] ADDR_TURNAROUND = 10'h005;
  localparam logic [9:0] ADDR_COEF_INDEX = 10'h008;
  localparam logic [9:0] ADDR_COEF_LO = 10'h009;
  localparam logic [9:0] ADDR_COEF_HI = 10'h00A;
  localparam logic [31:0] ID_VALUE = 32'hC03D0001;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,   // waiting for the coefficient crossing to be free
    FETCH   // waiting for the fetched word
  } access_state_t;

  logic          sel_q;
  logic          enable_q;
  logic          write_q;
  logic [9:0]    word_q;
  logic [18:0]   wdata_q;
  logic          core_reset;
  logic          crossing_reset;
  logic          core_side_reset;
  access_state_t state;
  logic          ctrl_enable;
  logic [10:0]   coef_index;
  logic [18:0]   staged_lo;
  logic [18:0]   fetched_hi;
  logic          coef_lost_flag;
  logic          status_busy;
  logic [2:0]    status_pass;
  logic [31:0]   status_errors;
  logic [7:0]    status_turnaround;
  logic          active;
  logic          is_read;
  logic          is_write;
  logic          write_coef_hi;
  logic          read_coef_lo;
  logic          needs_core;
  logic          needs_idle;
  logic          refuse;
  logic          crossing_ready;
  logic          crossing_pending;
  logic          crossing_done;
  logic          crossing_lost;
  logic [37:0]   crossing_data;
  logic          send_word;
  logic          send_fetch;
  logic          finish_now;
  logic          finish_fetch;
  logic          finish;
  logic          take;
  logic          clear_errors;
  logic [31:0]   read_value;

  // PORT REGISTERS
  always_ff @(posedge pclk) begin
    if (prst) begin
      sel_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      sel_q <= psel;
      enable_q <= penable;
    end
  end

  always_ff @(posedge pclk) begin
    write_q <= pwrite;
    word_q <= paddr[11:2];
    wdata_q <= pwdata[18:0];
  end

  // Registered with the APB inputs, so an access is judged by the core reset of its setup edge.
  always_ff @(posedge pclk) begin
    core_reset <= core_rst_pclk;
  end

  assign crossing_reset = prst || core_reset;
  assign core_side_reset = rst || apb_rst_clk;

  // ACCESS DECODE
  assign active = (state == IDLE && sel_q && !enable_q) || state == HOLD;
  assign is_read = !write_q;
  assign is_write = write_q;
  assign write_coef_hi = is_write && word_q == ADDR_COEF_HI;
  assign read_coef_lo = is_read && word_q == ADDR_COEF_LO;
  assign needs_core = write_coef_hi || read_coef_lo || (is_write && word_q == ADDR_ERRORS);
  assign needs_idle = write_coef_hi || read_coef_lo || (is_write && word_q == ADDR_INFL_SCALE);
  assign refuse = (needs_core && core_reset) || (needs_idle && (ctrl_enable || status_busy));

  assign send_word = active && write_coef_hi && !refuse && crossing_ready;
  assign send_fetch = active && read_coef_lo && !refuse && crossing_ready;
  assign finish_now = active && (refuse || !(write_coef_hi || read_coef_lo) || send_word);
  assign finish_fetch = state == FETCH && (crossing_done || core_reset);
  assign finish = finish_now || finish_fetch;
  assign take = finish_now && !refuse;

  // ACCESS SEQUENCE
  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= IDLE;
    end else if (finish) begin
      state <= IDLE;
    end else if (send_fetch) begin
      state <= FETCH;
    end else if (active) begin
      state <= HOLD;
    end
  end

  // A fetch that the core discarded, or that a core reset ended, completes with an error.
  always_ff @(posedge pclk) begin
    if (prst) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= finish;
      pslverr <= (finish_now && refuse) || (finish_fetch && (core_reset || crossing_lost));
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (word_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value[0] = ctrl_enable;
      ADDR_STATUS: read_value[6:0] = {coef_lost_flag, crossing_pending, core_reset, status_pass, status_busy};
      ADDR_ERRORS: read_value = status_errors;
      ADDR_INFL_SCALE: read_value[4:0] = infl_scale;
      ADDR_TURNAROUND: read_value[7:0] = status_turnaround;
      ADDR_COEF_INDEX: read_value[10:0] = coef_index;
      ADDR_COEF_HI: read_value[18:0] = fetched_hi;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (finish_fetch) begin
      prdata <= (core_reset || crossing_lost) ? '0 : {13'd0, crossing_data[18:0]};
    end else if (finish_now) begin
      prdata <= (is_read && !refuse) ? read_value : '0;
    end
  end

  // REGISTERS
  always_ff @(posedge pclk) begin
    if (prst) begin
      ctrl_enable <= 1'b0;
      infl_scale <= '0;
      staged_lo <= '0;
      fetched_hi <= '0;
    end else begin
      if (take && is_write && word_q == ADDR_CTRL) begin
        ctrl_enable <= wdata_q[0];
      end
      if (take && is_write && word_q == ADDR_INFL_SCALE) begin
        infl_scale <= wdata_q[4:0];
      end
      if (take && is_write && word_q == ADDR_COEF_LO) begin
        staged_lo <= wdata_q[18:0];
      end
      if (finish_fetch && !core_reset && !crossing_lost) begin
        fetched_hi <= crossing_data[37:19];
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      coef_index <= '0;
    end else if (take && is_write && word_q == ADDR_COEF_INDEX) begin
      coef_index <= wdata_q[10:0];
    end else if (take && word_q == ADDR_COEF_HI) begin
      coef_index <= coef_index + 11'd1;
    end
  end

  // ERRORS write clears the sticky coefficient loss at once and the core counts through the crossing.
  assign clear_errors = take && is_write && word_q == ADDR_ERRORS;

  always_ff @(posedge pclk) begin
    if (core_reset || clear_errors) begin
      coef_lost_flag <= 1'b0;
    end else if (crossing_done && crossing_lost) begin
      coef_lost_flag <= 1'b1;
    end
  end

  // CROSSINGS
  sync_bit u_enable_sync (
    .clk (clk),
    .d   (ctrl_enable),
    .q   (core_enable)
  );

  coef_crossing u_coef_crossing (
    .pclk        (pclk),
    .pclk_reset  (crossing_reset),
    .clk         (clk),
    .clk_reset   (core_side_reset),
    .start       (send_word || send_fetch),
    .start_fetch (read_coef_lo),
    .start_index (coef_index),
    .start_data  ({wdata_q[18:0], staged_lo}),
    .ready       (crossing_ready),
    .pending     (crossing_pending),
    .done        (crossing_done),
    .done_lost   (crossing_lost),
    .done_data   (crossing_data),
    .coef_write  (coef_write),
    .coef_fetch  (coef_fetch),
    .coef_waddr  (coef_waddr),
    .coef_wdata  (coef_wdata),
    .coef_done   (coef_done),
    .coef_lost   (coef_lost),
    .coef_rdata  (coef_rdata)
  );

  pulse_crossing u_clear_crossing (
    .pclk       (pclk),
    .pclk_reset (crossing_reset),
    .clk        (clk),
    .clk_reset  (core_side_reset),
    .send       (clear_errors),
    .pulse      (errors_clear)
  );

  status_crossing #(
    .WIDTH (44)
  ) u_status_crossing (
    .clk        (clk),
    .clk_reset  (core_side_reset),
    .live       ({turnaround, errors, pass, busy}),
    .pclk       (pclk),
    .pclk_reset (crossing_reset),
    .snapshot   ({status_turnaround, status_errors, status_pass, status_busy})
  );

endmodule
