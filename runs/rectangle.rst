=====================
Rectangle derivative
=====================

``ldpc_decoder_rectangle`` is release 1.2's function laid out at 889 ps on a plain 2:1
die without the eFuse keep-out, with ``make OUTLINE=rectangle``. Its RTL is the patched
copy that ``make eco-sources`` writes, synthesized by ``make eco-synth`` at 889 ps
(``build/eco/synth``, 54,890 cells), and its settings are ``flow/outline_rectangle.tcl``.
Slacks are at SS in the functional mode unless a scene is named. The runs of this record
were made from commits ``cb1ed28`` to ``2edb57b``.

Outline (run ``rect_outline``)
==============================

The floorplan step counts the synthesized patched netlist as release 1.0's counts its
own, and stops if the die is over 48% or if one row fewer would also do:

::

    floorplan: cells 7856.1 um2, macros 12448.8 um2 (8), core 291.060 x 145.530 um, keep-out 0.000 um, free 42358.0 um2, utilization 47.94% (at most 48%)
    floorplan: 539 rows; with 538 rows the core is 290.520 x 145.260 um at 48.11%

The floorplan check (``make OUTLINE=rectangle check-floorplan``) holds the die to
291.060 x 145.530 um, asks that the DEF has no blockage or routing obstruction at all,
that M7, M8 and M9 straps cross the north-east corner, and that one row fewer would start
over 48%. Its self-test fails on a macro turned away from its channel, a die one row
pitch wider and a keep-out blockage put into the DEF:

::

    MISS  macros: u_slot0.u_decision.u_macro faces its channel
    MISS  outline: die 291.600 x 145.530 um, frozen at 291.060 x 145.530 um
    MISS  keep-out: none in this outline, and 2 blockages in the DEF [('PLACEMENT', (242460, 96930, 291060, 145530)), ('M4', (242460, 96930, 291060, 145530))]

Candidate rows (runs ``rect_row_A`` to ``rect_row_E``)
======================================================

Each row was laid out through global route with ``make OUTLINE=rectangle ROW=X groute
path-classes net-cut``, from the same netlist and settings, into ``build/rectangle_row_X``.
``make net-cut`` counts the signal nets whose pins lie on both sides of a vertical line
through the band, at the middle of release 1.0's overflow band (x = 146 um) and at the
east end of the rows. The placed figures are those of ``make ci-flow`` (ideal clocks,
estimated wires), and the overflow is the final global route's after its repair. Rows A
to D kept the 10 ps hold margin of the time, and row E was run with 8 ps.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
     - Row length (um)
     - Placed WNS, TNS (ps)
     - Worst placed class
     - Estimate at placement (tracks)
     - Global route (tracks)
     - Nets across x = 146 um, row end
   * - A
     - D (MY), H (R0), W1 (MY), W0 (R0)
     - 164.8
     - -88.6, -5,878.4
     - P stage inputs, 130 ends (240 in all)
     - 299
     - not reached
     - 2,020, 1,793
   * - B
     - W0 (MY), W1 (R0), H (MY), D (R0)
     - 164.8
     - -3.3, -6.1
     - ingest to decision data, 2 ends
     - 174
     - 8
     - 1,751, 1,303
   * - C
     - W1 (MY), W0 (R0), H (MY), D (MY)
     - 164.8
     - -26.0, -42.1
     - ingest to decision data, 2 ends
     - 6
     - 0
     - 1,203, 2,470
   * - D
     - W0 (MY), W1 (R0), H (R0), D (R0)
     - 180.8
     - -6.1, -10.2
     - weight monitor, 2 ends
     - 24
     - 3
     - 1,545, 1,212
   * - E
     - W1, W0, H, D, all MY, three channels
     - 180.8
     - -34.0, -420.9
     - flip loop, 37 ends
     - 50
     - 4
     - 1,366, 2,436

Row A, release 1.0's own row on the smaller die, squeezes the full-height logic east of
the rows into 126 um with the decision macros at the far west, and misses at placement
by 88.6 ps in the P stage. Its clock tree step then stopped in the reordering of the
chains (``scan order: no chain source at u_engine.u_bank.g_group[0].g_row[1].row_bits[77]/SI``),
so it has no global route. That failure of the chain reordering was not pursued, since
the row was out at placement, and it is a weakness of the flow that another floorplan
could meet.

