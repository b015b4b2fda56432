// Reset synchroniser: asserted at once by the raw reset, released on the fourth clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic [1:0] front;  // asynchronously cleared stages
  logic [1:0] back;   // ordinary flops, reset active high

  // The two front stages are the only flops of the design with an asynchronous clear.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      front <= 2'b00;
    end else begin
      front <= {front[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    back <= {back[0], !front[1]};
  end

  assign rst = back[1];

endmodule
