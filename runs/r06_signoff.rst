r06: whole sign-off of the base with the outline in the limits, SIGNOFF PASS
===========================================================================

The limits now carry the outline fixed at RTL freeze as a goal on the die area (2,995,700 to 2,995,750 um2). The base was not rebuilt for this run: every stage's inputs hash the same as at commit a2e19bd, whose clean ``make signoff`` built this layout, and the whole sign-off command ran on it with the limits of commit 678cd10 in 24 minutes.

::

    PASS  lock         2 of 2 items passed
    PASS  goals        5 of 5 items passed
            die_area_um2/min  2.9957e+06 (at least 2.9957e+06)
            die_area_um2/max  2.9957e+06 (at most 2.9958e+06)
    PASS  record       22 of 22 items passed
    SIGNOFF PASS coconut_ine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The die area is 2,995,723 um2 (2,189.28 x 1,368.36 um). Every other figure equals run r05's within the record check's 2%: setup +0.819 ns, hold +0.021 ns, 49,601 synthesized cells, 946,219 um2 of standard cells, 18.29 mW.

Paths that bind
---------------

These are sign-off's own reports (timing/MODE/CORNER/setup.rpt and hold.rpt of this run), with extracted parasitics and 5% OCV.

Setup of clk, func mode, slow corner: +0.819 ns.

::

    Startpoint: u_mem.pf_macro[0]$_DFF_PP0_ (clocked by clk)
    Endpoint: u_prefetch.u_vb_recip.seed_a[8]$_DFF_PP0_ (clocked by clk)
      2.080  u_mem.pf_macro[0]$_DFF_PP0_/CLK
      3.860  _057530_/Y (sg13g2_a22oi_1)       parameter macro select
      5.673  _073275_/Y (sg13g2_inv_4)         leading-one chain, 10 gates
      8.776  u_prefetch.u_vb_recip.seed_a[8]/D  seed table
      9.595  data required time (0.25 uncertainty, 0.358 setup)

The path starts at the register that tells which parameter macro's word the prefetch reads, selects vb from the two macros' outputs, finds its leading one over 24 bits and looks up the reciprocal's seed, all in one cycle. The macro access itself is in the cycle before. If more margin were needed, the first step would be to register the selected vb ahead of the reciprocal: the prefetch runs 16 tones ahead of the decoder, so one more stage there does not touch the 20-cycle bound.

Setup of axi_clk, func mode, slow corner: +3.704 ns.

::

    Startpoint: u_em.grp_read_ack$_DFFE_PP0P_ (clocked by clk, launched at 8.333)
    Endpoint: u_regs.s_axi_rdata[5]$_DFF_PP0_ (clocked by axi_clk, captured at 16.666)
     10.434  u_em.grp_read_ack/CLK              clk tree through two unit gates
     14.078  u_regs.s_axi_rdata[5]/D            read-data mux
     17.782  data required time (0.40 inter-clock uncertainty, 0.341 setup)

The worst path into axi_clk is a crossing from clk, whose window is one clk period, 8.333 ns. The capture clock at the axi_clk root passes three alignment delay cells (``axi_clk_delay*``), which the clock tree stage places to match the insertion delay of clk, and the read-data gate. The pure axi_clk paths have more slack. If more margin were needed, the first step would be to take the group read acknowledge into a register of the axi_clk domain before the read mux.

Hold, func mode, fast corner: +0.021 ns. Hold, shift mode, fast corner: +0.021 ns. Both modes report the same path.

::

    Startpoint: u_mem.macro_address[1][1]$_DFF_PP0_ (clocked by clk)
    Endpoint: u_mem.u_sram_sa1.u_macro/A_ADDR[1] (clocked by clk)
      0.802  u_mem.macro_address[1][1]/CLK
      1.159  A_ADDR[1] (after rebuffer1913 and hold16564)
      0.812  u_mem.u_sram_sa1.u_macro/A_CLK
      1.138  data required time (0.05 uncertainty, -0.054 pessimism removed, 0.331 macro hold)

The SRAM asks for 0.33 ns of hold on its address at the fast corner, and its clock pin sits on the same branch of the memory-control tree as the address register. The flow repairs hold with a margin of 0.1 ns before routing and 0.03 ns after it, and the routed result keeps 21 ps. The shift mode times this functional path too, with the same clocks at the fast corner, so its worst hold is the same path. If more margin were needed, the first step would be to raise the post-route hold margin on the macro inputs alone, which costs one more delay cell on a few address and data pins.

No binding path runs through the reset synchronizers: recovery is +4.83 ns and removal +0.43 ns at the fast corner, both from ``u_rst_core.stage2``. Nor does the scan path: the worst setup in shift mode is +17.04 ns at the slow corner.

Power figures
-------------

The two power figures of the README come from different windows and include different parts.

.. list-table::
   :header-rows: 1

   * - figure
     - window
     - corner
     - includes
   * - 18.29 mW (sign-off power)
     - the whole ``workload`` run of the bench, from reset through initialization, the busy symbols and the quiet window to the end (sign-off's figure workload_ns, 385.8 us)
     - typical (1.20 V, 25 C)
     - standard cells with the clock tree (5.01 mW) and the macros (0.61 mW)
   * - 50.81 mW busy, 1.54 mW quiet (``make idle-ratio``)
     - busy: 42.5 to 103.2 us of the ``workload`` run, the bank swaps and passes of symbols 2 on; quiet: 134.0 to 174.0 us, a quiet line with CTRL.run set
     - typical (1.20 V, 25 C)
     - standard cells with the clock tree (13.74 mW busy); the macros (7.44 mW busy) are left out, since the idle limit is on standard-cell power

The busy window holds only full-rate symbols, so it reads nearly three times the average over the whole run, which also counts reset, initialization, the gaps between symbols and the quiet window. Both use activity from a simulation without cell delays, so glitch power is left out of both.
