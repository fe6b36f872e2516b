`timescale 1ns/1ps

module tb_sram64_reset;

  // SIZES AND LIMITS
  localparam int TONES = 896;
  localparam int PASSES = 4;
  localparam int TRANSFERS = TONES * PASSES;
  localparam int SYMBOLS = 2;
  localparam int LATENCY = 17;
  localparam int PREFETCH_DEPTH = 16;
  localparam int INIT_CYCLES = 448;
  localparam int AXI_LIMIT = 3000;                     // axi_clk cycles a transfer may take
  localparam int WATCHDOG = 40000;                     // cycles, and 6,000 more for each reset

  // The specification's minimum length of rst_n. eq_ready is first seen
  // high at the 451st clk edge after the edge at which the domain leaves
  // reset (448 cycles of initialisation and the handshake).
  localparam int RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 8;                 // clk cycles, the minimum 4 axi_clk cycles of axi_rst_n
  localparam int READY_EDGE = INIT_CYCLES + 3;

  // Symbol 1's fill is held back until pass 4 of symbol 0, so that the pair
  // registers take data together around pass 4 tone 820, where pass 4
  // changes both halves of several residual words. Each reset of the sweep
  // starts one clk cycle later than the one before, over two pairs of tones.
  localparam int FILL_FROM = 3 * TONES + 100;          // decoder transfers before symbol 1's first sample
  localparam int RESET_AFTER = 3 * TONES + 832;        // decoder transfers before a reset's first cycle
  localparam int SWEEP = 4;

  // With +gap=N each stream idles N cycles after every word that it hands
  // over from decoder transfer THROTTLE_FROM to the end of pass 4. The
  // write-back's even halves then wait N cycles for their odd partners, and
  // the prefetch, held back by the full queue, reads one tone every N+1
  // cycles and leaves held_sample and held_param waiting as long. The even
  // sample and the parameter buffer hold data for one cycle whatever the
  // rate: even_sample is written alone when its partner does not follow,
  // and the buffer is written in the next cycle, which never has an even
  // prefetch read. In this traffic the write-back's pairs come half a pair
  // period away from the even prefetch reads (seen at N = 3), so one idle
  // decoder gap of N+1 cycles, two transfers before the sweep, makes a pair
  // meet a read and fill the buffer. The sweep starts four tones earlier
  // than at full rate, where pass 4 changes the waiting residual words and
  // their neighbours, and +sweep=M resets one cycle apart meet every phase.
  // +reset_after, +dec_gap and +idle override these settings for trials.
  localparam int THROTTLE_FROM = RESET_AFTER - 64;
  int gap = 0;
  int sweep = SWEEP;
  int reset_after = RESET_AFTER;
  int dec_gap = DEC_GAP;
  int idle = 1;                                        // cycles of that idle gap

  // With +stall=N the decoder holds dec_out_ready low for N cycles once
  // +stall_at=K decoder transfers have been taken. The datapath and then the
  // prefetch stop, and a pair register that took data before the stop holds
  // it until the stall ends; ages of MAX_AGE and over count as MAX_AGE. The
  // sweep starts at that transfer.
  int stall = 0;
  int stall_at = 0;

  // With +both, axi_rst_n falls and rises with every rst_n of the sweep, and
  // a window read and a window write offered with the release are both
  // taken at the fourth axi_clk edge after it and answered SLVERR.
  bit both = 1'b0;

  // At full rate the write-back's pairs come on the cycles on which the
  // prefetch makes no read, so the parameter buffer never fills. One idle
  // decoder cycle 12 transfers before the reset moves the prefetch by a
  // cycle against the write-back of the tones already taken, and the pairs
  // in flight then meet its reads.
  localparam int DEC_GAP = RESET_AFTER - 12;           // transfer that follows the idle cycle

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] IRQ_STATUS = 16'h0008;
  localparam logic [15:0] VAR_BG_INIT = 16'h0010;
  localparam logic [15:0] CONFIG = 16'h0014;
  localparam logic [15:0] GROUP_BASE = 16'h0100;
  localparam logic [15:0] WINDOW = 16'h8000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int R0 = 4, P0 = 6;

  // CLOCKS AND DOMAIN STATE
  // A domain is in reset from the second edge of its clock after its reset
  // falls to the second edge after it rises. The state is taken from the
  // resets as sampled at each edge, before the edge reaches the design.
  real     period_ns = 8.333;
  longint  cycle = 0;                                   // clk rising edges so far
  logic    clk = 1'b0;
  logic    axi_clk = 1'b0;                              // rises on odd clk edges
  logic    rst_n = 1'b1;
  logic    axi_rst_n = 1'b1;

  int      low_edges = 0;
  int      high_edges = 0;
  bit      in_reset = 1'b0;                             // clk domain in reset after this edge
  bit      was_in_reset = 1'b0;                         // and over the cycle that this edge ends
  bit      reset_seen = 1'b0;
  bit      judged = 1'b0;                               // reset_seen before this edge
  longint  release_edge = 0;
  bit      clk_rules = 1'b0;
  logic    rst_n_last = 1'b0;
  int      axi_high_edges = 0;
  bit      axi_reset_seen = 1'b0;
  bit      axi_rules = 1'b0;
  int      axi_low_edges = 0;
  bit      axi_in_reset = 1'b0;                         // axi_clk domain in reset after this edge
  bit      axi_was_in_reset = 1'b0;                     // and over the axi_clk cycle that this edge ends

  initial begin
    realtime high_ns;
    realtime low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'((longint'(period_ns * 1000.0) + 1) / 2) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      cycle = cycle + 1;

      was_in_reset = in_reset;
      judged = reset_seen;
      clk_rules = rst_n === 1'b1 && rst_n_last === 1'b1 && reset_seen && !in_reset;
      rst_n_last = rst_n;
      if (rst_n !== 1'b1) begin
        low_edges++;
        high_edges = 0;
      end else begin
        high_edges++;
        low_edges = 0;
      end
      if (low_edges == 2) begin
        in_reset = 1'b1;
        reset_seen = 1'b1;
      end
      if (in_reset && high_edges == 2) begin
        in_reset = 1'b0;
        release_edge = cycle;
      end

      if (cycle[0]) begin
        axi_was_in_reset = axi_in_reset;
        if (axi_rst_n !== 1'b1) begin
          axi_reset_seen = 1'b1;
          axi_high_edges = 0;
          axi_low_edges++;
        end else begin
          axi_low_edges = 0;
          if (axi_high_edges < 3)
            axi_high_edges++;
        end
        if (axi_low_edges == 2)
          axi_in_reset = 1'b1;
        if (axi_in_reset && axi_high_edges == 2)
          axi_in_reset = 1'b0;
        axi_rules = axi_reset_seen && axi_high_edges >= 3;
      end

      clk = 1'b1;
      axi_clk = cycle[0];
      #(high_ns);
      clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic         eq_valid = 1'b0;
  logic [31:0]  eq_data = '0;
  wire          eq_ready;
  logic         dec_in_valid = 1'b0;
  logic [139:0] dec_in_data = '0;
  wire          dec_in_ready;
  wire          dec_out_valid;
  wire  [63:0]  dec_out_data;
  logic         dec_out_ready = 1'b1;
  logic         awvalid = 1'b0;
  wire          awready;
  logic [15:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  wire          wready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  wire          bvalid;
  logic         bready = 1'b0;
  wire  [1:0]   bresp;
  logic         arvalid = 1'b0;
  wire          arready;
  logic [15:0]  araddr = '0;
  wire          rvalid;
  logic         rready = 1'b0;
  wire  [31:0]  rdata;
  wire  [1:0]   rresp;
  wire          irq;
  wire  [7:0]   scan_out;

  coconut_ine dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .eq_valid      (eq_valid),
    .eq_data       (eq_data),
    .eq_ready      (eq_ready),
    .dec_in_valid  (dec_in_valid),
    .dec_in_data   (dec_in_data),
    .dec_in_ready  (dec_in_ready),
    .dec_out_valid (dec_out_valid),
    .dec_out_data  (dec_out_data),
    .dec_out_ready (dec_out_ready),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .irq           (irq)
  );

  // PROTOCOL CHECKERS
  int eq_errors;
  int dec_in_errors;
  int dec_out_errors;
  int axi_errors;

  tb_stream_checker #(.WIDTH(32), .NAME("eq")) u_eq_check (
    .clk(clk), .active(clk_rules), .valid(eq_valid), .ready(eq_ready), .data(eq_data), .errors(eq_errors));
  tb_stream_checker #(.WIDTH(140), .NAME("dec_in")) u_dec_in_check (
    .clk(clk), .active(clk_rules), .valid(dec_in_valid), .ready(dec_in_ready), .data(dec_in_data),
    .errors(dec_in_errors));
  tb_stream_checker #(.WIDTH(64), .NAME("dec_out")) u_dec_out_check (
    .clk(clk), .active(clk_rules), .valid(dec_out_valid), .ready(dec_out_ready), .data(dec_out_data),
    .errors(dec_out_errors));
  tb_axi_checker u_axi_check (
    .clk(clk), .axi_clk(axi_clk), .active(axi_rules),
    .awvalid(awvalid), .awready(awready), .awaddr(awaddr),
    .wvalid(wvalid), .wready(wready), .wdata(wdata), .wstrb(wstrb),
    .bvalid(bvalid), .bready(bready), .bresp(bresp),
    .arvalid(arvalid), .arready(arready), .araddr(araddr),
    .rvalid(rvalid), .rready(rready), .rdata(rdata), .rresp(rresp),
    .irq(irq), .errors(axi_errors));

  // ERRORS AND VERDICT
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  task automatic finish_bench();
    int total;
    #1;
    total = errors + eq_errors + dec_in_errors + dec_out_errors + axi_errors;
    $display("checks done: %0d bench errors, %0d eq, %0d dec_in, %0d dec_out, %0d axi protocol errors",
             errors, eq_errors, dec_in_errors, dec_out_errors, axi_errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > WATCHDOG + 6000 * sweep) begin
        fail("watchdog: the run is still going");
        finish_bench();
      end
    end
  end

  // CASE DATA
  string        case_root = "tests/cases";
  logic [31:0]  config_words [0:1023];
  logic [31:0]  eq_words [0:SYMBOLS*TONES-1];
  logic [139:0] dec_in_words [0:SYMBOLS*TRANSFERS-1];
  logic [63:0]  dec_out_words [0:SYMBOLS*TRANSFERS-1];
  logic [31:0]  group_words [0:63];
  logic [31:0]  resid_words [0:TONES-1];
  logic [31:0]  param_words [0:TONES-1];
  logic [31:0]  pass3_words [0:TONES-1];                // symbol 0's residual words after pass 3
  logic [31:0]  pass4_words [0:TONES-1];                // and after pass 4
  logic [31:0]  written_words [0:TONES-1];              // symbol 0's parameter words after its write-back

  task automatic load_case(string name);
    string folder;
    int fd;
    folder = {case_root, "/", name};
    fd = $fopen({folder, "/resid_pass4.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s has no resid_pass4.hex", folder));
      finish_bench();
    end
    $fclose(fd);
    foreach (config_words[i]) config_words[i] = 'x;
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/eq.hex"}, eq_words);
    $readmemh({folder, "/dec_in.hex"}, dec_in_words);
    $readmemh({folder, "/dec_out.hex"}, dec_out_words);
    $readmemh({folder, "/groups.hex"}, group_words);
    $readmemh({folder, "/resid.hex"}, resid_words);
    $readmemh({folder, "/params.hex"}, param_words);
    $readmemh({folder, "/resid_pass3.hex"}, pass3_words);
    $readmemh({folder, "/resid_pass4.hex"}, pass4_words);
    $readmemh({folder, "/params_symbol0.hex"}, written_words);
    if (config_words[2] !== 32'(SYMBOLS) || $isunknown(dec_out_words[SYMBOLS * TRANSFERS - 1])
        || $isunknown(pass4_words[TONES - 1]) || $isunknown(written_words[TONES - 1])) begin
      fail($sformatf("case %s: not %0d symbols, or files cut short", folder, SYMBOLS));
      finish_bench();
    end
    $display("case %s: %0d symbols, CTRL %h, VAR_BG_INIT %h", folder, SYMBOLS, config_words[0], config_words[1]);
  endtask

  // LAST PAIR OF A FILL
  // With +swap, symbol 1's fill starts with the decoder and its last two
  // samples wait for a chosen point: the end of symbol 0's update (+swap=1),
  // so that the bank swaps right after them and the prefetch reads pass 1
  // tone 0 of symbol 1, or decoder transfer +pair_at (+swap=4), so that they
  // are written beside the prefetch's first read of pass 4.
  int     swap = 0;
  int     fill_from = FILL_FROM;
  int     pair_at = 2 * TONES + 886;
  bit     pair_released = 1'b0;
  longint pair_release_cycle = -1;

  function automatic bit pair_held();
    if (swap == 0 || eq_sent != 2 * TONES - 2 || pair_released)
      return 1'b0;
    if (swap == 1)
      return !(in_count == TRANSFERS && dut.u_seq.reading === 1'b0);
    return in_count < pair_at;
  endfunction

  always @(posedge clk)
    if (swap > 0 && !pair_released && eq_sent == 2 * TONES - 2 && !pair_held()) begin
      pair_released = 1'b1;
      pair_release_cycle = cycle;
    end

  // STREAM SOURCES
  // Both sources stop when rst_n falls and offer their first word again in
  // the cycle in which it rises, held until the block takes it.
  bit eq_on = 1'b0;
  int eq_sent = 0;
  bit dec_on = 1'b0;
  int dec_sent = 0;
  bit dec_gap_done = 1'b0;
  int eq_idle = 0;
  int dec_idle = 0;
  int in_count = 0;
  int out_count = 0;
  int eq_count = 0;

  function automatic bit throttled();
    return gap > 0 && in_count >= THROTTLE_FROM && in_count < PASSES * TONES;
  endfunction

  always @(posedge clk) begin
    if (eq_valid && eq_ready === 1'b1) begin
      eq_sent++;
      if (throttled())
        eq_idle = gap;
    end
    if (eq_valid && eq_ready !== 1'b1) begin
      // offered, not yet taken
    end else if (eq_idle > 0) begin
      eq_idle--;
      eq_valid <= 1'b0;
      eq_data <= 32'hA5A5_5A5A ^ 32'(cycle);
    end else if (eq_on && eq_sent < SYMBOLS * TONES && !(eq_sent == TONES && in_count < fill_from) && !pair_held()) begin
      eq_valid <= 1'b1;
      eq_data <= eq_words[eq_sent];
    end else begin
      eq_valid <= 1'b0;
      eq_data <= 32'hA5A5_5A5A ^ 32'(cycle);
    end
  end

  always @(posedge clk) begin
    if (dec_in_valid && dec_in_ready === 1'b1) begin
      dec_sent++;
      if (throttled())
        dec_idle = gap;
    end
    if (dec_in_valid && dec_in_ready !== 1'b1) begin
      // offered, not yet taken
    end else if (dec_idle > 0) begin
      dec_idle--;
      dec_in_valid <= 1'b0;
      dec_in_data <= {5{32'h5A5A_A5A5 ^ 32'(cycle)}};
    end else if (dec_on && dec_sent == dec_gap && !dec_gap_done) begin
      dec_gap_done = 1'b1;
      dec_idle = idle - 1;
      dec_in_valid <= 1'b0;
    end else if (dec_on && dec_sent < SYMBOLS * TRANSFERS) begin
      dec_in_valid <= 1'b1;
      dec_in_data <= dec_in_words[dec_sent];
    end else begin
      dec_in_valid <= 1'b0;
      dec_in_data <= {5{32'h5A5A_A5A5 ^ 32'(cycle)}};
    end
  end

  // DECODER BACK-PRESSURE
  bit stall_done = 1'b0;
  int stall_left = 0;
  longint last_stall_edge = -1;                         // last edge with dec_out_ready low

  always @(posedge clk) begin
    if (dec_out_ready !== 1'b1)
      last_stall_edge = cycle;
    if (stall > 0 && !stall_done && in_count >= stall_at) begin
      stall_done = 1'b1;
      stall_left = stall;
    end
    if (stall_left > 0) begin
      stall_left--;
      dec_out_ready <= 1'b0;
    end else begin
      dec_out_ready <= 1'b1;
    end
  end

  // STREAM MONITOR
  // Outputs count at every edge outside the domain's reset, also at the two
  // edges after rst_n falls, and each restart is judged against the model
  // from its first output.
  longint in_edge [0:SYMBOLS*TRANSFERS-1];
  longint last_sample_edge [SYMBOLS];
  longint first_transfer_edge [SYMBOLS];
  longint eq_first_edge = -1;                           // first equalizer handshake after the release
  longint ready_edge = -1;                              // first edge with eq_ready high after the release
  bit     head_presented = 1'b0;
  int     out_errors = 0;
  int     latency_tones = 0;
  int     stalled_tones = 0;                            // in the block during a stall, not timed

  always @(posedge clk) begin
    if (judged) begin
      // ports closed in reset and initialisation
      if (was_in_reset || cycle <= release_edge + INIT_CYCLES - 2) begin
        if (eq_ready !== 1'b0)
          fail("eq_ready high while the clk domain is in reset or initialising");
        if (dec_in_ready !== 1'b0)
          fail("dec_in_ready high while the clk domain is in reset or initialising");
      end
      if (was_in_reset && dec_out_valid !== 1'b0)
        fail("dec_out_valid high while the clk domain is in reset");
      if (!was_in_reset && ready_edge < release_edge && eq_ready === 1'b1)
        ready_edge = cycle;
    end

    if (clk_rules) begin
      if (eq_valid && eq_ready === 1'b1) begin
        if (eq_count == 0)
          eq_first_edge = cycle;
        if (eq_count % TONES == TONES - 1)
          last_sample_edge[eq_count / TONES] = cycle;
        eq_count++;
      end
      if (dec_in_valid && dec_in_ready === 1'b1) begin
        if (in_count % TRANSFERS == 0) begin
          first_transfer_edge[in_count / TRANSFERS] = cycle;
          if (eq_count < (in_count / TRANSFERS + 1) * TONES)
            fail($sformatf("symbol %0d: first decoder transfer before its last sample", in_count / TRANSFERS));
          else if (cycle < last_sample_edge[in_count / TRANSFERS] + PREFETCH_DEPTH)
            fail($sformatf("symbol %0d: first decoder transfer %0d cycles after the last sample",
                           in_count / TRANSFERS, cycle - last_sample_edge[in_count / TRANSFERS]));
        end
        in_edge[in_count] = cycle;
        in_count++;
      end
    end

    if (judged && !was_in_reset && dec_out_valid === 1'b1) begin
      if (out_count >= in_count) begin
        fail($sformatf("dec_out_valid with no tone inside the block (output %0d)", out_count));
      end else begin
        if (!head_presented && last_stall_edge >= in_edge[out_count]) begin
          head_presented = 1'b1;
          stalled_tones++;
        end else if (!head_presented) begin
          head_presented = 1'b1;
          latency_tones++;
          if (cycle - 1 - in_edge[out_count] != LATENCY)
            fail($sformatf("output %0d: latency %0d cycles, expected %0d", out_count, cycle - 1 - in_edge[out_count],
                           LATENCY));
        end
        if (dec_out_ready === 1'b1) begin
          if (dec_out_data !== dec_out_words[out_count]) begin
            out_errors++;
            fail($sformatf("symbol %0d pass %0d tone %0d: dec_out_data %h, expected %h", out_count / TRANSFERS,
                           (out_count % TRANSFERS) / TONES + 1, out_count % TONES, dec_out_data,
                           dec_out_words[out_count]));
          end
          out_count++;
          head_presented = 1'b0;
        end
      end
    end
  end

  // PAIR REGISTERS
  // A register is caught loaded when it holds data in the last clk cycle
  // before the domain enters reset, the cycle that ends at the edge after
  // which the synchronized reset is low. That data is lost: the reset clears
  // the register, or the macro request that this edge registered from it.
  // Its position is its age, the cycles since it took that data (1 in the
  // first cycle). The run must catch every register at every age at which
  // the traffic of this run held data in it.
  localparam int REGISTERS = 6;
  localparam int MAX_AGE = 8;
  localparam int EVEN_SAMPLE = 0;
  localparam int RESID_EVEN = 1;
  localparam int PARAM_EVEN = 2;
  localparam int HELD_SAMPLE = 3;
  localparam int HELD_PARAM = 4;
  localparam int PARAM_BUFFER = 5;

  string names [REGISTERS] = '{"even_sample", "resid_even", "param_even", "held_sample", "held_param",
                               "parameter buffer"};
  bit    loaded [REGISTERS];                            // in the cycle of the last negedge
  bit    load_event [REGISTERS];                        // new data at the edge that ends that cycle
  int    age [REGISTERS];
  bit    age_seen [REGISTERS][MAX_AGE+1];
  bit    age_caught [REGISTERS][MAX_AGE+1];
  int    caught [REGISTERS];
  bit    held_full = 1'b0;                              // held_* carry the odd tone's half
  logic  last_reset_n = 1'b0;

  // the last cycle's waiting words
  int    resid_word_waiting = -1;                       // even tone arrived or in resid_even
  bit    resid_in_register = 1'b0;
  int    param_even_word = -1;
  int    param_buffer_word = -1;

  // what the last reset caught, for the checks after it
  int    resets = 0;
  int    caught_resid_word = -1;
  bit    caught_resid_in_register = 1'b0;
  int    caught_param_words [$];
  string caught_list = "";

  always @(negedge clk) begin
    bit now [REGISTERS];
    bit consume;
    if (dut.reset_n !== 1'b1) begin
      if (last_reset_n === 1'b1 && resets > 0) begin
        caught_list = "";
        caught_param_words.delete();
        for (int r = 0; r < REGISTERS; r++)
          if (loaded[r]) begin
            caught[r]++;
            age_caught[r][age[r]] = 1'b1;
            caught_list = {caught_list, caught_list == "" ? "" : ", ", $sformatf("%s (age %0d)", names[r], age[r])};
          end
        caught_resid_word = resid_word_waiting;
        caught_resid_in_register = resid_in_register;
        if (loaded[PARAM_EVEN])
          caught_param_words.push_back(param_even_word);
        if (loaded[PARAM_BUFFER])
          caught_param_words.push_back(param_buffer_word);

        // the reset empties every pair register at once
        if (dut.u_mem.even_sample_full !== 1'b0)
          fail("even_sample still loaded after rst_n");
        if (dut.u_mem.resid_even_full !== 1'b0 || dut.u_mem.resid_even !== 32'd0)
          fail("resid_even still loaded after rst_n");
        if (dut.u_mem.param_even_full !== 1'b0 || dut.u_mem.param_even !== 32'd0)
          fail("param_even still loaded after rst_n");
        if (dut.u_mem.held_sample !== 32'd0)
          fail("held_sample still loaded after rst_n");
        if (dut.u_mem.held_param !== 32'd0)
          fail("held_param still loaded after rst_n");
        if (dut.u_mem.param_buffer_full !== 1'b0)
          fail("parameter buffer still loaded after rst_n");
      end
      held_full = 1'b0;
      for (int r = 0; r < REGISTERS; r++) begin
        loaded[r] = 1'b0;
        load_event[r] = 1'b0;
        age[r] = 0;
      end
      resid_word_waiting = -1;
    end else begin
      now[EVEN_SAMPLE] = dut.u_mem.even_sample_full === 1'b1;
      now[RESID_EVEN] = dut.u_mem.resid_even_full === 1'b1;
      now[PARAM_EVEN] = dut.u_mem.param_even_full === 1'b1;
      now[HELD_SAMPLE] = held_full;
      now[HELD_PARAM] = held_full;
      now[PARAM_BUFFER] = dut.u_mem.param_buffer_full === 1'b1;
      for (int r = 0; r < REGISTERS; r++) begin
        if (!now[r])
          age[r] = 0;
        else if (load_event[r] || !loaded[r])
          age[r] = 1;
        else if (age[r] < MAX_AGE)
          age[r]++;
        if (now[r])
          age_seen[r][age[r]] = 1'b1;
        loaded[r] = now[r];
      end

      // loads at the next edge
      load_event[EVEN_SAMPLE] = dut.u_mem.even_sample_arrives === 1'b1;
      load_event[RESID_EVEN] = dut.u_mem.resid_even_arrives === 1'b1;
      load_event[PARAM_EVEN] = dut.u_mem.param_even_arrives === 1'b1;
      load_event[HELD_SAMPLE] = dut.u_mem.pf_read_valid === 1'b1 && dut.u_mem.pf_macro[0] === 1'b0;
      load_event[HELD_PARAM] = load_event[HELD_SAMPLE];
      load_event[PARAM_BUFFER] = dut.u_mem.param_pair === 1'b1 && dut.u_mem.pf_even === 1'b1;
      consume = dut.u_mem.pf_read_valid === 1'b1 && dut.u_mem.pf_macro[0] === 1'b1;
      held_full = load_event[HELD_SAMPLE] || (held_full && !consume);

      resid_in_register = now[RESID_EVEN];
      if (now[RESID_EVEN])
        resid_word_waiting = int'(dut.u_mem.resid_even_address);
      else if (dut.u_mem.resid_even_arrives === 1'b1)
        resid_word_waiting = int'(dut.u_mem.resid_tone[9:1]);
      else
        resid_word_waiting = -1;
      param_even_word = int'(dut.u_mem.param_even_address);
      param_buffer_word = int'(dut.u_mem.param_buffer_address);
    end
    last_reset_n = dut.reset_n;
  end

  // AXI MANAGER
  // Manager signals change half a clk cycle after an edge, as in the main
  // testbench. A read offered at once drives its request in the current
  // half cycle.
  bit axi_busy = 1'b0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    while (axi_busy)
      @(posedge axi_clk);
    axi_busy = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    response = 2'bxx;
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    while (!(address_done && data_done) && waited < AXI_LIMIT) begin
      @(posedge axi_clk);
      address_done |= awvalid && awready === 1'b1;
      data_done |= wvalid && wready === 1'b1;
      waited++;
      @(negedge clk);
      awvalid = !address_done;
      wvalid = !data_done;
    end
    bready = 1'b1;
    while (waited < AXI_LIMIT) begin
      @(posedge axi_clk);
      waited++;
      if (bvalid === 1'b1) begin
        response = bresp;
        break;
      end
    end
    @(negedge clk);
    bready = 1'b0;
    if (waited >= AXI_LIMIT)
      fail($sformatf("AXI write %h: no response", address));
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          input bit at_once = 1'b0);
    int waited;
    if (!at_once)
      while (axi_busy)
        @(posedge axi_clk);
    axi_busy = 1'b1;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    if (!at_once)
      @(negedge clk);
    arvalid = 1'b1;
    araddr = address;
    while (waited < AXI_LIMIT) begin
      @(posedge axi_clk);
      waited++;
      if (arready === 1'b1)
        break;
    end
    @(negedge clk);
    arvalid = 1'b0;
    rready = 1'b1;
    while (waited < AXI_LIMIT) begin
      @(posedge axi_clk);
      waited++;
      if (rvalid === 1'b1) begin
        data = rdata;
        response = rresp;
        break;
      end
    end
    @(negedge clk);
    rready = 1'b0;
    if (waited >= AXI_LIMIT)
      fail($sformatf("AXI read %h: no response", address));
    axi_busy = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY)
      fail($sformatf("write %h to %h answered %b", data, address, response));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  function automatic logic [15:0] window_address(int macro, int word);
    return WINDOW | 16'(macro << 11) | 16'(word << 2);
  endfunction

  task automatic check_word(int macro, int word, logic [31:0] expected, string what);
    logic [31:0] value;
    logic [1:0] response;
    axi_read(window_address(macro, word), value, response);
    if (response !== OKAY || value !== expected)
      fail($sformatf("%s: %h %b, expected %h", what, value, response, expected));
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 400);
    if (status[0] !== 1'b1)
      fail("STATUS.ready never rose after rst_n");
    else if (status[2:1] !== 2'b00 || status[31:16] !== 16'd0)
      fail($sformatf("STATUS %h at ready: expected both banks empty and no symbol done", status));
    for (int k = 0; k < int'(config_words[3]); k++)
      write_register(config_words[4 + 2 * k][15:0], config_words[5 + 2 * k]);
  endtask

  // START
  task automatic start_case();
    repeat (3) @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (6) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);
    write_register(VAR_BG_INIT, config_words[1]);
    write_register(CTRL, config_words[0]);
    write_register(IRQ_ENABLE, 32'h0);
    write_register(IRQ_STATUS, 32'h3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    eq_on = 1'b1;
    dec_on = 1'b1;
  endtask

  // RST_N IN MID-PAIR
  // rst_n falls offset cycles after the decoder transfer of pass 4 tone 831,
  // stays low for the minimum length, and both streams restart from their
  // first word in the cycle in which it rises. A window read is offered in
  // that cycle too and must answer SLVERR at once. Once the domain is
  // initialised, the residual word of the waiting even tone must hold pass
  // 3's value for both tones, the words on either side pass 4's and pass 3's,
  // and the parameter words that the write-back had reached VAR_BG_INIT.
  task automatic reset_in_mid_pair(int offset);
    logic [31:0] value;
    logic [1:0] response;
    longint fall_cycle;
    longint rise_cycle;
    int word;
    logic [31:0] init_word;
    wait (in_count >= reset_after);
    repeat (offset) @(posedge clk);
    @(negedge clk);
    resets++;
    rst_n = 1'b0;
    if (both)
      axi_rst_n = 1'b0;
    eq_on = 1'b0;
    dec_on = 1'b0;
    eq_valid = 1'b0;
    dec_in_valid = 1'b0;
    fall_cycle = cycle;
    if (in_count < 3 * TONES || in_count >= 4 * TONES)
      fail($sformatf("reset %0d: rst_n falls after %0d decoder transfers, not in pass 4", resets, in_count));
    $display("reset %0d: rst_n low after clk edge %0d, %0d cycles after the decoder transfer of symbol 0 pass 4 tone %0d",
             resets, fall_cycle, offset, reset_after - 1 - 3 * TONES);
    repeat (RESET_CYCLES) @(negedge clk);

    rst_n = 1'b1;
    if (both)
      axi_rst_n = 1'b1;
    rise_cycle = cycle;
    eq_sent = 0;
    dec_sent = 0;
    dec_gap_done = 1'b0;
    eq_idle = 0;
    dec_idle = 0;
    stall_done = 1'b0;
    stall_left = 0;
    in_count = 0;
    out_count = 0;
    eq_count = 0;
    head_presented = 1'b0;
    eq_valid = 1'b1;
    eq_data = eq_words[0];
    dec_in_valid = 1'b1;
    dec_in_data = dec_in_words[0];
    eq_on = 1'b1;
    dec_on = 1'b1;
    word = caught_resid_word < 0 ? 0 : caught_resid_word;
    if (both) begin
      // held through the release of both, so taken at the fourth axi_clk edge
      logic [1:0] write_response;
      access_at_release(window_address(R0, word), window_address(R0, word), 32'h0, value, response, write_response);
      if (write_response !== SLVERR)
        fail($sformatf("reset %0d: window write offered with the release answered %b, expected SLVERR", resets,
                       write_response));
    end else begin
      axi_read(window_address(R0, word), value, response, 1'b1);
    end
    if (response !== SLVERR || value !== 32'd0)
      fail($sformatf("reset %0d: window read offered with the release answered %h %b, expected 0 SLVERR", resets,
                     value, response));
    $display("reset %0d: caught loaded: %s", resets, caught_list == "" ? "none" : caught_list);
    $display("reset %0d: %s high after clk edge %0d, window %s offered then answered SLVERR at cycle %0d", resets,
             both ? "rst_n and axi_rst_n" : "rst_n", rise_cycle, both ? "read and write" : "read", cycle);

    wait_ready();
    if (caught_resid_word < 0 && (gap > 0 || stall > 0)) begin
      // between pairs of a throttled or stopped write-back no even half waits
      $display("reset %0d: no residual waiting", resets);
    end else if (caught_resid_word < 1 || caught_resid_word > TONES / 2 - 2) begin
      fail($sformatf("reset %0d: no even residual waiting in pass 4", resets));
    end else begin
      word = caught_resid_word;
      for (int tone = 2 * word - 2; tone < 2 * word + 4; tone++)
        if (pass3_words[tone] == pass4_words[tone])
          fail($sformatf("reset %0d: tone %0d's residual is the same after passes 3 and 4, so its word cannot show the outcome",
                         resets, tone));
      check_word(R0, word, pass3_words[2 * word], $sformatf("residual word of tone %0d after rst_n", 2 * word));
      check_word(R0 + 1, word, pass3_words[2 * word + 1],
                 $sformatf("residual word of tone %0d after rst_n", 2 * word + 1));
      check_word(R0, word - 1, pass4_words[2 * word - 2], $sformatf("residual word of tone %0d after rst_n", 2 * word - 2));
      check_word(R0 + 1, word - 1, pass4_words[2 * word - 1],
                 $sformatf("residual word of tone %0d after rst_n", 2 * word - 1));
      check_word(R0, word + 1, pass3_words[2 * word + 2], $sformatf("residual word of tone %0d after rst_n", 2 * word + 2));
      check_word(R0 + 1, word + 1, pass3_words[2 * word + 3],
                 $sformatf("residual word of tone %0d after rst_n", 2 * word + 3));
      $display("reset %0d: residual of tone %0d was waiting (%s), word %0d read back with pass 3's values %h %h",
               resets, 2 * word, caught_resid_in_register ? "in resid_even" : "arriving", word,
               pass3_words[2 * word], pass3_words[2 * word + 1]);
    end
    init_word = {8'd0, config_words[1][23:0]};
    if (written_words[0] == init_word || written_words[1] == init_word)
      fail("the write-back of tones 0 and 1 leaves VAR_BG_INIT, so their word cannot show the initialisation");
    caught_param_words.push_front(0);
    foreach (caught_param_words[i]) begin
      check_word(P0, caught_param_words[i], init_word,
                 $sformatf("parameter word of tone %0d after rst_n", 2 * caught_param_words[i]));
      check_word(P0 + 1, caught_param_words[i], init_word,
                 $sformatf("parameter word of tone %0d after rst_n", 2 * caught_param_words[i] + 1));
    end
    if (in_count != 0)
      fail($sformatf("reset %0d: the window reads after rst_n ended after the next pass had begun", resets));

    wait (eq_count > 0);
    if (ready_edge != release_edge + READY_EDGE || eq_first_edge != ready_edge)
      fail($sformatf("reset %0d: eq_ready first high %0d edges and the first sample taken %0d edges after the domain left reset, expected %0d",
                     resets, ready_edge - release_edge, eq_first_edge - release_edge, READY_EDGE));
    wait (in_count > 0);
    $display("reset %0d: domain out of reset at edge %0d, first sample taken %0d edges later, first decoder transfer %0d edges later",
             resets, release_edge, eq_first_edge - release_edge, in_edge[0] - release_edge);
  endtask

  // AXI PORT IN RESET
  // The port is not ready and gives no response from the second axi_clk edge
  // after axi_rst_n falls to the third after it rises, and irq is low.
  always @(posedge clk) begin
    if (cycle[0] && axi_was_in_reset) begin
      if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0)
        fail("AXI port ready while the axi_clk domain is in reset");
      if (bvalid !== 1'b0 || rvalid !== 1'b0)
        fail("AXI response while the axi_clk domain is in reset");
      if (irq !== 1'b0)
        fail("irq high while the axi_clk domain is in reset");
    end
  end

  // AXI ACCESS AT A RELEASE
  // A read and a write offered in the cycle in which axi_rst_n rises and
  // held until taken. Both must be taken at the fourth axi_clk edge after
  // the rise.
  localparam int TAKEN_EDGE = 4;

  task automatic access_at_release(input logic [15:0] read_address, input logic [15:0] write_address,
                                   input logic [31:0] write_data, output logic [31:0] data,
                                   output logic [1:0] read_response, output logic [1:0] write_response);
    int edges;
    int read_edge;
    int write_edge;
    bit read_done;
    bit write_done;
    axi_busy = 1'b1;
    data = 'x;
    read_response = 2'bxx;
    write_response = 2'bxx;
    arvalid = 1'b1;
    araddr = read_address;
    awvalid = 1'b1;
    awaddr = write_address;
    wvalid = 1'b1;
    wdata = write_data;
    wstrb = 4'hF;
    rready = 1'b1;
    bready = 1'b1;
    edges = 0;
    read_edge = 0;
    write_edge = 0;
    read_done = 1'b0;
    write_done = 1'b0;
    while (!(read_done && write_done) && edges < AXI_LIMIT) begin
      @(posedge axi_clk);
      edges++;
      if (arvalid && arready === 1'b1)
        read_edge = edges;
      if (awvalid && awready === 1'b1 && wvalid && wready === 1'b1)
        write_edge = edges;
      else if ((awvalid && awready === 1'b1) || (wvalid && wready === 1'b1))
        fail($sformatf("AW and W of the write at the release taken on different edges (edge %0d)", edges));
      if (rvalid === 1'b1 && !read_done) begin
        read_done = 1'b1;
        data = rdata;
        read_response = rresp;
      end
      if (bvalid === 1'b1 && !write_done) begin
        write_done = 1'b1;
        write_response = bresp;
      end
      @(negedge clk);
      if (read_edge > 0)
        arvalid = 1'b0;
      if (write_edge > 0) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      if (read_done)
        rready = 1'b0;
      if (write_done)
        bready = 1'b0;
    end
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    rready = 1'b0;
    bready = 1'b0;
    if (read_edge != TAKEN_EDGE || write_edge != TAKEN_EDGE)
      fail($sformatf("read and write held through the release taken at axi_clk edges %0d and %0d after it, expected %0d",
                     read_edge, write_edge, TAKEN_EDGE));
    if (!(read_done && write_done))
      fail("read or write held through the release got no response");
    axi_busy = 1'b0;
  endtask

  // GRANTS AT THE MEMORY CONTROL
  // Window grants of both designs, the merges and bypasses of the
  // derivative, the residual arrivals of even tones and the edge at which
  // the axi_clk domain last entered reset, all by clk cycle.
  longint dut_write_grant = -1;
  longint dut_read_grant = -1;
  longint rev_write_grant = -1;
  longint rev_read_grant = -1;
  bit     dut_merged = 1'b0;
  bit     dut_bypassed = 1'b0;
  longint write_seen = -1;                              // first cycle with the window write request up
  longint read_seen = -1;
  longint resid_arrival [0:TONES-1];
  longint axi_entry_edge = -1;
  logic   last_axi_reset_n = 1'b0;
  logic   last_write_request = 1'b0;
  logic   last_read_request = 1'b0;

  always @(negedge clk) begin
    if (dut.u_mem.write_go === 1'b1) begin
      dut_write_grant = cycle;
      dut_merged = dut.u_mem.resid_write_merge === 1'b1 || dut.u_mem.param_write_merge === 1'b1
                   || dut.u_mem.sample_write_merge === 1'b1;
    end
    if (dut.u_mem.read_go === 1'b1) begin
      dut_read_grant = cycle;
      dut_bypassed = dut.u_mem.resid_read_bypass === 1'b1 || dut.u_mem.param_read_bypass === 1'b1
                     || dut.u_mem.sample_read_bypass === 1'b1;
    end
    if (dut.u_sram64_shadow.u_revision.u_mem.write_go === 1'b1)
      rev_write_grant = cycle;
    if (dut.u_sram64_shadow.u_revision.u_mem.read_go === 1'b1)
      rev_read_grant = cycle;
    if (dut.win_write_request === 1'b1 && last_write_request !== 1'b1)
      write_seen = cycle;
    if (dut.win_read_request === 1'b1 && last_read_request !== 1'b1)
      read_seen = cycle;
    last_write_request = dut.win_write_request;
    last_read_request = dut.win_read_request;
    if (dut.u_mem.resid_write === 1'b1 && dut.u_mem.resid_tone[0] === 1'b0)
      resid_arrival[int'(dut.u_mem.resid_tone)] = cycle;
    if (dut.axi_reset_n !== 1'b1 && last_axi_reset_n === 1'b1)
      axi_entry_edge = cycle;
    last_axi_reset_n = dut.axi_reset_n;
  end

  // AXI_RST_N AT A WINDOW ACCESS
  // With +axi_window the clk domain runs on through passes 3 and 4 of symbol
  // 0, and axi_rst_n alone is asserted for the minimum 4 axi_clk cycles
  // around window accesses to the even half of a residual word at full
  // rate. The derivative merges a write into the arriving residual, or
  // serves a read from it, in the tone's arrival cycle, where the revision
  // finds its even macro busy. A request is first seen in the first clk
  // cycle of an axi_clk cycle, which one idle decoder cycle makes the
  // arrival cycle (+axi_window=1) or the cycle before it (+axi_window=2),
  // where the odd tone of the pair before keeps the derivative's macro busy
  // and the revision's free. axi_rst_n falls in cycles V - 4 to V + 4 around
  // the cycle V in which the request is first seen, so that the domain
  // enters reset before the grant, at it and after the reply.
  localparam int WINDOW_FIRST = 2 * TONES + 100;       // decoder transfer of the first target tone
  localparam int WINDOW_SPACING = 48;                  // transfers between targets
  localparam int RESID_LEAD = 12;                      // decoder transfer to that tone's residual write
  localparam int FALL_FIRST = -4;
  localparam int FALLS = 9;
  localparam int WINDOW_STEPS = 2 * FALLS;             // writes, then reads
  localparam logic [3:0] MERGE_STROBE = 4'b0110;

  int axi_window = 0;
  int window_steps = WINDOW_STEPS;

  // outcomes by access (write, read) and kind: 0 dropped with its request,
  // 1 granted in the last axi_clk cycle before the reset, 2 granted earlier
  int window_outcomes [2][3];
  int window_replies [2][3];                            // replies given, by access and kind
  int window_merges [2];                                // granted as a merge or a bypass before the reset

  function automatic logic [31:0] merge_bytes(logic [31:0] word, logic [31:0] data, logic [3:0] strobe);
    for (int k = 0; k < 4; k++)
      if (strobe[k])
        word[8*k +: 8] = data[8*k +: 8];
    return word;
  endfunction

  task automatic window_reset_step(int step);
    int index;
    int tone;
    int word;
    bit read;
    int phase;
    int fall;
    int kind;
    longint arrival;
    longint visible;
    longint grant;
    longint rev_grant;
    longint seen;
    bit merged;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] data;
    logic [31:0] reply_data;
    logic [1:0] reply;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit replied;
    bit granted;
    bit rev_granted;
    string access;

    fall = FALL_FIRST + step % FALLS;
    phase = axi_window - 1;
    read = step / FALLS % 2;
    access = read ? "read" : "write";
    index = WINDOW_FIRST + step * WINDOW_SPACING;
    tone = index % TONES;
    word = tone / 2;
    value = index < 3 * TONES ? pass3_words[tone] : pass4_words[tone];
    data = ~value;

    wait (in_count >= index - 7);
    @(negedge clk);
    arrival = in_edge[index - 8] + 8 + RESID_LEAD;
    if (arrival[0] != (phase == 0)) begin
      dec_idle = 1;
      arrival++;
    end
    visible = phase == 0 ? arrival : arrival - 1;
    dut_write_grant = -1;
    dut_read_grant = -1;
    rev_write_grant = -1;
    rev_read_grant = -1;
    write_seen = -1;
    read_seen = -1;
    replied = 1'b0;
    reply = 2'bxx;
    reply_data = 'x;

    fork
      begin
        // the access, abandoned when the domain enters reset
        bit taken;
        while (cycle < visible - 3)
          @(negedge clk);
        axi_busy = 1'b1;
        if (read) begin
          arvalid = 1'b1;
          araddr = window_address(R0, word);
          rready = 1'b1;
        end else begin
          awvalid = 1'b1;
          awaddr = window_address(R0, word);
          wvalid = 1'b1;
          wdata = data;
          wstrb = MERGE_STROBE;
          bready = 1'b1;
        end
        taken = 1'b0;
        while (!replied && !axi_in_reset) begin
          @(posedge axi_clk);
          taken |= read ? arready === 1'b1 : awready === 1'b1 && wready === 1'b1;
          if (read && rvalid === 1'b1) begin
            replied = 1'b1;
            reply = rresp;
            reply_data = rdata;
          end
          if (!read && bvalid === 1'b1) begin
            replied = 1'b1;
            reply = bresp;
          end
          @(negedge clk);
          if (taken || axi_rst_n !== 1'b1) begin
            arvalid = 1'b0;
            awvalid = 1'b0;
            wvalid = 1'b0;
          end
        end
        arvalid = 1'b0;
        awvalid = 1'b0;
        wvalid = 1'b0;
        rready = 1'b0;
        bready = 1'b0;
      end
      begin
        while (cycle < visible + fall)
          @(negedge clk);
        axi_rst_n = 1'b0;
        repeat (AXI_RESET_CYCLES) @(negedge clk);
        wait (!axi_busy || axi_in_reset);
        @(negedge clk);
        axi_rst_n = 1'b1;
        axi_busy = 1'b0;
      end
    join

    grant = read ? dut_read_grant : dut_write_grant;
    rev_grant = read ? rev_read_grant : rev_write_grant;
    seen = read ? read_seen : write_seen;
    merged = read ? dut_bypassed : dut_merged;

    // first access after the release: the word's even half and a register
    access_at_release(window_address(R0, word), IRQ_STATUS, 32'h0, value, read_response, write_response);

    granted = grant >= 0 && grant < axi_entry_edge;
    rev_granted = rev_grant >= 0 && rev_grant < axi_entry_edge;
    kind = !granted ? 0 : grant >= axi_entry_edge - 2 ? 1 : 2;
    if (seen >= 0 && seen != visible)
      fail($sformatf("window %s %0d: request first seen in cycle %0d, aimed at %0d", access, step, seen, visible));
    if (resid_arrival[tone] != arrival)
      fail($sformatf("window %s %0d: tone %0d's residual arrived in cycle %0d, expected %0d", access, step, tone,
                     resid_arrival[tone], arrival));
    if (granted != rev_granted)
      fail($sformatf("window %s %0d: granted by the derivative in cycle %0d and by the revision in cycle %0d, the AXI domain in reset from edge %0d",
                     access, step, grant, rev_grant, axi_entry_edge));
    if (granted && grant >= arrival)
      window_merges[read] += int'(merged);
    window_outcomes[read][kind]++;
    if (replied)
      window_replies[read][kind]++;
    if (replied && kind == 0)
      fail($sformatf("window %s %0d: reply %b to a request that the reset dropped", access, step, reply));

    // the word after the reset
    expected = granted && !read && grant >= arrival ? merge_bytes(value, data, MERGE_STROBE)
             : index < 3 * TONES ? pass3_words[tone] : pass4_words[tone];
    if (replied && (reply !== OKAY || (read && reply_data !== (index < 3 * TONES ? pass3_words[tone] : pass4_words[tone]))))
      fail($sformatf("window %s %0d: reply %h %b before the reset", access, step, reply_data, reply));
    if (read_response !== OKAY || value !== expected)
      fail($sformatf("window %s %0d: tone %0d's residual read after axi_rst_n is %h %b, expected %h", access, step,
                     tone, value, read_response, expected));
    if (write_response !== OKAY)
      fail($sformatf("window %s %0d: register write at the release answered %b", access, step, write_response));
    $display("window %s %0d: tone %0d arrives in cycle %0d, request seen in %0d, axi_rst_n low from cycle %0d, domain in reset from edge %0d; derivative grant %0d%s, revision grant %0d; reply %s; word after the reset %h (%s)",
             access, step, tone, arrival, visible, visible + fall, axi_entry_edge, grant,
             merged ? (read ? " (bypass)" : " (merge)") : "", rev_grant,
             !replied ? "dropped" : read ? $sformatf("%h %b", reply_data, reply) : $sformatf("%b", reply), value,
             !granted ? "request dropped" : read ? "read only" : "write landed");
  endtask

  task automatic window_reset_run();
    string names [3] = '{"dropped with the request", "granted in the last axi_clk cycle", "granted earlier"};
    int missing;
    if (axi_window > 2) begin
      fail($sformatf("+axi_window=%0d: 1 or 2", axi_window));
      return;
    end
    if (config_words[0] !== 32'hFF00_0041 || config_words[1] !== 32'h0000_0400 || config_words[3] !== 32'd0) begin
      fail("the case's registers are not their reset values, so axi_rst_n would change the traffic");
      return;
    end
    for (int step = 0; step < window_steps; step++)
      window_reset_step(step);
    missing = 0;
    for (int read = 0; read < 2; read++) begin
      for (int kind = 0; kind < 3; kind++) begin
        $display("window %s: %0d %s, %0d replies given", read ? "reads" : "writes", window_outcomes[read][kind],
                 names[kind], window_replies[read][kind]);
        if (window_outcomes[read][kind] == 0)
          missing++;
      end
      if (window_replies[read][1] == window_outcomes[read][1] || window_replies[read][2] == 0)
        missing++;
      if (window_merges[read] == 0)
        missing++;
    end
    if (missing > 0)
      fail($sformatf("axi_rst_n sweep of %0d steps: %0d outcomes not seen", window_steps, missing));
    $display("SRAM64-RESET-AXI %0d resets of %0d axi_clk cycles, request seen %s, %0d merges and %0d bypasses granted before the reset, %0d outcomes not seen",
             window_steps, AXI_RESET_CYCLES / 2, axi_window == 1 ? "at the arrival" : "the cycle before the arrival",
             window_merges[0], window_merges[1], missing);
  endtask

  // RANDOM START STATE
  // With +random_start the derivative's state is drawn at random at the event
  // draw_state, which a hook of the simulator serves from the tool settings.
  // rst_n falls one clk cycle before the draw, so the clk domain enters reset
  // at the first edge after it and every pair register is caught exactly as
  // drawn. rst_n alone keeps the AXI domain as it is, so
  // axi_rst_n clears it first while the clk domain runs from its first
  // state. With +both the AXI domain is drawn too and both resets fall
  // together, at the minimum length of each. The equalizer and decoder
  // words, a window read and a window write are offered in the cycle in which
  // the resets rise, and a register read as soon as the read channel is free.
  event        draw_state;
  bit          random_start = 1'b0;
  bit          start_full [REGISTERS];                  // loaded as drawn
  logic [63:0] start_data [REGISTERS];
  int          start_word [REGISTERS];
  bit          start_kept [REGISTERS];                  // loaded in some cycle of the reset

  task automatic sample_pair_registers(output bit full [REGISTERS], output logic [63:0] data [REGISTERS],
                                       output int word [REGISTERS]);
    full[EVEN_SAMPLE] = dut.u_mem.even_sample_full === 1'b1;
    data[EVEN_SAMPLE] = {32'd0, dut.u_mem.even_sample_data};
    word[EVEN_SAMPLE] = int'(dut.u_mem.even_sample_address);
    full[RESID_EVEN] = dut.u_mem.resid_even_full === 1'b1;
    data[RESID_EVEN] = {32'd0, dut.u_mem.resid_even};
    word[RESID_EVEN] = int'(dut.u_mem.resid_even_address);
    full[PARAM_EVEN] = dut.u_mem.param_even_full === 1'b1;
    data[PARAM_EVEN] = {32'd0, dut.u_mem.param_even};
    word[PARAM_EVEN] = int'(dut.u_mem.param_even_address);
    full[HELD_SAMPLE] = dut.u_mem.held_sample !== 32'd0 && !$isunknown(dut.u_mem.held_sample);
    data[HELD_SAMPLE] = {32'd0, dut.u_mem.held_sample};
    word[HELD_SAMPLE] = -1;
    full[HELD_PARAM] = dut.u_mem.held_param !== 32'd0 && !$isunknown(dut.u_mem.held_param);
    data[HELD_PARAM] = {32'd0, dut.u_mem.held_param};
    word[HELD_PARAM] = -1;
    full[PARAM_BUFFER] = dut.u_mem.param_buffer_full === 1'b1;
    data[PARAM_BUFFER] = dut.u_mem.param_buffer_data;
    word[PARAM_BUFFER] = int'(dut.u_mem.param_buffer_address);
  endtask

  // A pair register is empty when its flag is 0 and its data is 0. held_sample
  // and held_param have no flag.
  function automatic bit pair_register_empty(int r);
    case (r)
      EVEN_SAMPLE:  return dut.u_mem.even_sample_full === 1'b0 && dut.u_mem.even_sample_data === 32'd0;
      RESID_EVEN:   return dut.u_mem.resid_even_full === 1'b0 && dut.u_mem.resid_even === 32'd0;
      PARAM_EVEN:   return dut.u_mem.param_even_full === 1'b0 && dut.u_mem.param_even === 32'd0;
      HELD_SAMPLE:  return dut.u_mem.held_sample === 32'd0;
      HELD_PARAM:   return dut.u_mem.held_param === 32'd0;
      default:      return dut.u_mem.param_buffer_full === 1'b0 && dut.u_mem.param_buffer_data === 64'd0;
    endcase
  endfunction

  // first accesses after the release
  task automatic accesses_at_random_release(input int expected_edge, input int read_word, input int write_word);
    int edges;
    int read_edge;
    int write_edge;
    bit read_done;
    bit write_done;
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [31:0] status;
    logic [1:0] status_response;
    axi_busy = 1'b1;
    arvalid = 1'b1;
    araddr = window_address(R0, read_word);
    awvalid = 1'b1;
    awaddr = window_address(P0, write_word);
    wvalid = 1'b1;
    wdata = 32'hFFFF_FFFF;
    wstrb = 4'hF;
    rready = 1'b1;
    bready = 1'b1;
    edges = 0;
    read_edge = 0;
    write_edge = 0;
    read_done = 1'b0;
    write_done = 1'b0;
    read_data = 'x;
    read_response = 2'bxx;
    write_response = 2'bxx;
    while (!(read_done && write_done) && edges < AXI_LIMIT) begin
      @(posedge axi_clk);
      edges++;
      if (arvalid && arready === 1'b1)
        read_edge = edges;
      if (awvalid && awready === 1'b1 && wvalid && wready === 1'b1)
        write_edge = edges;
      if (rvalid === 1'b1 && rready && !read_done) begin
        read_done = 1'b1;
        read_data = rdata;
        read_response = rresp;
      end
      if (bvalid === 1'b1 && bready && !write_done) begin
        write_done = 1'b1;
        write_response = bresp;
      end
      @(negedge clk);
      if (read_edge > 0)
        arvalid = 1'b0;
      if (write_edge > 0) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      if (read_done)
        rready = 1'b0;
      if (write_done)
        bready = 1'b0;
    end
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    rready = 1'b0;
    bready = 1'b0;
    axi_busy = 1'b0;
    axi_read(STATUS, status, status_response, 1'b1);
    if (read_edge != expected_edge || write_edge != expected_edge)
      fail($sformatf("random start: window read and write offered with the release taken at axi_clk edges %0d and %0d, expected %0d",
                     read_edge, write_edge, expected_edge));
    if (read_response !== SLVERR || read_data !== 32'd0)
      fail($sformatf("random start: window read offered with the release answered %h %b, expected 0 SLVERR", read_data,
                     read_response));
    if (write_response !== SLVERR)
      fail($sformatf("random start: window write offered with the release answered %b, expected SLVERR", write_response));
    if (status_response !== OKAY || status !== 32'd0)
      fail($sformatf("random start: STATUS read after the window read answered %h %b, expected 0 OKAY", status,
                     status_response));
    $display("random start: window read of %h and write of %h offered with the release, taken at axi_clk edge %0d, answered %b %h and %b; STATUS then %h %b",
             window_address(R0, read_word), window_address(P0, write_word), read_edge, read_response, read_data,
             write_response, status, status_response);
  endtask

  task automatic random_start_run();
    longint fall_cycle;
    longint entry_cycle;
    logic [31:0] value;
    logic [31:0] init_word;
    int loaded_count;
    int cleared_count;
    string what;

    // AXI domain first for rst_n alone
    if (!both) begin
      @(negedge clk);
      axi_rst_n = 1'b0;
      repeat (AXI_RESET_CYCLES) @(negedge clk);
      axi_rst_n = 1'b1;
      wait (axi_rules);
    end
    repeat (3) @(posedge axi_clk);

    // resets one cycle before the draw
    @(negedge clk);
    rst_n = 1'b0;
    if (both)
      axi_rst_n = 1'b0;
    fall_cycle = cycle;
    @(negedge clk);
    #(period_ns / 8);
    -> draw_state;
    #(period_ns / 8);
    sample_pair_registers(start_full, start_data, start_word);
    if (dut.reset_n !== 1'b1)
      fail("random start: the clk domain was already in reset at the draw");
    @(posedge clk);
    entry_cycle = cycle;

    // every cycle of the reset
    // A one-cycle register hands its data to a macro request at the edge at
    // which the domain enters reset, so the requests must be empty too.
    for (int k = 0; k < RESET_CYCLES - 1; k++) begin
      @(negedge clk);
      if (dut.reset_n !== 1'b0)
        fail($sformatf("random start: the clk domain not in reset %0d cycles after the draw", k + 1));
      if (dut.u_mem.macro_enable !== '0)
        fail($sformatf("random start: macro request %b in the reset", dut.u_mem.macro_enable));
      for (int r = 0; r < REGISTERS; r++)
        if (!pair_register_empty(r))
          start_kept[r] = 1'b1;
    end

    // release and first accesses
    rst_n = 1'b1;
    if (both)
      axi_rst_n = 1'b1;
    eq_valid = 1'b1;
    eq_data = eq_words[0];
    dec_in_valid = 1'b1;
    dec_in_data = dec_in_words[0];
    eq_on = 1'b1;
    dec_on = 1'b1;
    $display("random start: %s low after clk edge %0d for %0d cycles, state drawn after edge %0d, clk domain in reset from edge %0d",
             both ? "rst_n and axi_rst_n" : "rst_n alone", fall_cycle, RESET_CYCLES, fall_cycle + 1, entry_cycle);
    accesses_at_random_release(both ? TAKEN_EDGE : 1, start_word[RESID_EVEN] % (TONES / 2),
                               start_word[PARAM_BUFFER] % (TONES / 2));

    loaded_count = 0;
    cleared_count = 0;
    for (int r = 0; r < REGISTERS; r++) begin
      what = start_word[r] < 0 ? $sformatf("data %h", start_data[r][31:0])
           : r == PARAM_BUFFER ? $sformatf("word %0d, data %h", start_word[r], start_data[r])
           : $sformatf("word %0d, data %h", start_word[r], start_data[r][31:0]);
      $display("random start: %s %s before the reset (%s), %s", names[r], start_full[r] ? "loaded" : "empty", what,
               start_kept[r] ? "still loaded in the reset" : "empty in every cycle of the reset");
      loaded_count += int'(start_full[r]);
      cleared_count += int'(!start_kept[r]);
      if (!start_full[r])
        fail($sformatf("random start: the draw left %s empty, so the run does not show its reset", names[r]));
      if (start_kept[r])
        fail($sformatf("random start: %s still loaded in the reset", names[r]));
    end

    // initialisation and the words the pair registers held
    wait_ready();
    write_register(IRQ_STATUS, 32'h3);
    init_word = {8'd0, config_words[1][23:0]};
    foreach (start_word[r])
      if ((r == PARAM_EVEN || r == PARAM_BUFFER) && start_word[r] < TONES / 2) begin
        check_word(P0, start_word[r], init_word, $sformatf("parameter word %0d after the random start", start_word[r]));
        check_word(P0 + 1, start_word[r], init_word, $sformatf("parameter word %0d after the random start", start_word[r]));
      end
    wait (eq_count > 0);
    if (ready_edge != release_edge + READY_EDGE || eq_first_edge != ready_edge)
      fail($sformatf("random start: eq_ready first high %0d edges and the first sample taken %0d edges after the domain left reset, expected %0d",
                     ready_edge - release_edge, eq_first_edge - release_edge, READY_EDGE));
    wait (in_count > 0);
    $display("random start: domain out of reset at edge %0d, first sample taken %0d edges later, first decoder transfer %0d edges later",
             release_edge, eq_first_edge - release_edge, in_edge[0] - release_edge);
    $display("SRAM64-RANDOM-START %s, %0d of %0d pair registers loaded as drawn, %0d of %0d empty in every cycle of the reset",
             both ? "both resets" : "rst_n alone", loaded_count, REGISTERS, cleared_count, REGISTERS);
  endtask

  // RESTART AFTER A RESET
  // Both streams offer their first word again in the cycle in which rst_n
  // rises, with a window read of the residual word that must answer SLVERR
  // with data 0. The sample offered then must be taken at the 451st clk edge
  // after the domain leaves reset.
  task automatic release_and_restart(int word);
    logic [31:0] value;
    logic [1:0] response;
    rst_n = 1'b1;
    eq_sent = 0;
    dec_sent = 0;
    dec_gap_done = 1'b0;
    eq_idle = 0;
    dec_idle = 0;
    stall_done = 1'b0;
    stall_left = 0;
    pair_released = 1'b0;
    in_count = 0;
    out_count = 0;
    eq_count = 0;
    head_presented = 1'b0;
    eq_valid = 1'b1;
    eq_data = eq_words[0];
    dec_in_valid = 1'b1;
    dec_in_data = dec_in_words[0];
    eq_on = 1'b1;
    dec_on = 1'b1;
    axi_read(window_address(R0, word), value, response, 1'b1);
    if (response !== SLVERR || value !== 32'd0)
      fail($sformatf("reset %0d: window read offered with the release answered %h %b, expected 0 SLVERR", resets,
                     value, response));
    wait_ready();
  endtask

  task automatic check_restart();
    wait (eq_count > 0);
    if (ready_edge != release_edge + READY_EDGE || eq_first_edge != ready_edge)
      fail($sformatf("reset %0d: eq_ready first high %0d edges and the first sample taken %0d edges after the domain left reset, expected %0d",
                     resets, ready_edge - release_edge, eq_first_edge - release_edge, READY_EDGE));
    wait (in_count > 0);
  endtask

  function automatic void stop_streams();
    resets++;
    rst_n = 1'b0;
    eq_on = 1'b0;
    dec_on = 1'b0;
    eq_valid = 1'b0;
    dec_in_valid = 1'b0;
  endfunction

  // RST_N AT A WINDOW WRITE MERGE
  // With +merge=1 a window write to the even half of pass 4 tone 820's
  // residual word is first seen in the cycle in which that residual arrives
  // at full rate, so the derivative merges it into the arriving data and the
  // revision writes its even macro a cycle later. With +merge=2 the decoder
  // stall of +stall_at holds tone 824's residual in resid_even, and the write
  // is first seen 4 or 5 cycles after the residual is found waiting, so both
  // designs grant it in the same cycle. The domain's last cycle before reset
  // then steps one cycle per reset from MERGE_FIRST cycles before that cycle
  // (+sweep resets), across the merge, the wait and the pair's write.
  localparam int MERGE_FIRST = -2;
  localparam int MERGE_KINDS = 4;

  int    merge = 0;
  int    merge_tone = 820;
  int    merge_outcomes [MERGE_KINDS];
  int    merge_okay [MERGE_KINDS];                      // of those, with the write answered OKAY
  string merge_names [MERGE_KINDS] = '{"dropped before the grant", "merged in the last cycle",
                                       "merged and caught waiting, bytes kept", "merged and written with its pair"};

  task automatic merge_reset_step(int step);
    int index;
    int word;
    int kind;
    longint arrival;
    longint visible;
    longint last_cycle;
    longint grant;
    bit replied;
    bit caught_waiting;
    logic [1:0] reply;
    logic [31:0] data;
    logic [31:0] expected_even;
    logic [31:0] expected_odd;
    logic [31:0] waiting_data;

    index = 3 * TONES + merge_tone;
    word = merge_tone / 2;
    data = ~pass4_words[merge_tone];
    wait (in_count >= index - 7);
    @(negedge clk);
    if (merge == 1) begin
      arrival = in_edge[index - 8] + 8 + RESID_LEAD;
      if (arrival[0] != 1'b1) begin
        dec_idle = 1;
        arrival++;
      end
      visible = arrival;
    end else begin
      arrival = -1;
      while (!(dut.u_mem.resid_even_full === 1'b1 && int'(dut.u_mem.resid_even_address) == word))
        @(negedge clk);
      arrival = cycle;
      visible = cycle + 5 - longint'(cycle[0] == 1'b1);
    end
    last_cycle = visible + MERGE_FIRST + step;
    dut_write_grant = -1;
    dut_merged = 1'b0;
    write_seen = -1;
    replied = 1'b0;
    reply = 2'bxx;
    waiting_data = 'x;

    fork
      begin
        // the write, answered OKAY or, once the clk domain is in reset, SLVERR
        while (cycle < visible - 3)
          @(negedge clk);
        axi_busy = 1'b1;
        awvalid = 1'b1;
        awaddr = window_address(R0, word);
        wvalid = 1'b1;
        wdata = data;
        wstrb = MERGE_STROBE;
        bready = 1'b1;
        while (!replied) begin
          bit address_taken;
          bit data_taken;
          @(posedge axi_clk);
          address_taken = awvalid && awready === 1'b1;
          data_taken = wvalid && wready === 1'b1;
          if (bvalid === 1'b1) begin
            replied = 1'b1;
            reply = bresp;
          end
          @(negedge clk);
          if (address_taken)
            awvalid = 1'b0;
          if (data_taken)
            wvalid = 1'b0;
        end
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        axi_busy = 1'b0;
      end
      begin
        // rst_n falls so that last_cycle is the last before the domain enters reset
        while (cycle < last_cycle - 1)
          @(negedge clk);
        stop_streams();
        @(negedge clk);
        if (dut.u_mem.resid_even_full === 1'b1 && int'(dut.u_mem.resid_even_address) == word)
          waiting_data = dut.u_mem.resid_even;
        repeat (RESET_CYCLES - 2) @(negedge clk);
      end
    join
    // the release waits on the edge itself, as the AXI checker does
    @(negedge clk);
    grant = dut_write_grant;

    caught_waiting = caught_resid_word == word;
    if (grant < 0 || grant > last_cycle)
      kind = 0;
    else if (grant == last_cycle)
      kind = 1;
    else if (caught_waiting)
      kind = 2;
    else
      kind = 3;
    merge_outcomes[kind]++;
    merge_okay[kind] += int'(reply === OKAY);
    if (kind > 0 && !dut_merged)
      fail($sformatf("merge step %0d: the write was granted in cycle %0d without a merge", step, grant));
    if (kind == 2 && waiting_data !== merge_bytes(pass4_words[merge_tone], data, MERGE_STROBE))
      fail($sformatf("merge step %0d: resid_even held %h at the reset, expected the merged word", step, waiting_data));
    if (reply !== OKAY && reply !== SLVERR)
      fail($sformatf("merge step %0d: write answered %b", step, reply));
    if (reply === OKAY && kind < 2)
      fail($sformatf("merge step %0d: write answered OKAY although the reset came before its grant took effect", step));
    if (reply !== OKAY && kind > 1 && grant + 1 < last_cycle)
      fail($sformatf("merge step %0d: write granted in cycle %0d answered %b, expected OKAY", step, grant, reply));

    release_and_restart(word);

    // A granted write reaches the macro in its grant cycle as well as the
    // waiting data, so a reset that drops the pair keeps its bytes on the
    // word's earlier value.
    if (kind == 3) begin
      expected_even = merge_bytes(pass4_words[merge_tone], data, MERGE_STROBE);
      expected_odd = pass4_words[merge_tone + 1];
    end else if (kind == 2) begin
      expected_even = merge_bytes(pass3_words[merge_tone], data, MERGE_STROBE);
      expected_odd = pass3_words[merge_tone + 1];
    end else begin
      expected_even = pass3_words[merge_tone];
      expected_odd = pass3_words[merge_tone + 1];
    end
    if (pass3_words[merge_tone] == pass4_words[merge_tone] || pass3_words[merge_tone + 1] == pass4_words[merge_tone + 1])
      fail($sformatf("tone %0d's pair is the same after passes 3 and 4, so its word cannot show the outcome", merge_tone));
    check_word(R0, word, expected_even, $sformatf("residual word of tone %0d after rst_n", merge_tone));
    check_word(R0 + 1, word, expected_odd, $sformatf("residual word of tone %0d after rst_n", merge_tone + 1));
    $display("merge step %0d: tone %0d's residual %s cycle %0d, write seen in %0d, derivative merge in %0d, last cycle before reset %0d; caught loaded: %s; write answered %s; %s; word read back %h %h",
             step, merge_tone, merge == 1 ? "arrives in" : "waiting from", arrival, write_seen, grant, last_cycle,
             caught_list == "" ? "none" : caught_list, reply === OKAY ? "OKAY" : "SLVERR", merge_names[kind],
             expected_even, expected_odd);
    check_restart();
  endtask

  task automatic merge_reset_run();
    int missing;
    if (merge > 2 || (merge == 2 && stall == 0)) begin
      fail($sformatf("+merge=%0d: 1, or 2 with +stall", merge));
      return;
    end
    for (int step = 0; step < sweep; step++)
      merge_reset_step(step);
    missing = 0;
    for (int kind = 0; kind < MERGE_KINDS; kind++) begin
      $display("merge outcome %s: %0d resets, %0d with the write answered OKAY", merge_names[kind],
               merge_outcomes[kind], merge_okay[kind]);
      missing += int'(merge_outcomes[kind] == 0);
    end
    missing += int'(merge_okay[2] == 0);
    if (missing > 0)
      fail($sformatf("merge sweep of %0d resets: %0d outcomes not seen", sweep, missing));
    $display("SRAM64-RESET-MERGE %0d resets around a merge %s, %0d pairs lost at the reset with the window bytes kept after an OKAY reply, %0d outcomes not seen",
             sweep, merge == 1 ? "into the arriving residual" : "into resid_even", merge_okay[2], missing);
  endtask

  // RST_N AT THE SWAP EDGE
  // The sweep starts offset cycles after the cycle in which the last pair of
  // symbol 1's fill is first offered. Each reset prints the cycles of that
  // pair's handshakes and of the first even prefetch read of the next pass,
  // and the run fails unless every register that the place holds was caught
  // loaded at least once.
  localparam int SWAP_REGISTERS = 4;

  int     swap_registers [SWAP_REGISTERS] = '{EVEN_SAMPLE, RESID_EVEN, HELD_SAMPLE, HELD_PARAM};
  longint pair_edges [2];
  longint next_pass_read = -1;

  always @(negedge clk)
    if (clk_rules && eq_valid && eq_ready === 1'b1 && eq_count >= 2 * TONES - 2 && eq_count < 2 * TONES)
      pair_edges[eq_count - (2 * TONES - 2)] = cycle + 1;

  always @(negedge clk)
    if (dut.reset_n === 1'b1 && dut.u_mem.pf_read === 1'b1 && dut.u_mem.pf_tone === 10'd0)
      next_pass_read = cycle;

  task automatic swap_reset(int offset);
    longint fall_cycle;
    int pass;
    pair_edges[0] = -1;
    pair_edges[1] = -1;
    wait (in_count >= (swap == 1 ? TRANSFERS : 2 * TONES + TONES / 2));
    next_pass_read = -1;
    wait (pair_released);
    while (cycle < pair_release_cycle + offset)
      @(negedge clk);
    stop_streams();
    fall_cycle = cycle;
    pass = in_count / TONES + 1;
    repeat (RESET_CYCLES) @(negedge clk);
    $display("reset %0d: rst_n low after clk edge %0d, last cycle before reset %0d; samples 894 and 895 taken at edges %0d and %0d, first read of pass %0d tone 0 in cycle %0d; caught loaded: %s",
             resets, fall_cycle, fall_cycle + 1, pair_edges[0], pair_edges[1], swap == 1 ? 1 : 4, next_pass_read,
             caught_list == "" ? "none" : caught_list);
    if (swap == 4 && pass != 3 && pass != 4)
      fail($sformatf("reset %0d: rst_n falls in pass %0d, not at the start of pass 4", resets, pass));
    if (swap == 1 && in_count != TRANSFERS)
      fail($sformatf("reset %0d: rst_n falls after %0d decoder transfers, not between symbols", resets, in_count));
    release_and_restart(0);
    check_restart();
    $display("reset %0d: domain out of reset at edge %0d, first sample taken %0d edges later, first decoder transfer %0d edges later",
             resets, release_edge, eq_first_edge - release_edge, in_edge[0] - release_edge);
  endtask

  task automatic judge_swap();
    int missing;
    missing = 0;
    foreach (swap_registers[i]) begin
      $display("register %s: caught loaded by %0d of %0d resets at the %s", names[swap_registers[i]],
               caught[swap_registers[i]], resets, swap == 1 ? "swap" : "wrap into pass 4");
      if (caught[swap_registers[i]] == 0 && !(swap == 1 && swap_registers[i] == RESID_EVEN)) begin
        fail($sformatf("register %s never caught loaded", names[swap_registers[i]]));
        missing++;
      end
    end
    $display("SRAM64-RESET-SWAP %0d resets at the %s, %0d registers not caught", resets,
             swap == 1 ? "swap into pass 1 of symbol 1" : "wrap into pass 4 of symbol 0", missing);
  endtask

  // END CHECKS
  task automatic end_checks();
    logic [31:0] value;
    logic [1:0] response;
    int groups;
    int polls;
    int mismatches;
    longint progress;
    int seen;
    progress = cycle;
    seen = 0;
    while (out_count < SYMBOLS * TRANSFERS) begin
      @(posedge clk);
      if (out_count != seen) begin
        seen = out_count;
        progress = cycle;
      end else if (cycle - progress > 12000) begin
        fail($sformatf("stream stopped at %0d outputs, %0d inputs, %0d samples", out_count, in_count, eq_count));
        return;
      end
    end
    polls = 0;
    do begin
      read_register(STATUS, value);
      polls++;
    end while ((value[31:16] !== 16'(SYMBOLS) || value[6] !== 1'b0) && polls < 500);
    if (value[31:16] !== 16'(SYMBOLS) || value[6] !== 1'b0)
      fail($sformatf("STATUS %h: expected %0d symbols done and no update running", value, SYMBOLS));

    read_register(CONFIG, value);
    groups = int'(value[7:0]);
    for (int word = 0; word < 2 * groups; word++) begin
      read_register(GROUP_BASE + 16'(4 * word), value);
      if (value !== group_words[word])
        fail($sformatf("group register %h is %h, expected %h", GROUP_BASE + 16'(4 * word), value, group_words[word]));
    end
    mismatches = 0;
    for (int tone = 0; tone < TONES; tone++) begin
      axi_read(window_address(R0 + tone % 2, tone / 2), value, response);
      if (response !== OKAY || value !== resid_words[tone]) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("residual word of tone %0d is %h %b, expected %h", tone, value, response, resid_words[tone]));
      end
      axi_read(window_address(P0 + tone % 2, tone / 2), value, response);
      if (response !== OKAY || value !== param_words[tone]) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("parameter word of tone %0d is %h %b, expected %h", tone, value, response, param_words[tone]));
      end
    end
    if (out_errors == 0)
      $display("%0d outputs exact after the last reset, latency %0d on all %0d outputs since the first%s", out_count,
               LATENCY, latency_tones,
               stalled_tones == 0 ? "" : $sformatf(" but the %0d in the block during a stall", stalled_tones));
  endtask

  // SWEEP VERDICT
  task automatic judge_sweep();
    string ages;
    string missed;
    int registers_caught;
    registers_caught = 0;
    for (int r = 0; r < REGISTERS; r++) begin
      ages = "";
      missed = "";
      for (int a = 1; a <= MAX_AGE; a++) begin
        if (age_seen[r][a])
          ages = {ages, ages == "" ? "" : " ", $sformatf("%0d", a)};
        if (age_seen[r][a] && !age_caught[r][a])
          missed = {missed, missed == "" ? "" : " ", $sformatf("%0d", a)};
      end
      $display("register %s: caught loaded by %0d of %0d resets, ages held in traffic %s", names[r], caught[r],
               resets, ages == "" ? "none" : ages);
      if (caught[r] == 0)
        fail($sformatf("register %s never caught loaded", names[r]));
      else if (missed != "")
        fail($sformatf("register %s not caught at age %s", names[r], missed));
      else
        registers_caught++;
    end
    $display("SRAM64-RESET %0d resets of %0d cycles, %0d of %0d registers caught loaded at every age", resets,
             RESET_CYCLES, registers_caught, REGISTERS);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("sweep=%d", sweep));
    if (gap > 0) begin
      reset_after = RESET_AFTER - 8;
      dec_gap = reset_after - 2;
      idle = gap + 1;
    end
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("stall_at=%d", stall_at));
    if (stall > 0)
      reset_after = stall_at;
    void'($value$plusargs("reset_after=%d", reset_after));
    void'($value$plusargs("dec_gap=%d", dec_gap));
    void'($value$plusargs("idle=%d", idle));
    if (gap < 0 || gap > MAX_AGE - 2 || sweep < 1) begin
      fail($sformatf("+gap=%0d +sweep=%0d: gap 0 to %0d and at least one reset", gap, sweep, MAX_AGE - 2));
      finish_bench();
    end
    if (gap > 0)
      $display("streams idle %0d cycles after every word from decoder transfer %0d to the end of pass 4, decoder idle %0d cycles after transfer %0d, %0d resets from transfer %0d",
               gap, THROTTLE_FROM, idle, dec_gap, sweep, reset_after);
    void'($value$plusargs("axi_window=%d", axi_window));
    both = $test$plusargs("both");
    random_start = $test$plusargs("random_start");
    void'($value$plusargs("merge=%d", merge));
    if (merge == 2)
      merge_tone = 824;
    void'($value$plusargs("merge_tone=%d", merge_tone));
    void'($value$plusargs("swap=%d", swap));
    void'($value$plusargs("pair_at=%d", pair_at));
    if (merge == 1)
      dec_gap = -1;
    if (swap > 0)
      fill_from = 0;
    load_case("r1");
    if (random_start) begin
      random_start_run();
      end_checks();
      finish_bench();
    end
    start_case();
    if (merge > 0) begin
      merge_reset_run();
      end_checks();
      finish_bench();
    end
    if (swap > 0) begin
      for (int offset = 0; offset < sweep; offset++)
        swap_reset(offset);
      end_checks();
      judge_swap();
      finish_bench();
    end
    if (axi_window > 0) begin
      void'($value$plusargs("sweep=%d", window_steps));
      window_reset_run();
      end_checks();
      finish_bench();
    end
    for (int offset = 0; offset < sweep; offset++)
      reset_in_mid_pair(offset);
    end_checks();
    judge_sweep();
    finish_bench();
  end

endmodule
