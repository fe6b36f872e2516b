// Reads each tone's stored state ahead of the decoder and forms the terms that do not depend on it.
module ine_prefetch #(
  parameter int NUM_GROUPS = 16
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic                    start,
  input  logic                    bank,
  output logic                    terms_primed,
  output logic                    busy,

  output logic                    pf_read,
  output logic                    pf_bank,
  output logic [9:0]              pf_tone,
  input  logic                    pf_read_valid,
  input  logic [31:0]             pf_sample,
  input  logic [31:0]             pf_param,

  input  logic [NUM_GROUPS*24-1:0] group_vx,
  input  logic [NUM_GROUPS*8-1:0]  group_t01,
  input  logic [NUM_GROUPS*8-1:0]  group_t11,

  input  logic                    sample_take,
  output logic [11:0]             sample_i,
  output logic [11:0]             sample_q,
  output logic [7:0]              sample_gain,

  input  logic                    terms_take,
  output logic signed [8:0]       term_a,
  output logic [15:0]             term_bm,
  output logic [4:0]              term_be,
  output logic [15:0]             term_rho,
  output logic [23:0]             term_vb,
  output logic [7:0]              term_q
);

  import ine_tables_pkg::logit_lut;
  import ine_tables_pkg::lne_lut;
  import ine_tables_pkg::lnf_lut;

  localparam int TONES       = 896;
  localparam int LAST_TONE   = TONES - 1;
  localparam int DEPTH       = 16;
  localparam int GROUP_SIZE  = (TONES + NUM_GROUPS - 1) / NUM_GROUPS;
  localparam int GROUP_BITS  = $clog2(NUM_GROUPS);
  localparam int MEMBER_BITS = $clog2(GROUP_SIZE);
  localparam int STAGES      = 11;

  // READ ISSUE
  // A queue entry is free once its tone has passed stage 9 of the chain. The
  // read for tone n + 16 goes out at that edge, and its bm arrives in the
  // cycle before tone n + 16 reaches stage 9 at full rate.
  logic       running;
  logic       issue;
  logic [4:0] credits;
  logic [9:0] issue_tone;
  logic [1:0] issue_pass;
  logic       issue_last;

  assign issue      = running & ((credits != 5'd0) | terms_take);
  assign issue_last = (issue_tone == 10'(LAST_TONE)) & (issue_pass == 2'd3);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running    <= 1'b0;
      credits    <= 5'(DEPTH);
      issue_tone <= '0;
      issue_pass <= '0;
      pf_read    <= 1'b0;
      pf_bank    <= 1'b0;
      pf_tone    <= '0;
    end else begin
      credits <= credits + 5'(terms_take) - 5'(issue);
      pf_read <= issue;
      if (start) begin
        running    <= 1'b1;
        issue_tone <= '0;
        issue_pass <= '0;
      end else if (issue) begin
        running    <= ~issue_last;
        issue_tone <= (issue_tone == 10'(LAST_TONE)) ? '0 : issue_tone + 10'd1;
        if (issue_tone == 10'(LAST_TONE))
          issue_pass <= issue_pass + 2'd1;
      end
      if (issue) begin
        pf_bank <= bank;
        pf_tone <= issue_tone;
      end
    end
  end

  // PIPELINE VALID FLAGS AND STAGE GATES
  logic [STAGES:0] valid;
  logic [STAGES:1] stage_clk;
  logic            vb_recip_clk;
  logic            rho_recip_clk;

  assign valid[0] = pf_read_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      valid[STAGES:1] <= '0;
    else
      valid[STAGES:1] <= valid[STAGES-1:0];
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_gate
    ine_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  ine_clock_gate u_vb_recip_gate (
    .clk         (clk),
    .enable      (|valid[2:0]),
    .test_enable (scan_en),
    .gated_clk   (vb_recip_clk)
  );

  ine_clock_gate u_rho_recip_gate (
    .clk         (clk),
    .enable      (|valid[8:6]),
    .test_enable (scan_en),
    .gated_clk   (rho_recip_clk)
  );

  // GROUP PARAMETERS
  // The tables are padded to a power of two, so that no index passes the end.
  localparam int GROUP_SLOTS = 1 << GROUP_BITS;

  logic [23:0] vx_table  [GROUP_SLOTS];
  logic [7:0]  t01_table [GROUP_SLOTS];
  logic [7:0]  t11_table [GROUP_SLOTS];

  for (genvar g = 0; g < GROUP_SLOTS; g++) begin : g_group
    if (g < NUM_GROUPS) begin : g_used
      assign vx_table[g]  = group_vx[24 * g +: 24];
      assign t01_table[g] = group_t01[8 * g +: 8];
      assign t11_table[g] = group_t11[8 * g +: 8];
    end else begin : g_unused
      assign vx_table[g]  = '0;
      assign t01_table[g] = '0;
      assign t11_table[g] = '0;
    end
  end

  // GROUP OF THE RETURNING TONE
  logic [GROUP_BITS-1:0]  group0;
  logic [MEMBER_BITS-1:0] member0;
  logic [9:0]             tone0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      group0  <= '0;
      member0 <= '0;
      tone0   <= '0;
    end else if (valid[0]) begin
      if (tone0 == 10'(LAST_TONE)) begin
        tone0   <= '0;
        group0  <= '0;
        member0 <= '0;
      end else begin
        tone0 <= tone0 + 10'd1;
        if (member0 == MEMBER_BITS'(GROUP_SIZE - 1)) begin
          member0 <= '0;
          group0  <= group0 + GROUP_BITS'(1);
        end else begin
          member0 <= member0 + MEMBER_BITS'(1);
        end
      end
    end
  end

  // STAGES 1 AND 2: PRIOR AND ITS LOG-ODDS
  logic [7:0]            q1;
  logic [7:0]            t01_1;
  logic [7:0]            t11_1;
  logic [GROUP_BITS-1:0] group1;
  logic [8:0]            prior2;
  logic [GROUP_BITS-1:0] group2;
  logic [17:0]           prior_sum;
  logic [7:0]            prior;

  assign prior_sum = 18'(q1) * 18'(t11_1) + (18'd256 - 18'(q1)) * 18'(t01_1) + 18'd128;
  assign prior     = (prior2 == 9'd0) ? 8'd1 : (prior2 > 9'd255) ? 8'd255 : 8'(prior2);

  always_ff @(posedge stage_clk[1] or negedge reset_n) begin
    if (!reset_n) begin
      q1     <= '0;
      t01_1  <= '0;
      t11_1  <= '0;
      group1 <= '0;
    end else begin
      q1     <= pf_param[31:24];
      t01_1  <= t01_table[group0];
      t11_1  <= t11_table[group0];
      group1 <= group0;
    end
  end

  always_ff @(posedge stage_clk[2] or negedge reset_n) begin
    if (!reset_n) begin
      prior2 <= '0;
      group2 <= '0;
    end else begin
      prior2 <= 9'(prior_sum >> 8);
      group2 <= group1;
    end
  end

  // STAGE 3: LOG-ODDS AND GROUP VARIANCE, RECIPROCAL OF VB
  logic signed [7:0] logit3;
  logic [23:0]       vx3;
  logic [15:0]       vb_inverse;
  logic [4:0]        vb_exponent;

  always_ff @(posedge stage_clk[3] or negedge reset_n) begin
    if (!reset_n) begin
      logit3 <= '0;
      vx3    <= '0;
    end else begin
      logit3 <= logit_lut(prior);
      vx3    <= vx_table[group2];
    end
  end

  ine_recip u_vb_recip (
    .clk      (vb_recip_clk),
    .reset_n  (reset_n),
    .advance  (1'b1),
    .value    (pf_param[23:0]),
    .mantissa (vb_inverse),
    .exponent (vb_exponent)
  );

  // STAGES 4 AND 5: RHO
  // vx yb is split at bit 12 of vx, and (vx yb) >> 12 = high + (low >> 12).
  logic [27:0]       high4;
  logic [27:0]       low4;
  logic [28:0]       scaled5;
  logic [28:0]       shifted;
  logic [15:0]       rho;
  logic [15:0]       yb4;
  logic [15:0]       yb [STAGES:4];
  logic [4:0]        eb4;
  logic [4:0]        eb5;
  logic signed [7:0] logit4;
  logic signed [7:0] logit [7:4];

  assign shifted = scaled5 >> eb5;
  assign rho     = (shifted < 29'd128) ? 16'd128 : (shifted > 29'd65535) ? 16'hFFFF : 16'(shifted);

  always_ff @(posedge stage_clk[4] or negedge reset_n) begin
    if (!reset_n) begin
      high4    <= '0;
      low4     <= '0;
      yb4      <= '0;
      eb4      <= '0;
      logit4   <= '0;
    end else begin
      high4    <= 28'(vx3[23:12]) * 28'(vb_inverse);
      low4     <= 28'(vx3[11:0]) * 28'(vb_inverse);
      yb4      <= vb_inverse;
      eb4      <= vb_exponent;
      logit4   <= logit3;
    end
  end

  // yb rides to stage 11 and the log-odds to stage 7
  assign yb[4]    = yb4;
  assign logit[4] = logit4;

  for (genvar s = 5; s <= STAGES; s++) begin : g_yb
    logic [15:0] held;

    always_ff @(posedge stage_clk[s] or negedge reset_n) begin
      if (!reset_n)
        held <= '0;
      else
        held <= yb[s-1];
    end

    assign yb[s] = held;
  end

  for (genvar s = 5; s <= 7; s++) begin : g_logit
    logic signed [7:0] held;

    always_ff @(posedge stage_clk[s] or negedge reset_n) begin
      if (!reset_n)
        held <= '0;
      else
        held <= logit[s-1];
    end

    assign logit[s] = held;
  end

  always_ff @(posedge stage_clk[5] or negedge reset_n) begin
    if (!reset_n) begin
      scaled5  <= '0;
      eb5      <= '0;
    end else begin
      scaled5  <= 29'(high4) + 29'(low4 >> 12);
      eb5      <= eb4;
    end
  end

  // STAGES 6 TO 9: RECIPROCAL OF RHO + 16 AND A
  // The table index of LNF is the six bits below the leading one of rho + 16,
  // which lies in [144, 65551], so the exponent is 7 to 16.
  logic [16:0] rho_plus6;
  logic [4:0]  rho_exponent;
  logic [5:0]  fraction7;
  logic [4:0]  exponent7;
  logic [15:0] rho_inverse;
  logic [4:0]  rho_recip_exponent;

  always_comb begin
    rho_exponent = 5'd0;
    for (int b = 0; b < 17; b++) begin
      if (rho_plus6[b])
        rho_exponent = 5'(b);
    end
  end

  always_ff @(posedge stage_clk[6] or negedge reset_n) begin
    if (!reset_n)
      rho_plus6 <= '0;
    else
      rho_plus6 <= 17'(rho) + 17'd16;
  end

  always_ff @(posedge stage_clk[7] or negedge reset_n) begin
    if (!reset_n) begin
      fraction7 <= '0;
      exponent7 <= '0;
    end else begin
      fraction7 <= 6'(rho_plus6 >> (rho_exponent - 5'd6));
      exponent7 <= rho_exponent;
    end
  end

  ine_recip u_rho_recip (
    .clk      (rho_recip_clk),
    .reset_n  (reset_n),
    .advance  (1'b1),
    .value    (24'(rho_plus6)),
    .mantissa (rho_inverse),
    .exponent (rho_recip_exponent)
  );

  logic signed [8:0] a;

  assign a = 9'(logit[7]) - $signed({1'b0, lne_lut(exponent7)}) - $signed({1'b0, lnf_lut(fraction7)});

  // STAGES 10 AND 11: BM
  // bm = (yb (2^16 - w)) >> 16 = yb - ceil(yb w / 2^16).
  logic [12:0] excess10;
  logic [12:0] excess_ceil11;
  logic [28:0] excess_product;

  assign excess_product = 29'(yb[10]) * 29'(excess10) + 29'd65535;

  always_ff @(posedge stage_clk[10] or negedge reset_n) begin
    if (!reset_n)
      excess10 <= '0;
    else
      excess10 <= 13'(rho_inverse >> (rho_recip_exponent - 5'd4));
  end

  always_ff @(posedge stage_clk[11] or negedge reset_n) begin
    if (!reset_n)
      excess_ceil11 <= '0;
    else
      excess_ceil11 <= 13'(excess_product >> 16);
  end

  logic [15:0] bm;
  assign bm = yb[11] - 16'(excess_ceil11);

  // QUEUE
  // Entry n % 16 holds tone n. Each group of fields is written at the stage
  // that forms it and read at the chain stage that first uses it.
  logic [3:0]  sample_write_slot;
  logic [3:0]  rho_write_slot;
  logic [3:0]  a_write_slot;
  logic [3:0]  bm_write_slot;
  logic [3:0]  sample_read_slot;
  logic [3:0]  terms_read_slot;
  logic [4:0]  primed_count;

  logic [31:0]       slot_sample [DEPTH];
  logic [31:0]       slot_param  [DEPTH];
  logic [15:0]       slot_rho    [DEPTH];
  logic [4:0]        slot_be     [DEPTH];
  logic signed [8:0] slot_a      [DEPTH];
  logic [15:0]       slot_bm     [DEPTH];
  logic [DEPTH-1:0]  slot_load;
  logic [DEPTH-1:0]  slot_clk;

  for (genvar e = 0; e < DEPTH; e++) begin : g_slot
    logic write_sample;
    logic write_rho;
    logic write_a;
    logic write_bm;

    assign write_sample = valid[0] & (sample_write_slot == 4'(e));
    assign write_rho    = valid[5] & (rho_write_slot == 4'(e));
    assign write_a      = valid[7] & (a_write_slot == 4'(e));
    assign write_bm     = valid[STAGES] & (bm_write_slot == 4'(e));
    assign slot_load[e] = write_sample | write_rho | write_a | write_bm;

    ine_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[e]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[e])
    );

    logic [31:0]       sample;
    logic [31:0]       param;
    logic [15:0]       rho_term;
    logic [4:0]        be_term;
    logic signed [8:0] a_term;
    logic [15:0]       bm_term;

    always_ff @(posedge slot_clk[e] or negedge reset_n) begin
      if (!reset_n) begin
        sample   <= '0;
        param    <= '0;
        rho_term <= '0;
        be_term  <= '0;
        a_term   <= '0;
        bm_term  <= '0;
      end else begin
        if (write_sample) begin
          sample <= pf_sample;
          param  <= pf_param;
        end
        if (write_rho) begin
          rho_term <= rho;
          be_term  <= eb5;
        end
        if (write_a)
          a_term <= a;
        if (write_bm)
          bm_term <= bm;
      end
    end

    assign slot_sample[e] = sample;
    assign slot_param[e]  = param;
    assign slot_rho[e]    = rho_term;
    assign slot_be[e]     = be_term;
    assign slot_a[e]      = a_term;
    assign slot_bm[e]     = bm_term;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_write_slot <= '0;
      rho_write_slot    <= '0;
      a_write_slot      <= '0;
      bm_write_slot     <= '0;
      sample_read_slot  <= '0;
      terms_read_slot   <= '0;
      primed_count      <= '0;
      terms_primed      <= 1'b0;
    end else begin
      if (valid[0])
        sample_write_slot <= sample_write_slot + 4'd1;
      if (valid[5])
        rho_write_slot <= rho_write_slot + 4'd1;
      if (valid[7])
        a_write_slot <= a_write_slot + 4'd1;
      if (valid[STAGES])
        bm_write_slot <= bm_write_slot + 4'd1;
      if (sample_take)
        sample_read_slot <= sample_read_slot + 4'd1;
      if (terms_take)
        terms_read_slot <= terms_read_slot + 4'd1;

      // first entries of a symbol complete
      terms_primed <= valid[STAGES] & (primed_count == 5'(DEPTH - 1));
      if (start)
        primed_count <= '0;
      else if (valid[STAGES] & (primed_count != 5'(DEPTH)))
        primed_count <= primed_count + 5'd1;
    end
  end

  // READ PORTS
  assign sample_i    = slot_sample[sample_read_slot][11:0];
  assign sample_q    = slot_sample[sample_read_slot][23:12];
  assign sample_gain = slot_sample[sample_read_slot][31:24];

  assign term_a   = slot_a[terms_read_slot];
  assign term_bm  = slot_bm[terms_read_slot];
  assign term_be  = slot_be[terms_read_slot];
  assign term_rho = slot_rho[terms_read_slot];
  assign term_vb  = slot_param[terms_read_slot][23:0];
  assign term_q   = slot_param[terms_read_slot][31:24];

  assign busy = running | pf_read | (|valid) | terms_primed;

endmodule
