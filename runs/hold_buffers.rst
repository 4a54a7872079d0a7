============================
Hold buffers and clock slew
============================

The routed block of run ``rtl_freeze`` (the layout of commit ``a4e7366``) held 3,522 hold
buffers, and its worst clock-network pin read 59.5 ps at SS against the 60 ps limit of
the own clock check. This record covers the reading of the hold paths before each
repair, the causes found by class and the flow changes that remove them.

Run ``hold_buffers`` is ``make gds THREADS=8 && make layout-checks`` on the working
tree, with ``flow/settings.tcl`` as committed (8 threads, placement seed 1, hold and
setup margins of 10 ps), followed by ``signoff run signoff/ldpc_decoder.toml --only
timing -j 4``. Synthesis, floorplan and placement ran again, because ``tools/tools.mk``
changed, and their scripts and settings are as committed. It is step 4 below, from
synthesis, with the detailed route stage run again after ``tools/post_route.tcl``
changed. Steps 1 to 4 are earlier runs of the same tree with part of the changes. Steps
3 and 4 both ran from synthesis and gave the same ``4_cts.def``. After comment edits a
last ``make gds`` ran the clock tree and global route stages again, and the detailed
route stage was not run again because the global route result was unchanged.

Classes
=======

``check_hold_buffers.py`` now puts every hold buffer in one class by the run of buffers
and inverters it stands in, in this order:

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - Scan shift
     - the run ends on an SI pin of a scan flop (``scan_in`` paths included)
   * - Ports
     - else, it starts at an input port or ends at an output port
   * - SRAM inputs
     - else, it ends on an SRAM input pin
   * - Functional
     - else, register or gate to register or gate

A hold buffer with no driver or no load fails the check. With the input net of
``hold10226`` renamed to a net of its own in a copy of the ``rtl_freeze`` netlist, the
check printed ``MISS  2 hold buffers with no driver or no load, first ['hold10226',
'hold13294']`` and exited 1 (the second buffer stands behind the first). ``make
check-hold-buffers-selftest`` makes the same cut on the first hold buffer of the current
netlist, and on ``hold_buffers`` it printed ``MISS  1 hold buffers with no driver or no
load, first ['hold10517']``.

Paths read before repair
========================

The endpoints under the 10 ps hold margin were listed by class with
``find_timing_paths -path_delay min`` in each scene, at the points where the stages
repair hold, and single paths were read with ``report_checks -format
full_clock_expanded``. The SS scenes show only port paths and a few shift paths, and func mode at FF shows
the same ends less the ``shift``-only port paths, so shift mode at FF is given.

.. list-table::
   :header-rows: 1

   * - Point (shift mode at FF)
     - Scan shift
     - Ports
     - Functional
   * - ``rtl_freeze`` flow, clock tree stage, before setup repair
     - 1,019 (10 on one clock net)
     - 142, worst -38.5 ps
     - 17
   * - ``rtl_freeze`` flow, clock tree stage, before hold repair
     - 810 (4 on one clock net)
     - 140, worst -39.2 ps
     - 16
   * - ``rtl_freeze`` flow, global route stage, before hold repair
     - 169
     - 5
     - 33
   * - ``hold_buffers``, clock tree stage, before setup repair
     - 68 (16 on one clock net)
     - 143, worst -33.8 ps
     - 6
   * - ``hold_buffers``, global route stage, before hold repair
     - 12
     - 3
     - 19

No SRAM input was under the margin at these points. The ``rtl_freeze`` rows come from
the committed ``cts.tcl`` and ``groute.tcl`` run on the ``rtl_freeze`` placement and
clock tree, stopped at each point. The clock tree stage of ``hold_buffers`` found 186
ends under the margin before its hold repair, against 966 in ``rtl_freeze``.

Scan shift
   The chains were stitched by location before the tree. A shift path between flops on
   different clock nets lost the common path credit below their last shared buffer, and
   the capture edge often came later: ``u_ingest.g_hard_stage[1].even[10]`` to
   ``g_hard_stage[0].even[95]/SI`` has 36.8 ps from clock to QN against a capture clock
   28.3 ps later, 16.9 ps of credit and 7.4 ps of hold time. Between flops on one clock
   net the same path would have about 21 ps of slack. After the tree the chains are now
   cut anew from the flops gathered by clock net (``flow/scan_order.tcl``), and 361
   links cross from one clock net to another.

