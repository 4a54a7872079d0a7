===========
Speed grade
===========

The 1.2 GHz grade is release 1.0's block at 833 ps: the same RTL (``b7a8c96``), macros,
outline, keep-out and pins, laid out from release 1.0's synthesized netlist by the same
flow with ``make GRADE=fast``. This record holds each run that decided something at
833 ps. Slacks are at SS in the functional mode unless a scene is named.

One setting per grade (run ``grade_setup``)
============================================

The core period and the port budgets moved from literals in release 1.0's SDC into
``constraints/grade.sdc`` (889 ps; 450, 400 and 350 ps), and the grade's folder
``constraints/fast/`` holds its own ``grade.sdc`` (833 ps; 422, 375 and 328 ps) beside
links to the other files. Before and after the change, on release 1.0's placed database:

* ``write_sdc`` after reading ``func.sdc``, ``shift.sdc``, ``integration.sdc`` and
  ``integration_shift.sdc``, one session each, gave byte-identical files (1,361 lines for
  ``func.sdc``, ``create_clock -name core_clk -period 889.0000``);
* synthesis gave the same netlist (MD5 ``9f957597``);
* ``make droute`` and ``make recover`` gave the same DEFs as run ``closure``, routed
  ``03393738`` and recovered ``a4ca3470``, and again after the flow settings of the
  grade were added (``port_group_span`` 0 in release 1.0);
* release 1.0's views passed ``check-handoff`` (805 items) and ``check-handoff-sdc``
  (2,647 and 2,655 items), and both self-tests failed on their bad inputs as before.

A search of the grade's files for 889 (``constraints/fast/``, following the links,
``flow/grade_fast.tcl``, ``designs/ldpc_decoder_fast.json``, the grade's configurations
and the files that the grade's build wrote) is in the section "889 outside the SDC"
below.

Budget basis (run ``grade_budget``)
===================================

``flow/path_classes.tcl`` on release 1.0's closed layout (``6_route.odb`` of run
``closure``) with the sign-off's SS parasitics, at 889 ps. "Used" is the period less the
slack. The specification's budget section takes the grade's figures from this table.

::

    class                                slack      used   failing  worst path
    flip loop                             48.1     840.9         0  flips[52] -> flips[108]
    P stage inputs                        91.4     797.6         0  offset_code[5] -> p_code[293]
    SRAM read                            453.3     435.7         0  u_slot1.u_decision.u_macro/rd_out[205] -> egress buffer
    SRAM inputs                           78.6     810.4         0  u_ingest.hard_count[1][6] -> u_slot1.u_decision.u_macro/addr_in[1]
    ingest inputs                        165.8     723.2         0  ing_axis_tlast -> u_ingest.beat_last
    ingest ready output                   92.2     796.8         0  u_core_reset.q2 -> ing_axis_tready
    egress outputs                       101.1     787.9         0  egr_axis_tdata[31]
    egress ready input                    82.4     806.6         0  egr_axis_tready -> u_egress.beat_last
    soft-read request outputs            107.0     782.0         0  u_core_reset.q2 -> sreq_valid
    soft-read ready input                166.8     722.2         0  sreq_ready -> u_engine.u_control.waiting
    crossings and resets (bounded)       438.1         -         0  core_rst_n -> u_core_reset.q1
    all of core_clk                       41.5     847.5         0  loop_shift[21] -> flips[26]

On release 1.0's cells the flip loop misses 833 ps by 7.9 ps, and the whole of core_clk by
14.5 ps. The worst loop path is itemized in the specification: its seven rotator cells are
six RVT and one LVT, where the estimate of 693 ps had assumed SLVT.

Synthesis at 833 ps (run ``synth_trial``)
=========================================

``make GRADE=fast synth-trial`` synthesized the RTL against the grade's SDC and ran the
floorplan on it::

    floorplan: cells 7718.9 um2, macros 12448.8 um2 (8), core 299.700 x 149.850 um,
    keep-out 49.950 um, free 42415.0 um2, utilization 47.55% (at most 48%)

53,768 cells (1.8% SLVT, 6.9% LVT, 91.3% RVT), against 54,842 and 47.86% for release
1.0's netlist synthesized at 889 ps (10.3% SLVT). The trial netlist would have been
allowed, but the grade keeps release 1.0's netlist, which closed, so that the grade's
netlist, its equivalence and its records are those of the signed-off RTL.

