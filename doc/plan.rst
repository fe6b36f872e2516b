Coconut-INE plan and specification
==================================

Coconut-INE sits between the equalizer and the channel decoder in the receive path of the powerline modem. For each of the 896 data tones of a symbol it subtracts the decoder's soft estimate of the transmitted point from the stored equalized sample, decides from the residual power how likely it is that impulse noise hit the tone, and scales the tone's ten channel LLRs by background over effective noise variance before the decoder's next pass. Between symbols it re-estimates the impulse statistics of each tone group and the background variance of each tone.

The block runs at 120 MHz and takes one tone per cycle. A symbol with its guard interval lasts 4,608 cycles, and the decoder makes four passes over each symbol, so a pass must take at most 919 cycles. The block is one flat level, ``coconut_ine``, in IHP SG13G2, planned at about 32,000 standard cells (49,600 as built, see Units), and eight ``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros. The ports, registers, resets and request ordering are specified in the Coconut-INE interface specification.

Data flow
---------

A symbol is handled as follows:

- The equalizer delivers the symbol's 896 samples in tone order on the west port. The sample writer stores them in the sample bank that is not being read.
- Once the bank is full and the previous symbol's final pass and parameter update are done, the banks swap. The prefetch unit then reads, for each tone, the sample, the background variance and the previous posterior, and forms the terms that do not depend on the decoder.
- The decoder sends each tone's ten channel LLRs and ten a-posteriori LLRs on the east port, four passes per symbol, tones 0 to 895 in order. For each tone the datapath regenerates the soft symbol, forms the residual power and the impulse posterior, and returns the ten rescaled LLRs 17 cycles later.
- Every pass writes each tone's residual power and posterior to the residual macros, where software can read them.
- In the final (fourth) pass each tone's background variance moves towards its residual power, and each tone group accumulates the statistics of its impulse model. After the final pass the group parameters are updated, one group per cycle for each of four quantities.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``coconut_ine``
     - top level, instances and tie-offs only
   * - ``ine_regs``
     - AXI4-Lite slave, registers, interrupt, memory window and group parameter requests (axi_clk)
   * - ``ine_sequencer``
     - pass and symbol counting, bank swap, start of the parameter update, ``dec_in_ready``
   * - ``ine_sample_writer``
     - equalizer port, tone counter, fill of the idle sample bank
   * - ``ine_prefetch``
     - reads per-tone state ahead of the decoder stream and forms prior, a, b and rho
   * - ``ine_soft_regen``
     - tanh tables, nested soft mean per axis, residual
   * - ``ine_mixture``
     - residual power, log-likelihood ratio of the two-state mixture, 8-bit posterior
   * - ``ine_rescaler``
     - effective variance ratio, reciprocal, ten products, saturation, output register and skid buffer
   * - ``ine_em_updater``
     - group accumulators, group parameter registers and their update, background variance write-back
   * - ``ine_mem_ctrl``
     - the eight macro ports, write buffers, arbitration with the memory window
   * - ``ine_recip``
     - pipelined reciprocal (seed table and one Newton step)
   * - ``ine_sram_512x32``, ``ine_clock_gate``, ``ine_reset_sync``
     - wrappers for the macro, ``sg13g2_slgcp_1`` and the reset synchronizer

The parameter ``NUM_GROUPS`` (range 16 to 32) sets the number of tone groups. Each group is a contiguous range of ``GROUP_SIZE = ceil(896 / NUM_GROUPS)`` tones, the last one shorter where the division is not exact. It is set to 16, so every group holds 56 tones. The requirements plan about 32,000 cells, and the first full synthesis gave about 51,000 cells at 28 groups, mostly in the datapath (its prefetch queue, three reciprocals and the LLRs riding the chain), so the end of the range that comes nearest was taken. At 16 groups synthesis gives 49,600 cells and 752,000 um2 of standard cells, close to the plan's area estimate of 742,000 um2 but far above its cell count: the count stays off, and the area does not.

Numerics
--------

Every quantity below is an integer, and the RTL and the reference model compute exactly the same values. The operators are:

- ``x >> n`` shifts right and rounds towards minus infinity (arithmetic shift for signed values).
- ``rnd(x, n) = (x + 2^(n-1)) >> n`` rounds half up.
- ``clamp(x, lo, hi)`` limits x to the range.
- ``lz24(v)`` counts the leading zeros of a 24-bit value, and ``msb(v) = 23 - lz24(v)``.
- ``round()`` in a table rounds half away from zero, in double precision.

Input fields
~~~~~~~~~~~~

- Equalized sample: I (signed 12 bits), Q (signed 12 bits) and the tone gain g (unsigned 8 bits, unity is 64).
- Channel LLRs ``ch[0..9]`` (signed 6 bits) and a-posteriori LLRs ``ap[0..9]`` (signed 8 bits, in units of 1/8 nat, positive when the bit is more likely 0).
- ``ap[0..4]`` belong to the I axis and ``ap[5..9]`` to the Q axis. Within an axis, index 0 is the outermost level (the sign bit) and index 4 the innermost.

Constellation grid
~~~~~~~~~~~~~~~~~~

Every order from QPSK to 1024-QAM uses one amplitude grid. On each axis the point is ``A = s0 (16 - s1 (8 - s2 (4 - s3 (2 - s4))))`` with ``s = +1`` for bit 0 and -1 for bit 1, so QPSK sits at ±16, 16-QAM at ±8 and ±24, and 1024-QAM at the odd values from -31 to 31. A constellation with fewer than five bits per axis uses the outermost levels, and the decoder drives the unused a-posteriori LLRs to zero. One grid unit is 32 LSB of the equalized sample, so the outermost 1024-QAM point is at 992.

Soft regenerator
~~~~~~~~~~~~~~~~

Stage 2 maps each a-posteriori LLR to its soft bit ``t = TANH[ap] = round(127 tanh(ap / 16))``, signed 8 bits in [-127, 127].

Stages 3 to 6 form the soft mean of each axis from its five soft bits, one level per stage, in units of 1/128 grid unit:

- stage 3: ``n2 = 512 - ((t3 (256 - t4)) >> 7)``
- stage 4: ``n1 = 1024 - ((t2 n2) >> 7)``
- stage 5: ``n0 = 2048 - ((t1 n1) >> 7)``
- stage 6: ``x = (t0 n0) >> 7``, in [-3915, 3915]

Stage 7 forms the residual in sample LSB, ``e = y - ((x + 2) >> 2)``, where y is I or Q. e lies in [-3027, 3026].

Mixture evaluator
~~~~~~~~~~~~~~~~~

Stage 8 forms ``pw = eI^2 + eQ^2`` (25 bits). Stage 9 scales it by the tone gain, ``r = min((pw g) >> 6, 2^24 - 1)``, which is the residual power in sample LSB squared, the unit of every variance below.

Stage 10 forms the product ``r bm`` and stage 11 the log-likelihood ratio in units of 1/16 nat:

- ``rb = min((r bm) >> (12 + be), 1023)``
- ``L = clamp(a + rb, -128, 127)``

Stage 12 maps L to the 8-bit posterior ``p = LOGISTIC[L] = min(255, round(256 / (1 + exp(-L / 16))))``, so p / 256 is the chance that impulse noise hit the tone.

LLR rescaler
~~~~~~~~~~~~

Stage 13 forms the effective variance over the background variance, ``v = 4096 + p rho`` (24 bits, in units of 1/4096). Stages 14 to 16 take its reciprocal, ``(y, e) = RECIP(v)``, and give the scale ``s = y >> (e - 12)`` in units of 2^-16, at most 65,535. Stage 17 forms the ten products ``ch[k] s``, and stage 18 rounds and saturates them:

- ``o = rnd(ch[k] s, 16)``, in [-32, 31]
- ``o = -o`` where CTRL.llr_negate is set
- ``out[k] = clamp(o, -32, 31)``

With llr_negate set, the most negative code (-32) at the largest scale gives +32 before saturation and +31 after it, never -32.

Reciprocal
~~~~~~~~~~

``RECIP(v)`` for a 24-bit v > 0 gives a 16-bit mantissa y and an exponent e with ``1 / v`` close to ``y 2^-(16 + e)``. It takes three pipeline stages:

- normalize: ``e = msb(v)``, ``m = ((v << lz24(v)) >> 8)`` (16 bits, in [32768, 65535]), ``i = (m >> 7) - 256`` (0 to 255), and the seed ``y0 = SEED[i] = round(2^31 / (32768 + 128 i + 64))``
- ``d = 131072 - ((m y0) >> 15)``
- ``y = min((y0 d) >> 16, 65535)``

Prefetch terms
~~~~~~~~~~~~~~

For tone n in group g the prefetch reads the background variance ``vb`` (24 bits) and the previous posterior ``q`` (8 bits) from the parameter macros, and the group's impulse variance ``vx``, transition probabilities ``t01`` and ``t11`` (8 bits, in units of 1/256) from the group registers. It forms:

