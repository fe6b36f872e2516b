// Decoder input register, soft mean of each axis and residual (stages 1 to 7).
module ine_soft_regen (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               advance,

  input  logic               dec_in_valid,
  input  logic               dec_in_ready,
  input  logic [139:0]       dec_in_data,

  input  logic [11:0]        sample_i,
  input  logic [11:0]        sample_q,
  input  logic [7:0]         sample_gain,
  output logic               sample_take,

  output logic               residual_valid,
  output logic signed [12:0] residual_i,
  output logic signed [12:0] residual_q,
  output logic [7:0]         residual_gain,
  output logic [59:0]        residual_llr,
  output logic               busy
);

  import ine_tables_pkg::tanh_lut;

  localparam int STAGES = 7;

  logic              handshake;
  logic [STAGES:1]   valid;
  logic [STAGES:1]   load;
  logic [STAGES:1]   stage_clk;

  assign handshake = dec_in_valid & dec_in_ready;

  // VALID FLAGS AND STAGE GATES
  // dec_in_ready is only high when the chain advances at the same edge.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      valid <= '0;
    else if (advance)
      valid <= {valid[STAGES-1:1], handshake};
  end

  assign load[1]          = handshake;
  assign load[STAGES:2]   = advance ? valid[STAGES-1:1] : '0;
  assign sample_take      = load[STAGES];
  assign residual_valid   = valid[STAGES];
  assign busy             = |valid;

  for (genvar s = 1; s <= STAGES; s++) begin : g_gate
    ine_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // STAGE 1: INPUT REGISTER
  logic [59:0]       llr1;
  logic signed [7:0] ap1 [10];

  always_ff @(posedge stage_clk[1] or negedge reset_n) begin
    if (!reset_n) begin
      llr1 <= '0;
      for (int k = 0; k < 10; k++)
        ap1[k] <= '0;
    end else begin
      llr1 <= dec_in_data[59:0];
      for (int k = 0; k < 10; k++)
        ap1[k] <= dec_in_data[60 + 8 * k +: 8];
    end
  end

  // STAGE 2: SOFT BITS
  logic [59:0]       llr2;
  logic signed [7:0] soft2 [10];

  always_ff @(posedge stage_clk[2] or negedge reset_n) begin
    if (!reset_n) begin
      llr2 <= '0;
      for (int k = 0; k < 10; k++)
        soft2[k] <= '0;
    end else begin
      llr2 <= llr1;
      for (int k = 0; k < 10; k++)
        soft2[k] <= tanh_lut(ap1[k]);
    end
  end

  // STAGES 3 TO 6: NESTED SOFT MEAN
  // Axis 0 is I with soft bits 0 to 4, axis 1 is Q with soft bits 5 to 9.
  logic [59:0]        llr3;
  logic [59:0]        llr4;
  logic [59:0]        llr5;
  logic [59:0]        llr6;
  logic        [9:0]  level2_3 [2];
  logic        [10:0] level1_4 [2];
  logic        [11:0] level0_5 [2];
  logic signed [12:0] mean6    [2];
  logic signed [7:0]  soft3    [2][3];
  logic signed [7:0]  soft4    [2][2];
  logic signed [7:0]  soft5    [2];

  logic signed [17:0] product3 [2];
  logic signed [19:0] product4 [2];
  logic signed [20:0] product5 [2];
  logic signed [20:0] product6 [2];
  logic signed [12:0] level2   [2];
  logic signed [13:0] level1   [2];
  logic signed [14:0] level0   [2];

  for (genvar a = 0; a < 2; a++) begin : g_axis
    assign product3[a] = soft2[5 * a + 3] * (18'sd256 - 18'(soft2[5 * a + 4]));
    assign level2[a]   = 13'sd512 - 13'(product3[a] >>> 7);
    assign product4[a] = soft3[a][2] * $signed({1'b0, level2_3[a]});
    assign level1[a]   = 14'sd1024 - 14'(product4[a] >>> 7);
    assign product5[a] = soft4[a][1] * $signed({1'b0, level1_4[a]});
    assign level0[a]   = 15'sd2048 - 15'(product5[a] >>> 7);
    assign product6[a] = soft5[a] * $signed({1'b0, level0_5[a]});
  end

  always_ff @(posedge stage_clk[3] or negedge reset_n) begin
    if (!reset_n) begin
      llr3 <= '0;
      for (int a = 0; a < 2; a++) begin
        level2_3[a] <= '0;
        for (int b = 0; b < 3; b++)
          soft3[a][b] <= '0;
      end
    end else begin
      llr3 <= llr2;
      for (int a = 0; a < 2; a++) begin
        level2_3[a] <= 10'(level2[a]);
        for (int b = 0; b < 3; b++)
          soft3[a][b] <= soft2[5 * a + b];
      end
    end
  end

  always_ff @(posedge stage_clk[4] or negedge reset_n) begin
    if (!reset_n) begin
      llr4 <= '0;
      for (int a = 0; a < 2; a++) begin
        level1_4[a] <= '0;
        soft4[a][0] <= '0;
        soft4[a][1] <= '0;
      end
    end else begin
      llr4 <= llr3;
      for (int a = 0; a < 2; a++) begin
        level1_4[a] <= 11'(level1[a]);
        soft4[a][0] <= soft3[a][0];
        soft4[a][1] <= soft3[a][1];
      end
    end
  end

  always_ff @(posedge stage_clk[5] or negedge reset_n) begin
    if (!reset_n) begin
      llr5 <= '0;
      for (int a = 0; a < 2; a++) begin
        level0_5[a] <= '0;
        soft5[a]    <= '0;
      end
    end else begin
      llr5 <= llr4;
      for (int a = 0; a < 2; a++) begin
        level0_5[a] <= 12'(level0[a]);
        soft5[a]    <= soft4[a][0];
      end
    end
  end

  always_ff @(posedge stage_clk[6] or negedge reset_n) begin
    if (!reset_n) begin
      llr6 <= '0;
      for (int a = 0; a < 2; a++)
        mean6[a] <= '0;
    end else begin
      llr6 <= llr5;
      for (int a = 0; a < 2; a++)
        mean6[a] <= 13'(product6[a] >>> 7);
    end
  end

  // STAGE 7: RESIDUAL
  // The sample and gain are read from the prefetch queue here.
  logic signed [12:0] point_i;
  logic signed [12:0] point_q;

  assign point_i = (mean6[0] + 13'sd2) >>> 2;
  assign point_q = (mean6[1] + 13'sd2) >>> 2;

  always_ff @(posedge stage_clk[7] or negedge reset_n) begin
    if (!reset_n) begin
      residual_i    <= '0;
      residual_q    <= '0;
      residual_gain <= '0;
      residual_llr  <= '0;
    end else begin
      residual_i    <= 13'($signed(sample_i)) - point_i;
      residual_q    <= 13'($signed(sample_q)) - point_q;
      residual_gain <= sample_gain;
      residual_llr  <= llr6;
    end
  end

endmodule
