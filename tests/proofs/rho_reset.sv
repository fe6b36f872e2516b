// Mutant 16 of the low-power revision: u_prefetch.g_slot[7].rho_term loses
// its reset. The harness runs the revision's prefetch unit with a second
// register beside that field: the same gated clock and input, no reset. The
// mutant's term_rho is the unit's term_rho with that register read in place
// of the field whenever the read pointer is on slot 7. The field is read
// only by the mixture's stage 9, which loads term_rho only on terms_take
// (scan_en low), so the mutant is equivalent if the two values agree at
// every terms_take.
module rho_reset (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         start,
  input  logic         bank,
  input  logic         pf_read_valid,
  input  logic [31:0]  pf_sample,
  input  logic [31:0]  pf_param,
  input  logic [383:0] group_vx,
  input  logic [127:0] group_t01,
  input  logic [127:0] group_t11,
  input  logic         sample_take,
  input  logic         terms_take
);

  logic [15:0] term_rho;

  ine_prefetch #(.NUM_GROUPS(16)) dut (
    .clk, .reset_n, .scan_en(1'b0), .start, .bank, .terms_primed(), .busy(),
    .pf_read(), .pf_bank(), .pf_tone(), .pf_read_valid, .pf_sample, .pf_param,
    .group_vx, .group_t01, .group_t11, .sample_take, .sample_i(), .sample_q(), .sample_gain(),
    .terms_take, .term_a(), .term_bm(), .term_be(), .term_rho, .term_vb(), .term_q());

  // THE MUTATED FIELD
  logic [15:0] rho_mutant;
  logic [15:0] term_rho_mutant;

  always_ff @(posedge dut.g_slot[7].rho_clk)
    rho_mutant <= dut.g_slot[7].rho_in;

  assign term_rho_mutant = (dut.terms_read_slot == 4'd7) ? rho_mutant : term_rho;

  // COUNTS SINCE RESET
  // Writes of rho and bm and takes of terms, each held at 8 once reached.
  // The eighth rho write after reset is the first to slot 7.
  logic [3:0] rho_count;
  logic [3:0] bm_count;
  logic [3:0] take_count;
  logic [2:0] in_flight;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rho_count  <= '0;
      bm_count   <= '0;
      take_count <= '0;
    end else begin
      if (dut.valid[5] && rho_count != 4'd8)
        rho_count <= rho_count + 4'd1;
      if (dut.valid[11] && bm_count != 4'd8)
        bm_count <= bm_count + 4'd1;
      if (terms_take && take_count != 4'd8)
        take_count <= take_count + 4'd1;
    end
  end

  // tones whose rho is written and whose bm is not yet
  assign in_flight = 3'(dut.valid[6]) + 3'(dut.valid[7]) + 3'(dut.valid[8]) + 3'(dut.valid[9])
                   + 3'(dut.valid[10]) + 3'(dut.valid[11]);

  // THE QUEUE'S CONTRACT
  // The chain takes an entry only once its bm has been written, on an
  // earlier edge. This is assumed here; the port comparison bench asserts
  // it on every bench run of the whole block.
`ifndef NO_CONTRACT
  always_comb
    if (reset_n && terms_take && take_count != 4'd8)
      contract: assume (take_count < bm_count);
`endif

  // RELATION
  // Each pointer equals its count until the count is held, the writes of
  // rho lead those of bm by the tones between stages 6 and 11, and once
  // slot 7 has had its first rho write the two registers agree.
  always_comb begin
    if (reset_n) begin
      range: assert (rho_count <= 4'd8 && bm_count <= 4'd8 && take_count <= 4'd8);
      rho_slot: assert (rho_count == 4'd8 || dut.rho_write_slot == rho_count);
      bm_slot: assert (bm_count == 4'd8 || dut.bm_write_slot == bm_count);
      take_slot: assert (take_count == 4'd8 || dut.terms_read_slot == take_count);
      lead: assert (rho_count == 4'd8 || rho_count == bm_count + 4'(in_flight));
      written: assert (rho_count != 4'd8 || rho_mutant == dut.g_slot[7].rho_term);
      taken: assert (take_count != 4'd8 || rho_count == 4'd8);
    end
  end

  // PROPERTY
  always_comb
    if (reset_n && terms_take)
      same_rho: assert (term_rho_mutant == term_rho);

  // The first take from slot 7 is reachable under the contract, so the
  // proof is not empty.
  always_comb
    slot7_taken: cover (reset_n && terms_take && take_count == 4'd7);

endmodule
