========================================
Aldebaran-LDPC decoder block
========================================

``ldpc_decoder`` is one soft-escalation bit-flipping decoder of the SSD
controller's LDPC path. It takes codewords from a flash channel pair on an
AXI4-Stream ingest port, decodes them with hard decisions, asks the flash
sequencer for soft data when decoding stalls, and returns the user data with
a status on an AXI4-Stream egress port. Software configures it over APB3. The
block is hardened flat on ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C).
A faster speed grade of the same RTL, macros, outline and pins closes at
1.2 GHz (833 ps); section "Budgets" derives its figures.

The ports, the registers and the order of events at each shared resource are
given in the Interface specification. This document gives the code, the
decoding rule, the pipeline, the memories, the clocks and resets, and the
floorplan.

Code
====

The code is quasi-cyclic with 128 block columns of 128 bits (16,384 bits) and
16 block rows of 128 checks, arranged in four groups of four rows. Each
column has exactly one circulant in each group. The circulant of column j in
group g sits in block row 4g + r(g, j) with shift s(g, j), where r is 0 to 3
and s is 0 to 127. Bit i of column j takes part in check (i + s(g, j)) mod 128
of that block row, so every bit is in four checks.

The table of r and s is made once by the reference model's generator from a
fixed seed. Every block row holds exactly 32 columns, and the graph has no
4-cycle: for two columns j and k that share a block row in group a and a
block row in group b, s(a, j) - s(a, k) differs from s(b, j) - s(b, k)
modulo 128. The seed is also chosen so that, in some group, column 0 shares a
row with column 127 and with column 126, so that the wrap-around corrections
of the flip loop are exercised. The table is committed as
``rtl/ldpc_code_table.svh`` with its generator.

Each group's four rows add up to the all-ones vector, so H has rank 2045 at
most. Columns 0 to 111 are user data and metadata (14,336 bits, 1,792 bytes).
Columns 112 to 127 hold parity. Three parity positions are free (bit 127
of columns 124, 125 and 126, the positions without a pivot when the parity
part is reduced in bit order), and the encoder of the reference model sets
them to zero.

Decoding rule
=============

A decode is a syndrome pass followed by iterations.

The syndrome pass clears the syndrome bank (16 rows of 128 bits), sets the
decision d of every bit to its hard bit h, and adds the hard bits of every
column into the bank: bit i of column j toggles bank row 4g + r(g, j), bit
(i + s(g, j)) mod 128, for each group g.

Each iteration visits columns 0 to 127 in order. For bit i of column j, the
count u is the number of its four checks that are unsatisfied, that is the
sum over g of bank bit (i + s(g, j)) mod 128 of row 4g + r(g, j), with the
flips of every earlier column already in the bank. The metric is

* E = u + w when d differs from h,
* E = u - w when d equals h,

and the bit flips when E is at least the iteration's threshold T, a 4-bit
signed value. A flip inverts d and toggles the bit's four checks before the
next column is judged.

The weight w is 1 in the hard phase. In the soft phase it is the 2-bit entry
of the weight table at index 4h + 2s1 + s0, where s1 and s0 are the bit's two
soft bits (ingest planes 2 and 1).

Samples, bands and thresholds
-----------------------------

The syndrome weight W is the number of ones in the bank. It is sampled once
for each iteration that follows:

* sample 0 is the bank after the syndrome pass and sets iteration 1,
* sample k, for k of 1 or more, is the bank once the flips of column 111 of
  iteration k are in it, and sets iteration k + 1.

Sample 0 is always taken, also when the syndrome pass leaves a zero bank.
Sample k for k of 1 or more is taken only below the iteration limit L, also
in an iteration that then converges.

The three weight bounds B1, B2 and B3 (12 bits each) split W into bands. The
band is the number of bounds that W reaches (W >= B), 0 to 3. The hard-phase
and soft-phase threshold tables each hold four thresholds, one per band.
Iteration k + 1 uses T = table[band of sample k], from the soft-phase table
if the soft phase has begun by sample k and from the hard-phase table
otherwise.

Soft phase
----------

The soft phase begins at the first sample at which both soft planes of the
codeword are complete (the Interface specification gives the cycle rule). From
the iteration that this sample sets, every iteration uses the soft-phase
thresholds and the weight table together, so T and w never disagree. The
status reports that iteration as the first soft iteration F, or 0 if none
ran.

