// Impulse-noise estimator and LLR rescaler of the powerline receiver.
module coconut_ine #(
  parameter int NUM_GROUPS = 16
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         eq_valid,
  input  logic [31:0]  eq_data,
  output logic         eq_ready,

  input  logic         dec_in_valid,
  input  logic [139:0] dec_in_data,
  output logic         dec_in_ready,
  output logic         dec_out_valid,
  output logic [63:0]  dec_out_data,
  input  logic         dec_out_ready,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq
);

  // RESETS
  logic reset_n;
  logic axi_reset_n;

  // CONTROL AND STATUS
  logic        ctrl_run;
  logic        ctrl_llr_negate;
  logic [3:0]  ctrl_mu_shift;
  logic [23:0] var_bg_init;
  logic        status_bank_a_full;
  logic        status_bank_b_full;
  logic        status_read_bank;
  logic [1:0]  status_pass;
  logic [15:0] status_symbols;
  logic        event_symbol_done;
  logic        event_pass_done;

  // REGISTER REQUESTS
  logic [11:0] read_address;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        win_read_request;
  logic        win_read_ack;
  logic [31:0] win_read_data;
  logic        win_write_request;
  logic        win_write_ack;
  logic        grp_read_request;
  logic        grp_read_ack;
  logic [23:0] grp_read_data;
  logic        grp_write_request;
  logic        grp_write_ack;

  // MEMORY PORTS
  logic        init_done;
  logic        pf_read;
  logic        pf_bank;
  logic [9:0]  pf_tone;
  logic        pf_read_valid;
  logic [31:0] pf_sample;
  logic [31:0] pf_param;
  logic        param_write;
  logic [9:0]  param_tone;
  logic [31:0] param_data;
  logic        resid_write;
  logic [9:0]  resid_tone;
  logic [31:0] resid_data;
  logic        sample_write;
  logic        sample_bank;
  logic [9:0]  sample_tone;
  logic [31:0] sample_data;

  // SEQUENCING
  logic        fill_bank;
  logic        fill_allowed;
  logic        bank_filled;
  logic        read_bank;
  logic        prefetch_start;
  logic        terms_primed;
  logic        update_busy;
  logic        update_done;
  logic        datapath_clk;
  logic        advance;
  logic        skid_empty;
  logic        tone_delivered;
  logic        prefetch_busy;
  logic        regen_busy;
  logic        mixture_busy;
  logic        rescaler_busy;

  // DATAPATH
  logic               sample_take;
  logic [11:0]        sample_i;
  logic [11:0]        sample_q;
  logic [7:0]         sample_gain;
  logic               terms_take;
  logic signed [8:0]  term_a;
  logic [15:0]        term_bm;
  logic [4:0]         term_be;
  logic [15:0]        term_rho;
  logic [23:0]        term_vb;
  logic [7:0]         term_q;
  logic               residual_valid;
  logic signed [12:0] residual_i;
  logic signed [12:0] residual_q;
  logic [7:0]         residual_gain;
  logic [59:0]        residual_llr;
  logic               posterior_valid;
  logic [7:0]         posterior;
  logic [15:0]        posterior_rho;
  logic [59:0]        posterior_llr;

  // WRITE-BACK STREAM AND GROUP PARAMETERS
  logic                     wb_valid;
  logic [9:0]               wb_tone;
  logic                     wb_final;
  logic [23:0]              wb_r;
  logic [7:0]               wb_p;
  logic [23:0]              wb_vb;
  logic [7:0]               wb_q;
  logic [NUM_GROUPS*24-1:0] group_vx;
  logic [NUM_GROUPS*8-1:0]  group_t01;
  logic [NUM_GROUPS*8-1:0]  group_t11;

  // The chains are stitched after placement, which connects scan_in.
  assign scan_out = 8'd0;

  ine_reset_sync u_rst_core (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  ine_reset_sync u_rst_axi (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  ine_regs #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_regs (
    .axi_clk            (axi_clk),
    .reset_n            (axi_reset_n),
    .scan_en            (scan_en),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .irq                (irq),
    .ctrl_run           (ctrl_run),
    .ctrl_llr_negate    (ctrl_llr_negate),
    .ctrl_mu_shift      (ctrl_mu_shift),
    .var_bg_init        (var_bg_init),
    .status_ready       (init_done),
    .status_bank_a_full (status_bank_a_full),
    .status_bank_b_full (status_bank_b_full),
    .status_read_bank   (status_read_bank),
    .status_pass        (status_pass),
    .status_update_busy (update_busy),
    .status_symbols     (status_symbols),
    .event_symbol_done  (event_symbol_done),
    .event_pass_done    (event_pass_done),
    .read_address       (read_address),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .win_read_request   (win_read_request),
    .win_read_ack       (win_read_ack),
    .win_read_data      (win_read_data),
    .win_write_request  (win_write_request),
    .win_write_ack      (win_write_ack),
    .grp_read_request   (grp_read_request),
    .grp_read_ack       (grp_read_ack),
    .grp_read_data      (grp_read_data),
    .grp_write_request  (grp_write_request),
    .grp_write_ack      (grp_write_ack)
  );

  ine_sequencer u_seq (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .ctrl_run           (ctrl_run),
    .init_done          (init_done),
    .fill_bank          (fill_bank),
    .fill_allowed       (fill_allowed),
    .bank_filled        (bank_filled),
    .read_bank          (read_bank),
    .prefetch_start     (prefetch_start),
    .terms_primed       (terms_primed),
    .update_done        (update_done),
    .dec_in_valid       (dec_in_valid),
    .dec_in_ready       (dec_in_ready),
    .skid_empty         (skid_empty),
    .tone_delivered     (tone_delivered),
    .prefetch_busy      (prefetch_busy),
    .regen_busy         (regen_busy),
    .mixture_busy       (mixture_busy),
    .rescaler_busy      (rescaler_busy),
    .datapath_clk       (datapath_clk),
    .status_pass        (status_pass),
    .status_read_bank   (status_read_bank),
    .status_bank_a_full (status_bank_a_full),
    .status_bank_b_full (status_bank_b_full),
    .status_symbols     (status_symbols),
    .event_pass_done    (event_pass_done),
    .event_symbol_done  (event_symbol_done)
  );

  ine_sample_writer u_writer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .eq_valid     (eq_valid),
    .eq_data      (eq_data),
    .eq_ready     (eq_ready),
    .fill_bank    (fill_bank),
    .fill_allowed (fill_allowed),
    .bank_filled  (bank_filled),
    .sample_write (sample_write),
    .sample_bank  (sample_bank),
    .sample_tone  (sample_tone),
    .sample_data  (sample_data)
  );

  ine_prefetch #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_prefetch (
    .clk           (datapath_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .start         (prefetch_start),
    .bank          (read_bank),
    .terms_primed  (terms_primed),
    .busy          (prefetch_busy),
    .pf_read       (pf_read),
    .pf_bank       (pf_bank),
    .pf_tone       (pf_tone),
    .pf_read_valid (pf_read_valid),
    .pf_sample     (pf_sample),
    .pf_param      (pf_param),
    .group_vx      (group_vx),
    .group_t01     (group_t01),
    .group_t11     (group_t11),
    .sample_take   (sample_take),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_gain   (sample_gain),
    .terms_take    (terms_take),
    .term_a        (term_a),
    .term_bm       (term_bm),
    .term_be       (term_be),
    .term_rho      (term_rho),
    .term_vb       (term_vb),
    .term_q        (term_q)
  );

  ine_soft_regen u_regen (
    .clk            (datapath_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .dec_in_valid   (dec_in_valid),
    .dec_in_ready   (dec_in_ready),
    .dec_in_data    (dec_in_data),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_gain    (sample_gain),
    .sample_take    (sample_take),
    .residual_valid (residual_valid),
    .residual_i     (residual_i),
    .residual_q     (residual_q),
    .residual_gain  (residual_gain),
    .residual_llr   (residual_llr),
    .busy           (regen_busy)
  );

  ine_mixture u_mixture (
    .clk             (datapath_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .residual_valid  (residual_valid),
    .residual_i      (residual_i),
    .residual_q      (residual_q),
    .residual_gain   (residual_gain),
    .residual_llr    (residual_llr),
    .term_a          (term_a),
    .term_bm         (term_bm),
    .term_be         (term_be),
    .term_rho        (term_rho),
    .term_vb         (term_vb),
    .term_q          (term_q),
    .terms_take      (terms_take),
    .posterior_valid (posterior_valid),
    .posterior       (posterior),
    .posterior_rho   (posterior_rho),
    .posterior_llr   (posterior_llr),
    .wb_valid        (wb_valid),
    .wb_tone         (wb_tone),
    .wb_final        (wb_final),
    .wb_r            (wb_r),
    .wb_p            (wb_p),
    .wb_vb           (wb_vb),
    .wb_q            (wb_q),
    .busy            (mixture_busy)
  );

  ine_rescaler u_rescaler (
    .clk             (datapath_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .posterior_valid (posterior_valid),
    .posterior       (posterior),
    .posterior_rho   (posterior_rho),
    .posterior_llr   (posterior_llr),
    .llr_negate      (ctrl_llr_negate),
    .dec_out_valid   (dec_out_valid),
    .dec_out_data    (dec_out_data),
    .dec_out_ready   (dec_out_ready),
    .advance         (advance),
    .skid_empty      (skid_empty),
    .tone_delivered  (tone_delivered),
    .busy            (rescaler_busy)
  );

  ine_em_updater #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_em (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .ctrl_mu_shift     (ctrl_mu_shift),
    .wb_valid          (wb_valid),
    .wb_tone           (wb_tone),
    .wb_final          (wb_final),
    .wb_r              (wb_r),
    .wb_p              (wb_p),
    .wb_vb             (wb_vb),
    .wb_q              (wb_q),
    .resid_write       (resid_write),
    .resid_tone        (resid_tone),
    .resid_data        (resid_data),
    .param_write       (param_write),
    .param_tone        (param_tone),
    .param_data        (param_data),
    .update_busy       (update_busy),
    .update_done       (update_done),
    .group_vx          (group_vx),
    .group_t01         (group_t01),
    .group_t11         (group_t11),
    .grp_read_request  (grp_read_request),
    .grp_read_address  (read_address[5:0]),
    .grp_read_ack      (grp_read_ack),
    .grp_read_data     (grp_read_data),
    .grp_write_request (grp_write_request),
    .grp_write_address (write_address[5:0]),
    .grp_write_data    (write_data[23:0]),
    .grp_write_strobe  (write_strobe[2:0]),
    .grp_write_ack     (grp_write_ack)
  );

  ine_mem_ctrl u_mem (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .pf_read           (pf_read),
    .pf_bank           (pf_bank),
    .pf_tone           (pf_tone),
    .pf_read_valid     (pf_read_valid),
    .pf_sample         (pf_sample),
    .pf_param          (pf_param),
    .param_write       (param_write),
    .param_tone        (param_tone),
    .param_data        (param_data),
    .resid_write       (resid_write),
    .resid_tone        (resid_tone),
    .resid_data        (resid_data),
    .sample_write      (sample_write),
    .sample_bank       (sample_bank),
    .sample_tone       (sample_tone),
    .sample_data       (sample_data),
    .var_bg_init       (var_bg_init),
    .init_done         (init_done),
    .win_read_request  (win_read_request),
    .win_read_address  (read_address),
    .win_read_ack      (win_read_ack),
    .win_read_data     (win_read_data),
    .win_write_request (win_write_request),
    .win_write_address (write_address),
    .win_write_data    (write_data),
    .win_write_strobe  (write_strobe),
    .win_write_ack     (win_write_ack)
  );

endmodule
