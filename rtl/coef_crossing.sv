// Coefficient request from pclk to the core and its answer, by a four-phase handshake with held data.
module coef_crossing (
  input  logic        pclk,
  input  logic        pclk_reset,   // APB reset or core reset seen in pclk
  input  logic        clk,
  input  logic        clk_reset,    // core reset or APB reset seen in clk
  // pclk side
  input  logic        start,        // one-cycle request, only while ready
  input  logic        start_fetch,  // with start: fetch the word instead of writing it
  input  logic [10:0] start_index,
  input  logic [37:0] start_data,
  output logic        ready,
  output logic        pending,
  output logic        done,         // one cycle: the core has answered
  output logic        done_lost,    // with done: the core was busy and discarded the request
  output logic [37:0] done_data,    // with done: the fetched word
  // clk side
  output logic        coef_write,
  output logic        coef_fetch,
  output logic [10:0] coef_waddr,
  output logic [37:0] coef_wdata,
  input  logic        coef_done,
  input  logic        coef_lost,
  input  logic [37:0] coef_rdata
);

  logic        request;
  logic        held_fetch;
  logic [10:0] held_index;
  logic [37:0] held_data;
  logic        ack_pclk;
  logic        request_clk;
  logic        serving;
  logic        answer;
  logic        answer_lost;

  // PCLK SIDE

  sync_bit u_ack_sync (
    .clk (pclk),
    .d   (answer),
    .q   (ack_pclk)
  );

  assign ready = !ack_pclk && !request;
  assign pending = !ready;
  assign done = request && ack_pclk;

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  // The held word has no reset: a reset that ends a request must never turn a word the core
  // may still take into zeros, so the word is written whole or not at all.
  always_ff @(posedge pclk) begin
    if (start) begin
      held_fetch <= start_fetch;
      held_index <= start_index;
      held_data <= start_data;
    end
  end

  // CLK SIDE

  sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      serving <= 1'b0;
      answer <= 1'b0;
      coef_write <= 1'b0;
      coef_fetch <= 1'b0;
    end else begin
      coef_write <= request_clk && !serving && !answer && !held_fetch;
      coef_fetch <= request_clk && !serving && !answer && held_fetch;
      if (request_clk && !serving && !answer) begin
        serving <= 1'b1;
      end else if (serving && coef_done) begin
        serving <= 1'b0;
        answer <= 1'b1;
      end else if (answer && !request_clk) begin
        answer <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serving && coef_done) begin
      answer_lost <= coef_lost;
    end
  end

  assign coef_waddr = held_index;
  assign coef_wdata = held_data;

  // ANSWER TO PCLK
  assign done_lost = answer_lost;
  assign done_data = coef_rdata;

endmodule
