=============================
Frame positions (release 1.3)
=============================

Release 1.3 mends the ingest's frame positions and lays out both grades again from the
mended RTL, which also carries release 1.2's soft-request fix. The layouts of release 1.2
and their ECO stage are not rebuilt on this tree; they run at ``beef9e1``.

The fault
=========

The ingest kept a frame's position from its stored beats alone: a hard count for each
slot advanced only on a stored hard beat, and one soft count for each plane advanced only
on a stored soft beat and was cleared while no soft read was open. A frame whose first
beats are dropped therefore wrote its later beats from column 0, and its TLAST on beat
127 counted a framing error. Two ways reach it (Interface specification, section
"Ingest"): a soft frame that starts before its request is taken, and a hard frame whose
first beats arrive while its slot is still busy.

Two directed cases at the end of ``+test=errors`` of the project's testbench send them:
a plane-1 frame with beat b in cycle R - 64 + b, where the request is taken in
R = D0 + 240, and a hard frame for slot 0 with beat b in X - 63 + b, where X is the cycle
in which the slot's last egress beat is taken after 40 cycles of backpressure. Each case
draws its stored word until the reference decoder decodes the right and the wrong
placement differently, and checks the cycles, the egress frame, STATUS and all four
counters. On release 1.2's patched RTL, and on the mended RTL with the old behaviour
planted, the run ends with the same lines (run ``ingest_reproduce``)::

    ERROR cycle 33256: soft frame from 64 cycles before its grant: frame of generated
      codeword 1 (tag 79): status 80025679, expected 80025a79 (F 4), ...
    ERROR cycle 33499: soft frame from 64 cycles before its grant: STATUS reads 0000011c,
      00000114 expected
    ERROR cycle 33550: soft frame from 64 cycles before its grant: COUNT_ERROR reads
      00010000, 00000000 expected
    ERROR cycle 35404: hard frame from 63 cycles before its credit: frame of generated
      codeword 5 (tag 60): status 0cc00c60, expected 00000a60 (F 0), ... first wrong beat 0
    ERROR cycle 35642: hard frame from 63 cycles before its credit: STATUS reads 00000119,
      00000111 expected
    ERROR cycle 35693: hard frame from 63 cycles before its credit: COUNT_ERROR reads
      00010040, 00000040 expected
    BENCH FAIL: 8 errors, first at cycle 33256

and every other run passes. Two copies of the mended RTL with one position each advanced
by stored beats only failed the same case each, and the mended RTL passes all twelve runs
under four simulator seeds and twenty bench seeds.

The fix
=======

Each (slot, plane) pair keeps its own position, which every beat of the pair advances,
stored or dropped, and which returns to 0 at the frame's end: the hard count of a slot
advances on every hard beat of that slot, and the soft counts are kept for each slot and
plane and are no longer cleared by the soft read's window. The column, the frame's end
and the framing test read that position. The soft counts grow from 14 to 28 flip-flops.
A frame whose first stored beat has an odd column writes undefined data as the even
column of that word, which the Interface specification now states.

Sign-off plants the old behaviour as a fault (``tests/faults/ingest_stored_positions.patch``)
and requires the testbench to fail on it; it does (``faults``, 2 of 2, with
``soft_request_kept.patch`` for release 1.2's fault).

The testbench on the way
========================

Three faults of the testbench showed first:

* The locked testbench's ``+test=errors`` fails on the mended RTL (``COUNT_ERROR reads
  00030002``). Its credit-edge probe is a lone hard beat without TLAST, which opens a
  frame that the slot's next load continues, so that load lands one column late. The
  project's testbench sends the probe as a one-beat frame with TLAST; the locked run is
  listed in ``tb/locked_bench_misses.txt``, and ``make locked-bench`` fails if it passes
  or stops printing its two lines (tried on a bad list).
* The held-request cases of ``+test=directed`` interleaved two codewords' soft frames of
  one slot and plane, which counted two framing errors on the mended RTL. The sender now
  keeps one open frame for each slot and plane.
* The first version of the soft case checked after the run that the placements decode
  apart, and about six soft words in ten decode alike. Sign-off's own build of the bench
  drew such a word (run ``ingest_faults_first``: ``bench`` failed). The case now draws
  before it sends.

Layout
======

The mended RTL synthesizes to 54,590 cells (54,842 for release 1.0) with 1,334 SLVT
cells (5,667), since the slow paths mapped differently. The pin placer follows the
netlist and put 418 of 442 signal pins elsewhere, so the floorplan now places every pin
at release 1.0's place, from ``flow/pin_places_release_1_0.txt``; both grades' hand-off
LEF equals release 1.0's byte for byte (``make check-release-lef``).

The first route at 889 ps failed the own clock-tree check: 78 sinks over 60 ps of slew at
SS, the worst ``u_ingest.beat_data[33]`` at 77.8 ps, all in one group of 24 ingest
registers on one buffer. The grade and the derivative had met the same cause, and
``port_group_span`` 60 now stands in the shared settings. The second route has no miss
(worst leaf input 47.7 ps), and the grade's layouts came out byte-identical to its first.