Soft request
------------

The escalation control counts consecutive samples whose weight is at or
above the soft level (12 bits). The count is reset by a sample below the
level. When the count reaches the soft count N (1 to 15), and no request has
been decided for this codeword, one soft read is requested. The weight-table
index uses the hard bit h, not the current decision. N of 0 disables
requests. A request made at a sample stands even if the iteration that is
running then converges.

Success and failure
-------------------

The decode succeeds when the bank is all zero after the syndrome pass
(0 iterations) or after column 127 of an iteration. It fails when the
iteration limit L (1 to 15, a programmed 0 acts as 1) has run with a
non-zero bank. The final weight is 0 on success and the exact weight of the
bank after the last iteration on failure. The decision of columns 0 to 111
is returned in both cases.

Throughput and occupancy
========================

Decoder occupancy is 128 cycles for the syndrome pass, a gap of 10 cycles
in which sample 0 is counted and turned into the first threshold, 128 cycles
for each iteration, and a drain of 6 cycles for the last zero test. A
codeword that converges after four iterations therefore occupies the decoder
for 128 + 10 + 4 x 128 + 6 = 656 cycles. The requirements give 640 cycles;
the 16 extra cycles are the gap and the drain, which follow from the single
syndrome bank and the exact weight for iteration 1. At 1.125 GHz, 656 cycles
for 14,336 user bits is 24.58 Gb/s.

The gap and the drain are the only deviation from 640 cycles. The two
codeword slots let the next codeword load while one decodes, and its decode
starts in the cycle that the drain ends, so the block sustains one codeword
per decode time.

Pipeline
========

``BITS_PER_CYCLE`` is 128, so one block column is decided per cycle. Stages,
each named by the register that it loads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - M
     - Read of the decoding slot's four planes on even cycles. The whole
       256-bit word of each plane (two columns) is captured in the cycle
       that it arrives.
   * - P
     - Column select, weight lookup and the per-bit threshold offset
       t = T - w when d differs from h, T + w when it agrees.
   * - S
     - Row select from the bank and rotation by s(g, j), then the XOR of
       the flips of column j - 2 rotated by s(g, j) - s(g, j - 2) where the
       two columns share the row, for each group.
   * - F
     - In-loop correction by the flips of column j - 1 rotated by
       s(g, j) - s(g, j - 1) where the rows match, count u, compare with t,
       flip register.
   * - W
     - Flips rotated by -s(g, j) and XORed into row r(g, j) of the bank, for
       each group.
   * - D
     - Decision word (two columns) written back to the decision plane on
       odd cycles.

The one-cycle loop runs from the flip register through the in-loop rotator
of each group, the XOR with the S register, the four-input count and the
compare, and back to the flip register. The bank lags the flip register by
two columns: in the S stage of column j the flip register holds column
j - 2 and the bank holds columns up to j - 3, and in the F stage the flip
register holds column j - 1. The S stage therefore corrects for the column
two back and the F stage for the column before. Column indices wrap, so
column 0 of an iteration is corrected for columns 127 and 126 of the
iteration before.

Reading the bank's next state in the S stage would put the write-side and
read-side rotators in series in one cycle, about 900 ps at SS, so it is not
used. Every flip drives twelve rotators: four in the loop, four bypass and
four on the write side.

Both corrections are forced off, and the flip register is cleared, for the
first column after the syndrome pass and after any gap, because the bank is
then exact. In the syndrome pass the flip register carries the hard bits of
each column into the write side, and the first write clears every row of the
bank that it does not set.

Schedule of one decode
----------------------

Cycle n is the clock period that ends with rising edge n + 1 of core_clk. A
decode starts in cycle D0, an even cycle, with the first read of the
syndrome pass. Iteration k reads word w of each plane in cycle
I(k) + 2w, with I(1) = D0 + 138 and I(k + 1) = I(k) + 128. Column j of a pass
that starts reading at cycle R is in stage P in cycle R + j + 2, S in
R + j + 3, F in R + j + 4 and W in R + j + 5, and its decision word is
written in cycle R + 2w + 7 for word w.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Bank holds the whole syndrome pass, sample 0 and zero test
     - D0 + 133
   * - Bank holds column 111 of iteration k, sample k
     - I(k) + 117
   * - Bank holds column 127 of iteration k, zero test
     - I(k) + 133
   * - Next decode may start (drain ends)
     - I(k) + 134, or D0 + 134 after a zero syndrome pass

