// Bank swap, pass and symbol counting, decoder input handshake and the datapath clock gate.
module ine_sequencer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        ctrl_run,
  input  logic        init_done,

  output logic        fill_bank,
  output logic        fill_allowed,
  input  logic        bank_filled,

  output logic        read_bank,
  output logic        prefetch_start,
  input  logic        terms_primed,
  input  logic        update_done,

  input  logic        dec_in_valid,
  output logic        dec_in_ready,
  input  logic        skid_empty,
  input  logic        tone_delivered,

  input  logic        prefetch_busy,
  input  logic        regen_busy,
  input  logic        mixture_busy,
  input  logic        rescaler_busy,
  output logic        datapath_clk,

  output logic [1:0]  status_pass,
  output logic        status_read_bank,
  output logic        status_bank_a_full,
  output logic        status_bank_b_full,
  output logic [15:0] status_symbols,
  output logic        event_pass_done,
  output logic        event_symbol_done
);

  localparam int LAST_TONE = 895;

  logic [1:0] bank_full;
  logic       reading;            // read bank holds the symbol being decoded
  logic       primed;             // first tones of the symbol are in the queue
  logic       input_done;         // all 3,584 decoder transfers of the symbol taken
  logic       swap;
  logic       handshake;
  logic       last_handshake;
  logic [9:0] in_tone;
  logic [9:0] out_tone;
  logic       pass_end;
  logic       pass_event_first;
  logic       symbol_event_first;
  logic       datapath_on;

  // BANK STATE
  // A full fill bank becomes the read bank once the read bank holds no
  // symbol, which is from reset on or after the parameter update.
  assign swap = bank_full[fill_bank] & ~reading;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_full      <= '0;
      fill_bank      <= 1'b0;
      read_bank      <= 1'b0;
      reading        <= 1'b0;
      prefetch_start <= 1'b0;
    end else begin
      prefetch_start <= swap;
      if (bank_filled)
        bank_full[fill_bank] <= 1'b1;
      if (update_done) begin
        bank_full[read_bank] <= 1'b0;
        reading              <= 1'b0;
      end
      if (swap) begin
        read_bank <= fill_bank;
        fill_bank <= ~fill_bank;
        reading   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      fill_allowed <= 1'b0;
    else
      fill_allowed <= ~bank_full[fill_bank] & ~bank_filled & init_done & ctrl_run;
  end

  // DECODER INPUT
  // dec_in_ready and the chain advance both follow skid_empty, so a transfer
  // is only offered at an edge where the chain moves.
  assign handshake      = dec_in_valid & dec_in_ready;
  assign last_handshake = handshake & (in_tone == 10'(LAST_TONE)) & (status_pass == 2'd3);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_tone      <= '0;
      status_pass  <= '0;
      primed       <= 1'b0;
      input_done   <= 1'b0;
      dec_in_ready <= 1'b0;
    end else begin
      if (handshake) begin
        in_tone <= (in_tone == 10'(LAST_TONE)) ? '0 : in_tone + 10'd1;
        if (in_tone == 10'(LAST_TONE))
          status_pass <= status_pass + 2'd1;
      end

      if (swap)
        primed <= 1'b0;
      else if (terms_primed)
        primed <= 1'b1;

      if (swap)
        input_done <= 1'b0;
      else if (last_handshake)
        input_done <= 1'b1;

      dec_in_ready <= ctrl_run & init_done & reading & primed & ~input_done & ~last_handshake
                      & skid_empty;
    end
  end

  // PASS AND SYMBOL EVENTS
  // Each event is held for two cycles, so that axi_clk sees it in either phase.
  assign pass_end = tone_delivered & (out_tone == 10'(LAST_TONE));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_tone           <= '0;
      pass_event_first   <= 1'b0;
      symbol_event_first <= 1'b0;
      event_pass_done    <= 1'b0;
      event_symbol_done  <= 1'b0;
      status_symbols     <= '0;
    end else begin
      if (tone_delivered)
        out_tone <= pass_end ? '0 : out_tone + 10'd1;
      pass_event_first   <= pass_end;
      symbol_event_first <= update_done;
      event_pass_done    <= pass_end | pass_event_first;
      event_symbol_done  <= update_done | symbol_event_first;
      if (update_done)
        status_symbols <= status_symbols + 16'd1;
    end
  end

  assign status_read_bank   = read_bank;
  assign status_bank_a_full = bank_full[0];
  assign status_bank_b_full = bank_full[1];

  // DATAPATH CLOCK GATE
  // The prefetch, chain and output stage run from the swap until the symbol
  // is done and every one of their valid flags has cleared.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      datapath_on <= 1'b0;
    else
      datapath_on <= swap | reading | prefetch_busy | regen_busy | mixture_busy | rescaler_busy;
  end

  ine_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_on),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

endmodule
