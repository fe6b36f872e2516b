`timescale 1ns/1ps

module tb_lp_shadow #(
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
  input logic         irq
);

  // REVISION OUTPUTS
  logic [7:0]  lp_scan_out;
  logic        lp_eq_ready;
  logic        lp_dec_in_ready;
  logic        lp_dec_out_valid;
  logic [63:0] lp_dec_out_data;
  logic        lp_s_axi_awready;
  logic        lp_s_axi_wready;
  logic        lp_s_axi_bvalid;
  logic [1:0]  lp_s_axi_bresp;
  logic        lp_s_axi_arready;
  logic        lp_s_axi_rvalid;
  logic [31:0] lp_s_axi_rdata;
  logic [1:0]  lp_s_axi_rresp;
  logic        lp_irq;

  lp_coconut_ine #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_revision (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (lp_scan_out),
    .eq_valid      (eq_valid),
    .eq_data       (eq_data),
    .eq_ready      (lp_eq_ready),
    .dec_in_valid  (dec_in_valid),
    .dec_in_data   (dec_in_data),
    .dec_in_ready  (lp_dec_in_ready),
    .dec_out_valid (lp_dec_out_valid),
    .dec_out_data  (lp_dec_out_data),
    .dec_out_ready (dec_out_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (lp_s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (lp_s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (lp_s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (lp_s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (lp_s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (lp_s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (lp_s_axi_rdata),
    .s_axi_rresp   (lp_s_axi_rresp),
    .irq           (lp_irq)
  );

  // RESETS SEEN
  // Comparison starts at the first edge after each reset has been low and
  // high again, and then runs through every later reset.
  bit      core_reset_seen = 1'b0;
  bit      axi_reset_seen = 1'b0;
  bit      comparing = 1'b0;
  longint  cycle = 0;                                  // clk edges so far
  realtime cycle_time = -1.0;
  longint  clk_compared = 0;
  longint  axi_compared = 0;
  longint  edges_differing = 0;
  bit      reported = 1'b0;

  // COMPARISON
  function automatic bit differs(string port, logic [63:0] base_value, logic [63:0] lp_value, int width,
                                 longint edge_cycle, string edge_name);
    if (base_value === lp_value)
      return 1'b0;
    if (!reported)
      $display("LP-COMPARE FAIL cycle %0d (%0.3f ns, %s): %s base %0d'h%0h revision %0d'h%0h", edge_cycle, $realtime,
               edge_name, port, width, base_value, width, lp_value);
    return 1'b1;
  endfunction

  function automatic bit outputs_differ(longint edge_cycle, string edge_name);
    bit found;
    found = 1'b0;
    found |= differs("scan_out", 64'(scan_out), 64'(lp_scan_out), 8, edge_cycle, edge_name);
    found |= differs("eq_ready", 64'(eq_ready), 64'(lp_eq_ready), 1, edge_cycle, edge_name);
    found |= differs("dec_in_ready", 64'(dec_in_ready), 64'(lp_dec_in_ready), 1, edge_cycle, edge_name);
    found |= differs("dec_out_valid", 64'(dec_out_valid), 64'(lp_dec_out_valid), 1, edge_cycle, edge_name);
    found |= differs("dec_out_data", dec_out_data, lp_dec_out_data, 64, edge_cycle, edge_name);
    found |= differs("s_axi_awready", 64'(s_axi_awready), 64'(lp_s_axi_awready), 1, edge_cycle, edge_name);
    found |= differs("s_axi_wready", 64'(s_axi_wready), 64'(lp_s_axi_wready), 1, edge_cycle, edge_name);
    found |= differs("s_axi_bvalid", 64'(s_axi_bvalid), 64'(lp_s_axi_bvalid), 1, edge_cycle, edge_name);
    found |= differs("s_axi_bresp", 64'(s_axi_bresp), 64'(lp_s_axi_bresp), 2, edge_cycle, edge_name);
    found |= differs("s_axi_arready", 64'(s_axi_arready), 64'(lp_s_axi_arready), 1, edge_cycle, edge_name);
    found |= differs("s_axi_rvalid", 64'(s_axi_rvalid), 64'(lp_s_axi_rvalid), 1, edge_cycle, edge_name);
    found |= differs("s_axi_rdata", 64'(s_axi_rdata), 64'(lp_s_axi_rdata), 32, edge_cycle, edge_name);
    found |= differs("s_axi_rresp", 64'(s_axi_rresp), 64'(lp_s_axi_rresp), 2, edge_cycle, edge_name);
    found |= differs("irq", 64'(irq), 64'(lp_irq), 1, edge_cycle, edge_name);
    reported |= found;
    return found;
  endfunction

  // Both designs update their outputs in the region after this one, so
  // each edge compares the values held over the cycle that it ends.
  always @(posedge clk) begin
    cycle++;
    cycle_time = $realtime;
    if (rst_n === 1'b0)
      core_reset_seen = 1'b1;
    if (axi_rst_n === 1'b0)
      axi_reset_seen = 1'b1;
    if (core_reset_seen && axi_reset_seen && rst_n === 1'b1 && axi_rst_n === 1'b1)
      comparing = 1'b1;
    if (comparing) begin
      clk_compared++;
      if (outputs_differ(cycle, "clk edge"))
        edges_differing++;
    end
  end

  // axi_clk rises with clk, in either order within the time step.
  always @(posedge axi_clk) begin
    if (comparing) begin
      axi_compared++;
      if (outputs_differ(cycle_time == $realtime ? cycle : cycle + 1, "axi_clk edge"))
        edges_differing++;
    end
  end

  // QUEUE CONTRACT
  // The proof that the revision's mutant 16 is equivalent (tests/proofs,
  // rho_reset) assumes that the mixture takes a tone's terms from the
  // prefetch queue only on an edge after the one that wrote its bm. Checked
  // here on every bench run: the count of bm writes less the count of takes
  // must be at least one at each take.
  longint  queue_pending = 0;
  longint  queue_takes = 0;
  longint  queue_early = 0;
  longint  queue_least = -1;                           // least count seen at a take

  always @(posedge clk or negedge u_revision.u_prefetch.reset_n) begin
    if (u_revision.u_prefetch.reset_n !== 1'b1)
      queue_pending = 0;
    else begin
      if (u_revision.u_prefetch.terms_take === 1'b1) begin
        queue_takes++;
        if (queue_least < 0 || queue_pending < queue_least)
          queue_least = queue_pending;
        if (queue_pending < 1) begin
          if (queue_early == 0)
            $display("LP-QUEUE FAIL cycle %0d (%0.3f ns): terms taken with %0d entries written and not taken",
                     cycle, $realtime, queue_pending);
          queue_early++;
        end
        queue_pending--;
      end
      if (u_revision.u_prefetch.valid[11] === 1'b1)
        queue_pending++;
    end
  end

  // VERDICT
  final begin
    if (queue_early != 0) begin
      $display("lp-queue: %0d of %0d takes came before their entry's bm write", queue_early, queue_takes);
      $error("the revision's chain took terms before they were written");
    end else if (queue_takes == 0)
      $display("LP-QUEUE PASS no take in this run");
    else
      $display("LP-QUEUE PASS %0d takes, each after its entry's bm write (fewest entries ready at a take: %0d)",
               queue_takes, queue_least);
    if (edges_differing != 0) begin
      $display("lp-compare: the outputs differ on %0d of %0d clk and %0d axi_clk edges", edges_differing,
               clk_compared, axi_compared);
      $error("the revision's outputs differ from the base's");
    end else if (clk_compared == 0) begin
      $display("LP-COMPARE FAIL no edge compared, the resets were never applied");
      $error("no edge compared");
    end else
      $display("LP-COMPARE PASS %0d clk and %0d axi_clk edges compared", clk_compared, axi_compared);
  end

endmodule

bind coconut_ine tb_lp_shadow #(.NUM_GROUPS(NUM_GROUPS)) u_lp_shadow (.*);