The zero test flag is registered in the cycle of the bank state that it
tests and acts in the next cycle. On success every column of iteration
k + 1 still in flight then (macro read to write side) is squashed: from
cycle I(k) + 134 it writes neither the bank nor the decision plane. Column 0
of iteration k + 1 has written the bank once before that, in cycle
I(k) + 133, and that row content is overwritten by the clearing write of the
next syndrome pass, which comes later (D0 + 5 of the next decode, at
I(k) + 139 or after). No decision word of iteration k + 1 is written, since
the first is due in cycle I(k + 1) + 7. A decode never starts iteration
L + 1, and on failure the next decode also starts at I(L) + 134.

The weight of a sample is ready and turned into the next threshold within
seven cycles of the bank state that it counts, which sets the gap after the
syndrome pass at 10 cycles (column 0 of iteration 1 is in stage P at
I(1) + 2 = D0 + 140, and the bank first changes again at I(1) + 5).

Memories
========

Each codeword slot holds four ``fakeram7_64x256`` macros (64 words of 256
bits, one read/write port, no write mask, 218 ps access, 50 ps setup and
hold), one for each plane. A word holds two columns of one plane: bits 127:0
are column 2w and bits 255:128 column 2w + 1. The macros are used only
through ``sram_64x256``. The macro's clock to rd_out arc is unconditional,
so read data is valid only in the cycle after a read and is captured whole in
that cycle. The wrapper's simulation model drives X on rd_out in every other
cycle, so any later use fails in simulation. The macros have a typical
timing view only, so their timing carries a 10% derate, and every figure
that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Plane
     - Written by
     - Read by
   * - Decision (D)
     - hard load, decoder write-back on odd cycles
     - decoder on even cycles, egress
   * - Hard read (H)
     - hard load
     - decoder on even cycles
   * - Weight 1, weight 0 (W1, W0)
     - soft merge on odd cycles
     - decoder on even cycles

A slot is free, loading, ready, decoding, done or output. The first hard
beat for a free slot makes it loading, and the end of its frame makes it
ready. The decoder takes ready slots in load order. A slot is done when its
decode ends, output while egress sends it, and free again after its last
egress beat. The loading slot and the output slot are never the decoding
slot, so only the decoding slot's macros are shared, and there the decoder
reads on even cycles while the decision write-back and the soft merge write
on odd cycles.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - core_clk
     - 889 ps (func), 10 ns (shift)
     - 25 ps, 8 ps
     - everything but the register file
   * - apb_clk
     - 5 ns (func), 10 ns (shift)
     - 25 ps, 8 ps
     - register file and its side of the crossings

The clocks are asynchronous to each other. The modes are func and shift
(scan_en and test_mode at 1, both clocks at 100 MHz). Timing is signed off
at ASAP7 SS (0.63 V, 100 C) and FF, with TT for power, and with 5% derate
on cells and nets and 10% on the SRAMs.

Each reset input passes through a synchronizer of two flip-flops in its own
clock domain, for assertion as well as release. The synchronized reset, a
register output, resets the domain's logic synchronously, drives
ing_axis_tready, egr_axis_tvalid, sreq_valid and apb_pready low at the
same edge, and forces every clock gate of its domain open, so every
synchronous reset sees clock edges. Ports, clock-gate enables and internal
resets therefore change only at clock edges. test_mode selects the reset
input directly, bypassing the synchronizer, so that scan controls it. The
synchronizer flip-flops are kept off the scan chains.

Configuration is written into the register file and sent to the core as one
bundle by a request and acknowledge handshake. The register file keeps the
applied copy, the bundle as last applied, which the APB reset sets to the
defaults and the apply register updates from the programmed registers. The
bundle sent is always the applied copy. The core holds the bundle received as
pending and takes it as active at the start of the next decode, so a codeword
never sees half of an update. The request and acknowledge flip-flops are the
only reset flip-flops of the crossing, and the sending data register loads
only while its request is low.

A core reset alone clears the core's bundle, frees both slots and drops
every open frame. The core then requests the bundle, keeps
ing_axis_tready low until it holds one, and the register file answers with
its applied copy, so the core never runs with values that the register file
does not show as applied. The ingest sender and the egress sink share the
core reset: on it they abandon open frames, the sender restarts at beat 0
with both slot credits, and the sink discards a partial frame.

