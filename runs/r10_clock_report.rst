r10: clock report of release 1.0
================================

A new user's ``make signoff`` from a clean checkout of release 1.0 (8ab8c92) printed skew 0.302 ns and insertion delay 2.059 ns for the base's clock tree stage, where the README and run record r09 gave 0.349 ns and 1.978 ns for that stage.

The base was rebuilt from the sources of commit fa786b1, whose flow changes leave the base's DEF byte for byte that of release 1.0 (sha256 71183db2...), and the report ran both ways. The tree stage sources scripts/clock_report.tcl after its repair, before it saves the database, and ``make clock-report`` runs the same script alone on the saved database:

::

    4_1_cts.log (the stage itself)
    both     sinks  7238  insertion 2.059 ns (target 2.7)  skew 0.302 ns (target 0.6)

    make clock-report (build/flow/main/4_1_cts.odb)
    clk      sinks  7085  latency 1.757 to 2.059 ns  skew 0.302 ns
    axi_clk  sinks   153  latency 1.936 to 1.953 ns  skew 0.017 ns
    both     sinks  7238  insertion 2.059 ns (target 2.7)  skew 0.302 ns (target 0.6)

The same script on the final database (6_1_final) gives the same figures. The tree stage of the released sources therefore reads 0.302 ns and 2.059 ns, like the final database. The figures 0.349 ns and 1.978 ns came from a clock_report.txt that an earlier build had left in the working build folder (clk latency 1.628 to 1.978 ns, axi_clk 1.830 to 1.886 ns). The run that wrote it was not recorded, and no build of the released sources prints it.

The README's clock rows and record r09 now give 0.302 ns and 2.059 ns at the tree stage, from this run.
