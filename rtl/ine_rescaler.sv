// Effective variance ratio, reciprocal, LLR scaling and output stage (stages 13 to 18).
module ine_rescaler (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        posterior_valid,
  input  logic [7:0]  posterior,
  input  logic [15:0] posterior_rho,
  input  logic [59:0] posterior_llr,
  input  logic        llr_negate,

  output logic        dec_out_valid,
  output logic [63:0] dec_out_data,
  input  logic        dec_out_ready,

  output logic        advance,
  output logic        skid_empty,
  output logic        tone_delivered,
  output logic        busy
);

  localparam int FIRST = 13;
  localparam int LAST  = 17;

  logic [LAST:FIRST] valid;
  logic [LAST:FIRST] load;
  logic [LAST:FIRST] stage_clk;
  logic              recip_load;
  logic              recip_clk;

  // VALID FLAGS AND STAGE GATES
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      valid <= '0;
    else if (advance)
      valid <= {valid[LAST-1:FIRST], posterior_valid};
  end

  assign load       = advance ? {valid[LAST-1:FIRST], posterior_valid} : '0;
  assign recip_load = |load[16:14];

  for (genvar s = FIRST; s <= LAST; s++) begin : g_gate
    ine_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  ine_clock_gate u_recip_gate (
    .clk         (clk),
    .enable      (recip_load),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  // STAGE 13: EFFECTIVE OVER BACKGROUND VARIANCE
  logic [23:0] ratio13;
  logic [3:0]  coarse13;
  logic [59:0] llr13;

  always_ff @(posedge stage_clk[13] or negedge reset_n) begin
    if (!reset_n) begin
      ratio13  <= '0;
      coarse13 <= '0;
      llr13    <= '0;
    end else begin
      ratio13  <= 24'd4096 + 24'(posterior) * 24'(posterior_rho);
      coarse13 <= posterior[7:4];
      llr13    <= posterior_llr;
    end
  end

  // STAGES 14 TO 16: RECIPROCAL
  logic [15:0] inverse;
  logic [4:0]  exponent;
  logic [59:0] llr14;
  logic [59:0] llr15;
  logic [59:0] llr16;
  logic [3:0]  coarse14;
  logic [3:0]  coarse15;
  logic [3:0]  coarse16;

  ine_recip u_recip (
    .clk      (recip_clk),
    .reset_n  (reset_n),
    .advance  (advance),
    .value    (ratio13),
    .mantissa (inverse),
    .exponent (exponent)
  );

  always_ff @(posedge stage_clk[14] or negedge reset_n) begin
    if (!reset_n) begin
      llr14    <= '0;
      coarse14 <= '0;
    end else begin
      llr14    <= llr13;
      coarse14 <= coarse13;
    end
  end

  always_ff @(posedge stage_clk[15] or negedge reset_n) begin
    if (!reset_n) begin
      llr15    <= '0;
      coarse15 <= '0;
    end else begin
      llr15    <= llr14;
      coarse15 <= coarse14;
    end
  end

  always_ff @(posedge stage_clk[16] or negedge reset_n) begin
    if (!reset_n) begin
      llr16    <= '0;
      coarse16 <= '0;
    end else begin
      llr16    <= llr15;
      coarse16 <= coarse15;
    end
  end

  // STAGE 17: SCALE AND PRODUCTS
  // The ratio is at least 4096, so the exponent is 12 to 23. Only product bits
  // from 15 up are kept; stage 18 finishes the rounding from them.
  logic [3:0]         scale_shift;
  logic [15:0]        scale;
  logic signed [22:0] product [10];
  logic signed [7:0]  upper17 [10];
  logic [3:0]         coarse17;

  assign scale_shift = 4'(exponent - 5'd12);
  assign scale       = inverse >> scale_shift;

  for (genvar k = 0; k < 10; k++) begin : g_product
    assign product[k] = $signed(llr16[6 * k +: 6]) * $signed({1'b0, scale});
  end

  always_ff @(posedge stage_clk[17] or negedge reset_n) begin
    if (!reset_n) begin
      coarse17 <= '0;
      for (int k = 0; k < 10; k++)
        upper17[k] <= '0;
    end else begin
      coarse17 <= coarse16;
      for (int k = 0; k < 10; k++)
        upper17[k] <= 8'(product[k] >>> 15);
    end
  end

  // STAGE 18: ROUNDING AND SATURATION
  // rnd(x, 16) = ((x >> 15) + 1) >> 1. Negating -32 gives +32, which saturates to 31.
  logic [63:0]       result;
  logic signed [7:0] rounded [10];
  logic signed [7:0] signed_out [10];

  always_comb begin
    result[63:60] = coarse17;
    for (int k = 0; k < 10; k++) begin
      rounded[k]    = (upper17[k] + 8'sd1) >>> 1;
      signed_out[k] = llr_negate ? -rounded[k] : rounded[k];
      if (signed_out[k] > 8'sd31)
        result[6 * k +: 6] = 6'd31;
      else if (signed_out[k] < -8'sd32)
        result[6 * k +: 6] = 6'h20;
      else
        result[6 * k +: 6] = 6'(signed_out[k]);
    end
  end

  // OUTPUT REGISTER AND SKID BUFFER
  // dec_out_ready reaches only these registers. The chain and dec_in_ready
  // follow the skid state through two registers, so up to two tones arrive
  // after the output stops and wait here.
  logic        arrive;
  logic        output_free;
  logic        pop;
  logic        direct;
  logic        push;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [63:0] skid [2];

  assign arrive      = advance & valid[LAST];
  assign output_free = ~dec_out_valid | dec_out_ready;
  assign pop         = output_free & (count != 2'd0);
  assign direct      = output_free & (count == 2'd0) & arrive;
  assign push        = arrive & ~direct;
  assign count_next  = count - 2'(pop) + 2'(push);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dec_out_valid  <= 1'b0;
      dec_out_data   <= '0;
      skid[0]        <= '0;
      skid[1]        <= '0;
      count          <= '0;
      skid_empty     <= 1'b1;
      advance        <= 1'b1;
      tone_delivered <= 1'b0;
    end else begin
      if (output_free)
        dec_out_valid <= (count != 2'd0) | arrive;
      if (pop)
        dec_out_data <= skid[0];
      else if (direct)
        dec_out_data <= result;

      if (pop)
        skid[0] <= skid[1];
      if (push) begin
        if (count_next == 2'd1)
          skid[0] <= result;
        else
          skid[1] <= result;
      end

      count          <= count_next;
      skid_empty     <= (count_next == 2'd0);
      advance        <= skid_empty;
      tone_delivered <= dec_out_valid & dec_out_ready;
    end
  end

  assign busy = (|valid) | dec_out_valid | ~skid_empty | tone_delivered;

endmodule