Placed trial (run ``grade_placed``)
===================================

``make GRADE=fast ci-flow`` and ``make GRADE=fast path-classes``: the placed layout at
833 ps with scan flops, clock gates, derates and uncertainty, ideal clocks and no repair,
against release 1.0's placed layout at 889 ps::

    class                      833 ps: slack  failing    889 ps: slack  failing
    flip loop                          -17.9        7              2.4        0
    P stage inputs                     -40.8       29            -51.1       58
    SRAM read                          353.7        0            419.8        0
    SRAM inputs                        -66.7       36            -38.0       30
    ingest inputs                      132.3        0            236.3        0
    ingest ready output                 52.8        0             72.3        0
    egress outputs                      58.2        0             83.0        0
    egress ready input                  68.0        0             83.9        0
    soft-read request outputs          100.4        0            -17.2        1
    soft-read ready input              125.7        0            166.3        0
    crossings and resets (bounded)     399.6        0            450.0        0
    all of core_clk                    -66.7       90            -51.1       96

The worst paths are the classes of release 1.0's placed layout (run record "Placed
slack"): broadcast drivers into the P stage and the ingest registers into the SRAM write
ports, unsized at placement, now with 7 loop endpoints at -17.9 ps. The worst, -66.7 ps,
runs from ``u_ingest.beat_data[58]`` through five cells to slot 1's weight-1 macro. The
global-route estimate at placement gave 218 tracks of overflow (183 for release 1.0), in
the same places. Nothing pointed at the floorplan, the macros or the pins, so they stay
release 1.0's.

First route (run ``grade_route1``)
==================================

``make GRADE=fast droute gds`` on the same settings as release 1.0 reached +10.4 ps of
setup on the flow's extraction, with 5 tracks of final overflow and 0 router violations.
``signoff run --only timing`` on it passed slack (setup +41.0 ps, hold +7.9 ps) and every
other timing check but clocks::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 71.84 ps (at most 60), u_ingest.beat_tag[3]$_DFF_P_/CLK; 15 of 9200 pins over

The own check (``make GRADE=fast check-clock-tree``) read 74.4 ps at SS on the same pins:
all 24 registers of one port-register clock group, ``port_clock_5``. The flow hangs the
registers that take an input port on buffers of their own, in groups cut from a sort along
one axis. In this placement the last group's registers lay in a band 145 um wide and 40 um
tall (x 11.5 to 156.2 um), which even a BUFx24 cannot drive within 60 ps.

Fix: ``port_group_span`` (``flow/cts.tcl``), the widest group in microns, halves a group
along its longer side until it fits. It is 60 um in the grade (``flow/grade_fast.tcl``,
the tree's buffer distance) and off in release 1.0, whose layouts stay byte-identical.

Closed layout (runs ``grade_closed`` and ``grade_record``)
==========================================================

With ``port_group_span`` at 60 um the last ingest group became three of 12, 6 and 6
registers, and the flow reached +10.9 ps of setup on its own extraction, 1 track of final
overflow and 0 router violations. The worst clock pin of the own check fell to 46.2 ps at
SS (``clkbuf_0__011250_/A``), skew 34.3 ps. ``signoff run
signoff/ldpc_decoder_fast.toml --record`` on this layout (run ``grade_record``)::

    SIGNOFF PASS ldpc_decoder_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run ``closure``)
     - 1.2 GHz grade (run ``grade_record``)
   * - Setup, func SS / TT / FF
     - +43.3 / +193.2 / +246.6 ps
     - +40.3 / +174.7 / +224.5 ps
   * - Setup, shift SS / FF
     - +643.5 / +770.6 ps
     - +569.4 / +706.9 ps
   * - Hold, SS / TT / FF
     - +25.7 / +13.6 / +2.1 ps
     - +26.9 / +16.6 / +10.4 ps
   * - Clock skew, port skew
     - 29.6, 15.3 ps
     - 31.8, 22.0 ps
   * - Cells placed and routed, cell area
     - 60,479, 9,160.3 um2
     - 61,123, 9,162.7 um2
   * - SLVT, LVT, RVT (own check)
     - 3.8, 20.9, 75.3%
     - 5.0, 29.3, 65.7%
   * - Hold buffers (own check): scan, ports, SRAM inputs, functional
     - 239: 60, 138, 18, 23
     - 344: 59, 137, 67, 81
   * - Power at TT on the workload, of it in the SRAMs; leakage
     - 73.0, 44.6 mW; 1.108 mW
     - 77.4, 46.8 mW; 1.123 mW
   * - IR drop
     - 0.89% (6.3 mV)
     - 0.83% (5.8 mV)
   * - Throughput at four iterations
     - 24,582 Mb/s, 656 cycles a codeword
     - 26,235 Mb/s (goal 26,200), 656 cycles a codeword

