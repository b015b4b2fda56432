// One-cycle command from pclk to clk by a four-phase handshake; a command sent while busy is repeated.
module pulse_crossing (
  input  logic pclk,
  input  logic pclk_reset,
  input  logic clk,
  input  logic clk_reset,
  input  logic send,        // pclk, one cycle
  output logic pulse        // clk, one cycle
);

  logic request;
  logic waiting;
  logic ack_pclk;
  logic launch;
  logic request_clk;
  logic seen;

  // PCLK SIDE

  sync_bit u_ack_sync (
    .clk (pclk),
    .d   (seen),
    .q   (ack_pclk)
  );

  assign launch = (send || waiting) && !request && !ack_pclk;

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      request <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (ack_pclk) begin
        request <= 1'b0;
      end
      if (launch) begin
        waiting <= 1'b0;
      end else if (send) begin
        waiting <= 1'b1;
      end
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
      seen <= 1'b0;
      pulse <= 1'b0;
    end else begin
      seen <= request_clk;
      pulse <= request_clk && !seen;
    end
  end

endmodule
