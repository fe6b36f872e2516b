`timescale 1ns/1ps

module tb_var_bg_clamp;

  localparam realtime CLK_PERIOD = 8.333;
  localparam int RST_CYCLES = 8;                       // minimum rst_n, clk cycles
  localparam int AXI_RST_CYCLES = 4;                   // minimum axi_rst_n, axi_clk cycles
  localparam int INIT_CYCLES = 448;
  localparam int AXI_LIMIT = 200;                      // axi_clk edges a handshake may take
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] VAR_BG_INIT = 16'h0010;
  localparam logic [15:0] WINDOW = 16'h8000;
  localparam logic [31:0] VAR_BG_RESET = 32'h0000_0400;
  localparam logic [31:0] VAR_BG_FLOOR = 32'h0000_0010;
  localparam logic [1:0] OKAY = 2'b00;
  localparam int P0 = 6;                               // window slot of the even tones' parameters
  localparam int CHECKED_TONES[6] = '{0, 1, 447, 448, 894, 895};

  // CLOCKS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;                                // rises on odd clk edges
  int   cycle = 0;

  always begin
    #(CLK_PERIOD / 2);
    cycle++;
    clk = 1'b1;
    axi_clk = cycle[0];
    #(CLK_PERIOD / 2);
    clk = 1'b0;
  end

  // DEVICE UNDER TEST
  logic         rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic         awvalid = 1'b0;
  logic [15:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         bready = 1'b0;
  logic         arvalid = 1'b0;
  logic [15:0]  araddr = '0;
  logic         rready = 1'b0;
  wire          eq_ready;
  wire          dec_in_ready;
  wire          dec_out_valid;
  wire  [63:0]  dec_out_data;
  wire          awready;
  wire          wready;
  wire          bvalid;
  wire  [1:0]   bresp;
  wire          arready;
  wire          rvalid;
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
    .eq_valid      (1'b0),
    .eq_data       (32'd0),
    .eq_ready      (eq_ready),
    .dec_in_valid  (1'b0),
    .dec_in_data   (140'd0),
    .dec_in_ready  (dec_in_ready),
    .dec_out_valid (dec_out_valid),
    .dec_out_data  (dec_out_data),
    .dec_out_ready (1'b1),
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

  // CHECK COUNTS
  int checks = 0;
  int failures = 0;

  function automatic void judge(input bit good, input string what);
    checks++;
    if (good) begin
      $display("ok   %s", what);
    end else begin
      failures++;
      $display("FAIL %s", what);
    end
  endfunction

  // AXI ACCESSES
  // Inputs change on the falling clk edge, half a cycle away from the
  // axi_clk edge that samples them.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    int waited;
    bit address_taken;
    bit data_taken;
    response = 2'bxx;
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobes;
    waited = 0;
    while ((awvalid || wvalid) && waited < AXI_LIMIT) begin
      @(posedge axi_clk);
      waited++;
      address_taken = awvalid && awready === 1'b1;
      data_taken = wvalid && wready === 1'b1;
      @(negedge clk);
      if (address_taken)
        awvalid = 1'b0;
      if (data_taken)
        wvalid = 1'b0;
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
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    if (waited >= AXI_LIMIT)
      $display("write %h: no handshake in %0d axi_clk cycles", address, AXI_LIMIT);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    data = 'x;
    response = 2'bxx;
    @(negedge clk);
    arvalid = 1'b1;
    araddr = address;
    waited = 0;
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
      $display("read %h: no handshake in %0d axi_clk cycles", address, AXI_LIMIT);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (data === expected && response === OKAY)
      judge(1'b1, $sformatf("%s: read %h", what, data));
    else
      judge(1'b0, $sformatf("%s: read %h %b, expected %h %b", what, data, response, expected, OKAY));
  endtask

  // A write of VAR_BG_INIT and its value read back.
  task automatic check_var_bg(input logic [31:0] data, input logic [3:0] strobes, input logic [31:0] expected,
                              input string what);
    logic [1:0] response;
    axi_write(VAR_BG_INIT, data, strobes, response);
    if (response !== OKAY)
      judge(1'b0, $sformatf("%s: write %h strobes %b answered %b", what, data, strobes, response));
    else
      check_read(VAR_BG_INIT, expected, $sformatf("%s, write %h strobes %b", what, data, strobes));
  endtask

  function automatic logic [15:0] parameter_address(input int tone);
    return WINDOW | 16'((P0 + tone % 2) << 11) | 16'((tone / 2) << 2);
  endfunction

  task automatic check_parameter(input int tone, input logic [31:0] expected, input string when);
    check_read(parameter_address(tone), expected, $sformatf("parameter word of tone %0d %s", tone, when));
  endtask

  // RESETS
  task automatic wait_ready(input string when);
    logic [31:0] status;
    logic [1:0] response;
    int released;
    int polls;
    released = cycle;
    polls = 0;
    do begin
      axi_read(STATUS, status, response);
      polls++;
    end while (status[0] !== 1'b1 && polls < 2 * INIT_CYCLES);
    judge(status[0] === 1'b1 && cycle - released >= INIT_CYCLES,
          $sformatf("STATUS.ready %b %0d clk cycles after the release of %s", status[0], cycle - released, when));
  endtask

  task automatic pulse_rst_n();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // RUN
  initial begin
    // Both resets fall after a few cycles, because a reset low from time zero
    // gives the synchronizers no falling edge.
    repeat (3) @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (AXI_RST_CYCLES + 1) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready("both resets");
    check_read(VAR_BG_INIT, VAR_BG_RESET, "VAR_BG_INIT reset value");
    check_parameter(0, VAR_BG_RESET, "after the first initialisation");

    // WHOLE WRITES
    check_var_bg(32'h0000_0000, 4'hF, VAR_BG_FLOOR, "zero clamped");
    check_var_bg(32'h0000_0123, 4'hF, 32'h0000_0123, "above the floor kept");
    check_var_bg(32'h0000_000F, 4'hF, VAR_BG_FLOOR, "15 clamped");
    check_var_bg(32'h0000_0001, 4'hF, VAR_BG_FLOOR, "1 clamped");
    check_var_bg(32'h0000_0011, 4'hF, 32'h0000_0011, "17 kept");
    check_var_bg(32'h0000_0010, 4'hF, VAR_BG_FLOOR, "16 kept");
    check_var_bg(32'h00FF_FFFF, 4'hF, 32'h00FF_FFFF, "largest kept");
    check_var_bg(32'hFFFF_FF00, 4'hF, 32'h00FF_FF00, "upper byte dropped");

    // BYTE WRITES
    // The clamp applies to the merged field, not to each written byte.
    check_var_bg(32'h0000_0100, 4'hF, 32'h0000_0100, "start 000100");
    check_var_bg(32'h0000_0000, 4'b0010, VAR_BG_FLOOR, "byte 1 cleared, merged 000000 clamped");
    check_var_bg(32'h0000_0110, 4'hF, 32'h0000_0110, "start 000110");
    check_var_bg(32'h0000_0005, 4'b0011, VAR_BG_FLOOR, "bytes 0 and 1 to 0005, merged 000005 clamped");
    check_var_bg(32'h0001_0000, 4'hF, 32'h0001_0000, "start 010000");
    check_var_bg(32'h0000_0000, 4'b0100, VAR_BG_FLOOR, "byte 2 cleared, merged 000000 clamped");
    check_var_bg(32'h0000_0200, 4'hF, 32'h0000_0200, "start 000200");
    check_var_bg(32'h0000_0005, 4'b0001, 32'h0000_0205, "byte 0 to 05, merged 000205 kept");
    check_var_bg(32'h0000_0000, 4'b0010, VAR_BG_FLOOR, "byte 1 cleared, merged 000005 clamped");
    check_var_bg(32'h0000_0110, 4'hF, 32'h0000_0110, "start 000110");
    check_var_bg(32'h0000_0000, 4'b0010, VAR_BG_FLOOR, "byte 1 cleared, merged 000010 kept");
    check_var_bg(32'hFFFF_FFFF, 4'b0000, VAR_BG_FLOOR, "no strobes");

    // INITIALISATION FROM THE CLAMPED VALUE
    check_var_bg(32'h0000_0000, 4'hF, VAR_BG_FLOOR, "zero clamped before rst_n");
    pulse_rst_n();
    wait_ready("rst_n alone");
    check_read(VAR_BG_INIT, VAR_BG_FLOOR, "VAR_BG_INIT kept through rst_n");
    foreach (CHECKED_TONES[i])
      check_parameter(CHECKED_TONES[i], VAR_BG_FLOOR, "after rst_n");

    // VERDICT
    if (failures == 0) begin
      $display("VAR-BG-CLAMP PASS %0d checks", checks);
    end else begin
      $display("VAR-BG-CLAMP FAIL %0d of %0d checks", failures, checks);
      $error("VAR_BG_INIT clamp");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_PERIOD * 40000);
    $display("VAR-BG-CLAMP FAIL watchdog after %0d cycles, %0d checks done", cycle, checks);
    $error("watchdog");
    $finish;
  end

endmodule
