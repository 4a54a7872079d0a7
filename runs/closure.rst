=======
Closure
=======

Run ``closure`` is ``make signoff THREADS=8`` on a clean checkout of commit ``ad54ecc``
with an empty ``build/``. It synthesized, built the closed layout to GDS, ran the whole
sign-off of ``signoff/ldpc_decoder.toml`` and every own check of the closed block,
recovered leakage on the closed database, ran the whole sign-off of
``signoff/ldpc_decoder_recovered.toml`` and the own checks of the recovered block, and
built and checked the hand-off views. It took 3,503 s (58 minutes) on 15 cores, of which
synthesis to GDS took about 6 minutes, the closed sign-off 14, the DRC draws 20 and the
recovered sign-off 12.

The closed layout's sign-off ended ``SIGNOFF PASS`` and every own check passed. The
recovered layout's sign-off passed 29 checks and failed one, so ``make signoff`` exited
with status 2::

    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ldpc_decoder_recovered: run once with --record, and commit it
    SIGNOFF FAIL ldpc_decoder_recovered (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

No figure of the recovered configuration had been recorded. On the same clean build,
``signoff run signoff/ldpc_decoder_recovered.toml --record`` (run ``recovered_record``)
then ended ``SIGNOFF PASS ldpc_decoder_recovered: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record`` with the same figures, and its rows were committed
(commit ``be9f373``). ``make release`` on that commit in the same build is run ``release``
(``signoff run signoff/ldpc_decoder_recovered.toml --release``, 893 s)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` was then run again on the same clean build at commit ``6820028`` (run
``closure_rerun``). The stages were up to date by content, so it ran both whole
sign-offs and every own check, and exited 0 after 3,312 s::

    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check of the closed layout compared 17 figures with ``runs/signoff.csv``,
written by run ``closed_record`` (``signoff run signoff/ldpc_decoder.toml --record``) on
the same commit's flow, and passed. The flow repeats exactly with its pinned thread
counts, so the two runs gave the same figures.

Third clean run
===============

Run ``handoff_rerun`` is ``make signoff THREADS=8`` on a clean checkout of commit
``deee4ef`` with an empty ``build/``, the commit that adds the shift views, the SDC check
and the DRC draws on the recovered GDS to ``make signoff``. It rebuilt both layouts, whose
DEFs are byte-identical to those of run ``closure`` (MD5 ``03393738…`` for
``6_route.def`` and ``a4ca3470…`` for ``7_recover.def`` in both), ran both whole
sign-offs and every own check,
and exited 0 after 5,785 s. The CI ran on the same machine during its first 7 minutes::

    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_handoff: 805 passed, 0 missed
    check_handoff sdc: 2647 passed, 0 missed
    check_handoff sdc: 2655 passed, 0 missed
    covered 225 of 450 windows

Both record checks passed 17 of 17 against ``runs/signoff.csv``, so every recorded figure
is unchanged. ``make release`` on the same build at commit ``b7fbd2b`` (run
``release_rerun``, 837 s) ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_decoder_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run ``views_rerun`` is the same on a clean checkout of commit ``363ab25``, which adds
the Vt-mix and leakage report to the views: it exited 0 after 5,709 s, with the same
DEFs, both whole sign-offs ``SIGNOFF PASS`` with records 17 of 17, ``check_handoff: 805
passed, 0 missed``, both SDC checks without a miss, 225 of 450 windows on each layout,
and ``build/handoff/ldpc_decoder_vt_leakage.rpt`` written.
``make release`` on that build (run ``release_views``, 937 s) ended ``SIGNOFF PASS
ldpc_decoder_recovered: 30 passed`` with its record 17 of 17.

Against the freeze run
======================

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless marked own)
     - ``rtl_freeze``
     - ``closure``, closed
     - ``closure``, recovered
   * - Setup slack, func SS / FF (ps)
     - 52.7 / 232.8
     - 43.3 / 246.6
     - +13.6 / +229.5 ps
   * - Setup slack, shift SS / FF (ps)
     - 645.2 / 771.5
     - 643.5 / 770.6
     - +643.5 / +770.6 ps
   * - Hold slack, SS / TT / FF (ps)
     - 19.5 / 14.3 / 9.1
     - 25.7 / 13.6 / 2.1
     - +27.5 / +13.6 / +2.1 ps
   * - Clock skew, port skew (ps)
     - 22.0, 10.3
     - 29.6, 15.3
     - 29.6, 15.4 ps
   * - Clock latency at SS, clock-pin slew at TT (ps)
     - 243.0, 31.7
     - 242.0, 36.6
     - 242.0, 36.5
   * - Worst clock-network pin at SS (ps, own, limit 60)
     - 59.5
     - 49.5
     - tree held
   * - Hold buffers (own)
     - 3,522
     - 239
     - 239
   * - Cells placed without taps and fill, cell area
     - 65,918, 9,458.8 um2
     - 60,479, 9,160.3 um2
     - the same cells
   * - SLVT / LVT / RVT (own)
     - 8.5 / 17.4 / 74.1 %
     - 3.8 / 20.9 / 75.3 %
     - 1.3 / 14.4 / 84.3 %
   * - Power, leakage at TT (mW)
     - 73.6, 1.13
     - 73.0, 1.108
     - 72.7 mW, 44.6 mW in the SRAMs, leakage 1.085 mW
   * - Static IR drop
     - 0.99 % (6.9 mV)
     - 0.89 % (6.3 mV)
     - 0.89% (6.3 mV)
   * - Final global-route overflow (tracks)
     - 5
     - 10
     - no rerouting
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - Coverage, mutants
     - 100 / 99.3 %, 28 of 30 and 19 of 20
     - the same
     - the same

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result in ``closure``
   * - ``check-clock-tree``
     - 0 misses; worst pin ``clkbuf_leaf_5__011289_/A`` 49.5 ps at SS; core_clk skew
       34.6 ps at SS against 88.9 ps
   * - ``check-hold-buffers`` and its self-test
     - 239 (60 scan shift, 138 ports, 18 SRAM inputs, 23 functional); the self-test
       printed ``MISS  1 hold buffers with no driver or no load``
   * - ``check-vt-share``
     - SLVT 3.8 %
   * - ``check-routed-floorplan``, ``check-floorplan`` and its self-test
     - 1,543 and 1,540 items passed; the self-test's bad inputs failed as expected
   * - ``equivalence``, ``equivalence-routed``
     - placed and routed netlists equal to the RTL, every register paired
   * - ``scan-sim-routed``, ``reset-sim-routed``
     - all 16 chains shift (9,196 flops); no control output unknown after the resets
   * - ``drc-seeds``
     - five more draws, each ``PASS  drc  3 of 3 items passed``; 225 of 450 windows covered with the whole run's draw
   * - ``check-vt-mix``, ``check-leakage``, ``recover-checks-selftest``
     - RVT 84.3 %, SLVT 1.3 %; standard-cell leakage 0.0760 to 0.0539 mW; the self-test's three bad inputs failed as expected
   * - ``handoff``, ``check-handoff-selftest``
     - 619 items passed, largest gap 0.62 / 0.69 / 0.35 ps at SS / TT / FF; the self-test's moved pin and swapped corner failed as expected

DRC windows
===========

Sign-off's DRC runs the kit's deck on 90 of the die's 450 windows, drawn by a seed. The
whole run draws one set, and ``make drc-seeds`` runs the drc check alone with seeds 2 to
6 on the same GDS, each in its own folder. ``flow/drc_windows.py`` locates each window
from its via shapes and counts the windows covered together. The draws overlap more than
uniform draws would, so six of them cover fewer than the 74 % that independent draws of
a fifth each would give.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New
     - Covered together
     - Result
   * - whole run (default seed)
     - 90
     - 90
     - 90
     - ``PASS  drc``
   * - seed 2
     - 90
     - 53
     - 143
     - ``PASS  drc``
   * - seed 3
     - 90
     - 32
     - 175
     - ``PASS  drc``
   * - seed 4
     - 90
     - 25
     - 200
     - ``PASS  drc``
   * - seed 5
     - 90
     - 16
     - 216
     - ``PASS  drc``
   * - seed 6
     - 90
     - 9
     - 225
     - ``PASS  drc``

The draws fall mostly on the band between the macro rows and on the datapath region,
and rarely on windows over the SRAMs (black boxes in the GDS) or the keep-out, so the
new windows of each draw shrink quickly. Each seed's run took about 19 minutes with four
cores. 225 of the 450 windows were checked on the closed GDS and none had a violation;
the other 225 were not checked.

Run ``drc_recovered`` (commit d1550ea's tree, on the recovered GDS of run ``closure``,
whose DEF is byte-identical) ran the same seeds 2 to 6 on the recovered layout, each
with its own ``--out`` and four cores, 988 to 1,097 s each: every one ended ``PASS  drc
3 of 3 items passed``. The swaps change only the threshold-voltage layers, and each seed
drew the same 90 windows as on the closed GDS, so the recovered layout too has 225 of 450
windows checked, none with a violation. ``make drc-seeds-recovered`` repeats it.

``flow/drc_windows.py`` now also sorts the windows by region, from the SRAM places in
the DEF and the keep-out in the flow settings (a window counts as over an SRAM or in the
keep-out only if it lies wholly there). For the draws of both layouts::

    logic and channels: 215 of 355 windows checked
    over an SRAM: 9 of 70 windows checked
    in the keep-out: 1 of 25 windows checked
    map, north at the top: upper case checked, lower case not; L logic and channels, M over an SRAM, K keep-out
      lllllllllllLlllllllllllllkkkkk
      mmmllmmmlMmLllmmlllllllllkkkkk
      mmmlLmmmlmmlLLMmlLLLLLLLlkkkkk
      mmmLlmmMlmMlLlmmLLLLLLLLLkKkkk
      lllLLllllLlLlLlllLLLLLLLlkkkkk
      llllLLLLLLLLlLLLLLLLLLLLLLLlll
      llLLlLLLLLLLLLLLLLLLLLLLLLLLLL
      LLLlLLLLLLLLLLLLLLLLLLLLLLLLLL
      LLLLlLLLLLLLLLLLLLLLLLLLLLLLLL
      lLLLLLLLLLLLLLlLLLLLLLLLLlLLLL
      llLlLlllLlllLLllLLLLLLLLLLLLLL
      mmmlLmmmlMMLlLmmLLLLLLLLLllLll
      mmmLLmmmlmmLlLmmllllLLLlLLLlll
      mmmlLMmmlmmlllmmllllllllLlllll
      MmmllmmmlmMllLmmlllLllllllllll

The band between the macro rows is checked almost whole. The 140 logic windows left
unchecked lie mostly in the two outer rows of windows along the north and south edges,
in the channels between the SRAMs and beside the keep-out; the south edge holds the
clock, reset, APB, soft-read and scan pins. Of the SRAM windows only 9 of 70 and of the
keep-out 1 of 25 were drawn.

Open classes
============

.. list-table::
   :header-rows: 1

   * - Class
     - Outcome
   * - Global-route overflow
     - open, 10 tracks on 10 gcell edges with free tracks (5 at freeze), in the band
       east of the second channel and at the north mouths; router 0 violations. The
       attempts of "Global-route congestion" and the keep-out corner trial of "Placed
       slack" left 2 to 11 tracks, and the figure moves by a few tracks between
       placements.
   * - Placed setup slack
     - open at -51.1 ps, explained: unsized broadcast drivers, cleared by the first
       sizing pass after the tree ("Placed slack")
   * - Hold buffers
     - closed: 3,522 to 239 by chain order, port register clocks and repairs kept to
       failing ends ("Hold buffers and clock slew")
   * - Clock-network slew
     - closed: 49.5 ps at SS, 10.5 ps under the limit
   * - Equivalence
     - closed for pairing (every register paired, placed and routed netlists); the 545
       popcount points of sign-off's rtl check stay on random cycles, covered by the
       paired proof ("Equivalence")
   * - DRC sampling
     - run further: six draws on the closed GDS found no violation and covered 225 of 450 windows; the rest stays unchecked

Unchecked
=========

Hold slack at FF is 2.1 ps at sign-off on the closed layout, against 7.7 ps on the
flow's own extraction, so the flow's hold repair sees less than sign-off does there.
IR drop is static. SRAM timing and power rest on a typical-only view.
