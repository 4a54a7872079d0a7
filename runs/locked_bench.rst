==================================
Locked testbench: credit-edge case
==================================

The locked testbench's ``+test=errors`` ends with a credit-edge case: a hard beat for a
slot in the cycle of the slot's last egress beat, which the Interface specification,
section "Credits", drops as a load without a credit. The locked testbench of release 1.3
sent it as a lone beat without TLAST and then expected the slot's next load to decode
right, with COUNT_ERROR at 00020001 or 00040001. By the Interface specification, section
"Ingest", each slot and plane keeps its own frame position, which every beat advances,
stored or dropped, and a frame ends with its TLAST or its 128th beat. The lone beat
therefore opens a frame that the next load continues: the load lands one column late,
its 128th beat counts a framing error, and its TLAST falls on a dropped beat. The RTL
of release 1.3 read 00030002 and one codeword wrong, which is what the specification
gives, so the run was listed in ``tb/locked_bench_misses.txt`` (run record "Frame
positions").

The revised locked testbench sends the probe as a whole one-beat frame with TLAST in the
same cycle and requires COUNT_ERROR to read exactly 00020001: one load without a credit
and no framing error. Its text at those two places is that of the project's patched
testbench.

What changed
============

* ``tb/ldpc_decoder_tb.sv`` is taken from the lock again (commit ``d0563f3``).
* ``tb/bench.patch`` drops the two hunks that made the same change: the probe's TLAST and
  the COUNT_ERROR check after it. The other 32 hunks of the testbench are unchanged but
  for their line numbers. The patched testbench that ``make bench-sources`` writes is
  byte-identical to the one written from ``cf91949`` (``cmp``).
* The errors row of ``tb/README.rst`` now names the one-beat frame, so the patch no longer
  changes that row.
* ``tb/locked_bench_misses.txt`` keeps its header and lists no run, so ``make
  locked-bench`` requires all twelve runs to pass, and ``.ci/run`` now runs it.

No RTL, constraint, flow or layout changed, and the layouts, records and views of
release 1.3 stand.

Runs
====

``locked_revised`` (the tree of ``d0563f3``, uncommitted at the time of the run):
``make locked-bench`` on the RTL with the empty list. All twelve runs ended ``BENCH
PASS`` and make exited 0 in 13 s.

``locked_revised_bad``: the same target on a copy of the RTL whose ``ingest_merge``
also counts a framing error on a dropped hard beat with TLAST away from column 127::

    assign framing_error = ((hard_store | soft_store) & (beat_last != (column == 7'd127)))
                           | (hard_drop & beat_last & (column != 7'd127));

``+test=errors`` ended ``BENCH FAIL`` with ``COUNT_ERROR after the credit-edge beat reads
00030001, 00020001 expected``, make printed ``MISS  +test=errors fails on the RTL`` and
exited 2, and the other eleven runs passed. The list's other branch, a listed run that
passes or stops printing its lines, was seen to fail on a bad list (run record "Frame
positions").

``locked_revised_function`` and ``locked_revised_function_fast``: ``signoff run
signoff/ldpc_decoder.toml --only lock,design,bench,coverage,mutants,faults`` and
``signoff run signoff/ldpc_decoder_fast.toml --only lock,design,bench`` on the project's
testbench written by ``make bench-sources`` from the rebased patch. The patch's hunks
for ``tb/README.rst`` were written again after these runs; the testbench that it writes
is the same. Both ended ``SIGNOFF
PARTIAL`` with every check that ran passing:

======== ============= ===========================================================
Check    Items         Notes
======== ============= ===========================================================
lock     3 of 3        both configurations
design   14 of 14      both configurations
bench    16 of 16      both; 24,582 Mb/s at 889 ps and 26,235 Mb/s at 833 ps,
                       656 cycles a codeword
coverage 3 of 3        889 ps
mutants  2 of 2        889 ps; survivors 9, 23 and 103, as before
faults   2 of 2        889 ps: ``ingest_stored_positions.patch`` and
                       ``soft_request_kept.patch`` caught
======== ============= ===========================================================

``locked_ci``: ``.ci/run`` on a clean clone of ``c362ac0`` with an empty HOME passed in
455 s. Its ``make locked-bench`` ended ``BENCH PASS`` on all twelve runs. Its sign-off runs
passed design, bench, coverage, mutants and faults (2 of 2); their lock check reads N/A,
since no lock lies beside a clean clone.
