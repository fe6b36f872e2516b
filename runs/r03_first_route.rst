r03: first routed layout and partial sign-off
=============================================

The complete RTL at 28 groups went through every stage to GDS in about four minutes on four threads. A partial sign-off run (timing and layout groups) on it failed twice at first:

- 83 ports had no buffer, which the electrical check requires of every digital port. The placement stage now buffers every port.
- In shift mode, hold from ``axi_rst_n`` into its synchronizer missed by 26 ps at the fast corner. The flow now gives the reset ports a minimum input delay while it repairs, and the constraints themselves are unchanged. A first attempt that also set a maximum input delay pushed setup to -3.23 ns and was taken back.

Two more findings changed the flow:

- axi_clk reached its registers 0.5 to 0.9 ns before clk, because its tree is small. Two delay cells at the axi_clk root now line up the two means, and the skew over both clocks fell from about 0.9 ns to 0.34 ns.
- After extraction the SRAM data inputs missed hold by up to 0.17 ns at the fast corner, with a 0.1 ns margin at global route. A repair on the extracted routes closes them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - placement
     - +0.82
     - -0.53
     - hold before the tree, as expected
   * - clock tree and repair
     - +0.76
     - +0.10
     - 1.99 ns insertion, 0.344 ns skew over 7,806 sinks
   * - global route
     - 
     - 
     - overflow 8 tracks on 8 edges
   * - detailed route
     - +0.77
     - +0.05
     - 0 violations, 0 antenna violations
   * - partial sign-off
     - +0.716
     - +0.034
     - timing and layout groups pass

Not run on this layout: DRC and LVS decks, power and IR drop, gate-level simulation. The full sign-off run follows in r04.
