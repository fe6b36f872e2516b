`timescale 1ns/1ps

module tb_sram64_cases;

  // SIZES AND LIMITS
  localparam int TONES = 896;
  localparam int PASSES = 4;
  localparam int TRANSFERS = TONES * PASSES;
  localparam int MAX_SYMBOLS = 4;
  localparam int LATENCY = 17;
  localparam int PREFETCH_DEPTH = 16;
  localparam int SETTLE_CYCLES = 40;                   // a paused chain drains and the prefetch stops
  localparam int AXI_LIMIT = 3000;                     // axi_clk cycles a transfer may take
  localparam int PRESSURE_MARGIN = 24;                 // tones this close to back-pressure skip the latency check
  localparam int MAX_ACTIONS = 40;

  // Cycle-exact window accesses rest on two delays of the RTL, not of the
  // specification. A request offered just after an axi_clk edge first meets
  // the memory control's arbitration WINDOW_DELAY clk cycles later, and at
  // full rate the prefetch reads transfer n PREFETCH_LEAD cycles after the
  // decoder's handshake of transfer n - 16. The shadow counts what each aim
  // hit, and the target fails a run whose planned meetings did not happen.
  localparam int WINDOW_DELAY = 5;
  localparam int PREFETCH_LEAD = 9;

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] IRQ_STATUS = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] VAR_BG_INIT = 16'h0010;
  localparam logic [15:0] CONFIG = 16'h0014;
  localparam logic [15:0] GROUP_BASE = 16'h0100;
  localparam logic [15:0] WINDOW = 16'h8000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam int R0 = 4, P0 = 6;

  // CLOCKS
  real     period_ns = 8.333;
  longint  cycle = 0;                                   // clk rising edges so far
  logic    clk = 1'b0;
  logic    axi_clk = 1'b0;                              // rises on odd clk edges

  initial begin
    realtime high_ns;
    realtime low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'((longint'(period_ns * 1000.0) + 1) / 2) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      cycle = cycle + 1;
      clk = 1'b1;
      axi_clk = cycle[0];
      #(high_ns);
      clk = 1'b0;
    end
  end

  // RESETS
  // Rules apply from the third edge of a domain's clock after its reset rises.
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  bit   reset_seen = 1'b0;
  bit   axi_reset_seen = 1'b0;
  int   clk_high_edges = 0;
  int   axi_high_edges = 0;
  bit   clk_rules = 1'b0;
  bit   axi_rules = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      clk_high_edges = 0;
    end else if (clk_high_edges < 3) begin
      clk_high_edges++;
    end
    clk_rules = reset_seen && clk_high_edges >= 3;
  end

  always @(posedge axi_clk) begin
    if (axi_rst_n !== 1'b1) begin
      axi_reset_seen = 1'b1;
      axi_high_edges = 0;
    end else if (axi_high_edges < 3) begin
      axi_high_edges++;
    end
    axi_rules = axi_reset_seen && axi_high_edges >= 3;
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
  int    errors = 0;
  string test_name = "m1";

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
      $display("BENCH FAIL %0d errors in test %s", total, test_name);
    $finish;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > 80000) begin
        fail($sformatf("watchdog: test %s still running", test_name));
        finish_bench();
      end
    end
  end

  // CASE DATA
  string        case_root = "tests/cases";
  logic [31:0]  config_words [0:1023];
  logic [31:0]  window_words [0:4*MAX_ACTIONS];
  logic [31:0]  eq_words [0:MAX_SYMBOLS*TONES-1];
  logic [139:0] dec_in_words [0:MAX_SYMBOLS*TRANSFERS-1];
  logic [63:0]  dec_out_words [0:MAX_SYMBOLS*TRANSFERS-1];
  logic [31:0]  group_words [0:63];
  logic [31:0]  resid_words [0:TONES-1];
  logic [31:0]  param_words [0:TONES-1];
  int           symbols = 0;

  task automatic load_case(string name);
    string folder;
    int fd;
    folder = {case_root, "/", name};
    fd = $fopen({folder, "/dec_out.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s has no dec_out.hex", folder));
      finish_bench();
    end
    $fclose(fd);
    foreach (config_words[i]) config_words[i] = 'x;
    foreach (window_words[i]) window_words[i] = 'x;
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/eq.hex"}, eq_words);
    $readmemh({folder, "/dec_in.hex"}, dec_in_words);
    $readmemh({folder, "/dec_out.hex"}, dec_out_words);
    $readmemh({folder, "/groups.hex"}, group_words);
    $readmemh({folder, "/resid.hex"}, resid_words);
    $readmemh({folder, "/params.hex"}, param_words);
    symbols = int'(config_words[2]);
    if (symbols < 1 || symbols > MAX_SYMBOLS || $isunknown(dec_out_words[symbols * TRANSFERS - 1])) begin
      fail($sformatf("case %s: bad config.hex or streams shorter than %0d symbols", folder, symbols));
      finish_bench();
    end
    fd = $fopen({folder, "/window.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh({folder, "/window.hex"}, window_words);
    end
    $display("case %s: %0d symbols, CTRL %h, VAR_BG_INIT %h", folder, symbols, config_words[0], config_words[1]);
  endtask

  // EQUALIZER SOURCE
  // A symbol's sample at hold_tone waits for the symbol's release, so that
  // the fill can be made to end at a chosen point, and the sample at
  // gap_tone comes one cycle after the sample before it.
  bit eq_on = 1'b0;
  int eq_sent = 0;
  bit tail_free [MAX_SYMBOLS];
  int hold_tone [MAX_SYMBOLS] = '{default: -1};
  int gap_tone [MAX_SYMBOLS] = '{default: -1};
  bit eq_idle = 1'b0;
  bit idle_before [int];                               // more samples that come one cycle late

  function automatic bit eq_held(int index);
    return index / TONES < MAX_SYMBOLS && index % TONES == hold_tone[index / TONES] && !tail_free[index / TONES];
  endfunction

  always @(posedge clk) begin
    if (eq_valid && eq_ready === 1'b1) begin
      eq_sent++;
      eq_idle = (eq_sent / TONES < MAX_SYMBOLS && eq_sent % TONES == gap_tone[eq_sent / TONES])
                || idle_before.exists(eq_sent);
    end
    if (eq_valid && eq_ready !== 1'b1) begin
      // offered, not yet taken
    end else if (eq_on && eq_sent < symbols * TONES && !eq_held(eq_sent) && !eq_idle) begin
      eq_valid <= 1'b1;
      eq_data <= eq_words[eq_sent];
    end else begin
      eq_idle = 1'b0;
      eq_valid <= 1'b0;
      eq_data <= 32'hA5A5_5A5A ^ 32'(cycle);
    end
  end

  // DECODER SOURCE
  bit dec_on = 1'b0;
  int dec_sent = 0;
  int dec_hold_at = -1;                                 // transfer not offered until released

  always @(posedge clk) begin
    if (dec_in_valid && dec_in_ready === 1'b1)
      dec_sent++;
    if (dec_in_valid && dec_in_ready !== 1'b1) begin
      // offered, not yet taken
    end else if (dec_on && dec_sent < symbols * TRANSFERS && dec_sent != dec_hold_at) begin
      dec_in_valid <= 1'b1;
      dec_in_data <= dec_in_words[dec_sent];
    end else begin
      dec_in_valid <= 1'b0;
      dec_in_data <= {5{32'h5A5A_A5A5 ^ 32'(cycle)}};
    end
  end

  // STREAM MONITOR
  int     in_count = 0;
  int     out_count = 0;
  int     eq_count = 0;
  longint in_edge [0:MAX_SYMBOLS*TRANSFERS-1];
  longint last_sample_edge [MAX_SYMBOLS];
  longint first_transfer_edge [MAX_SYMBOLS];
  longint eq_edge = -1;                                 // the last equalizer handshake
  longint last_ready_low = -1000;
  bit     head_presented = 1'b0;
  int     latency_tones = 0;
  int     out_errors = 0;

  always @(posedge clk) begin
    if (dec_out_ready !== 1'b1)
      last_ready_low = cycle;
    if (clk_rules) begin
      if (eq_valid && eq_ready === 1'b1) begin
        if (eq_count % TONES == TONES - 1)
          last_sample_edge[eq_count / TONES] = cycle;
        eq_edge = cycle;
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
      if (dec_out_valid === 1'b1) begin
        if (out_count >= in_count) begin
          fail($sformatf("dec_out_valid with no tone inside the block (output %0d)", out_count));
        end else begin
          if (!head_presented) begin
            head_presented = 1'b1;
            if (last_ready_low < in_edge[out_count] - PRESSURE_MARGIN) begin
              latency_tones++;
              if (cycle - 1 - in_edge[out_count] != LATENCY)
                fail($sformatf("output %0d: latency %0d cycles, expected %0d", out_count,
                               cycle - 1 - in_edge[out_count], LATENCY));
            end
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
  end

  // AXI MANAGER
  // Manager signals change half a clk cycle after an edge, as in the main
  // testbench.
  bit axi_busy = 1'b0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hF);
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
    wstrb = strobe;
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

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    while (axi_busy)
      @(posedge axi_clk);
    axi_busy = 1'b1;
    waited = 0;
    data = 'x;
    response = 2'bxx;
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

  // OVERLAPPING REQUESTS
  // The second request of a pair is offered in the cycle after the first is
  // taken, with the response ready held high, so that it waits on the
  // device's ready, which returns only after the first response.
  task automatic axi_read_pair(input logic [15:0] first, input logic [15:0] second, output logic [31:0] data [2],
                               output logic [1:0] response [2]);
    int waited;
    int taken;
    int answered;
    while (axi_busy)
      @(posedge axi_clk);
    axi_busy = 1'b1;
    waited = 0;
    taken = 0;
    answered = 0;
    data = '{default: 'x};
    response = '{default: 2'bxx};
    @(negedge clk);
    arvalid = 1'b1;
    araddr = first;
    rready = 1'b1;
    while (answered < 2 && waited < AXI_LIMIT) begin
      @(posedge axi_clk);
      waited++;
      if (arvalid && arready === 1'b1)
        taken++;
      if (rvalid === 1'b1) begin
        data[answered] = rdata;
        response[answered] = rresp;
        answered++;
      end
      @(negedge clk);
      arvalid = taken < 2;
      araddr = taken == 0 ? first : second;
    end
    arvalid = 1'b0;
    rready = 1'b0;
    if (answered < 2)
      fail($sformatf("AXI reads %h and %h: %0d of 2 responses", first, second, answered));
    axi_busy = 1'b0;
  endtask

  task automatic axi_write_pair(input logic [15:0] address [2], input logic [31:0] data [2],
                                input logic [3:0] strobe [2], output logic [1:0] response [2]);
    int waited;
    int address_taken;
    int data_taken;
    int answered;
    while (axi_busy)
      @(posedge axi_clk);
    axi_busy = 1'b1;
    waited = 0;
    address_taken = 0;
    data_taken = 0;
    answered = 0;
    response = '{default: 2'bxx};
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = address[0];
    wvalid = 1'b1;
    wdata = data[0];
    wstrb = strobe[0];
    bready = 1'b1;
    while (answered < 2 && waited < AXI_LIMIT) begin
      @(posedge axi_clk);
      waited++;
      if (awvalid && awready === 1'b1)
        address_taken++;
      if (wvalid && wready === 1'b1)
        data_taken++;
      if (bvalid === 1'b1) begin
        response[answered] = bresp;
        answered++;
      end
      @(negedge clk);
      awvalid = address_taken < 2;
      awaddr = address[address_taken > 0];
      wvalid = data_taken < 2;
      wdata = data[data_taken > 0];
      wstrb = strobe[data_taken > 0];
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    if (answered < 2)
      fail($sformatf("AXI writes to %h and %h: %0d of 2 responses", address[0], address[1], answered));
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

  // START AND END
  task automatic start_case(input logic [31:0] irq_enable);
    logic [31:0] status;
    logic [1:0] response;
    int polls;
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
    write_register(IRQ_ENABLE, irq_enable);
    write_register(IRQ_STATUS, 32'h3);
    @(negedge clk);
    rst_n = 1'b1;
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 400);
    if (status[0] !== 1'b1)
      fail("STATUS.ready never rose after rst_n");
    for (int k = 0; k < int'(config_words[3]); k++)
      write_register(config_words[4 + 2 * k][15:0], config_words[5 + 2 * k]);
    if (check_kept_residual) begin
      axi_read(window_address(R0, 0), status, response);
      if (response !== OKAY || status !== KEPT_RESIDUAL)
        fail($sformatf("residual word of tone 0 after rst_n is %h %b, expected %h from before it", status, response,
                       KEPT_RESIDUAL));
      else
        $display("residual word of tone 0 read after rst_n at cycle %0d: %h, as written before it", cycle, status);
    end
    eq_on = 1'b1;
    dec_on = 1'b1;
  endtask

  // A residual word keeps its value through rst_n. Tone 0's word is written
  // after a first reset, so that the reset in start_case finds it in the
  // macro with no tone waiting.
  localparam logic [31:0] KEPT_RESIDUAL = 32'h5A3C_96E1;
  bit check_kept_residual = 1'b0;

  task automatic residual_before_reset();
    logic [31:0] status;
    logic [1:0] response;
    int polls;
    repeat (3) @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (6) @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 400);
    axi_write(window_address(R0, 0), KEPT_RESIDUAL, response);
    if (response !== OKAY)
      fail($sformatf("residual write before rst_n answered %b", response));
    check_kept_residual = 1'b1;
  endtask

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
    while (out_count < symbols * TRANSFERS) begin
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
    end while ((value[31:16] !== 16'(symbols) || value[6] !== 1'b0) && polls < 500);
    if (value[31:16] !== 16'(symbols) || value[6] !== 1'b0)
      fail($sformatf("STATUS %h: expected %0d symbols done and no update running", value, symbols));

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
      $display("%0d outputs exact, latency %0d on all %0d without back-pressure", out_count, LATENCY, latency_tones);
    for (int symbol = 0; symbol < symbols; symbol++)
      $display("symbol %0d: last sample at cycle %0d, first decoder transfer at cycle %0d, %0d cycles later",
               symbol, last_sample_edge[symbol], first_transfer_edge[symbol],
               first_transfer_edge[symbol] - last_sample_edge[symbol]);
  endtask

  // WINDOW ACTIONS
  // window.hex holds the number of actions and then four words for each:
  // when, access, write data and the expected read data. when[31:28] is the
  // trigger and when[27:0] a stream index n. Actions in a row with the same
  // pause share it. access[15:0] is the offset, [19:16] the strobe, [20] set
  // for a read, and [21] set where the action is offered while the one
  // before it waits for its response.
  localparam int PAUSE = 1;                            // dec_in_valid low after decoder transfer n
  localparam int SAMPLE = 2;                           // aimed at the sample writer's cycle of sample n
  localparam int PREFETCH = 3;                         // aimed at the prefetch read of transfer n
  localparam int STOP = 4;                             // dec_out_ready low after output n
  localparam int AFTER = 5;                            // once decoder transfer n is taken
  localparam int GAP = 6;                              // sample n one cycle late, aimed at the cycle before it
  localparam int IDLE = 7;                             // sample n one cycle late, no access
  localparam int OVERLAP = 21;

  function automatic string stream_place(int kind, int index);
    if (kind == SAMPLE || kind == GAP)
      return $sformatf("symbol %0d sample %0d", index / TONES, index % TONES);
    return $sformatf("symbol %0d pass %0d tone %0d", index / TRANSFERS, (index % TRANSFERS) / TONES + 1,
                     index % TONES);
  endfunction

  task automatic window_action(int k, string place);
    logic [31:0] access;
    logic [31:0] value;
    logic [1:0] response;
    access = window_words[2 + 4 * k];
    if (access[20]) begin
      axi_read(access[15:0], value, response);
      if (response !== OKAY || value !== window_words[4 + 4 * k])
        fail($sformatf("window read of %h %s returned %h %b, expected %h", access[15:0], place, value, response,
                       window_words[4 + 4 * k]));
      $display("window read of %h %s returned %h at cycle %0d", access[15:0], place, value, cycle);
    end else begin
      axi_write(access[15:0], window_words[3 + 4 * k], response, access[19:16]);
      if (response !== OKAY)
        fail($sformatf("window write to %h %s answered %b", access[15:0], place, response));
      $display("window write %h to %h, strobe %b, %s answered at cycle %0d", window_words[3 + 4 * k], access[15:0],
               access[19:16], place, cycle);
    end
  endtask

  // Actions k and k + 1, with the second offered while the first waits for
  // its response. Both are reads or both writes.
  task automatic window_pair(int k, string place);
    logic [15:0] address [2];
    logic [31:0] data [2];
    logic [3:0] strobe [2];
    logic [31:0] value [2];
    logic [1:0] response [2];
    bit read;
    read = window_words[2 + 4 * k][20];
    if (window_words[6 + 4 * k][20] != read)
      fail($sformatf("window actions %0d and %0d %s: a read paired with a write", k, k + 1, place));
    for (int j = 0; j < 2; j++) begin
      address[j] = window_words[2 + 4 * (k + j)][15:0];
      data[j] = window_words[3 + 4 * (k + j)];
      strobe[j] = window_words[2 + 4 * (k + j)][19:16];
    end
    if (read)
      axi_read_pair(address[0], address[1], value, response);
    else
      axi_write_pair(address, data, strobe, response);
    for (int j = 0; j < 2; j++) begin
      if (response[j] !== OKAY)
        fail($sformatf("overlapping %s of %h %s answered %b", read ? "read" : "write", address[j], place,
                       response[j]));
      else if (read && value[j] !== window_words[4 + 4 * (k + j)])
        fail($sformatf("overlapping read of %h %s returned %h, expected %h", address[j], place, value[j],
                       window_words[4 + 4 * (k + j)]));
    end
    $display("overlapping %s of %h and %h %s answered at cycle %0d", read ? "reads" : "writes", address[0],
             address[1], place, cycle);
  endtask

  // Action k alone, or with the next one where that overlaps it.
  task automatic window_step(inout int k, input int count, input string place);
    if (k + 1 < count && window_words[6 + 4 * k][OVERLAP]) begin
      window_pair(k, place);
      k += 2;
    end else begin
      window_action(k, place);
      k++;
    end
  endtask

  // Offers the next window request so that the memory control first sees it
  // in cycle target, or in the cycle before an odd target, which the
  // datapath keeps busy.
  task automatic aim_at(longint target, string place);
    longint start;
    start = target - WINDOW_DELAY - target % 2;
    if (cycle > start || axi_busy)
      fail($sformatf("window access %s: too late to aim at cycle %0d", place, target));
    while (cycle < start)
      @(posedge clk);
  endtask

  task automatic run_actions();
    int count;
    int k;
    int kind;
    int index;
    logic [31:0] when;
    longint target;
    string place;
    count = int'(window_words[0]);
    if ($isunknown(window_words[0]) || count < 1 || count > MAX_ACTIONS) begin
      fail("the case has no window actions");
      return;
    end
    k = 0;
    while (k < count) begin
      when = window_words[1 + 4 * k];
      kind = int'(when[31:28]);
      index = int'(when[27:0]);
      case (kind)
        PAUSE, STOP: begin
          if (kind == PAUSE) begin
            dec_hold_at = index + 1;
            wait (in_count == index + 1);
            place = {"in the pause after ", stream_place(kind, index)};
          end else begin
            wait (out_count == index + 1);
            @(negedge clk);
            dec_out_ready = 1'b0;
            place = {"in the dec_out_ready stop after ", stream_place(kind, index)};
          end
          repeat (SETTLE_CYCLES) @(posedge clk);
          do begin
            window_action(k, place);
            k++;
          end while (k < count && window_words[1 + 4 * k] == when);
          repeat (8) @(posedge clk);
          dec_hold_at = -1;
          @(negedge clk);
          dec_out_ready = 1'b1;
        end
        SAMPLE, GAP: begin
          if (kind == GAP)
            gap_tone[index / TONES] = index % TONES;
          wait (eq_count >= index - 7);
          place = {kind == GAP ? "in the gap before " : "at the arrival of ", stream_place(kind, index)};
          if (eq_count != index - 7)
            fail($sformatf("window access %s: sample %0d already taken", place, index - 8));
          target = eq_edge + 9;
          aim_at(target, place);
          window_action(k, place);
          k++;
        end
        PREFETCH: begin
          wait (in_count >= index - 15);
          place = {"at the prefetch read of ", stream_place(kind, index)};
          target = in_edge[index - 16] + PREFETCH_LEAD;
          aim_at(target, place);
          window_step(k, count, place);
        end
        IDLE: begin
          idle_before[index] = 1'b1;
          k++;
        end
        AFTER: begin
          wait (in_count >= index + 1);
          place = {"after ", stream_place(kind, index)};
          window_step(k, count, place);
        end
        default: begin
          fail($sformatf("window action %0d has no trigger %0d", k, kind));
          return;
        end
      endcase
    end
  endtask

  // M-1
  // Symbol 0 fills at full rate after the reset, so its last sample meets the
  // first prefetch read of the same macro. Symbol 1's last two samples wait
  // until symbol 0's update is written (symbol_done), so that its fill ends
  // into a swap as well. Symbol 2's wait only for symbol 1's last output, so
  // its swap waits for the update instead.
  task automatic run_m1();
    hold_tone[1] = TONES - 2;
    hold_tone[2] = TONES - 2;
    start_case(32'h1);
    fork
      begin
        wait (irq === 1'b1);
        tail_free[1] = 1'b1;
        $display("symbol 0's update written by cycle %0d, symbol 1's last samples released", cycle);
        write_register(IRQ_STATUS, 32'h1);
        wait (out_count >= 2 * TRANSFERS);
        tail_free[2] = 1'b1;
        $display("symbol 1's last output at cycle %0d, symbol 2's last samples released", cycle);
        wait (irq === 1'b1);
        write_register(IRQ_STATUS, 32'h1);
      end
    join_none
    end_checks();
  endtask

  // M-11
  // Fills that end into a swap with a gap among their last samples. Symbol 0
  // has an idle cycle between tones 894 and 895 and swaps at once after the
  // reset. Each later symbol stops at its hold tone until the update of the
  // symbol before it is written, so that its last sample finds the read bank
  // free. Symbol 1 then has an idle cycle before tone 894, symbol 2 one
  // between tones 894 and 895, and symbol 3 gives tone 895 alone, long after
  // tone 894 was written alone.
  task automatic run_m11();
    gap_tone[0] = TONES - 1;
    hold_tone[1] = TONES - 3;
    gap_tone[1] = TONES - 2;
    hold_tone[2] = TONES - 2;
    gap_tone[2] = TONES - 1;
    hold_tone[3] = TONES - 1;
    start_case(32'h1);
    fork
      for (int symbol = 1; symbol < symbols; symbol++) begin
        wait (irq === 1'b1);
        tail_free[symbol] = 1'b1;
        $display("symbol %0d's update written by cycle %0d, symbol %0d released at tone %0d", symbol - 1, cycle,
                 symbol, hold_tone[symbol]);
        write_register(IRQ_STATUS, 32'h1);
      end
    join_none
    end_checks();

    // A fill that ends into a swap starts its symbol as early as symbol 0's.
    for (int symbol = 1; symbol < symbols; symbol++)
      if (first_transfer_edge[symbol] - last_sample_edge[symbol] != first_transfer_edge[0] - last_sample_edge[0])
        fail($sformatf("symbol %0d: first decoder transfer %0d cycles after the last sample, symbol 0's %0d, so the fill did not end into a swap",
                       symbol, first_transfer_edge[symbol] - last_sample_edge[symbol],
                       first_transfer_edge[0] - last_sample_edge[0]));
  endtask

  // M-3 AND M-10
  // The decoder stops after an even tone n, so that the prefetch, 16 tones
  // ahead, has read the pair of tones n + 16 and n + 17 and holds the odd
  // half. The window write to tone n + 17's word lands in the pause. At full
  // rate a write to an odd tone's parameter word offered in the cycle of the
  // pair's read lands one cycle later, after it.
  task automatic run_m3();
    start_case(32'h0);
    fork
      run_actions();
    join_none
    end_checks();
  endtask

  // M-8 AND M-9
  // Window accesses to an even tone's half while its data waits for the odd
  // tone: a sample in the cycle after its transfer, and a residual and a
  // write-back while the decoder pauses between the two tones.
  task automatic run_m8();
    residual_before_reset();
    start_case(32'h0);
    fork
      run_actions();
    join_none
    end_checks();
  endtask

  // OVERLAPPING WINDOW REQUESTS
  // Pairs of window accesses at full rate, the second offered while the first
  // waits for its reply. The first goes to a half whose macro the derivative
  // and the revision keep busy on different cycles, so its reply comes on
  // another axi_clk edge than the revision's, and so does the second's
  // handshake.
  task automatic run_overlap();
    start_case(32'h0);
    fork
      run_actions();
    join_none
    end_checks();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    load_case(test_name);
    case (test_name)
      "m1": run_m1();
      "m3": run_m3();
      "m8": run_m8();
      "m11": run_m11();
      "overlap": run_overlap();
      "late_read", "late_read_resid", "late_read_sample", "early_write", "late_write": run_overlap();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_bench();
  end

endmodule