Row C is used. Its decision macros face the datapath, so the decision plane's read and
write-back nets go east without crossing a channel: it has the fewest nets across
release 1.0's overflow band and the only global route without overflow, and it misses
at placement by 26.0 ps on two ingest registers that drive a decision macro's data,
within the plan's 44.5 ps. The nets at the row end are the most of all rows, because
the decision plane's 512 read nets cross that line by design, in the full-height region
where the router has room. Rows B and D place better but keep overflow in the channels'
mouths.

First routed derivative (run ``rect_route1``)
=============================================

Row C with release 1.0's settings, ``make OUTLINE=rectangle droute`` at ``cb1ed28``: the
global route ended without overflow, detailed routing with 0 violations, and the flow's
extraction read +39.4 ps of setup at SS and +10.4 ps of hold at FF. The first whole
sign-off of the closed layout failed only its record check, which had no row yet:

::

    SIGNOFF FAIL ldpc_decoder_rectangle (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... die_area_um2=42358 ... cell_area_um2=9115.7 wire_length_um=8.4998e+05 power_mw=73.15 ... setup_slack_ns=0.047864 hold_slack_ns=0.007618

Hold margin (run ``rect_hold_compare``)
=======================================

``make OUTLINE=rectangle hold-compare`` times the routed database
(``build/rectangle/results/6_route.odb`` of run ``rect_route1``) in the functional mode at
FF, with the FF libraries alone, on the flow's own extraction (``extract_parasitics`` with
the kit's ``rcx_patterns.rules``, as the routed repair and the recovery extract), and
compares each endpoint's hold slack with the sign-off's table of the same layout
(``build/signoff/ldpc_decoder_rectangle/timing/func/FF/sta.tsv``), whose parasitics come
from the sign-off's own extraction with its via resistances. All 20,776 endpoints are in
both tables:

::

    worst hold: flow 10.1 ps at u_registers.soft_level[10]$_SDFF_PP0_/D, sign-off 7.6 ps at u_ingest.beat_data[26]$_DFF_P_/D
    ends under 50 ps on either side: 11450
       +7.68  flow   56.41  sign-off   48.72  u_slot1.u_weight0.u_macro/wd_in[91]
       +7.60  flow   47.37  sign-off   39.77  u_ingest.beat_tag[3]$_DFF_P_/D
       +7.35  flow   22.81  sign-off   15.46  u_ingest.beat_tag[5]$_DFF_P_/D
    largest difference over all 20776 ends +12.68 ps at u_slot1.u_hard.u_macro/wd_in[208] (flow 177.98, sign-off 165.30)
    largest difference +7.68 ps, smallest -24.72 ps, mean +0.57 ps over 11450 ends

The flow reads at most 7.7 ps more hold slack than the sign-off on any end within 50 ps
of a miss, so the derivative's hold margin is 8 ps in the clock tree, global route and
routed repairs and in the recovery (``flow/outline_rectangle.tcl``). The largest
difference over all ends, 12.7 ps, is on an end with 165 ps of slack, which no margin
reaches. A first version of the script extracted without handing the parasitics to the
timer, so that it timed without wires; its figures were thrown away.

On the closed layout of run ``rect_closed_record``, made with the 8 ps margin, the same
comparison reads a largest difference of 8.5 ps (+14.0 ps over all ends), 0.5 ps over the
margin, and the sign-off's worst hold at FF is +5.6 ps. The margin was not moved again,
since one more layout would be compared anew; this is listed as open.

Global route with the 8 ps margin (runs ``rect_route2``, ``rect_mouth``, ``rect_row_E``, ``rect_wide``)
=======================================================================================================

With the 8 ps margin the clock tree inserts fewer hold buffers before the SRAMs, and the
global route of the same placement keeps 2 tracks of overflow on 2 gcell edges at
(51.3, 43.3) to (51.9, 44.5) um, over weight 0's pin edge at the mouth of the south row's first
channel, against its adjusted capacity and with free tracks:

::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The nets there are weight 0's read nets and the write-data nets that slot 0's and slot 1's
weight-0 macros share, which cross the band from the south row's pins to the north row's
in the first channel, beside weight 1's. Three attempts, each laid out through global
route from the same netlist:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Placed WNS, TNS (ps)
     - Estimate at placement (tracks)
     - Global route (tracks)
   * - Row C as chosen (``rect_route2``)
     - -26.0, -42.1
     - 6
     - 2, at the mouth of the south row's first channel
   * - Low-density strip in front of each mouth widened from 2.16 to 4.32 um beyond the
       channel (``rect_mouth``)
     - -48.0
     - 15
     - stopped at placement
   * - Row E, every macro's pins in a channel of its own (``rect_row_E``)
     - -34.0, -420.9
     - 50
     - 4
   * - Both channels widened from 15.9 to 21.6 um (``rect_wide``)
     - -25.9, -99.4
     - 18
     - 1, in the band in front of the decision macros

None of the three cleared it, and the layout kept row C with 15.9 um channels.

Release 1.0's pin order (run ``rect_route3``)
=============================================

The layouts above let the pin placer choose the order of the pins along each edge, so
that the derivative's order differed from release 1.0's on all three edges. The
derivative keeps release 1.0's pin sides and order. ``flow/pin_order.py`` wrote release
1.0's order from its floorplan into ``flow/pin_order_release_1_0.txt`` (444 pins), the
floorplan step now places each edge's pins in that order, spread evenly over the free
tracks of the interface's span, and the floorplan check compares the order (it failed on
the layout of run ``rect_route2`` on all three edges):