An APB reset alone returns the register file and its applied copy to the
defaults. The decoder goes on with the bundle that it holds until software
applies again. The minimum reset lengths and the port behaviour during and
after each reset are in the Interface specification.

Scan and clock gating
=====================

Every flip-flop but the reset synchronizers is on a scan chain: 15 chains on
core_clk (scan_in and scan_out bits 0 to 14) and one on apb_clk (bit 15). No
chain ends on a synchronizer's first stage. ASAP7 scan flip-flops have no
reset and give only QN, so the RTL uses synchronous resets and the chains
invert. The scan ports stand in the RTL with scan_out tied low, and the
chains are inserted after synthesis.

Clock gates (an ICG behind ``clock_gate``, test enable from scan_en) cover
the syndrome bank, the pipeline registers, the staging registers, the egress
buffer and the register file.

Units
=====

Every unit is one module in one file. The cell counts come from synthesis of
each module on its own at SS (the engine and periphery builds of the trial
netlist); the flat synthesis of the whole block counts 54,610 cells, since
flattening shares logic across module borders.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cells
   * - Ingest and merge
     - ``ingest_merge``
     - 2,332
   * - Codeword slot (two)
     - ``codeword_slot``, four ``sram_64x256`` each
     - 303 each
   * - Code table
     - ``code_table``
     - 1,826
   * - Syndrome bank with its eight read-side and four write-side rotators
     - ``syndrome_bank``, ``circulant_rotator``
     - 29,181
   * - Flip-decision pipeline with the four in-loop rotators
     - ``flip_pipeline``
     - 16,308
   * - Syndrome-weight monitor
     - ``weight_monitor``
     - 5,925
   * - Escalation control
     - ``escalation_control``
     - 1,699
   * - Egress
     - ``egress``
     - 1,314
   * - Register file
     - ``apb_registers``
     - 1,282
   * - Crossings
     - ``config_cdc``, ``status_cdc``, ``cdc_handshake``, ``sync_2ff``
     - 332
   * - Clock gates and resets
     - ``clock_gate``, ``reset_sync``
     - kit cells and 4 flip-flops

``BITS_PER_CYCLE`` is 128. The first synthesis counted 53,640 cells, well
within the planned size, so the 64-bit variant was not built.

Floorplan
=========

The block is a rectangle at 2:1 with its long edges north and south. Signal
routing uses M2 to M7, and M8 and M9 carry power only.

Outline
-------

The core is sized for 48% utilization at the start, counting standard cells
and macros over the core less the eFuse keep-out. The keep-out is a square
at the north-east corner whose side k is one third of the die height H,
rounded up to the placement grid. With the width W = 2H and k close to H/3,
the area left for cells is 2H^2 - H^2/9 = 17H^2/9, so

   H = sqrt(9 (A_cells + A_macros) / (17 x 0.48))

The eight macros take 8 x 33.25 x 46.8 = 12,449 um2. The planned 7,000 to
7,400 um2 of standard cells give H of about 147 um and W of about 294 um.
The outline was computed so at RTL freeze and is frozen there at 299.700 x
149.850 um (44,910 um2) with a keep-out side of 49.950 um. The floorplan
script takes these sizes from the flow settings, prints the starting
utilization that the netlist gives (47.86% at freeze) and stops if it
exceeds 48%. The floorplan check fails on any other die. The keep-out carries a placement blockage and
routing blockages on M1 to M7, and no M7 strap crosses it, while the M8 and
M9 mesh passes over it.

Macros
------

Slot 0's four macros lie along the south edge and slot 1's along the north
edge, from x = 0 to about 160 um. The macro pins are on one vertical edge,
on M4, so only R0 and MY are used. In each row, in x order, the decision
macro (MY) and the hard macro (R0) face each other across a channel, the
hard macro and the weight-1 macro (MY) stand back to back, and the weight-1
and weight-0 (R0) macros face each other across a second channel. Each
channel carries the 1,040 pins of two macros and the hold buffers of about
530 macro inputs. The SRAM clock pins hang on the register tree after clock
tree synthesis, which halves the hold repair at the macros.

Regions
-------

