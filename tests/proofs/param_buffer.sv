// Mutant 26 of the memory derivative: the parameter buffer's address is
// loaded on the wrong cycles. The harness runs the derivative's memory
// control and the mutated copy side by side on the same inputs, and asserts
// that their ports and the pins of their macros never differ.
module param_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        pf_read,
  input  logic        pf_bank,
  input  logic [9:0]  pf_tone,
  input  logic        param_write,
  input  logic [9:0]  param_tone,
  input  logic [31:0] param_data,
  input  logic        resid_write,
  input  logic [9:0]  resid_tone,
  input  logic [31:0] resid_data,
  input  logic        sample_write,
  input  logic        sample_bank,
  input  logic [9:0]  sample_tone,
  input  logic [31:0] sample_data,
  input  logic [23:0] var_bg_init,
  input  logic        win_read_request,
  input  logic [11:0] win_read_address,
  input  logic        win_write_request,
  input  logic [11:0] win_write_address,
  input  logic [31:0] win_write_data,
  input  logic [3:0]  win_write_strobe
);

  logic [99:0] out_f, out_m;

  // DERIVATIVE
  ine_mem_ctrl frozen (
    .clk, .reset_n, .scan_en, .pf_read, .pf_bank, .pf_tone,
    .pf_read_valid(out_f[0]), .pf_sample(out_f[32:1]), .pf_param(out_f[64:33]),
    .param_write, .param_tone, .param_data, .resid_write, .resid_tone, .resid_data,
    .sample_write, .sample_bank, .sample_tone, .sample_data, .var_bg_init, .init_done(out_f[65]),
    .win_read_request, .win_read_address, .win_read_ack(out_f[66]), .win_read_data(out_f[98:67]),
    .win_write_request, .win_write_address, .win_write_data, .win_write_strobe, .win_write_ack(out_f[99]));

  // MUTATED COPY
  ine_mem_ctrl_mutant mutant (
    .clk, .reset_n, .scan_en, .pf_read, .pf_bank, .pf_tone,
    .pf_read_valid(out_m[0]), .pf_sample(out_m[32:1]), .pf_param(out_m[64:33]),
    .param_write, .param_tone, .param_data, .resid_write, .resid_tone, .resid_data,
    .sample_write, .sample_bank, .sample_tone, .sample_data, .var_bg_init, .init_done(out_m[65]),
    .win_read_request, .win_read_address, .win_read_ack(out_m[66]), .win_read_data(out_m[98:67]),
    .win_write_request, .win_write_address, .win_write_data, .win_write_strobe, .win_write_ack(out_m[99]));

  // OPEN PAIR
  // Set by an even tone's write-back and cleared by the next write-back.
  logic       pair_open;
  logic [8:0] pair_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_open <= 1'b0;
      pair_word <= '0;
    end else if (param_write) begin
      pair_open <= ~param_tone[0];
      pair_word <= param_tone[9:1];
    end
  end

  // THE WRITE-BACK ORDER
  // An odd tone's write-back is the first one after its even partner's, and
  // param_tone stays on the even tone in between. This is assumed here; the
  // port comparison bench asserts it on every bench run of the whole block.
