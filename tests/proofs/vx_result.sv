module vx_result (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [3:0]  ctrl_mu_shift,
  input  logic        wb_valid,
  input  logic [9:0]  wb_tone,
  input  logic        wb_final,
  input  logic [23:0] wb_r,
  input  logic [7:0]  wb_p,
  input  logic [23:0] wb_vb,
  input  logic [7:0]  wb_q,
  input  logic        grp_read_request,
  input  logic [5:0]  grp_read_address,
  input  logic        grp_write_request,
  input  logic [5:0]  grp_write_address,
  input  logic [23:0] grp_write_data,
  input  logic [2:0]  grp_write_strobe
);

  logic [753:0] out_f, out_m;

  // FROZEN COPY
  ine_em_updater frozen (
    .clk, .reset_n, .scan_en, .ctrl_mu_shift, .wb_valid, .wb_tone, .wb_final, .wb_r, .wb_p, .wb_vb, .wb_q,
    .resid_write(out_f[0]), .resid_tone(out_f[10:1]), .resid_data(out_f[42:11]),
    .param_write(out_f[43]), .param_tone(out_f[53:44]), .param_data(out_f[85:54]),
    .update_busy(out_f[86]), .update_done(out_f[87]),
    .group_vx(out_f[471:88]), .group_t01(out_f[599:472]), .group_t11(out_f[727:600]),
    .grp_read_request, .grp_read_address, .grp_read_ack(out_f[728]), .grp_read_data(out_f[752:729]),
    .grp_write_request, .grp_write_address, .grp_write_data, .grp_write_strobe, .grp_write_ack(out_f[753]));

  // MUTATED COPY
  ine_em_updater_mutant mutant (
    .clk, .reset_n, .scan_en, .ctrl_mu_shift, .wb_valid, .wb_tone, .wb_final, .wb_r, .wb_p, .wb_vb, .wb_q,
    .resid_write(out_m[0]), .resid_tone(out_m[10:1]), .resid_data(out_m[42:11]),
    .param_write(out_m[43]), .param_tone(out_m[53:44]), .param_data(out_m[85:54]),
    .update_busy(out_m[86]), .update_done(out_m[87]),
    .group_vx(out_m[471:88]), .group_t01(out_m[599:472]), .group_t11(out_m[727:600]),
    .grp_read_request, .grp_read_address, .grp_read_ack(out_m[728]), .grp_read_data(out_m[752:729]),
    .grp_write_request, .grp_write_address, .grp_write_data, .grp_write_strobe, .grp_write_ack(out_m[753]));

  // RELATION
  // Every register and clock gate latch but result_vx is the same in both
  // copies. result_vx and update_step share update_clk, so the mutant's bit 3
  // is inverted after the edges that end steps 5 and 6 and is back in step 7,
  // the only step that reads it.
  logic [23:0] vx_apart;

  assign vx_apart = frozen.result_vx ^ mutant.result_vx;

