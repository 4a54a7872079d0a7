==============
Functional ECO
==============

Release 1.2 removes a fault of the soft-read request port from the signed-off recovered
layouts of both grades by a functional ECO. The released RTL (``b7a8c96``), the locked
testbench and the layouts of releases 1.0 and 1.1 stay as they are: make writes the
patched copies of the RTL and the testbench into ``build/eco/`` from ``eco/rtl.patch``
and ``eco/bench.patch``, and ``make eco`` edits each grade's ``7_recover`` database into
``8_eco``. Slacks are on the flow's extraction unless sign-off is named.

The fault (run ``eco_reproduce``)
=================================

A request held on the port while the next codeword decides its own: if that codeword's
decode ends in cycle X and the sequencer takes the held request in X, the released RTL
raises sreq_valid in X + 1 for a decode that has ended (Interface specification, section
"Soft-read request"; design review DR-22). The patched testbench holds every request to
the end of its decode and adds four cases to ``+test=directed``: the held request taken
in X and in X - 1, each with the second codeword converging and failing at the limit.
``make eco-reproduce`` builds it on the released RTL and runs all twelve runs::

    +test=workload: BENCH PASS
    ...
    +test=dr5: BENCH PASS
    +test=directed: BENCH FAIL: 8 errors, first at cycle 7539: held request, sreq_ready in X,
      the last cycle of B's decode, B converges: soft request 04a7 rose in cycle 7539, after
      the decode of tag a7 ended in cycle 7538
    +test=random +seed=3: BENCH PASS

The other seven errors are the same fault in the two cases of a release in X: B's request
transferred two cycles later, and COUNT_SOFT with 512 dropped beats where 256 are due. Both
cases of a release in X - 1 pass on the released RTL. The random runs pass too: no request
in them waited behind another, so the new check had no rise to reject there.

The fix
=======

Every path into sreq_valid, sreq_data, waiting and port_current was read against the
case. ``waiting`` and ``port_current`` already clear on the decode's end, and sreq_data
means nothing while sreq_valid is low. So only the next state of sreq_valid changes::

    sreq_valid <= (raise & ~end_now) | (sreq_valid & ~sreq_ready);

sreq_data still loads on ``raise``. This keeps its 16 data selects off ``end_now``, the
late OR of the 2,048 bank flops, which on the recovered layouts leaves +13.6 ps (release
1.0) and +19.0 ps (grade) at sign-off. A request on the port that is not taken stays, so
the boundary case of X - 1 is still transferred (DR-23). The patched testbench passes every
run on the patched RTL (16 of 16 bench items in run ``eco_record``, 656 cycles a codeword
and 24,582 Mb/s as before). The locked testbench, built by the simulator on the patched
RTL as ``make eco-reproduce`` builds it, ended ``BENCH PASS`` in all twelve runs (run
``eco_locked_bench``).

The cone and the edit
=====================

In the netlist the old next state is the NOR of ``(sreq_valid | ~sreq_ready) & ~waiting``
and the reset, behind two hold buffers in release 1.0 and one in the grade. The new next
state is that net ANDed with ``running | held``, where ``held = sreq_valid & ~sreq_ready``
and ``running`` is the inverted decode end, which the next-state gates of ``waiting`` and
of the flip pipeline's valid flags share. ``flow/eco.tcl`` finds these nets by query from
the registers' D pins, and adds two gates:

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Inputs
     - Placed by
   * - ``eco_held`` (AND2x2, RVT)
     - held = sreq_valid & ~sreq_ready
     - the inverted copies of sreq_valid's QN and of sreq_ready beside the register
     - the first hold buffer of sreq_valid's D
   * - ``eco_kept`` (OA21x2, RVT)
     - (running | held) & old next state, into the hold buffers
     - the inverted decode end, held, the old next state
     - the driver of the decode end

The decode end is the late input, so ``eco_kept`` stands by its driver and adds a pin and
a short stub to that net. Each gate takes the nearest run of fill, and only the fill under
it goes. The nets that the edit makes or moves are routed on M2 to M6. In release 1.0 the
new load took the paths through the decode end's driver (``remap10365``, OA21x2 LVT)
from 10.0 to 9.0 ps of setup at SS, under the recovery's margin of 10 ps, so the stage
swapped it to SLVT, which gave 21.2 ps. In the grade the driver (AND2x4 LVT) keeps 41.4 ps
and stays.