`ifndef NO_CONTRACT
  always_comb
    if (reset_n) begin
      odd_after_even: assume (!(param_write && param_tone[0]) || (pair_open && param_tone[9:1] == pair_word));
      tone_held: assume (!pair_open || (param_tone[9:1] == pair_word && param_tone[0] == param_write));
    end
`endif

  // RELATION
  // Every register but the buffer's address is the same in both copies, as
  // is every gated clock, which carries its gate's latch. The mutant loads
  // the even tone's word while a pair is open and holds it when the pair
  // fills the buffer.
  always_comb begin
    if (reset_n) begin
      same_state: assert (
        {frozen.init_address, frozen.init_done, frozen.resid_even_full, frozen.param_even_full, frozen.resid_even,
         frozen.resid_even_address, frozen.param_even, frozen.param_even_address, frozen.param_buffer_full,
         frozen.param_buffer_data, frozen.even_sample_full, frozen.even_sample_bank, frozen.even_sample_address,
         frozen.even_sample_data, frozen.macro_read, frozen.read_data[0], frozen.read_data[1], frozen.read_data[2],
         frozen.read_data[3], frozen.pf_valid_pipe, frozen.pf_macro_pipe[0], frozen.pf_macro_pipe[1],
         frozen.pf_macro, frozen.held_sample, frozen.held_param, frozen.read_busy, frozen.read_pipe,
         frozen.read_bypass, frozen.read_bypass_data}
        == {mutant.init_address, mutant.init_done, mutant.resid_even_full, mutant.param_even_full, mutant.resid_even,
         mutant.resid_even_address, mutant.param_even, mutant.param_even_address, mutant.param_buffer_full,
         mutant.param_buffer_data, mutant.even_sample_full, mutant.even_sample_bank, mutant.even_sample_address,
         mutant.even_sample_data, mutant.macro_read, mutant.read_data[0], mutant.read_data[1], mutant.read_data[2],
         mutant.read_data[3], mutant.pf_valid_pipe, mutant.pf_macro_pipe[0], mutant.pf_macro_pipe[1],
         mutant.pf_macro, mutant.held_sample, mutant.held_param, mutant.read_busy, mutant.read_pipe,
         mutant.read_bypass, mutant.read_bypass_data});
      same_clocks: assert (
        {frozen.unit_clk, frozen.resid_hold_clk, frozen.param_hold_clk, frozen.held_clk,
         frozen.g_port[0].input_clk, frozen.g_port[1].input_clk, frozen.g_port[2].input_clk, frozen.g_port[3].input_clk,
         frozen.g_port[0].output_clk, frozen.g_port[1].output_clk, frozen.g_port[2].output_clk, frozen.g_port[3].output_clk}
        == {mutant.unit_clk, mutant.resid_hold_clk, mutant.param_hold_clk, mutant.held_clk,
         mutant.g_port[0].input_clk, mutant.g_port[1].input_clk, mutant.g_port[2].input_clk, mutant.g_port[3].input_clk,
         mutant.g_port[0].output_clk, mutant.g_port[1].output_clk, mutant.g_port[2].output_clk, mutant.g_port[3].output_clk});
`ifndef NO_CONTRACT
      open_word: assert (!pair_open || mutant.param_buffer_address == pair_word);
      full_word: assert (!frozen.param_buffer_full || mutant.param_buffer_address == frozen.param_buffer_address);
`endif
    end
  end

  // PROPERTY
  always_comb begin
    if (reset_n) begin
      same_ports: assert (out_f == out_m);
      same_pins: assert (
        {frozen.macro_enable, frozen.macro_write, frozen.macro_address[0], frozen.macro_address[1],
         frozen.macro_address[2], frozen.macro_address[3], frozen.macro_data[0], frozen.macro_data[1],
         frozen.macro_data[2], frozen.macro_data[3], frozen.macro_strobe[0], frozen.macro_strobe[1],
         frozen.macro_strobe[2], frozen.macro_strobe[3]}
        == {mutant.macro_enable, mutant.macro_write, mutant.macro_address[0], mutant.macro_address[1],
         mutant.macro_address[2], mutant.macro_address[3], mutant.macro_data[0], mutant.macro_data[1],
         mutant.macro_data[2], mutant.macro_data[3], mutant.macro_strobe[0], mutant.macro_strobe[1],
         mutant.macro_strobe[2], mutant.macro_strobe[3]});
    end
  end

  // A pair that met a prefetch read is written from the buffer once the
  // macro is initialised, so the proof is not empty.
  always_comb
    buffer_written: cover (reset_n && frozen.init_done && frozen.param_buffer_full && !frozen.pf_even);

endmodule
