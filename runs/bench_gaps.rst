==========================
Gaps of the ECO testbench
==========================

The patched testbench of release 1.2 (``eco/bench.patch``) listed two cases that no run
reached under "Not checked" in its description. Both are now reached by directed cases in
existing runs, and each new check was seen to fail on a bad input. The runs of
``designs/ldpc_decoder_eco.json``, the released RTL, ``eco/rtl.patch`` and the locked
testbench are unchanged. The new cases are in commits ``f4675dd`` (lost requests) and
``0305375`` (soft planes that clash).

Requests of codewords lost to a core reset
==========================================

The bench dates a decode when the first egress beat of its codeword is taken, because only
the egress status gives the iteration count. A codeword that a core reset takes away never
reaches egress. Its request was held to the model at its rise (tag, slot, sample and
weight) but never to the end of its decode, so a request raised after the decode ended, as
the released RTL raises one after a release in X (DR-22), passed whenever a reset came
before egress.

At a core reset the bench now dates every codeword that waits for egress, in decode order,
from its own request or from the drain of the decode before. The iteration count is taken
from the reference decode under the first soft iteration that the bench predicts, the
largest where several are possible, so that the end is never placed too early. The request
is then held to that end by the same assertion as at egress, whose message names the reset.
Two cases follow the four held-request cases of ``+test=directed``. A is held as before and
released in X or in X - 1, B converges, B's frame is kept at egress with egr_axis_tready
low, and the core is reset 17 cycles after X. Each case checks A's transfer cycle and
egress status, that B was lost and its decode dated to end in X, and after a release in
X - 1 that B's request rose in X and was held to that end at the reset. From the directed
run of ``bench_gaps``::

    cycle 24363: request lost to a core reset, A released in X - 1: A tag 90, B tag dd ends in
      cycle 24347, A released in cycle 24346, core reset in cycle 24364
    request timing: 14 requests against the end of their decode, 3 of them dated by the decode
      before, 1 of codewords that a core reset took away, 1 of these after their decode had
      ended, 4 decode starts dated both ways

In ``+test=core_reset`` one lost codeword had a request, and the reset cut its decode short,
so that check held a rise that came before the reset. After a release in X the patched RTL
withdraws B's request, so on the patched RTL that case checks the dating alone.

Seen to fail:

* On the released RTL (``make eco-reproduce``, run ``bench_gaps_reproduce``) the case with
  A released in X adds a ninth error to the directed run. The other eight are those of the
  held-request cases, as before, and the run still fails first on ``sreq_ready in X``::

      ERROR cycle 22622: request lost to a core reset, A released in X: soft request of tag 43
        rose in cycle 22605, after its decode ended in cycle 22604, and a core reset took the
        codeword away

* With the end of a lost codeword's decode moved one cycle early in the bench's expectation
  (``decode_end - lost < rise_cycle``, a temporary edit), the twelve runs on the patched RTL
  failed only in the directed run, once, on the boundary case (run ``bench_gaps_probes``)::

      BENCH FAIL: 1 errors, first at cycle 24365: request lost to a core reset, A released in
        X - 1: soft request of tag dd rose in cycle 24347, after its decode ended in cycle
        24347, and a core reset took the codeword away

A short soft plane against the other plane's word end
=====================================================

The sender started a short soft plane only after the other plane was whole, so no TLAST on
an even column was followed by a word end of the other plane. The merge keeps one held
column for both soft planes. A word that ends on an even column waits with its column held
for the next odd cycle. If its TLAST is judged in an odd cycle, the write waits two cycles,
and a word end of the other plane judged in the even cycle between takes the held column.

``+test=errors`` now loads the slot of its earlier soft early-TLAST case four more times.
Each load cuts one soft plane short on column 68 in cycle n, which is D0 + 320 or D0 + 321,
and the sender holds the other plane's column 91 until n + 1. Plane 1 is cut short twice
under the weight table that shows s0 (``0xCCCC``), and plane 2 twice under one that shows
s1 (``0xF0F0``). Each codeword is compared at egress with two expectations of the reference
decoder that differ only in column 69 of the short plane: a copy of its column 68, or the
other plane's column 91. The case fails if either beat was transferred in another cycle, if
the two expectations give the same decisions, or if the frame matches neither, and the
counters must then show 8 requests and 4 framing errors. From the errors run of
``bench_gaps``::

    cycle 28241: soft planes that clash, TLAST of plane 1 judged in a write cycle: its column
      69 holds column 91 of plane 2 (680 decision bits apart)
    cycle 28241: soft planes that clash, TLAST of plane 1 judged in a read cycle: its column 69
      holds its own column 68 (814 decision bits apart)
    cycle 28241: soft planes that clash, TLAST of plane 2 judged in a write cycle: its column
      69 holds column 91 of plane 1 (726 decision bits apart)
    cycle 28241: soft planes that clash, TLAST of plane 2 judged in a read cycle: its column 69
      holds its own column 68 (577 decision bits apart)

