// AXI4-Lite registers, interrupt, and the requests to the memory window and group registers.
module ine_regs #(
  parameter int NUM_GROUPS = 16
) (
  input  logic        axi_clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  output logic        ctrl_run,
  output logic        ctrl_llr_negate,
  output logic [3:0]  ctrl_mu_shift,
  output logic [23:0] var_bg_init,

  input  logic        status_ready,
  input  logic        status_bank_a_full,
  input  logic        status_bank_b_full,
  input  logic        status_read_bank,
  input  logic [1:0]  status_pass,
  input  logic        status_update_busy,
  input  logic [15:0] status_symbols,
  input  logic        event_symbol_done,
  input  logic        event_pass_done,

  output logic [11:0] read_address,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,

  output logic        win_read_request,
  input  logic        win_read_ack,
  input  logic [31:0] win_read_data,
  output logic        win_write_request,
  input  logic        win_write_ack,

  output logic        grp_read_request,
  input  logic        grp_read_ack,
  input  logic [23:0] grp_read_data,
  output logic        grp_write_request,
  input  logic        grp_write_ack
);

  localparam int GROUP_SIZE = (896 + NUM_GROUPS - 1) / NUM_GROUPS;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef enum logic [3:0] {
    TARGET_CTRL,
    TARGET_STATUS,
    TARGET_IRQ_STATUS,
    TARGET_IRQ_ENABLE,
    TARGET_VAR_BG_INIT,
    TARGET_CONFIG,
    TARGET_GROUP,
    TARGET_WINDOW,
    TARGET_NONE
  } target_t;

  // A register offset with bits [1:0] set is not in the table, while the
  // window takes any byte address of its words.
  function automatic target_t decode(input logic [15:0] address);
    target_t target;
    target = TARGET_NONE;
    if (address[15]) begin
      if (!address[14])
        target = TARGET_WINDOW;
    end else if (address[1:0] != 2'b00) begin
      target = TARGET_NONE;
    end else if (address[14:8] == 7'h01) begin
      if (32'(address[7:3]) < NUM_GROUPS)
        target = TARGET_GROUP;
    end else if (address[14:8] == 7'h00) begin
      case (address[7:2])
        6'd0:    target = TARGET_CTRL;
        6'd1:    target = TARGET_STATUS;
        6'd2:    target = TARGET_IRQ_STATUS;
        6'd3:    target = TARGET_IRQ_ENABLE;
        6'd4:    target = TARGET_VAR_BG_INIT;
        6'd5:    target = TARGET_CONFIG;
        default: target = TARGET_NONE;
      endcase
    end
    return target;
  endfunction

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:0] aw_address;
  logic [15:0] ar_address;

  target_t     write_target;
  target_t     read_target;
  logic        write_pending;
  logic        read_pending;
  logic        write_start;
  logic        read_start;
  logic        write_finish;
  logic        read_finish;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_value;
  logic [31:0] register_value;

  logic        config_write;
  logic [23:0] var_bg_merged;
  logic [23:0] var_bg_clamped;
  logic        config_clk;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic        rdata_clk;

  logic [1:0]  irq_enable;
  logic [1:0]  irq_status;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable_next;
  logic [1:0]  irq_clear;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_done  = s_axi_bvalid & s_axi_bready;
  assign r_done  = s_axi_rvalid & s_axi_rready;

  // CHANNEL CAPTURE
  // One write and one read are taken at a time. Ready returns after the
  // response, and stays low while the domain is in reset.
  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      ar_held       <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_held       <= (aw_held | aw_take) & ~b_done;
      w_held        <= (w_held | w_take) & ~b_done;
      ar_held       <= (ar_held | ar_take) & ~r_done;
      s_axi_awready <= ~((aw_held | aw_take) & ~b_done);
      s_axi_wready  <= ~((w_held | w_take) & ~b_done);
      s_axi_arready <= ~((ar_held | ar_take) & ~r_done);
    end
  end

  ine_clock_gate u_aw_gate (
    .clk         (axi_clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  ine_clock_gate u_w_gate (
    .clk         (axi_clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  ine_clock_gate u_ar_gate (
    .clk         (axi_clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge aw_clk or negedge reset_n) begin
    if (!reset_n)
      aw_address <= '0;
    else
      aw_address <= s_axi_awaddr;
  end

  always_ff @(posedge w_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_data   <= '0;
      write_strobe <= '0;
    end else begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  always_ff @(posedge ar_clk or negedge reset_n) begin
    if (!reset_n)
      ar_address <= '0;
    else
      ar_address <= s_axi_araddr;
  end

  assign write_address = aw_address[13:2];
  assign read_address  = ar_address[13:2];

  // WRITE
  assign write_target  = decode(aw_address);
  assign write_pending = aw_held & w_held & ~s_axi_bvalid;
  assign write_start   = write_pending & ~win_write_request & ~grp_write_request;

  always_comb begin
    write_finish   = 1'b0;
    write_response = RESP_OKAY;
    if (win_write_request | grp_write_request) begin
      if (win_write_request ? win_write_ack : grp_write_ack) begin
        write_finish = 1'b1;
      end else if (!status_ready) begin
        write_finish   = 1'b1;
        write_response = RESP_SLVERR;
      end
    end else if (write_pending) begin
      case (write_target)
        TARGET_NONE: begin
          write_finish   = 1'b1;
          write_response = RESP_DECERR;
        end
        TARGET_GROUP, TARGET_WINDOW: begin
          write_finish   = ~status_ready;
          write_response = RESP_SLVERR;
        end
        default: write_finish = 1'b1;
      endcase
    end
  end

  // A new request waits until the reply to the previous one has fallen.
  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      win_write_request <= 1'b0;
      grp_write_request <= 1'b0;
      s_axi_bvalid      <= 1'b0;
      s_axi_bresp       <= RESP_OKAY;
    end else begin
      if (write_finish) begin
        win_write_request <= 1'b0;
        grp_write_request <= 1'b0;
      end else if (write_start & status_ready) begin
        if (write_target == TARGET_WINDOW && !win_write_ack)
          win_write_request <= 1'b1;
        if (write_target == TARGET_GROUP && !grp_write_ack)
          grp_write_request <= 1'b1;
      end

      if (write_finish) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= write_response;
      end else if (b_done) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // READ
  assign read_target  = decode(ar_address);
  assign read_pending = ar_held & ~s_axi_rvalid;
  assign read_start   = read_pending & ~win_read_request & ~grp_read_request;

  always_comb begin
    case (read_target)
      TARGET_CTRL:        register_value = {8'hff, 16'd0, ctrl_mu_shift, 2'b00, ctrl_llr_negate, ctrl_run};
      TARGET_STATUS:      register_value = {status_symbols, 9'd0, status_update_busy, status_pass,
                                            status_read_bank, status_bank_b_full, status_bank_a_full,
                                            status_ready};
      TARGET_IRQ_STATUS:  register_value = {30'd0, irq_status};
      TARGET_IRQ_ENABLE:  register_value = {30'd0, irq_enable};
      TARGET_VAR_BG_INIT: register_value = {8'd0, var_bg_init};
      TARGET_CONFIG:      register_value = {16'd0, 8'(GROUP_SIZE), 8'(NUM_GROUPS)};
      default:            register_value = '0;
    endcase
  end

  always_comb begin
    read_finish   = 1'b0;
    read_response = RESP_OKAY;
    read_value    = '0;
    if (win_read_request) begin
      if (win_read_ack) begin
        read_finish = 1'b1;
        read_value  = win_read_data;
      end else if (!status_ready) begin
        read_finish   = 1'b1;
        read_response = RESP_SLVERR;
      end
    end else if (grp_read_request) begin
      if (grp_read_ack) begin
        read_finish = 1'b1;
        read_value  = {8'd0, grp_read_data};
      end else if (!status_ready) begin
        read_finish   = 1'b1;
        read_response = RESP_SLVERR;
      end
    end else if (read_pending) begin
      case (read_target)
        TARGET_NONE: begin
          read_finish   = 1'b1;
          read_response = RESP_DECERR;
        end
        TARGET_GROUP, TARGET_WINDOW: begin
          read_finish   = ~status_ready;
          read_response = RESP_SLVERR;
        end
        default: begin
          read_finish = 1'b1;
          read_value  = register_value;
        end
      endcase
    end
  end

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      win_read_request <= 1'b0;
      grp_read_request <= 1'b0;
      s_axi_rvalid     <= 1'b0;
      s_axi_rresp      <= RESP_OKAY;
    end else begin
      if (read_finish) begin
        win_read_request <= 1'b0;
        grp_read_request <= 1'b0;
      end else if (read_start & status_ready) begin
        if (read_target == TARGET_WINDOW && !win_read_ack)
          win_read_request <= 1'b1;
        if (read_target == TARGET_GROUP && !grp_read_ack)
          grp_read_request <= 1'b1;
      end

      if (read_finish) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= read_response;
      end else if (r_done) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  ine_clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      (read_finish),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge reset_n) begin
    if (!reset_n)
      s_axi_rdata <= '0;
    else
      s_axi_rdata <= read_value;
  end

  // CONTROL REGISTERS
  assign config_write = write_start
                      & ((write_target == TARGET_CTRL) | (write_target == TARGET_IRQ_ENABLE)
                         | (write_target == TARGET_VAR_BG_INIT));

  // A VAR_BG_INIT write is clamped after its strobed bytes are merged, so
  // that no byte write can leave the field under the floor of 16.
  always_comb begin
    var_bg_merged = var_bg_init;
    for (int b = 0; b < 3; b++)
      if (write_strobe[b])
        var_bg_merged[8*b +: 8] = write_data[8*b +: 8];
  end

  assign var_bg_clamped = (var_bg_merged < 24'd16) ? 24'd16 : var_bg_merged;

  ine_clock_gate u_config_gate (
    .clk         (axi_clk),
    .enable      (config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge reset_n) begin
    if (!reset_n) begin
      ctrl_run        <= 1'b1;
      ctrl_llr_negate <= 1'b0;
      ctrl_mu_shift   <= 4'd4;
      irq_enable      <= '0;
      var_bg_init     <= 24'h000400;
    end else begin
      if (write_target == TARGET_CTRL && write_strobe[0]) begin
        ctrl_run        <= write_data[0];
        ctrl_llr_negate <= write_data[1];
        ctrl_mu_shift   <= write_data[7:4];
      end
      if (write_target == TARGET_IRQ_ENABLE && write_strobe[0])
        irq_enable <= write_data[1:0];
      if (write_target == TARGET_VAR_BG_INIT)
        var_bg_init <= var_bg_clamped;
    end
  end

  // INTERRUPT
  // Each event is high for two clk cycles, so exactly one axi_clk edge sees
  // it. A new event wins over a clear in the same cycle.
  assign irq_clear       = (write_start & (write_target == TARGET_IRQ_STATUS) & write_strobe[0])
                         ? write_data[1:0] : 2'b00;
  assign irq_status_next = (irq_status & ~irq_clear) | {event_pass_done, event_symbol_done};
  assign irq_enable_next = (config_write & (write_target == TARGET_IRQ_ENABLE) & write_strobe[0])
                         ? write_data[1:0] : irq_enable;

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

endmodule