The band between the macro rows holds the ingest, staging and slot port
logic, with the ingest pins on the west edge inside that band. The syndrome
bank, the sixteen rotators, the flip pipeline and the weight monitor lie
between x = 160 um and x = 245 um over the full height, because they are
wire-bound: the 128 bit positions run along one axis of that region, and
the rotators' long wires run on the layers of that direction. The egress lies
below the keep-out with its pins on the east edge. The APB, soft-read
request, clock, reset and scan pins are on the south edge east of slot 0.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps that stop at the
keep-out's edge, and an M8 and M9 mesh that passes over it. Static IR drop is
held within 2% on each rail, with 2 mW for each SRAM.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Cells
     - 55,000 to 62,000 placed with hold repair (a ceiling of 100,000)
   * - Area
     - 7,000 to 7,400 um2 of standard cells, 12,449 um2 of macros, core
       about 43,300 um2
   * - Worst placed setup slack at SS
     - within 5% of the period (-45 ps) at the trial netlist, met at
       sign-off
   * - Throughput
     - 656 cycles a codeword at four iterations, at least 24.5 Gb/s of user
       data
   * - Vt mix
     - SLVT at most 25% of cells when closed, RVT at least 35% after leakage
       recovery
   * - Leakage
     - reported at TT before and after recovery, from the same workload

Flip loop at SS, with 5% derate and 25 ps uncertainty, with the loop cells
in SLVT (about 5,500 cells):

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - flip register clock to output
     - 60
   * - fan-out to twelve rotators
     - 90
   * - seven mux levels of the in-loop rotator
     - 210
   * - same-row gate and XOR with the S register
     - 50
   * - count and compare
     - 80
   * - wire
     - 150
   * - setup
     - 20
   * - total (693 with the 5% derate), against 889 - 25 = 864
     - 660

1.2 GHz grade
-------------

The 1.2 GHz grade is the same block at 833 ps at SS: the RTL, the eight
macros, the outline, the keep-out and the pins stay those of release 1.0, and
the layout starts from release 1.0's synthesized netlist. Uncertainty (25 ps
setup, 8 ps hold), the 5% derates and the 10% SRAM derate are unchanged, and
apb_clk stays at 5 ns. Every figure that follows the core period comes from the
grade's one setting, ``constraints/fast/grade.sdc``.

Its figures are derived from release 1.0's closed layout, timed at SS on the
sign-off's parasitics by ``flow/path_classes.tcl`` (run record "Speed grade",
run ``grade_budget``), not from the estimate above: that estimate assumed the
loop in SLVT, while release 1.0 closed with 3.8% SLVT.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.0, used of 889 ps
     - At 833 ps
   * - Flip loop (one cycle, ``flips`` to ``flips``)
     - 840.9 ps
     - -7.9 ps on release 1.0's cells, -17.9 ps against the flow's 10 ps
       setup margin
   * - SRAM read (clock to ``rd_out``, 218 ps access, 240 ps with the 10%
       derate, to the M stage or egress)
     - 435.7 ps
     - +397.3 ps
   * - SRAM inputs (address, data and enables; 50 ps setup, 55 ps derated)
     - 810.4 ps
     - +22.6 ps
   * - Ingest inputs, ready output
     - 723.2 ps, 796.8 ps
     - +137.8 ps, +64.2 ps
   * - Egress outputs, ready input
     - 787.9 ps, 806.6 ps
     - +70.1 ps, +51.4 ps
   * - Soft-read request outputs, ready input
     - 782.0 ps, 722.2 ps
     - +73.0 ps, +132.8 ps
   * - Whole of core_clk (a loop path, ``loop_shift`` to ``flips``)
     - 847.5 ps
     - -14.5 ps on release 1.0's cells

"Used" is the period less the path's slack: the data path with its derates,
the capture's setup, the uncertainty and the clock skew less the common-path
credit. The flip loop's worst path on release 1.0 takes 67.8 ps from clock to
output, 124.7 ps of fan-out (an inverter and two buffers that drive 16 and 14
loads), 366.1 ps in the seven mux levels of the in-loop rotator, 48.0 ps in
the XOR with the S register and 174.9 ps in the count and compare, 781.6 ps in
all; setup 18.9 ps, uncertainty 25 ps and a launch clock 46.2 ps later than
the capture's, less 30.7 ps of common-path credit, make 840.9 ps. Six of the
seven rotator cells on it are RVT and one LVT. The loop therefore closes at
833 ps only with its rotator and compare cells moved to faster flavours or
larger sizes, which the flow's repair does where timing needs it, within the
25% SLVT bound. Run record "Speed grade" gives the share that the closed
grade needed.