Ports
   Input delays count from the mean register latency, with the early derate on that
   reference pin and the late derate on the capture clock, and without common path
   credit. ``ing_axis_tdata[50]`` to ``u_ingest.beat_data[50]/D`` took its reference at
   233.3 ps and its capture clock at 279.1 ps at SS, on a leaf nine buffers deep. The
   registers behind input ports now get clock buffers of their own, fed 15 ps ahead of
   the mean latency. Before the setup repair of the clock tree stage the worst port end
   went from -38.5 to -33.8 ps at FF and from -35.2 to -16.8 ps at SS, and the sum of
   the shortfalls under the margin at FF from 5,582 to 4,418 ps. The rest is the derate
   spread, which only a shorter tree would reduce.

Repair after repair
   In the global route stage the setup repair resized 26,660 cells (20,723 Vt swaps) for
   slack and area, and 207 ends then missed the margin, where 252 had missed it before
   the setup repair. The hold repair still inserted 2,249 buffers, because it also pads
   ends that meet the margin narrowly. In step 3, with the setup repair kept to the
   cells of failing paths, 33 ends were under the margin in func mode (34 in shift),
   about 70 ps short in all, and the hold repair still inserted 372 buffers. With hold
   repair kept to the ends under the margin (step 4), the global route stage inserted
   33, but the post-route repair then padded in the same way: 5 ends under the margin,
   the worst at 4.0 ps, and 370 buffers. Both repairs now keep to the ends under the
   margin (``tools/groute_repair.tcl``, ``tools/post_route.tcl``), and the post-route
   repair still closes hold at 10.6 ps on the flow's extraction.

Clock slew
==========

The worst pins were the inputs of nine leaf buffers on one ``BUFx12f`` net spread over
55 um (``clkbuf_leaf_16_core_clk/A``, 59.5 ps) and the root buffer of a gated tree behind
an ``ICGx1`` (``clkbuf_0__011265_/A``, 59.0 ps). After the tree, every driver of a clock
net with a pin over 45 ps at SS on the placement estimate takes the next size of its kind,
for up to three rounds. In ``hold_buffers`` two rounds changed 17 drivers, 9 clock
gates to ``ICGx2`` and 8 tree, SRAM feed and port clock buffers to ``BUFx16f`` or
``BUFx24``. The worst pin is now ``clkbuf_leaf_5__011289_/A`` at 47.4 ps at SS in both
modes.

Results
=======

.. list-table:: Hold buffers by step (own check on the routed netlist)
   :header-rows: 1

   * - Run
     - Change
     - Scan shift
     - Ports
     - SRAM inputs
     - Functional
     - Total
   * - ``rtl_freeze``
     - as committed
     - 2,992
     - 236
     - 6
     - 288
     - 3,522
   * - step 1
     - chains by clock net (groups by mean chain place), stronger clock drivers
     - 86
     - 417
     - 100
     - 436
     - 1,039
   * - step 2
     - groups ordered along the serpentine by their centres
     - 214
     - 316
     - 36
     - 388
     - 954
   * - step 3
     - port register clocks, setup repair on global routes kept to failing paths
     - 148
     - 201
     - 30
     - 224
     - 603
   * - step 4
     - hold repair on global routes kept to ends under the margin
     - 171
     - 181
     - 29
     - 253
     - 634
   * - ``hold_buffers``
     - the same at the post-route repair
     - 62
     - 139
     - 28
     - 40
     - 269

