=============
Placed slack
=============

The placed layout of commit ``bbf41bf`` (``make ci-flow``) missed the plan's worst placed
setup slack of -45 ps at SS, with a WNS of -51.1 ps and a TNS of -1,313.5 ps, while the
routed block of the same flow met setup with 52.7 ps at sign-off (``rtl_freeze``). The
placed report is taken after global placement, the scan stitch and legalization, with
ideal clocks and no timing repair. Timing repair first runs after the clock tree.

Worst paths
===========

All 96 failing endpoints are in core_clk. The worst path runs from the ``phase`` register
of the engine's control to the P stage of the flip pipeline
(``build/reports/worst_paths.rpt``)::

    Startpoint: u_engine.u_control.phase$_SDFF_PP0_
    Endpoint: u_engine.u_pipeline.p_code[147]$_DFF_P_
         14   78.1  163.3 ^ rebuffer4619/Y (BUFx2_ASAP7_75t_L)
          2  127.1  290.3 v _084982_/Y (OAI22x1_ASAP7_75t_R)
          5  129.0  419.3 ^ _084983_/Y (INVx1_ASAP7_75t_R)
        ...
               -51.1   slack (VIOLATED)

The OAI22x1 stands at (69.4, 83.4) um and the inverter it drives at (132.6, 68.9) um, so
one gate of drive 1 drives 14.7 fF of wire. The whole path runs 139 um between registers
that are 72 um apart.

Each failing endpoint was timed again, from the same startpoint, on four layouts: the
placed one, a trial placement without the routability swelling of cells (same netlist and
settings otherwise), ``4_cts.odb`` after its repair and ``6_route.odb`` on extracted
wires. The wires' share of each placed path is the arrival less the arrival of the same
pins with wire resistance and capacitance set to nearly zero, so it counts the delay that
the wire load adds to the cells as well as the wire's own RC delay.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst placed slack (ps)
     - Path length placed, unswollen (um)
     - Wires' share of the arrival (ps)
     - Same pairs, worst slack unswollen, after the tree's repair, routed (ps)
   * - Flip pipeline, P stage (``p_code``), from ``phase`` (30) and ``active_weights`` (28)
     - 58
     - -51.1
     - 139, 85
     - 285 (34 %), of which 53 RC
     - 137.5, 79.3, 261.1
   * - SRAM write data and address, from the ingest's ``beat_slot``, ``beat_data`` and
       ``beat_tag`` (29) and ``soft_open`` (1)
     - 30
     - -38.0
     - 234, 188
     - 429 (52 %), of which 76 RC
     - 143.4, 99.6, 359.7
   * - Other: bank to weight monitor (3, 11 to 24 um long), ``m_word`` to the code table (3),
       reset synchronizer to ``sreq_valid`` (1), ``soft_open`` to an ingest counter (1)
     - 8
     - -17.8
     - 80, 62
     - 240 (31 %), of which 21 RC
     - 93.5, 69.0, 183.9

No failing endpoint is on the flip loop (``flips`` through the in-loop rotators), and none
starts at an SRAM's clock. On the worst path the cells take 844 ps of the 878 ps arrival
and the wires' RC delay 34 ps, and 290 ps of the arrival is due to the wires.

Cause
=====

The misses are on broadcast nets. One control register selects or weights each of the 128
bit positions of the P stage, and the ingest registers feed the SRAM write ports. Their
drivers keep the size that synthesis gave them, and the timing-driven placer buffers the
nets early in global placement. The swelling for routability (target 0.8) then
spreads the band and the datapath, and the same pairs grow from 85 to 139 um (P stage) and
from 188 to 234 um (SRAM inputs). Without the swelling these pairs meet with 137 ps or
more, but that placement fails elsewhere (-57.9 ps, syndrome bank to control) and its
estimate overflows by 2,199 tracks against 183, which the routability target exists to
avoid.

The clock tree does not make up the difference. With the tree built and before any repair
the same netlist read -106.9 ps at func SS (``cts_before_repair.rpt``), because the SRAM
clocks arrive 40 ps ahead of the registers. The repair after the tree took the worst slack
from -106.7 to 7.0 ps in its first pass, by sizing and threshold swaps, and added no
buffer at all. Every pair above then met with 69 ps or more. The placed figure was
therefore the slack of drivers that no step had sized yet.

Repair at placement
===================

A setup repair that sizes cells and swaps their thresholds at the end of placement, with
buffering, buffer removal and gate cloning turned off and followed by legalization, was
run through to GDS to show how much of the placed figure is unsized drivers. A repair
that also buffered gave 35.6 ps placed, but the global route after the tree then
overflowed by 11 tracks.