::

    floorplan: 142 west pins in release 1.0's order over 48.012 to 97.548 um
    floorplan: 163 east pins in release 1.0's order over 0.108 to 145.404 um
    floorplan: 137 south pins in release 1.0's order over 166.044 to 290.940 um

With the ingest pins spread over the whole band, the two ingest registers that drive a
decision macro's data lie further from it, and the placed WNS is -39.0 ps on 19 ends
(8 of them SRAM inputs, 6 in the flip loop at -6.1 ps), within the plan's -44.5 ps. The
global route ended without overflow after its seventh extra iteration, and its repair
left none; detailed routing left 0 violations, and the flow's extraction read +48.3 ps of
setup at SS and +8.5 ps of hold at FF. The global-route overflow of the derivative is
therefore met, and the three attempts above are kept as the record of run
``rect_route2``.

The whole sign-off of this layout failed on clock slew alone:

::

    FAIL  clocks       14 of 16 items passed, 960 s
            fail slew/func/TT: 74.855 ps (at most 60), u_ingest.beat_tag[6]$_DFF_P_/CLK; 10 of 9200 pins over
    SIGNOFF FAIL ldpc_decoder_rectangle (not signed off): 27 passed; failed: clocks; ...

The spread ingest pins spread the ingest registers along the west edge, and the clock
tree hung one group of them on one buffer, as in the 1.2 GHz grade's first route. The
derivative takes the grade's fix, ``port_group_span`` of 60 um, which splits a group of
port registers wider than that (run ``rect_route4``).

Closed layout (run ``rect_closed_record``)
==========================================

The layout of run ``rect_route4`` (row C, release 1.0's pin order, 8 ps hold margin,
port register groups split at 60 um; DEF SHA-256 ``a670c78c``) reached global route
without overflow after the router's seventh extra iteration and detailed routing with 0
violations. Signed off whole with ``signoff run signoff/ldpc_decoder_rectangle.toml
--record`` at ``2edb57b``, which wrote its 15 figures into ``runs/signoff.csv``:

::

    PASS  clocks       16 of 16 items passed, ...
    SIGNOFF PASS ldpc_decoder_rectangle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=9098.4 wire_length_um=8.6269e+05 power_mw=73.32 period_ns=0.889 setup_slack_ns=0.045961 hold_slack_ns=0.004783 ...

