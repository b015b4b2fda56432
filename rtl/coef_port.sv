// Coefficient memory port: influence reads in FZ, register writes and fetches while idle.
module coef_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        busy,
  // influence multiplier
  input  logic        infl_read,
  input  logic [10:0] infl_addr,
  output logic [38:0] infl_data,
  // register block
  input  logic        coef_write,
  input  logic        coef_fetch,
  input  logic [10:0] coef_waddr,
  input  logic [37:0] coef_wdata,
  output logic        coef_done,
  output logic        coef_lost,
  output logic [37:0] coef_rdata,
  // macro
  output logic        mem_ce,
  output logic        mem_we,
  output logic [10:0] mem_addr,
  output logic [38:0] mem_wdata,
  input  logic [38:0] mem_rdata
);

  // REGISTER ACCESS
  // A request that meets a running grid is answered at once as lost.
  logic        access_ce;
  logic        access_we;
  logic [10:0] access_addr;
  logic [38:0] access_wdata;
  logic        fetch_data;     // fetched word at the macro output
  logic        write_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_ce <= 1'b0;
      access_we <= 1'b0;
      fetch_data <= 1'b0;
      write_done <= 1'b0;
      coef_done <= 1'b0;
      coef_lost <= 1'b0;
    end else begin
      access_ce <= (coef_write || coef_fetch) && !busy;
      access_we <= coef_write && !busy;
      fetch_data <= access_ce && !access_we;
      write_done <= access_ce && access_we;
      coef_done <= ((coef_write || coef_fetch) && busy) || write_done || fetch_data;
      coef_lost <= (coef_write || coef_fetch) && busy;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_write || coef_fetch) begin
      access_addr <= coef_waddr;
      access_wdata <= {1'b0, coef_wdata};
    end
    if (fetch_data)
      coef_rdata <= mem_rdata[37:0];
  end

  // MACRO
  assign mem_ce = access_ce || infl_read;
  assign mem_we = access_we;
  assign mem_addr = access_ce ? access_addr : infl_addr;
  assign mem_wdata = access_wdata;
  assign infl_data = mem_rdata;

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(access_ce && infl_read));
  end

endmodule
