`timescale 1ns/1ps

// A request channel of the revision's AXI port. The revision sees the
// bench's request whenever it is in step with the derivative. A request that
// the derivative took first is held for the revision until it takes it, and
// one that the revision took first is hidden until the derivative takes it.
module tb_sram64_request #(
  parameter int    WIDTH = 16,
  parameter string NAME = "AR"
) (
  input  logic             axi_clk,
  input  logic             reset_n,
  input  logic             bench_valid,
  input  logic [WIDTH-1:0] bench_payload,
  input  logic             derivative_ready,
  input  logic             revision_ready,
  output logic             revision_valid,
  output logic [WIDTH-1:0] revision_payload,
  output int               held,                     // requests held for the revision
  output int               hidden                    // requests the revision took first
);

  logic [WIDTH-1:0] queue [$];
  int               lead = 0;
  logic             from_queue = 1'b0;
  logic             masked = 1'b0;
  logic [WIDTH-1:0] head = '0;

  assign revision_valid   = from_queue | (~masked & bench_valid);
  assign revision_payload = from_queue ? head : bench_payload;

  initial begin
    held = 0;
    hidden = 0;
  end

  // Drive state changes in the region after the edge, so the revision
  // samples what it was offered over the cycle that the edge ends.
  always @(posedge axi_clk or negedge reset_n) begin
    bit derivative_take;
    bit revision_take;
    if (reset_n !== 1'b1) begin
      queue.delete();
      lead = 0;
    end else begin
      derivative_take = bench_valid === 1'b1 && derivative_ready === 1'b1;
      revision_take = revision_valid === 1'b1 && revision_ready === 1'b1;
      if (queue.size() > 0) begin
        if (revision_take)
          void'(queue.pop_front());
        if (derivative_take) begin
          queue.push_back(bench_payload);
          held++;
        end
      end else if (lead > 0) begin
        if (derivative_take)
          lead--;
      end else if (derivative_take && !revision_take) begin
        queue.push_back(bench_payload);
        held++;
        if (held + hidden <= 10)
          $display("sram64-compare: %s request %h taken by the derivative at %0.3f ns, held for the revision", NAME,
                   bench_payload, $realtime);
      end else if (revision_take && !derivative_take) begin
        lead++;
        hidden++;
        if (held + hidden <= 10)
          $display("sram64-compare: %s request %h taken by the revision at %0.3f ns, hidden until the derivative takes it",
                   NAME, bench_payload, $realtime);
      end
    end
    from_queue <= queue.size() > 0;
    masked <= lead > 0;
    head <= queue.size() > 0 ? queue[0] : '0;
  end

endmodule

module tb_sram64_shadow #(
  parameter int NUM_GROUPS = 16
) (
  input logic         clk,
  input logic         axi_clk,
  input logic         rst_n,
  input logic         axi_rst_n,
  input logic         test_mode,
  input logic         scan_en,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out,
  input logic         eq_valid,
  input logic [31:0]  eq_data,
  input logic         eq_ready,
  input logic         dec_in_valid,
  input logic [139:0] dec_in_data,
  input logic         dec_in_ready,
  input logic         dec_out_valid,
  input logic [63:0]  dec_out_data,
  input logic         dec_out_ready,
  input logic         s_axi_awvalid,
  input logic         s_axi_awready,
  input logic [15:0]  s_axi_awaddr,
  input logic         s_axi_wvalid,
  input logic         s_axi_wready,
  input logic [31:0]  s_axi_wdata,
  input logic [3:0]   s_axi_wstrb,
  input logic         s_axi_bvalid,
  input logic         s_axi_bready,
  input logic [1:0]   s_axi_bresp,
  input logic         s_axi_arvalid,
  input logic         s_axi_arready,
  input logic [15:0]  s_axi_araddr,
  input logic         s_axi_rvalid,
  input logic         s_axi_rready,
  input logic [31:0]  s_axi_rdata,
  input logic [1:0]   s_axi_rresp,
  input logic         irq,

  // derivative's own resets and memory control
  input logic         core_reset_n,
  input logic         bus_reset_n,
  input logic         mem_pf_read,
  input logic         mem_pf_bank,
  input logic [9:0]   mem_pf_tone,
  input logic         mem_pf_read_valid,
  input logic [1:0]   mem_pf_macro,
  input logic         mem_write_go,
  input logic [1:0]   mem_write_macro,
  input logic         mem_write_half,
  input logic [11:0]  mem_write_address,
  input logic [3:0]   mem_write_strobe,
  input logic         mem_resid_write,
  input logic [9:0]   mem_resid_tone,
  input logic         mem_resid_even_full,
  input logic [8:0]   mem_resid_even_address,
  input logic         mem_param_write,
  input logic [9:0]   mem_param_tone,
  input logic [1:0]   mem_sample_read,
  input logic [1:0]   mem_sample_write,
  input logic         mem_param_buffer_full,
  input logic         mem_resid_write_merge,
  input logic         mem_param_write_merge,
  input logic         mem_sample_write_merge,
  input logic         mem_resid_read_bypass,
  input logic         mem_param_read_bypass,
  input logic         mem_sample_read_bypass,

  // derivative's memory control, for the words as they stand
  input logic         mem_init_done,
  input logic [8:0]   mem_init_address,
  input logic [23:0]  mem_var_bg_init,
  input logic         mem_sample_write_in,
  input logic         mem_sample_bank,
  input logic [9:0]   mem_sample_tone,
  input logic [31:0]  mem_sample_data,
  input logic [31:0]  mem_resid_data,
  input logic [31:0]  mem_param_data,
  input logic [31:0]  mem_write_data,
  input logic         mem_read_go,
  input logic [11:0]  mem_read_address,
  input logic         mem_read_ack,
  input logic [31:0]  mem_read_data,
  input logic         mem_even_sample_full,
  input logic         mem_even_sample_bank,
  input logic [8:0]   mem_even_sample_address,
  input logic         mem_param_even_full,
  input logic [8:0]   mem_param_even_address
);

  localparam int TONES = 896;
  localparam int TRANSFERS = 4 * TONES;
  localparam int GROUP_SIZE = (TONES + NUM_GROUPS - 1) / NUM_GROUPS;
  localparam int PARAM = 3;                            // macro index in the derivative's memory control

  // REVISION
  logic [7:0]  rev_scan_out;
  logic        rev_eq_ready;
  logic        rev_dec_in_ready;
  logic        rev_dec_out_valid;
  logic [63:0] rev_dec_out_data;
  logic        rev_awvalid;
  logic        rev_awready;
  logic [15:0] rev_awaddr;
  logic        rev_wvalid;
  logic        rev_wready;
  logic [31:0] rev_wdata;
  logic [3:0]  rev_wstrb;
  logic        rev_bvalid;
  logic        rev_bready;
  logic [1:0]  rev_bresp;
  logic        rev_arvalid;
  logic        rev_arready;
  logic [15:0] rev_araddr;
  logic        rev_rvalid;
  logic        rev_rready;
  logic [31:0] rev_rdata;
  logic [1:0]  rev_rresp;
  logic        rev_irq;

  lpr_coconut_ine #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_revision (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (rev_scan_out),
    .eq_valid      (eq_valid),
    .eq_data       (eq_data),
    .eq_ready      (rev_eq_ready),
    .dec_in_valid  (dec_in_valid),
    .dec_in_data   (dec_in_data),
    .dec_in_ready  (rev_dec_in_ready),
    .dec_out_valid (rev_dec_out_valid),
    .dec_out_data  (rev_dec_out_data),
    .dec_out_ready (dec_out_ready),
    .s_axi_awvalid (rev_awvalid),
    .s_axi_awready (rev_awready),
    .s_axi_awaddr  (rev_awaddr),
    .s_axi_wvalid  (rev_wvalid),
    .s_axi_wready  (rev_wready),
    .s_axi_wdata   (rev_wdata),
    .s_axi_wstrb   (rev_wstrb),
    .s_axi_bvalid  (rev_bvalid),
    .s_axi_bready  (rev_bready),
    .s_axi_bresp   (rev_bresp),
    .s_axi_arvalid (rev_arvalid),
    .s_axi_arready (rev_arready),
    .s_axi_araddr  (rev_araddr),
    .s_axi_rvalid  (rev_rvalid),
    .s_axi_rready  (rev_rready),
    .s_axi_rdata   (rev_rdata),
    .s_axi_rresp   (rev_rresp),
    .irq           (rev_irq)
  );

  // REVISION'S AXI REQUESTS
  int aw_held;
  int aw_hidden;
  int w_held;
  int w_hidden;
  int ar_held;
  int ar_hidden;

  tb_sram64_request #(.WIDTH(16), .NAME("AW")) u_aw (
    .axi_clk (axi_clk), .reset_n (bus_reset_n),
    .bench_valid (s_axi_awvalid), .bench_payload (s_axi_awaddr),
    .derivative_ready (s_axi_awready), .revision_ready (rev_awready),
    .revision_valid (rev_awvalid), .revision_payload (rev_awaddr),
    .held (aw_held), .hidden (aw_hidden));

  tb_sram64_request #(.WIDTH(36), .NAME("W")) u_w (
    .axi_clk (axi_clk), .reset_n (bus_reset_n),
    .bench_valid (s_axi_wvalid), .bench_payload ({s_axi_wstrb, s_axi_wdata}),
    .derivative_ready (s_axi_wready), .revision_ready (rev_wready),
    .revision_valid (rev_wvalid), .revision_payload ({rev_wstrb, rev_wdata}),
    .held (w_held), .hidden (w_hidden));

  tb_sram64_request #(.WIDTH(16), .NAME("AR")) u_ar (
    .axi_clk (axi_clk), .reset_n (bus_reset_n),
    .bench_valid (s_axi_arvalid), .bench_payload (s_axi_araddr),
    .derivative_ready (s_axi_arready), .revision_ready (rev_arready),
    .revision_valid (rev_arvalid), .revision_payload (rev_araddr),
    .held (ar_held), .hidden (ar_hidden));

  // A response that the revision owes once the derivative has given its own
  // is taken at once, and otherwise when the bench takes the derivative's.
  logic b_behind = 1'b0;
  logic r_behind = 1'b0;

  assign rev_bready = b_behind | s_axi_bready;
  assign rev_rready = r_behind | s_axi_rready;

  // STATE
  bit      core_reset_seen = 1'b0;
  bit      axi_reset_seen = 1'b0;
  bit      comparing = 1'b0;
  longint  cycle = 0;                                   // clk edges so far
  longint  clk_compared = 0;
  longint  edges_differing = 0;
  longint  responses_differing = 0;
  bit      reported = 1'b0;

  function automatic void report(string message);
    if (!reported)
      $display("SRAM64-COMPARE FAIL %s", message);
    reported = 1'b1;
  endfunction

  // M-3: WINDOW WRITES THAT MEET A HELD HALF
  // A pair is open from the even tone's read of the word until the odd tone
  // takes its held half. A window write to the odd half of that word in
  // between changes the odd tone's outcome in that pass.
  typedef struct {
    logic        bank;
    logic [8:0]  word;
    longint      index;                                 // stream position of the odd tone
  } pair_t;

  pair_t   open_pairs [$];
  longint  pf_count = 0;                                // prefetch reads since the clk domain's reset
  longint  out_count = 0;                               // output transfers since the clk domain's reset
  bit      output_allowed [longint];                    // outputs that may differ, by stream position
  longint  group_from [int];                            // symbol from which a group's outputs may differ
  int      resid_writes_left [int];                     // residual words that may differ, by tone
  int      meetings = 0;
  int      allowed_outputs = 0;
  int      allowed_differing = 0;
  int      allowed_responses = 0;

  function automatic void note_meeting(pair_t pair, bit param);
    int tone;
    int pass;
    longint symbol;
    tone = int'(pair.index % TONES);
    pass = int'((pair.index % TRANSFERS) / TONES) + 1;
    symbol = pair.index / TRANSFERS;
    meetings++;
    $display("M-3 cycle %0d: window write to the %s word of tone %0d between its pair's read and its use, symbol %0d pass %0d",
             cycle, param ? "parameter" : "sample", tone, symbol, pass);
    if (!output_allowed.exists(pair.index)) begin
      output_allowed[pair.index] = 1'b1;
      allowed_outputs++;
    end
    // A final pass carries the difference into the write-back and the
    // group's update, and so into every tone of the group from then on.
    if (pass == 4) begin
      if (!group_from.exists(tone / GROUP_SIZE) || group_from[tone / GROUP_SIZE] > symbol + 1)
        group_from[tone / GROUP_SIZE] = symbol + 1;
    end else begin
      resid_writes_left[tone] = 2;
    end
  endfunction

  function automatic bit output_may_differ(longint index);
    int group;
    if (index < 0)
      return 1'b0;
    if (output_allowed.exists(index))
      return 1'b1;
    group = int'(index % TONES) / GROUP_SIZE;
    return group_from.exists(group) && index / TRANSFERS >= group_from[group];
  endfunction

  // Replies that an allowed difference can reach: residual and parameter
  // words of a tone and the registers of a group.
  function automatic bit reply_may_differ(logic [15:0] address);
    int macro;
    int tone;
    int group;
    if (address[15:14] == 2'b10) begin
      macro = int'(address[13:11]);
      tone = 2 * int'(address[10:2]) + macro % 2;
      if (macro < 4 || tone >= TONES)
        return 1'b0;
      if (macro < 6 && resid_writes_left.exists(tone))
        return 1'b1;
      return group_from.exists(tone / GROUP_SIZE);
    end
    if (address[15:8] == 8'h01) begin
      group = int'(address[7:3]);
      return group_from.exists(group);
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    pair_t pair;
    if (core_reset_n !== 1'b1) begin
      open_pairs.delete();
      pf_count = 0;
      out_count = 0;
      output_allowed.delete();
      group_from.delete();
      resid_writes_left.delete();
    end else begin
      // the odd tone takes its held half in this cycle
      if (mem_pf_read_valid === 1'b1 && mem_pf_macro[0] === 1'b1 && open_pairs.size() > 0)
        void'(open_pairs.pop_front());

      // window write granted in this cycle, landing after the pair's read
      if (mem_write_go === 1'b1 && mem_write_half === 1'b1 && mem_write_strobe !== 4'h0) begin
        foreach (open_pairs[i]) begin
          if (open_pairs[i].word == mem_write_address[8:0]
              && (mem_write_macro == 2'(PARAM) || mem_write_macro == {1'b0, open_pairs[i].bank}))
            note_meeting(open_pairs[i], mem_write_macro == 2'(PARAM));
        end
      end

      // residual words rewritten by the next pass
      if (mem_resid_write === 1'b1 && resid_writes_left.exists(int'(mem_resid_tone))) begin
        resid_writes_left[int'(mem_resid_tone)]--;
        if (resid_writes_left[int'(mem_resid_tone)] == 0)
          resid_writes_left.delete(int'(mem_resid_tone));
      end

      // the even tone's read opens a pair
      if (mem_pf_read === 1'b1) begin
        if (mem_pf_tone[0] === 1'b0) begin
          pair.bank = mem_pf_bank;
          pair.word = mem_pf_tone[9:1];
          pair.index = pf_count + 1;
          open_pairs.push_back(pair);
        end
        pf_count++;
      end
    end
  end

  // MEMORY CONTROL JUDGED
  // The memory control's own checks start once the clk domain has been in
  // reset, and skip the cycle that ends as it enters reset, because the reset
  // clears that cycle's macro requests before they reach a macro.
  logic domain_reset_seen = 1'b0;
  logic rst_n_last = 1'b1;
  logic memory_judged;

  always @(posedge clk) begin
    if (core_reset_n === 1'b0)
      domain_reset_seen <= 1'b1;
    rst_n_last <= rst_n;
  end

  assign memory_judged = domain_reset_seen && rst_n_last !== 1'b0 && core_reset_n === 1'b1;

  // The derivative has no sample write buffer: a prefetch read and a sample
  // write on one macro in one cycle would lose the write.
  int sample_meetings = 0;
  int param_buffer_uses = 0;

  always @(posedge clk)
    if (memory_judged) begin
      if ((mem_sample_read & mem_sample_write) !== 2'b00) begin
        // reported on its own, whatever difference at the ports came first
        if (sample_meetings == 0)
          $display("SRAM64-COMPARE FAIL cycle %0d (%0.3f ns): sample_meeting derivative %b revision 00, a prefetch read and a sample write on one macro",
                   cycle, $realtime, mem_sample_read & mem_sample_write);
        sample_meetings++;
        reported = 1'b1;
        edges_differing++;
      end
      if (mem_param_buffer_full === 1'b1)
        param_buffer_uses++;
    end

  // WRITE-BACK ORDER
  // An odd tone's write-back must be the first after its even partner's,
  // with param_tone held on the even tone in between. The memory control's
  // parameter buffer takes its address only from the odd tone's write, and
  // its proof of equivalence for a load on other cycles assumes this order.
  bit         pair_open = 1'b0;
  logic [8:0] pair_word = '0;
  longint     pair_start = 0;
  int         pairs = 0;
  int         pairs_apart = 0;                          // odd write later than the next cycle
  int         order_faults = 0;

  always @(posedge clk) begin
    bit fault;
    if (core_reset_n !== 1'b1) begin
      pair_open = 1'b0;
    end else begin
      fault = (mem_param_write === 1'b1 && mem_param_tone[0] === 1'b1 && !(pair_open && mem_param_tone[9:1] === pair_word))
           || (pair_open && !(mem_param_tone[9:1] === pair_word && mem_param_tone[0] === mem_param_write));
      if (fault && memory_judged) begin
        if (order_faults == 0)
          $display("SRAM64-COMPARE FAIL cycle %0d (%0.3f ns): write_back_order derivative %b %0d revision -, tone %0d waits for its odd partner",
                   cycle, $realtime, mem_param_write, mem_param_tone, {pair_word, 1'b0});
        order_faults++;
        reported = 1'b1;
        edges_differing++;
      end
      if (mem_param_write === 1'b1) begin
        if (mem_param_tone[0] === 1'b1 && pair_open) begin
          pairs++;
          pairs_apart += int'(cycle > pair_start + 1);
        end
        pair_open = ~mem_param_tone[0];
        pair_word = mem_param_tone[9:1];
        pair_start = cycle;
      end
    end
  end

  // Window accesses that met an even tone's waiting half, so that a bench
  // run can show that the cases it aimed at happened.
  int resid_merges = 0;
  int param_merges = 0;
  int sample_merges = 0;
  int resid_bypasses = 0;
  int param_bypasses = 0;
  int sample_bypasses = 0;

  always @(posedge clk)
    if (core_reset_n === 1'b1) begin
      resid_merges += int'(mem_resid_write_merge === 1'b1);
      param_merges += int'(mem_param_write_merge === 1'b1);
      sample_merges += int'(mem_sample_write_merge === 1'b1);
      resid_bypasses += int'(mem_resid_read_bypass === 1'b1);
      param_bypasses += int'(mem_param_read_bypass === 1'b1);
      sample_bypasses += int'(mem_sample_read_bypass === 1'b1);
    end

  // RST_N IN MID-PAIR
  // A reset that finds an even tone's residual in resid_even drops it with
  // the pair's write, so the word keeps its earlier value for both tones. The
  // revision wrote that even tone a cycle earlier and lost only the odd one,
  // so a window read of the even half may differ until the pair's next write.
  bit          kept_words [int];                        // residual words, by word address
  int          kept_count = 0;
  int          kept_responses = 0;
  logic        last_core_reset_n = 1'b0;
  logic        last_resid_even_full = 1'b0;
  logic [8:0]  last_resid_even_address = '0;

  always @(posedge clk) begin
    if (core_reset_n === 1'b1) begin
      if (mem_resid_write === 1'b1 && mem_resid_tone[0] === 1'b1)
        kept_words.delete(int'(mem_resid_tone[9:1]));
      last_resid_even_full = mem_resid_even_full;
      last_resid_even_address = mem_resid_even_address;
    end else if (last_core_reset_n === 1'b1 && last_resid_even_full === 1'b1) begin
      kept_words[int'(last_resid_even_address)] = 1'b1;
      kept_count++;
      $display("sram64-compare: rst_n at cycle %0d found tone %0d's residual waiting, word %0d keeps its earlier value",
               cycle, 2 * int'(last_resid_even_address), last_resid_even_address);
    end
    last_core_reset_n = core_reset_n;
  end

  function automatic bit reply_kept_by_reset(logic [15:0] address);
    return address[15:11] == 5'b10100 && kept_words.exists(int'(address[10:2]));
  endfunction

  // WINDOW READS AND THE WORD AS IT STOOD
  // A window read returns its word as it stands at the end of the clk cycle
  // in which the memory control serves it. Each design has an image of the
  // window's eight slots, made from the writes that reach its memory
  // control: initialisation, the datapath's writes in the cycle they arrive,
  // and the window writes in the cycle they are granted. Every reply must
  // match its word in the cycle of its grant, wherever the word is known. A
  // word written in the last cycles before rst_n, or waiting as an even half
  // when it came, is unknown until written again, because the reset may
  // have stopped that write.
  localparam int DERIVATIVE = 0;
  localparam int REVISION = 1;

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;                              // the word in the serving cycle
    logic [31:0] other;                                 // the other design's word in that cycle
    longint      served;
  } served_t;

  typedef struct {
    int          slot;
    int          word;
    logic [31:0] mask;
    longint      written;
  } write_t;

  typedef struct {
    logic        reset_n;
    logic        init_done;
    logic [8:0]  init_address;
    logic [23:0] var_bg_init;
    logic        sample_write;
    logic        sample_bank;
    logic [9:0]  sample_tone;
    logic [31:0] sample_data;
    logic        resid_write;
    logic [9:0]  resid_tone;
    logic [31:0] resid_data;
    logic        param_write;
    logic [9:0]  param_tone;
    logic [31:0] param_data;
    logic        write_go;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        read_go;
    logic [11:0] read_address;
    logic        read_ack;
    logic [31:0] read_data;
  } memory_t;

  logic [31:0] words [2][8][512];
  write_t      recent_writes [2][$];
  served_t     derivative_served [$];
  served_t     revision_served [$];
  served_t     pending [2];
  memory_t     memory [2];
  logic        last_read_ack [2] = '{1'b0, 1'b0};
  logic        last_reset_n [2] = '{1'b0, 1'b0};
  logic        last_even_sample_full = 1'b0;
  logic        last_even_sample_bank = 1'b0;
  logic [8:0]  last_even_sample_address = '0;
  logic        last_param_even_full = 1'b0;
  logic [8:0]  last_param_even_address = '0;
  int          reads_checked [2] = '{0, 0};
  int          reads_known [2] = '{0, 0};               // with the whole word known
  int          read_faults [2] = '{0, 0};
  int          late_reads = 0;
  int          orphan_entries = 0;
  string       design_name [2] = '{"derivative", "revision"};

  // WINDOW WRITES GRANTED ON OTHER CYCLES
  // Each window write is paired with the same write in the other design. If
  // the two grants fall on different cycles with a datapath write or a
  // prefetch read of the word between them, the later of the two writes can
  // differ, and so can what the datapath read. Such a word may then differ
  // in replies until the designs hold it alike again. A prefetch read of it
  // while the write has reached one design only, or while the designs hold
  // it differently, allows its tone's output as for M-3.
  typedef struct {
    int          slot;
    int          word;
    logic [31:0] mask;
    logic [31:0] data;
    longint      granted;
  } grant_t;

  grant_t      unpaired_grants [2][$];
  grant_t      new_grants [2][$];
  longint      datapath_written [2][8][512];           // last datapath write, by clk cycle
  longint      datapath_read [8][512];                  // last prefetch read of the derivative
  int          sample_symbol [2][512];                  // fill that wrote each sample word, by bank
  longint      samples_written = 0;
  bit          order_words [int];                       // slot * 512 + word
  grant_t      recent_grants [2][$];                    // window writes of the last cycles
  int          reset_split [logic [15:0]];              // write done by one design only at rst_n, by offset
  int          split_writes = 0;
  int          split_replies = 0;
  longint      last_judged_cycle = 0;
  bit          image_entry = 1'b0;                       // clk domain out of reset at the last edge
  int          new_datapath_writes [2][$];
  longint      reads_position = 0;                      // prefetch reads since the clk domain's reset
  int          order_writes = 0;
  int          order_replies = 0;
  int          order_outputs = 0;

  initial begin
    foreach (words[d, i, j]) begin
      words[d][i][j] = 'x;
      datapath_written[d][i][j] = -1;
      datapath_read[i][j] = -1;
    end
    pending[DERIVATIVE].served = -1;
    pending[REVISION].served = -1;
  end

  function automatic logic [15:0] window_offset(logic [11:0] address);
    return 16'h8000 | {2'b00, address, 2'b00};
  endfunction

  function automatic bit matches_known(logic [31:0] value, logic [31:0] expected);
    for (int k = 0; k < 32; k++)
      if (expected[k] !== 1'bx && value[k] !== expected[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void write_word(int d, int slot, int word, logic [31:0] data, logic [31:0] mask);
    write_t entry;
    words[d][slot][word] = (words[d][slot][word] & ~mask) | (data & mask);
    entry.slot = slot;
    entry.word = word;
    entry.mask = mask;
    entry.written = cycle;
    recent_writes[d].push_back(entry);
  endfunction

  function automatic void forget_word(int d, int slot, int word, logic [31:0] mask);
    for (int k = 0; k < 32; k++)
      if (mask[k])
        words[d][slot][word][k] = 1'bx;
  endfunction

  function automatic void allow_group_from(int tone, longint symbol);
    int group;
    group = tone / GROUP_SIZE;
    if (!group_from.exists(group) || group_from[group] > symbol)
      group_from[group] = symbol;
  endfunction

  // The tone's output at its next read from position from. A final pass
  // carries it into the group's update, an earlier pass into the residual.
  function automatic void allow_output(int tone, longint from);
    longint position;
    position = from + longint'((tone - int'(from % TONES) + TONES) % TONES);
    if (!output_allowed.exists(position)) begin
      output_allowed[position] = 1'b1;
      order_outputs++;
    end
    if ((position % TRANSFERS) / TONES == 3)
      allow_group_from(tone, position / TRANSFERS + 1);
    else
      resid_writes_left[tone] = 2;
  endfunction

  function automatic void judge_order(grant_t derivative, grant_t revision);
    longint first;
    longint last;
    bit touched;
    int slot;
    int word;
    int key;
    int tone;
    if (derivative.granted == revision.granted)
      return;
    slot = derivative.slot;
    word = derivative.word;
    first = derivative.granted < revision.granted ? derivative.granted : revision.granted;
    last = derivative.granted < revision.granted ? revision.granted : derivative.granted;
    touched = datapath_read[slot][word] >= first - 1 && datapath_read[slot][word] <= last + 1;
    for (int d = 0; d < 2; d++)
      touched |= datapath_written[d][slot][word] >= first && datapath_written[d][slot][word] <= last;
    if (!touched)
      return;
    key = slot * 512 + word;
    order_words[key] = 1'b1;
    order_writes++;
    tone = 2 * word + slot % 2;
    $display("sram64-compare: window write to %h granted at cycle %0d by the derivative and %0d by the revision, across the datapath's access to tone %0d: the word is %h and %h",
             window_offset(12'(key)), derivative.granted, revision.granted, tone, words[DERIVATIVE][slot][word],
             words[REVISION][slot][word]);
  endfunction

  function automatic bit in_flight(int slot, int word);
    for (int d = 0; d < 2; d++)
      foreach (unpaired_grants[d][i])
        if (unpaired_grants[d][i].slot == slot && unpaired_grants[d][i].word == word)
          return 1'b1;
    return 1'b0;
  endfunction

  // A prefetch read of a word that a window write has reached in one design
  // only, or that the designs hold differently after such a write.
  function automatic void judge_read(int slot, int word);
    if (in_flight(slot, word) || (order_words.exists(slot * 512 + word)
                                  && words[DERIVATIVE][slot][word] !== words[REVISION][slot][word])) begin
      order_words[slot * 512 + word] = 1'b1;
      allow_output(2 * word + slot % 2, reads_position);
    end
  endfunction

  // RST_N BETWEEN THE GRANTS OF A WINDOW WRITE
  // The AXI side answers OKAY once it sees the memory control's
  // acknowledgement on an axi_clk edge, and SLVERR if the clk domain enters
  // reset first. The acknowledgement follows the grant by a cycle, so a
  // write granted in the last two cycles before the reset can get either
  // answer. Where the designs grant one write on different cycles and the
  // later grant falls there, or never comes, the B responses may differ,
  // with OKAY from the design that granted first.
  function automatic void judge_split(longint last);
    longint granted [2];
    int early;
    grant_t grant;
    logic [15:0] offset;
    for (int d = 0; d < 2; d++)
      foreach (recent_grants[d][i]) begin
        grant = recent_grants[d][i];
        granted[d] = grant.granted;
        granted[1 - d] = -1;
        foreach (recent_grants[1 - d][j])
          if (granted[1 - d] < 0 && recent_grants[1 - d][j].slot == grant.slot
              && recent_grants[1 - d][j].word == grant.word && recent_grants[1 - d][j].data === grant.data
              && recent_grants[1 - d][j].mask === grant.mask)
            granted[1 - d] = recent_grants[1 - d][j].granted;
        if (granted[1 - d] >= 0 && granted[1 - d] <= granted[d])
          continue;
        if (granted[1 - d] >= 0 && granted[1 - d] < last - 1)
          continue;
        early = d;
        offset = window_offset(12'(grant.slot * 512 + grant.word));
        if (!reset_split.exists(offset)) begin
          reset_split[offset] = early;
          split_writes++;
          if (granted[1 - d] < 0)
            $display("sram64-compare: rst_n after cycle %0d met the window write to %h granted at cycle %0d by the %s and not by the %s",
                     last, offset, granted[d], design_name[d], design_name[1 - d]);
          else
            $display("sram64-compare: rst_n after cycle %0d met the window write to %h granted at cycle %0d by the %s and %0d by the %s",
                     last, offset, granted[d], design_name[d], granted[1 - d], design_name[1 - d]);
        end
      end
  endfunction

  function automatic void pair_grants();
    int found;
    for (int d = 0; d < 2; d++) begin
      foreach (new_grants[d][i]) begin
        found = -1;
        foreach (unpaired_grants[1 - d][j])
          if (found < 0 && unpaired_grants[1 - d][j].slot == new_grants[d][i].slot
              && unpaired_grants[1 - d][j].word == new_grants[d][i].word
              && unpaired_grants[1 - d][j].mask === new_grants[d][i].mask
              && unpaired_grants[1 - d][j].data === new_grants[d][i].data)
            found = j;
        if (found < 0) begin
          unpaired_grants[d].push_back(new_grants[d][i]);
        end else begin
          if (d == DERIVATIVE)
            judge_order(new_grants[d][i], unpaired_grants[1 - d][found]);
          else
            judge_order(unpaired_grants[1 - d][found], new_grants[d][i]);
          unpaired_grants[1 - d].delete(found);
        end
      end
      new_grants[d].delete();
    end
  endfunction

  function automatic void datapath_write(int d, int slot, int word, logic [31:0] data);
    int key;
    write_word(d, slot, word, data, '1);
    datapath_written[d][slot][word] = cycle;
    key = slot * 512 + word;
    new_datapath_writes[d].push_back(key);
    if (order_words.exists(key) && words[DERIVATIVE][slot][word] === words[REVISION][slot][word])
      order_words.delete(key);
  endfunction

  always_comb begin
    memory[DERIVATIVE] = '{core_reset_n, mem_init_done, mem_init_address, mem_var_bg_init,
                           mem_sample_write_in, mem_sample_bank, mem_sample_tone, mem_sample_data,
                           mem_resid_write, mem_resid_tone, mem_resid_data,
                           mem_param_write, mem_param_tone, mem_param_data,
                           mem_write_go, mem_write_address, mem_write_data, mem_write_strobe,
                           mem_read_go, mem_read_address, mem_read_ack, mem_read_data};
    memory[REVISION] = '{u_revision.u_mem.reset_n, u_revision.u_mem.init_done, u_revision.u_mem.init_address,
                         u_revision.u_mem.var_bg_init, u_revision.u_mem.sample_write, u_revision.u_mem.sample_bank,
                         u_revision.u_mem.sample_tone, u_revision.u_mem.sample_data, u_revision.u_mem.resid_write,
                         u_revision.u_mem.resid_tone, u_revision.u_mem.resid_data, u_revision.u_mem.param_write,
                         u_revision.u_mem.param_tone, u_revision.u_mem.param_data, u_revision.u_mem.write_go,
                         u_revision.u_mem.win_write_address, u_revision.u_mem.win_write_data,
                         u_revision.u_mem.win_write_strobe, u_revision.u_mem.read_go,
                         u_revision.u_mem.win_read_address, u_revision.u_mem.win_read_ack,
                         u_revision.u_mem.win_read_data};
  end

  always @(posedge clk) begin
    logic [31:0] mask;
    memory_t m;
    for (int d = 0; d < 2; d++) begin
      m = memory[d];
      if (m.reset_n !== 1'b1) begin
        if (last_reset_n[d] === 1'b1) begin
          foreach (recent_writes[d][i])
            if (recent_writes[d][i].written + 3 >= cycle)
              forget_word(d, recent_writes[d][i].slot, recent_writes[d][i].word, recent_writes[d][i].mask);
          if (d == DERIVATIVE && last_resid_even_full === 1'b1)
            forget_word(d, 4, int'(last_resid_even_address), '1);
          if (d == DERIVATIVE && last_param_even_full === 1'b1)
            forget_word(d, 6, int'(last_param_even_address), '1);
          if (d == DERIVATIVE && last_even_sample_full === 1'b1)
            forget_word(d, 2 * int'(last_even_sample_bank), int'(last_even_sample_address), '1);
        end
        recent_writes[d].delete();
        pending[d].served = -1;
      end else begin
        if (m.init_done !== 1'b1) begin
          write_word(d, 6, int'(m.init_address), {8'd0, m.var_bg_init}, '1);
          write_word(d, 7, int'(m.init_address), {8'd0, m.var_bg_init}, '1);
        end
        if (m.sample_write === 1'b1) begin
          datapath_write(d, 2 * int'(m.sample_bank) + int'(m.sample_tone[0]), int'(m.sample_tone[9:1]), m.sample_data);
          if (d == DERIVATIVE) begin
            sample_symbol[m.sample_bank][m.sample_tone] = int'(samples_written / TONES);
            samples_written++;
          end
        end
        if (m.resid_write === 1'b1)
          datapath_write(d, 4 + int'(m.resid_tone[0]), int'(m.resid_tone[9:1]), m.resid_data);
        if (m.param_write === 1'b1)
          datapath_write(d, 6 + int'(m.param_tone[0]), int'(m.param_tone[9:1]), m.param_data);

        if (m.read_go === 1'b1) begin
          pending[d].address = window_offset(m.read_address);
          pending[d].expected = words[d][m.read_address[11:9]][m.read_address[8:0]];
          pending[d].other = words[1 - d][m.read_address[11:9]][m.read_address[8:0]];
          pending[d].served = cycle;
        end

        if (m.write_go === 1'b1) begin
          for (int k = 0; k < 4; k++)
            mask[8 * k +: 8] = {8{m.write_strobe[k]}};
          write_word(d, int'(m.write_address[11:9]), int'(m.write_address[8:0]), m.write_data, mask);
          new_grants[d].push_back('{int'(m.write_address[11:9]), int'(m.write_address[8:0]), mask, m.write_data, cycle});
          recent_grants[d].push_back('{int'(m.write_address[11:9]), int'(m.write_address[8:0]), mask, m.write_data, cycle});
        end

        if (m.read_ack === 1'b1 && last_read_ack[d] !== 1'b1) begin
          pending[d].data = m.read_data;
          reads_checked[d]++;
          reads_known[d] += int'(!$isunknown(pending[d].expected));
          if (memory_judged && (pending[d].served < 0 || !matches_known(m.read_data, pending[d].expected))) begin
            if (read_faults[d] == 0)
              $display("SRAM64-COMPARE FAIL cycle %0d (%0.3f ns): window_read %s %h, word %h as it stood when served at cycle %0d: %h",
                       cycle, $realtime, design_name[d], m.read_data, pending[d].address, pending[d].served,
                       pending[d].expected);
            read_faults[d]++;
            reported = 1'b1;
            edges_differing++;
          end
          if (d == DERIVATIVE)
            derivative_served.push_back(pending[d]);
          else
            revision_served.push_back(pending[d]);
          pending[d].served = -1;
        end
        while (recent_writes[d].size() > 0 && recent_writes[d][0].written + 3 < cycle)
          void'(recent_writes[d].pop_front());
      end
      last_read_ack[d] = m.reset_n === 1'b1 ? m.read_ack : 1'b0;
      last_reset_n[d] = m.reset_n;
    end
    if (core_reset_n === 1'b1 && mem_pf_read === 1'b1 && mem_pf_tone[0] === 1'b0) begin
      datapath_read[2 * int'(mem_pf_bank)][int'(mem_pf_tone[9:1])] = cycle;
      datapath_read[2 * int'(mem_pf_bank) + 1][int'(mem_pf_tone[9:1])] = cycle;
      datapath_read[6][int'(mem_pf_tone[9:1])] = cycle;
      datapath_read[7][int'(mem_pf_tone[9:1])] = cycle;
    end
    if (core_reset_n !== 1'b1 && image_entry) begin
      judge_split(last_judged_cycle);
      for (int d = 0; d < 2; d++) begin
        recent_grants[d].delete();
        unpaired_grants[d].delete();
        new_grants[d].delete();
      end
    end
    image_entry = core_reset_n === 1'b1;
    if (core_reset_n === 1'b1)
      last_judged_cycle = cycle;
    for (int d = 0; d < 2; d++)
      while (recent_grants[d].size() > 0 && recent_grants[d][0].granted + 16 < cycle)
        void'(recent_grants[d].pop_front());
    pair_grants();
    if (core_reset_n === 1'b1) begin
      for (int d = 0; d < 2; d++)
        foreach (new_datapath_writes[d][i])
          if (in_flight(new_datapath_writes[d][i] / 512, new_datapath_writes[d][i] % 512))
            order_words[new_datapath_writes[d][i]] = 1'b1;
      if (mem_pf_read === 1'b1 && mem_pf_tone[0] === 1'b0) begin
        judge_read(2 * int'(mem_pf_bank), int'(mem_pf_tone[9:1]));
        judge_read(2 * int'(mem_pf_bank) + 1, int'(mem_pf_tone[9:1]));
        judge_read(6, int'(mem_pf_tone[9:1]));
        judge_read(7, int'(mem_pf_tone[9:1]));
      end
      reads_position += longint'(mem_pf_read === 1'b1);
    end else begin
      reads_position = 0;
    end
    new_datapath_writes[0].delete();
    new_datapath_writes[1].delete();
    if (core_reset_n !== 1'b1)
      samples_written = 0;
    last_even_sample_full = mem_even_sample_full;
    last_even_sample_bank = mem_even_sample_bank;
    last_even_sample_address = mem_even_sample_address;
    last_param_even_full = mem_param_even_full;
    last_param_even_address = mem_param_even_address;
  end

  // The served read that gave a reply: the first with its address and data.
  // Reads served ahead of it lost their reply to an AXI reset.
  function automatic bit take_served(ref served_t served [$], input logic [15:0] address, input logic [31:0] data,
                                     output served_t entry);
    foreach (served[i])
      if (served[i].address === address && served[i].data === data) begin
        entry = served[i];
        orphan_entries += i;
        for (int k = 0; k <= i; k++)
          void'(served.pop_front());
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // PORTS ON EVERY CLK EDGE
  // Both designs update their outputs in the region after this one, so
  // each edge compares the values held over the cycle that it ends.
  function automatic void compare_bit(string port, logic derivative, logic revision);
    if (derivative !== revision) begin
      report($sformatf("cycle %0d (%0.3f ns): %s derivative %b revision %b", cycle, $realtime, port, derivative,
                       revision));
      edges_differing++;
    end
  endfunction

  always @(posedge clk) begin
    longint index;
    cycle++;
    if (rst_n === 1'b0)
      core_reset_seen = 1'b1;
    if (axi_rst_n === 1'b0)
      axi_reset_seen = 1'b1;
    if (core_reset_seen && axi_reset_seen && rst_n === 1'b1 && axi_rst_n === 1'b1)
      comparing = 1'b1;
    if (comparing) begin
      clk_compared++;
      compare_bit("eq_ready", eq_ready, rev_eq_ready);
      compare_bit("dec_in_ready", dec_in_ready, rev_dec_in_ready);
      compare_bit("dec_out_valid", dec_out_valid, rev_dec_out_valid);
      compare_bit("irq", irq, rev_irq);
      index = dec_out_valid === 1'b1 ? out_count : out_count - 1;
      if (dec_out_data !== rev_dec_out_data) begin
        if (core_reset_n === 1'b1 && output_may_differ(index)) begin
          if (dec_out_valid === 1'b1 && dec_out_ready === 1'b1)
            allowed_differing++;
        end else begin
          report($sformatf("cycle %0d (%0.3f ns): dec_out_data derivative %h revision %h (symbol %0d pass %0d tone %0d)",
                           cycle, $realtime, dec_out_data, rev_dec_out_data, index / TRANSFERS,
                           (index % TRANSFERS) / TONES + 1, index % TONES));
          edges_differing++;
        end
      end
    end
    if (core_reset_n !== 1'b1)
      out_count = 0;
    else if (dec_out_valid === 1'b1 && dec_out_ready === 1'b1)
      out_count++;
  end

  // AXI RESPONSES IN ORDER
  // Each channel's responses are paired in order, with the clk edge of each,
  // so a reply may come on another cycle than the revision's.
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    longint      edge_cycle;
  } reply_t;

  reply_t     b_derivative [$];
  reply_t     b_revision [$];
  reply_t     r_derivative [$];
  reply_t     r_revision [$];
  logic [15:0] write_addresses [$];
  logic [15:0] read_addresses [$];
  int         b_matched = 0;
  int         r_matched = 0;
  int         replies_dropped = 0;
  int         replies_early = 0;                        // the revision's came first
  int         replies_late = 0;
  longint     most_early = 0;
  longint     most_late = 0;

  function automatic void match(ref reply_t derivative [$], ref reply_t revision [$], input string channel,
                                ref int matched, input bit judge);
    reply_t first;
    reply_t second;
    longint shift;
    served_t derivative_read;
    served_t revision_read;
    bit derivative_found;
    bit revision_found;
    int split;
    while (derivative.size() > 0 && revision.size() > 0) begin
      first = derivative.pop_front();
      second = revision.pop_front();
      derivative_found = 1'b0;
      revision_found = 1'b0;
      if (channel == "R" && first.address[15:14] === 2'b10) begin
        if (first.response === 2'b00)
          derivative_found = take_served(derivative_served, first.address, first.data, derivative_read);
        if (second.response === 2'b00)
          revision_found = take_served(revision_served, first.address, second.data, revision_read);
      end
      if (!judge)
        continue;
      matched++;
      shift = second.edge_cycle - first.edge_cycle;
      if (shift != 0 && replies_early + replies_late < 10)
        $display("sram64-compare: %s response %0d to %h taken at cycle %0d from the derivative, %0d from the revision",
                 channel, matched, first.address, first.edge_cycle, second.edge_cycle);
      if (shift < 0) begin
        replies_early++;
        if (-shift > most_early)
          most_early = -shift;
      end else if (shift > 0) begin
        replies_late++;
        if (shift > most_late)
          most_late = shift;
      end
      split = -1;
      if (channel == "B" && reset_split.exists(first.address)) begin
        split = reset_split[first.address];
        reset_split.delete(first.address);
      end
      if (split >= 0 && first.response !== second.response
          && (split == DERIVATIVE ? first.response === 2'b00 && second.response === 2'b10
                                  : first.response === 2'b10 && second.response === 2'b00)) begin
        split_replies++;
        $display("sram64-compare: %s response %0d to %h across rst_n: derivative %b, revision %b", channel, matched,
                 first.address, first.response, second.response);
      end else if (first.data !== second.data || first.response !== second.response) begin
        if (first.response === second.response && reply_kept_by_reset(first.address)) begin
          kept_responses++;
          $display("sram64-compare: %s response %0d to %h kept through rst_n: derivative %h, revision %h", channel,
                   matched, first.address, first.data, second.data);
        end else if (first.response === second.response && reply_may_differ(first.address)) begin
          allowed_responses++;
          if (allowed_responses <= 10)
            $display("sram64-compare: %s response %0d to %h within the allowance: derivative %h, revision %h", channel,
                     matched, first.address, first.data, second.data);
        end else if (first.response === second.response && derivative_found && revision_found
                     && !$isunknown(derivative_read.expected) && !$isunknown(revision_read.expected)
                     && first.data === derivative_read.expected && second.data === revision_read.expected
                     && derivative_read.other === derivative_read.expected
                     && revision_read.other === revision_read.expected
                     && derivative_read.served != revision_read.served) begin
          // Served on other cycles, between which the word changed alike in
          // both designs.
          late_reads++;
          $display("sram64-compare: %s response %0d to %h served at cycle %0d by the derivative and %0d by the revision, each with the word as it stood then: derivative %h, revision %h",
                   channel, matched, first.address, derivative_read.served, revision_read.served, first.data,
                   second.data);
        end else if (first.response === second.response && derivative_found && revision_found
                     && order_words.exists(int'(first.address[13:2]))
                     && first.data === derivative_read.expected && second.data === revision_read.expected) begin
          order_replies++;
          $display("sram64-compare: %s response %0d to %h after window writes granted on other cycles: derivative %h, revision %h",
                   channel, matched, first.address, first.data, second.data);
        end else begin
          report($sformatf("%s response %0d to %h: derivative %h %b at cycle %0d, revision %h %b at cycle %0d",
                           channel, matched, first.address, first.data, first.response, first.edge_cycle,
                           second.data, second.response, second.edge_cycle));
          responses_differing++;
        end
      end
    end
  endfunction

  always @(posedge axi_clk or negedge bus_reset_n) begin
    reply_t reply;
    if (bus_reset_n !== 1'b1) begin
      // both designs drop a reply whose request the reset cleared
      replies_dropped += b_derivative.size() + b_revision.size() + r_derivative.size() + r_revision.size();
      b_derivative.delete();
      b_revision.delete();
      r_derivative.delete();
      r_revision.delete();
      write_addresses.delete();
      read_addresses.delete();
    end else begin
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
        write_addresses.push_back(s_axi_awaddr);
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
        read_addresses.push_back(s_axi_araddr);
      reply.edge_cycle = cycle;
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        reply.address = write_addresses.size() > 0 ? write_addresses.pop_front() : 'x;
        reply.data = '0;
        reply.response = s_axi_bresp;
        b_derivative.push_back(reply);
      end
      if (rev_bvalid === 1'b1 && rev_bready === 1'b1) begin
        reply.address = 'x;
        reply.data = '0;
        reply.response = rev_bresp;
        b_revision.push_back(reply);
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        reply.address = read_addresses.size() > 0 ? read_addresses.pop_front() : 'x;
        reply.data = s_axi_rdata;
        reply.response = s_axi_rresp;
        r_derivative.push_back(reply);
      end
      if (rev_rvalid === 1'b1 && rev_rready === 1'b1) begin
        reply.address = 'x;
        reply.data = rev_rdata;
        reply.response = rev_rresp;
        r_revision.push_back(reply);
      end
      match(b_derivative, b_revision, "B", b_matched, comparing);
      match(r_derivative, r_revision, "R", r_matched, comparing);
    end
    b_behind <= b_derivative.size() > 0;
    r_behind <= r_derivative.size() > 0;
  end

  // VERDICT
  final begin
    int owed;
    owed = b_derivative.size() + r_derivative.size();
    if (b_revision.size() + r_revision.size() != 0) begin
      report($sformatf("the revision gave %0d B and %0d R responses that the derivative did not", b_revision.size(),
                       r_revision.size()));
      responses_differing++;
    end
    if (owed != 0) begin
      report($sformatf("the revision still owes %0d B and %0d R responses at the end", b_derivative.size(),
                       r_derivative.size()));
      responses_differing++;
    end
    $display("sram64-compare: %0d B and %0d R responses paired, %0d replies of the revision earlier (up to %0d cycles), %0d later (up to %0d), %0d dropped by an AXI reset, %0d still owed at the end",
             b_matched, r_matched, replies_early, most_early, replies_late, most_late, replies_dropped, owed);
    $display("sram64-compare: requests held for the revision AW %0d W %0d AR %0d, taken by it first AW %0d W %0d AR %0d",
             aw_held, w_held, ar_held, aw_hidden, w_hidden, ar_hidden);
    $display("sram64-compare: %0d cycles with a prefetch read and a sample write on one macro, %0d with the parameter buffer full",
             sample_meetings, param_buffer_uses);
    $display("sram64-compare: %0d parameter write-back pairs, %0d with the odd tone later than the next cycle, %0d cycles out of order",
             pairs, pairs_apart, order_faults);
    $display("sram64-compare: %0d M-3 meetings, %0d outputs allowed to differ, %0d output transfers and %0d replies differed within the allowance",
             meetings, allowed_outputs, allowed_differing, allowed_responses);
    $display("sram64-compare: rst_n in mid-pair: %0d residual words kept, %0d replies differed within the allowance",
             kept_count, kept_responses);
    for (int d = 0; d < 2; d++)
      $display("sram64-compare: %0d window reads of the %s returned the word as it stood when served, %0d of them with the word known in full, %0d did not",
               reads_checked[d] - read_faults[d], design_name[d], reads_known[d], read_faults[d]);
    $display("sram64-compare: %0d window reads served on another cycle than the revision's, with the word written in between",
             late_reads);
    $display("sram64-compare: %0d window writes granted on other cycles across a datapath access to their word, %0d replies and %0d outputs allowed to differ after them",
             order_writes, order_replies, order_outputs);
    $display("sram64-compare: %0d window writes granted on different cycles just before rst_n, %0d B responses differed so",
             split_writes, split_replies);
    $display("sram64-compare: waiting even halves: write merges residual %0d parameter %0d sample %0d, read bypasses residual %0d parameter %0d sample %0d",
             resid_merges, param_merges, sample_merges, resid_bypasses, param_bypasses, sample_bypasses);
    if (edges_differing != 0 || responses_differing != 0) begin
      $display("sram64-compare: %0d differences on %0d clk edges and %0d in the responses", edges_differing,
               clk_compared, responses_differing);
      $error("the derivative differs from the low-power revision");
    end else if (clk_compared == 0) begin
      $display("SRAM64-COMPARE FAIL no edge compared, the resets were never applied");
      $error("no edge compared");
    end else
      $display("SRAM64-COMPARE PASS %0d clk edges, %0d B and %0d R responses compared", clk_compared, b_matched,
               r_matched);
  end

endmodule

bind coconut_ine tb_sram64_shadow #(.NUM_GROUPS(NUM_GROUPS)) u_sram64_shadow (
  .*,
  .core_reset_n      (reset_n),
  .bus_reset_n       (axi_reset_n),
  .mem_pf_read       (u_mem.pf_read),
  .mem_pf_bank       (u_mem.pf_bank),
  .mem_pf_tone       (u_mem.pf_tone),
  .mem_pf_read_valid (u_mem.pf_read_valid),
  .mem_pf_macro      (u_mem.pf_macro),
  .mem_write_go      (u_mem.write_go),
  .mem_write_macro   (u_mem.write_macro),
  .mem_write_half    (u_mem.write_half),
  .mem_write_address (u_mem.win_write_address),
  .mem_write_strobe  (u_mem.win_write_strobe),
  .mem_resid_write   (u_mem.resid_write),
  .mem_resid_tone    (u_mem.resid_tone),
  .mem_resid_even_full    (u_mem.resid_even_full),
  .mem_resid_even_address (u_mem.resid_even_address),
  .mem_param_write   (u_mem.param_write),
  .mem_param_tone    (u_mem.param_tone),
  .mem_sample_read   (u_mem.pf_sample_hit),
  .mem_sample_write  (u_mem.sample_hit),
  .mem_param_buffer_full (u_mem.param_buffer_full),
  .mem_resid_write_merge (u_mem.resid_write_merge),
  .mem_param_write_merge (u_mem.param_write_merge),
  .mem_sample_write_merge (u_mem.sample_write_merge),
  .mem_resid_read_bypass (u_mem.resid_read_bypass),
  .mem_param_read_bypass (u_mem.param_read_bypass),
  .mem_sample_read_bypass (u_mem.sample_read_bypass),
  .mem_init_done     (u_mem.init_done),
  .mem_init_address  (u_mem.init_address),
  .mem_var_bg_init   (u_mem.var_bg_init),
  .mem_sample_write_in (u_mem.sample_write),
  .mem_sample_bank   (u_mem.sample_bank),
  .mem_sample_tone   (u_mem.sample_tone),
  .mem_sample_data   (u_mem.sample_data),
  .mem_resid_data    (u_mem.resid_data),
  .mem_param_data    (u_mem.param_data),
  .mem_write_data    (u_mem.win_write_data),
  .mem_read_go       (u_mem.read_go),
  .mem_read_address  (u_mem.win_read_address),
  .mem_read_ack      (u_mem.win_read_ack),
  .mem_read_data     (u_mem.win_read_data),
  .mem_even_sample_full    (u_mem.even_sample_full),
  .mem_even_sample_bank    (u_mem.even_sample_bank),
  .mem_even_sample_address (u_mem.even_sample_address),
  .mem_param_even_full     (u_mem.param_even_full),
  .mem_param_even_address  (u_mem.param_even_address)
);
