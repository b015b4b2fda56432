// Crossbar between the eight grid banks and the two lanes' read and write ports.
module xbar
  import conv3d_pkg::*;
#(
  parameter int READ_PAD = 0           // extra hub stages that pad the read-to-write distance
) (
  input  logic                   clk,
  input  logic                   rst,
  // ports from the address generator (stage 1)
  input  logic                   read_valid  [2],
  input  logic [2:0]             read_bank   [2],
  input  logic [10:0]            read_addr   [2],
  input  logic                   write_valid [2],
  input  logic [2:0]             write_bank  [2],
  input  logic [10:0]            write_addr  [2],
  // write data from the lanes (stage 0)
  input  logic [POINT_BITS-1:0]  write_data  [2],
  // read data to the lanes (stage READ_STAGES + READ_PAD)
  output logic [POINT_BITS-1:0]  read_data   [2],
  // bank macros
  output logic                   bank_ce     [BANKS],
  output logic                   bank_we     [BANKS],
  output logic [ADDR_BITS-1:0]   bank_addr   [BANKS],
  output logic [WORD_BITS-1:0]   bank_wdata  [BANKS],
  input  logic [WORD_BITS-1:0]   bank_rdata  [BANKS]
);

  // HUB WRITE REGISTERS
  logic [POINT_BITS-1:0] write_hub [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++)
      write_hub[lane] <= write_data[lane];
  end

  // BANK-SIDE ACCESS REGISTERS
  logic                  select_read  [BANKS][2];
  logic                  select_write [BANKS][2];
  logic                  bank_read    [BANKS];    // read issued to the macro this cycle
  logic                  bank_loaded  [BANKS];    // read data at the macro output
  logic [POINT_BITS-1:0] bank_hold    [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int lane = 0; lane < 2; lane++) begin
        select_read[b][lane] = read_valid[lane] && (read_bank[lane] == 3'(b));
        select_write[b][lane] = write_valid[lane] && (write_bank[lane] == 3'(b));
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
        bank_read[b] <= 1'b0;
        bank_loaded[b] <= 1'b0;
      end else begin
        bank_ce[b] <= select_read[b][0] || select_read[b][1] || select_write[b][0] || select_write[b][1];
        bank_we[b] <= select_write[b][0] || select_write[b][1];
        bank_read[b] <= select_read[b][0] || select_read[b][1];
        bank_loaded[b] <= bank_read[b];
      end
    end

    always_ff @(posedge clk) begin
      if (select_read[b][0])
        bank_addr[b] <= read_addr[0];
      else if (select_read[b][1])
        bank_addr[b] <= read_addr[1];
      else if (select_write[b][0])
        bank_addr[b] <= write_addr[0];
      else if (select_write[b][1])
        bank_addr[b] <= write_addr[1];
    end

    always_ff @(posedge clk) begin
      if (select_write[b][0])
        bank_wdata[b] <= {3'b000, write_hub[0]};
      else if (select_write[b][1])
        bank_wdata[b] <= {3'b000, write_hub[1]};
    end

    // bank read data register
    always_ff @(posedge clk) begin
      if (bank_loaded[b])
        bank_hold[b] <= bank_rdata[b][POINT_BITS-1:0];
    end

    // one access per bank and cycle
    always_ff @(posedge clk) begin
      if (!rst)
        assert (32'(select_read[b][0]) + 32'(select_read[b][1]) + 32'(select_write[b][0])
                + 32'(select_write[b][1]) <= 32'd1);
    end
  end

  // HUB READ REGISTERS
  logic [2:0]            route_bank  [2][3];      // stages 2, 3 and 4
  logic                  route_valid [2][3];
  logic [POINT_BITS-1:0] read_hub    [2][READ_PAD + 1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_port
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int stage = 0; stage < 3; stage++)
          route_valid[lane][stage] <= 1'b0;
      end else begin
        route_valid[lane][0] <= read_valid[lane];
        route_valid[lane][1] <= route_valid[lane][0];
        route_valid[lane][2] <= route_valid[lane][1];
      end
    end

    always_ff @(posedge clk) begin
      route_bank[lane][0] <= read_bank[lane];
      route_bank[lane][1] <= route_bank[lane][0];
      route_bank[lane][2] <= route_bank[lane][1];
    end

    always_ff @(posedge clk) begin
      if (route_valid[lane][2])
        read_hub[lane][0] <= bank_hold[route_bank[lane][2]];
      for (int stage = 1; stage <= READ_PAD; stage++)
        read_hub[lane][stage] <= read_hub[lane][stage - 1];
    end

    assign read_data[lane] = read_hub[lane][READ_PAD];
  end

endmodule
