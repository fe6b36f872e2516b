// Background variance write-back, group accumulators and the per-symbol group parameter update.
module ine_em_updater #(
  parameter int NUM_GROUPS = 28
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  input  logic [3:0]               ctrl_mu_shift,

  input  logic                     wb_valid,
  input  logic [9:0]               wb_tone,
  input  logic                     wb_final,
  input  logic [23:0]              wb_r,
  input  logic [7:0]               wb_p,
  input  logic [23:0]              wb_vb,
  input  logic [7:0]               wb_q,

  output logic                     resid_write,
  output logic [9:0]               resid_tone,
  output logic [31:0]              resid_data,
  output logic                     param_write,
  output logic [9:0]               param_tone,
  output logic [31:0]              param_data,

  output logic                     update_busy,
  output logic                     update_done,

  output logic [NUM_GROUPS*24-1:0] group_vx,
  output logic [NUM_GROUPS*8-1:0]  group_t01,
  output logic [NUM_GROUPS*8-1:0]  group_t11,

  input  logic                     grp_read_request,
  input  logic [5:0]               grp_read_address,
  output logic                     grp_read_ack,
  output logic [23:0]              grp_read_data,
  input  logic                     grp_write_request,
  input  logic [5:0]               grp_write_address,
  input  logic [23:0]              grp_write_data,
  input  logic [2:0]               grp_write_strobe,
  output logic                     grp_write_ack
);

  localparam int TONES        = 896;
  localparam int GROUP_SIZE   = (TONES + NUM_GROUPS - 1) / NUM_GROUPS;
  localparam int LAST_SIZE    = TONES - (NUM_GROUPS - 1) * GROUP_SIZE;
  localparam int GROUP_BITS   = $clog2(NUM_GROUPS);
  localparam int COUNT_WIDTH  = $clog2(GROUP_SIZE * 255 + 1);   // SP, N1, N11, N01
  localparam int EXCESS_WIDTH = 25 + $clog2(GROUP_SIZE);        // SX, signed
  localparam int NUM_WIDTH    = (EXCESS_WIDTH - 1 < 30) ? EXCESS_WIDTH - 1 : 30;
  localparam int SUM_WIDTH    = 4 * COUNT_WIDTH + EXCESS_WIDTH;
  localparam int PRODUCT_WIDTH = NUM_WIDTH + 16;

  localparam logic [23:0] VX_RESET    = 24'h010000;
  localparam logic [7:0]  T01_RESET   = 8'd8;
  localparam logic [7:0]  T11_RESET   = 8'd128;
  localparam logic [7:0]  PRIOR_RESET = 8'd8;

  localparam logic [1:0]  QUANTITY_VX    = 2'd0;
  localparam logic [1:0]  QUANTITY_T11   = 2'd1;
  localparam logic [1:0]  QUANTITY_T01   = 2'd2;
  localparam logic [1:0]  QUANTITY_PRIOR = 2'd3;

  logic unit_clk;
  logic writeback_clk;
  logic sums_clk;

  // write-back pipeline
  logic                           s1_valid;
  logic [9:0]                     s1_tone;
  logic [7:0]                     s1_p;
  logic [7:0]                     s1_q;
  logic [23:0]                    s1_vb;
  logic signed [24:0]             s1_excess;           // d = r - vb

  logic                           s2_valid;
  logic [9:0]                     s2_tone;
  logic [7:0]                     s2_p;
  logic [7:0]                     s2_q;
  logic [23:0]                    s2_vb;
  logic                           s2_first;
  logic                           s2_last;
  logic signed [24:0]             s2_excess;
  logic signed [32:0]             s2_excess_product;   // p d
  logic [7:0]                     s2_persist_term;     // (q p) >> 8
  logic [7:0]                     s2_onset_term;       // ((256 - q) p) >> 8
  logic signed [32:0]             excess_product;
  logic [15:0]                    persist_product;
  logic [15:0]                    onset_product;

  logic                           s3_valid;
  logic [9:0]                     s3_tone;
  logic [7:0]                     s3_p;
  logic [23:0]                    s3_vb;
  logic signed [33:0]             s3_step;             // (256 - p) d

  logic                           s4_valid;
  logic [9:0]                     s4_tone;
  logic [7:0]                     s4_p;
  logic [23:0]                    s4_vb;               // kept beside vb' for the ECO
  logic [23:0]                    s4_vb_new;

  logic [$clog2(GROUP_SIZE)-1:0]  tone_in_group;
  logic                           group_first;
  logic                           group_last;

  logic signed [26:0]             vb_sum;
  logic [23:0]                    vb_new;

  // accumulators
  logic [COUNT_WIDTH-1:0]         acc_sp;
  logic [COUNT_WIDTH-1:0]         acc_n1;
  logic [COUNT_WIDTH-1:0]         acc_n11;
  logic [COUNT_WIDTH-1:0]         acc_n01;
  logic signed [EXCESS_WIDTH-1:0] acc_sx;
  logic [COUNT_WIDTH-1:0]         next_sp;
  logic [COUNT_WIDTH-1:0]         next_n1;
  logic [COUNT_WIDTH-1:0]         next_n11;
  logic [COUNT_WIDTH-1:0]         next_n01;
  logic signed [EXCESS_WIDTH-1:0] next_sx;

  // group sums, oldest group at entry 0
  logic [SUM_WIDTH-1:0]           sums [NUM_GROUPS];
  logic                           sums_push;
  logic                           sums_pop;
  logic [COUNT_WIDTH-1:0]         head_sp;
  logic [COUNT_WIDTH-1:0]         head_n1;
  logic [COUNT_WIDTH-1:0]         head_n11;
  logic [COUNT_WIDTH-1:0]         head_n01;
  logic signed [EXCESS_WIDTH-1:0] head_sx;

  // update issue
  logic                           update_start;
  logic                           issue_active;
  logic [GROUP_BITS-1:0]          issue_group;
  logic [1:0]                     issue_quantity;
  logic                           issue_last_group;
  logic [23:0]                    group_tones;
  logic [23:0]                    denominator;
  logic                           denominator_ok;
  logic [NUM_WIDTH-1:0]           numerator;
  logic [NUM_WIDTH-1:0]           excess_clipped;
  logic [23:0]                    recip_value;
  logic [15:0]                    recip_mantissa;
  logic [4:0]                     recip_exponent;

  // update pipeline: three reciprocal stages, product, result
  logic [2:0]                     u_valid;
  logic [NUM_WIDTH-1:0]           u_numerator [3];
  logic [1:0]                     u_quantity  [3];
  logic [2:0]                     u_ok;
  logic [GROUP_BITS-1:0]          u_group     [3];
  logic [2:0]                     u_final;

  logic                           m_valid;
  logic [PRODUCT_WIDTH-1:0]       m_product;
  logic [5:0]                     m_shift;
  logic [1:0]                     m_quantity;
  logic                           m_ok;
  logic [GROUP_BITS-1:0]          m_group;
  logic                           m_final;

  logic [PRODUCT_WIDTH-1:0]       quotient;
  logic [23:0]                    quotient_clamped;

  logic                           r_valid;
  logic [23:0]                    r_value;
  logic [1:0]                     r_quantity;
  logic                           r_ok;
  logic [GROUP_BITS-1:0]          r_group;
  logic                           r_final;

  logic [23:0]                    staged_vx;
  logic [7:0]                     staged_t11;
  logic [7:0]                     staged_t01;
  logic                           staged_vx_ok;
  logic                           staged_t11_ok;
  logic                           staged_t01_ok;

  // group registers
  logic [23:0]                    bank_vx    [NUM_GROUPS];
  logic [7:0]                     bank_t01   [NUM_GROUPS];
  logic [7:0]                     bank_t11   [NUM_GROUPS];
  logic [7:0]                     bank_prior [NUM_GROUPS];
  logic [GROUP_BITS-1:0]          bank_select;
  logic [23:0]                    current_vx;
  logic [7:0]                     current_t01;
  logic [7:0]                     current_t11;
  logic [7:0]                     current_prior;
  logic                           bank_write;
  logic                           update_write;
  logic [23:0]                    bus_vx;
  logic [7:0]                     bus_t01;
  logic [7:0]                     bus_t11;
  logic [7:0]                     bus_prior;

  // register requests
  logic                           read_go;
  logic                           write_go;
  logic [GROUP_BITS-1:0]          read_group;
  logic [GROUP_BITS-1:0]          write_group;
  logic [23:0]                    merged_vx;
  logic [7:0]                     merged_t01;
  logic [7:0]                     merged_t11;

  // CLOCK GATES
  ine_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (wb_valid | s1_valid | s2_valid | s3_valid | s4_valid | resid_write | param_write
                  | update_busy | update_done | grp_read_request | grp_write_request
                  | grp_read_ack | grp_write_ack),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  ine_clock_gate u_writeback_gate (
    .clk         (unit_clk),
    .enable      ((wb_valid & wb_final) | s1_valid | s2_valid | s3_valid | s4_valid),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  ine_clock_gate u_sums_gate (
    .clk         (unit_clk),
    .enable      (sums_push | sums_pop),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  // RESIDUAL WRITE
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      resid_write <= 1'b0;
      resid_tone  <= '0;
      resid_data  <= '0;
    end else begin
      resid_write <= wb_valid;
      resid_tone  <= wb_tone;
      resid_data  <= {wb_p, wb_r};
    end
  end

  // STAGE 1: EXCESS
  always_ff @(posedge writeback_clk or negedge reset_n) begin
    if (!reset_n) begin
      s1_valid        <= 1'b0;
      s1_tone         <= '0;
      s1_p            <= '0;
      s1_q            <= '0;
      s1_vb           <= '0;
      s1_excess       <= '0;
    end else begin
      s1_valid        <= wb_valid & wb_final;
      s1_tone         <= wb_tone;
      s1_p            <= wb_p;
      s1_q            <= wb_q;
      s1_vb           <= wb_vb;
      s1_excess       <= $signed({1'b0, wb_r}) - $signed({1'b0, wb_vb});
    end
  end

  // STAGE 2: PRODUCTS AND GROUP COUNT
  // The weights 256 - p and 256 - q are not multiplied out: (256 - p) d is
  // formed as 256 d - p d, and (256 - q) p as 256 p - q p.
  assign excess_product  = $signed({1'b0, s1_p}) * s1_excess;
  assign persist_product = s1_q * s1_p;
  assign onset_product   = {s1_p, 8'd0} - persist_product;

  assign group_first = (tone_in_group == '0);
  assign group_last  = (tone_in_group == ($clog2(GROUP_SIZE))'(GROUP_SIZE - 1))
                     | (s1_tone == 10'(TONES - 1));

  always_ff @(posedge writeback_clk or negedge reset_n) begin
    if (!reset_n) begin
      tone_in_group     <= '0;
      s2_valid          <= 1'b0;
      s2_tone           <= '0;
      s2_p              <= '0;
      s2_q              <= '0;
      s2_vb             <= '0;
      s2_first          <= 1'b0;
      s2_last           <= 1'b0;
      s2_excess         <= '0;
      s2_excess_product <= '0;
      s2_persist_term   <= '0;
      s2_onset_term     <= '0;
    end else begin
      if (s1_valid)
        tone_in_group <= group_last ? '0 : tone_in_group + 1'b1;
      s2_valid          <= s1_valid;
      s2_tone           <= s1_tone;
      s2_p              <= s1_p;
      s2_q              <= s1_q;
      s2_vb             <= s1_vb;
      s2_first          <= group_first;
      s2_last           <= group_last;
      s2_excess         <= s1_excess;
      s2_excess_product <= excess_product;
      s2_persist_term   <= persist_product[15:8];
      s2_onset_term     <= onset_product[15:8];
    end
  end

  // STAGE 3: BACKGROUND STEP
  always_ff @(posedge writeback_clk or negedge reset_n) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
      s3_tone  <= '0;
      s3_p     <= '0;
      s3_vb    <= '0;
      s3_step  <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_tone  <= s2_tone;
      s3_p     <= s2_p;
      s3_vb    <= s2_vb;
      s3_step  <= ($signed({s2_excess, 8'd0}) - 34'(s2_excess_product));
    end
  end

  // STAGE 4: NEW BACKGROUND VARIANCE
  assign vb_sum = $signed({3'b000, s3_vb}) + 27'(s3_step >>> (5'd8 + {1'b0, ctrl_mu_shift}));

  always_comb begin
    if (vb_sum < 27'sd16)
      vb_new = 24'd16;
    else if (vb_sum > 27'sd16777215)
      vb_new = 24'hffffff;
    else
      vb_new = vb_sum[23:0];
  end

  always_ff @(posedge writeback_clk or negedge reset_n) begin
    if (!reset_n) begin
      s4_valid  <= 1'b0;
      s4_tone   <= '0;
      s4_p      <= '0;
      s4_vb     <= '0;
      s4_vb_new <= '0;
    end else begin
      s4_valid  <= s3_valid;
      s4_tone   <= s3_tone;
      s4_p      <= s3_p;
      s4_vb     <= s3_vb;
      s4_vb_new <= vb_new;
    end
  end

  // PARAMETER WRITE
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      param_write <= 1'b0;
      param_tone  <= '0;
      param_data  <= '0;
    end else begin
      param_write <= s4_valid;
      param_tone  <= s4_tone;
      param_data  <= {s4_p, s4_vb_new};
    end
  end

  // ACCUMULATORS
  assign next_sp     = (s2_first ? '0 : acc_sp) + COUNT_WIDTH'(s2_p);
  assign next_n1     = (s2_first ? '0 : acc_n1) + COUNT_WIDTH'(s2_q);
  assign next_n11    = (s2_first ? '0 : acc_n11) + COUNT_WIDTH'(s2_persist_term);
  assign next_n01    = (s2_first ? '0 : acc_n01) + COUNT_WIDTH'(s2_onset_term);
  assign next_sx     = (s2_first ? '0 : acc_sx) + EXCESS_WIDTH'($signed(s2_excess_product[32:8]));

  always_ff @(posedge writeback_clk or negedge reset_n) begin
    if (!reset_n) begin
      acc_sp  <= '0;
      acc_n1  <= '0;
      acc_n11 <= '0;
      acc_n01 <= '0;
      acc_sx  <= '0;
    end else if (s2_valid) begin
      acc_sp  <= next_sp;
      acc_n1  <= next_n1;
      acc_n11 <= next_n11;
      acc_n01 <= next_n01;
      acc_sx  <= next_sx;
    end
  end

  // GROUP SUMS
  // A group's sums enter at the tail when its last tone is accumulated, and
  // the update takes them from the head, so no group multiplexer is needed.
  assign sums_push = s2_valid & s2_last;
  assign sums_pop  = issue_active & (issue_quantity == QUANTITY_PRIOR);

  always_ff @(posedge sums_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int g = 0; g < NUM_GROUPS; g++)
        sums[g] <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS - 1; g++)
        sums[g] <= sums[g + 1];
      sums[NUM_GROUPS - 1] <= {next_sp, next_n1, next_n11, next_n01, next_sx};
    end
  end

  assign {head_sp, head_n1, head_n11, head_n01, head_sx} = sums[0];

  // UPDATE ISSUE
  // One quantity a cycle into the reciprocal: vx over SP, t11 over N1, t01
  // over N0 and the prior over the group's tone count.
  assign update_start     = s2_valid & (s2_tone == 10'(TONES - 1));
  assign issue_last_group = (issue_group == GROUP_BITS'(NUM_GROUPS - 1));
  assign group_tones      = issue_last_group ? 24'(LAST_SIZE) : 24'(GROUP_SIZE);

  always_comb begin
    if (head_sx < 0)
      excess_clipped = '0;
    else if (EXCESS_WIDTH - 1 > NUM_WIDTH && head_sx > $signed({{(EXCESS_WIDTH - NUM_WIDTH){1'b0}}, {NUM_WIDTH{1'b1}}}))
      excess_clipped = '1;
    else
      excess_clipped = NUM_WIDTH'(head_sx);
  end

  always_comb begin
    case (issue_quantity)
      QUANTITY_VX: begin
        denominator = 24'(head_sp);
        numerator   = excess_clipped;
      end
      QUANTITY_T11: begin
        denominator = 24'(head_n1);
        numerator   = NUM_WIDTH'(head_n11);
      end
      QUANTITY_T01: begin
        denominator = (group_tones << 8) - 24'(head_n1);
        numerator   = NUM_WIDTH'(head_n01);
      end
      default: begin
        denominator = group_tones;
        numerator   = NUM_WIDTH'(head_sp);
      end
    endcase
  end

  // A denominator under 256 keeps the old value. Bit 8 is forced then, so
  // that the reciprocal never sees zero.
  assign denominator_ok = (issue_quantity == QUANTITY_PRIOR) | (denominator >= 24'd256);
  assign recip_value    = denominator | {15'd0, ~denominator_ok, 8'd0};

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      update_busy    <= 1'b0;
      update_done    <= 1'b0;
      issue_active   <= 1'b0;
      issue_group    <= '0;
      issue_quantity <= '0;
    end else begin
      update_done <= r_valid & r_final;
      if (update_start)
        update_busy <= 1'b1;
      else if (r_valid & r_final)
        update_busy <= 1'b0;

      if (update_start) begin
        issue_active   <= 1'b1;
        issue_group    <= '0;
        issue_quantity <= QUANTITY_VX;
      end else if (issue_active) begin
        issue_quantity <= issue_quantity + 2'd1;
        if (issue_quantity == QUANTITY_PRIOR) begin
          issue_group <= issue_group + 1'b1;
          if (issue_last_group)
            issue_active <= 1'b0;
        end
      end
    end
  end

  // RECIPROCAL
  ine_recip u_recip (
    .clk      (unit_clk),
    .reset_n  (reset_n),
    .advance  (update_busy),
    .value    (recip_value),
    .mantissa (recip_mantissa),
    .exponent (recip_exponent)
  );

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      u_valid <= '0;
      u_ok    <= '0;
      u_final <= '0;
      for (int i = 0; i < 3; i++) begin
        u_numerator[i] <= '0;
        u_quantity[i]  <= '0;
        u_group[i]     <= '0;
      end
    end else begin
      u_valid        <= {u_valid[1:0], issue_active};
      u_ok           <= {u_ok[1:0], denominator_ok};
      u_final        <= {u_final[1:0], issue_last_group & (issue_quantity == QUANTITY_PRIOR)};
      u_numerator[0] <= numerator;
      u_quantity[0]  <= issue_quantity;
      u_group[0]     <= issue_group;
      for (int i = 1; i < 3; i++) begin
        u_numerator[i] <= u_numerator[i - 1];
        u_quantity[i]  <= u_quantity[i - 1];
        u_group[i]     <= u_group[i - 1];
      end
    end
  end

  // PRODUCT
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      m_valid    <= 1'b0;
      m_product  <= '0;
      m_shift    <= '0;
      m_quantity <= '0;
      m_ok       <= 1'b0;
      m_group    <= '0;
      m_final    <= 1'b0;
    end else begin
      m_valid    <= u_valid[2];
      m_product  <= u_numerator[2] * recip_mantissa;
      m_shift    <= {1'b0, recip_exponent} + ((u_quantity[2] == QUANTITY_PRIOR) ? 6'd16 : 6'd8);
      m_quantity <= u_quantity[2];
      m_ok       <= u_ok[2];
      m_group    <= u_group[2];
      m_final    <= u_final[2];
    end
  end

  // SCALE AND CLAMP
  assign quotient = m_product >> m_shift;

  always_comb begin
    if (m_quantity == QUANTITY_VX) begin
      if (quotient < PRODUCT_WIDTH'(16))
        quotient_clamped = 24'd16;
      else if (quotient > PRODUCT_WIDTH'(24'hffffff))
        quotient_clamped = 24'hffffff;
      else
        quotient_clamped = quotient[23:0];
    end else begin
      if (quotient < PRODUCT_WIDTH'(1))
        quotient_clamped = 24'd1;
      else if (quotient > PRODUCT_WIDTH'(255))
        quotient_clamped = 24'd255;
      else
        quotient_clamped = quotient[23:0];
    end
  end

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      r_valid    <= 1'b0;
      r_value    <= '0;
      r_quantity <= '0;
      r_ok       <= 1'b0;
      r_group    <= '0;
      r_final    <= 1'b0;
    end else begin
      r_valid    <= m_valid;
      r_value    <= quotient_clamped;
      r_quantity <= m_quantity;
      r_ok       <= m_ok;
      r_group    <= m_group;
      r_final    <= m_final;
    end
  end

  // STAGING
  // A group's four results are written together with its prior, so a
  // register read never sees half an update.
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      staged_vx     <= '0;
      staged_t11    <= '0;
      staged_t01    <= '0;
      staged_vx_ok  <= 1'b0;
      staged_t11_ok <= 1'b0;
      staged_t01_ok <= 1'b0;
    end else if (r_valid) begin
      case (r_quantity)
        QUANTITY_VX: begin
          staged_vx    <= r_value;
          staged_vx_ok <= r_ok;
        end
        QUANTITY_T11: begin
          staged_t11    <= r_value[7:0];
          staged_t11_ok <= r_ok;
        end
        QUANTITY_T01: begin
          staged_t01    <= r_value[7:0];
          staged_t01_ok <= r_ok;
        end
        default: ;
      endcase
    end
  end

  // REGISTER REQUESTS
  // Requests wait while the update runs, and a waiting read goes first.
  assign read_group  = GROUP_BITS'(grp_read_address[5:1]);
  assign write_group = GROUP_BITS'(grp_write_address[5:1]);
  assign read_go     = grp_read_request & ~grp_read_ack & ~update_busy;
  assign write_go    = grp_write_request & ~grp_write_ack & ~update_busy & ~read_go;

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      grp_read_ack  <= 1'b0;
      grp_read_data <= '0;
      grp_write_ack <= 1'b0;
    end else begin
      if (read_go) begin
        grp_read_ack  <= 1'b1;
        grp_read_data <= grp_read_address[0] ? {current_prior, current_t11, current_t01} : current_vx;
      end else if (!grp_read_request) begin
        grp_read_ack <= 1'b0;
      end

      if (write_go)
        grp_write_ack <= 1'b1;
      else if (!grp_write_request)
        grp_write_ack <= 1'b0;
    end
  end

  // GROUP REGISTER WRITE
  assign update_write = r_valid & (r_quantity == QUANTITY_PRIOR);
  assign bank_write   = update_write | write_go;

  always_comb begin
    if (update_busy)
      bank_select = r_group;
    else if (read_go)
      bank_select = read_group;
    else
      bank_select = write_group;
  end

  always_comb begin
    current_vx    = '0;
    current_t01   = '0;
    current_t11   = '0;
    current_prior = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (bank_select == GROUP_BITS'(g)) begin
        current_vx    = bank_vx[g];
        current_t01   = bank_t01[g];
        current_t11   = bank_t11[g];
        current_prior = bank_prior[g];
      end
    end
  end

  always_comb begin
    merged_vx[7:0]   = grp_write_strobe[0] ? grp_write_data[7:0] : current_vx[7:0];
    merged_vx[15:8]  = grp_write_strobe[1] ? grp_write_data[15:8] : current_vx[15:8];
    merged_vx[23:16] = grp_write_strobe[2] ? grp_write_data[23:16] : current_vx[23:16];
    merged_t01       = grp_write_strobe[0] ? grp_write_data[7:0] : current_t01;
    merged_t11       = grp_write_strobe[1] ? grp_write_data[15:8] : current_t11;
  end

  always_comb begin
    bus_vx    = current_vx;
    bus_t01   = current_t01;
    bus_t11   = current_t11;
    bus_prior = current_prior;
    if (update_write) begin
      if (staged_vx_ok)
        bus_vx = staged_vx;
      if (staged_t11_ok)
        bus_t11 = staged_t11;
      if (staged_t01_ok)
        bus_t01 = staged_t01;
      bus_prior = r_value[7:0];
    end else if (!grp_write_address[0]) begin
      bus_vx = (merged_vx < 24'd16) ? 24'd16 : merged_vx;
    end else begin
      bus_t01 = (merged_t01 == 8'd0) ? 8'd1 : merged_t01;
      bus_t11 = (merged_t11 == 8'd0) ? 8'd1 : merged_t11;
    end
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    logic bank_clk;

    ine_clock_gate u_bank_gate (
      .clk         (unit_clk),
      .enable      (bank_write & (bank_select == GROUP_BITS'(g))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge reset_n) begin
      if (!reset_n) begin
        bank_vx[g]    <= VX_RESET;
        bank_t01[g]   <= T01_RESET;
        bank_t11[g]   <= T11_RESET;
        bank_prior[g] <= PRIOR_RESET;
      end else begin
        bank_vx[g]    <= bus_vx;
        bank_t01[g]   <= bus_t01;
        bank_t11[g]   <= bus_t11;
        bank_prior[g] <= bus_prior;
      end
    end

    assign group_vx[g*24 +: 24] = bank_vx[g];
    assign group_t01[g*8 +: 8]  = bank_t01[g];
    assign group_t11[g*8 +: 8]  = bank_t11[g];
  end

endmodule