The other plane's column lands only after a TLAST judged in an odd cycle. After one judged
in an even cycle the word is written in the next cycle, before the other plane's word end
can take the held column. The Interface specification (section "Ingest") leaves the copy
open whenever the other plane ends a word in the next cycle, so the bench accepts either.

Seen to fail:

* A copy of the patched RTL in which a word end that takes the held column also clears the
  other plane's pending write (``rtl/ingest_merge.sv``, a temporary edit under ``build/``)::

      -        if (write_later & (soft_plane == 1'(plane)))
      -          pending[plane] <= 1'b1;
      +        if (write_later)
      +          pending[plane] <= soft_plane == 1'(plane);

  Of the twelve runs only the errors run failed, on the two codewords judged in an odd
  cycle and on the case's frame count (run ``bench_gaps_probes``). The eleven others passed,
  the earlier soft early-TLAST case among them, so no other run reaches the clash::

      BENCH FAIL: 3 errors, first at cycle 24654: frame of generated codeword 4 (tag 77):
        status 9b81cc77, expected 9b71cc77 (F 3, first of 2 candidates), request seen 1
        expected 1, first wrong beat 68

* With the second expectation taken out of the bench (a temporary edit), the errors run
  on the patched RTL failed on the same two codewords, first at beat 69::

      BENCH FAIL: 3 errors, first at cycle 24654: frame of generated codeword 4 (tag 77):
        status 9b91cc77, expected 9b71cc77 (F 3), request seen 1 expected 1, first wrong beat 69

The probes were run at 889 ps, with the testbench built by the simulator as
``make eco-reproduce`` builds it.

Runs before and after
=====================

"Before" is the testbench patch of ``8236e3c`` and "after" that of ``0305375``. Lock was
not applicable in every sign-off run, because this checkout has no lock to compare with.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``ldpc_decoder_eco``, lock, design, bench, coverage and mutants (runs
       ``bench_gaps_before`` and ``bench_gaps``)
     - bench 16 of 16 items, coverage 100% of 618 lines and 283 of 284 branches,
       mutants 28 of 30 and 19 of 20 (survivors 9, 23, 103)
     - the same
   * - ``ldpc_decoder_fast_eco``, lock, design and bench (runs ``bench_gaps_fast_before``
       and ``bench_gaps_fast``)
     - bench 16 of 16 items
     - the same
   * - ``bench_throughput_mbps`` and ``bench_cycles``
     - 24,582 at 889 ps, 26,235 at 833 ps, 656 cycles
     - the same
   * - Simulation time of the twelve runs, ``ldpc_decoder_eco``
     - 4.85 s
     - 5.42 s
   * - ``make eco-reproduce`` (runs ``bench_gaps_reproduce_before`` and
       ``bench_gaps_reproduce``)
     - directed run 8 errors, eleven runs pass, exit 0
     - directed run 9 errors, eleven runs pass, exit 0

Verdict lines, the same before and after::

    SIGNOFF PARTIAL ldpc_decoder_eco (not signed off): 4 passed; not applicable: lock; not run: ...
    SIGNOFF PARTIAL ldpc_decoder_fast_eco (not signed off): 2 passed; not applicable: lock; not run: ...

``make eco-reproduce``, before and after::

    +test=directed: BENCH FAIL: 8 errors, first at cycle 7539: held request, sreq_ready in X,
      the last cycle of B's decode, B converges: soft request 04a7 rose in cycle 7539, after
      the decode of tag a7 ended in cycle 7538
    +test=directed: BENCH FAIL: 9 errors, first at cycle 7539: held request, sreq_ready in X,
      the last cycle of B's decode, B converges: soft request 04a7 rose in cycle 7539, after
      the decode of tag a7 ended in cycle 7538

The sign-off runs were made on the testbench of ``0305375``. The state of ``f4675dd`` was
run with the simulator alone: all twelve runs passed on the patched RTL, and
``make eco-reproduce`` passed with 9 errors in the directed run.

What stays unchecked
====================

Which of the two held columns lands in column 69 is not decided, since the Interface
specification leaves it open. The clash is reached for one short column (68) and one word
end of the other plane (column 91). The items that the testbench's description lists under
"Not checked" before these two (the saturated weight field of sreq_data, a counter event
and a clear in one cycle, the scan ports) and the three surviving mutants stay as they were.
