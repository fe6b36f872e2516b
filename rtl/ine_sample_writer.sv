// Equalizer port: takes the samples of a symbol and writes them to the fill bank.
module ine_sample_writer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        eq_valid,
  input  logic [31:0] eq_data,
  output logic        eq_ready,

  input  logic        fill_bank,
  input  logic        fill_allowed,
  output logic        bank_filled,

  output logic        sample_write,
  output logic        sample_bank,
  output logic [9:0]  sample_tone,
  output logic [31:0] sample_data
);

  localparam int LAST_TONE = 895;

  logic       accept;
  logic       last_sample;
  logic [9:0] tone;
  logic       filled_wait;       // last sample taken, bank state not yet updated
  logic       filled_bank;
  logic       filled_wait_next;
  logic       unit_clk;

  assign accept      = eq_valid & eq_ready;
  assign last_sample = accept & (tone == 10'(LAST_TONE));

  // HANDSHAKE
  // After the 896th sample the port stays closed until the sequencer has
  // either swapped the banks or marked the fill bank full, because its
  // registered state lags the bank_filled pulse by a cycle or more.
  assign filled_wait_next = last_sample | (filled_wait & fill_allowed & (fill_bank == filled_bank));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      eq_ready    <= 1'b0;
      filled_wait <= 1'b0;
      filled_bank <= 1'b0;
    end else begin
      eq_ready    <= fill_allowed & ~filled_wait_next;
      filled_wait <= filled_wait_next;
      if (last_sample)
        filled_bank <= fill_bank;
    end
  end

  // UNIT CLOCK GATE
  ine_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (accept | sample_write),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // TONE COUNTER AND WRITE
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      tone         <= '0;
      sample_write <= 1'b0;
      sample_bank  <= 1'b0;
      sample_tone  <= '0;
      sample_data  <= '0;
      bank_filled  <= 1'b0;
    end else begin
      sample_write <= accept;
      bank_filled  <= last_sample;
      if (accept) begin
        tone        <= last_sample ? '0 : tone + 10'd1;
        sample_bank <= fill_bank;
        sample_tone <= tone;
        sample_data <= eq_data;
      end
    end
  end

endmodule
