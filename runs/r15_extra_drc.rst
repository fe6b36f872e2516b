r15: the kit's extra DRC rules on every level
=============================================

Sign-off's DRC runs the kit's main deck with its recommended rules, and leaves out the extra rule deck (``sg13g2_maximal.drc``), as a release of over 10,000 cells does. The extra deck ran once on each level's final GDS in the working tree, whose DEFs are byte for byte those of the clean-checkout run r16 (commit 8967993), outside CI and ``make signoff``.

Method
------

The first attempt ran the deck whole on each GDS in its default deep mode. After 95 minutes of processor time on the base it had printed nothing, so it was timed on cuts of the compact layout:

.. list-table::
   :header-rows: 1

   * - cut
     - mode
     - time
   * - 100 x 100 um
     - deep
     - 195 s
   * - 200 x 200 um
     - deep
     - 439 s
   * - 100 x 100 um
     - flat
     - 35 s
   * - 400 x 400 um
     - flat
     - 604 s

Deep mode grew by about 8,100 s for each mm2, seven hours for the base's 3.0 mm2, so the whole runs were stopped. Flat mode grew by about 3,800 s for each mm2. Every marker of the 200 um cut lay within 15 um of its edges, where the cut leaves slivers of cells and wires, and none inside.

``make drc-extra`` (scripts/drc_tiles.py) therefore cuts the die into tiles of about 400 um with a halo of 40 um, runs the deck flat on each, eight side by side, and counts a marker only if its centre lies in the tile's own area. The halo is wider than the reach of every rule on the layers that the block has (latch-up 20 um, the metal slit rules 15 um); the pad, MIM and laser rules reach further, and the block has none of their layers. An ECO revision may take the report of each tile that is byte for byte the same as its base's. No tile was: the merged GDS of a revision orders its cells differently from its base's, so the cuts differ in bytes where their shapes do not, and every tile of every level was checked.

The counting was seen to fail on a bad input: on the 100 um cut, whose own edges are cut edges, it counted the cut's 996 markers and printed ``FAIL 996 markers in 4 tiles``.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - tiles
     - markers
     - time (8 tiles side by side, on a shared machine)
   * - ``coconut_ine``
     - 15 of 438 x 456 um
     - 0
     - 71 min
   * - ``coconut_ine_compact``
     - 15 of 393 x 410 um
     - 0
     - 74 min
   * - ``coconut_ine_eco``
     - 15 of 438 x 456 um
     - 0
     - 68 min (4 side by side)
   * - ``coconut_ine_compact_eco``
     - 15 of 393 x 410 um
     - 0
     - 55 min (5 side by side)

Each run ended ``PASS 0 markers in 15 tiles (15 checked here)``, so no marker needed a fix. The density rules (density.drc) did not run, since the layout has no metal fill, and the antenna deck of the kit did not run either; sign-off's antenna check covers the routed wires.
