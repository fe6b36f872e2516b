`timescale 1ns/1ps

package tb_gate_activity_pkg;

  // WINDOWS
  realtime busy_from = 0.0;
  realtime busy_to = 0.0;
  realtime quiet_from = 0.0;
  realtime quiet_to = 0.0;

  // GATES
  string gate_path [$];
  int    gate_busy [$];
  int    gate_quiet [$];

  function automatic string parent_of(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return "";
  endfunction

  function automatic int add_gate(string path);
    gate_path.push_back(path);
    gate_busy.push_back(0);
    gate_quiet.push_back(0);
    return gate_path.size() - 1;
  endfunction

  // Edges at a window's start count and edges at its end do not.
  function automatic int window_of(realtime now);
    if (now >= busy_from - 0.0005 && now < busy_to - 0.0005)
      return 1;
    if (now >= quiet_from - 0.0005 && now < quiet_to - 0.0005)
      return 2;
    return 0;
  endfunction

  function automatic void count_edge(int gate, realtime now);
    case (window_of(now))
      1: gate_busy[gate] = gate_busy[gate] + 1;
      2: gate_quiet[gate] = gate_quiet[gate] + 1;
      default: ;
    endcase
  endfunction

endpackage

module tb_gate_counter (
  input logic gated_clk
);

  int gate;

  initial gate = tb_gate_activity_pkg::add_gate(tb_gate_activity_pkg::parent_of($sformatf("%m")));

  always @(posedge gated_clk)
    tb_gate_activity_pkg::count_edge(gate, $realtime);

endmodule

module tb_gate_judge #(
  parameter int NUM_GROUPS = 16
) (
  input logic        clk,
  input logic        axi_clk,
  input logic        rst_n,
  input logic        eq_valid,
  input logic        eq_ready,
  input logic        dec_in_valid,
  input logic        dec_in_ready,
  input logic        dec_out_valid,
  input logic        dec_out_ready,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [15:0] s_axi_awaddr,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [15:0] s_axi_araddr
);

  import tb_gate_activity_pkg::*;

  localparam int TONES = 896;
  localparam int PASSES = 4;
  localparam int QUEUE_SLOTS = 16;
  localparam int SLACK = 16;                 // tones in flight at a window end, cycles
  localparam int EDGE = 1;                   // one access straddling a window end
  localparam int SKID_FIRST_WRITES = 3;      // entry 0 writes in one back-pressure run
  localparam int SKID_SECOND_WRITES = 1;

  typedef enum int {
    DATAPATH, PREFETCH_STAGE, PREFETCH_RECIP, QUEUE_SLOT, SLOT_FIELD, CHAIN_STAGE, RESCALER_RECIP,
    LLR_ENTRY, SKID_FIRST, SKID_SECOND, MEMORY_UNIT, SAMPLE_INPUT, RESIDUAL_INPUT, PARAMETER_INPUT,
    SAMPLE_OUTPUT, RESIDUAL_OUTPUT, PARAMETER_OUTPUT, RESIDUAL_HOLD, PARAMETER_HOLD, HELD_HALVES,
    UPDATE_UNIT, WRITEBACK, STAGING, UPDATE, GROUP_BANK, WRITER, AW, W, AR, RDATA, CONFIG, CLASSES
  } gate_class_e;

  string class_name [CLASSES] = '{
    "u_seq.u_datapath_gate",
    "u_prefetch.g_gate[1..11]",
    "u_prefetch reciprocal gates",
    "u_prefetch.g_slot[*].u_gate",
    "u_prefetch.g_slot[*] field gates",
    "chain stage gates 1..17",
    "u_rescaler.u_recip_gate",
    "u_llr_queue.g_entry[*].u_gate",
    "u_rescaler.g_skid[0].u_gate",
    "u_rescaler.g_skid[1].u_gate",
    "u_mem.u_unit_gate",
    "u_mem input gates, sample macros",
    "u_mem input gates, residual macros",
    "u_mem input gates, parameter macros",
    "u_mem output gates, sample macros",
    "u_mem output gates, residual macros",
    "u_mem output gates, parameter macros",
    "u_mem.u_resid_hold_gate",
    "u_mem.u_param_hold_gate",
    "u_mem.u_held_gate",
    "u_em.u_unit_gate",
    "u_em.u_writeback_gate",
    "u_em.u_staging_gate",
    "u_em.u_update_gate",
    "u_em.g_group[*].u_bank_gate",
    "u_writer.u_unit_gate",
    "u_regs.u_aw_gate",
    "u_regs.u_w_gate",
    "u_regs.u_ar_gate",
    "u_regs.u_rdata_gate",
    "u_regs.u_config_gate"
  };

  // PORT COUNTS
  // Index 1 is the busy window and 2 the quiet window.
  int clk_cycles [3];
  int axi_cycles [3];
  int tones_in [3];
  int final_tones_in [3];
  int tones_out [3];
  int samples_in [3];
  int aw_transfers [3];
  int w_transfers [3];
  int ar_transfers [3];
  int window_reads [3];
  int window_writes [3];
  int group_writes [3];
  int register_writes [3];
  int config_writes [3];
  int stall_runs [3];
  int sample_words [3];
  int tones_since_reset = 0;
  int samples_since_reset = 0;
  int llr_entries = 0;
  int memory_macros = 8;
  bit stalls_run = 1'b0;

  // The base's windows of the workload run, which every level keeps.
  initial begin
    busy_from = 42527.465;
    busy_to = 103225.037;
    quiet_from = 134048.804;
    quiet_to = 174047.204;
    void'($value$plusargs("llr_entries=%d", llr_entries));
    void'($value$plusargs("memory_macros=%d", memory_macros));
    stalls_run = $test$plusargs("gate_stalls");
    for (int w = 0; w < 3; w++) begin
      clk_cycles[w] = 0;
      axi_cycles[w] = 0;
      tones_in[w] = 0;
      final_tones_in[w] = 0;
      tones_out[w] = 0;
      samples_in[w] = 0;
      aw_transfers[w] = 0;
      w_transfers[w] = 0;
      ar_transfers[w] = 0;
      window_reads[w] = 0;
      window_writes[w] = 0;
      group_writes[w] = 0;
      register_writes[w] = 0;
      config_writes[w] = 0;
      stall_runs[w] = 0;
      sample_words[w] = 0;
    end
  end

  // STREAMS
  // The decoder and the equalizer restart at tone 0 after rst_n, so the
  // handshakes counted since then give each tone's pass and parity.
  bit stalled [2];                           // back-pressure on the two edges before
  bit even_sample_taken = 1'b0;              // on the edge before
  int last_window = 0;

  always @(posedge clk) begin
    int w;
    bit stall;
    bit sample_taken;
    bit even_sample;
    w = window_of($realtime);
    clk_cycles[w]++;
    if (rst_n !== 1'b1) begin
      tones_since_reset = 0;
      samples_since_reset = 0;
    end
    if (dec_in_valid === 1'b1 && dec_in_ready === 1'b1) begin
      tones_in[w]++;
      if ((tones_since_reset / TONES) % PASSES == PASSES - 1)
        final_tones_in[w]++;
      tones_since_reset++;
    end
    if (dec_out_valid === 1'b1 && dec_out_ready === 1'b1)
      tones_out[w]++;

    // A back-pressure run is a stretch of cycles in which dec_out_ready holds
    // back a valid output. A tone enters the skid buffer only in such a cycle
    // or in the one after it. A run that ends up to two cycles before a window
    // can still write the entries inside it, so it counts at the first edge.
    stall = dec_out_valid !== 1'b0 && dec_out_ready !== 1'b1;
    if (w != 0) begin
      if (w != last_window) begin
        if (stall || stalled[0] || stalled[1])
          stall_runs[w]++;
      end else if (stall && !stalled[0]) begin
        stall_runs[w]++;
      end
    end
    stalled[1] = stalled[0];
    stalled[0] = stall;
    last_window = w;

    // Each even sample starts a macro word, and an odd sample taken on the
    // edge after its partner joins that word.
    sample_taken = eq_valid === 1'b1 && eq_ready === 1'b1;
    even_sample = samples_since_reset % 2 == 0;
    if (sample_taken) begin
      samples_in[w]++;
      if (even_sample || !even_sample_taken)
        sample_words[w]++;
      samples_since_reset++;
    end
    even_sample_taken = sample_taken && even_sample;
  end

  // AXI TRANSFERS
  always @(posedge axi_clk) begin
    int w;
    w = window_of($realtime);
    axi_cycles[w]++;
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
      aw_transfers[w]++;
      if (s_axi_awaddr < 16'h0100)
        register_writes[w]++;
      else if (s_axi_awaddr < 16'h0100 + 16'(8 * NUM_GROUPS))
        group_writes[w]++;
      else if (s_axi_awaddr >= 16'h8000 && s_axi_awaddr < 16'hC000)
        window_writes[w]++;
      if (s_axi_awaddr inside {16'h0000, 16'h000C, 16'h0010})
        config_writes[w]++;
    end
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
      w_transfers[w]++;
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      ar_transfers[w]++;
      if (s_axi_araddr >= 16'h8000 && s_axi_araddr < 16'hC000)
        window_reads[w]++;
    end
  end

  // ROWS OF THE GATE TABLES
  function automatic int class_of(string name);
    string field_gate [4] = '{"u_sample_gate", "u_rho_gate", "u_a_gate", "u_bm_gate"};
    string chain_unit;
    case (name)
      "u_seq.u_datapath_gate": return DATAPATH;
      "u_prefetch.u_vb_recip_gate", "u_prefetch.u_rho_recip_gate": return PREFETCH_RECIP;
      "u_rescaler.u_recip_gate": return RESCALER_RECIP;
      "u_mem.u_unit_gate": return MEMORY_UNIT;
      "u_mem.u_resid_hold_gate": return RESIDUAL_HOLD;
      "u_mem.u_param_hold_gate": return PARAMETER_HOLD;
      "u_mem.u_held_gate": return HELD_HALVES;
      "u_em.u_unit_gate": return UPDATE_UNIT;
      "u_em.u_writeback_gate": return WRITEBACK;
      "u_em.u_staging_gate": return STAGING;
      "u_em.u_update_gate": return UPDATE;
      "u_writer.u_unit_gate": return WRITER;
      "u_regs.u_aw_gate": return AW;
      "u_regs.u_w_gate": return W;
      "u_regs.u_ar_gate": return AR;
      "u_regs.u_rdata_gate": return RDATA;
      "u_regs.u_config_gate": return CONFIG;
      default: ;
    endcase
    for (int s = 1; s <= 11; s++)
      if (name == $sformatf("u_prefetch.g_gate[%0d].u_gate", s))
        return PREFETCH_STAGE;
    for (int s = 1; s <= 17; s++) begin
      chain_unit = s <= 7 ? "u_regen" : s <= 12 ? "u_mixture" : "u_rescaler";
      if (name == $sformatf("%s.g_gate[%0d].u_gate", chain_unit, s))
        return CHAIN_STAGE;
    end
    for (int e = 0; e < QUEUE_SLOTS; e++) begin
      if (name == $sformatf("u_prefetch.g_slot[%0d].u_gate", e))
        return QUEUE_SLOT;
      foreach (field_gate[f])
        if (name == $sformatf("u_prefetch.g_slot[%0d].%s", e, field_gate[f]))
          return SLOT_FIELD;
    end
    for (int e = 0; e < llr_entries; e++)
      if (name == $sformatf("u_llr_queue.g_entry[%0d].u_gate", e))
        return LLR_ENTRY;
    if (name == "u_rescaler.g_skid[0].u_gate")
      return SKID_FIRST;
    if (name == "u_rescaler.g_skid[1].u_gate")
      return SKID_SECOND;

    // Half the macros hold samples, a quarter residuals and a quarter parameters.
    for (int m = 0; m < memory_macros; m++) begin
      if (name == $sformatf("u_mem.g_port[%0d].u_input_gate", m))
        return m < memory_macros / 2 ? SAMPLE_INPUT : m < 3 * memory_macros / 4 ? RESIDUAL_INPUT : PARAMETER_INPUT;
      if (name == $sformatf("u_mem.g_port[%0d].u_output_gate", m))
        return m < memory_macros / 2 ? SAMPLE_OUTPUT : m < 3 * memory_macros / 4 ? RESIDUAL_OUTPUT : PARAMETER_OUTPUT;
    end
    for (int g = 0; g < NUM_GROUPS; g++)
      if (name == $sformatf("u_em.g_group[%0d].u_bank_gate", g))
        return GROUP_BANK;
    return -1;
  endfunction

  // EXPECTED COUNTS
  // Each gate's open cycles in a window, from the port counts of the same
  // window. The window holds whole symbols, so the per-symbol gates are
  // judged on its final passes.
  function automatic void expected(input int gate_class, input int w, output longint low, output longint high);
    longint cycles = clk_cycles[1];
    longint tones = tones_in[1];
    longint final_tones = final_tones_in[1];
    longint finals = final_tones / TONES;
    longint samples = samples_in[1];
    longint window = window_reads[1] + window_writes[1];
    case (gate_class)
      DATAPATH: begin
        low = cycles;
        high = cycles;
      end
      PREFETCH_STAGE, CHAIN_STAGE: begin
        low = tones - SLACK;
        high = tones + SLACK;
      end
      PREFETCH_RECIP, RESCALER_RECIP: begin
        low = tones - SLACK;
        high = tones + cycles / 100 + SLACK;
      end
      QUEUE_SLOT: begin
        low = tones / 4 - SLACK;
        high = tones / 4 + SLACK;
      end
      SLOT_FIELD: begin
        low = tones / QUEUE_SLOTS - SLACK;
        high = tones / QUEUE_SLOTS + SLACK;
      end
      LLR_ENTRY: begin
        low = tones / llr_entries - SLACK;
        high = tones / llr_entries + SLACK;
      end
      // A back-pressure run fills the buffer at most once, because the chain
      // stops two cycles after the first push. Entry 0 is then written on the
      // first push and on at most two pops, and entry 1 on at most one push.
      // These rows hold in either window.
      SKID_FIRST: begin
        low = 0;
        high = SKID_FIRST_WRITES * stall_runs[w];
      end
      SKID_SECOND: begin
        low = 0;
        high = SKID_SECOND_WRITES * stall_runs[w];
      end
      MEMORY_UNIT, UPDATE_UNIT: begin
        low = tones - SLACK;
        high = cycles;
      end
      // With four macros one sample macro can take every sample word of the
      // window, and with eight each macro takes every other tone of its bank.
      SAMPLE_INPUT: begin
        low = tones / 4 - SLACK;
        high = tones / 4 + (memory_macros == 4 ? sample_words[1] : samples / 2) + SLACK + window;
      end
      RESIDUAL_INPUT: begin
        low = tones / 2 - SLACK;
        high = tones / 2 + SLACK + window;
      end
      PARAMETER_INPUT: begin
        low = (tones + final_tones) / 2 - SLACK;
        high = (tones + final_tones) / 2 + SLACK + window;
      end
      SAMPLE_OUTPUT: begin
        low = tones / 4 - SLACK;
        high = tones / 4 + SLACK + window_reads[1];
      end
      RESIDUAL_OUTPUT: begin
        low = 0;
        high = window_reads[1];
      end
      PARAMETER_OUTPUT: begin
        low = tones / 2 - SLACK;
        high = tones / 2 + SLACK + window_reads[1];
      end
      RESIDUAL_HOLD: begin
        low = tones / 2 - SLACK;
        high = tones / 2 + SLACK + window_writes[1];
      end
      PARAMETER_HOLD: begin
        low = final_tones / 2 - SLACK;
        high = final_tones / 2 + SLACK + window_writes[1];
      end
      HELD_HALVES: begin
        low = tones / 2 - SLACK;
        high = tones / 2 + SLACK;
      end
      WRITEBACK: begin
        low = final_tones - SLACK;
        high = final_tones + 4 * NUM_GROUPS * finals + SLACK;
      end
      STAGING: begin
        low = NUM_GROUPS * finals;
        high = NUM_GROUPS * finals;
      end
      UPDATE: begin
        low = 7 * NUM_GROUPS * finals;
        high = 9 * NUM_GROUPS * finals;
      end
      GROUP_BANK: begin
        low = finals;
        high = 2 * finals + group_writes[1];
      end
      WRITER: begin
        low = samples - EDGE;
        high = 2 * samples + EDGE;
      end
      AW: begin
        low = aw_transfers[1];
        high = aw_transfers[1];
      end
      W: begin
        low = w_transfers[1];
        high = w_transfers[1];
      end
      AR: begin
        low = ar_transfers[1];
        high = ar_transfers[1];
      end
      RDATA: begin
        low = ar_transfers[1] - EDGE;
        high = ar_transfers[1] + EDGE;
      end
      CONFIG: begin
        low = config_writes[1] - EDGE;
        high = register_writes[1] + EDGE;
      end
    endcase
    if (low < 0)
      low = 0;
  endfunction

  // VERDICT
  // A stalls run is judged on the skid rows alone, since the other rows
  // assume the workload's full-rate stream.
  function automatic bit judged(int gate_class);
    return !stalls_run || gate_class inside {SKID_FIRST, SKID_SECOND};
  endfunction

  final begin
    string prefix;
    string name;
    int    gate_class;
    int    gates [CLASSES];
    int    busy_min [CLASSES];
    int    busy_max [CLASSES];
    int    quiet_max [CLASSES];
    int    input_gates;
    int    output_gates;
    int    failures;
    int    classes_seen;
    longint low;
    longint high;
    longint quiet_low;
    longint quiet_high;
    bit    ok;

    prefix = {parent_of($sformatf("%m")), "."};
    failures = 0;
    classes_seen = 0;
    for (int c = 0; c < CLASSES; c++) begin
      gates[c] = 0;
      quiet_max[c] = 0;
    end

    $display("busy window %0.3f to %0.3f ns: %0d clk and %0d axi_clk cycles, %0d decoder inputs (%0d in final passes), %0d outputs, %0d samples in %0d words, %0d back-pressure runs, %0d AW, %0d W, %0d AR (%0d window reads, %0d window writes)",
             busy_from, busy_to, clk_cycles[1], axi_cycles[1], tones_in[1], final_tones_in[1], tones_out[1],
             samples_in[1], sample_words[1], stall_runs[1], aw_transfers[1], w_transfers[1], ar_transfers[1],
             window_reads[1], window_writes[1]);
    $display("quiet window %0.3f to %0.3f ns: %0d clk and %0d axi_clk cycles, %0d decoder inputs, %0d samples, %0d back-pressure runs, %0d AW, %0d W, %0d AR",
             quiet_from, quiet_to, clk_cycles[2], axi_cycles[2], tones_in[2], samples_in[2], stall_runs[2],
             aw_transfers[2], w_transfers[2], ar_transfers[2]);

    // windows
    if (clk_cycles[1] == 0 || tones_in[1] == 0 || clk_cycles[2] == 0) begin
      $display("gate activity: a window holds no cycles or no tones");
      failures++;
    end
    if (stalls_run && (stall_runs[1] == 0 || stall_runs[2] == 0)) begin
      $display("gate activity: a window of the stalls run holds no back-pressure");
      failures++;
    end
    if (!stalls_run && tones_in[2] + tones_out[2] + samples_in[2] + aw_transfers[2] + w_transfers[2] + ar_transfers[2] != 0) begin
      $display("gate activity: the quiet window has transfers");
      failures++;
    end

    // each gate to its row
    foreach (gate_path[g]) begin
      name = gate_path[g];
      if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix)
        name = name.substr(prefix.len(), name.len() - 1);
      gate_class = class_of(name);
      if (gate_class < 0) begin
        $display("gate without a row: %s, busy %0d, quiet %0d", name, gate_busy[g], gate_quiet[g]);
        failures++;
        continue;
      end
      if (gates[gate_class] == 0 || gate_busy[g] < busy_min[gate_class])
        busy_min[gate_class] = gate_busy[g];
      if (gates[gate_class] == 0 || gate_busy[g] > busy_max[gate_class])
        busy_max[gate_class] = gate_busy[g];
      if (gate_quiet[g] > quiet_max[gate_class])
        quiet_max[gate_class] = gate_quiet[g];
      gates[gate_class]++;
    end

    // gate counts against the sizes of the queue and the memory
    if (gates[LLR_ENTRY] != llr_entries) begin
      $display("gate activity: %0d LLR queue entry gates, the queue has %0d entries", gates[LLR_ENTRY], llr_entries);
      failures++;
    end
    input_gates = gates[SAMPLE_INPUT] + gates[RESIDUAL_INPUT] + gates[PARAMETER_INPUT];
    output_gates = gates[SAMPLE_OUTPUT] + gates[RESIDUAL_OUTPUT] + gates[PARAMETER_OUTPUT];
    if (input_gates != memory_macros || output_gates != memory_macros) begin
      $display("gate activity: %0d macro input and %0d output gates, the memory has %0d macros",
               input_gates, output_gates, memory_macros);
      failures++;
    end
    if (gates[RESIDUAL_HOLD] + gates[PARAMETER_HOLD] + gates[HELD_HALVES] != (memory_macros == 4 ? 3 : 0)) begin
      $display("gate activity: %0d gates of the tone pairs with %0d macros", gates[RESIDUAL_HOLD] + gates[PARAMETER_HOLD]
               + gates[HELD_HALVES], memory_macros);
      failures++;
    end

    // one line a class
    for (int c = 0; c < CLASSES; c++) begin
      if (gates[c] == 0 || !judged(c))
        continue;
      classes_seen++;
      expected(c, 1, low, high);
      quiet_high = 0;
      if (c inside {SKID_FIRST, SKID_SECOND})
        expected(c, 2, quiet_low, quiet_high);
      ok = busy_min[c] >= low && busy_max[c] <= high && quiet_max[c] <= quiet_high;
      $display("%-4s %-36s %3d gates  busy %6d to %6d, expected %6d to %6d  quiet %0d, at most %0d",
               ok ? "ok" : "FAIL", class_name[c], gates[c], busy_min[c], busy_max[c], low, high, quiet_max[c],
               quiet_high);
      if (!ok)
        failures++;
    end

    if (classes_seen == 0) begin
      $display("gate activity: no gate was judged");
      failures++;
    end
    if (failures == 0)
      $display("GATES PASS %0d gates in %0d classes", gate_path.size(), classes_seen);
    else begin
      $display("GATES FAIL %0d of the checks above", failures);
      $error("gate activity outside the tables");
    end
  end

endmodule

bind ine_clock_gate tb_gate_counter u_activity (.gated_clk(gated_clk));
bind coconut_ine tb_gate_judge #(.NUM_GROUPS(NUM_GROUPS)) u_gate_judge (.*);
