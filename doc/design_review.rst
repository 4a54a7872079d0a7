=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits and mode changes, and the timing,
area and power budgets. Each finding below was shown with a failing case,
the plan was changed as stated, and a test or a run covers it. Findings
DR-14 to DR-16 came from a second reading of the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Slot A decodes while slot B is full and the sender presents the next
       hard beat for a busy slot. A TREADY held low for it queues A's soft
       beats behind it, so A fails at the limit and soft escalation never
       works under load.
     - high
     - The ingest never refuses a beat by its TUSER. The sender holds a credit
       for each slot, returned with the slot's last egress beat. A load
       without a credit, a plane-3 beat and unrequested soft data are taken,
       dropped and counted.
     - bench run test=soft (soft used in every status, TREADY high during
       soft beats, plane-3 beat and creditless load mid-stream)
   * - DR-2
     - A closed clock gate withholds the edge from a synchronous reset, and a
       registered TREADY stays high for edges after reset assertion, so beats
       are taken in reset.
     - high
     - Reset synchronizers off the chains. The synchronized reset forces every
       clock gate of its domain open and drives ing_axis_tready,
       egr_axis_tvalid, sreq_valid and apb_pready low at the same edge.
     - bench runs test=core_reset, test=apb_reset, test=both_reset (random
       start); four-state reset simulation
   * - DR-3
     - A core reset alone returns the core's bundle to defaults while the
       register file keeps the programmed values, so an iteration limit of 6
       silently becomes 15. A reset of the sending side can tear the bundle.
     - medium
     - After a core reset the core requests the bundle and keeps
       ing_axis_tready low until it holds one. Only request and acknowledge
       flip-flops are reset, and the sending data register loads only while
       its request is low.
     - bench run test=core_reset (non-default configuration, reset at each
       cycle offset of a transfer)
   * - DR-4
     - The three 12-bit bounds span two registers. Applied one by one, a
       codeword can run with bounds 500, 800 and 400.
     - medium
     - The configuration travels as one bundle on a write to APPLY and is
       taken at the first decode start after it arrives.
     - bench run test=apb (APPLY at many cycle offsets across a codeword
       boundary, each result equal to the old or the new bundle's)
   * - DR-5
     - A sample after column 119 leaves five cycles before column 0 of the
       next iteration reaches plane select, so columns 0 to 2 see the old
       threshold or the decoder stalls 3 cycles an iteration. The soft phase
       was also chosen at iteration start, apart from T.
     - high
     - Sample after column 111 (13 cycles), and decide the soft phase for T
       and w at the same sample.
     - bench run test=dr5 (band change at every sample, last soft beat in
       each of the 16 cycles before a sample)
   * - DR-6
     - The SRAM's clock to rd_out arc is unconditional, so a column read
       from rd_out after the next write or idle cycle is wrong in every odd
       column from 5 on.
     - high
     - Capture the whole 256-bit word in the cycle that it arrives. The
       macro model drives X on rd_out in every other cycle.
     - every bench run, with errors in odd columns (test=directed)
   * - DR-7
     - On success after iteration 4, columns 0 to 5 of iteration 5 are in
       flight, and with a threshold of -4 they flip and write into the bank
       that the next syndrome pass has just cleared.
     - high
     - Success squashes every in-flight column from macro read to write
       side, and the syndrome pass clears the bank in the cycle of its first
       write.
     - bench run test=directed (dr7 vector set)
   * - DR-8
     - After the gap that follows the syndrome pass, column 0 sees an exact
       bank but was corrected with a stale flip register from column 127.
     - high
     - Force both corrections off and clear the flip register for the first
       column after the syndrome pass and after any gap.
     - bench run test=directed (dr8 vector set, a code table in which
       columns 0, 126 and 127 share a row)
   * - DR-9
     - Reading the bank's next state puts the write-side rotator, the bank
       XOR, the row select and the read-side rotator in one cycle, about
       900 ps at SS.
     - high
     - The S stage reads the bank register and corrects for the column two
       back with four more rotators and a two-column same-row flag.
     - placed timing at SS into the S and F registers; global-route overflow
       in the datapath region. The placed misses of the closed flow are on
       broadcast drivers into the P stage and the SRAM write ports, not on
       the S and F registers (run record "Placed slack")
   * - DR-10
     - About 2,100 SRAM inputs need 58 ps of hold at FF, 5,000 to 11,000
       buffers that the cell budget left out, in channels that also carry
       about 1,030 pins.
     - medium
     - Plan 55,000 to 62,000 cells, set the channel width at the trial
       placement, and hang the SRAM clock pins on the register tree.
     - first full pass: hold buffer count, worst SRAM hold, overflow at the
       channel mouths. The closed block holds 239 hold buffers, 18 of them at
       SRAM inputs, against 3,522 at RTL freeze (run record "Hold buffers and
       clock slew")
   * - DR-11
     - A TREADY that depends on the presented TUSER is a port-to-port path
       of 889 - 450 - 450 - 25 = -36 ps.
     - medium
     - ing_axis_tready comes from a register.
     - sign-off port check on ing_axis_tready
   * - DR-12
     - One third of a 145 um height is 48.3 um, not 48, and an M7 mesh over
       the eFuse square breaks its routing keep-out.
     - low
     - The side is the die height divided by three, rounded up to the grid,
       and M7 straps stop at its edge.
     - floorplan check (no cell, pin or M1 to M7 shape in the square, and
       the die held to the outline frozen at RTL freeze)
   * - DR-13
     - One syndrome bank costs a gap for the first weight count and a drain
       for the last zero test, which 640 cycles do not hold.
     - medium
     - 656 cycles at four iterations, stated as the deviation from 640 in
       the specification (24.58 Gb/s).
     - bench run test=workload, figure throughput_mbps
   * - DR-14
     - A core reset alone frees both slots while the sender still holds
       beats 60 to 127 of an open frame and no credit, so it never loads
       again, or its leftover beats fill a slot from the wrong column.
     - high
     - The ingest sender and the egress sink share core_rst_n with the
       block. On it they drop open frames, and the sender restarts at beat 0
       with both credits.
     - bench run test=core_reset (reset during a hard load and during
       egress, traffic after it)
   * - DR-15
     - An asynchronously asserted reset drops egr_axis_tvalid inside the
       sink's setup window and forces clock-gate enables high near the
       latch's closing edge, which can give a runt clock pulse. Static
       timing and zero-delay simulation both miss it.
     - high
     - Assertion is synchronized as well as release. Ports, clock-gate
       enables and internal resets change only at clock edges, and the
       minimum reset length includes the synchronizer's two cycles.
     - bench runs with each reset at its minimum length; the constraints
       time the reset into the synchronizer only
   * - DR-16
     - After a core reset the core asks for the bundle while software has
       written new bounds but not the thresholds or APPLY. Sending the
       register file's contents gives a half update, and sending the old
       holding register gives stale or undefined values after an APB reset.
     - medium
     - The register file keeps an applied copy, set to the defaults by the
       APB reset and updated only by APPLY, and answers the core's request
       with it.
     - bench run test=core_reset (registers written without APPLY before the
       reset)