The port budgets keep their share of the period: ingest 450 of 889 ps (50.6%)
becomes 422 of 833 ps, egress 400 (45.0%) becomes 375 and the soft-read
request 350 (39.4%) becomes 328, which the core scan ports take too. APB keeps
2.0 ns. The block's own share of each port path shrinks by the period's
difference less the budget's: 28 ps for ingest, 31 ps for egress and 34 ps
for the request. The crossing and reset bounds (``set_max_delay``) are one
core period, 833 ps; release 1.0's worst such path used 450.9 ps. The shift
mode keeps 10 ns on both clocks and the grade's port budgets.

At 833 ps, 656 cycles a codeword at four iterations give 14,336 user bits in
546.4 ns, 26,235 Mb/s, against a goal of 26,200 Mb/s. 657 cycles would give
26,195 Mb/s, so 656 cycles is the most that the grade's goal allows, and the
grade takes no pipeline stage that costs a cycle.

Rectangle derivative
====================

``ldpc_decoder_rectangle`` (release 2.0) serves the seven decoder instances
that do not sit under the controller's eFuse bank. Its function is that of
release 1.2, the frozen RTL with the soft-request patch, synthesized from
the patched copy at 889 ps, so its netlist carries the fix and it has no ECO
layout. Clocks, modes, constraints, port budgets, macros, scan, pin sides
and order, the power grid's structure, the 48% starting utilization and
every other limit are those of release 1.0. Only the outline changes: a
plain 2:1 rectangle with no keep-out, and the macro row and regions that
follow from it. The make setting ``OUTLINE=rectangle`` builds it from its
own settings, ``flow/outline_rectangle.tcl``, into ``build/rectangle``.

Outline
-------

The die is the smallest 2:1 rectangle on the row and site grid in which the
synthesized patched netlist starts at 48% or less, counted as the
floorplan step counts it (standard cells and macros from their LEF sizes
over the whole core). A die of n rows is H = 0.27n um high and W = 2H =
0.54n um wide, which is 10n sites, so every row count is on both grids, and

   n >= sqrt((A_cells + A_macros) / (0.48 x 2 x 0.27^2))

The patched netlist has 7,856.1 um2 of cells and 12,448.8 um2 of macros,
20,304.9 um2 in all, so n >= 538.6.

.. list-table::
   :header-rows: 1

   * - Rows
     - Die (um)
     - Area (um2)
     - Starting utilization
   * - 538
     - 290.520 x 145.260
     - 42,200.9
     - 48.11%, over the limit
   * - 539
     - 291.060 x 145.530
     - 42,358.0
     - 47.94%
   * - Release 1.0
     - 299.700 x 149.850, keep-out 49.950 on a side
     - 44,910 (42,415 for cells)
     - 47.86% (release 1.0's netlist)

The die is frozen at 539 rows, 291.060 x 145.530 um, which holds while the
netlist stays at or below 0.48 x 42,358.0 = 20,331.8 um2. It saves 2,552 um2
an instance against release 1.0. The floorplan step prints both figures and
stops if the netlist fills more than 48% of the die or if one row fewer
would also hold it. The sign-off limits allow 538 to 540 rows (42,200 to
42,516 um2), and the derivative's configuration narrows them to the frozen
die.

Macro row
---------

The row is chosen from the data flow of the planes (section "Memories") and
from trial placements. The hard load writes one bus into the decision and
hard planes, and the soft merge writes the two weight planes. The decoder
reads all four planes on every even cycle and writes the decision plane back
on odd cycles, and egress reads the decision plane on the decoder's read
nets. Moving the decision macros therefore does not take the decision
plane's read and write-back nets out of the band between the macro rows,
which all of them cross to reach the datapath. In release 1.0 the band east
of the second channel (x 140 to 152 um) and the north channel mouths kept
the last global-route overflow, and the worst SRAM input ran from the ingest
to a decision macro's address.

Every macro has its pins on one vertical edge on M4, on the west in R0 and
on the east in MY. Each pin edge must face a channel or the logic east of the
row, never the die's edge: a macro with its pins on the west edge has a
single M5 track over them and its clock buffer off the die. Four rows were
placed with the flow's own placement, clock tree and global route (run record
"Rectangle derivative, candidate rows"):

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
     - Row length, width east of it
     - Placed WNS at SS
     - Nets across x = 146 um
     - Global-route overflow
   * - A
     - D (MY), H (R0), W1 (MY), W0 (R0), release 1.0's row
     - 164.8 um, 126.2 um
     - -88.6 ps
     - 2,020
     - not reached
   * - B
     - W0 (MY), W1 (R0), H (MY), D (R0), A mirrored
     - 164.8 um, 126.2 um
     - -3.3 ps
     - 1,751
     - 8 tracks
   * - C
     - W1 (MY), W0 (R0), H (MY), D (MY)
     - 164.8 um, 126.2 um
     - -26.0 ps
     - 1,203
     - 0
   * - D
     - W0 (MY), W1 (R0), H (R0), D (R0), three channels
     - 180.8 um, 110.3 um
     - -6.1 ps
     - 1,545
     - 3 tracks

