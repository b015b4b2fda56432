// A top of conv3d's ports alone, for timing the block's views as the chip sees them.
module conv3d_ports (
  input         clk,
  input         rst_n,
  input         pclk,
  input         presetn,
  input  [63:0] chg_data,
  input         chg_valid,
  input         chg_first,
  output [63:0] pot_data,
  output [4:0]  pot_exp,
  output        pot_valid,
  output        pot_first,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  conv3d u_block (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .chg_data    (chg_data),
    .chg_valid   (chg_valid),
    .chg_first   (chg_first),
    .pot_data    (pot_data),
    .pot_exp     (pot_exp),
    .pot_valid   (pot_valid),
    .pot_first   (pot_first),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
