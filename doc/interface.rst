=======================
Interface specification
=======================

This document specifies what is seen at the ports and registers of
``ldpc_decoder``. Cycle n is the core_clk period that ends with rising edge
n + 1. A transfer on a valid/ready interface happens in a cycle in which
both valid and ready are high, and is taken at the edge that ends it.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - core_clk
     - 1
     - in
     -
     - core clock, 889 ps
   * - core_rst_n
     - 1
     - in
     - async
     - core reset, active low
   * - apb_clk
     - 1
     - in
     -
     - register file clock, 5 ns
   * - apb_rst_n
     - 1
     - in
     - async
     - register file reset, active low
   * - scan_en
     - 1
     - in
     -
     - scan shift enable
   * - test_mode
     - 1
     - in
     -
     - test mode, bypasses the reset synchronizers
   * - scan_in
     - 16
     - in
     - both
     - chain inputs, bits 0 to 14 on core_clk, bit 15 on apb_clk
   * - scan_out
     - 16
     - out
     - both
     - chain outputs, as scan_in
   * - ing_axis_tdata
     - 128
     - in
     - core_clk
     - one column of one plane
   * - ing_axis_tuser
     - 11
     - in
     - core_clk
     - plane (1:0), slot (2), tag (10:3)
   * - ing_axis_tlast
     - 1
     - in
     - core_clk
     - last beat of a frame
   * - ing_axis_tvalid
     - 1
     - in
     - core_clk
     -
   * - ing_axis_tready
     - 1
     - out
     - core_clk
     - from a register
   * - egr_axis_tdata
     - 128
     - out
     - core_clk
     - one decided column of user data
   * - egr_axis_tuser
     - 32
     - out
     - core_clk
     - status, on every beat
   * - egr_axis_tlast
     - 1
     - out
     - core_clk
     - beat 111
   * - egr_axis_tvalid
     - 1
     - out
     - core_clk
     - from a register
   * - egr_axis_tready
     - 1
     - in
     - core_clk
     -
   * - sreq_data
     - 16
     - out
     - core_clk
     - soft-read request
   * - sreq_valid
     - 1
     - out
     - core_clk
     - from a register
   * - sreq_ready
     - 1
     - in
     - core_clk
     -
   * - apb_psel, apb_penable, apb_pwrite
     - 1 each
     - in
     - apb_clk
     - APB3
   * - apb_paddr
     - 12
     - in
     - apb_clk
     - byte address, bits 1:0 ignored
   * - apb_pwdata
     - 32
     - in
     - apb_clk
     -
   * - apb_prdata
     - 32
     - out
     - apb_clk
     - from a register
   * - apb_pready
     - 1
     - out
     - apb_clk
     - from a register
   * - apb_pslverr
     - 1
     - out
     - apb_clk
     - from a register

Port budgets in the func mode are 450 ps for ingest, 400 ps for egress,
350 ps for the soft-read request and 2.0 ns for APB, in and out, counted
from the mean clock arrival at the registers. Drivers are
BUFx2_ASAP7_75t_R and loads 4 fF at every port.

Ingest
======

A frame carries one plane of one slot: 128 beats in column order (beat b is
column b, tdata bit i is bit i), with TLAST on the last.

.. list-table::
   :header-rows: 1

   * - TUSER bits
     - Field
   * - 1:0
     - plane: 0 hard data, 1 soft bit 0, 2 soft bit 1, 3 rejected
   * - 2
     - slot
   * - 10:3
     - tag, taken from the first stored beat of a hard frame

ing_axis_tready is high except while the core is in reset and, after a core
reset, until the core holds a configuration bundle. The block never refuses a
beat because of its TUSER. A beat transferred in cycle n is judged in cycle
n + 1 against the state of that cycle, and either stored or dropped.

Frames of different (slot, plane) pairs may interleave beat by beat. Each
pair keeps its own frame position, which every beat of the pair advances,
stored or dropped, so a stored beat is written at the column of its own beat
number. A frame ends with its TLAST or its 128th beat, whichever comes first, and a TLAST on
any other beat than the 128th, or a 128th beat without TLAST, counts as a
framing error. A framing error is counted only when the beat that ends the
frame is stored. A frame that ends early still counts as complete.

The macros have no write mask, so a word is always written whole. A frame that
ends early on an odd column leaves the columns after it with stale data. One
that ends on an even column 2m writes that column into both halves of its
word: column 2m + 1 of hard data takes a copy of column 2m, and column 2m + 1
of a soft plane takes a copy of column 2m, or undefined data if the other soft
plane ends a word in the next cycle. The columns after 2m + 1 keep stale data.
In both cases the columns that the frame did not give hold no data of the
codeword, so the decode of such a codeword is of no use, whatever the copy
holds. The framing error is counted and sets its sticky STATUS bit, which is
how the controller learns that a frame was cut short.

