===========
Equivalence
===========

The placed and stitched netlist (``build/results/3_place.v``) is proved equal to the RTL
by ``make equivalence``, in functional mode with ``scan_en`` and ``test_mode`` at 0 and
``scan_out`` taken off both sides. The sign-off's equiv and rtl checks compare the routed
netlist with the synthesized netlist and with the RTL. Every run below used the layout of
commit ``bbf41bf``. Synthesis and placement were run again with the changed recipe, and
``3_place.v`` came out byte for byte the same.

Register pairing
================

Synthesis keeps all 9,200 register bits under their RTL names. Its register record lists
each of them as kept and two unused bits (``u_slot0.checking``, ``u_slot1.checking``) as
removed, and the scan swap keeps every name. Flip-flop names were therefore not what
stood in the way. The reference written from the RTL holds word registers with numbered
instance names (``_21786_`` for ``u_registers.status_request``), so a paired job found
no name to pair on and fell back on behaviour. It paired the configuration and status
handshakes the wrong way round, left 256 bits of ``u_ingest`` and ``u_core_reset``
without a partner and ended with no answer (run ``paired_plain``). Renaming the word
registers after their outputs did not help, because a word register gives the checker no
register points of its own.

The recipe now splits each word register of the reference into one flip-flop a bit,
named after the cell that synthesis made for that bit (``tools/pair_registers.py``). The
flip-flop is the same QN type as in the netlist, since the scan flop and the plain flop
both hold the complement of D. A first try with a Q-type flip-flop failed on that
polarity. With every register paired, the proof runs from the first clock, register by
register, and passes (runs ``paired_before`` on the seeded build and ``paired_final``
on the rebuilt one). The checker's messages are quoted in ``tools/README.rst``.

The pairing is a map of names and proves nothing by itself. In run ``paired_swapped``
the cells of ``u_registers.config_request`` and ``u_registers.status_request`` had
their names swapped in a copy of the placed netlist, and the proof failed on 111 points
at once.

Points left to random cycles
============================

The sign-off's rtl check leaves 545 register bits to 64 random runs of 20,000 cycles,
all in the popcount stages of the weight monitor (``points.txt`` of run
``so_equiv_base``)::

    undecided registers u_engine.u_weight.group_count[0]
    undecided registers u_engine.u_weight.group_count[100]
    ...
    undecided registers u_engine.u_weight.quarter_count[39]

They are 512 of the 640 bits of ``group_count`` (bits 0 to 3 of every 16-bit group sum,
while bit 4, which is the AND of all 16 inputs, is proved) and 33 of the 40 bits of
``quarter_count``. The scan swap, clock gates, SRAM wrappers and register names play no
part. The RTL adds pairs of bits and then pairs of partial sums (``sum_2`` to ``sum_8``,
``part_pair`` to ``part_quad``). Synthesis builds each such chain of sums as one tree of
full adders with one carry network. The next state of ``group_count[0]`` is seven full
adders and a few inverting gates over the 16 bank bits, the parity of 16 bits grouped
otherwise than in the RTL, so the rtl check's sweep finds no inner equivalences to lean
on. Its SAT calls stop at 3,000 conflicts each, so these points end undecided and rest on the random runs. The sums of four words
(``part_count`` and the final weight) are small enough and are proved.

The paired proof of ``make equivalence`` compares the next state of every register with
the RTL, these 545 bits among them, so they are proved by the project's own check. The sign-off's rtl check itself was not run
with other settings.

Closing the points in the sign-off itself would take a netlist that keeps the RTL's
partial sums, for example ``sum_8`` and ``part_quad``. Synthesis offers no setting that
chooses the form of a sum. Its flag for provable rewrites gave the same cells for the
weight monitor alone, and the partial sums are variables of ``always_comb`` blocks that
reach no net, so a constraint cannot name them to cut the tree. A keep on them would be
an RTL change, and the RTL is frozen, so the synthesis script was left as it was.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (recipe of ``bbf41bf``)
     - After (changed recipe)
   * - ``make equivalence``
     - passes with registers matched freely, 17 s in the checker, 19 s in all
       (``base_replace``)
     - passes with every register paired, from the first clock, 41 s in the checker,
       43 s in all (``paired_before``), 40 s in the checker after the rebuild
       (``paired_final``)
   * - Paired job on the reference as written
     - no answer, 256 bits without a partner, 2 points on swapped pairs, 67 s
       (``paired_plain``)
     - not needed
   * - Sign-off rtl, points on random cycles
     - 545 of 29,934, check 310 s (``so_equiv_base``)
     - 545 of 29,934, the same bits, check 295 s (``so_equiv_final``)
   * - Sign-off equiv
     - passed, 49 s (``so_equiv_base``)
     - passed, 53 s (``so_equiv_final``)
   * - Synthesized netlist
     - 54,850 cells, 9,200 registers
     - unchanged

The runs are folders under ``build/``. ``eq_runs/`` holds the equivalence jobs,
``so_equiv_base`` and ``so_equiv_final`` hold the two sign-off runs (``signoff run
signoff/ldpc_decoder.toml --only rtl,equiv --out build/so_equiv -j 4``, copied after each
run). The earlier sign-off run of this layout,
outside this build, gave the same 545 points.

Not checked
===========

Scan shift and test mode are outside both proofs, and ``make scan-sim`` was not run for
this record. The sign-off's rtl note stays, since its sweep limits are its own. A change
to the equivalence recipe alters the stage stamps, so the next ``make`` synthesizes and
places again, with the same netlist. That rebuild and the proof took 114 s in run
``paired_final``.