- prior: ``pi = clamp((q t11 + (256 - q) t01 + 128) >> 8, 1, 255)``
- ``(yb, eb) = RECIP(vb)``
- impulse-to-background ratio in units of 1/16: ``rho = clamp((vx yb) >> (12 + eb), 128, 65535)``. The lower bound of 8 makes the impulse state at least eight times the background, so a strong residual always raises the posterior, whatever the group's estimate has decayed to.
- ``(yr, er) = RECIP(rho + 16)``, and ``f = 65536 - (yr >> (er - 4))``, which is rho / (1 + rho) in units of 2^-16
- ``bm = (yb f) >> 16`` and ``be = eb``, so that ``b = 1/vb - 1/(vb + vx')`` is close to ``bm 2^-(16 + be)`` where vx' = rho vb / 16
- ``a = LOGIT[pi] - LNE[er] - LNF[(m >> 9) & 63]``, where m is the normalized mantissa of rho + 16 from its RECIP, and:

  - ``LOGIT[pi] = round(16 ln(pi / (256 - pi)))``
  - ``LNE[e] = round(16 ln(2) (e - 4))``
  - ``LNF[j] = round(16 ln(2) log2(1 + (j + 0.5) / 64))``

  so a is ln(prior odds) - ln(1 + rho) in units of 1/16 nat. a lies in [-233, 56] (9 bits signed), and a + rb in [-233, 1079] before the clamp.

The prefetch hands the datapath rho, a, bm, be, vb and q with each tone's sample.

Parameter update
~~~~~~~~~~~~~~~~

In the final pass, for each tone in order, with ``d = r - vb`` (signed 25 bits):

- background variance: ``vb' = clamp(vb + (((256 - p) d) >> (8 + CTRL.mu_shift)), 16, 2^24 - 1)``
- the parameter macro word becomes ``{p, vb'}``
- the group accumulators add ``SP += p``, ``SX += (p d) >> 8``, ``N1 += q``, ``N11 += (q p) >> 8`` and ``N01 += ((256 - q) p) >> 8``

One set of accumulators serves the group whose tones are passing, and it starts at zero with each group of the final pass. ``N0 = 256 n_g - N1``, where n_g is the number of tones in the group. A group is updated as soon as its last tone of the final pass has been written. The prefetch has then read every tone of that group for the symbol, so the new values are first used in the next symbol. For each quotient ``(y, e) = RECIP(denominator)``:

- impulse variance, where ``SP >= 256``: ``vx = clamp((min(max(SX, 0), 2^30 - 1) y) >> (8 + e), 16, 2^24 - 1)``
- impulse persistence, where ``N1 >= 256``: ``t11 = clamp((N11 y) >> (8 + e), 1, 255)`` with the reciprocal of N1
- impulse onset, where ``N0 >= 256``: ``t01 = clamp((N01 y) >> (8 + e), 1, 255)`` with the reciprocal of N0
- group prior (reported only): ``prior = clamp((SP y) >> (16 + e), 1, 255)`` with the reciprocal of n_g

A quantity whose denominator is under its minimum keeps its old value, so that a group whose posteriors have all gone to zero, or where every tone is hit, never loses its model. The floors on vb and vx and the clamps on the probabilities keep every reciprocal input nonzero.

After ``rst_n`` every group holds ``vx = 65536``, ``t01 = 8``, ``t11 = 128`` and ``prior = 8``, and the initialisation writes ``{0, VAR_BG_INIT}`` to every parameter word, that is q = 0 and vb from the register.

Tables
~~~~~~

TANH, LOGISTIC, LOGIT, LNE, LNF and SEED are generated by model/tables.py from the formulas above. The generator writes rtl/ine_tables_pkg.sv and the model imports the same module, so the two cannot differ.

Datapath and latency
--------------------

Only the chain that depends on the a-posteriori LLRs counts against the 20-cycle bound. The prefetch reads tone n + 16 when tone n reaches stage 9 and frees its queue entry, so its own pipeline, with two reciprocals in series, does not add to the latency.

.. list-table::
   :header-rows: 1

   * - stage
     - work on the decoder-dependent chain
   * - 1
     - input register behind the pins, the decoder's transfer only (nothing joins from the prefetch queue)
   * - 2
     - TANH for the ten a-posteriori LLRs
   * - 3 to 6
     - nested soft mean, one level a stage, I and Q side by side
   * - 7
     - residual per axis, with the queue entry's sample field (I, Q and tone gain) joined
   * - 8 to 9
     - residual power, then scaled by the tone gain. Stage 9 joins the entry's other fields (vb and q from the parameter word, rho, be, a and bm) and frees the entry
   * - 10 to 11
     - a + r b
   * - 12
     - LOGISTIC, posterior p
   * - 13
     - 4096 + p rho
   * - 14 to 16
     - reciprocal, scale s
   * - 17
     - ten products
   * - 18
     - rounding, saturation, output register

Latency is counted from the clock edge at which ``dec_in_valid`` and ``dec_in_ready`` are both high to the edge at which ``dec_out_valid`` first presents that tone. With the 18 stages above it is 17 cycles, which leaves 3 cycles of the 20 for stages that timing may split. A pass takes 896 cycles of input plus this latency, 913 cycles, under the 919 allowed.

The residual power takes two stages because two squares and the gain product in series take about 9 ns at the slow corner.

Back-pressure on ``dec_out_ready`` is registered once. The output stage has a two-entry skid buffer, and while it holds a tone the chain stops through the stage clock gates. ``dec_in_ready`` is low while the chain is stopped, while the prefetch queue is short of the next tones, and between symbols. Every output of the block comes straight from a register.

Sequencing
----------

- The sample banks ping-pong. The equalizer fills one while the passes read the other. After ``rst_n`` both banks are empty and the fill bank is bank A.
- A full fill bank becomes the read bank when the read bank holds no symbol. The read bank holds its symbol until the final pass has ended and the parameter update is written, and is then empty and becomes the fill bank. The first symbol after a reset is therefore read from the bank it was written to.
- The prefetch starts on a symbol only after the swap. It runs ahead of the decoder across pass boundaries within the symbol and stops after the last tone of the final pass, so that the next symbol's first tones are read only after the update has been written.
- ``dec_in_ready`` rises for the first tone of a symbol only when the prefetch queue holds 16 tones' terms.
- Each symbol has exactly four passes. The sequencer counts decoder input handshakes, and the 3,584th handshake of a symbol ends its final pass.
- ``rst_n`` restarts the equalizer and decoder streams at tone 0 of pass 1 with both banks empty.
- ``dec_out_ready`` reaches only the output register and the two-entry skid buffer. The stage clock gates and ``dec_in_ready`` follow the skid state through registers.

Without back-pressure, one symbol from its first pass-1 input handshake to the next symbol's takes about 4 x 896 cycles of passes, 17 cycles of drain, the last group's update of about 12 cycles, the swap and about 35 cycles of prefetch refill up to ``dec_in_ready``, about 3,650 cycles against the 4,608 allowed.

Memories
--------

Tones are interleaved over each pair of macros: even tones in the macro ending in 0 and odd tones in the macro ending in 1, at address n / 2 (0 to 447). A stream in tone order then touches each macro at most every other cycle.

.. list-table::
   :header-rows: 1

   * - instances
     - word
     - written by
     - read by
   * - ``u_sram_sa0``, ``u_sram_sa1``
     - sample bank A: {g[7:0], Q[11:0], I[11:0]}
     - sample writer
     - prefetch
   * - ``u_sram_sb0``, ``u_sram_sb1``
     - sample bank B, same word
     - sample writer
     - prefetch
   * - ``u_sram_r0``, ``u_sram_r1``
     - {p[7:0], r[23:0]} of the latest pass
     - datapath, every pass
     - memory window
   * - ``u_sram_p0``, ``u_sram_p1``
     - {q[7:0], vb[23:0]}
     - parameter write-back in the final pass; initialisation
     - prefetch

Each macro output goes straight into a register placed at its pins, and each macro input comes from a register, because the slow-corner access time is 6.38 to 6.55 ns of the 8.333 ns period. A_DLY is tied to 1 and the BIST inputs to 0.

In the final pass a parameter macro takes a read (prefetch) and a write (write-back) for its tones. A one-entry write buffer on each parameter macro defers a write by one cycle when it meets a read, which keeps both streams at full rate. The memory window uses only cycles that the datapath leaves free. Its longest wait is one final pass.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - notes
   * - ``clk``
     - 120 MHz
     - 8.333 ns
     - core
   * - ``axi_clk``
     - 60 MHz
     - 16.666 ns
     - from the same divider, rising on every other clk edge

Both clocks are created on their ports and timed together, so the crossing between them needs no synchronizer. The timer does not see which clk edges axi_clk rises on, so:

- a level from axi_clk is seen by clk for two cycles, and the core logic allows for that
- an event from clk to axi_clk (an interrupt cause, a window reply) is either held for exactly two clk cycles or held as a level until it is acknowledged, because a one-cycle pulse that starts on an edge without axi_clk is missed

The chip must deliver the two clock ports within 150 ps of each other. The constraints add that to the uncertainty between the two clocks in both directions, for setup and hold.

``rst_n`` resets the clk domain and ``axi_rst_n`` the axi_clk domain. Each goes through its own ``ine_reset_sync``, which passes both edges through two flip-flops of its domain, so that the domain's flip-flops are cleared and released on its own clock edges. A flip-flop that feeds the other domain therefore changes only at a clock edge, and the timer covers every path from a cleared flip-flop into the live domain. ``test_mode`` bypasses the synchronizers. The resets need their clocks running. Their minimum lengths and the behaviour of each reset alone are given in the interface specification.

There are two modes, ``func`` (test_mode = 0, scan_en = 0) and ``shift`` (test_mode = 1, scan_en = 1, both clocks at 25 MHz). Every port has a delay in both modes. Every flip-flop is a scan flip-flop, and eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, each stay within one clock domain. They are stitched by location after the first global placement, and no chain ends on a synchronizer's first stage.

Clock gating uses ``ine_clock_gate`` with its test enable on scan_en. Four unit gates sit at the clock root: datapath (prefetch to rescaler), parameter update, sample writer and the memory-control registers. Below them are a gate for each group's register bank and valid-driven gates for the pipeline stages. The AXI registers sit behind enable-driven gates on axi_clk. On a quiet line only the sequencer, the handshake registers, the reset synchronizers and the roots of the two trees toggle.

Clock gates
~~~~~~~~~~~

Every gate is an ``ine_clock_gate`` whose gated clock rises on a cycle only when its enable was high while the clock was low. The table gives each gate's enable and its activity on the workload, as a share of the cycles of its own clock. The busy window is a stretch of back-to-back symbols at full rate, in which a tone enters the chain on a share rho of the clk cycles (rho is 0.984 in the workload: 896 tones a pass, four passes and the swap and update in 3,642 cycles). The quiet window is a line with no equalizer or decoder transfer and no AXI access, in which every gate stays closed on every cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - gate
     - opens on a cycle on which
     - busy window
   * - ``u_seq.u_datapath_gate``
     - a bank swap is due, the read bank holds the symbol being decoded, or a prefetch, chain or output stage holds a tone (the enable is registered)
     - every cycle
   * - ``u_prefetch.g_gate[s]``, s = 1 to 11
     - prefetch stage s - 1 holds a tone
     - rho
   * - ``u_prefetch.u_vb_recip_gate``, ``u_rho_recip_gate``
     - one of the three stages of that reciprocal holds a tone
     - rho to rho + 0.01
   * - ``u_prefetch.g_slot[e].u_gate``, e = 0 to 15
     - one of the four field groups of queue slot e is written (a tone n with n mod 16 = e leaves prefetch stage 0, 5, 7 or 11)
     - 4 rho / 16
   * - ``u_regen.g_gate[s]``, s = 1 to 7; ``u_mixture.g_gate[s]``, s = 8 to 12; ``u_rescaler.g_gate[s]``, s = 13 to 17
     - a tone enters stage s (stage 1 on a decoder input handshake, later stages when the chain advances with a tone in stage s - 1)
     - rho
   * - ``u_rescaler.u_recip_gate``
     - a tone enters stage 14, 15 or 16
     - rho to rho + 0.01
   * - ``u_mem.u_unit_gate``
     - any macro access, window request or reply, or buffered write is pending, or initialisation runs
     - at least rho
   * - ``u_mem.g_port[m].u_input_gate``, m = 0 to 7
     - macro m is read or written (its address, data and enable registers load)
     - sample macros (m = 0 to 3) about rho / 4 plus the equalizer's writes; residual macros (4, 5) rho / 2; parameter macros (6, 7) rho / 2 plus the final pass's writes
   * - ``u_mem.g_port[m].u_output_gate``
     - macro m was read in the cycle before (its read register loads)
     - sample macros rho / 4, residual macros only on window reads, parameter macros rho / 2
   * - ``u_em.u_unit_gate``
     - a write-back or update stage holds a tone or group, a residual or parameter write is due, or a group register request or acknowledge is pending
     - at least rho
   * - ``u_em.u_writeback_gate``
     - a final-pass tone is at the write-back, or an update stage holds a group
     - about rho / 4
   * - ``u_em.u_staging_gate``
     - the last tone of a group leaves write-back stage 2 in the final pass
     - NUM_GROUPS cycles a symbol
   * - ``u_em.u_update_gate``
     - the per-symbol update runs
     - about 8 NUM_GROUPS cycles a symbol
   * - ``u_em.g_group[g].u_bank_gate``
     - the update or an AXI group write writes group g's registers
     - once or twice a symbol
   * - ``u_writer.u_unit_gate``
     - an equalizer sample is taken or a sample word is written
     - the equalizer's transfer rate, about 0.25
   * - ``u_regs.u_aw_gate``, ``u_w_gate``, ``u_ar_gate`` (axi_clk)
     - an AW, W or AR transfer takes place
     - one cycle for each transfer of its channel
   * - ``u_regs.u_rdata_gate`` (axi_clk)
     - a read's reply data is formed
     - one cycle for each AR transfer
   * - ``u_regs.u_config_gate`` (axi_clk)
     - a register write is performed
     - one cycle for each write to a register

A gate held open costs power but no function, so the bench's checks of the outputs cannot see it. The gate activity check (Testbench notes) counts each gate's open cycles in both windows of the workload against this table.

Floorplan
---------

The outline is a 1.6:1 rectangle, wider than tall. The die keeps the ratio with x margins 1.6 times the y margins. The core area follows from a starting utilization of 52%, counted as the floorplan tool does: standard cells of the scan-replaced netlist plus 637,760 um2 of macros, over the core area. Each macro is 416.64 x 191.34 um.

- North row, flush with the top edge, orientation R0 (pins down): ``u_sram_r0``, ``u_sram_p0``, a channel of about 100 um for the AXI pins, ``u_sram_p1``, ``u_sram_r1``.
- South row, flush with the bottom edge, orientation MX (pins up): ``u_sram_sa0``, ``u_sram_sa1``, a channel of about 60 um for clock, reset and scan pins, ``u_sram_sb0``, ``u_sram_sb1``.
- The north row needs 4 x 416.64 + 100 + 2 x 40 = 1,847 um of core width.
- The logic band between the rows holds the decoder-dependent chain against the east edge, prefetch, memory control and the group registers in the middle, the sample writer to the west, and the AXI registers and parameter write-back under the north channel.

The power grid uses Metal1 rails and TopMetal1 vertical straps over the whole core, which are the block's supply pins. Metal5 horizontal straps cross the macros and join their Metal4 supply pins. Signals route on Metal1 to Metal5, and TopMetal2 belongs to the chip.

ECO revision
------------

The ECO revision adds an 8-bit impulse threshold. When a tone's posterior in the final pass exceeds it, the tone's background variance keeps its old value instead of updating, so that an impulse no longer inflates the background estimate. Everything else, the posterior and the group accumulators included, is as in the base. Both revisions ship, so the base stays buildable exactly as frozen, and the ECO revision is built from the base's routed database by a script.

The base already carries vb, vb' and p into the write-back stage next to the parameter macros, and reads CTRL[31:24] as 255, the value that never holds.

Register level
~~~~~~~~~~~~~~

- ``u_regs.ctrl_threshold[7:0]`` holds CTRL[31:24]. It is read-write, resets to 255 with ``axi_rst_n``, and takes ``s_axi_wdata[31:24]`` on a CTRL write with WSTRB[3] set. It sits with the other CTRL fields behind the configuration clock gate (``u_regs.u_config_gate``), whose enable already covers every CTRL write. A CTRL read returns it in bits [31:24].
- ``u_em.s3_hold`` is set at stage 3 of the parameter write-back when the tone's posterior at stage 2 is strictly greater than the threshold: ``s3_hold <= s2_p > ctrl_threshold``. It resets to 0 with ``rst_n`` and is clocked with the other stage registers (``u_em.u_writeback_gate``). The compare is registered so that it adds no logic to the stage-3 adder path.
- At stage 4 the write-back chooses: ``s4_vb_new <= s3_hold ? s3_vb : vb_new``. The parameter word becomes ``{p, vb}`` for a held tone and ``{p, vb'}`` otherwise. The mux follows the stage-3 adder and clamp, whose endpoints at ``s4_vb_new`` have 1.60 ns of setup slack at the slow corner in the base, against about 0.3 ns for a mux.

A threshold of 255 never holds, because p is at most 255, so the ECO revision at its reset value gives exactly the base's output words and parameter words. A threshold of 0 holds every tone whose posterior is 1 or more.

The ECO netlist must be equal to the patched RTL in the functional mode (scan_en and test_mode at 0), with the threshold flops matched to the RTL's register in inverted form. The base netlist stays equal to the frozen RTL.

The threshold crosses from axi_clk to clk like the other CTRL fields. The two clocks come from one divider, so the path is timed as a synchronous one.

Cells and placement
~~~~~~~~~~~~~~~~~~~

The change is made on the base's final routed database, not by a new place and route. No tool computes a functional patch, so the ECO script builds the gates from the RTL change itself, and the equivalence checks prove the result equal to the patched RTL and to its synthesis. The gates are:

- nine scan flops: eight for the threshold (stored inverted, as synthesis stores every register that resets to 1, because the kit has no set flop) and one for ``s3_hold``
- a 16-bit zero detect of the write address with WSTRB[3], and eight AND-OR-invert gates, for the threshold's load
- a 16-bit zero detect of the read address, qualified by no window or group read waiting, which replaces the constant 1 of read-data bits [31:24] with the threshold
- an 8-bit magnitude compare of ``s2_p`` against the threshold
- 24 2:1 muxes in front of ``s4_vb_new``

With three buffers for ``s3_hold``, which drives 24 muxes, this makes 96 cells. A base net that already drives the fanout limit of 8 first hands its two loads nearest the new cell to a new buffer. Release 1.6's base needs one, on ``u_regs.win_read_request``, so its ECO adds 97 cells. The new cells are placed by query next to what they connect to: the threshold flops and the address decodes beside the CTRL flops (``u_regs.ctrl_*``), the compare and ``s3_hold`` beside ``u_em.s2_p`` and ``u_em.s3_*``, and each vb mux beside its ``s4_vb_new`` flop.

Each new flop joins an existing leaf of its clock tree: the threshold flops a leaf net of ``u_regs.u_config_gate``'s clock, and ``s3_hold`` a leaf net of ``u_em.u_writeback_gate``'s clock, each the nearest leaf with a free slot under the Liberty fanout limit of 8. No clock buffer is added, moved or resized. In the base's final database the configuration gate clocks 32 flops (run, llr_negate, mu_shift, IRQ_ENABLE and VAR_BG_INIT) on six leaves with 16 free slots, and the write-back gate 414 flops on 69 leaves with 138 free slots, because the clock tree builder kept leaves beside both places at six of eight loads.

The clock report (``make clock-report``) counts the free slots on the leaves that drive, or start within 60 um of, the CTRL flops and the ``u_em.s4_*`` flops, and fails a level built from the base's tree settings when fewer than 8 are free on axi_clk or 2 on clk. On the ECO revisions the new flops have taken their slots, so the report only prints what is left. The low-power revision and the memory derivative plan no ECO and fill their leaves to eight, so they count none.

Each new flop takes its reset from the nearest reset net of its own module that has room under the fanout limit, and its scan enable likewise from the nearest scan-enable net.

Each new flop joins a scan chain of its own clock domain, in the link between two chained flops that it lengthens least, so that the flop after it takes its scan data from the new flop. The threshold flops go into the axi_clk chain (chain 7) among the CTRL, address and VAR_BG_INIT flops, and ``s3_hold`` into clk chain 1 after ``u_em.s2_excess[13]``. The axi_clk chain grows from 153 to 161 flops and chain 1 from 1,011 to 1,012. The ECO script prints the position of each, and its run record lists them.

The base's final database has fill cells in every free site. The ECO script places each new cell in the run of fill nearest to the centre of the base cells it connects to, removes only the fill under it, and fills what is left of the gap again after routing, so no base cell moves and the macros, the clock tree and the rest of the placement stay where they are. Fill cells have no logic and are not counted among the 300 cells of the requirements.

Software
~~~~~~~~

In the ECO revision software writes the threshold by read-modify-write of CTRL, as it writes the other fields. The interface specification gives the outcome where a threshold write meets the parameter write-back. In the base revision CTRL[31:24] reads 255 and ignores writes, so software written for the ECO revision reads back 255 and can tell the revisions apart.

Compact derivative
------------------

The cost-down chip has a smaller slot for the block. The compact derivative, level ``coconut_ine_compact``, is the frozen base's netlist (the frozen RTL as of commit bebabde, the same synthesis, eight macros, clocks, modes, port budgets and targets) laid out at a 1.6:1 outline from 65% starting utilization. The base stays as released. The derivative's outline, macro positions, placement density and global-route settings stand in a settings file of its own, ``flow/derivative_compact.tcl``, which the make variable ``DERIVATIVE=compact`` selects, and it is built in build/flow/compact from a copy of the base's synthesized netlist. Every script finds its objects by query as for the base, so nothing else changes.

The derivative is a sign-off level of its own with limits of its own: the base's targets, with a ceiling of 2,420,000 um2 on the die area in place of the base's fixed outline. The requirements' 52% starting utilization sets the base's outline, and the cost-down chip asks for 65%. Only the base revision is derived. The ECO revision is not laid out at the compact outline, and would need its own ECO run, frozen check and cell count on the compact database.

Outline
~~~~~~~

Utilization is counted as for the base: standard cells of the scan-replaced netlist (834,755 um2) plus the macros (637,759 um2), over the core. At 65% that is a core of 2,265,406 um2. The height at 1.6:1 is 1,189.9 um, 314.8 rows of 3.78 um, rounded as for the base to 315 rows:

.. list-table::
   :header-rows: 1

   * - 
     - base
     - compact
   * - rows by sites
     - 352 x 4,435
     - 315 x 3,969
   * - core (um)
     - 2,128.80 x 1,330.56
     - 1,905.12 x 1,190.70
   * - margins x and y (um)
     - 30.24 and 18.90
     - 30.24 and 18.90
   * - die (um)
     - 2,189.28 x 1,368.36
     - 1,965.60 x 1,228.50
   * - die area (um2)
     - 2,995,723
     - 2,414,740, under the ceiling of 2,420,000
   * - starting utilization
     - 51.99%
     - 64.91%

Core width over height is 1.6000, and the die keeps it, as the x margins are 1.6 times the y margins. A core one row smaller (314 rows by 3,956 sites) would give 65.34%, further from the rule.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The macro rows keep their order, orientation (north R0, south MX, pin edges facing the logic band), the 40 um gap between neighbours and the 20 um halo. The north row needs 4 x 416.64 + 2 x 40 + 100 = 1,846.56 um and the south row 1,806.56 um. Centred as in the base, they would leave 29 um and 49 um beside the row ends, which after the halo are slivers of rows 9 and 29 um wide and 211 um tall, walled in by a macro and the core edge. The derivative puts each row flush with both side edges of the core instead, and gives the spare width to the middle channel of each row:

- channel width in both rows: 1,905.12 - 4 x 416.64 - 2 x 40 = 158.56 um, of which 118.56 um keep rows after the two halos (base: 60 um north, 20 um south)
- north row x: ``u_sram_r0`` 0, ``u_sram_p0`` 456.64, AXI channel 873.28 to 1,031.84, ``u_sram_p1`` 1,031.84, ``u_sram_r1`` 1,488.48 (from the core's west edge)
- south row x: ``u_sram_sa0`` 0, ``u_sram_sa1`` 456.64, clock and scan channel 873.28 to 1,031.84, ``u_sram_sb0`` 1,031.84, ``u_sram_sb1`` 1,488.48

The logic band between the macro rows is 1,190.70 - 2 x 191.34 = 808.02 um high (base 947.88 um), 768.02 um of it outside the halos. Rows left for standard cells: the core less the macros with their halos, 2,268,426 - 2 x (2 x (2 x 416.64 + 40 + 20)) x 211.34 = 1,513,283 um2 (base 2,060,353 um2).

Pins
~~~~

The pins keep their sides and layers: ``eq_*`` (34 pins) west on Metal3, ``dec_*`` (208 pins) east on Metal3, both over the band; ``s_axi_*`` and ``irq`` (115 pins) north on Metal4 in the AXI channel; clocks, resets, test and scan (22 pins) south on Metal4 in the clock and scan channel. The east and west regions span the band between the macro rows, and the channel regions start 10 um inside the macros' edges, as in the base. The floorplan script makes the tracks of Metal1 to Metal5 on the cells' grid, 0.48 um across and 0.42 um up, so those are the pitches below.

- East, the decoder link: 208 pins over 808.02 um, one every 3.88 um (base 4.56 um), that is one pin in 9 Metal3 tracks of 0.42 um.
- West: 34 pins over the same 808 um.
- North: 115 pins over 138.56 um, which holds 288 Metal4 tracks of 0.48 um, 2.5 tracks a pin (base 80 um, 166 tracks, 1.4 a pin).
- South: 22 pins over 138.56 um.

Power grid
~~~~~~~~~~

The grid keeps its layers, widths and pitches: Metal1 rails under the rows, TopMetal1 straps of 2.2 um at a pitch of 75.6 um for each net over the whole core (macros included), which are the supply pins, and Metal5 straps of 2.0 um every 40 um over the macros joining their Metal4 supply pins to TopMetal1. The narrower core holds 25 TopMetal1 straps of each net (base 28). The chip feeds each strap every 151.2 um, 8 points a strap over the core's height (base 9).

Static drop: the same 18.3 mW of the workload is drawn from 80.1% of the base's core area, so the current drawn along each unit length of strap rises by (28 x 1,330.56) / (25 x 1,190.70) = 1.25. The standard cells, which draw most of it, sit in 73.4% of the base's rows, so locally the rise is up to 1.36 times. The feed pitch stays, so the drop between feed points rises about as much: about 0.28% on VDD (base 0.204%), against 3%. The feed points assume that the cost-down chip feeds the straps as the base's chip does, every 151.2 um, which the integration notes ask for.

Routing supply and demand
~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5 with the base's global-route adjustments (Metal2 0.65, Metal3 0.5, Metal4 0.15, Metal5 0.15), so the usable share of each layer is 35%, 50%, 85% and 85% of its tracks. Metal2 and Metal4 run north to south at 0.48 um, Metal3 and Metal5 east to west at 0.42 um.

- In front of a macro's pin edge: each macro has 188 signal pins on Metal2 along its 416.64 um pin edge (109 in use: 32 data in, 32 data out, 32 mask, 9 address, clock, enable, read, write; 79 tied: the BIST port and A_DLY). The 20 um halo in front of it is crossed north to south by 868 Metal2 and 868 Metal4 tracks, 304 + 738 = 1,042 usable, against 188 nets: 18%. The registers at the macro pins sit in the first rows past the halo, so their nets do not travel far.
- The decoder link: a cut north to south through the band near the east edge crosses 1,924 Metal3 and 1,924 Metal5 tracks, 962 + 1,635 = 2,597 usable, of which the 208 port nets take 8%. The decoder-dependent chain sits against that edge as in the base.
- Across the whole core: the base's global route used 33.5% of the usable Metal2, 28.3% of Metal3, 21.5% of Metal4 and 15.6% of Metal5, and its fullest routing cell stood at 95% of what detailed routing can fill. Outside the macros, where Metal2 to Metal4 are free, the derivative has 74.3% of the base's area, and wire length falls about with its square root, to 86.2%, so usage rises about 1.16 times: 39%, 33%, 25% and 18%, and the fullest cells near 110%. Hot spots over capacity are expected where the base had its fullest cells, the band's west end (sample writer and equalizer input) and under the AXI channel (write data fanning out to the register bank), and at the east end, where the decoder-dependent chain loses the rows that the base had beside the macro rows' ends.

Placement density
~~~~~~~~~~~~~~~~~

Standard cells over the rows left for them, the base's growth applied (scan netlist, then buffers and repair at placement, then the clock tree and repair after it):

.. list-table::
   :header-rows: 1

   * - 
     - cell area
     - base
     - compact
   * - floorplan (scan netlist)
     - 834,755 um2
     - 40.5%
     - 55.2%
   * - placed (base: 893,276 um2)
     - 
     - 43.4%
     - 59.0%
   * - routed (base: 946,219 um2)
     - 
     - 45.9%
     - 62.5%

The placer's target density goes from the base's 0.55 to 0.62, about 1.12 times the placed average (base 1.27). A higher target lets clusters pack tighter: at 0.68 the first global route overflowed at the mouth of the AXI channel (run record r11).

Clock tree
~~~~~~~~~~

The clock ports stay in the middle of the south channel. The furthest sinks, flops in the north corners of the band, lie about 1,930 um of Manhattan distance from them, against 2,394 um in the base, whose rows reached the core's corners. The tree settings stay as they are (clusters of six, skew bound 0.3 ns, the axi_clk alignment cells). Expected insertion delay about 1.9 ns (base 2.06 ns), against 2.7 ns, and skew near the base's 0.30 ns, against 0.6 ns.

Timing
~~~~~~

The base's worst setup paths (+0.819 ns on clk: parameter macro outputs through vb's leading-one detect into the reciprocal seed) run from the north row into the band's middle, and the narrower core shortens them. The worst hold path (+0.021 ns) ends at an SRAM address pin, whose hold time at the fast corner grows with the clock's slew at A_CLK (0.40 ns at 0.11 ns of slew, 0.48 ns at 0.20 ns), so the new tree moves it. The hold margin of 0.1 ns stays, and sign-off judges the result at the fast corner.

Global route
~~~~~~~~~~~~

At the first global routes the band overflowed by one or two tracks on one to six routing-cell edges, all beside the TopMetal1 straps' via stacks near the two channel mouths, where the via stacks take horizontal tracks out of Metal3 and Metal5. Density limits on the channel rows and in front of the mouths moved the overflow but did not remove it, and routability-driven placement found nothing to swell (run record r11). The base's global-route adjustments (Metal2 0.65, Metal3 0.5) keep tracks back from the global router to speed up detailed routing; the derivative counts more of Metal2 and Metal3 (0.55 and 0.4), which the detailed router has, and its global route then ends without overflow.

Results
~~~~~~~

The layout closed at 65% (run record r12): setup +0.935 ns and hold +0.043 ns at sign-off, insertion delay 1.977 ns and skew 0.317 ns at the tree stage, 69.2% routed, 0.064% of static drop on VDD and no DRC marker. The first whole run missed hold at an SRAM address pin by 1.4 ps, because sign-off put the macro's clock pin 53 ps later than the flow did, so the derivative repairs hold after routing to a margin of 0.08 ns instead of the base's 0.03 ns.

Spares and the metal-only ECO
-----------------------------

The cost-down chip may take the impulse threshold of the ECO revision only after its customer approves it, which can be after its base layers are made. The compact derivative therefore carries spare cells from its first layout with spares on, and the threshold, if approved, goes in as a metal-only ECO on the routed compact database: every cell, its place and the fill stay as they are, and only wiring changes. The compact level with spares keeps the frozen base's netlist, outline, macros, pins, grid and targets. The metal-only revision is the level ``coconut_ine_compact_eco``.

Patch to be covered
~~~~~~~~~~~~~~~~~~~

The ECO revision's script makes 96 cells (section ECO revision). They fall into two places, about 420 um apart, and the spares are sized from them:

.. list-table::
   :header-rows: 1

   * - type
     - register bank (``u_regs``)
     - write-back (``u_em``)
   * - ``sg13g2_nor4_1``
     - 8 (two address zero detects)
     - 
   * - ``sg13g2_and4_1``
     - 2
     - 
   * - ``sg13g2_and2_1``
     - 10 (load, select, read data)
     - 8 (compare)
   * - ``sg13g2_nand2_1``
     - 9 (keep, read clear)
     - 
   * - ``sg13g2_a22oi_1``
     - 8 (threshold next state)
     - 
   * - ``sg13g2_nor2_1``
     - 1
     - 
   * - ``sg13g2_xor2_1``
     - 
     - 7
   * - ``sg13g2_a21o_1``
     - 
     - 7
   * - ``sg13g2_buf_2``
     - 
     - 3 (``s3_hold`` fanout)
   * - ``sg13g2_mux2_1``
     - 
     - 24 (vb choice)
   * - scan flops with reset
     - 8 (threshold, on ``u_regs.u_config_gate``, axi_clk)
     - 1 (``s3_hold``, on ``u_em.u_writeback_gate``, clk)

The threshold resets to 255. As in the ECO revision, it is stored inverted in flops that reset to 0 and is read from Q_N, so one spare flop type serves both registers: ``sg13g2_sdfrbp_1``, which has Q and Q_N (the ECO revision used ``sg13g2_sdfrbpq_1`` for ``s3_hold``). The kit's flop with set and reset (``sg13g2_sdfbbp_1``) would serve the threshold too, but a second type would halve the flops of each kind.

Spare mix and placement
~~~~~~~~~~~~~~~~~~~~~~~

Two dense allotments cover the patch with at least half as many again of each type, plus inverters, buffers and delay cells for repair:

- register bank, centred on the CTRL, address, write data and read data flops of ``u_regs``: 12 nor4, 4 and4, 15 and2, 14 nand2, 12 a22oi, 4 nor2, 4 inv, 2 buf_2, 4 ``dlygate4sd3_1`` and 12 flops, 83 cells
- write-back, centred on ``u_em.s2_p``, ``s3_vb`` and ``s4_vb_new``: 12 and2, 11 xor2, 11 a21o, 36 mux2, 5 buf_2, 4 inv, 4 nand2, 4 nor2, 6 ``dlygate4sd3_1`` and 3 flops, 96 cells

A general spread of groups covers the rest of the logic band for later fixes. Each group holds 2 inv_1, 1 buf_2, 2 nand2, 2 nor2, 1 and2, 1 a21oi, 1 o21ai, 1 mux2, 1 xor2, 1 ``dlygate4sd3_1`` and 1 flop, 14 cells. The groups sit on a lattice of 12 columns 160 um apart and 5 rows 153.6 um apart over the band (768 um between the halos), 60 groups, so no point of the band is more than 157 um of Manhattan distance from a group.

Within a group or an allotment the cells stand on slots 12 um apart on every second row, filled outward from the centre. A flop, 18.24 um wide, covers two slots. The spares take about a tenth of the sites in a general group and about 15% in an allotment, and the logic keeps the rest. The slots are searched by query on the rows that the floorplan leaves, outside the macros' halos. The spares are inserted after the first global placement, placed FIXED on legal sites, and the placer, the tree builder and repair work around them.

.. list-table::
   :header-rows: 1

   * - 
     - cells
     - tie cells
     - area (um2)
   * - general spread (60 groups)
     - 840
     - 240
     - 13,392
   * - register-bank allotment
     - 83
     - 25
     - 1,700
   * - write-back allotment
     - 96
     - 28
     - 1,695
   * - total
     - 1,019
     - 293
     - 16,787

Ties and keeping
~~~~~~~~~~~~~~~~

Every input of a spare gate and the D input of a spare flop is tied low by a ``sg13g2_tielo`` of its own group, at most eight inputs to a tie cell, which is the Liberty fanout limit. A tie net stays inside its group's few slots, so its wire is some tens of um and its slew is that of a small net. Gate outputs are left unconnected. The gates and the tie cells are marked dont-touch, so repair neither removes nor resizes them, and FIXED, so placement and the tree builder do not move them. The flops are not dont-touch, because the tree builder stops on a dont-touch sink, but they are FIXED, and nothing on their data path gives repair a reason to size them.

Spare flops
~~~~~~~~~~~

A spare flop is a clock leaf and a scan flop from the start, so the ECO only rewires its D and outputs:

- the 12 flops of the register-bank allotment take the clock of ``u_regs.u_config_gate``, whose enable already covers every CTRL write, and the reset and scan enable of the CTRL flops (``axi_rst_n``'s synchronized reset)
- the 3 flops of the write-back allotment take the clock of ``u_em.u_writeback_gate`` and the reset and scan enable of the stage-3 flops (``rst_n``'s)
- each flop of a general group takes the clock, reset and scan enable of the nearest existing flop, so it sits under the same gate as its neighbours

The tree builder then builds the leaves with the spares on them, and the flops are stitched by location with the rest. The chains stay within their domains: the axi_clk chain grows by the 12 register-bank flops and the general flops clocked from axi_clk, the seven clk chains share the rest, about 61, some 9 flops a chain.

With D tied low and the reset of their domain, spare flops hold 0 from reset on, and in shift they pass scan data like any other flop.

Cost
~~~~

- Utilization: 16,787 um2 more cells, 0.74 points of the core. The starting utilization is counted without spares, as the floorplan check counts it, and stays 64.91%, because the spares are inserted after the first global placement. With them the same netlist stands at 65.65%, and about 70% routed. The outline stays: 65% counted with the spares would need 316 or 317 rows and a die over the 2,420,000 um2 ceiling.
- Wire: about 300 tie nets of some tens of um and the clock, reset and scan wires of 75 flops, about 15 mm, half a percent of the routed wire length.
- Power: the spare gates do not switch. The 75 spare flops see the clock of their gate. Most sit under gates that are closed on a quiet line, so the idle ratio should move by less than a tenth of a point, and the workload's power by well under 1%.

Layers that the ECO may change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change makes new masks only for the layers that it touches. The ECO holds:

- every layer below Metal1 (wells, implants, Activ, GatPoly, Cont), because every cell and fill cell stays in its place
- TopVia1, TopMetal1, TopVia2 and TopMetal2, which carry the supply straps and pins and the chip's own wiring
- the supply grid on every layer, whose special wires the router never changes

It may change Metal1 to Metal5 and Via1 to Via4, where the signal routing lies. Those are at most nine masks. The sign-off configuration of the metal-only revision holds the layers above by name, and the ECO's record counts the changed shapes on each layer.

Mapping the patch onto spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO script builds the same gates as the ECO revision's script, from the same RTL change and in the same order (threshold flops and their load, the CTRL read, the compare and ``s3_hold``, the vb muxes), but takes each gate from the spares instead of creating it. A gate takes the free spare of its type nearest to the centre of its anchors, the base registers beside which the ECO revision places it (``u_em.s2_p`` for the compare, each ``s4_vb_new`` flop for its mux). The two allotments were sized for this patch, so their spares are taken first and at any distance. The general groups serve only a type that the allotments lack, within 200 um, so that they keep their cells for later fixes. Its inputs are taken off their tie net and joined to the patch's nets, and its output drives the patch's net. The threshold flops and ``s3_hold`` take the nearest spare flops on the right clock gate and reset, which are already leaves and in their chains. Only the allotment of that gate has such flops. The register-bank allotment is centred among the address and data registers, and its flops stand 225 to 400 um from the CTRL flops that anchor the threshold in the ECO revision. The threshold's nets run to the register bank and to the write-back in either revision, so this costs little. Their Q nets already carry scan data, so the patch's loads join them. The spare flops are renamed after the RTL registers that they become, so the equivalence checks match them by name. Every other spare keeps its ``spare_`` name.

Before the ECO, the spared netlist must still equal the frozen RTL in the functional mode. A spare flop's Q reaches only the next flop's scan input, which scan_en = 0 masks, and a spare gate drives nothing, so the spares are unobservable there. The equivalence run of the compact level and sign-off's equiv and rtl checks show that the checkers accept the unmatched spares as such. After the ECO the same holds for the spares left over, against the patched RTL.

Where a type has no free spare within the radius, the script stops and names it. The allotments hold half again of every type, so this patch never restructures. A later change would map an AND onto a NAND and an inverter, or an AND4 onto three AND2, from the general groups.

Timing with spares alone
~~~~~~~~~~~~~~~~~~~~~~~~

The new paths are those of the ECO revision, which closed with +0.82 ns of setup and +0.021 ns of hold on the base. The allotments' spares lie up to about 85 um from their centres, and further from anchors that stand at an allotment's edge, against a few um for the ECO revision's newly placed cells. At some 0.1 ns for every 100 um of wire, that costs a few tenths of a ns at most on paths with several ns to spare. The worst new setup path, the compare from ``u_em.s2_p`` into ``s3_hold``, has most of a clk cycle. Hold is the risk on short paths into the new flops and the vb muxes: a path that misses hold after routing takes a spare ``dlygate4sd3_1`` of its allotment in front of its endpoint, and a long net that misses setup takes a spare ``buf_2``. No cell is sized or moved.

An antenna diode would be a new cell, so the ECO's routing may repair antennas only by changing layers, and the script stops if a violation is left. The fill cells stay where they are, and the layout has no metal fill, so nothing on a held layer is redrawn.

Results
~~~~~~~

The compact layout with spares passed the whole sign-off (run record r14): setup +0.732 ns, hold +0.067 ns, 70.3% routed, 0.048% of static drop, 18.11 mW, idle ratio 2.92%. Setup lost 0.2 ns against the layout without spares, on the reciprocal seed path, which stayed the worst. The ECO wired all 96 gates from the allotments, none from the general groups, with the muxes up to 181 um and the threshold flops up to 416 um from their anchors. The worst paths through the patch had +1.01 ns of setup and +0.19 ns of hold in the flow, so no spare delay cell or buffer was needed. Only Metal1 to Metal5 and Via1 to Via4 changed.

132 MHz grade
-------------

The modem's 66 MS/s variant samples the line 10% faster, so the block runs at 132 MHz: clk 7.576 ns and axi_clk 15.152 ns from the same divider, with scan shift still at 25 MHz. The grade, level ``coconut_ine_132mhz``, is the base's function (the frozen RTL, without the impulse threshold) on the base's outline, macro places and grid, with its pins on the base's edges and layers. Cycle counts do not change: 896 tones at one a cycle, a pass in at most 919 cycles and four a symbol of 4,608 cycles, and at most 20 cycles from a decoder tone in to its LLRs out. Every other target is the base's, with the port budgets as the same shares of the shorter periods.

The grade has its own synthesis at 7.576 ns and its own layout, with the settings of ``flow/derivative_132mhz.tcl``, which the make variable ``DERIVATIVE=132mhz`` selects, in build/flow/132mhz. Its settings file gives the clk period, and make hands it to synthesis, every stage and every check as ``CLK_PERIOD_NS``. The functional constraints read it and derive axi_clk as twice the clk period, so both levels are timed from the same constraint files and the period is the only difference. The reset release's maximum delay follows the clk period. The shift mode's constraints do not change.

Timing the base at 7.576 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's routed database was timed with the grade's constraints before any layout of the grade (``make grade-timing``, scripts/grade_timing.tcl, on the flow's extracted wires; and ``signoff run --only timing`` on the same database, run record r17). No endpoint fails at either corner. Sign-off gives +0.062 ns of setup and +0.021 ns of hold, against +0.819 ns and +0.021 ns at 8.333 ns. The setup slack of a path within clk moves by the 0.757 ns that the period loses, and hold does not move, so the worst setup path is still the base's: ``u_mem.pf_macro[0]`` (which parameter macro the prefetch reads) through vb's leading-one detect into ``u_prefetch.u_vb_recip.seed_a``. An early estimate of a miss of about 0.7 ns on that path took the whole 0.757 ns from it but left out its 0.819 ns at 8.333 ns.

The worst path of each class at the slow corner, with the flow's extraction, is:

.. list-table::
   :header-rows: 1

   * - class
     - worst endpoint
     - slack at 7.576 ns
     - endpoints within 0.3 ns
   * - register to register, prefetch (reciprocal seed, excess ceiling)
     - ``u_prefetch.excess_ceil11[12]``
     - +0.155 ns (sign-off +0.062 ns on the seed)
     - 6
   * - register to register, rescaler (ten products)
     - ``u_rescaler.upper17[8][7]``
     - +0.160 ns
     - 19
   * - register to register, parameter update (multiplier, seed)
     - ``u_em.m_product[44]``
     - +0.219 ns (sign-off +0.090 ns on ``u_em.u_recip.seed_a[3]``)
     - 13
   * - register to register, mixture
     - ``u_mixture.low10[27]``
     - +0.267 ns
     - 3
   * - SRAM read into the register at the macro pins
     - ``u_mem.read_data[5][21]``
     - +0.281 ns
     - 1
   * - register to register, soft regenerator
     - ``u_regen.mean6[0][12]``
     - +0.759 ns
     - 0
   * - input ports (decoder, equalizer, AXI)
     - ``u_rescaler.skid[1][56]``
     - +0.831 ns
     - 0
   * - output ports
     - ``scan_out[1]``, functional mode
     - +1.360 ns
     - 0
   * - axi_clk to clk
     - ``u_em.g_group[7].u_bank_gate``
     - +2.321 ns
     - 0
   * - clk to axi_clk
     - ``u_regs.s_axi_rdata[5]``
     - +3.169 ns (sign-off +2.947 ns)
     - 0
   * - register into SRAM inputs
     - 
     - more than 4 ns
     - 0

Hold at the fast corner is as in the base: the worst endpoints are SRAM data and address inputs (+0.056 ns in the flow, +0.021 ns at sign-off), then register inputs and ports at +0.09 ns or more.

SRAM read and write paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

A read launches at the macro's A_CLK and is captured by a scan flop placed at the macro's pins. At the slow corner the Liberty's access time is 6.38 to 6.55 ns over the slews and loads that the layout gives (6.69 ns at its largest slew and load), and the 5% late derate makes it 6.70 to 6.88 ns. The budget of the worst read path in the base at 7.576 ns is:

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - period
     - 7.576
   * - access, late derate (6.445 x 1.05)
     - -6.767
   * - wire and one buffer to the capture flop
     - -0.182
   * - setup of the capture flop (``sg13g2_sdfrbpq_1``, slow corner)
     - -0.335
   * - setup uncertainty
     - -0.250
   * - capture clock 1.818 ns (early derate) against A_CLK 1.711 ns (late derate)
     - +0.107
   * - clock reconvergence pessimism removed (their common tree)
     - +0.132
   * - slack
     - +0.281

The budget holds because the macro's clock pin leads its capture flops. Each read port's capture flops sit behind the port's output clock gate (``u_mem.g_port[N].u_output_gate``), one gate and its buffers below the branch that clocks the macro, so they see the edge later than A_CLK. In the base the lead is 0.23 to 0.30 ns at the slow corner, the midpoint of early and late (``make grade-timing``, table below). Without it the same path would miss: with A_CLK and its capture flops at the same nominal arrival, the derates on their unshared clock paths cost about 0.06 ns, and the worst read comes to about -0.02 ns at 6.445 ns of access and -0.13 ns at 6.55 ns. A macro therefore needs a lead of at least 0, 0.12 and 0.26 ns at access times of 6.445, 6.55 and 6.69 ns. The lead comes from the RTL's clock gates and stays whatever the tree builder balances, because it balances gated branches only coarsely. ``make grade-timing`` prints each macro's A_CLK arrival, its capture flops' mean arrival, the lead and the worst read, and sign-off's setup check judges every read path itself.

.. list-table::
   :header-rows: 1

   * - macro
     - A_CLK (ns)
     - capture flops (ns)
     - lead (ns)
     - worst read at 7.576 ns
   * - ``u_sram_p0``, ``u_sram_p1``
     - 1.630, 1.628
     - 1.916, 1.924
     - 0.286, 0.296
     - +0.488, +0.464
   * - ``u_sram_r0``, ``u_sram_r1``
     - 1.630, 1.629
     - 1.898, 1.916
     - 0.268, 0.286
     - +0.485, +0.281
   * - ``u_sram_sa0``, ``u_sram_sa1``
     - 1.666, 1.666
     - 1.898, 1.894
     - 0.231, 0.228
     - +0.434, +0.384
   * - ``u_sram_sb0``, ``u_sram_sb1``
     - 1.633, 1.633
     - 1.899, 1.882
     - 0.266, 0.248
     - +0.457, +0.458

Every read port must keep its capture flops in the first rows beside the pin edge, so that the wire and its buffer stay near the 0.18 ns above.

A write, or the address and enables of a read, comes from a register beside the macro. The macro's setup times at the slow corner are -0.79 to +0.97 ns, so these paths take under 2 ns of the period and keep more than 4 ns. Their hold at the fast corner is the binding side: the address needs 0.28 to 0.51 ns after A_CLK, growing with A_CLK's slew, and data and mask similar times, against a clock-to-output of about 0.1 ns from the flop beside the pins. The repair pads these inputs with delay cells to the hold margin, 0.1 ns at the tree as in the base. After routing the grade repairs to 0.08 ns, as the compact derivative does, instead of the base's 0.03 ns: on the base's database sign-off reads these inputs 0.035 ns lower than the flow (+0.021 ns against +0.056 ns), and an input that the flow leaves at 0.03 ns would then miss.

Clock latency at the macros would trade these two paths. A clock pin that is moved Δ later gives the read Δ less and every input's hold Δ more to find, about 600 inputs over the eight macros. A capture flop moved Δ later gives the read Δ more but takes Δ from the path that leaves it, which for the parameter macros leads to the vb path that is already the worst. Moving A_CLK earlier helps both the read and the input hold, at the cost of the input setup, which has over 4 ns to spare. The output clock gates already give that lead, so the grade adds no latency of its own.

Fixes by class
~~~~~~~~~~~~~~

Every class meets 7.576 ns on the base's own database, so the grade needs no register stage and no clock latency of its own. Its synthesis and every repair step are timed at 7.576 ns, which gives the repair the whole period to work towards, and the setup of every class is expected to rise from the base database's figures above, as the base's did against its first trial. The layout's means, in the order in which they would be used:

- Synthesis and repair at 7.576 ns for the arithmetic paths (reciprocal seeds, products, the multipliers of the update, the excess ceiling), with the base's setup margin of 0.05 ns. Sizing and buffering only. Sign-off reads the worst of these 0.09 to 0.13 ns lower than the flow on the base's database, more than that margin, so the grade's first layout is judged by sign-off's own timing, endpoint by endpoint against the flow's, before the margin is settled.
- For the SRAM reads, the capture flops beside the pins behind their output clock gates, which give each macro its lead, as in the base. No latency at macro clock pins.
- Hold at the SRAM inputs at 0.1 ns at the tree and 0.08 ns after routing.

A register stage in the RTL would be added only where a report of the grade's own layout shows a class that these cannot reach. Where it could go, and what it costs:

- On the decoder-dependent chain (soft regenerator, mixture, rescaler) each stage adds a cycle of latency, and 3 cycles remain under the bound of 20. The pass grows from 913 to at most 916 cycles of 919.
- In the prefetch (vb's reciprocal and rho) a stage needs a 17th queue entry to keep the latency. The prefetch reads tone n + 16 when tone n reaches stage 9, and at full rate the bm of tone n + 16 is written into the queue at the edge before that tone takes it, so the 16 entries leave no cycle for a deeper pipeline.
- On the parameter write-back a stage delays each write by one cycle. The one-entry write buffer of each parameter macro defers a write that meets a read by one cycle, and the interleave keeps each macro's stream at every other cycle, so the buffer still never holds two writes. The memory window's wait for a free cycle does not change.
- On an SRAM read, a stage after the capture flop counts like the prefetch's (parameter and sample macros) or adds a cycle to a window read (residual macros), which the AXI read channel absorbs without a rule change.

Clocks, ports, power
~~~~~~~~~~~~~~~~~~~~

clk and axi_clk keep one divider, axi_clk rising on every other clk edge, so the timer still times every crossing as a synchronous path in one clk period, now 7.576 ns, less the 0.40 ns of setup uncertainty between the two clocks (the 150 ps allowed between the two clock ports on top of the 250 ps). The worst crossing in the base has over 2.3 ns to spare (table above). The levels and two-cycle events of the crossing rules are counted in cycles, so they hold as they are.

Port budgets at 7.576 ns, counted from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - ports
     - share
     - outside the block
     - left inside, before 0.25 ns of uncertainty
   * - ``eq_*``
     - 45% of 7.576 ns
     - 3.409 ns
     - 4.167 ns
   * - ``dec_*``
     - 50% of 7.576 ns
     - 3.788 ns
     - 3.788 ns
   * - ``s_axi_*``, ``irq``
     - 40% of 15.152 ns
     - 6.061 ns
     - 9.091 ns
   * - test and scan ports, functional mode
     - 50% of 7.576 or 15.152 ns
     - 3.788 or 7.576 ns
     - 3.788 or 7.576 ns
   * - every port, shift mode
     - 50% of 40 ns
     - 20 ns
     - 20 ns

Most inputs go straight into a register at the pin. The tightest is ``dec_out_ready``, which steers the two-entry skid buffer through about 2.1 ns of logic and keeps +0.83 ns of its 3.8 ns in the base at 7.576 ns.

Power follows the clock at the same work per cycle. Sign-off's power is the average over the whole workload at the typical corner, quiet window included: the base's 18.29 mW (5.0 mW of it in the clock tree, 0.61 mW in the macros) becomes about 20.1 mW, and the static drop about 1.1 times the base's 0.204%, some 0.23% on VDD against 3%. At full load the macros draw far more than that average. The kit gives 36 pJ a read and 42 pJ a write, and the idle ratio's busy window, a stretch of full-rate symbols, shows 8.19 mW in the macros beside 54.57 mW in the standard cells on the grade's routed netlist at 132 MHz (run record r17). The idle ratio is a ratio of two standard-cell powers at the same clock, so it stays near the base's 3.03% against 15%.

The clock tree does not depend on the period: the base's insertion delay of 2.06 ns and skew of 0.30 ns stand against the same 2.7 ns and 0.6 ns. The skew limit is 7.9% of the grade's period against 7.2% of the base's, and the skew between a macro and its capture flops counts in the read budget above.

Utilization
~~~~~~~~~~~

The grade keeps the base's core, 2,128.80 x 1,330.56 um, so its starting utilization is what its own netlist gives there. Synthesis at 7.576 ns sizes up a few cells, so it is expected a little above the base's 51.99%. The floorplan check holds it to the requirements' 52% within half a point, the rule that it applies to the base, and prints the figure, so that the base's placement density of 0.55 and its routing supply still apply.

Results
~~~~~~~

The grade closed without an RTL change (run record r17). Its pin stage ran the pin placer on the grade's own netlist, which put 363 of the 381 pins at other positions on the same edges and layers than the base's (found when the low-power revision's LEF was compared with the base's, run record r20), so the grade's LEF is not the base's in pin positions. Its DEF is released and stays as it is. Its first layout, with the base's settings, passed every check of sign-off with +0.282 ns of setup and +0.020 ns of hold. Following finding G-3, hold is repaired to 0.08 ns after routing, and the second layout passed the whole sign-off: setup +0.282 ns and hold +0.039 ns, 52.09% at the floorplan and 55.8% routed, insertion delay 2.115 ns and skew 0.321 ns at the tree stage, 19.65 mW on the workload, 0.105% of static drop on VDD, idle ratio 2.98%. The worst setup path is now the rescaler's product after its reciprocal, and the reciprocal seeds that bound the base at 7.576 ns keep +0.34 ns or more. Every macro's capture flops see the edge 0.29 to 0.39 ns after its A_CLK.

Low-power revision
------------------

The chip's next tapeout takes a low-power revision of the base in place of the base, level ``coconut_ine_lp``. It is the base's function, with every port in functional mode behaving as the base's cycle for cycle, on the base's outline, macro places, pins and power grid, at 120 MHz with every target of the base, so that the chip takes it without a change of its own. A chip that ships the impulse threshold keeps the ECO revision, since the revision does not carry CTRL[31:24]. Scan chains are stitched again, still eight on the base's scan ports, and none may be longer than the base's longest (1,011 flops).

Its standard-cell power at full load must be at least 10% below the base's. Full load is the idle ratio's busy window of the workload (42.5 to 103.2 us of the workload run, two symbols of 3,642 cycles at full rate), at the typical corner, from the zero-delay activity of the routed netlist and its own extraction, by the same script as for the base and with both windows at the base's times. The base reads 50.81 mW there, so the revision must read at most 45.72 mW. The quiet window (134.0 to 174.0 us) stays within 4% of the base's 1.54 mW, which is the spread between layouts of one netlist, the whole workload's sign-off power must not rise above the base's 18.29 mW, and the idle ratio stays under 15%.

The RTL changes stand as patches in lp/, which make applies to a copy of the sources in build/lp/src, as it does for the ECO revision, and the base's RTL and layout do not change. The revision has its own synthesis of the patched RTL at the base's period and its own layout on the base's floorplan, with the settings of ``flow/derivative_lp.tcl`` (make variable ``DERIVATIVE=lp``), in build/flow/lp.

The base's busy-window power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` takes the idle ratio's busy-window activity and the base's routed netlist with its extraction, asks the power engine for every cell's power (scripts/power_instances.tcl), and groups it (scripts/power_breakdown.py). Flops, clock gates and hold buffers are found by cell and name, clock buffers as the cells between the clock ports and the clock pins, and every other cell is shared among the units of the registers and macros that it feeds. A net's switching power counts with the cell that drives it, so the clock network's wire and the flops' clock-pin loads count with the clock buffers. The same script on the base's netlist gives (run record r19):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
   * - flops (the power engine's sequential group)
     - 7,230
     - 25.918
   * - clock buffers: internal 6.772, wire and pin loads below them 6.421
     - 1,859
     - 13.194
   * - clock gates
     - 91
     - 0.407
   * - logic
     - 39,157
     - 8.452
   * - repair buffers (placement, tree and routing repair)
     - 8,802
     - 2.766
   * - hold buffers
     - 615
     - 0.069
   * - all standard cells
     -
     - 50.806

The clock group of the idle ratio (13.74 mW) is the clock buffers and gates with a little of the ports' input buffers, and its combinational group (11.15 mW) is logic, repair and hold buffers. By unit, in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - clock buffers below its gates
     - logic and buffers feeding it
     - total
   * - prefetch
     - 6.44
     - 2.94
     - 4.65
     - 14.02
   * - soft regenerator
     - 5.60
     - 2.30
     - 1.33
     - 9.27
   * - mixture evaluator
     - 4.95
     - 2.52
     - 1.68
     - 9.19
   * - rescaler
     - 4.19
     - 1.16
     - 2.39
     - 7.77
   * - memory control
     - 2.68
     - 1.52
     - 0.86
     - 5.16
   * - parameter update
     - 1.56
     - 0.71
     - 0.32
     - 2.63
   * - below the datapath gate, above the stage gates
     - 0.28 (sequencer)
     - 1.47
     - 0.01
     - 1.77
   * - clock roots, sample writer, AXI registers, reset synchronizers, ports
     - 0.23
     - 0.58
     - 0.20
     - 1.01

A least-squares fit over every flop gives 42.3 fJ for a clock edge and 55.4 fJ for an output change. The clock buffers below the chain's stage gates spend about 25 fJ more for each flop edge (5.98 mW for 2,010 flops clocked on 0.984 of the cycles). A flop clocked on every cycle therefore costs about 8 uW before any data change.

Every register bank, with its flops, the share of cycles on which each is clocked and the share on which its output changes, is listed in the breakdown. The chain runs back to back in the busy window, so its stage gates are open on 0.984 of the cycles, and the banks whose flops are clocked while they keep their value stand out:

.. list-table::
   :header-rows: 1

   * - register bank
     - flops
     - clocked
     - changed
     - mW
   * - channel LLRs through the chain: ``u_regen.llr1`` to ``llr6``, ``residual_llr``, ``u_mixture.llr8`` to ``llr11``, ``posterior_llr``, ``u_rescaler.llr13`` to ``llr16``
     - 16 x 60
     - 0.984
     - 0.279
     - 6.437
   * - queue slots ``u_prefetch.g_slot[*]``: sample, param, rho_term, be_term, a_term, bm_term
     - 1,760
     - 0.246
     - 0.012 to 0.029
     - 2.262, and 1.586 in the 400 clock buffers below the 16 slot gates
   * - skid buffer ``u_rescaler.skid``
     - 128
     - 1.000
     - 0.000
     - 0.672
   * - ``u_mem.macro_data``, ``buffer_data``, ``read_data``, ``win_read_data``
     - 608
     - 0.25 to 1.0
     - 0.00 to 0.08
     - 1.775
   * - ``u_prefetch.g_yb[*].held``
     - 112
     - 0.984
     - 0.436
     - 0.867
   * - residual power and vb through the mixture (``r9`` to ``r11``, ``wb_r``, ``vb9`` to ``vb11``, ``wb_vb``)
     - 192
     - 0.984
     - 0.20 to 0.25
     - 1.29
   * - ``u_em.param_data``, ``resid_data``
     - 64
     - 0.987
     - 0.05, 0.25
     - 0.412

The other pipeline registers change on a quarter to a half of the cycles on which they are clocked, because a new tone's values differ from the last one's, and a gate cannot tell which of them will change.

Measures and their price
~~~~~~~~~~~~~~~~~~~~~~~~

Each measure is priced from the breakdown above before it is made, largest first. A flop edge saved is worth 42.3 fJ in the flop and about 25 fJ in the buffers below its gate, at 120 MHz.

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - measure
     - price
     - saving
     - made
   * - A. LLR queue: the channel LLRs wait in a queue of 14 entries instead of moving through 14 registers
     - ``llr2`` to ``llr15`` (840 flops, 5.61 mW) and their clock buffers (840 x 0.984 edges, 2.48 mW) go. 840 entry flops, each written on 1/14 of the tones, cost 0.50 mW with a change on half of their bits at each write, and 0.18 mW in the buffers below their gates; 14 gates 0.06 mW; the 14:1 read mux and its index, about 1,400 cells, 0.5 mW in zero-delay activity and as much again for glitches; ``llr1`` now loads 14 entries, 0.2 mW. On the bars' zero-delay basis the glitch charge does not show, and A reads 6.6 mW
     - 6.1 mW
     - yes
   * - B. one gate for each field group of a queue slot, instead of one a slot
     - each of the 1,760 flops is clocked on 1 tone in 16 instead of 4: 1.65 mW in the flops, the buffers below the slot gates open a quarter as often (1.19 mW); 48 more gates, 0.22 mW; the fields' load muxes go and are not credited
     - 2.6 mW
     - yes
   * - C. a gate for each skid entry, open only when that entry is written
     - the 128 flops (0.67 mW) and the buffers that clock them (128 edges, 0.38 mW); two gates, 0.01 mW
     - 1.0 mW
     - yes
   * - D. the other banks clocked while they hold: memory-control data registers, the yb and residual delay lines, the write-back data registers
     - about 2.4 mW of clock edges on cycles without a change, less the gates and muxes that each would need
     - up to 2 mW
     - no: ``macro_data`` feeds the SRAM inputs, where hold binds, and the delay lines would need a queue and a mux each
   * - E. clock network structure: leaf clusters of 8 (the fanout limit) instead of 6
     - about a quarter of the 1,389 leaf buffers, whose internal power is most of the buffers' 6.77 mW internal, less longer leaf wires
     - about 0.8 mW
     - after the third layout, for the quiet window (section Results); the six of the base kept two free slots a leaf for an ECO, which the revision does not plan
   * - F. sizing down on paths with slack
     - the power recovery of the repair step on the 8,802 repair buffers and 39,157 logic cells (11.2 mW), estimated at 3 to 5%
     - 0.3 to 0.6 mW
     - no
   * - G. hold buffers
     - 615 buffers, 0.069 mW in all, mostly on SRAM inputs that switch rarely
     - under 0.07 mW
     - no

A to C together come to about 9.7 mW, or 10.2 mW on the zero-delay basis of the bars, against the 5.09 mW needed, so the revision is expected at 40 to 42 mW in the busy window. The margin of 4.6 mW covers an error of nearly half in the estimate, and measure D stays in reserve.

LLR queue
~~~~~~~~~

The ten channel LLRs of a tone (60 bits) are used only by the ten products of stage 17. The base carries them from the input register behind the pins (``llr1``, stage 1) through a register in each later stage to ``llr16``, the products' input. In the revision ``llr1`` and ``llr16`` stay, and ``ine_llr_queue`` holds the values in between: 14 entries of 60 bits, each behind its own gate below the datapath gate. A tone n is written into entry n mod 14 when it moves from stage 1 to stage 2, and ``llr16`` loads entry m mod 14 when tone m moves from stage 15 to stage 16.

No entry is overwritten before it is read. Each stage holds at most one tone and tones never pass each other, so when tone n + 14 is written from stage 1, tones n + 1 to n + 13 occupy thirteen of stages 2 to 15 and tone n is in stage 15 or later. Every stage moves on the same advance signal, so if tone n is in stage 15 it moves to stage 16, and is read, at the same edge as the write, which lands after the read. The entry index needs no register of its own. The sequencer counts the decoder's input tone as ``in_block`` x 14 + ``in_slot`` (6 and 4 bits, the same 10 flops as the base's ``in_tone``, wrapping after tone 895), so ``in_slot`` is the next tone's number mod 14 without a divider. 896 is 64 times 14, so tone numbers stay consecutive modulo 14 across passes and symbols. A decoder handshake always comes with an advance (the sequencer offers ``dec_in_ready`` only at an edge where the chain moves), so stage 1 holds the latest tone taken, in entry ``in_slot`` - 1 mod 14, and the tone in stage 15 lies as many tones back as stages 1 to 15 hold, counted from the stage valid flags. That count runs from 0 to 15 against a modulus of 14, so the read index is (``in_slot`` + 28 - count) mod 14, formed by two compares. A reset clears the flags, the counter and the entries together.

The queue keeps the flop count of the clk domain at the base's 7,077: its 840 entry flops replace ``llr2`` to ``llr15``, and its index is combinational. The chains therefore keep 1,011 flops each, and the axi_clk chain 153. A queue of 16 entries indexed by the low bits of ``in_tone`` would be simpler, but needs 120 more flops (chains of up to 1,029) or its read mux in front of the products, whose path from ``llr16`` keeps only 1.26 ns at the slow corner.

The read mux and its index form a new path into ``llr16``: ``in_slot`` and the valid flags, a count of 15 flags, the subtraction and two compares, the select fanout and four mux levels. Synthesis left it +0.71 ns of slack (arrival 7.15 ns from ``in_slot[0]``), about 5.4 ns of it in the index. The write path from ``llr1`` into the entries is a wire with a fanout of 14.

Gates of the revision
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - gate
     - opens on a cycle on which
     - busy window
   * - ``u_llr_queue.g_entry[e].u_gate``, e = 0 to 13 (replaces the LLR registers of stages 2 to 15)
     - a tone n with n mod 14 = e moves from stage 1 to stage 2
     - rho / 14
   * - ``u_prefetch.g_slot[e].u_sample_gate``, ``u_rho_gate``, ``u_a_gate``, ``u_bm_gate``, e = 0 to 15 (replace ``g_slot[e].u_gate``)
     - the sample and param, rho and be, a, or bm fields of slot e are written: a tone n with n mod 16 = e leaves prefetch stage 0, 5, 7 or 11
     - rho / 16 each
   * - ``u_rescaler.g_skid[k].u_gate``, k = 0, 1
     - skid entry k is written: entry 0 on a pop, or on a push into an empty buffer, entry 1 on a push into a buffer holding one result
     - at most three cycles for entry 0 and one for entry 1 in each back-pressure run (a stretch of cycles in which ``dec_out_ready`` holds back a valid output), so none while the decoder holds ``dec_out_ready`` high

Every other gate of the base stays, with its enable. Each new gate:

- sits below the datapath unit gate, one level down as the stage gates do, so the quiet window sees none of them and the tree's depth does not change. Insertion delay stays near the base's 2.06 ns against 2.7 ns, and the tree builder balances the new branches with the stage gates' (skew expected near the base's 0.30 ns, against 0.6 ns).
- has its enable from registers through a few levels of logic: the slot gates' from a valid flag and a slot counter, the entry gates' from the advance, the stage 1 valid flag and ``in_slot``. The gate's clock arrives about 0.5 to 1 ns before its flops' clocks, and these enables still keep 4 ns or more. The entry gates' enables pass the write index and a 14-way decode (+5.95 ns at synthesis). The skid gates' enables come from ``dec_out_ready``, whose input delay is 50% of the period, through ``output_free`` and the push and pop terms. That path reaches the skid registers with 0.83 ns to spare at 7.576 ns in the 132 MHz grade, with its input delay at 50% of that period, which is about 1.2 ns at 8.333 ns. Less the gate clock's lead of 0.5 to 1.0 ns and the gate's setup, 0.1 to 0.6 ns are left. It is the revision's tightest new path. Before the tree is built the gate and its flops are clocked together, so synthesis and placement see more slack than there is. The flow times it with the propagated tree after clock tree synthesis, where the constraints are read again and timing is repaired, and sign-off times it at both corners.
- keeps its test enable on scan_en, so every flop behind it shifts. The new flops are scan flops like every other, and the chains are stitched again by location.
- is reset with everything else: entries, fields and skid registers clear to 0, and the indices come from registers that reset, so the four-state check sees no unknown control output.

The memory control's gates do not change, so the SRAM read registers still sit behind their output gates, and each macro's capture flops still see the edge after its A_CLK as in the base. ``make lp-timing`` gives each macro's lead on the revision's layout: 0.31 to 0.41 ns on the fifth, with every read at +1.245 ns or more (run record r20).

Inputs under a held clock
~~~~~~~~~~~~~~~~~~~~~~~~~

The pricing counted a flop's power by its clock edges and output changes. A gated clock rests low, and a rising-edge flop's master latch is then open, so every change at its input still switches the latch. In the base that did not show, because the slot fields and the skid entries loaded through enable muxes that held their inputs, and the LLR registers were written on every cycle. The revision's first layout wired the shared buses straight to the gated flops, and the queue entries read 1.51 mW, the slot fields 3.12 mW (0.62 mW estimated) and the idle skid entries 0.17 mW. Each gated input is therefore held at zero unless its register is written, by an AND gate on each bit. Hold muxes, the base's form, cut the same power but took the starting utilization from 51.20% to 52.85%, outside the floorplan check's half point on the base's fixed outline, where the AND gates give 52.03%.

What zero-delay activity leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power figures come from zero-delay simulation, which sees a net change at most once a cycle. The queue's read mux changes its select on every cycle, and its nodes can glitch while the select bits settle at different times. Measure A is charged with the mux's zero-delay power a second time as its glitch cost (0.5 mW), and credited no further than that. The bars are read from zero-delay activity, so this charge never shows in the measured figure, and it is no bound on silicon either: bit 0 of the select toggles every cycle into about 420 select pins (about 2.5 pF), and each spurious transition there costs about 0.4 mW. The charge stands against the margin of 4.6 mW. The slot and skid gates add no logic in front of registers: the fields lose their load muxes instead.

Checks
~~~~~~

- The locked testbench runs on the patched copy, with coverage and mutants, and its figures (latency 17, pass 913, symbol 3,642 cycles) must not move.
- The port comparison (Testbench notes) runs every bench run with the base's RTL as the device and the revision's RTL beside it on the same inputs, and compares every output port on every clock edge. A copy that differs by one cycle must fail it.
- The gate activity check (Testbench notes) counts each gate's open cycles in both windows against the tables of this section and of section Clock gates, at every level.
- The revision's placed and routed netlists are proved equal to the patched RTL.
- The idle ratio runs with both windows at the base's times and fails when the busy window exceeds 45.72 mW or the quiet window leaves 1.476 to 1.599 mW (4% either side of the base's 1.5371 mW).
- The floorplan check fails the revision on a chain longer than 1,011 flops or a count other than eight. The clk domain keeps exactly 7,077 flops, so no measure may add one.
- The revision's run record sets sign-off's power on the whole workload beside the base's 18.29 mW.

Results
~~~~~~~

The revision's fifth layout passed the whole sign-off and every project check (run record r20). Its busy window reads 39.77 mW of standard cells, 11.03 mW or 21.7% under the base's 50.81 mW, against the bar of 45.72 mW: flops 19.06 mW (25.92 in the base), clock buffers 8.76 mW (13.19), gates 0.51 mW (0.41), logic and buffers 11.44 mW (11.29). Its quiet window reads 1.496 mW, 2.7% under the base's, the idle ratio 3.76%, and sign-off's power on the whole workload 14.61 mW against 18.29 mW. Setup keeps +0.719 ns and hold +0.056 ns at sign-off, skew is 0.358 ns and insertion delay 2.090 ns at the tree stage, and the starting utilization is 52.02%. The first layout wired the shared buses straight to the gated flops and saved only 7.5 mW (section Inputs under a held clock), and the third, with the base's leaf clusters of six, read 7.3% over the base's quiet window, which clusters of eight brought back (measure E).

Memory derivative
-----------------

The memory derivative (level ``coconut_ine_sram64``) is the low-power revision's function at 120 MHz with every target of the base, built from the low-power patches and then its own patches in sram64/ on a copy of the sources. It holds the block's state in four of the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` in place of the eight 512x32, which halves the macros that the chip must test and place (600,410 um2 of macros against 637,759 um2, and 1,392 macro signal pins against 1,504). A chip that ships the impulse threshold keeps the ECO revision.

Memory map
~~~~~~~~~~

Each pair of 512x32 macros becomes one 512x64 macro at the same address, n / 2 (0 to 447). The even tone of the pair is in bits 31:0 and the odd tone in bits 63:32, each half in the word format of section Memories.

.. list-table::
   :header-rows: 1

   * - instance
     - replaces
     - window slots (offset 0x8000 + 0x800 x slot)
   * - ``u_sram_sa``
     - ``u_sram_sa0`` (bits 31:0), ``u_sram_sa1`` (bits 63:32)
     - 0, 1
   * - ``u_sram_sb``
     - ``u_sram_sb0``, ``u_sram_sb1``
     - 2, 3
   * - ``u_sram_r``
     - ``u_sram_r0``, ``u_sram_r1``
     - 4, 5
   * - ``u_sram_p``
     - ``u_sram_p0``, ``u_sram_p1``
     - 6, 7

The memory window keeps its eight slots, so software sees the base's map. Of the window offset, bits [13:12] select the macro, bit 11 the half and bits [10:2] the word (in the memory control's word address, bits [11:10], 9 and [8:0]). A window write reaches its half through the bit mask with WSTRB's bytes, and a window read returns its half.

A stream in tone order now reaches one macro on every cycle, where the base's interleave gave each macro every other cycle. The streams therefore work in pairs of tones:

- The prefetch reads the word on the even tone. The odd tone's half of the sample and parameter words is kept in registers of its own (``held_sample``, ``held_param``), loaded on the cycle on which the even tone's data is returned, and the odd tone takes it from there. A read of the sample and parameter macros therefore comes at most one cycle in two, and the registers at the macro pins stay free for a window read on the cycle after a prefetch read.
- The residual write and the final-pass write-back keep the even tone's data (``resid_even``, ``param_even``) and write the whole word on the odd tone, one cycle in two.
- The equalizer's even sample waits one cycle. The whole word is written with the odd sample if that follows on the next cycle, and each half is written alone through the bit mask otherwise, so a fill at full rate also leaves every other cycle of the sample macro free.
- The parameter macro keeps its one-entry write buffer: a write-back pair that meets a prefetch read waits one cycle. The next cycle is always free, because the prefetch reads the macro only on even tones, and the pairs come only on odd ones. The sample macros need no buffer, because the prefetch never reads a bank while a sample is written to it (below, Swap after a fill).
- While an even tone's data waits for its odd partner (from the cycle in which it arrives to the one in which the pair is requested), a window write to its half merges its bytes into the waiting data, and a window read of that half returns the waiting data. The window then sees the order of the low-power revision, in which the even tone was written in the cycle in which it arrived and the window took a later cycle.

Each macro output still goes straight into a register at its pins, and each macro input comes from a register. A_DLY is tied to 1 and the BIST inputs to 0, in the wrapper ``ine_sram_512x64``.

Cycles on one macro
~~~~~~~~~~~~~~~~~~~

Cycle k lies between clock edges k and k + 1. A request made in cycle k is registered at the macro inputs at edge k + 1 and performed by the macro at edge k + 2, and read data stands in the macro's output register in cycle k + 3. The tables count from the handshake or request of tone 2w, the even tone of word w, at full rate.

Sample fill (``u_sram_sa`` or ``u_sram_sb``, the fill bank):

.. list-table::
   :header-rows: 1

   * - cycle
     - sample writer
     - request to the macro
     - macro
   * - E (tone 2w taken at edge E)
     - ``sample_write`` of tone 2w
     - none, tone 2w waits in ``even_sample``
     - free for the window
   * - E + 1
     - ``sample_write`` of tone 2w + 1
     - word w, both halves
     - 
   * - E + 3
     - 
     - 
     - word w written

If tone 2w + 1 is not taken at edge E + 1, tone 2w is written alone in cycle E + 1 (bit mask 31:0) and tone 2w + 1 alone in the cycle after its own handshake (bit mask 63:32). The macro is busy on at most two cycles in a row.

Prefetch reads (the read bank and ``u_sram_p``, passes 1 to 4):

.. list-table::
   :header-rows: 1

   * - cycle
     - prefetch
     - macro
     - data to the prefetch
   * - t
     - ``pf_read`` of tone 2w
     - read of word w requested
     - 
   * - t + 1
     - ``pf_read`` of tone 2w + 1
     - free for the window
     - 
   * - t + 2
     - ``pf_read`` of tone 2w + 2
     - word w read; read of word w + 1 requested
     - 
   * - t + 3
     - 
     - 
     - tone 2w from bits 31:0 of the output register; bits 63:32 load ``held_*`` at edge t + 4
   * - t + 4
     - 
     - 
     - tone 2w + 1 from ``held_*``

``pf_read_valid`` rises three cycles after each ``pf_read``, as in the base, so every tone's terms, and from them every handshake at the decoder port, keep the low-power revision's cycles. A window read of the macro in cycle t + 1 lands in the output register at edge t + 4, and ``held_*`` takes the prefetch's word at the same edge.

Residual writes (``u_sram_r``, every pass) and the final pass's write-back (``u_sram_p``):

.. list-table::
   :header-rows: 1

   * - cycle
     - datapath
     - request to the macro
   * - c
     - ``resid_write`` (or ``param_write``) of tone 2w
     - none, the data waits in ``resid_even`` (``param_even``)
   * - c + 1
     - the same for tone 2w + 1
     - word w, both halves, written at edge c + 3

In the final pass the parameter macro takes the prefetch's reads on even tones and the write-back's words on odd tones, both at full rate and 24 tones apart: the prefetch asks for tone n + 24 in the cycle in which the write-back hands tone n to the macro control. Where a word of the write-back meets a prefetch read in the same cycle, it waits one cycle in the buffer, in which the prefetch asks for its odd tone and makes no request. The parameter macro is then busy on every cycle of the final pass, as each of the base's parameter pair was, and the window's longest wait stays one final pass.

Initialisation after ``rst_n`` writes ``{8'd0, VAR_BG_INIT, 8'd0, VAR_BG_INIT}`` to words 0 to 447 of ``u_sram_p`` in 448 cycles, one word of two tones a cycle, as the base wrote both of its parameter macros in parallel.

Window accesses take a cycle that the datapath leaves free on their macro, as before. A read requested in cycle k answers from the output register in cycle k + 3.

Special cycles:

- Swap after a fill (finding M-1). With tone 895 taken at edge E, the last request of the fill (the pair of tones 894 and 895, or tone 895 alone) is made in cycle E, the cycle in which ``bank_filled`` is high. The swap needs the bank's full flag, registered from ``bank_filled`` at edge E + 1, and then passes three more registers (``prefetch_start``, the prefetch's ``running`` and ``pf_read``), so the first read of the filled bank is requested in cycle E + 4 at the earliest. The meeting that finding M-1 worked out from the plan's first estimate does not occur, and the write buffer that it called for was taken out again: the port comparison counted 0 cycles with a prefetch read and a sample write on one macro in every bench run, and it fails on such a cycle (seen on a copy that reads the fill bank). A swap that follows the fill's end later comes later still.
- A stall in mid-pair. Where the prefetch stops between the even and the odd tone (its queue full while the decoder holds ``dec_out_ready`` low), ``held_*`` keeps the odd half until the odd tone is read, however long that is, and a window read of the macro in between does not touch it. Where the datapath stops between an even and an odd tone, the even tone's residual or write-back waits in its register until the odd tone comes. Where the equalizer stops, the even sample is written alone one cycle later.
- A reset in mid-pair. ``rst_n`` clears ``even_sample``, ``resid_even``, ``param_even``, ``held_*`` and the parameter buffer with the rest of the clk domain. Both banks are empty after the reset and the parameter macro is initialised again, so the dropped halves of those two are never read. A residual word whose even tone was waiting keeps its earlier value for both tones, until the tones' next pass writes them.

Window accesses that meet the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pairing moves some datapath writes by a cycle, turns a write of one tone into a write of a whole word, and keeps an odd tone's data after the read of its word. Where a window access meets the datapath, the interface specification gives the derivative's outcome:

- A window write to an odd tone's parameter or sample word that lands after the read of its word on the even tone and before the odd tone's use reaches the datapath one read later (finding M-3). The value is used from the tone's next read on. The low-power revision can use it in that pass: at full rate where the write is offered in the cycle of the even tone's read (the low-power revision's odd macro is free in that cycle, the derivative's macro is not, so the write lands one cycle later, after the word's read), and after a stall of the prefetch between the two tones, where the low-power revision reads the odd tone later. Output data of that tone in that pass differs from the low-power revision's, and the port comparison allows exactly that case, recognized by the derivative's landing cycle.
- A window access to an even tone's half while the tone waits for its odd partner merges into, or reads, the waiting data, as above, so it sees the low-power revision's outcome.

Window replies may come on other cycles than the low-power revision's, within the longest wait above. Handshakes at the decoder and equalizer ports come on the low-power revision's cycles.

Outline
~~~~~~~

The outline follows from 52% starting utilization of the derivative's own scan netlist, counted as for the base (standard cells with scan flops, plus 600,410 um2 of macros, over the core), at 1.6:1 with the base's margins (30.24 um in x, 18.90 um in y) and row grid (3.78 um rows, 0.48 um sites). At the low-power revision's 835,700 um2 of standard cells the core area at 52% is 2,761,758 um2, its height at 1.6:1 is 1,313.8 um, or 347.6 rows, rounded to 348 rows: core 2,104.80 x 1,315.44 um (4,385 sites), die 2,165.28 x 1,353.24 um, 2,930,144 um2. That is 2.2% under the base's die. A row more (349 rows, about 2,946,145 um2) is the ceiling of the specification (2,947,000 um2), which leaves room for the memory control's changes within the half point that the floorplan check allows.

The outline was fixed from the derivative's first synthesis, which gave 845,402 um2 of standard cells with scan flops: 2,780,408 um2 of core at 52%, 1,318.2 um or 348.7 rows high at 1.6:1, so 349 rows by 4,397 sites, a core of 2,110.56 x 1,319.22 um and a die of 2,171.04 x 1,357.02 um (2,946,140 um2), at the specification's ceiling of 349 rows. The estimate of 348 rows had taken the low-power revision's cells, and the memory control's pairing registers added about 1%. The window merge then added 15,436 um2 and the sample buffer's removal took 9,050 um2 off again, so the released netlist (851,788 um2) reads 52.16% on the frozen outline, inside the floorplan check's half point. A netlist that grew by another 0.34 points of core would need an outline above the ceiling.

Floorplan
~~~~~~~~~

The macros are 784.48 x 191.34 um with every pin on one long edge. Two fit side by side on each long edge of the core (1,569 um of 2,105 um), four in a row do not. A macro turned on its side would fit against the west or east edge of the band, but its Metal4 supply stripes would then run parallel to the Metal5 straps (section Floorplan), so the macros stand in a north and a south row of two, with their pin edges facing the logic band.

- North row, R0: ``u_sram_p`` at the west end, ``u_sram_r`` at the east end. The residual macro is written at the end of the decoder chain, which sits against the east edge, and read only by the window. The parameter macro is read by the prefetch and written by the write-back, both in the middle and west of the band.
- South row, MX: ``u_sram_sa`` at the west end, ``u_sram_sb`` at the east end, as bank A and bank B stood in the base. The sample writer sits against the west edge, and the prefetch reads both banks from the middle.
- Each macro is flush with the core's west or east edge, because rows under 14 um beside a macro get no taps. Each row then leaves one channel of about 535 um in the middle: the north channel takes the AXI pins and the AXI registers, the south channel the clock, reset and scan pins. The logic band (about 932 um high) reaches the middle of the die through both channels, where the clock enters and the root gates sit.
- The 20 um halo of the base stays.

The pins keep the base's edges and layers at new positions: ``eq_*`` west and ``dec_*`` east on Metal3 over the band, ``s_axi_*`` and ``irq`` north and the clock, reset, test and scan pins south on Metal4 in the channels. The chip takes the derivative's own LEF. The grid, routing layers and IR-drop limit are the base's. Its supply is fed where the chip's TopMetal2 straps cross the block's TopMetal1 straps at the base's pitch, on the derivative's own die.

SRAM timing
~~~~~~~~~~~

The 512x64's access time at the slow corner is 6.42 to 6.56 ns, 0.01 to 0.04 ns over the 512x32's. A read into the scan flop at the macro pins keeps 8.333 - 6.56 - 0.25 (uncertainty) - 0.335 (setup of ``sg13g2_sdfrbpq_1``) = 1.19 ns before clock skew and OCV, against 1.20 ns in the base. With the 5% late derate on the access (6.89 ns) and about 0.18 ns of wire it is 0.68 ns, and about 0.62 ns after the derate on the clock paths that the macro and its flop do not share. The capture registers sit behind each macro's output gate, whose clock arrives 0.3 to 0.4 ns after the macro's own in the earlier layouts, which adds to the margin. Each macro's lead is reported (``make sram64-timing``), and sign-off times every read. The registers at a macro's pins now spread along 780 um, against 417 um, so the tree builder balances a wider cluster of sinks there. The write side (address, data and mask from registers) has about 5 ns to spare, and hold at the fast corner is repaired with the derivatives' 0.08 ns margin after routing.

Scan
~~~~

Eight chains keep the base's scan ports, seven on clk and one on axi_clk. The memory control's changes add flops on balance: the held odd halves (64), the even data of the residual and write-back pairs with their addresses and flags (84), the even sample (43) and the read bypass (33), 224 in all, against 8 x 45 input registers of the eight macro ports, now 4 x 81 (36 fewer), 12 fewer enable, write and read flags, and a parameter buffer of 74 flops in place of two of 42 (10 fewer). That is 166 flops more, 7,077 + 166 = 7,243 clk flops in seven chains of 1,034 or 1,035, 2.4% over the base's 1,011 (41.4 us a load at 25 MHz against 40.4 us). The low-power revision's chain bound of 1,011 does not apply to the derivative. Its clk chains are balanced within one flop, the floorplan check holds that balance, and the longest is stated against the base's 1,011 in the integration notes, because the chip's scan test time follows it.

Clock gates
~~~~~~~~~~~

The memory control's gates change with the macros. Every other gate of the low-power revision keeps its row and enable. The new gates sit below the memory control's unit gate, so the quiet window sees none of them.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - gate
     - opens on a cycle on which
     - busy window
   * - ``u_mem.u_unit_gate``
     - any macro access, window request or reply, parameter buffer or waiting even sample is pending, or initialisation runs
     - at least rho
   * - ``u_mem.g_port[m].u_input_gate``, m = 0 to 3
     - macro m is read or written
     - sample macros about rho / 4 plus one for each sample word written; residual macro rho / 2; parameter macro rho / 2 plus the final pass's word writes
   * - ``u_mem.g_port[m].u_output_gate``
     - macro m was read in the cycle before
     - sample rho / 4, residual only on window reads, parameter rho / 2
   * - ``u_mem.u_resid_hold_gate``
     - an even tone's residual arrives, or a window write merges into the waiting one
     - rho / 2
   * - ``u_mem.u_param_hold_gate``
     - an even tone's final-pass write-back arrives, or a window write merges into it
     - rho / 8
   * - ``u_mem.u_held_gate``
     - the prefetch's word for an even tone returns
     - rho / 2

Power
~~~~~

The derivative must stay within the low-power revision's bars: busy window at most 45.72 mW of standard cells and quiet window 1.476 to 1.599 mW, at the base's window times, with the idle ratio under 15%. The new registers are written once in two tones behind gates of their own, below the memory control's unit gate, and are expected to add 0.5 to 1 mW to the revision's 39.77 mW in the busy window. The quiet window should not change, since the unit gate is closed there.

The kit's Liberty gives a 512x64 access 68.9 pJ to read and 80.0 pJ to write at the typical corner, against 36.0 and 42.3 pJ for a 512x32. Pairing halves the number of accesses, so on those figures the macros draw about 5% less than the eight 512x32 where the samples come in pairs, and about 2.5% more where every sample is written alone (a fill with gaps). The power engine does not charge those energies in full (the busy window's 7.44 mW of the eight macros is under half of what 12,544 accesses a symbol would give), so the macros' power is reported as measured, beside the revision's, together with sign-off's figure for the whole workload.

Checks
~~~~~~

- The locked testbench runs on the patched copy, with coverage and mutants, and its figures (latency 17, pass 913, symbol 3,642 cycles) must not move.
- The port comparison (Testbench notes) runs every bench run with the derivative as the device and the low-power revision beside it, and compares every handshake at the decoder and equalizer ports on every clk edge, output data and ``irq`` on every clk edge except in the case of finding M-3, and the AXI responses in order. A copy that differs by one cycle must fail it.
- Bench runs of their own cover finding M-1 (a reset, one fill at full rate, and the decoder offering tones 894, 895, 0 and 1 of pass 1 at the earliest cycles, against the model) and finding M-3.
- The gate activity check runs at this level with the table of its gates.
- The placed and routed netlists are proved equal to the derivative's patched RTL.
- The floorplan check holds the utilization to 52% within half a point, the macro places and orientation, the pin sides, eight chains and the clk chains' balance.
- The idle ratio runs with both windows at the base's times, against the low-power revision's bars.

Results
~~~~~~~

The third layout, from the patches without the sample write buffer, passed the whole sign-off and every project check (run record r25): setup +0.556 ns and hold +0.045 ns at sign-off, skew 0.339 ns and insertion delay 2.068 ns at the tree stage, IR drop 0.046%, 52.16% starting utilization on the frozen outline, no global-route overflow. The busy window reads 40.04 mW of standard cells against the bar of 45.72 mW (the low-power revision 39.77 mW), the quiet window 1.543 mW, the idle ratio 3.85%, and sign-off's power on the whole workload 14.91 mW. The macros draw 7.36 mW in the busy window, 1% under the eight 512x32 of the low-power revision. Every SRAM read keeps +0.976 ns or more in the flow, with each macro's capture flops 0.25 to 0.30 ns behind its clock. The memory control's flops drew 3.60 mW in the second layout against 2.67 mW in the low-power revision, inside the 0.5 to 1 mW that this section priced. The second layout, with the buffer, had also passed (run record r24).

Known weaknesses
----------------

These were found by the reference model's tests and by reasoning, and are left as they are:

- TANH stops at 127 of 128, so a certain outermost 1024-QAM point is regenerated up to 0.42 grid units short, about 13 LSB on each axis. That error enters the residual power of the highest-order tones and raises their background estimate slightly.
- A background variance far below the true one drives p to 255, and the step towards the residual is weighted by 256 - p, so such a tone recovers by only d / 4096 per symbol at mu_shift 4. Software that sets VAR_BG_INIT keeps it near the expected background.
- The upper clamp of vb' never binds, because vb' never exceeds the larger of vb and r. It is kept as the formula states it.
- The ``fill_allowed`` term in the sample writer's wait after a symbol's last sample is redundant. After the 896th sample the sequencer marks the fill bank full, and only the swap that changes the fill bank clears that, so ``fill_allowed`` is 0 from then until the swap and the wait ends at the swap either way. A model checker proved the sequencer and sample writer with the term held at 1 equal to the frozen pair, assuming that ``update_done`` comes only while a bank is read (``make proofs``). The term is kept as written.
- ``eq_ready`` drops for up to four cycles at each bank swap, which the interface specification states. The equalizer has 3,700 cycles of slack per symbol, so throughput does not change.
- In the ECO revision, a threshold below 255 can hold a group's background for good after the noise floor rises. When the floor rises several times over, only tones with a small residual keep p at or below the threshold, and those pull vb down. The group model moves to the impulse state, the prior then keeps every posterior above the threshold, and every tone is held on every symbol. A model of one group at mu_shift 4 with a fourfold rise and a threshold of 128 ended at vb = 428 against a floor of 4,096 after 2,500 symbols, with every LLR scaled by about 0.1. Software sees a group prior pinned high together with unchanged background words in the memory window, and recovers by writing a threshold of 255 (about 1,000 symbols) or by rewriting vb through the window. The ECO is specified without a bound on the hold, so this is left as it is.

RTL freeze
----------

The RTL was frozen at commit 7a623b8, after the first routed layout and a whole sign-off run had shown no change that the back end needed. The outline was fixed with it: core 2,128.80 x 1,330.56 um (4,435 sites by 352 rows), die 2,189.28 x 1,368.36 um, from 52% starting utilization of the frozen scan netlist (834,755 um2 of standard cells with scan flops, 637,759 um2 of macros) at 1.6:1. Later RTL changes need a reason from a report, a review or a failing test, named in the commit. One change has gone in since: a VAR_BG_INIT write is clamped to at least 16 after its strobed bytes are merged (commit bebabde), and every level is built from that RTL.
