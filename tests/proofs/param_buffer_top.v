module param_buffer_top ();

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
  (* anyseq *) wire scan_en, pf_read, pf_bank, param_write, resid_write, sample_write, sample_bank;
  (* anyseq *) wire win_read_request, win_write_request;
  (* anyseq *) wire [9:0] pf_tone, param_tone, resid_tone, sample_tone;
  (* anyseq *) wire [31:0] param_data, resid_data, sample_data, win_write_data;
  (* anyseq *) wire [23:0] var_bg_init;
  (* anyseq *) wire [11:0] win_read_address, win_write_address;
  (* anyseq *) wire [3:0] win_write_strobe;

  param_buffer harness (.clk(clk), .reset_n(reset_n), .scan_en(scan_en), .pf_read(pf_read), .pf_bank(pf_bank),
    .pf_tone(pf_tone), .param_write(param_write), .param_tone(param_tone), .param_data(param_data),
    .resid_write(resid_write), .resid_tone(resid_tone), .resid_data(resid_data), .sample_write(sample_write),
    .sample_bank(sample_bank), .sample_tone(sample_tone), .sample_data(sample_data), .var_bg_init(var_bg_init),
    .win_read_request(win_read_request), .win_read_address(win_read_address),
    .win_write_request(win_write_request), .win_write_address(win_write_address),
    .win_write_data(win_write_data), .win_write_strobe(win_write_strobe));

endmodule
