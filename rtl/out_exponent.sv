// Potential exponent of one output pencil and the shift of its mantissas, from its bit count.
module out_exponent (
  input  logic [4:0] bits,        // b of the pencil, 0 for a zero pencil
  input  logic [4:0] bits_low,    // below this b, P is under 1
  input  logic [4:0] bits_high,   // above this b, P is over 31
  input  logic [4:0] exp_offset,  // (S + maxexp - 30) mod 32
  input  logic [5:0] shift_low,   // shift of a pencil clamped to pot_exp 1
  input  logic [4:0] shift_high,  // shift of a pencil clamped to pot_exp 31
  output logic [4:0] pot_exp,
  output logic [5:0] shift        // r = pot_exp - (S + maxexp - 30), taken as 0 to 39
);

  // Unclamped, P = S + maxexp - 30 + b and the shift is b itself.
  always_comb begin
    if (bits == 5'd0) begin
      pot_exp = 5'd0;
      shift = 6'd0;
    end else if (bits < bits_low) begin
      pot_exp = 5'd1;
      shift = shift_low;
    end else if (bits > bits_high) begin
      pot_exp = 5'd31;
      shift = 6'(shift_high);
    end else begin
      pot_exp = exp_offset + bits;
      shift = 6'(bits);
    end
  end

endmodule
