================
Leakage recovery
================

The closed layout made by the flow of commit ``bbf41bf``, which is the layout of run
``rtl_freeze`` (65,918 standard cells, 73.6 mW at TT in sign-off), was taken through the
new stage ``make recover``, which swaps cells to a higher threshold flavour of
the same footprint where every path keeps its slack. The rules are in the specification's
section on leakage recovery. The stage took 1.3 to 1.5 minutes on 4 threads and the GDS
1.3 minutes. Three runs of the stage, the last after edits to its checks, wrote the same
DEF and netlist byte for byte.

Release layout
==============

In run ``closure`` the stage ran on the closed layout of that run (60,479 standard cells,
already 75.3 % RVT and 3.8 % SLVT, since the repairs after the tree now change only the
cells of failing paths). Eight rounds kept 6,016 swaps: 4,471 from LVT to RVT, 957 from
SLVT to RVT and 588 from SLVT to LVT. It held the 577 cells that drive a clock network,
the 642 cells of the ``scan_en`` and ``test_mode`` trees and the 12 reset synchronizer
cells. Sign-off's frozen check of the recovered configuration passed its 25 items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed
     - Recovered
   * - SLVT / LVT / RVT cells (own checks)
     - 2,306 / 12,615 / 45,558 (3.8 / 20.9 / 75.3 %)
     - 761 / 8,732 / 50,986 (1.3 / 14.4 / 84.3 %)
   * - Leakage at TT, whole block (mW, own report)
     - 1.1072 (1.9 % of 58.47 mW)
     - 1.0851 (1.9 % of 58.11 mW)
   * - Leakage at TT, standard cells (mW, own report)
     - 0.0760
     - 0.0539 (-29 %)
   * - Leakage and power at TT (mW, sign-off)
     - 1.108 of 73.05 (1.52 %)
     - 1.085 of 72.71 (1.49 %)
   * - Setup slack, func SS / FF (ps, sign-off)
     - 43.3 / 246.6
     - 13.6 / 229.5
   * - Setup slack, shift SS / FF (ps, sign-off)
     - 643.5 / 770.6
     - 643.5 / 770.6
   * - Hold slack, SS / TT / FF (ps, sign-off)
     - 25.7 / 13.6 / 2.1
     - 27.5 / 13.6 / 2.1
   * - Setup slack, func SS / FF (ps, own extraction)
     - 31.6 / 212.1
     - 10.0 / 195.3
   * - Hold slack, SS / FF (ps, own extraction)
     - 26.0 / 10.2
     - 28.0 / 10.1

The own figures come from ``recover.rpt``, ``vt_share.rpt``, ``vt_mix_recovered.rpt``
and ``leakage.rpt`` of run ``closure``, the sign-off figures from its two whole
sign-offs. The own leakage report counts no extra power for the SRAMs, sign-off's counts
2 mW each. The SRAMs' view holds 1.031 mW of leakage that no swap can change, so the
block's leakage falls by only 2 %.

First trial on the freeze layout
================================

The sections below record the stage's first runs, on the layout of ``rtl_freeze``.

Rounds
------

Nine rounds made 18,491 swaps, of which 6,197 were taken back, nearly all in the three
rounds that reached the slack of the critical paths (``recover.rpt``, own extraction)::

    round share swapped    back    kept
    1     8        5730       4    5726
    3     4        6000    2514    3486
    6     2        3670    1809    1861
    8     1        2302    1870     432

10,723 cells changed: 6,319 from LVT to RVT, 2,516 from SLVT to LVT and 1,888 from SLVT
to RVT. Of the last, 1,571 went by way of LVT over two rounds. The others of the 16,473
cells that could change would have taken a path below its kept-back slack. The 575 cells
that drive a clock network, the 646 cells of the ``scan_en`` and ``test_mode`` trees and
the 12 reset synchronizer cells were held.

The first version read every failing path after the first swap was taken back, when the
timer's path objects were already stale, and found no swap on most of them. It then took
back whole rounds. The paths are now all read before any swap is taken back. A slew limit
at ``_067728_/B1`` (320 ps at SS) still failed in round 8 with no swap of the round near
it, so that round took back the lower half of its swaps once and then cleared the rest
path by path.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed
     - Recovered
   * - SLVT cells (own check)
     - 5,586 (8.5 %)
     - 1,182 (1.8 %)
   * - LVT cells
     - 11,459 (17.4 %)
     - 7,656 (11.6 %)
   * - RVT cells
     - 48,873 (74.1 %)
     - 57,080 (86.6 %)
   * - Leakage at TT, whole block (mW)
     - 1.1333 (1.9 % of 59.18 mW)
     - 1.0881 (1.9 % of 58.75 mW)
   * - Leakage at TT, standard cells (mW)
     - 0.1021
     - 0.0569 (-44 %)
   * - Leakage at TT, SRAMs (mW)
     - 1.0312
     - 1.0312
   * - Leakage and power at TT (mW, sign-off)
     - 1.1344 of 73.635 (1.54 %)
     - 1.0884 of 73.217 (1.49 %)
   * - Setup slack, func SS / FF (ps, own extraction)
     - 42.2 / 207.5
     - 10.1 / 190.5
   * - Setup slack, shift SS / FF (ps, own extraction)
     - 642.9 / 770.8
     - 642.9 / 770.8
   * - Hold slack, func and shift, SS / FF (ps, own extraction)
     - 22.0 / 10.1
     - 21.9 / 10.1
   * - Setup slack, func SS / FF (ps, sign-off)
     - 52.7 / 232.8 (``rtl_freeze``)
     - 16.1 / 216.2
   * - Setup slack, shift SS / FF (ps, sign-off)
     - 645.2 / 771.5 (``rtl_freeze``)
     - 645.2 / 771.5
   * - Hold slack, SS / FF (ps, sign-off)
     - 19.5 / 9.1 (``rtl_freeze``)
     - 19.4 / 9.0

