==================
First real netlist
==================

The RTL in ``rtl/`` was synthesized, placed and stitched by ``make ci-flow``, checked by
``make equivalence``, and read in shift mode by hand. The flow took 51 s for everything but
the equivalence check, which took 61 s.

Reset bypass
============

The first pass reported ``apb_rst_n`` to ``apb_pready`` at -1235.4 ps in the func mode::

    Startpoint: apb_rst_n (input port clocked by apb_clk)
    Endpoint: apb_pready (output port clocked by apb_clk)
       2   46.0   86.8 ^ u_apb_reset._08_/Y (OA222x2_ASAP7_75t_L)
                 -1235.4   slack (VIOLATED)

Synthesis builds ``rst = test_mode ? ~rst_n : ~q2`` as ``OA222`` with a consensus term,
so the reset pin keeps an arc to the output when ``test_mode`` is held at 0, and the path
met the one-period reset bound and the 2.0 ns output budget together. The same cell
form came out at medium and high effort, with ``-unknowns ignore``, with the bypass
written as an AND-OR, and with or without reset exceptions in synthesis. The functional
SDC now cuts the paths from each reset pin through its synchronizer's gates, and the
layout keeps those gates as they are (``set_dont_touch``), since repair folded them into
wider gates in the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS
     - -1235.4 ps
     - 12.1 ps
   * - Setup TNS
     - -1272.7 ps
     - 0.0 ps
   * - Worst path
     - ``apb_rst_n`` to ``apb_pready``
     - ``u_engine.u_bank.bank[624]`` to ``u_engine.u_control.slot_status[54]``, 16 cells

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placed
   * - Cells
     - 53,640
     - 64,105 (4,330 taps, 398 port buffers, 1,058 repair buffers)
   * - Registers
     - 9,100
     - 9,096 scan flops, 4 reset synchronizer flops
   * - SLVT
     - 1,110 (2.1 %), 104.9 um2
     - 1,731 (2.7 %), 197.9 um2
   * - LVT
     - 8,229 (15.3 %), 863.4 um2
     - 14,539 (22.7 %), 1,978.4 um2
   * - RVT
     - 44,301 (82.6 %), 6,721.5 um2
     - 47,835 (74.6 %), 6,721.5 um2
   * - Core
     - 298.080 x 149.040 um, 48.00 % at the start
     - 48 % of the core by ``report_design_area``

Synthesis met 889 ps by its own estimate with 19 ps to spare. The chains are 575 or
576 flops on core_clk and 460 on apb_clk, and five synchronizer first stages were found,
none at a chain end. ``check_floorplan.py`` passed all 1,538 items. The equivalence
check ended ``EQUIVALENT (exit 0)`` in mode replace with ``scan_en`` and ``test_mode`` at
0 and the eight SRAMs compared at their pins.

In the shift mode ``check_setup`` was clean, setup slack was 569.7 ps and hold slack
-18.4 ps before any hold repair.

Open
====

* ``make early`` ran and failed before any check of its own: the sign-off reported
  ``error run: design: there is no file design.json`` for placement, sdc, constrained
  and exceptions, so the constraints and taps are not yet judged by it.
* SLVT is far below the planned 5,500 cells. Synthesis and repair choose the flavour
  by timing, and the design met its clock without more.
* No region guides the engine to x = 160 to 245 um. The picture was not judged for it.
* The static drop of the grid and DRC are not checked before routing.
* Clock tree, hold repair and routing are later stages.
