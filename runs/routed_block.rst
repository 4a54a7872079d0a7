============
Routed block
============

The RTL of commit f2cef35 was taken through ``make signoff``: synthesis to the GDS,
the whole sign-off run and the own checks of the routed block. The flow is repeatable,
so two passes from the same netlist gave the same layout to the last figure.

.. image:: routed.png

The picture shows the routed block with the supply and signal nets hidden, so that the
cells, the eight SRAMs, the keep-out and the clock tree show.

Faults found on the way
=======================

The first detailed route stopped at once::

    [ERROR DRT-0073] No access point for u_slot1.u_decision.u_macro/rd_out[0]
    (fakeram7_64x256). 1563 pins have none ... 1563 pins of blocks lie on no track
    of their layer

The new RTL gave 554 rows (149.58 um), and the north SRAMs stood at 102.780 um, which is
no multiple of the 48 nm M4 pitch on which their pins lie. The north row is now lowered
to the nearest multiple (102.768 um).

The next route left 28 spacing faults, all at the south edge between pins and the ends
of the M5 straps (``Lef58EolKeepOut``, ``Corner Spacing``, for example ``apb_paddr[5]``
against ``VSS`` at 194.6 um). The pins had been placed before the grid. They are now
placed after it, with every M5 strap at the south edge and two tracks beside it
excluded, and the route closed with 0 violations.

On the extracted wires, hold failed by up to 36 ps (``scan_in[0]`` to
``u_engine.u_bank.g_group[0].g_row[0].row_bits[73]`` at FF, -26.7 ps) where the global
route estimate had met it with 12.9 ps. The post-route repair added 1,419 hold buffers
and met hold with 13.5 ps.

A sign-off run on that layout (``--only timing,placement,routing,macros,grid``) failed
electrical on ``scan_en``: 318 SE pins over the 320 ps limit at SS, worst 497.8 ps. The
timer held ``scan_en`` at its case value and saw no slew, so the repair after the global
route now lifts the case analysis of ``scan_en`` and ``test_mode`` and keeps a 20 %
slew margin. The worst SE slew then read 272 ps with the cases lifted.

The first way of hanging the SRAMs on the register tree, a buffer beside the tree net's
driver, gave an SRAM clock pin a slew of 473 ps (estimate), because the north SRAM clock
pins lie 50 to 70 um from the nearest register. Each SRAM now has a second buffer beside
its pin. A tree built with ``-max_slew 40`` raised the skew over the registers to 106 ps
and was dropped.

Sign-off
========

The whole run took 19 minutes. 26 checks passed, 5 had nothing to judge (frozen,
antenna, rebuilt, levels, faults), and three failed::

    FAIL  structure    5 of 6 items passed, 44 s
            fail unread_input: 6 unread inputs not listed under [[allow]] what =
            "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[28], ...
    FAIL  crossings    1 of 2 items passed, 128 s
            fail unlisted/func: 816 crossings with no [[crossing]] entry
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ldpc_decoder

The [[crossing]] entries were then added, and ``--only crossings`` passed every entry but
the reset::

    fail reset/apb_rst_n: apb_rst_n reaches
    u_registers.g_register_gate[1].u_gate.u_icg.ENA, which is no flip-flop ... and 489 more

That path runs through the consensus term of the glitch-free ``test_mode`` bypass that
synthesis builds (``OA222``, see ``first_real_netlist.rst``). With ``test_mode`` at 0 the
term cannot change the reset, but the path stays in the netlist.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Setup slack (ps)
     - 39.7
     - 236.1
     - 629.3
     - 769.6
   * - Hold slack (ps)
     - 34.1
     - 13.4
     - 34.1
     - 13.4

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - Clock latency, core_clk at SS (mean)
     - 268.0 ps
   * - Clock skew (sign-off's figure)
     - 18.2 ps
   * - Port skew
     - 9.0 ps
   * - Clock-pin slew at TT
     - 30.2 ps
   * - Router violations, DRC violations
     - 0, 0 (64,121 markers in the 12 rules that stock blocks break too)
   * - LVS
     - 7 of 7 items passed (SRAMs as black boxes)
   * - Static IR drop
     - 7.1 mV, 1.01 %
   * - Power at TT on the workload
     - 74.6 mW, of which 44.9 mW in the SRAMs and 1.1 mW leakage
   * - Throughput
     - 24,582 Mb/s (656 cycles a codeword)
   * - Cells
     - 54,602 synthesized, 69,084 placed without fill

The figures that rest on the SRAMs (read paths, hold at their inputs, their power) are
estimates, because the SRAM view is typical only.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree
     - Fails. Register skew 22.6 ps at SS and 20.9 ps at FF (limit 88.9 ps), insertion
       279 to 302 ps at SS and 179 to 200 ps at FF, SRAM clocks 211 to 268 ps at SS.
       One pin over 60 ps: ``clkbuf_3_0__f__011267_/A`` at 61.1 ps at SS, in func and
       shift.
   * - Hold buffers
     - Passes. 5,862 in the block, 111 before SRAM inputs (113 of the 2,112 inputs), 109
       of them in the channels. The plan had 5,000 to 11,000 at the SRAM inputs.
   * - SLVT share
     - Passes. 2,391 of 69,084 standard cells, 3.5 %.
   * - Floorplan on the routed DEF
     - Passes, 1,541 items, among them no signal wire on M1 to M7 in the keep-out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (placed)
     - After (routed)
   * - Setup WNS at SS (ps)
     - -70.5 (ideal clocks)
     - 39.7 (sign-off)
   * - Hold at FF (ps)
     - 22.2 (ideal clocks, no repair)
     - 13.4 (sign-off)
   * - Overflow (tracks)
     - 270 (estimate with 0.3 on every layer)
     - 6 after repair, 9 on the first route
   * - Hold buffers
     - 0
     - 5,862

Not checked
===========

The overflow of the global route did not reach zero (see ``groute_congestion.rst``).
The clock tree check had not passed, and no run was made with ``--record``. Both were
closed later, in ``rtl_freeze.rst``. Leakage recovery to the product Vt mix, the hand-off
views (LEF, Liberty, SPEF) and the ECO flow were not started.
