module vx_result_top ();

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
  (* anyseq *) wire scan_en, wb_valid, wb_final, grp_read_request, grp_write_request;
  (* anyseq *) wire [3:0] ctrl_mu_shift;
  (* anyseq *) wire [9:0] wb_tone;
  (* anyseq *) wire [23:0] wb_r, wb_vb, grp_write_data;
  (* anyseq *) wire [7:0] wb_p, wb_q;
  (* anyseq *) wire [5:0] grp_read_address, grp_write_address;
  (* anyseq *) wire [2:0] grp_write_strobe;

  vx_result harness (.clk(clk), .reset_n(reset_n), .scan_en(scan_en), .ctrl_mu_shift(ctrl_mu_shift),
    .wb_valid(wb_valid), .wb_tone(wb_tone), .wb_final(wb_final), .wb_r(wb_r), .wb_p(wb_p), .wb_vb(wb_vb),
    .wb_q(wb_q), .grp_read_request(grp_read_request), .grp_read_address(grp_read_address),
    .grp_write_request(grp_write_request), .grp_write_address(grp_write_address),
    .grp_write_data(grp_write_data), .grp_write_strobe(grp_write_strobe));

endmodule