The stages inserted 1,215, 2,307 and 0 hold buffers in ``rtl_freeze`` (clock tree,
global route, detailed route) and 228, 36 and 5 in ``hold_buffers``. Of the 228 of the
clock tree stage, 136 are on port paths, 51 on shift paths, 28 at SRAM inputs and 13 on
functional paths. The port paths keep most of their buffers because of the derate spread
described above.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``rtl_freeze``
     - ``hold_buffers``
   * - Hold buffers
     - 3,522
     - 269
   * - Worst clock-network pin at SS, func and shift (ps, own check, limit 60)
     - 59.5
     - 47.4
   * - Register skew of core_clk at SS / FF (ps, own check)
     - 25.4 / 18.8
     - 33.6 / 22.5
   * - Setup slack, func SS / FF (ps, sign-off)
     - 52.7 / 232.8
     - 52.6 / 243.1
   * - Hold slack, SS / TT / FF (ps, sign-off, both modes)
     - 19.5 / 14.3 / 9.1
     - 28.6 / 16.8 / 8.3
   * - Clock skew, port skew (ps, sign-off)
     - 22.0, 10.3
     - 28.9, 15.6
   * - Clock-pin slew at TT (ps, sign-off)
     - 31.7
     - 34.2
   * - Standard cells without taps and fill, their area
     - 65,918, 9,458.8 um2
     - 60,725, 9,079.1 um2
   * - Final global-route overflow (tracks)
     - 5
     - 2
   * - Router violations
     - 0
     - 0

Sign-off's timing group passed on ``hold_buffers`` (electrical, parasitics, slack,
corners, clocks, constrained, exceptions, sdc), as it did on step 2 (setup 46.4 ps, hold
12.3 ps) and step 3 (setup 52.6 ps, hold 10.5 ps). Shift mode met setup by 645.5 ps at
SS. The hold slack at FF, 8.3 ps, is below the flow's 10 ps margin, since the hold
repairs no longer pad ends that meet the margin, and the flow's own extraction read
10.6 ps. The own checks passed on steps 2, 3 and ``hold_buffers``.

Function after the new chain order
==================================

The first whole sign-off of this flow failed. Its equiv check found 301 registers whose
next state differed from the synthesized netlist (``u_engine.u_control.running`` and
others behind the syndrome bank's row flags), and every gate-level run of the testbench
failed. ``make equivalence`` had passed, since it proves the placed netlist, which the
new chain order comes after. The netlist written just after ``flow/scan_order.tcl``
already differed, and the one written just before it did not. The walk from each
``scan_out`` port back to the last flop had moved inverters that repair had shared
between the chain's tail and functional loads (``rebuffer8627``, ``rebuffer7188`` and
others), so their functional loads followed the new last flop. The walk now stops below
any net with other loads, and ``make equivalence-routed`` proves the routed netlist as
well, in ``make signoff``.

The routed shift simulation then failed chains 8 and 10 (``odd inversion for 582
stages``), because the inverter left behind on a shared net no longer stood in the
chain. The walk now reports the inversion it leaves behind, and the stitch adds an
inverter (``scan_tail_inverter_8`` and ``_10``) where it is odd. The routed netlist is
proved equal to the RTL, and all 16 chains shift.

With both fixes the layout changed a little from ``hold_buffers``. Run ``closed_record``
(whole sign-off, ``SIGNOFF PASS``) and run ``closure`` read 239 hold buffers (60 scan
shift, 138 ports, 18 SRAM inputs, 23 functional), a worst clock-network pin of 49.5 ps at
SS, setup slack of 43.3 ps at func SS and hold slack of 2.1 ps at FF in sign-off, against
7.7 ps of hold on the flow's own extraction, and 10 tracks of final global-route
overflow.

Unchecked
=========

Only the timing group of sign-off and the own checks were run on the new layout. DRC,
LVS, IR drop, power, the simulations and the equivalence check were not. The scan chains
change order after the tree, so ``make scan-sim`` on the placed netlist no longer tests
the routed chains, and no simulation of the routed netlist was made. The placement stage
is unchanged, but the routed netlist now holds larger clock gates (``ICGx2``), which
synthesis is barred from using, and the equivalence checker was not run on it. The
register skew of ``core_clk`` grew from 25.4 to 33.6 ps at SS with the stronger drivers,
within the own check's 88.9 ps, and sign-off's clock skew from 22.0 to 28.9 ps. The tree
was not balanced again. The hold repair of the clock tree stage still pads ends that meet
the margin, and it was left as it was.
