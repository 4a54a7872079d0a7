========================================
Checks of the routed block on bad inputs
========================================

Each own check of the routed block was run on the layout of run ``routed_block`` and on a
copy made wrong on purpose. Every bad copy failed, with the lines below.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``check_vt_share.py``
     - ``6_route.v`` with every RVT cell renamed to its SLVT twin
     - ``MISS  SLVT 80.2% of the standard cells, at most 25%``, exit 1 (3.5 % and exit 0
       on the real netlist)
   * - ``check_hold_buffers.py``
     - ``6_route.def`` without the placement line of ``hold11838``
     - ``MISS  1 hold buffers are not placed, first ['hold11838']``, exit 1
   * - ``check_floorplan.py --routed``
     - ``6_route.def`` with an M3 wire added at x = 260 um, y = 120 to 125 um
     - ``MISS  keep-out: 1 signal wires on M1 to M7 inside [('M3', (260000, 120000,
       260000, 125000))]``, 1540 passed, 1 missed, exit 1
   * - ``stream_gds.py``
     - the placed DEF, which has no signal routes
     - ``stream_gds: the DEF has no routed signal vias``, exit 1. A first version that
       counted every via shape passed this input on the grid's vias alone, so it now
       compares with the vias of the DEF's signal routes.
   * - ``check_clock_tree.tcl``
     - a tree built with ``-max_slew 40``, whose SRAM buffers were fed over long wires
     - 27 pins over 60 ps at SS (worst 86.4 ps at an SRAM clock buffer input) and a
       core_clk skew of 106.1 ps against 88.9 ps, exit 1

On the real layout ``check_clock_tree.tcl`` also fails, by a little (see
``routed_block.rst``), so it has not yet been seen to pass. No other bad input was
tried.
