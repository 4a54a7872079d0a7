=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits and mode changes, and the timing,
area and power budgets. Each finding below was shown with a failing case,
the plan was changed as stated, and a test or a run covers it. Findings
DR-14 to DR-16 came from a second reading of the plan and the requirements,
DR-17 to DR-21 from the reading of the 1.2 GHz grade's plan against the
requirements and the released project, DR-22 to DR-29 from a reading of
the released RTL against the Interface specification and of the plan of the
functional ECO of release 1.2, DR-30 from the clean ``make signoff`` of
release 1.2 (run record "Functional ECO"), and RD-1 to RD-5 from the reading
of the plan of the rectangle derivative (release 2.0), with a last row for
the outline that was not built (run record "Rectangle derivative").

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
   * - DR-17
     - The grade's netlist is synthesized against 833 ps. Upsized to meet the
       shorter period, it can fill more than the 48% starting utilization of
       the frozen core, which release 1.0's netlist already fills to 47.86%,
       and the outline may not grow.
     - high
     - The grade starts from release 1.0's synthesized netlist. A synthesis at
       833 ps (``make GRADE=fast synth-trial``) is used only if the
       floorplan, which stops above 48%, takes it; it gave 47.55% and was not
       needed, since release 1.0's netlist closed.
     - floorplan's own stop on the trial netlist (run ``synth_trial``,
       run record "Speed grade"); ``make GRADE=fast check-floorplan``
   * - DR-18
     - Only the SDC follows the period. The workload's activity for the
       leakage report, the budget table of the hand-off views, the reset
       simulation's clocks and the scan and shift-mode port entries of the
       configuration stay at 889 ps and release 1.0's budgets, so the
       grade's views and reports describe the wrong block.
     - high
     - One file, ``constraints/fast/grade.sdc``, holds the period and the
       budgets; make reads the period from it for the workload
       (``+period_ns``) and the reset bench (``+core_period_ps``),
       ``flow/handoff.tcl`` sources it for the views' budgets and SDC, and
       the grade's configuration include carries its scan and shift-mode
       entries.
     - ``make GRADE=fast check-handoff-sdc`` (every written budget against
       the grade's constraints), ``make GRADE=fast reset-sim-routed``, the
       grade's sign-off ``sdc`` and ``bench`` checks, and a search of the
       grade's files for 889 (run record "Speed grade")
   * - DR-19
     - The grade's configurations have no row in the record, so their first
       whole sign-off fails the record check, which CI cannot mend; and
       ``--release`` fails on any pending row.
     - medium
     - Each grade configuration is first run with ``--record`` on its built
       layout and ``runs/signoff.csv`` is committed; only then does the clean
       ``make signoff`` compare, and the release is cut with no pending row
       for the grade.
     - runs ``grade_record`` and ``grade_recovered_record`` (run record
       "Speed grade")
   * - DR-20
     - The flip loop is budgeted from the specification's estimate of
       693 ps, which assumed SLVT cells. On release 1.0's closed layout the
       loop uses 840.9 ps at SS, so it misses 833 ps on 1.0's cells.
     - high
     - The budget is taken from the measured path (specification, section
       "Budgets", 1.2 GHz grade); the flow's repair moves the loop to faster
       cells within the 25% SLVT bound.
     - ``make path-classes`` on release 1.0 and ``make GRADE=fast
       path-classes`` on the grade's placed trial (runs ``grade_budget`` and
       ``grade_placed``)
   * - DR-21
     - A pipeline stage added to close 833 ps costs a cycle: at 657 cycles a
       codeword the grade gives 26,195 Mb/s, under the goal of 26,200 Mb/s.
     - medium
     - The grade keeps release 1.0's RTL and its 656 cycles, 26,235 Mb/s at
       833 ps; an RTL change would have to keep 656 cycles.
     - the grade's sign-off ``bench`` and ``goals`` checks, whose workload
       runs at 833 ps
   * - DR-22
     - Codeword A's request waits on the port while codeword B decides its
       own. B's decode ends in cycle X and the sequencer takes A's request
       in X. ``raise`` does not look at the end of the decode, so sreq_valid
       rises in X + 1 with B's tag: a useless soft read whose beats are all
       dropped, and the next request held behind it. The testbench missed it,
       since its withdrawn-request case released sreq_ready only after B was
       done and its request check took any loaded codeword.
     - high
     - sreq_valid's next state takes a waiting request only while its decode
       goes on (``eco/rtl.patch``). sreq_data still loads on ``raise``, since
       it means nothing while sreq_valid is low, which keeps its 16 data
       selects off the late decode end. Release 1.2 carries the fix by a
       functional ECO on both grades.
     - bench run test=directed of ``eco/bench.patch``, which fails on the
       released RTL (``make eco-reproduce``) and passes on the patched one;
       ``make equivalence-eco``; runs ``eco_record`` and
       ``eco_fast_record``
   * - DR-23
     - The boundary: the sequencer takes A's request in X - 1, so B's
       sreq_valid is first high in X, the cycle in which B's decode ends. A
       fix that withdrew every request whose decode ends while it waits, or
       that cleared sreq_valid on the end, would drop a request already
       presented and break the rule that sreq_valid holds until the transfer.
     - high
     - The fix gates only the rise. A request that is on the port and not
       taken (sreq_valid and not sreq_ready) stays, so B's request is
       transferred and its soft beats are dropped, as the Interface
       specification says.
     - bench run test=directed: the two cases with release in X - 1, for a
       success and for the failure at the limit
   * - DR-24
     - The same fault on an idle port, where no request waits.
     - none
     - It cannot occur: ``waiting`` rises 6 cycles after the sample that
       decided the request and sreq_valid one cycle later, while the earliest
       decode end after sample k (k of 1 or more) is its zero test 16 cycles
       after the sample. Sample 0 shares its cycle with the zero test of the
       syndrome pass, and a sample in the cycle of a decode's end tracks no
       request. No fix is needed.
     - the request check of every run of the patched testbench, which holds
       each request to the end of its decode
   * - DR-25
     - Sign-off's frozen comparison leaves fill out, so an ECO that moved or
       removed fill far from its cells would pass it. The router's
       incremental session removed all 689,589 fill cells, and filler
       placement put 45,717 back in other places in the first trial.
     - medium
     - The fill is fixed while the session runs, each new cell takes the
       nearest run of fill and only the fill under it goes, and the room left
       is filled again. An own check holds fill to that.
     - ``make check-eco`` (7 fill cells removed and 1 placed in release 1.0)
       and its self-test
   * - DR-26
     - Sign-off's DRC draws 90 of the die's 450 windows from the layout, so
       its draw on the ECO layout misses some of the changed windows: on
       release 1.0's ECO layout it held 6 of the 11.
     - medium
     - ``make check-eco`` lists every box of an added cell or a changed wire,
       and the DRC draws of ``make drc-seeds-eco`` are chosen so that every
       changed window is checked; ``flow/drc_windows.py`` names each changed
       window and fails on one left unchecked.
     - ``make drc-seeds-eco`` on both grades (run ``eco_drc``)
   * - DR-27
     - The rewritten expression moves the sign-off's mutant draw in
       ``escalation_control``, and the new term is not covered by the
       released testbench: with the term taken out, every run of the locked
       testbench still passes.
     - medium
     - CI runs lock, design, bench, coverage and mutants on
       ``ldpc_decoder_eco``, and the directed cases catch the term taken out.
     - CI; run ``eco_record`` (coverage and mutants)
   * - DR-28
     - A frame cut short by TLAST on an even column 2m writes column 2m + 1
       too, with a copy of column 2m (hard data) or a held column (soft
       data), where the Interface specification said that the columns not
       written keep stale data.
     - low
     - The macros have no write mask, and keeping the odd column would take a
       read-modify-write past any ECO. The Interface specification now gives
       what the block writes, and why it does no harm: the columns that the
       frame did not give hold no data of the codeword either way, and the
       framing error is counted.
     - bench run test=errors of ``eco/bench.patch`` (TLAST on hard columns
       68, 0 and 110, and on column 68 of soft plane 1)
   * - DR-29
     - The first ECO took the held term from the sreq_ready net behind its
       pin buffer. A net whose pins change is routed again whole, so the
       reroute ran from the pin on the south edge, and the ECO touched 15
       windows of the die in release 1.0, two of them on the edge row that
       the draws seldom hold. Its new nets also took M7.
     - low
     - The held term is an AND of the inverted copies of sreq_valid and
       sreq_ready beside the register, and the nets that the edit makes or
       moves are routed on M2 to M6, so that the ECO touches 11 windows in
       each grade and no layer from M7 up.
     - ``make check-eco``; the frozen layers of ``ldpc_decoder_eco`` and
       ``ldpc_decoder_fast_eco``
   * - DR-30
     - On an empty ``build/``, ``make signoff`` ran release 1.0's ECO sign-off
       before the patched copies existed, and it failed on missing files. The
       Makefile named the patched synthesis as a prerequisite of
       ``signoff-grade`` and ``release`` above the line that set it, so make
       read an empty prerequisite. Builds in place and CI, which writes the
       copies first, did not show it.
     - medium
     - The ECO's names are set ahead of every rule, and ``signoff-eco``, now a
       target of its own, depends on the patched synthesis.
     - run ``eco_clean`` (the failure), run ``eco_clean_eco`` (``make
       signoff-eco`` with ``build/eco/`` removed, ``SIGNOFF PASS``) and run
       ``eco_clean_whole`` (one clean ``make signoff``, all six sign-offs
       ``SIGNOFF PASS``)
   * - RD-1
     - The planned row (weight 0, weight 1, hard, decision, west to east) under
       release 1.0's fixed orientations puts weight 0's 521 pins on the die's
       west edge, with one M5 track over them and their clock buffer off the
       die, and mirrored pairs turn the decision pins west instead.
     - high
     - The order, the orientations and the channel count are chosen from
       trial placements of five rows, every pin edge facing a channel or the
       logic east of the rows. The floorplan step stops on a macro with its
       pins on the die's edge or against another macro, and the floorplan
       check names each macro's pin side.
     - runs ``rect_row_A`` to ``rect_row_E`` (row lengths 164.8 and
       180.8 um); ``make OUTLINE=rectangle check-floorplan`` and its
       self-test
   * - RD-2
     - The plan's reason misread the ports. The load writes one bus into the
       decision and hard planes, the decoder reads all four planes every even
       cycle and egress reads the decision plane on the decoder's read nets,
       so moving the decision macros does not take the decision plane's read
       and write-back nets out of the band.
     - medium
     - The specification gives the port map and picks the row from the nets
       across release 1.0's overflow band (``make net-cut``) and the path
       classes of the trial placements (``make path-classes``).
     - runs ``rect_row_A`` to ``rect_row_E``; the specification's section
       "Rectangle derivative"
   * - RD-3
     - The floorplan check, its self-test, the floorplan script, the pin check
       and the window report assumed release 1.0's die and keep-out, and a
       build through the grade setting would synthesize the frozen RTL and
       add an ECO layout.
     - medium
     - ``OUTLINE=rectangle`` reads ``flow/outline_rectangle.tcl`` in every
       step and own check, builds from the patched synthesis into
       ``build/rectangle`` and makes no ECO layout. The floorplan check and
       the window report know an outline without a keep-out, the views are
       checked against the derivative's own DEF, and
       ``make check-release-layouts`` rebuilds releases 1.0 and 1.1 and
       compares their six DEFs with the recorded sums.
     - run ``release_layouts_1`` (six DEFs equal after the shared scripts
       changed); ``make OUTLINE=rectangle check-floorplan-selftest``
   * - RD-4
     - Sizing on the placed netlist gives 45,019 um2, larger than release
       1.0, and freezing at the first full pass is late for RTL that is
       already frozen.
     - medium
     - The die follows from the synthesized patched netlist before the first
       layout: 539 rows while it stays at or below 20,331.8 um2. The
       floorplan step stops if one row fewer would hold it, and the
       derivative's configuration narrows the die area to that die within the
       limits' 538 to 540 rows.
     - run ``rect_outline``; the ``die_area_um2`` goal of
       ``ldpc_decoder_rectangle``
   * - RD-5
     - A hold margin above 10 ps in the flow while the recovery keeps back a
       fixed 10 ps lets the recovery spend slack that sign-off does not see.
     - low
     - The recovery keeps back the flow's own hold margin. The margin comes
       from the flow's and sign-off's hold slack at FF compared endpoint by
       endpoint on one database (``make hold-compare``): at most 7.7 ps
       apart on the first routed derivative, so 8 ps.
     - run ``rect_hold_compare``
   * - Outline not built
     - A smaller die that keeps the keep-out, at 38,000 um2, would start the
       patched netlist at 56.6%, past the 48% limit. A die with the keep-out
       held to 48% is 0.3% smaller than release 1.0's before rounding, and on
       the row grid it is release 1.0's own 555 rows.
     - none
     - The derivative drops the keep-out instead, which saves 2,552 um2 an
       instance at 47.94%.
     - the specification's section "Rectangle derivative", "Outline"