.. list-table::
   :header-rows: 1

   * - Figure
     - 889 ps, release 1.2
     - 889 ps, release 1.3
     - 833 ps, release 1.2
     - 833 ps, release 1.3
   * - Placed WNS at SS (ps)
     - -51.1
     - -41.8
     - -66.7
     - -82.3
   * - Global-route overflow (tracks)
     - 10
     - 4
     - 1
     - 2
   * - Hold buffers (own check; release 1.2's on its closed layouts rebuilt in run
       ``release_layouts_3``)
     - 239
     - 417
     - 344
     - 328
   * - Worst clock-tree pin slew at SS (ps)
     - 49.5
     - 47.7
     - 46.2
     - 46.4

Sign-off
========

Each layout was signed off whole with ``--record`` on the build of ``r13_route2``, one
run at a time:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict
     - Setup, func SS
     - Hold, func FF
     - Power, TT
   * - ``ldpc_decoder``
     - ``r13_closed_record``
     - ``SIGNOFF PASS``, 29 passed
     - +53.9 ps
     - +9.2 ps
     - 74.0 mW
   * - ``ldpc_decoder_recovered``
     - ``r13_recovered_record``
     - ``SIGNOFF PASS``, 30 passed (frozen included)
     - +17.3 ps
     - +7.7 ps
     - 73.7 mW
   * - ``ldpc_decoder_fast``
     - ``r13_fast_closed_record``
     - ``SIGNOFF PASS``, 29 passed
     - +40.7 ps
     - +7.8 ps
     - 77.3 mW
   * - ``ldpc_decoder_fast_recovered``
     - ``r13_fast_recovered_record``
     - ``SIGNOFF PASS``, 30 passed (frozen included)
     - +16.8 ps
     - +8.3 ps
     - 77.2 mW

Release 1.2's recovered layouts read +13.6 and +19.0 ps of setup and +2.1 and +10.4 ps of
hold at sign-off. In the closed run at 889 ps: coverage 100% of lines and 99.7% of
branches, mutants 28 of 30 and 19 of 20 in control (survivors 9, 23 and 103, the three
listed in the testbench's README), faults 2 of 2, IR drop 0.99%, sign-off's rtl check
with 544 compare points on random cycles.

Own checks (run ``r13_own``, both grades): clock tree 0 misses (worst leaf input 47.7 and
46.4 ps at SS), hold buffers 417 and 328, floorplan 1,553 items placed and 1,556 routed,
pins at release 1.0's places, equivalence EQUIVALENT for the placed, routed and recovered
netlists, scan and reset simulations, the locked testbench with its one listed run, Vt
mix (SLVT 5.0% and 4.8% closed; RVT 86.1% and 68.9% recovered), standard-cell leakage at
TT 0.0832 to 0.0574 mW and 0.0860 to 0.0713 mW, and every self-test on its bad input. The
views (run ``r13_views``) passed ``check-handoff`` (805 items, largest gap 0.87 and
1.18 ps), ``check-handoff-sdc`` (2,647 and 2,655 items) and ``check-release-lef`` on both
grades.

Clean run
=========

``make signoff THREADS=8`` on a clean checkout of ``d148f85``, with an empty ``build/`` and
HOME and the lock beside it (run ``r13_clean``), exited 0 in 8,660 s:

* the four DEFs are byte-identical to those of the records,
* every whole sign-off ended ``SIGNOFF PASS`` with the record compared (17 of 17 items
  each; 30 passed closed, 31 recovered with ``frozen``),
* every own check passed, with the equivalence of the placed, routed and recovered
  netlists of both grades EQUIVALENT, and the views' checks at 805, 2,647 and 2,655 items,
* the five extra DRC draws on each layout at 889 ps passed, 229 of 450 windows together
  on each (219 of 355 in the logic, 9 of 70 over the SRAMs, 1 of 25 in the keep-out).

On that build ``make release`` (run ``r13_release``, 933 s) and ``make release GRADE=fast``
(run ``r13_fast_release``, 1,021 s) each ended ``SIGNOFF PASS``, 31 passed, with nothing
open. Release 1.3 is signed off.

Open or unchecked
=================

* The global route keeps 4 tracks of overflow at 889 ps and 2 in the grade, with free
  tracks, and detailed routing leaves no violation (``signoff/pending``).
* The grade places at -82.3 ps against a bar of -41.7 ps, and closes routed.
* The locked testbench's ``+test=errors`` stays a listed miss, and its reference decoder
  does not request at sample 0 on a zero bank at soft level 0.
* The derivative's layouts are not rebuilt; its outline is derived again from the mended
  netlist when it resumes.
* DRC is drawn on 229 of 450 windows of each layout at 889 ps, and on sign-off's 90
  windows of each of the grade's layouts; the other windows are unchecked.
