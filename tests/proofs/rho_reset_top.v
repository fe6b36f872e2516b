module rho_reset_top ();

  // CLOCK AND RESET
  // Under multiclock every solver step is half a clock period. reset_n is
  // low for the first two steps and free after them.
  reg clk = 1'b0;
  reg [1:0] start_steps = 2'd0;
  always @($global_clock) begin
    clk <= !clk;
    if (start_steps != 2'd3) start_steps <= start_steps + 2'd1;
  end
  (* anyseq *) wire reset_any;
  wire reset_n = (start_steps >= 2'd2) & reset_any;

  // FREE INPUTS
  (* anyseq *) wire start, bank, pf_read_valid, sample_take, terms_take;
  (* anyseq *) wire [31:0] pf_sample, pf_param;
  (* anyseq *) wire [383:0] group_vx;
  (* anyseq *) wire [127:0] group_t01, group_t11;

  rho_reset harness (.clk(clk), .reset_n(reset_n), .start(start), .bank(bank), .pf_read_valid(pf_read_valid),
    .pf_sample(pf_sample), .pf_param(pf_param), .group_vx(group_vx), .group_t01(group_t01),
    .group_t11(group_t11), .sample_take(sample_take), .terms_take(terms_take));

endmodule