A frame whose first stored beat has an odd column 2m + 1, because the beats
before it were dropped, writes undefined data as column 2m of that word. The
columns before 2m keep what they held.

Hard data (plane 0) for slot s:

* starts a load if slot s is free, and makes it loading,
* continues the load if slot s is loading,
* is dropped in every other state of slot s (a load without its credit).

Soft data (planes 1 and 2) is stored only if its slot is the decoding slot,
its tag is the decoding codeword's, the codeword's soft request was
transferred in the cycle of the beat or earlier, the decode has not ended,
and that plane of the codeword is not complete. Every other soft beat is dropped. A plane-3
beat is always dropped. Every dropped beat is counted, and sets a sticky
status bit. A tag must not be reused in a slot while soft data for an earlier
codeword with that tag can still arrive.

Both soft planes are complete at a sample held in cycle c when the last beat
of each was transferred in cycle c - 2 or earlier.

Credits
-------

The sender holds one credit for each slot, both after a core reset. It
starts a hard load only into a slot whose credit it holds, and the credit
returns with the last egress beat of a frame whose status names that slot.
The slot is free from the edge that takes that beat. A hard beat for the
slot that is transferred in the same cycle is dropped as a load without a
credit; from the next cycle on a load is accepted.

Egress
======

A frame is 112 beats, beat b holding decided column b (tdata bit i is bit i
of the column), TLAST on beat 111, and the same status in TUSER on every beat.
Codewords leave in the order in which their hard frames ended. The first beat
is valid in cycle E + 9 after a decode that ends in cycle E, unless an earlier
frame is still being sent. egr_axis_tvalid, tdata, tuser and tlast come from
registers, and egr_axis_tready feeds only registers. A beat, once valid,
holds its content until it is transferred.

.. list-table::
   :header-rows: 1

   * - TUSER bits
     - Field
   * - 7:0
     - tag
   * - 8
     - slot
   * - 9
     - success
   * - 13:10
     - iterations run (0 to 15)
   * - 14
     - soft used
   * - 18:15
     - first soft iteration F (0 if soft weights were not used)
   * - 30:19
     - final weight (0 on success)
   * - 31
     - a soft read was decided for this codeword (also if it was withdrawn)

Soft-read request
=================

.. list-table::
   :header-rows: 1

   * - sreq_data bits
     - Field
   * - 7:0
     - tag
   * - 8
     - slot
   * - 12:9
     - sample index k at which the request was decided
   * - 15:13
     - weight of that sample in units of 256, saturated at 7

A request decided at the sample held in cycle c raises sreq_valid in cycle
c + 7 if the port is idle, else in the cycle after the previous request is
transferred. sreq_valid and sreq_data then hold until the transfer.
sreq_data is defined only while sreq_valid is high.

A decode ends in the cycle of the zero test that ends it: D0 + 133 after a
zero syndrome pass, else I(k) + 133 after the iteration k that converges or
reaches the limit (specification, section "Schedule of one decode"). A request
whose decode ends before sreq_valid rises is withdrawn, and sreq_valid stays
low. This holds for a request that waits behind another one too: if the
previous request is transferred in the cycle in which the decode ends, the
waiting request is withdrawn. One whose decode ends while sreq_valid is
high, in the first cycle of sreq_valid included, is still transferred, and
the soft data that follows is dropped. A withdrawn request was decided, so
it counts in COUNT_SOFT.

Sample cycles follow from the decode schedule in the specification:
sample 0 is held in cycle D0 + 133 and sample k, for k of 1 or more, in
cycle D0 + 127 + 128k.

APB
===

The register file is an APB3 slave with no wait states. The address is
decoded in the setup phase, and apb_prdata, apb_pslverr and apb_pready are
registered for the access phase. apb_pready is low while the register file
is in reset, so an access that meets the reset waits until it ends. A write
takes effect at the edge that completes the access. An address that maps no
register reads 0 and gives PSLVERR. A write to a read-only register is
ignored without an error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Default
   * - 0x000
     - ID
     - RO
     - 31:0 block identifier
     - 0x4C445043
   * - 0x004
     - BOUND_LOW
     - RW
     - 11:0 B1, 27:16 B2
     - B1 = 16, B2 = 128
   * - 0x008
     - BOUND_HIGH
     - RW
     - 11:0 B3
     - 512
   * - 0x00C
     - THRESH_HARD
     - RW
     - 4 bits for each band, band b at 4b + 3:4b, signed
     - 0x3322
   * - 0x010
     - THRESH_SOFT
     - RW
     - as THRESH_HARD
     - 0x3322
   * - 0x014
     - WEIGHT_TABLE
     - RW
     - entry e at 2e + 1:2e, e = 4h + 2s1 + s0
     - 0xE4E4
   * - 0x018
     - DECODE_CTRL
     - RW
     - 3:0 iteration limit L, 7:4 soft count N, 27:16 soft level
     - L = 15, N = 3, level = 32
   * - 0x01C
     - APPLY
     - W, R
     - write: bit 0 applies the bundle, bit 1 clears the core's counters
       and sticky status; read: bit 0 a bundle or a counter clear is being
       sent to the core
     - 0
   * - 0x020
     - STATUS
     - RO
     - sticky: 0 hard beat dropped, 1 plane-3 beat, 2 soft beat dropped,
       3 framing error, 4 decode failure; 8 the core holds a bundle
     - 0
   * - 0x024
     - COUNT_DECODE
     - RO
     - 15:0 successful decodes, 31:16 failed decodes
     - 0
   * - 0x028
     - COUNT_SOFT
     - RO
     - 15:0 soft requests decided, withdrawn ones included, 31:16 dropped soft
       beats
     - 0
   * - 0x02C
     - COUNT_ERROR
     - RO
     - 15:0 dropped hard and plane-3 beats, 31:16 framing errors
     - 0