The grade's own checks on this layout all passed: clock-network slew and skew, hold
buffers by class, SLVT share, the routed floorplan (1,543 items), the placed floorplan
(1,540 items), the grade's die and pins against release 1.0's (445 items), the scan shift
through all 16 chains (9,196 flops), the reset simulation at 833 ps (25 core cycles of
joint reset, 4 alone) and the paired equivalence of the placed and the routed netlist.
The self-tests of the floorplan, hold-buffer and pin checks failed on their bad inputs.
A probe with 23 cycles of joint reset at 833 ps, release 1.0's figure, passed too, so the
joint reset's length is not binding at this period.

How the flip loop closed (runs ``grade_closed`` and ``grade_budget``)
---------------------------------------------------------------------

``make path-classes-routed`` on the flow's extraction. The loop's worst path uses
797.6 ps of 833 ps in the grade (+35.4 ps), against 849.8 ps of 889 ps on release 1.0's
closed layout with the same extraction. The cells that drive the worst path into each of
the 128 flip registers, after the launching register::

    release 1.0 (889 ps): 1,226 cells, SLVT 4.2%, LVT 52.3%, RVT 43.6%
    1.2 GHz grade (833 ps): 1,286 cells, SLVT 3.7%, LVT 58.0%, RVT 38.3%

The loop closed with no more SLVT than release 1.0's: the repair at 833 ps moved about
six points of the loop's cells from RVT to LVT, and the timing-driven placement at the
shorter period drew the loop closer. The grade's SLVT share over all cells rose from 3.8
to 5.0%, far under the 25% bound.

Recovered layout (runs ``grade_recovery1``, ``grade_recovered_record``)
=======================================================================

The first recovery of the grade (run ``grade_recovery1``) kept its setup at the 10 ps that
it keeps back and reached SLVT 1.7%, LVT 18.4% and RVT 79.9%, but its whole sign-off
failed one item::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst rebuffer2767/Y 0.3235 ns (at most 0.32)

``rebuffer2767``, a BUFx2 that the recovery had moved from SLVT to RVT, drove its net at
323.5 ps on sign-off's extraction, where the recovery's own extraction had it under the
cells' 320 ps, so the recovery's limit check let the swap stand. A first attempt of the
same sign-off had been stopped by the machine's memory running out while an equivalence
run went beside it, and was run again alone.

Fix (``flow/recover.tcl``): ``recover_max_transition``, 304 ps in the grade (5% under the
cells' limit) and off in release 1.0, holds every pin to the tighter slew in each mode, and
a pin that was already over a limit on the closed layout now fails a round if its slack
falls, where before it was never looked at again. Release 1.0's recovered DEF stayed
``a4ca3470``. The grade's recovery then kept 3,616 swaps (2,269 LVT to RVT, 509 SLVT to
RVT, 838 SLVT to LVT) in ten rounds, with no new limit violation, and ``signoff run
signoff/ldpc_decoder_fast_recovered.toml --record`` (run ``grade_recovered_record``)::

    SIGNOFF PASS ldpc_decoder_fast_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rows of runs ``grade_record`` and ``grade_recovered_record`` were committed to
``runs/signoff.csv`` in ``f8fd60d``, and the clean run below compares against them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed (``grade_record``)
     - Recovered (``grade_recovered_record``)
   * - Setup, func SS / TT / FF
     - +40.3 / +174.7 / +224.5 ps
     - +19.0 / +147.7 / +204.3 ps
   * - Setup, shift SS / FF
     - +569.4 / +706.9 ps
     - +569.4 / +706.8 ps
   * - Hold, SS / TT / FF
     - +26.9 / +16.6 / +10.4 ps
     - +26.9 / +16.6 / +10.4 ps
   * - SLVT, LVT, RVT (own checks)
     - 5.0, 29.3, 65.7%
     - 2.8, 26.9, 70.3%
   * - Leakage at TT on the workload at 833 ps, all and standard cells (own check)
     - 1.1219, 0.0907 mW
     - 1.1029, 0.0717 mW (-21% in the standard cells)
   * - Power at TT on the workload (sign-off)
     - 77.4 mW, leakage 1.123 mW
     - 77.2 mW, leakage 1.103 mW
   * - Frozen items against the closed layout
     - -
     - 25 of 25