The figures without the repair are those of the seeded layout of ``bbf41bf`` (``make
ci-flow`` and ``make gds``) and the sign-off of ``rtl_freeze``. Those with it come from
``make place``, ``make ci-flow``, ``make gds`` and ``make layout-checks`` with the change,
and ``signoff run signoff/ldpc_decoder.toml --only timing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without (``bbf41bf``)
     - With the repair at placement
   * - Placed setup WNS, TNS at SS (ci-flow)
     - -51.1 ps, -1,313.5 ps
     - 37.3 ps, 0.0 ps
   * - Placed hold at SS, ideal clocks (ci-flow)
     - 20.1 ps
     - 18.4 ps
   * - Placed congestion estimate (ci-flow)
     - 183 tracks
     - 180 tracks
   * - Setup at func SS with the tree, before its repair (flow)
     - -106.9 ps
     - 0.5 ps
   * - Setup at func SS after the global route's repair (flow)
     - 26.4 ps
     - 50.6 ps
   * - Setup, hold on extracted wires (flow, worst scene)
     - 42.2 ps, 10.1 ps
     - 58.0 ps, 11.2 ps
   * - Sign-off setup at func SS, hold at func FF
     - 52.7 ps, 9.1 ps (``rtl_freeze``)
     - 68.2 ps, 10.8 ps (``--only timing``)
   * - Global route overflow, first route and after repair
     - 6, 5 tracks
     - 9, 8 tracks
   * - Router violations
     - 0
     - 0
   * - Cells placed, cells in the routed netlist
     - 65,639, 65,918
     - 65,719, 66,250
   * - Hold buffers in the block, at SRAM inputs
     - 3,522, 6
     - 3,795, 101
   * - SLVT share routed
     - 8.5 %
     - 11.2 %

The layout checks passed on the new layout (clock tree, hold buffers, threshold share and
the routed floorplan, 1,541 items), and the SLVT share stays well under its 25 %. The
overflow moved. The north mouths of the second channel are clear, and five of the eight tracks now lie in the
band east of the second channel (x = 140 to 152 um, y = 59 to 70 um), with one at the
keep-out's south-west corner, one at the first channel's north mouth and one at (135.1,
88.9) um. Runs of the same settings differ by a few tracks (``groute_congestion``), and
the router cleared every one of them, but the count is three tracks above the layout of
``bbf41bf``. The placed repair also speeds up the SRAM input paths, so hold repair put 98
buffers in the channels where it had put 6.

The repair is not part of the flow. It meets the plan's placed figure and gives 15.5 ps
more setup at sign-off, but it adds three tracks of global-route overflow, 273 hold
buffers (95 of them at SRAM inputs) and 2.7 points of SLVT, and overflow, hold buffers and
leakage are each an open item of the closed block. The placed WNS of -51.1 ps therefore
stands, with the cause above: the placed report times drivers that no step has sized yet,
and the first sizing pass after the tree removes the miss without a buffer.

Trials at placement
===================

Each trial changed one thing in ``flow/place.tcl`` on the netlist of ``2_scan.odb`` and
ran placement and its reports. Overflow is the placed estimate.

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS (ps)
     - TNS (ps)
     - Overflow (tracks)
     - Kept
   * - none (``bbf41bf``)
     - -51.1
     - -1,313.5
     - 183
     - 
   * - no routability swelling
     - -57.9
     - -125.1
     - 2,199
     - no
   * - datapath registers (pipeline, bank, weight monitor) in a region from x = 160 to 245 um
     - -212.9
     - -6,719.1
     - 451,924
     - no, the rotators and the bank cannot be packed into 85 um
   * - as above without the M stage registers
     - -106.3
     - -2,415.1
     - 227,663
     - no
   * - no channel and mouth blockages
     - -374.8
     - -33,587.4
     - 1,948
     - no
   * - twice the share of timing-weighted nets (20 %)
     - -50.2
     - -1,218.3
     - 185
     - no, within the draw of placement
   * - twice the highest net weight (10)
     - -76.5
     - -631.7
     - 98
     - no
   * - cells swell at most twice (3 before)
     - -9.1
     - -9.1
     - 1,907
     - no, 58 tracks after the first global route
   * - setup repair with buffering
     - 35.6
     - 0.0
     - 203
     - no, 11 tracks after the global route's repair
   * - setup repair by size and threshold
     - 37.3
     - 0.0
     - 180
     - carried to GDS (above), not kept

Keep-out corner
===============

On the layout with the repair one overflowed edge lay at the keep-out's south-west corner (249.1, 99.2
um), where the cells in the 5.4 um bins west and south-west of the corner are among the
densest tenth of the die (125 to 154 cells a bin against a median of 66). A trial held
global placement to 30 % density in a 5.4 um strip along the keep-out's west and south
edges at the corner, as over the channel mouths. The corner and the band cleared, and the
global route overflowed by 3 tracks at first and 7 after the repair, all in the gcell row
of the north mouths (y = 102.6 to 104.3 um). Placed WNS fell to 31.0 ps and setup after
the global route's repair to 37.9 ps. With a gain of one track after the repair, within
the draw of placement, the blockage was not kept.

Not checked
===========

Only the timing part of sign-off ran on the layout with the repair, where its eight checks passed
(parasitics, electrical, slack, corners, constrained, clocks, exceptions and sdc). The
equivalence check, the scan and reset simulations and the whole sign-off run were not
repeated, and the keep-out corner trial was not routed in detail.