Timing of the paths through the edit, at SS for setup and FF for hold, from
``build/*/reports/eco.rpt``:

.. list-table::
   :header-rows: 1

   * - Grade
     - After placement, estimated wires
     - Routed, extracted
   * - Release 1.0
     - setup +24.4 ps, hold +67.1 ps
     - setup +45.7 ps, hold +66.0 ps
   * - 1.2 GHz grade
     - setup +48.9 ps, hold +57.5 ps
     - setup +59.0 ps, hold +57.8 ps

What changed (``make check-eco``, the same in sign-off's frozen figures):

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Release 1.0
     - 1.2 GHz grade
   * - Cells added, registers among them
     - at most 10, none
     - 2, none
     - 2, none
   * - Start cells moved or removed
     - none
     - none (one swapped to SLVT in place)
     - none
   * - Fill removed, placed
     - only under new cells
     - 7, 1
     - 7, 1
   * - Nets rerouted
     - at most 40
     - 7: ``_011417_``, ``_018637_``, ``_051456_``, ``_057281_``, the two new nets, and
       ``_013942_``, a neighbour that the router moved
     - 6: the same without ``_013942_``
   * - Layers with changed wires or vias
     - as few as can be
     - M1 to M6, V1 to V5
     - M1 to M6, V1 to V5
   * - LEF abstract
     - byte-identical to release 1.0's
     - see "Views"
     - see "Views"

Sign-off's frozen check holds the ports, pins and pin order, the outline, the placement of
every start cell, the clock tree and the layers from M7 up (with V0 and V6) against the
recovered layout, and it passed 13 of 13 items in both grades (section "Sign-off" below).
So the ECO leaves the clock tree, the pins and every layer from M7 up as they were.

Worst slack by corner, one session a corner (``make eco-timing``, own check), recovered
against ECO layout:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Release 1.0 recovered
     - Release 1.0 ECO
     - Grade recovered
     - Grade ECO
   * - SS func, setup / hold
     - +8.0 / +28.0 ps
     - +8.0 / +28.0 ps
     - +10.1 / +27.5 ps
     - +10.1 / +27.5 ps
   * - TT func
     - +134.1 / +16.8 ps
     - +134.1 / +16.8 ps
     - +125.3 / +16.7 ps
     - +125.3 / +16.7 ps
   * - FF func
     - +195.3 / +10.1 ps
     - +195.3 / +10.1 ps
     - +186.4 / +10.9 ps
     - +186.4 / +10.9 ps
   * - SS / TT / FF shift, setup
     - +639.1 / +726.0 / +770.1 ps
     - the same
     - +565.3 / +655.0 / +705.0 ps
     - the same

``make equivalence-eco`` proved each grade's ECO netlist equal to the patched RTL,
register by register (``EQUIVALENT``, exit 0). ``make check-vt-mix-eco`` holds the ECO
layouts to the recovery's bounds of threshold flavours.

Trials that were not kept
=========================

* The first edit gated ``raise`` itself, so that sreq_data would not load either. On
  release 1.0's recovered layout the decode end reaches its inverter at 960.8 ps, and the
  new path through the data selects came out about 45 ps short at SS before any wire.
* With the new gate beside the register, the extra wire on the decode end took the worst
  path of the block from +10.0 to -2.8 ps (``finished_iterations[0]``). With the gate by
  the driver it lost 1 ps.
* The router's session first removed all 689,589 fill cells, and filler placement put
  45,717 of them back in other places; the fill is now fixed while the session runs
  (DR-25).
* The first held term was a NOR of sreq_valid's QN and the sreq_ready net. That net is
  routed again whole from its pin on the south edge, so the ECO changed 15 windows in
  release 1.0 and 16 in the grade. The first whole sign-off of the ECO then failed its
  frozen check on one new via and wire on M7 (``eco_request_held``). Both led to the edit
  above (DR-29).
* A second whole sign-off of release 1.0's ECO was killed by the kernel for memory while
  six DRC draws ran beside it. It was run again alone.

A probe of the new term: with ``~end_now`` taken out of the patched expression by hand,
the directed run of the patched testbench fails and every run of the locked testbench
passes; held at 1 or inverted, both testbenches fail. The sign-off's mutant draw holds no
mutant on the new term.

Sign-off (runs ``eco_record`` and ``eco_fast_record``)
======================================================

The ECO layouts were built by the flow of commit ``54d0ddb``, and no later commit changes
a layout. Each ECO configuration was run whole with ``--record`` on its built layout, and
the rows were committed to ``runs/signoff.csv`` in ``1d2a86e``.

::

    SIGNOFF PASS ldpc_decoder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_decoder_fast_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 recovered
     - Release 1.0 ECO
     - Grade recovered
     - Grade ECO
   * - Setup func SS / FF
     - +13.6 / +229.5 ps
     - +13.6 / +229.4 ps
     - +19.0 / +204.3 ps
     - +19.0 / +204.2 ps
   * - Hold SS / TT / FF
     - +27.5 / +13.6 / +2.1 ps
     - +27.5 / +13.6 / +2.1 ps
     - +26.9 / +16.6 / +10.4 ps
     - +26.9 / +16.6 / +10.4 ps
   * - Power at TT on the workload
     - 72.7 mW
     - 72.7 mW
     - 77.2 mW
     - 77.2 mW
   * - Throughput at four iterations (bench, workload)
     - 24,582 Mb/s, 656 cycles a codeword
     - 24,582 Mb/s, 656 cycles a codeword
     - 26,235 Mb/s, 656 cycles a codeword
     - 26,235 Mb/s, 656 cycles a codeword
   * - Clock skew, port skew
     - 29.6, 15.4 ps
     - 29.6, 15.4 ps
     - 31.8, 22.0 ps
     - 31.8, 22.0 ps
   * - Frozen: cells added, resized, moved, nets rerouted
     - (start)
     - 2, 1, 0, 7; 13 of 13 items
     - (start)
     - 2, 0, 0, 6; 13 of 13 items
   * - Coverage, mutants of the patched RTL
     - (released RTL) 100%, 99.3%; 28 of 30, 19 of 20
     - 100% lines, 99.6% branches; 28 of 30, 19 of 20 (survivors 9, 23, 103)
     - (released RTL)
     - the same RTL
   * - equiv, rtl
     - passed
     - passed; rtl leaves 546 of 29,934 points to random cycles
     - passed
     - passed; rtl leaves 545 of 29,934 points to random cycles
   * - DRC on the sign-off's draw
     - passed
     - passed, 0 violations, 6 of the 11 changed windows
     - passed
     - passed, 0 violations, 6 of the 11 changed windows

On the same builds ``make release`` ended::

    SIGNOFF PASS ldpc_decoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

(runs ``eco_release`` and ``eco_fast_release``).

DRC of the changed windows (run ``eco_drc``)
============================================

``make check-eco`` writes a box for every added cell and every wire piece of a rerouted
net, and ``flow/drc_windows.py`` names each window of the die's 30 x 15 grid that a box
touches. The draws follow each layout's content, so the seeds of ``make drc-seeds-eco``
were chosen from the window lists of draws on the ECO GDS: seeds 2 to 13 for release 1.0,
of which 3, 4 and 12 hold all 11 changed windows between them, and seeds 2 to 7 for the
grade, of which 2, 3 and 4 hold all 11. The screening runs were stopped once their windows
were cut; only the runs below were judged.

All draws passed with 0 violations (``make drc-seeds-eco`` and ``make GRADE=fast
drc-seeds-eco``, run ``eco_drc``). ``reports/drc_windows_eco.rpt`` of each grade:

::

    release 1.0
    build/signoff/ldpc_decoder_eco/drc: 90 windows, 90 new, 90 of 450 together
    build/drc_eco_seed3/drc: 90 windows, 51 new, 141 of 450 together
    build/drc_eco_seed4/drc: 90 windows, 38 new, 179 of 450 together
    build/drc_eco_seed12/drc: 90 windows, 26 new, 205 of 450 together
    changed window column 19 row 2 (189.8, 20.0 um): checked, 6 changed objects (...)
    ...
    changed windows: 11 of 11 checked

    1.2 GHz grade
    build/signoff/ldpc_decoder_fast_eco/drc: 90 windows, 90 new, 90 of 450 together
    build/fast/drc_eco_seed2/drc: 90 windows, 53 new, 143 of 450 together
    build/fast/drc_eco_seed3/drc: 90 windows, 33 new, 176 of 450 together
    build/fast/drc_eco_seed4/drc: 90 windows, 28 new, 204 of 450 together
    changed windows: 11 of 11 checked

The sign-off's own draw held 6 of the 11 changed windows in each grade. The changed
windows lie in columns 19 to 22 and rows 2 to 5 of release 1.0 (x 190 to 230 um, y 20 to
60 um), and in column 20 to 22 and rows 2 to 7 of the grade. The router's own check of the
whole ECO layout (``detailed_route -check_only``, ``reports/eco_drc.rpt``) found no
violation in either grade. Of the die, 205 windows (release 1.0) and 204 (grade) were
checked in these draws; none of the 25 keep-out windows and 8 and 6 of the 70 windows over
the SRAMs were among them, where the ECO changed nothing.

Views
=====

``make handoff`` and ``make GRADE=fast handoff`` rebuilt every view of both grades from
the ECO layouts (``HANDOFF_STAGE`` is now ``8_eco``), run ``eco_views``:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - 1.2 GHz grade
   * - ``check-handoff`` (LEF pins, Liberty port arcs against flat timing)
     - 805 passed; largest gap 0.62, 0.69, 0.35 ps at SS, TT, FF in func, 0.62, 0.37,
       0.30 ps in shift
     - 805 passed; largest gap 0.58, 0.40, 0.30 ps in func, 0.65, 0.39, 0.30 ps in shift
   * - ``check-handoff-sdc`` (func, shift)
     - 2,647 and 2,655 passed, no gap
     - 2,647 and 2,655 passed, no gap
   * - ``check-eco-lef``
     - ``ldpc_decoder.lef`` equals release 1.0's, byte for byte; a pin moved by one track
       is told apart
     - ``ldpc_decoder_fast.lef`` equals release 1.0's; the same self-test
   * - ``check-vt-mix-eco`` (SLVT, LVT, RVT)
     - 1.3, 14.4, 84.3%, as recovered
     - 2.8, 26.9, 70.3%, as recovered
   * - self-tests of the view checks
     - both failed on their bad inputs, as before
     - both failed on their bad inputs

CI
==

``.ci/run`` writes the patched copies, runs lock, design, bench, coverage and mutants on
``ldpc_decoder_eco`` and lock, design and bench on ``ldpc_decoder_fast_eco``, and runs
``make eco-reproduce``. On a clean clone of ``066798f`` with an empty HOME, alone on the
machine, it passed in 653 s (run ``eco_ci``), against 434 to 458 s before release 1.2.
A first trial of ``af54072`` beside a whole sign-off passed in 1,187 s.


Clean ``make signoff`` (runs ``eco_clean`` and ``eco_clean_eco``)
==================================================================

``make signoff THREADS=8`` on a clean checkout of ``3bb610d``, with an empty ``build/`` and
HOME, alone on the machine (run ``eco_clean``, 13,171 s), built both grades from
synthesis. All six DEFs (routed, recovered and ECO, each grade) came out byte-identical to
those of the runs above. Five whole sign-offs ended ``SIGNOFF PASS`` with their records
compared, and every own check of both grades passed, the ECO checks among them
(``check-eco`` 7 of 7 in each grade, ``drc-seeds-eco`` with 11 of 11 changed windows
checked in each):

::

    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL ldpc_decoder_eco (not signed off): 17 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, goals, record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_fast_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's ECO sign-off failed because ``build/eco/`` did not exist yet: every failed
check names a missing patched file (``there is no file build/eco/rtl/apb_registers.sv``,
``build/eco/tb/ldpc_tb_pkg.sv``, ``build/eco/synth/ldpc_decoder.v``), and goals and record
then lacked the figures of those checks. The Makefile named ``ECO_SYNTH_NETLIST`` as a
prerequisite of ``signoff-grade`` and ``release`` above the line that set it, and make
reads a rule's prerequisites where the rule stands, so the prerequisite was empty. The
in-place builds had ``build/eco/`` from ``make eco-sources``, and CI runs that target
itself, so neither showed it. The ECO checks after that sign-off wrote the patched copies,
which is why the grade's ECO sign-off, later in the same run, passed.

Commit ``399b7cc`` sets the ECO names ahead of every rule and splits ``signoff-grade``
into ``signoff-closed``, ``signoff-recovered`` and ``signoff-eco``. On the same clean build,
with ``build/eco/`` removed, ``make signoff-eco THREADS=8`` at ``399b7cc`` with an empty HOME
(run ``eco_clean_eco``) first wrote the patched copies and synthesized them, rebuilt no
stage of the layout, and then ended::

    SIGNOFF PASS ldpc_decoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run took 2,125 s and exited 0. Its own checks passed: ``check-eco`` 7 of 7,
``equivalence-eco`` EQUIVALENT, ``eco-reproduce`` with the directed run's ``BENCH FAIL: 8
errors, first at cycle 7539: held request, sreq_ready in X`` and the other eleven runs
passing, ``check-handoff`` 805 passed (largest gap 0.69 ps), ``check-handoff-sdc`` 2,647
and 2,655 passed, both self-tests failing on their bad inputs, ``check-eco-lef``
byte-identical, and ``drc-seeds-eco`` with 11 of 11 changed windows checked. The figures of
both ECO sign-offs equal those of ``eco_record`` and ``eco_fast_record``: setup +13.6 and
+19.0 ps at SS, hold +2.1 and +10.4 ps at FF, 72.7 and 77.2 mW.

On that build at ``399b7cc``, ``make release`` (run ``eco_clean_release``, 874 s) and
``make release GRADE=fast`` (run ``eco_clean_fast_release``, 847 s) ended::

    SIGNOFF PASS ldpc_decoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Whole clean ``make signoff`` of the fixed Makefile (run ``eco_clean_whole``)
============================================================================

``make signoff THREADS=8`` on a clean checkout of ``48c9429`` (the Makefile of ``399b7cc``
and its records), with an empty ``build/`` and HOME, alone on the machine (run
``eco_clean_whole``), exited 0 in 11,709 s. The patched copies were written and
synthesized before release 1.0's ECO sign-off. All six DEFs (``6_route.def``,
``7_recover.def`` and ``8_eco.def`` of each grade) are byte-identical (``cmp``) to those of
the record runs, and all six whole sign-offs ended ``SIGNOFF PASS`` with their records
compared (record 17 of 17 items in each)::

    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_fast_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off figures, from the ``figures:`` line of each sign-off log:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, func SS (ps)
     - Hold (ps)
     - Power (mW)
     - Cell area (um2)
   * - ``ldpc_decoder``
     - +43.3
     - +2.1
     - 73.0
     - 9,160.3
   * - ``ldpc_decoder_recovered``
     - +13.6
     - +2.1
     - 72.7
     - 9,160.3
   * - ``ldpc_decoder_eco``
     - +13.6
     - +2.1
     - 72.7
     - 9,160.5
   * - ``ldpc_decoder_fast``
     - +40.3
     - +10.4
     - 77.4
     - 9,162.7
   * - ``ldpc_decoder_fast_recovered``
     - +19.0
     - +10.4
     - 77.2
     - 9,162.7
   * - ``ldpc_decoder_fast_eco``
     - +19.0
     - +10.4
     - 77.2
     - 9,162.9

Every own check of both grades passed: ``check-eco`` 7 of 7 and ``drc-seeds-eco`` with 11
of 11 changed windows checked in each grade, ``check-handoff`` 805 passed and
``check-handoff-sdc`` 2,647 and 2,655 passed in each grade, with every self-test failing
on its bad input, ``equivalence-eco`` EQUIVALENT and ``check-eco-lef`` byte-identical to
release 1.0's LEF in each grade, and ``eco-reproduce`` with the directed run ending
``BENCH FAIL: 8 errors, first at cycle 7539: held request, sreq_ready in X`` (cycle 7595 in
the grade) and the other eleven runs passing.

On that build, at the same commit and with an empty HOME, ``make release`` (run
``eco_clean_whole_release``, 818 s) and ``make release GRADE=fast`` (run
``eco_clean_whole_fast_release``, 815 s) ended::

    SIGNOFF PASS ldpc_decoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

More DRC draws on the grade's hand-off GDS (run ``drc_handoff_fast``)
=====================================================================

The 1.2 GHz grade's hand-off GDS is its ECO layout, on which only the sign-off's own draw
and the three draws that hold the changed windows had run. ``make GRADE=fast
drc-seeds-handoff`` drew seeds 2 to 6 on it, the draws that release 1.0's recovered GDS
had, at commit ``8236e3c`` on the ECO layout of run ``eco_clean_whole``. Each seed
ended ``PASS  drc  3 of 3 items passed`` in 1,075 to 1,120 s, and the window report
(``drc_windows_handoff.rpt``) reads:

::

    covered 230 of 450 windows
    logic and channels: 220 of 355 windows checked
    over an SRAM: 9 of 70 windows checked
    in the keep-out: 1 of 25 windows checked
    changed windows: 11 of 11 checked

None of the 230 windows has a violation. The 135 logic windows left lie mostly along the
north and south edges and in the SRAM channels, as on release 1.0's GDS, and 61 of the 70
windows over the SRAMs and 24 of the 25 in the keep-out are unchecked.