Row C is used. Its decision macros turn their pins east to the datapath,
so their read and write-back nets leave the macros straight into the
full-height region, and the two channels carry only the weight and hard
planes. It has the fewest nets across release 1.0's overflow band and the
only global route without overflow, and its placed WNS is within 5% of the
period (-44.5 ps). Its worst placed paths are two ingest registers into a
decision macro's data inputs, the class that release 1.0 also missed at
placement.

Regions and pins
----------------

Slot 0's row lies along the south edge and slot 1's along the north edge,
from x = 0 to 164.8 um, with channels of 15.9 um between the weight macros
and between the hard and decision macros. The band between the rows is
51.9 um high. The syndrome bank, the rotators, the flip pipeline and the
weight monitor take the full height east of the rows, 126.2 um wide, with
the bit axis along the layers of the rotators' long wires. The pins keep
release 1.0's sides and their order along each edge, which
``flow/pin_order_release_1_0.txt`` holds, and each edge's pins are spread
evenly over the free tracks of their span. The egress pins use the whole east
edge, the ingest pins stay on the west edge inside the band, and the APB,
soft-read request, clock, reset and scan pins are on the south edge east of
slot 0's row, clear of the M5 straps. With release 1.0's pin order the placed
WNS is -39.0 ps and the global route ends without overflow (run record
"Rectangle derivative", run ``rect_route3``).

Power grid
----------

The grid keeps release 1.0's structure, with M1 and M2 rails, M5 and M6
straps, and M7 straps that now run across the whole die, since no keep-out
stops them. M8 and M9 carry power only, and signal routing stays on M2 to
M7. The area is 94% of release 1.0's, so the static IR drop with 2 mW for
each SRAM is expected near 0.94%, against the 2% limit.

Hold margin
-----------

The flow repairs hold at FF to a 10 ps margin, and the leakage recovery
keeps back the same margin, until the difference between the flow's and the
sign-off's hold slack has been measured endpoint by endpoint on one
database. The margin then becomes the largest difference, in the flow and
the recovery alike, so that the recovery cannot spend slack that the
sign-off does not see. On the first routed derivative the flow read at most
7.7 ps more hold slack than the sign-off over the ends within 50 ps of a miss
(``make hold-compare``, run ``rect_hold_compare``), so the margin is 8 ps.

Leakage recovery
================

Once the block is closed, its routed layout is taken through one more stage,
``flow/recover.tcl``, which changes standard cells to a higher threshold
flavour wherever every path keeps its slack. The aim is the most leakage that
timing allows, not a Vt mix that only just meets its bound. The stage starts
from the closed database and writes the recovered one, with its netlist, DEF,
parasitics and GDS.

Vt mix
------

Every figure of the Vt mix counts the same cells: each standard cell of the
netlist, by the flavour in its name (``_R``, ``_L``, ``_SL``). Fill, taps and
decap cells carry no logic and are left out, as are the SRAMs.

.. list-table::
   :header-rows: 1

   * - Cells
     - Counted
   * - Logic, port buffers, ties
     - yes
   * - Flip-flops, scan flip-flops, reset synchronizers
     - yes
   * - Clock tree buffers, clock gates, SRAM clock buffers
     - yes
   * - Hold and repair buffers
     - yes
   * - Fill, taps, decap
     - no
   * - SRAMs
     - no

