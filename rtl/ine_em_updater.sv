// Background variance write-back, group accumulators and the group parameter update.
module ine_em_updater #(
  parameter int NUM_GROUPS = 16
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

  localparam int TONES         = 896;
  localparam int GROUP_SIZE    = (TONES + NUM_GROUPS - 1) / NUM_GROUPS;
  localparam int LAST_SIZE     = TONES - (NUM_GROUPS - 1) * GROUP_SIZE;
  localparam int GROUP_BITS    = $clog2(NUM_GROUPS);
  localparam int COUNT_WIDTH   = $clog2(GROUP_SIZE * 255 + 1);   // SP, N1, N11, N01
  localparam int EXCESS_WIDTH  = 25 + $clog2(GROUP_SIZE);        // SX, signed
  localparam int NUM_WIDTH     = (EXCESS_WIDTH - 1 < 30) ? EXCESS_WIDTH - 1 : 30;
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
  logic staging_clk;
  logic update_clk;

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
  logic                           s2_end;              // tone 895
  logic signed [24:0]             s2_excess;
  logic signed [32:0]             s2_excess_product;   // p d
  logic [7:0]                     s2_persist_term;     // (q p) >> 8
  logic [7:0]                     s2_onset_term;       // ((256 - q) p) >> 8
  logic signed [32:0]             excess_product;
  logic [15:0]                    persist_product;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]                    onset_product;       // low byte dropped
  /* verilator lint_on UNUSEDSIGNAL */

  logic                           s3_valid;
  logic [9:0]                     s3_tone;
  logic [7:0]                     s3_p;
  logic [23:0]                    s3_vb;
  logic signed [26:0]             s3_step;             // ((256 - p) d) >> (8 + mu_shift)

  logic                           s4_valid;
  logic [9:0]                     s4_tone;
  logic [7:0]                     s4_p;
  logic [23:0]                    s4_vb_new;

  logic [$clog2(GROUP_SIZE)-1:0]  tone_in_group;
  logic                           group_first;
  logic                           group_last;
  logic                           tone_end;

  logic signed [26:0]             vb_sum;
  logic [23:0]                    vb_new;

  // accumulators of the passing group
  logic [COUNT_WIDTH-1:0]         acc_sp;
  logic [COUNT_WIDTH-1:0]         acc_n1;
  logic [COUNT_WIDTH-1:0]         acc_n11;
  logic [COUNT_WIDTH-1:0]         acc_n01;
  logic signed [EXCESS_WIDTH-1:0] acc_sx;
  logic [GROUP_BITS-1:0]          acc_group;
  logic [COUNT_WIDTH-1:0]         next_sp;
  logic [COUNT_WIDTH-1:0]         next_n1;
  logic [COUNT_WIDTH-1:0]         next_n11;
  logic [COUNT_WIDTH-1:0]         next_n01;
  logic signed [EXCESS_WIDTH-1:0] next_sx;
  logic [NUM_WIDTH-1:0]           excess_clipped;
  logic                           handoff;

  // staged sums of the group being updated
  logic [COUNT_WIDTH-1:0]         staged_sp;
  logic [COUNT_WIDTH-1:0]         staged_n1;
  logic [COUNT_WIDTH-1:0]         staged_n11;
  logic [COUNT_WIDTH-1:0]         staged_n01;
  logic [NUM_WIDTH-1:0]           staged_excess;
  logic [GROUP_BITS-1:0]          staged_group;
  logic                           staged_last_group;
  logic [23:0]                    staged_tones;
  logic [23:0]                    staged_n0;
  logic                           vx_ok;
  logic                           t11_ok;
  logic                           t01_ok;

  // update pipeline
  logic [2:0]                     update_step;
  logic [1:0]                     issue_quantity;
  logic [1:0]                     product_quantity;
  logic [1:0]                     result_quantity;
  logic                           update_write;
  logic [23:0]                    denominator;
  logic                           denominator_ok;
  logic [23:0]                    recip_value;
  logic [15:0]                    recip_mantissa;
  logic [4:0]                     recip_exponent;
  logic [NUM_WIDTH-1:0]           numerator;
  logic [PRODUCT_WIDTH-1:0]       m_product;
  logic [5:0]                     m_shift;
  logic [PRODUCT_WIDTH-1:0]       quotient;
  logic [23:0]                    quotient_clamped;
  logic [23:0]                    result_vx;
  logic [7:0]                     result_t11;
  logic [7:0]                     result_t01;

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

  ine_clock_gate u_staging_gate (
    .clk         (unit_clk),
    .enable      (handoff),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  ine_clock_gate u_update_gate (
    .clk         (unit_clk),
    .enable      (update_busy),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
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

  assign tone_end    = (s1_tone == 10'(TONES - 1));
  assign group_first = (tone_in_group == '0);
  assign group_last  = (tone_in_group == ($clog2(GROUP_SIZE))'(GROUP_SIZE - 1)) | tone_end;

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
      s2_end            <= 1'b0;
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
      s2_end            <= tone_end;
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
      s3_step  <= 27'(($signed({s2_excess, 8'd0}) - 34'(s2_excess_product)) >>> (5'd8 + {1'b0, ctrl_mu_shift}));
    end
  end

  // STAGE 4: NEW BACKGROUND VARIANCE
  // The old value s3_vb and the new one stand side by side here, where the
  // threshold of the next revision selects between them.
  assign vb_sum = $signed({3'b000, s3_vb}) + s3_step;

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
      s4_vb_new <= '0;
    end else begin
      s4_valid  <= s3_valid;
      s4_tone   <= s3_tone;
      s4_p      <= s3_p;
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
  assign next_sp  = (s2_first ? '0 : acc_sp) + COUNT_WIDTH'(s2_p);
  assign next_n1  = (s2_first ? '0 : acc_n1) + COUNT_WIDTH'(s2_q);
  assign next_n11 = (s2_first ? '0 : acc_n11) + COUNT_WIDTH'(s2_persist_term);
  assign next_n01 = (s2_first ? '0 : acc_n01) + COUNT_WIDTH'(s2_onset_term);
  assign next_sx  = (s2_first ? '0 : acc_sx) + EXCESS_WIDTH'($signed(s2_excess_product[32:8]));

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

  // STAGING
  // The group's sums move to the staging register with its last tone, so the
  // accumulators are free for the next group in the following cycle.
  assign handoff = s2_valid & s2_last;

  always_comb begin
    if (next_sx < 0)
      excess_clipped = '0;
    else if (EXCESS_WIDTH - 1 > NUM_WIDTH && next_sx > $signed({{(EXCESS_WIDTH - NUM_WIDTH){1'b0}}, {NUM_WIDTH{1'b1}}}))
      excess_clipped = '1;
    else
      excess_clipped = NUM_WIDTH'(next_sx);
  end

  always_ff @(posedge writeback_clk or negedge reset_n) begin
    if (!reset_n)
      acc_group <= '0;
    else if (handoff)
      acc_group <= s2_end ? '0 : acc_group + 1'b1;
  end

  always_ff @(posedge staging_clk or negedge reset_n) begin
    if (!reset_n) begin
      staged_sp     <= '0;
      staged_n1     <= '0;
      staged_n11    <= '0;
      staged_n01    <= '0;
      staged_excess <= '0;
      staged_group  <= '0;
    end else begin
      staged_sp     <= next_sp;
      staged_n1     <= next_n1;
      staged_n11    <= next_n11;
      staged_n01    <= next_n01;
      staged_excess <= excess_clipped;
      staged_group  <= acc_group;
    end
  end

  assign staged_last_group = (staged_group == GROUP_BITS'(NUM_GROUPS - 1));
  assign staged_tones      = staged_last_group ? 24'(LAST_SIZE) : 24'(GROUP_SIZE);
  assign staged_n0         = (staged_tones << 8) - 24'(staged_n1);

  // A quantity whose denominator is under 256 keeps its old value.
  assign vx_ok  = (staged_sp >= COUNT_WIDTH'(256));
  assign t11_ok = (staged_n1 >= COUNT_WIDTH'(256));
  assign t01_ok = (staged_n0 >= 24'd256);

  // UPDATE SEQUENCE
  // Steps 0 to 3 issue vx over SP, t11 over N1, t01 over N0 and the prior
  // over the tone count into the reciprocal. Each product follows three steps
  // later and its quotient one step after that, so the prior's quotient and
  // the write of all four values fall in step 7. The step count runs only
  // while busy, so it is back at 0 after every write.
  assign issue_quantity   = update_step[1:0];
  assign product_quantity = update_step[1:0] + 2'd1;
  assign result_quantity  = update_step[1:0];
  assign update_write     = update_busy & (update_step == 3'd7);

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      update_busy <= 1'b0;
      update_done <= 1'b0;
    end else begin
      update_done <= update_write & staged_last_group;
      if (handoff)
        update_busy <= 1'b1;
      else if (update_write)
        update_busy <= 1'b0;
    end
  end

  always_ff @(posedge update_clk or negedge reset_n) begin
    if (!reset_n)
      update_step <= '0;
    else
      update_step <= update_step + 3'd1;
  end

  // RECIPROCAL
  always_comb begin
    case (issue_quantity)
      QUANTITY_VX:  denominator = 24'(staged_sp);
      QUANTITY_T11: denominator = 24'(staged_n1);
      QUANTITY_T01: denominator = staged_n0;
      default:      denominator = staged_tones;
    endcase
  end

  // Bit 8 is forced on a denominator under 256, whose quotient is not used,
  // so that the reciprocal never sees zero.
  assign denominator_ok = (issue_quantity == QUANTITY_PRIOR) | (denominator >= 24'd256);
  assign recip_value    = denominator | {15'd0, ~denominator_ok, 8'd0};

  ine_recip u_recip (
    .clk      (update_clk),
    .reset_n  (reset_n),
    .advance  (1'b1),
    .value    (recip_value),
    .mantissa (recip_mantissa),
    .exponent (recip_exponent)
  );

  // PRODUCT
  always_comb begin
    case (product_quantity)
      QUANTITY_VX:  numerator = staged_excess;
      QUANTITY_T11: numerator = NUM_WIDTH'(staged_n11);
      QUANTITY_T01: numerator = NUM_WIDTH'(staged_n01);
      default:      numerator = NUM_WIDTH'(staged_sp);
    endcase
  end

  always_ff @(posedge update_clk or negedge reset_n) begin
    if (!reset_n) begin
      m_product <= '0;
      m_shift   <= '0;
    end else begin
      m_product <= numerator * recip_mantissa;
      m_shift   <= {1'b0, recip_exponent} + ((product_quantity == QUANTITY_PRIOR) ? 6'd16 : 6'd8);
    end
  end

  // SCALE AND CLAMP
  assign quotient = m_product >> m_shift;

  always_comb begin
    if (result_quantity == QUANTITY_VX) begin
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

  // RESULTS
  // vx, t11 and t01 wait here for the prior, so that all four reach the
  // group's registers in one cycle and a read never sees half an update.
  always_ff @(posedge update_clk or negedge reset_n) begin
    if (!reset_n) begin
      result_vx  <= '0;
      result_t11 <= '0;
      result_t01 <= '0;
    end else if (update_step[2]) begin
      case (result_quantity)
        QUANTITY_VX:  result_vx  <= quotient_clamped;
        QUANTITY_T11: result_t11 <= quotient_clamped[7:0];
        QUANTITY_T01: result_t01 <= quotient_clamped[7:0];
        default: ;
      endcase
    end
  end

  // REGISTER REQUESTS
  // A request to the group being updated waits until its update is written.
  // Any request also gives way in the cycle of the update write, which takes
  // the register bus, and a waiting read goes before a write.
  assign read_group  = GROUP_BITS'(grp_read_address[5:1]);
  assign write_group = GROUP_BITS'(grp_write_address[5:1]);
  assign read_go     = grp_read_request & ~grp_read_ack & ~update_write
                     & ~(update_busy & (read_group == staged_group));
  assign write_go    = grp_write_request & ~grp_write_ack & ~update_write
                     & ~(update_busy & (write_group == staged_group)) & ~read_go;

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
  assign bank_write = update_write | write_go;

  always_comb begin
    if (update_write)
      bank_select = staged_group;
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
      if (vx_ok)
        bus_vx = result_vx;
      if (t11_ok)
        bus_t11 = result_t11;
      if (t01_ok)
        bus_t01 = result_t01;
      bus_prior = quotient_clamped[7:0];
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