The 5% slew margin cost recovery: the first recovery, without it, had reached 79.9% RVT.
Both keep far inside the bounds (SLVT at most 25%, RVT at least 35%). The workload ran at
833 ps (``+period_ns=0.833``, 26,235 Mb/s) for the activity of both leakage figures.

Views (run ``grade_views``)
===========================

``make GRADE=fast handoff`` on the recovered layout wrote ``build/fast/handoff/`` with every
file named ``ldpc_decoder_fast*``. ``check-handoff`` passed 805 items (largest Liberty gap
0.58 ps at SS in func, 0.65 ps in shift), ``check-handoff-sdc`` 2,647 items in func and
2,655 in shift (872 and 876 budgets a corner, no gap), and the LEF abstract came out
byte-identical to release 1.0's. The core_clk latency of the views is 257.5 ps at SS
(release 1.0: 229.3 ps) and their minimum period 822.9 ps at SS, 595.3 ps at TT and
479.0 ps at FF. The integration manual's section "1.2 GHz grade" has the rest.

889 outside the SDC
===================

A search for 889 as a period or bound, after the runs above:

* ``constraints/fast/`` (following its links), ``flow/grade_fast.tcl``,
  ``designs/ldpc_decoder_fast.json`` and the grade's three configurations: none.
  The locked grade limits name 889 ps once, in a comment on the budgets' share.
* The grade's written SDCs and Liberty views (``build/fast/handoff/``): no 889 as a period
  or bound (the only matches are digits inside table values, such as 889.49 ps of a delay
  table); every written SDC reads ``-period 833`` and ``set_max_delay 833``.
* The workload log of the leakage activity: ``FIGURE throughput_mbps 26235``, the figure
  at 833 ps. The reset simulation of the routed netlist: ``core period 833 ps``.

Clean sign-off of both grades (run ``grades_clean``)
====================================================

The grade's layouts are those of the flow of commit ``17ccdff``, the recovery's slew
margin above, and no later commit changes a layout. ``make signoff THREADS=8`` on a clean
checkout of commit ``e5234f3``, with an empty ``build/`` and HOME, exited 0 after 8,289 s
on 15 cores. It built release 1.0 and then the
grade from synthesis::

    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_fast_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check compared the figures with ``runs/signoff.csv``. Every own check of both
grades passed, release 1.0's five extra DRC draws on each layout among them, and each
view check passed (805, 2,647 and 2,655 items for each grade) while its self-test caught
its bad views. The DEFs equal those above: release 1.0 ``03393738`` and ``a4ca3470``
(MD5), the grade's closed ``fe3a4ef8`` (MD5) and recovered ``dafa4a23`` (SHA-256), the
layouts that runs ``grade_record`` and ``grade_recovered_record`` signed off.

Release 1.1 (run ``grade_release``)
===================================

``make release GRADE=fast`` on the build of run ``grades_clean`` (919 s)::

    SIGNOFF PASS ldpc_decoder_fast_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

Open
====

The placed WNS of ``make GRADE=fast ci-flow`` is -66.7 ps (TNS -1,050.9 ps, 90 endpoints,
run ``grade_placed``), past 5% of the period (-41.7 ps). The misses are in the classes of
release 1.0's placed misses (SRAM write ports 36, P stage 29), with 7 flip-loop endpoints
at -17.9 ps. The routed grade meets setup with +40.3 ps at sign-off.

The final global route of the grade keeps 1 track of overflow on 1 gcell edge, within the
row ``groute_overflow`` of ``signoff/pending``.

Not checked
===========

The grade's DRC on its closed and recovered layouts is the sign-off's own draw of 90 of
the 450 windows on each. ``make GRADE=fast drc-seeds`` and ``make GRADE=fast
drc-seeds-recovered`` draw more windows, but they were not run, and ``make signoff``
leaves them out for the grade. The draws on the grade's ECO layout are in the run record
"Functional ECO" (run ``eco_drc``).