The cell counts come from ``make check-vt-share`` on the closed netlist and
``make check-vt-mix`` on the recovered one. The leakage comes from ``make check-leakage``
(``leakage.rpt``): ``report_power`` at TT on each database with its own extracted
parasitics and the one activity file of ``make activity``, the workload run on the closed
routed netlist (``BENCH PASS``, 12 codewords, 7,408 ns), which reached 278,824 of the
280,095 cell pins. The shares are of the power that this report gives, which counts no
``macro_mw`` for the SRAMs. The own slack figures are the worst of each scene in
``recover.rpt``, on the flow's extraction of each layout. Nine tenths of the block's
leakage is in the SRAMs' view, which no swap changes, so the recovery takes 4 % off the
whole.

The DEF of the recovered database has the same special nets, nets, wires and pins as the
closed one, byte for byte from ``SPECIALNETS`` to the end, and its components differ only
in the flavour of 10,723 masters. The GDS holds the same 828,671 routed vias as the closed
one. No rerouting was needed.

Sign-off
--------

``signoff run signoff/ldpc_decoder_recovered.toml --only frozen,timing --out
build/so_recovered -j 4``::

    PASS  frozen       25 of 25 items passed, 184 s
    PASS  electrical   13 of 13 items passed, 428 s
    PASS  parasitics   3 of 3 items passed, 429 s
    PASS  slack        36 of 36 items passed, 431 s
    PASS  corners      11 of 11 items passed, 431 s
    PASS  constrained  19 of 19 items passed, 848 s
    PASS  exceptions   3 of 3 items passed, 848 s
    PASS  clocks       16 of 16 items passed, 848 s
    PASS  sdc          21 of 21 items passed, 849 s
    figures: period_ns=0.889 setup_slack_ns=0.016133 hold_slack_ns=0.009031 ...
    SIGNOFF PARTIAL ldpc_decoder_recovered (not signed off): 9 passed; ...

Frozen gave cells_resized 10,723, cells_added, cells_moved and cells_removed 0, and
nets_rerouted 0. Clock skew (21.9 ps), port skew (10.3 ps), clock-pin slew at TT
(31.7 ps) and the mean core_clk latency at SS (243.0 ps) are within 0.1 ps of the closed
layout's.

Sign-off's setup slack at func SS is 6.0 ps above the flow's, where it was 10.5 ps above
on the closed layout. Its worst hold slack at FF fell by 0.06 ps (9.095 to 9.031 ps),
while the flow's stayed at 10.09 ps: the stage holds endpoints below the kept-back slack
to their own figure on the flow's extraction only.

Sign-off's power check ran on each layout alone (``signoff run
signoff/ldpc_decoder.toml --only power --out build/so_closed`` and ``signoff run
signoff/ldpc_decoder_recovered.toml --only power --out build/so_recovered_power``, both
``PASS  power  4 of 4 items passed``). Its figures, in the table above, count 2 mW for
each SRAM, which is why its shares are lower than the own report's.

Checks on bad inputs
====================

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``check_vt_share.py --min-rvt 35``
     - ``7_recover.v`` with every RVT cell renamed to its LVT twin
     - ``MISS  RVT 0.0% of the standard cells, at least 35%``, exit 1 (86.6 % and exit 0
       on the real netlist)
   * - ``check_leakage.py``
     - the closed layout's report given as the recovered one
     - ``MISS  standard-cell leakage 0.1021 mW after recovery, not below 0.1021 mW``,
       exit 1
   * - ``check_leakage.py``
     - the recovered report without its ``activity`` line
     - ``MISS  recovered: no activity in the report``, exit 1
   * - ``check_leakage.py``
     - the recovered layout annotated one level too high (scope ``ldpc_decoder_tb``)
     - ``MISS  recovered: activity on 0.0% of the cell pins, at least 95%``, exit 1

The first three are ``make recover-checks-selftest``; the last was run by hand.

Not checked
===========

The recovered layout of run ``closure`` had a whole sign-off, and its own checks are the
Vt mix, the leakage report and the hand-off view check. The own clock, hold-buffer and
floorplan checks were run on the closed layout only, since the recovery keeps its tree,
cells, places and wires (sign-off's frozen check). Glitch power is not counted, and the
SRAM leakage rests on a typical-only view.