Every own check of release 1.0's closed layout ran on it and passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-clock-tree``
     - 0 misses; worst clock pin 51.9 ps at SS (limit 60 ps), core_clk skew 54.4 ps at SS
       (at most 88.9 ps)
   * - ``check-hold-buffers`` and its self-test
     - 345 hold buffers, 141 before SRAM pins, all in the channels; the self-test failed
       on a buffer cut from its driver
   * - ``check-vt-share``
     - SLVT 3.7% (2,276 cells), at most 25%
   * - ``check-floorplan``, ``check-routed-floorplan`` and the self-test
     - 1,540 and 1,542 passed, 0 missed, with release 1.0's pin order on every edge; the
       self-test failed on its three bad inputs
   * - ``equivalence``, ``equivalence-routed``
     - EQUIVALENT against the patched RTL, every register paired
   * - ``scan-sim-routed``
     - all 16 chains pass, 9,196 flops, 1,294 shift cycles
   * - ``reset-sim-routed``
     - ``reset_tb: PASS`` on the patched RTL and the routed netlist at 889 ps
   * - ``locked-bench``
     - the locked testbench passes all 12 runs on the patched RTL
   * - ``hold-compare``
     - at most 8.8 ps between the flow and sign-off over the 11,379 ends under 50 ps,
       0.8 ps over the 8 ps margin; sign-off's worst hold at FF is +4.8 ps

Against release 1.0's closed layout (run ``eco_clean_whole``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Derivative
   * - Die
     - 299.700 x 149.850 um, 44,910 um2
     - 291.060 x 145.530 um, 42,358 um2
   * - Placed WNS (``make ci-flow``)
     - -51.1 ps
     - -39.0 ps
   * - Global-route overflow
     - 10 tracks
     - 0
   * - Setup at SS, hold at FF (sign-off)
     - +43.3 ps, +2.1 ps
     - +46.0 ps, +4.8 ps
   * - Placed cells, cell area (sign-off)
     - 60,479, 9,160.3 um2
     - 60,873, 9,098.4 um2
   * - Wire length
     - 881,259 um
     - 862,695 um
   * - Power at TT on the workload
     - 73.0 mW
     - 73.3 mW
   * - Static IR drop
     - 0.89%
     - 0.89% (6.2 mV)

Earlier sign-offs of the derivative
===================================

The layout of run ``rect_route2``, with the pin placer's own order, was signed off whole
with ``--record`` before the pin order was fixed: ``SIGNOFF PASS ldpc_decoder_rectangle:
28 passed`` (+48.4 ps setup, +5.6 ps hold at FF, 72.8 mW) and, after its recovery,
``SIGNOFF PASS ldpc_decoder_rectangle_recovered: 29 passed`` with the frozen check 25 of
25 (+14.9 ps, +5.2 ps, 72.5 mW; SLVT, LVT, RVT 1.3, 12.1, 86.6%). Every own check of both
layouts passed on it, and its views passed ``check-handoff`` (805 items). The records of
``rect_closed_record`` and ``rect_recovered_record`` replaced its rows in
``runs/signoff.csv``.

Recovered layout (run ``rect_recovered_record``)
================================================

``make OUTLINE=rectangle recover`` swapped cells to higher threshold flavours in eight
rounds, keeping back 10 ps of setup and the derivative's 8 ps of hold, and ended with
+10.1 ps of setup at SS and +8.6 ps of hold at FF on its own extraction. The recovered
layout (DEF SHA-256 ``5370b157``), signed off whole with ``--record``:

::

    PASS  frozen       25 of 25 items passed, 231 s
    SIGNOFF PASS ldpc_decoder_rectangle_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=73.117 ... setup_slack_ns=0.007434 hold_slack_ns=0.004443 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed
     - Recovered
   * - SLVT, LVT, RVT share of cells
     - 3.7, 22.0, 74.3%
     - 1.4, 12.8, 85.8%
   * - Standard-cell leakage at TT, workload activity
     - 0.0737 mW
     - 0.0561 mW (-24%)
   * - All leakage at TT, with the SRAMs
     - 1.1049 mW
     - 1.0873 mW
   * - Setup at SS, hold at FF (sign-off)
     - +46.0 ps, +4.8 ps
     - +7.4 ps, +4.4 ps
   * - Power at TT on the workload (sign-off)
     - 73.3 mW
     - 73.1 mW

