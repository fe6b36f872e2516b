r01: floorplan refused on an incomplete netlist
===============================================

The first synthesis ran while the parameter update was still missing from the RTL and gave 16,600 cells. The floorplan sized the core from 52% utilization and stopped:

::

    core width 1826.4 um is under the 1847.0 um that the north macro row needs

This is the check that the plan asks for (the north row needs 1,847 um for four macros, the AXI channel and two gaps). Nothing was changed: the complete RTL gave a core 2,159 um wide.
