// Core status into pclk as snapshots, each taken as soon as pclk has taken the previous one.
module status_crossing #(
  parameter int WIDTH = 44
) (
  input  logic             clk,
  input  logic             clk_reset,
  input  logic [WIDTH-1:0] live,
  input  logic             pclk,
  input  logic             pclk_reset,
  output logic [WIDTH-1:0] snapshot
);

  logic             toggle;
  logic [WIDTH-1:0] held;
  logic             taken_clk;
  logic             toggle_pclk;
  logic             taken;

  // CLK SIDE

  sync_bit u_taken_sync (
    .clk (clk),
    .d   (taken),
    .q   (taken_clk)
  );

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      toggle <= 1'b0;
    end else if (taken_clk == toggle) begin
      toggle <= !toggle;
    end
  end

  // The held copy changes only with the toggle, so a reset never moves it under a capture.
  always_ff @(posedge clk) begin
    if (!clk_reset && taken_clk == toggle) begin
      held <= live;
    end
  end

  // PCLK SIDE

  sync_bit u_toggle_sync (
    .clk (pclk),
    .d   (toggle),
    .q   (toggle_pclk)
  );

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      taken <= 1'b0;
      snapshot <= '0;
    end else if (toggle_pclk != taken) begin
      taken <= toggle_pclk;
      snapshot <= held;
    end
  end

endmodule
