r02: first clock tree too deep
==============================

The first full run built the tree with a buffer-distance setting carried over from the stock flow. It gave 3.86 ns of insertion delay and 1.91 ns of skew at the slow corner, with 32 levels and 4,840 buffers, against targets of 2.7 ns and 0.6 ns.

The distance setting made the builder insert buffers every few tens of microns on a die 2.2 mm wide. It was removed, since the kit needs none, and the skew was bounded at 0.3 ns. The next tree gave 2.05 ns and 0.27 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - insertion delay, slow corner (ns)
     - 3.86
     - 2.05
   * - skew over every sink (ns)
     - 1.91
     - 0.27
   * - tree buffers
     - 4,840
     - about 1,950
