r21: the kit's extra DRC rules on the 132 MHz grade and the low-power revision
==============================================================================

The 132 MHz grade's final GDS (DEF 0b73fb53, release 1.3's layout, in the working tree) went through the kit's extra rule deck as the other levels did in run r15: ``make grade-drc-extra``, the deck flat in 15 tiles of about 438 x 456 um with a 40 um halo, eight side by side.

::

    15 tiles of about 438 x 456 um, halo 40.0 um
    PASS 0 markers in 15 tiles (15 checked here), 19 min (build/flow/132mhz/coconut_ine.gds)

No marker at any rule. The run took 19 minutes of wall time and 110 minutes of processor time, against 68 to 74 minutes for the other levels in r15 on a machine that was then shared. The density rules were not checked, as at every other level.

The low-power revision's final GDS (DEF 1fc0e96c, run record r20's fifth layout) went through the same deck afterwards (``make drc-extra DERIVATIVE=lp``, four tiles side by side on a machine shared with ``make signoff``):

::

    15 tiles of about 438 x 456 um, halo 40.0 um
    PASS 0 markers in 15 tiles (15 checked here), 45 min (build/flow/lp/coconut_ine.gds)

