====
Runs
====

Rows that end at placement are runs of ``make ci-flow`` on the RTL named, at SS with
ideal clocks, scan flops, clock gates, derates and uncertainty in. Their hold is before
any repair and only indicative, and their overflow is the global route estimate after
legalization with a 0.3 capacity adjustment on M2 to M7.

Rows that reach the clock tree or later give the worst slack over the four scenes (func
and shift at SS and FF) after the last repair of the stage reached, on the flow's own
extraction for a routed block, and the sign-off figure where a sign-off run was made.
Their overflow is that of the final global route with the stage's own adjustments, and
DRC counts the router's markers on the final layout and sign-off's DRC deck.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Cell area (um2)
   * - ``first_real_netlist``
     - placed, stitched, legalized
     - 12.1
     - 0.0
     - 19.6
     - 749
     - not run
     - 21,347 (with macros and taps)
   * - ``trial_netlist`` (commit c5be7eb)
     - placed, stitched, legalized
     - 1.0
     - 0.0
     - 21.4
     - 1,516
     - not run
     - 21,449 (with macros and taps)

   * - ``groute_congestion``
     - global route after the clock tree
     - 32.3
     - 0.0
     - 11.4
     - 1,766 at the start, 302 after the placement changes
     - not run
     - not recorded
   * - ``routed_block``
     - routed, filled, GDS, whole sign-off
     - 39.7 (sign-off, func SS)
     - 0.0
     - 13.4 (sign-off, FF)
     - 9 (first route), 6 (after repair)
     - 0 (router), sign-off DRC passed
     - 9,590 of cells without fill and taps (sign-off), 21,492 with macros and taps at placement
   * - ``rtl_freeze`` (RTL b7a8c96, layout a4e7366)
     - routed, filled, GDS, whole sign-off, ``SIGNOFF PASS``
     - 52.7 (sign-off, func SS); -51.1 placed
     - 0.0 (sign-off); -1,313.5 placed
     - 9.1 (sign-off, FF)
     - 6 (first route), 5 (after repair)
     - 0 (router), sign-off DRC passed
     - 9,459 of cells without fill and taps (sign-off), 21,539 with macros and taps at placement
   * - ``leakage_recovery`` (closed layout of ``rtl_freeze``)
     - threshold swaps on the routed layout, timing sign-off
     - 16.1 (sign-off, func SS)
     - 0.0 (sign-off)
     - 9.0 (sign-off, FF)
     - unchanged (no rerouting)
     - not run
     - not recorded
   * - ``hold_buffers``
     - routed, filled, GDS, sign-off timing group and own checks only
     - 52.6 (sign-off, func SS)
     - 0.0 (sign-off)
     - 8.3 (sign-off, FF)
     - 2 (after repair)
     - 0 (router), sign-off DRC not run
     - 9,079 of cells without fill and taps (own count from the DEF)

   * - ``closed_record`` (flow of commit ``ad54ecc``)
     - routed, filled, GDS, whole sign-off with ``--record``, ``SIGNOFF PASS``
     - 43.3 (sign-off, func SS)
     - 0.0 (sign-off)
     - 2.1 (sign-off, FF)
     - 10 (after repair)
     - 0 (router), sign-off DRC passed
     - 9,160 of cells without fill and taps (sign-off)
   * - ``closure`` (clean checkout of commit ``ad54ecc``), closed layout
     - ``make signoff``: whole sign-off ``SIGNOFF PASS``, record compared, own checks
     - 43.3 (sign-off, func SS)
     - 0.0 (sign-off)
     - 2.1 (sign-off, FF)
     - 10 (after repair)
     - 0 (router), sign-off DRC passed on six draws
     - 9,160 (sign-off)
   * - ``closure``, recovered layout
     - leakage recovery, whole sign-off failed only its record check (no recorded row), own checks and hand-off views passed; ``recovered_record`` on the same build then ``SIGNOFF PASS``
     - 13.6 (sign-off, func SS)
     - 0.0 (sign-off)
     - 2.1 (sign-off, FF)
     - no rerouting
     - 0, clean, clean
     - 9,160 (sign-off)
   * - ``grade_placed`` (1.2 GHz grade, 833 ps, release 1.0's netlist)
     - placed, stitched, legalized
     - -66.7
     - -1,050.9
     - 19.1
     - 218 (estimate at placement)
     - not run
     - 21,556 (with macros and taps)
   * - ``grade_route1`` (1.2 GHz grade)
     - routed, GDS, sign-off timing group only
     - 41.0 (sign-off, func SS); 10.4 (flow)
     - 0.0 (sign-off)
     - 7.9 (sign-off)
     - 5
     - 0 (router), not run; clock slew failed (71.8 ps at TT)
     - not recorded
   * - ``grade_record`` (1.2 GHz grade, closed layout)
     - routed, filled, GDS, whole sign-off with ``--record``, ``SIGNOFF PASS``
     - 40.3 (sign-off, func SS); 10.9 (flow)
     - 0.0 (sign-off)
     - 10.4 (sign-off, FF)
     - 1
     - 0 (router), sign-off DRC passed
     - 9,163 (sign-off)
   * - ``grade_recovery1`` (1.2 GHz grade, first recovery)
     - leakage recovery, whole sign-off ``SIGNOFF FAIL``: electrical (one pin 323.5 ps against 320 ps)
     - 18.9 (sign-off, func SS)
     - 0.0 (sign-off)
     - 10.4 (sign-off, FF)
     - no rerouting
     - not judged
     - 9,163 (sign-off)
   * - ``grades_clean`` (clean checkout of ``e5234f3``, both grades)
     - ``make signoff``: four whole sign-offs ``SIGNOFF PASS``, records compared, own checks
     - 43.3, 13.6, 40.3, 19.0 (sign-off, func SS: 1.0 closed and recovered, grade closed and recovered)
     - 0.0
     - 2.1, 2.1, 10.4, 10.4 (sign-off, FF)
     - 10 and 1 (closed layouts)
     - 0 (router), sign-off DRC passed on all four
     - the layouts of the records, byte-identical DEFs
   * - ``grade_release`` (build of ``grades_clean``)
     - ``make release GRADE=fast``: ``signoff run --release``, ``SIGNOFF PASS``
     - 19.0 (sign-off, func SS)
     - 0.0
     - 10.4 (sign-off, FF)
     - no rerouting
     - 0, sign-off DRC passed
     - 9,163 (sign-off)
   * - ``grade_recovered_record`` (1.2 GHz grade, recovered layout)
     - leakage recovery with a 5% slew margin, whole sign-off with ``--record``, ``SIGNOFF PASS``
     - 19.0 (sign-off, func SS)
     - 0.0 (sign-off)
     - 10.4 (sign-off, FF)
     - no rerouting
     - 0, sign-off DRC passed
     - 9,163 (sign-off)
   * - ``eco_reproduce`` (released RTL)
     - ``make eco-reproduce``: the patched testbench on the released RTL, the directed run
       fails on the fault and the other eleven pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``eco_record`` (release 1.0, ECO layout)
     - functional ECO on the recovered layout, whole sign-off with ``--record``,
       ``SIGNOFF PASS``
     - 13.6 (sign-off, func SS)
     - 0.0 (sign-off)
     - 2.1 (sign-off, FF)
     - 7 nets rerouted, 0 overflow
     - 0 (router), sign-off DRC passed
     - 9,160 (sign-off)
   * - ``eco_fast_record`` (1.2 GHz grade, ECO layout)
     - functional ECO on the recovered layout, whole sign-off with ``--record``,
       ``SIGNOFF PASS``
     - 19.0 (sign-off, func SS)
     - 0.0 (sign-off)
     - 10.4 (sign-off, FF)
     - 6 nets rerouted, 0 overflow
     - 0 (router), sign-off DRC passed
     - 9,163 (sign-off)
   * - ``eco_release``, ``eco_fast_release`` (builds of ``eco_record`` and ``eco_fast_record``)
     - ``make release`` and ``make release GRADE=fast``: ``signoff run --release`` on the ECO
       configurations, ``SIGNOFF PASS``, 30 passed each
     - 13.6 and 19.0 (sign-off, func SS)
     - 0.0
     - 2.1 and 10.4 (sign-off, FF)
     - no rerouting
     - 0, sign-off DRC passed
     - 9,160 and 9,163 (sign-off)
   * - ``eco_clean`` (clean checkout of ``3bb610d``, empty ``build/`` and HOME)
     - ``make signoff THREADS=8``, 13,171 s: six layouts byte-identical to the runs above,
       five whole sign-offs ``SIGNOFF PASS`` with records compared, every own check passed;
       release 1.0's ECO sign-off ``SIGNOFF FAIL`` on missing patched files (Makefile fault)
     - 43.3, 13.6, 40.3, 19.0, 19.0 (sign-off, func SS: 1.0 closed and recovered, grade
       closed, recovered and ECO)
     - 0.0
     - 2.1, 2.1, 10.4, 10.4, 10.4 (sign-off, FF)
     - 10 and 1 (closed layouts)
     - 0 (router), sign-off DRC passed on all six
     - the layouts of the records, byte-identical DEFs
   * - ``eco_clean_eco``, ``eco_clean_release``, ``eco_clean_fast_release`` (build of
       ``eco_clean``, commit ``399b7cc``)
     - ``make signoff-eco`` with ``build/eco/`` removed, 2,125 s: ``SIGNOFF PASS
       ldpc_decoder_eco: 30 passed``, record compared, own checks passed; then ``make
       release`` (874 s) and ``make release GRADE=fast``, ``SIGNOFF PASS``, 30 passed each
     - 13.6 and 19.0 (sign-off, func SS)
     - 0.0
     - 2.1 and 10.4 (sign-off, FF)
     - no rerouting
     - 0, sign-off DRC passed
     - 9,160 and 9,163 (sign-off)
   * - ``eco_clean_whole``, ``eco_clean_whole_release``, ``eco_clean_whole_fast_release``
       (clean checkout of ``48c9429``, empty ``build/`` and HOME)
     - ``make signoff THREADS=8``, 11,709 s, exit 0: six layouts byte-identical to the
       runs above, all six whole sign-offs ``SIGNOFF PASS`` with records compared, every
       own check passed; then ``make release`` (818 s) and ``make release GRADE=fast``
       (815 s), ``SIGNOFF PASS``, 30 passed each
     - 43.3, 13.6, 13.6, 40.3, 19.0, 19.0 (sign-off, func SS: closed, recovered and ECO of
       1.0, then of the grade)
     - 0.0
     - 2.1, 2.1, 2.1, 10.4, 10.4, 10.4 (sign-off, FF)
     - 10 and 1 (closed layouts)
     - 0 (router), sign-off DRC passed on all six
     - the layouts of the records, byte-identical DEFs
   * - ``release_layouts_1``, ``release_layouts_2`` (commits ``cb1ed28`` and ``25e5198``)
     - ``make check-release-layouts`` after the shared scripts changed for the rectangle
       derivative: releases 1.0 to 1.2 rebuilt, six DEFs equal to
       ``release_layouts.sha256``
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``drc_handoff_fast`` (commit ``8236e3c``)
     - ``make GRADE=fast drc-seeds-handoff``: seeds 2 to 6 on the grade's ECO GDS, each
       ``PASS drc``
     - not timed
     - not timed
     - not timed
     - unchanged
     - 230 of 450 windows checked, none with a violation
     - unchanged
   * - ``rect_row_A`` to ``rect_row_E`` (rectangle derivative, candidate rows)
     - placed, stitched, legalized; clock tree and global route for B to E
     - -88.6, -3.3, -26.0, -6.1, -34.0 (placed)
     - -5,878.4, -6.1, -42.1, -10.2, -420.9 (placed)
     - not timed
     - not reached, 8, 0, 3, 4 (final global route)
     - not run
     - not recorded
   * - ``rect_route1`` (row C, 10 ps hold margin)
     - routed, whole sign-off (failed only the record check, no row yet)
     - 47.9 (sign-off, func SS)
     - 0.0
     - 7.6 (sign-off, FF)
     - 0
     - 0 (router), sign-off DRC passed
     - 9,115.7 (sign-off)
   * - ``rect_route2`` (8 ps hold margin) and ``rect_mouth``, ``rect_wide``
     - routed, whole sign-offs of the closed and recovered layouts ``SIGNOFF PASS``; the
       two trials through global route
     - 48.4 and 14.9 (sign-off, func SS)
     - 0.0
     - 5.6 and 5.2 (sign-off, FF)
     - 2, and 1 with 21.6 um channels
     - 0 (router), sign-off DRC passed
     - 9,114.7 (sign-off)
   * - ``rect_route3`` (release 1.0's pin order)
     - routed, whole sign-off ``SIGNOFF FAIL`` on clock slew (74.9 ps at TT)
     - 59.0 (sign-off, func SS); -39.0 placed
     - 0.0
     - 6.9 (sign-off, FF)
     - 0
     - 0 (router), sign-off DRC passed
     - 9,103.9 (sign-off)
   * - ``rect_release_preview`` (build of the records, commit ``83ac0a2``)
     - ``make OUTLINE=rectangle release``: ``signoff run --release``, ``SIGNOFF PASS``, 30
       passed, records compared, 856 s
     - 7.4 (sign-off, func SS)
     - 0.0
     - 4.4 (sign-off, FF)
     - no rerouting
     - sign-off DRC passed
     - 9,098.4 (sign-off)
   * - ``rect_clean`` (clean clone of ``8e9d0e0``, empty ``build/`` and HOME)
     - ``make OUTLINE=rectangle signoff THREADS=8``, 2,476 s, exit 0: both DEFs
       byte-identical to the records, both whole sign-offs ``SIGNOFF PASS`` with records
       compared, every own check passed
     - 46.0 and 7.4 (sign-off, func SS)
     - 0.0
     - 4.8 and 4.4 (sign-off, FF)
     - 0
     - 0 (router), sign-off DRC passed
     - 9,098.4 (sign-off)
   * - ``rect_ci`` (clean clone of ``e88015c``, empty HOME)
     - ``.ci/run`` with the derivative through global placement, its floorplan self-test and
       early sign-off: passed in 748 s
     - -39.0 (placed, derivative)
     - not recorded
     - not timed
     - estimate only
     - not run
     - not recorded
   * - ``rect_closed_record``, ``rect_recovered_record`` (``rect_route4``, port register
       groups split at 60 um)
     - routed, whole sign-offs ``SIGNOFF PASS`` with ``--record``, own checks, views
     - 46.0 and 7.4 (sign-off, func SS); -39.0 placed
     - 0.0
     - 4.8 and 4.4 (sign-off, FF)
     - 0
     - 0 (router), sign-off DRC passed; 230 of 450 windows clean on the recovered GDS (``rect_drc_recovered``)
     - 9,098.4 (sign-off)
   * - ``release_layouts_3`` (``beef9e1`` on a new machine)
     - ``make eco`` and ``make GRADE=fast eco``: releases 1.0 to 1.2 rebuilt, six DEFs equal to
       ``release_layouts.sha256``; release 1.0's abstract written for ``runs/release_lef.sha256``
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``ingest_reproduce`` (release 1.2's patched RTL with the testbench of ``f4984af``,
       and the mended RTL with the planted fault with that of ``3c99407``)
     - the twelve runs: ``+test=errors`` fails in both dropped-beat cases (8 errors, the same
       lines on both), the other eleven pass; the mended RTL passes all twelve
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - ``ingest_faults_first``, ``ingest_faults`` (RTL ``15431a4``, testbench ``f4984af`` and
       ``3c99407``)
     - ``signoff run --only lock,design,bench,faults``: the first failed ``bench`` (a soft word
       that decodes alike in both placements), the second passed, faults 2 of 2
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - ``r13_route1`` (RTL ``15431a4``, pins at release 1.0's places)
     - both grades routed and recovered; own clock-tree check failed at 889 ps (78 sinks over
       60 ps, worst 77.8 ps)
     - -41.8 and -82.3 (placed)
     - -405.2 and -1,017.8 (placed)
     - not timed
     - 3 and 2
     - 0 (router)
     - not recorded
   * - ``r13_closed_record``, ``r13_recovered_record``, ``r13_fast_closed_record``,
       ``r13_fast_recovered_record`` (``r13_route2``, commit ``e7e6c03``: port register groups
       split at 60 um on every layout)
     - routed and recovered, whole sign-offs ``SIGNOFF PASS`` with ``--record`` (1,230,
       1,191, 1,417 and 1,074 s); own checks and views of both grades (``r13_own``,
       ``r13_views``) passed; the grade's DEFs equal those of ``r13_route1``
     - 53.9, 17.3, 40.7 and 16.8 (sign-off, func SS); -41.8 and -82.3 placed
     - 0.0
     - 9.2, 7.7, 7.8 and 8.3 (sign-off, FF)
     - 4 and 2
     - 0 (router), sign-off DRC passed on all four
     - 9,046.6 and 9,043.2 (sign-off)
   * - ``r13_ci`` (clean clone of ``052aac1``, empty HOME)
     - ``.ci/run``: every step passed up to the derivative's floorplan, which stopped
       because 538 rows would hold the mended netlist (750 s); the derivative then left CI
     - -41.8 (placed)
     - not recorded
     - not timed
     - estimate only
     - not run
     - not recorded
   * - ``r13_clean``, ``r13_release``, ``r13_fast_release`` (clean checkout of ``d148f85``, empty ``build/`` and HOME)
     - ``make signoff THREADS=8``, 8,660 s, exit 0: four layouts byte-identical to the
       records, all four whole sign-offs ``SIGNOFF PASS`` with records compared, every own
       check passed; then ``make release`` (933 s) and ``make release GRADE=fast`` (1,021 s), ``SIGNOFF PASS``, 31 passed each
     - 53.9, 17.3, 40.7, 16.8 (sign-off, func SS)
     - 0.0
     - 9.2, 7.7, 7.8, 8.3 (sign-off, FF)
     - 4 and 2 (closed layouts)
     - 0 (router), sign-off DRC passed on all four; 229 of 450 windows clean on each layout
       at 889 ps
     - the layouts of the records, byte-identical DEFs
   * - ``r13_ci2`` (clean clone of ``d1c6065``, empty HOME)
     - ``.ci/run`` without the derivative, with sign-off's faults check: passed in 497 s
     - -41.8 (placed)
     - not recorded
     - not timed
     - estimate only
     - not run
     - not recorded
   * - ``locked_revised``, ``locked_revised_bad`` (the testbench of ``d0563f3``)
     - ``make locked-bench`` with the revised locked testbench and an empty list: all
       twelve runs pass on the RTL; on an RTL copy that counts a framing error on a
       dropped ending beat, ``+test=errors`` fails (COUNT_ERROR 00030001) and make exits 2
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - ``locked_revised_function``, ``locked_revised_function_fast`` (the testbench of
       ``d0563f3``)
     - ``signoff run --only lock,design,bench,coverage,mutants,faults`` at 889 ps and
       ``--only lock,design,bench`` at 833 ps: every check that ran passed, faults 2 of 2
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - ``locked_ci`` (clean clone of ``c362ac0``, empty HOME)
     - ``.ci/run`` with ``make locked-bench``: passed in 455 s, the twelve
       locked runs ``BENCH PASS``
     - -41.8 (placed)
     - not recorded
     - not timed
     - estimate only
     - not run
     - not recorded

Records
=======

* ``first_real_netlist.rst``: the first pass of the real RTL, and the reset bypass.
* ``trial_netlist.rst``: the placed trial netlist with the whole RTL, its worst paths
  and overflow.
* ``check_floorplan_bad_input.rst``: the floorplan check on a tampered DEF.
* ``scan_shift_sim.rst``: the shift through every chain of the placed netlist, and its bad
  inputs.
* ``reset_sim.rst``: control outputs after the resets, the unknown ``ing_axis_tready`` of the
  placed netlist, and a bad RTL copy.
* ``groute_congestion.rst``: the overflow of the first global route, its cause and the
  placement and layer changes that took it from 1,766 to a few tracks.
* ``routed_block.rst``: the first routed passes, the faults that they showed, the whole
  sign-off run and the own checks of the routed block.
* ``layout_checks_bad_input.rst``: the own checks of the routed block on tampered inputs.
* ``rtl_freeze.rst``: the last RTL change (the reset bypass), the joint resets of the
  testbench, the clock-tree fixes and the whole sign-off run that passed.
* ``equivalence.rst``: registers paired one to one in ``make equivalence``, and the 545
  popcount bits that the sign-off's rtl check leaves to random cycles.
* ``hold_buffers.rst``: the hold paths before each repair by class, the chains in clock
  tree order, the port register clocks, the repairs kept to ends under the margin and the
  stronger clock drivers that took the worst clock pin from 59.5 to under 50 ps at SS, and
  the chain-order fault that the first whole sign-off found.
* ``placed_slack.rst``: the placed misses by class, why the placed figure is pessimistic,
  and the trials at placement.
* ``closure.rst``: the clean ``make signoff`` of both layouts, the DRC windows of six
  draws, and the outcome of each open class.
* ``signoff.csv``: the main figures of each configuration's record run, written by
  ``signoff run --record``.
* ``handoff_views.rst``: the hand-off views of the ``rtl_freeze`` layout, their check, the
  nominal delay arcs of the Liberty view, and the check on bad views.
* ``leakage_recovery.rst``: the threshold swaps on the closed layout of ``rtl_freeze``, the
  Vt mix and leakage at TT before and after, the timing sign-off of the recovered layout,
  and the own checks of the recovered block on bad inputs.
* ``speed_grade.rst``: the 1.2 GHz grade at 833 ps: its one setting, the budget basis from
  release 1.0's paths, the synthesis trial, the placed trial by class, the first route's
  clock slew and its fix, the closed and recovered layouts, how the flip loop closed,
  the grade's views, its clean sign-off and release, and what stays open or unchecked.
* ``eco.rst``: the functional ECO of release 1.2 on both grades: the fault on the released
  RTL, the fix, the cone and the two gates, the timing before and after, what changed, the
  trials that were not kept, the sign-off runs, the DRC of the changed windows and the
  views.
* ``bench_gaps.rst``: the two gaps of the patched testbench closed by directed cases, and
  the bad inputs that each new check failed on.
* ``rectangle.rst``: the rectangle derivative of release 2.0: its outline, the candidate
  macro rows, the first route, the hold margin from the endpoint comparison, the global
  route with that margin, release 1.0's pin order, the closed and recovered layouts,
  their own checks, the views and the DRC draws.
* ``release_layouts.sha256`` and ``rectangle_layouts.sha256``: the SHA-256 sums of the
  six DEFs of releases 1.0 to 1.2 and of the derivative's two, which ``make
  check-release-layouts`` and a clean run compare.
* ``routed_rectangle.png``: the routed derivative, written by ``make OUTLINE=rectangle
  routed-image``.
* ``ingest_positions.rst``: release 1.3: the frame-position fault, the mend, the testbench's
  own faults on the way, the layouts of both grades from the mended RTL, their sign-off and
  what stays open.
* ``routed_release_1_3.png``: the routed block of release 1.3 at 889 ps, written by ``make
  routed-image``.
* ``release_lef.sha256``: the SHA-256 sum of release 1.0's LEF abstract, written at
  ``beef9e1`` from the rebuilt recovered layout, which ``make check-release-lef`` compares.
* ``locked_bench.rst``: the revised credit-edge case of the locked testbench, the rebased
  testbench patch, and the runs that retired the locked testbench's listed miss.
