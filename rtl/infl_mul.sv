// Influence multiply of both lanes' core outputs in FZ, a matched delay otherwise.
module infl_mul (
  input  logic               clk,
  input  logic               rst,
  input  logic               advance,
  input  logic               multiply,
  input  logic [4:0]         maxexp,
  input  logic               core_valid [2],
  input  logic               core_first [2],
  input  logic [4:0]         core_index [2],
  input  logic signed [23:0] core_re    [2],
  input  logic signed [23:0] core_im    [2],
  input  logic [15:0]        core_info  [2],  // FZ: [3:0] kx, [8:4] ky
  output logic               post_valid [2],
  output logic               post_first [2],
  output logic [4:0]         post_index [2],
  output logic signed [23:0] post_re    [2],
  output logic signed [23:0] post_im    [2],
  output logic [15:0]        post_info  [2],
  output logic               coef_read,
  output logic [10:0]        coef_addr,
  input  logic [38:0]        coef_data
);

  localparam int STAGES = 6;

  // SIDEBAND DELAY
  logic        valid_pipe [2][STAGES];
  logic        first_pipe [2][STAGES];
  logic [4:0]  index_pipe [2][STAGES];
  logic [15:0] info_pipe  [2][STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int stage = 0; stage < STAGES; stage++) begin
          valid_pipe[lane][stage] <= 1'b0;
        end
      end
    end else if (advance) begin
      for (int lane = 0; lane < 2; lane++) begin
        valid_pipe[lane][0] <= core_valid[lane];
        for (int stage = 1; stage < STAGES; stage++) begin
          valid_pipe[lane][stage] <= valid_pipe[lane][stage-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < 2; lane++) begin
        first_pipe[lane][0] <= core_first[lane];
        index_pipe[lane][0] <= core_index[lane];
        info_pipe[lane][0] <= core_info[lane];
        for (int stage = 1; stage < STAGES; stage++) begin
          first_pipe[lane][stage] <= first_pipe[lane][stage-1];
          index_pipe[lane][stage] <= index_pipe[lane][stage-1];
          info_pipe[lane][stage] <= info_pipe[lane][stage-1];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      post_valid[lane] = valid_pipe[lane][STAGES-1];
      post_first[lane] = first_pipe[lane][STAGES-1];
      post_index[lane] = index_pipe[lane][STAGES-1];
      post_info[lane] = info_pipe[lane][STAGES-1];
    end
  end

  // COEFFICIENT ADDRESS
  // Lane 0 gives kx, ky and kz; lane 1 runs kx + 4 in the same cycle and takes the upper half.
  logic [4:0] ky;
  logic [4:0] kz;
  logic [4:0] ky_folded;
  logic [4:0] kz_folded;
  logic       read_pending;
  logic       nyquist_pipe [2];

  assign ky = core_info[0][8:4];
  assign kz = core_index[0];
  assign ky_folded = ky[4] ? 5'd0 - ky : ky;
  assign kz_folded = kz[4] ? 5'd0 - kz : kz;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else if (advance) begin
      read_pending <= multiply && (core_valid[0] || core_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      coef_addr <= {core_info[0][3], core_info[0][1:0], ky_folded[3:0], kz_folded[3:0]};
      nyquist_pipe[0] <= ky_folded[4] || kz_folded[4];
      nyquist_pipe[1] <= nyquist_pipe[0];
    end
  end

  // The macro's read register acts as the second stage, so it is enabled only when the pipeline moves
  assign coef_read = read_pending && advance;

  // DATA DELAY TO THE COEFFICIENT
  logic signed [23:0] value_pipe [2][2][3];  // lane, re/im, stage

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < 2; lane++) begin
        value_pipe[lane][0][0] <= core_re[lane];
        value_pipe[lane][1][0] <= core_im[lane];
        for (int part = 0; part < 2; part++) begin
          for (int stage = 1; stage < 3; stage++) begin
            value_pipe[lane][part][stage] <= value_pipe[lane][part][stage-1];
          end
        end
      end
    end
  end

  // FACTOR DECODE
  // The factor, shift and zero flag are decoded from the macro's read data and registered, so the
  // multipliers and the rounding shifter start from registers. Without multiply the factor is 2^14 and the
  // shift 14, which gives the value back unchanged.
  logic [18:0]        coefficient [2];
  logic [5:0]         excess [2];
  logic [14:0]        factor [2];
  logic [4:0]         extra_shift [2];
  logic               factor_zero [2];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < 2; lane++) begin
        factor[lane] <= multiply ? {1'b1, coefficient[lane][13:0]} : 15'h4000;
        extra_shift[lane] <= (!multiply || excess[lane][5]) ? 5'd0 : excess[lane][4:0];
        factor_zero[lane] <= multiply && (coefficient[lane][18:14] == 5'd0 || nyquist_pipe[1]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      coefficient[lane] = coef_data[19*lane +: 19];
      excess[lane] = {1'b0, maxexp} - {1'b0, coefficient[lane][18:14]};
    end
  end

  // PRODUCTS
  logic signed [38:0] product [2][2];
  logic [4:0]         product_shift [2];
  logic               product_clear [2];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int part = 0; part < 2; part++) begin
          product[lane][part] <= value_pipe[lane][part][2] * signed'({1'b0, factor[lane]});
        end
        product_shift[lane] <= extra_shift[lane];
        product_clear[lane] <= factor_zero[lane];
      end
    end
  end

  // ROUND_K, K = 14 + SHIFT
  logic signed [25:0] shifted [2][2];
  logic               shifted_clear [2];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int part = 0; part < 2; part++) begin
          shifted[lane][part] <= 26'(product[lane][part] >>> (13 + product_shift[lane]));
        end
        shifted_clear[lane] <= product_clear[lane];
      end
    end
  end

  logic signed [25:0] rounded [2][2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int part = 0; part < 2; part++) begin
        rounded[lane][part] = (shifted[lane][part] + 26'sd1) >>> 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < 2; lane++) begin
        post_re[lane] <= shifted_clear[lane] ? 24'sd0 : rounded[lane][0][23:0];
        post_im[lane] <= shifted_clear[lane] ? 24'sd0 : rounded[lane][1][23:0];
      end
    end
  end

endmodule
