// Ports of the eight SRAM macros, with parameter write buffers and the memory window.
module ine_mem_ctrl (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        pf_read,
  input  logic        pf_bank,
  input  logic [9:0]  pf_tone,
  output logic        pf_read_valid,
  output logic [31:0] pf_sample,
  output logic [31:0] pf_param,

  input  logic        param_write,
  input  logic [9:0]  param_tone,
  input  logic [31:0] param_data,
  input  logic        resid_write,
  input  logic [9:0]  resid_tone,
  input  logic [31:0] resid_data,
  input  logic        sample_write,
  input  logic        sample_bank,
  input  logic [9:0]  sample_tone,
  input  logic [31:0] sample_data,

  input  logic [23:0] var_bg_init,
  output logic        init_done,

  input  logic        win_read_request,
  input  logic [11:0] win_read_address,
  output logic        win_read_ack,
  output logic [31:0] win_read_data,
  input  logic        win_write_request,
  input  logic [11:0] win_write_address,
  input  logic [31:0] win_write_data,
  input  logic [3:0]  win_write_strobe,
  output logic        win_write_ack
);

  localparam int MACROS    = 8;
  localparam int SAMPLE_A0 = 0;
  localparam int RESID0    = 4;
  localparam int PARAM0    = 6;
  localparam int INIT_LAST = 447;

  logic              unit_clk;
  logic              unit_enable;

  // macro input and output registers
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  logic [8:0]        macro_address [MACROS];
  logic [31:0]       macro_data    [MACROS];
  logic [3:0]        macro_strobe  [MACROS];
  logic [MACROS-1:0] macro_read;            // read performed in the last cycle
  logic [31:0]       read_data     [MACROS];
  logic [31:0]       macro_dout    [MACROS];

  // next access of each macro
  logic [MACROS-1:0] access;
  logic [MACROS-1:0] access_write;
  logic [8:0]        access_address [MACROS];
  logic [31:0]       access_data    [MACROS];
  logic [3:0]        access_strobe  [MACROS];

  logic [MACROS-1:0] datapath_busy;
  logic [MACROS-1:0] read_select;
  logic [MACROS-1:0] write_select;

  // initialisation
  logic [8:0]        init_address;

  // parameter write buffers
  logic [1:0]        param_hit;
  logic [1:0]        pf_param_hit;
  logic [1:0]        buffer_full;
  logic [8:0]        buffer_address [2];
  logic [31:0]       buffer_data    [2];

  // prefetch return
  logic [1:0]        pf_valid_pipe;
  logic [1:0]        pf_macro_pipe [2];
  logic [1:0]        pf_macro;

  // window
  logic              read_go;
  logic              write_go;
  logic              read_busy;
  logic [2:0]        read_pipe;
  logic [2:0]        read_macro;
  logic [2:0]        write_macro;

  assign read_macro  = win_read_address[11:9];
  assign write_macro = win_write_address[11:9];

  // UNIT CLOCK GATE
  assign unit_enable = pf_read | sample_write | resid_write | param_write | ~init_done
                     | win_read_request | win_write_request | win_read_ack | win_write_ack
                     | read_busy | (|buffer_full) | (|macro_enable) | (|macro_read)
                     | (|pf_valid_pipe) | pf_read_valid;

  ine_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // DATAPATH REQUESTS
  assign param_hit[0]    = param_write & ~param_tone[0];
  assign param_hit[1]    = param_write & param_tone[0];
  assign pf_param_hit[0] = pf_read & ~pf_tone[0];
  assign pf_param_hit[1] = pf_read & pf_tone[0];

  always_comb begin
    for (int m = 0; m < MACROS; m++)
      datapath_busy[m] = 1'b0;

    for (int m = SAMPLE_A0; m < RESID0; m++)
      datapath_busy[m] = (pf_read & (pf_bank == m[1]) & (pf_tone[0] == m[0]))
                       | (sample_write & (sample_bank == m[1]) & (sample_tone[0] == m[0]));

    for (int m = RESID0; m < PARAM0; m++)
      datapath_busy[m] = resid_write & (resid_tone[0] == m[0]);

    for (int j = 0; j < 2; j++)
      datapath_busy[PARAM0 + j] = ~init_done | pf_param_hit[j] | buffer_full[j] | param_hit[j];
  end

  // WINDOW ARBITRATION
  // The window takes only cycles that the datapath leaves free, and a waiting
  // read goes ahead of a waiting write.
  assign read_go  = init_done & win_read_request & ~read_busy & ~win_read_ack
                  & ~datapath_busy[read_macro];
  assign write_go = init_done & win_write_request & ~win_write_ack & ~read_go
                  & ~datapath_busy[write_macro];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      read_select[m]  = read_go & (read_macro == 3'(m));
      write_select[m] = write_go & (write_macro == 3'(m));
    end
  end

  // ACCESS SELECTION
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      access[m]         = read_select[m] | write_select[m];
      access_write[m]   = write_select[m];
      access_address[m] = read_select[m] ? win_read_address[8:0] : win_write_address[8:0];
      access_data[m]    = win_write_data;
      access_strobe[m]  = win_write_strobe;
    end

    // sample banks
    for (int m = SAMPLE_A0; m < RESID0; m++) begin
      if (pf_read & (pf_bank == m[1]) & (pf_tone[0] == m[0])) begin
        access[m]         = 1'b1;
        access_write[m]   = 1'b0;
        access_address[m] = pf_tone[9:1];
      end else if (sample_write & (sample_bank == m[1]) & (sample_tone[0] == m[0])) begin
        access[m]         = 1'b1;
        access_write[m]   = 1'b1;
        access_address[m] = sample_tone[9:1];
        access_data[m]    = sample_data;
        access_strobe[m]  = 4'hf;
      end
    end

    // residuals
    for (int m = RESID0; m < PARAM0; m++) begin
      if (resid_write & (resid_tone[0] == m[0])) begin
        access[m]         = 1'b1;
        access_write[m]   = 1'b1;
        access_address[m] = resid_tone[9:1];
        access_data[m]    = resid_data;
        access_strobe[m]  = 4'hf;
      end
    end

    // parameters
    for (int j = 0; j < 2; j++) begin
      if (!init_done) begin
        access[PARAM0 + j]         = 1'b1;
        access_write[PARAM0 + j]   = 1'b1;
        access_address[PARAM0 + j] = init_address;
        access_data[PARAM0 + j]    = {8'd0, var_bg_init};
        access_strobe[PARAM0 + j]  = 4'hf;
      end else if (pf_param_hit[j]) begin
        access[PARAM0 + j]         = 1'b1;
        access_write[PARAM0 + j]   = 1'b0;
        access_address[PARAM0 + j] = pf_tone[9:1];
      end else if (buffer_full[j]) begin
        access[PARAM0 + j]         = 1'b1;
        access_write[PARAM0 + j]   = 1'b1;
        access_address[PARAM0 + j] = buffer_address[j];
        access_data[PARAM0 + j]    = buffer_data[j];
        access_strobe[PARAM0 + j]  = 4'hf;
      end else if (param_hit[j]) begin
        access[PARAM0 + j]         = 1'b1;
        access_write[PARAM0 + j]   = 1'b1;
        access_address[PARAM0 + j] = param_tone[9:1];
        access_data[PARAM0 + j]    = param_data;
        access_strobe[PARAM0 + j]  = 4'hf;
      end
    end
  end

  // INITIALISATION
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      init_address <= '0;
      init_done    <= 1'b0;
    end else if (!init_done) begin
      init_address <= init_address + 9'd1;
      init_done    <= (init_address == 9'(INIT_LAST));
    end
  end

  // PARAMETER WRITE BUFFERS
  // A write-back that meets a prefetch read of its macro waits one cycle. The
  // next cycle is always free of both, because both streams alternate macros.
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_full <= '0;
      for (int j = 0; j < 2; j++) begin
        buffer_address[j] <= '0;
        buffer_data[j]    <= '0;
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        buffer_full[j] <= param_hit[j] & pf_param_hit[j];
        if (param_hit[j] & pf_param_hit[j]) begin
          buffer_address[j] <= param_tone[9:1];
          buffer_data[j]    <= param_data;
        end
      end
    end
  end

  // MACRO INPUT REGISTERS
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      macro_enable <= '0;
      macro_write  <= '0;
      macro_read   <= '0;
    end else begin
      macro_enable <= access;
      macro_write  <= access_write;
      macro_read   <= macro_enable & ~macro_write;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_port
    logic input_clk;
    logic output_clk;

    ine_clock_gate u_input_gate (
      .clk         (unit_clk),
      .enable      (access[m]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk or negedge reset_n) begin
      if (!reset_n) begin
        macro_address[m] <= '0;
        macro_data[m]    <= '0;
        macro_strobe[m]  <= '0;
      end else begin
        macro_address[m] <= access_address[m];
        macro_data[m]    <= access_data[m];
        macro_strobe[m]  <= access_strobe[m];
      end
    end

    // MACRO OUTPUT REGISTER
    ine_clock_gate u_output_gate (
      .clk         (unit_clk),
      .enable      (macro_read[m]),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge reset_n) begin
      if (!reset_n)
        read_data[m] <= '0;
      else
        read_data[m] <= macro_dout[m];
    end
  end

  // MACROS
  ine_sram_512x32 u_sram_sa0 (
    .clk        (unit_clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_data[0]),
    .write_mask ({{8{macro_strobe[0][3]}}, {8{macro_strobe[0][2]}}, {8{macro_strobe[0][1]}}, {8{macro_strobe[0][0]}}}),
    .read_data  (macro_dout[0])
  );

  ine_sram_512x32 u_sram_sa1 (
    .clk        (unit_clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_data[1]),
    .write_mask ({{8{macro_strobe[1][3]}}, {8{macro_strobe[1][2]}}, {8{macro_strobe[1][1]}}, {8{macro_strobe[1][0]}}}),
    .read_data  (macro_dout[1])
  );

  ine_sram_512x32 u_sram_sb0 (
    .clk        (unit_clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (macro_data[2]),
    .write_mask ({{8{macro_strobe[2][3]}}, {8{macro_strobe[2][2]}}, {8{macro_strobe[2][1]}}, {8{macro_strobe[2][0]}}}),
    .read_data  (macro_dout[2])
  );

  ine_sram_512x32 u_sram_sb1 (
    .clk        (unit_clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (macro_data[3]),
    .write_mask ({{8{macro_strobe[3][3]}}, {8{macro_strobe[3][2]}}, {8{macro_strobe[3][1]}}, {8{macro_strobe[3][0]}}}),
    .read_data  (macro_dout[3])
  );

  ine_sram_512x32 u_sram_r0 (
    .clk        (unit_clk),
    .enable     (macro_enable[4]),
    .write      (macro_write[4]),
    .address    (macro_address[4]),
    .write_data (macro_data[4]),
    .write_mask ({{8{macro_strobe[4][3]}}, {8{macro_strobe[4][2]}}, {8{macro_strobe[4][1]}}, {8{macro_strobe[4][0]}}}),
    .read_data  (macro_dout[4])
  );

  ine_sram_512x32 u_sram_r1 (
    .clk        (unit_clk),
    .enable     (macro_enable[5]),
    .write      (macro_write[5]),
    .address    (macro_address[5]),
    .write_data (macro_data[5]),
    .write_mask ({{8{macro_strobe[5][3]}}, {8{macro_strobe[5][2]}}, {8{macro_strobe[5][1]}}, {8{macro_strobe[5][0]}}}),
    .read_data  (macro_dout[5])
  );

  ine_sram_512x32 u_sram_p0 (
    .clk        (unit_clk),
    .enable     (macro_enable[6]),
    .write      (macro_write[6]),
    .address    (macro_address[6]),
    .write_data (macro_data[6]),
    .write_mask ({{8{macro_strobe[6][3]}}, {8{macro_strobe[6][2]}}, {8{macro_strobe[6][1]}}, {8{macro_strobe[6][0]}}}),
    .read_data  (macro_dout[6])
  );

  ine_sram_512x32 u_sram_p1 (
    .clk        (unit_clk),
    .enable     (macro_enable[7]),
    .write      (macro_write[7]),
    .address    (macro_address[7]),
    .write_data (macro_data[7]),
    .write_mask ({{8{macro_strobe[7][3]}}, {8{macro_strobe[7][2]}}, {8{macro_strobe[7][1]}}, {8{macro_strobe[7][0]}}}),
    .read_data  (macro_dout[7])
  );

  // PREFETCH RETURN
  // Three cycles from request to data: input register, macro, output register.
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      pf_valid_pipe    <= '0;
      pf_macro_pipe[0] <= '0;
      pf_macro_pipe[1] <= '0;
      pf_macro         <= '0;
      pf_read_valid    <= 1'b0;
    end else begin
      pf_valid_pipe    <= {pf_valid_pipe[0], pf_read};
      pf_macro_pipe[0] <= {pf_bank, pf_tone[0]};
      pf_macro_pipe[1] <= pf_macro_pipe[0];
      pf_macro         <= pf_macro_pipe[1];
      pf_read_valid    <= pf_valid_pipe[1];
    end
  end

  assign pf_sample = read_data[SAMPLE_A0 + int'(pf_macro)];
  assign pf_param  = read_data[PARAM0 + int'(pf_macro[0])];

  // WINDOW REPLIES
  // A reply is raised only while its request is still up, so a request that
  // an AXI reset has withdrawn gets none.
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_busy     <= 1'b0;
      read_pipe     <= '0;
      win_read_ack  <= 1'b0;
      win_read_data <= '0;
      win_write_ack <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], read_go};

      if (read_go)
        read_busy <= 1'b1;
      else if (read_pipe[2])
        read_busy <= 1'b0;

      if (read_pipe[2] & win_read_request) begin
        win_read_ack  <= 1'b1;
        win_read_data <= read_data[read_macro];
      end else if (!win_read_request) begin
        win_read_ack <= 1'b0;
      end

      if (write_go)
        win_write_ack <= 1'b1;
      else if (!win_write_request)
        win_write_ack <= 1'b0;
    end
  end

endmodule