`ifndef NO_RELATION
  always_comb begin
    if (reset_n) begin
      same_state: assert (
        {frozen.resid_write, frozen.resid_tone, frozen.resid_data,
         frozen.s1_valid, frozen.s1_tone, frozen.s1_p, frozen.s1_q, frozen.s1_vb, frozen.s1_excess,
         frozen.tone_in_group, frozen.s2_valid, frozen.s2_tone, frozen.s2_p, frozen.s2_q, frozen.s2_vb,
         frozen.s2_first, frozen.s2_last, frozen.s2_end, frozen.s2_excess, frozen.s2_excess_product,
         frozen.s2_persist_term, frozen.s2_onset_term,
         frozen.s3_valid, frozen.s3_tone, frozen.s3_p, frozen.s3_vb, frozen.s3_step,
         frozen.s4_valid, frozen.s4_tone, frozen.s4_p, frozen.s4_vb_new,
         frozen.param_write, frozen.param_tone, frozen.param_data,
         frozen.acc_sp, frozen.acc_n1, frozen.acc_n11, frozen.acc_n01, frozen.acc_sx, frozen.acc_group,
         frozen.staged_sp, frozen.staged_n1, frozen.staged_n11, frozen.staged_n01, frozen.staged_excess,
         frozen.staged_group, frozen.update_busy, frozen.update_done, frozen.update_step,
         frozen.u_recip.exponent_a, frozen.u_recip.mantissa_a, frozen.u_recip.seed_a, frozen.u_recip.error_b,
         frozen.u_recip.seed_b, frozen.u_recip.exponent_b, frozen.u_recip.mantissa, frozen.u_recip.exponent,
         frozen.m_product, frozen.m_shift, frozen.result_t11, frozen.result_t01,
         frozen.grp_read_ack, frozen.grp_read_data, frozen.grp_write_ack}
        == {mutant.resid_write, mutant.resid_tone, mutant.resid_data,
         mutant.s1_valid, mutant.s1_tone, mutant.s1_p, mutant.s1_q, mutant.s1_vb, mutant.s1_excess,
         mutant.tone_in_group, mutant.s2_valid, mutant.s2_tone, mutant.s2_p, mutant.s2_q, mutant.s2_vb,
         mutant.s2_first, mutant.s2_last, mutant.s2_end, mutant.s2_excess, mutant.s2_excess_product,
         mutant.s2_persist_term, mutant.s2_onset_term,
         mutant.s3_valid, mutant.s3_tone, mutant.s3_p, mutant.s3_vb, mutant.s3_step,
         mutant.s4_valid, mutant.s4_tone, mutant.s4_p, mutant.s4_vb_new,
         mutant.param_write, mutant.param_tone, mutant.param_data,
         mutant.acc_sp, mutant.acc_n1, mutant.acc_n11, mutant.acc_n01, mutant.acc_sx, mutant.acc_group,
         mutant.staged_sp, mutant.staged_n1, mutant.staged_n11, mutant.staged_n01, mutant.staged_excess,
         mutant.staged_group, mutant.update_busy, mutant.update_done, mutant.update_step,
         mutant.u_recip.exponent_a, mutant.u_recip.mantissa_a, mutant.u_recip.seed_a, mutant.u_recip.error_b,
         mutant.u_recip.seed_b, mutant.u_recip.exponent_b, mutant.u_recip.mantissa, mutant.u_recip.exponent,
         mutant.m_product, mutant.m_shift, mutant.result_t11, mutant.result_t01,
         mutant.grp_read_ack, mutant.grp_read_data, mutant.grp_write_ack});
      same_latches: assert (
        {frozen.u_unit_gate.u_cell.enable_latched, frozen.u_writeback_gate.u_cell.enable_latched,
         frozen.u_staging_gate.u_cell.enable_latched, frozen.u_update_gate.u_cell.enable_latched}
        == {mutant.u_unit_gate.u_cell.enable_latched, mutant.u_writeback_gate.u_cell.enable_latched,
         mutant.u_staging_gate.u_cell.enable_latched, mutant.u_update_gate.u_cell.enable_latched});
      vx_bit3_only: assert ((vx_apart & ~24'h000008) == '0);
      vx_apart_in_6: assert (frozen.update_step != 3'd6 || vx_apart[3]);
      vx_same_in_5_7: assert (!(frozen.update_step == 3'd5 || frozen.update_step == 3'd7) || !vx_apart[3]);
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_bank
    always_comb begin
      if (reset_n) begin
        same_bank: assert (
          {frozen.bank_vx[g], frozen.bank_t01[g], frozen.bank_t11[g], frozen.bank_prior[g],
           frozen.g_group[g].u_bank_gate.u_cell.enable_latched}
          == {mutant.bank_vx[g], mutant.bank_t01[g], mutant.bank_t11[g], mutant.bank_prior[g],
           mutant.g_group[g].u_bank_gate.u_cell.enable_latched});
      end
    end
  end
`endif

  // PROPERTY
  always_comb
    if (reset_n)
      same_ports: assert (out_f == out_m);

  // An update write with vx_ok takes result_vx in functional mode, one cycle
  // after vx_apart_in_6 has held, so the proof is not empty. The cover names
  // the frozen copy alone, because a cover that compares the copies makes
  // the solver prove their multipliers equal.
  logic scan_used;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      scan_used <= 1'b0;
    else if (scan_en)
      scan_used <= 1'b1;
  end

  always_comb
    vx_taken: cover (reset_n && !scan_used && !scan_en && frozen.update_write && frozen.vx_ok);

endmodule