Unused bits read 0. Counters are 16 bits and wrap. STATUS and the counters
live in the core and are copied to the register file by a snapshot
handshake that runs continuously, so a read returns values at most 16
apb_clk cycles old. After an APB reset they read 0 until the first snapshot,
which comes within 16 apb_clk cycles of the release of apb_rst_n.

Configuration bundle
--------------------

A write to APPLY with bit 0 set copies BOUND_LOW to DECODE_CTRL into the
applied copy and has the register file send the bundle. A write with bit 1
set asks the core to clear its counters and sticky status. The core takes a
bundle received in cycle n as active for every decode that starts in cycle
n + 1 or later, so each codeword is decoded with one whole bundle, the old
or the new. If several bundles arrive before a decode starts, the last one
is taken. An APPLY written while a transfer is in progress updates the
applied copy at once and is sent when the transfer ends. A bundle or a clear
reaches the core, and APPLY bit 0 reads 0 again, within 16 apb_clk cycles of
the last write to APPLY while the core is out of reset. A counter event in the
cycle of a clear is counted after the clear. A counter clear that has not
reached the core when an APB reset takes effect may be lost.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - During the reset
     - After it ends
   * - core_rst_n
     - 4 core_clk cycles alone; 4 apb_clk cycles (20 ns) from the assertion
       of apb_rst_n when both are asserted together, power-up included
     - ing_axis_tready, egr_axis_tvalid and sreq_valid low from the second
       core_clk edge after assertion; open frames dropped, slots free,
       counters and sticky status cleared, bundle lost
     - internal reset ends on the second edge; the core requests the
       bundle, and ing_axis_tready rises once it holds one
   * - apb_rst_n
     - 4 apb_clk cycles
     - apb_pready low from the second apb_clk edge after assertion; registers
       and applied copy return to their defaults
     - internal reset ends on the second edge; a waiting access completes,
       a read with the register's value after the reset; a pending bundle
       request from the core is answered

Each reset is synchronized in its own domain for assertion and release, so
a port changes only at an edge of its clock. A reset of one domain alone
leaves the other running: the decoder goes on through an APB reset with the
bundle that it holds, and the register file goes on through a core reset and
answers the core's bundle request with its applied copy. If both resets are
low, the core waits for the register file. When both are asserted together,
power-up included, the register file's handshake flip-flops are reset only
on the third apb_clk edge after the assertion. A core reset that ends before
then lets the core take a bundle from a register file that is not reset yet,
at power-up an undefined one. The core reset must therefore stay low for 4
apb_clk cycles from the assertion of apb_rst_n, so that the core's first
request after it is answered with the default applied copy. No port takes a transfer while
the logic behind it is in reset. The ingest sender and the egress sink
share core_rst_n with the block: on it they drop open frames, and the
sender restarts at beat 0 with both credits.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - decoding slot's macros
     - decoder read, decision write-back, soft merge
     - reads on even cycles, writes on odd cycles; never in one cycle
   * - slot state
     - last egress beat and a hard beat for that slot in one cycle
     - the hard beat is dropped as a load without a credit
   * - decoding slot
     - soft beat and the end of the decode
     - a beat judged in a cycle after the decode ends is dropped
   * - soft phase
     - last soft beat and a sample
     - complete if the beat was transferred at least 2 cycles before the
       cycle that the sample holds
   * - bundle
     - arrival and a decode start
     - a bundle received in cycle n serves decodes from n + 1
   * - bundle handshake
     - APPLY and a transfer in progress
     - the new applied copy is sent after the current transfer
   * - bundle handshake
     - either reset and a transfer in progress
     - the data register holds while its request is high, so the core
       takes the old bundle whole or none; after a core reset the request
       is answered again
   * - counters
     - an event and a snapshot
     - order free: the event shows in that snapshot or the next
   * - counters
     - an event and a clear
     - the clear first, then the event
   * - soft-read port
     - two codewords' requests
     - in decode order, one at a time
