// Pipelined reciprocal from a seed table and one Newton step.
module ine_recip (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        advance,
  input  logic [23:0] value,
  output logic [15:0] mantissa,
  output logic [4:0]  exponent
);

  import ine_tables_pkg::seed_lut;

  // NORMALIZE
  logic [4:0]  zeros;
  logic [23:0] shifted;
  logic [15:0] norm_mantissa;

  always_comb begin
    zeros = 5'd23;
    for (int b = 0; b < 24; b++) begin
      if (value[b])
        zeros = 5'(23 - b);
    end
  end

  assign shifted       = value << zeros;
  assign norm_mantissa = 16'(shifted >> 8);

  logic [4:0]  exponent_a;
  logic [15:0] mantissa_a;
  logic [15:0] seed_a;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      exponent_a <= '0;
      mantissa_a <= '0;
      seed_a     <= '0;
    end else if (advance) begin
      exponent_a <= 5'd23 - zeros;
      mantissa_a <= norm_mantissa;
      seed_a     <= seed_lut(norm_mantissa[14:7]);
    end
  end

  // NEWTON STEP, ERROR TERM
  // d = 2^17 - ((m y0) >> 15) lies within 128 of 2^16 for every mantissa, so
  // only product bits [24:15] are kept. They are stored inverted, which is
  // d - 2^16 - 1, and the last stage adds the missing one.
  logic [24:0] error_product;
  logic [9:0]  error_b;
  logic [15:0] seed_b;
  logic [4:0]  exponent_b;

  assign error_product = 25'(mantissa_a) * 25'(seed_a);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      error_b    <= '0;
      seed_b     <= '0;
      exponent_b <= '0;
    end else if (advance) begin
      error_b    <= ~10'(error_product >> 15);
      seed_b     <= seed_a;
      exponent_b <= exponent_a;
    end
  end

  // NEWTON STEP, CORRECTION
  // (y0 d) >> 16 = y0 + ((y0 (d - 2^16)) >> 16) because y0 2^16 has no low bits.
  logic signed [27:0] correction_product;
  logic signed [11:0] correction;
  logic signed [17:0] corrected;

  assign correction_product = $signed({1'b0, seed_b}) * $signed(error_b) + $signed({12'd0, seed_b});
  assign correction         = 12'(correction_product >>> 16);
  assign corrected          = $signed({2'b00, seed_b}) + 18'(correction);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mantissa <= '0;
      exponent <= '0;
    end else if (advance) begin
      mantissa <= (corrected > 18'sd65535) ? 16'hFFFF : 16'(corrected);
      exponent <= exponent_b;
    end
  end

endmodule