The sign-off reads 2.7 ps less setup than the recovery's own extraction kept back, and
the recovered layout keeps +7.4 ps. The leakage report reads both layouts at TT on the
same activity, the testbench's workload run on the closed netlist (268,849 of 270,160
cell pins annotated). Every own check of release 1.0's recovered layout passed:
``check-vt-mix`` (2 passed), ``check-leakage`` (4 passed) and
``recover-checks-selftest``, which failed on a netlist without RVT, on the closed layout
passed off as the recovered one and on a report without activity, and
``equivalence-recovered`` proved the recovered netlist EQUIVALENT to the patched RTL.

Views (run ``rect_views``)
==========================

``make OUTLINE=rectangle handoff`` wrote the views of the recovered layout into
``build/rectangle/handoff/``. A chip holds both outlines, so the derivative's LEF macro,
Liberty cell and netlist module are ``ldpc_decoder_rectangle``, where release 1.2's stay
``ldpc_decoder``; release 1.2's LEF and netlist at 889 ps, written again by the changed
script, are byte-identical to those of its views. ``check-handoff`` passed 805 items against the
derivative's own DEF (largest Liberty gap 0.53 ps, at SS), ``check-handoff-sdc`` passed
2,647 items in func and 2,655 in shift, and both self-tests failed on their bad views.


DRC draws (run ``rect_drc_recovered``)
======================================

The sign-off's DRC draws 90 of the die's 450 windows. ``make OUTLINE=rectangle
drc-seeds-recovered`` drew seeds 2 to 6 on the recovered GDS, the hand-off layout, outside
``make signoff``, as many draws as release 1.0's closed GDS had. Each ended ``PASS  drc  3
of 3 items passed`` in 1,059 to 1,110 s, and the window report
(``drc_windows_recovered.rpt``), which knows that this outline has no keep-out, reads:

::

    covered 230 of 450 windows
    logic and channels: 223 of 387 windows checked
    over an SRAM: 7 of 63 windows checked
    keep-out: none in this outline

None of the 230 windows has a violation. The 164 logic windows left lie mostly along the
north and south edges, in the channels and in the band west of the decision macros, and
56 of the 63 windows over the SRAMs are unchecked. The closed GDS has the sign-off's own
draw of 90 windows, also clean.

CI (run ``rect_ci``)
====================

``.ci/run`` now also lays out the derivative through global placement (``make
OUTLINE=rectangle ci-flow``, with the patched synthesis), runs its floorplan self-test and
the sign-off's early checks of its placed layout. On a clean clone of ``e88015c`` with an
empty HOME it passed in 748 s, against 653 s for release 1.2's CI (run ``eco_ci``), within
the 20 minutes that CI is given. The derivative's floorplan check passed
1,540 items there and its early sign-off ``SIGNOFF PARTIAL ... 4 passed``.

Release bars on the record build (run ``rect_release_preview``)
===============================================================

``make OUTLINE=rectangle release`` on the build of the records, at ``83ac0a2``, ran
``signoff run --release`` on the recovered configuration in 856 s, with the records
compared:

::

    SIGNOFF PASS ldpc_decoder_rectangle_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is not release 2.0, which follows a clean ``make signoff`` of all eight
configurations; that run has not been made.

Derivative alone from a clean checkout (run ``rect_clean``)
===========================================================

``make OUTLINE=rectangle signoff THREADS=8`` on a clean clone of ``8e9d0e0``, with an
empty ``build/`` and HOME, wrote the patched sources, synthesized them, laid the
derivative out, signed off both layouts whole and ran every own check, the views and
their checks, and exited 0 in 2,476 s. Both DEFs are byte-identical to those of the
records (``rectangle_layouts.sha256``), and both sign-offs compared their records:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder_rectangle: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_rectangle_recovered: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check had nothing to compare in that clone, so it is not applicable there. The
derivative adds about 2,500 s to the 11,709 to 13,171 s of release 1.2's six
configurations, so the clean ``make signoff`` of all eight is expected near 14,200 to
15,700 s, within the five hours it is given. That run has not been made.
