// Residual power, log-likelihood ratio and posterior (stages 8 to 12).
module ine_mixture (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               advance,

  input  logic               residual_valid,
  input  logic signed [12:0] residual_i,
  input  logic signed [12:0] residual_q,
  input  logic [7:0]         residual_gain,
  input  logic [59:0]        residual_llr,

  input  logic signed [8:0]  term_a,
  input  logic [15:0]        term_bm,
  input  logic [4:0]         term_be,
  input  logic [15:0]        term_rho,
  input  logic [23:0]        term_vb,
  input  logic [7:0]         term_q,
  output logic               terms_take,

  output logic               posterior_valid,
  output logic [7:0]         posterior,
  output logic [15:0]        posterior_rho,
  output logic [59:0]        posterior_llr,

  output logic               wb_valid,
  output logic [9:0]         wb_tone,
  output logic               wb_final,
  output logic [23:0]        wb_r,
  output logic [7:0]         wb_p,
  output logic [23:0]        wb_vb,
  output logic [7:0]         wb_q,
  output logic               busy
);

  import ine_tables_pkg::logistic_lut;

  localparam int FIRST     = 8;
  localparam int LAST      = 12;
  localparam int LAST_TONE = 895;
  localparam int VAR_MAX   = (1 << 24) - 1;

  logic [LAST:FIRST]   valid;
  logic [LAST:FIRST]   load;
  logic [LAST:FIRST]   stage_clk;

  // VALID FLAGS AND STAGE GATES
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      valid <= '0;
    else if (advance)
      valid <= {valid[LAST-1:FIRST], residual_valid};
  end

  assign load            = advance ? {valid[LAST-1:FIRST], residual_valid} : '0;
  assign terms_take      = load[9];
  assign posterior_valid = valid[LAST];

  for (genvar s = FIRST; s <= LAST; s++) begin : g_gate
    ine_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // STAGE 8: RESIDUAL POWER
  logic signed [25:0] square_i;
  logic signed [25:0] square_q;
  logic [24:0]        power8;
  logic [7:0]         gain8;
  logic [59:0]        llr8;

  assign square_i = residual_i * residual_i;
  assign square_q = residual_q * residual_q;

  always_ff @(posedge stage_clk[8] or negedge reset_n) begin
    if (!reset_n) begin
      power8 <= '0;
      gain8  <= '0;
      llr8   <= '0;
    end else begin
      power8 <= 25'($unsigned(square_i + square_q));
      gain8  <= residual_gain;
      llr8   <= residual_llr;
    end
  end

  // STAGE 9: GAIN, TONE TERMS JOINED
  // The queue entry of the tone is released by this stage.
  logic [32:0]       scaled;
  logic [23:0]       r9;
  logic signed [8:0] a9;
  logic [15:0]       bm9;
  logic [4:0]        be9;
  logic [15:0]       rho9;
  logic [23:0]       vb9;
  logic [7:0]        q9;
  logic [59:0]       llr9;

  assign scaled = (33'(power8) * 33'(gain8)) >> 6;

  always_ff @(posedge stage_clk[9] or negedge reset_n) begin
    if (!reset_n) begin
      r9   <= '0;
      a9   <= '0;
      bm9  <= '0;
      be9  <= '0;
      rho9 <= '0;
      vb9  <= '0;
      q9   <= '0;
      llr9 <= '0;
    end else begin
      r9   <= (scaled > 33'(VAR_MAX)) ? 24'(VAR_MAX) : 24'(scaled);
      a9   <= term_a;
      bm9  <= term_bm;
      be9  <= term_be;
      rho9 <= term_rho;
      vb9  <= term_vb;
      q9   <= term_q;
      llr9 <= llr8;
    end
  end

  // STAGE 10: PARTIAL PRODUCTS OF R BM
  // r bm is split at bit 12 of r, so that each half is a 12 x 16 product.
  logic [27:0]       high10;
  logic [27:0]       low10;
  logic [23:0]       r10;
  logic signed [8:0] a10;
  logic [4:0]        be10;
  logic [15:0]       rho10;
  logic [23:0]       vb10;
  logic [7:0]        q10;
  logic [59:0]       llr10;

  always_ff @(posedge stage_clk[10] or negedge reset_n) begin
    if (!reset_n) begin
      high10 <= '0;
      low10  <= '0;
      r10    <= '0;
      a10    <= '0;
      be10   <= '0;
      rho10  <= '0;
      vb10   <= '0;
      q10    <= '0;
      llr10  <= '0;
    end else begin
      high10 <= 28'(r9[23:12]) * 28'(bm9);
      low10  <= 28'(r9[11:0]) * 28'(bm9);
      r10    <= r9;
      a10    <= a9;
      be10   <= be9;
      rho10  <= rho9;
      vb10   <= vb9;
      q10    <= q9;
      llr10  <= llr9;
    end
  end

  // STAGE 11: LOG-LIKELIHOOD RATIO
  // (r bm) >> 12 = high + (low >> 12) exactly, because high is scaled by 2^12.
  logic [28:0]        product11;
  logic [28:0]        shifted11;
  logic [9:0]         rb11;
  logic signed [11:0] sum11;
  logic signed [7:0]  level11;
  logic [23:0]        r11;
  logic [15:0]        rho11;
  logic [23:0]        vb11;
  logic [7:0]         q11;
  logic [59:0]        llr11;

  assign product11 = 29'(high10) + 29'(low10 >> 12);
  assign shifted11 = product11 >> be10;
  assign rb11      = (shifted11 > 29'd1023) ? 10'd1023 : 10'(shifted11);
  assign sum11     = 12'(a10) + $signed({2'b00, rb11});

  always_ff @(posedge stage_clk[11] or negedge reset_n) begin
    if (!reset_n) begin
      level11 <= '0;
      r11     <= '0;
      rho11   <= '0;
      vb11    <= '0;
      q11     <= '0;
      llr11   <= '0;
    end else begin
      if (sum11 > 12'sd127)
        level11 <= 8'sd127;
      else if (sum11 < -12'sd128)
        level11 <= -8'sd128;
      else
        level11 <= 8'(sum11);
      r11   <= r10;
      rho11 <= rho10;
      vb11  <= vb10;
      q11   <= q10;
      llr11 <= llr10;
    end
  end

  // STAGE 12: POSTERIOR AND WRITE-BACK
  always_ff @(posedge stage_clk[12] or negedge reset_n) begin
    if (!reset_n) begin
      posterior     <= '0;
      posterior_rho <= '0;
      posterior_llr <= '0;
      wb_r          <= '0;
      wb_vb         <= '0;
      wb_q          <= '0;
    end else begin
      posterior     <= logistic_lut(level11);
      posterior_rho <= rho11;
      posterior_llr <= llr11;
      wb_r          <= r11;
      wb_vb         <= vb11;
      wb_q          <= q11;
    end
  end

  assign wb_p = posterior;

  // WRITE-BACK TONE AND PASS
  logic [9:0] next_tone;
  logic [1:0] next_pass;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      wb_valid  <= 1'b0;
      wb_tone   <= '0;
      wb_final  <= 1'b0;
      next_tone <= '0;
      next_pass <= '0;
    end else begin
      wb_valid <= load[LAST];
      if (load[LAST]) begin
        wb_tone   <= next_tone;
        wb_final  <= (next_pass == 2'd3);
        next_tone <= (next_tone == 10'(LAST_TONE)) ? '0 : next_tone + 10'd1;
        if (next_tone == 10'(LAST_TONE))
          next_pass <= next_pass + 2'd1;
      end
    end
  end

  assign busy = (|valid) | wb_valid;

endmodule