Leakage
-------

Leakage is reported at TT (0.7 V, 25 C) on the activity of the testbench's
sustained workload run (``+test=workload``, twelve codewords at four
iterations, 7.41 us with reset and configuration). The run is simulated on
the closed routed netlist, two-state from a random start, and its activity is
kept as SAIF. A swap between flavours renames no instance and no net, so the
same file annotates the closed and the recovered layout, each with the
parasitics extracted from its own database. The report gives the leakage of
the whole block, that of the SRAMs, the difference (the standard cells) and
the share of total power.

Swaps
-----

A cell may go from SLVT to LVT or RVT, or from LVT to RVT. The two masters
must have the same size, the same pins with the same shapes and the same metal
obstructions, so that only their implant layers differ. No cell is added,
removed or moved, and no wire changes, so the placement and routing of the
closed layout stand and only the GDS is written again.

These cells keep their flavour:

.. list-table::
   :header-rows: 1

   * - Cells
     - Reason
   * - Every cell that drives a clock network: tree buffers, clock gates, the
       SRAM clock buffers and their repeaters
     - The tree was balanced with them, and its pin slew has a margin of
       about 10 ps (49.5 ps against 60 ps at SS on the closed layout).
   * - The reset synchronizer cells
     - They are marked untouchable in layout and are already RVT.
   * - The buffer and inverter trees of ``scan_en`` and ``test_mode``
     - Both inputs are held by case analysis in each mode, so the timer sees
       no slew on these trees, while sign-off's limits still apply to them.

Flip-flops are clock sinks and may change. A higher threshold lowers their
clock pin capacitance (SDFHx1 at SS: 0.476 fF in SLVT, 0.448 fF in RVT), so
no clock slew rises.

Kept-back slack
---------------

The constraints already carry the 5% derates for on-chip variation. On top
of them every path keeps the flow's own margin, and an endpoint that had less
than that on the closed layout may not lose any.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - 10
     - 10
   * - FF
     - 10
     - 10

The margin also covers the change from the flow's extraction to sign-off's.
On the closed layout the flow read 31.6 ps of setup slack (func, SS) and
10.2 ps of hold slack (FF), where sign-off read 43.3 ps and 2.1 ps. Setup is
therefore 11.7 ps pessimistic in the flow and hold 8.1 ps optimistic. The
10 ps of hold margin takes up the latter, and the endpoints that hold the
worst hold slack are among those that may not lose any.

Order of swaps
--------------

Each possible swap is ranked by the leakage that it saves, from the TT
Liberty's state-independent value, over the delay that it adds, from the
centre of the first rise table of the SS Liberty. The highest flavour is
offered first, and LVT only where RVT does not fit. The swaps are made in
rounds of at most 6,000, with shares of 8, 4, 2 and 1. In a round a swap is
made when the worst setup slack through the cell, and through the outputs of
the cells that it drives, exceeds the kept-back slack by the share times its
added delay. The timer takes the worst slew over a cell's inputs, so a slower
driver also slows paths that only pass its loads, which is why those outputs
count. A share above 1 leaves room for other swaps on the same paths.

Timing after each round
-----------------------

After each round the layout is timed in all four scenes (func and shift, each
at SS and FF) on the parasitics extracted from the closed layout, which a
swap does not change. Every endpoint below its kept-back slack takes back the
round's swaps on its worst path, lowest rank first, until their added delay
covers the shortfall. Where the path holds none, the swaps on cells that share
a net with it are taken back, and failing those, the swaps in its fan-in cone
six cells deep. Every new violation of a slew, capacitance or fanout limit
takes back the round's swaps that share a net with the cells on its net, or
failing those, the swaps in its fan-in cone. From the fourth pass on, every
swap of the round on and beside a failing path is taken back. A failure with
no swap of the round near it takes back the lower-ranked half of the round's
swaps, and after fourteen passes what is left of the round is taken back. A
swap that was taken back is not offered again, but a lower flavour of the same
cell still is.

Finally the recovered layout is extracted again and timed once more on its
own parasitics, and the parasitics are written for SS, FF and TT. The kit
has one set of extraction rules, so the three files hold the same values.
