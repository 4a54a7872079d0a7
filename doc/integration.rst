===========
Integration
===========

``ldpc_decoder`` is delivered to the chip as a hard block, a flat ASAP7 layout of
299.700 x 149.850 um with eight ``fakeram7_64x256`` SRAMs, two clocks (core_clk at
889 ps, apb_clk at 5 ns), one supply pair on M9 and an eFuse keep-out in its north-east
corner. Release 1.1 adds a 1.2 GHz grade of the same block at 833 ps, whose differences
are in the section "1.2 GHz grade". Its ports and their behaviour are given in the
Interface specification. Release 1.2 was a functional ECO of both grades, and release 1.3
lays both grades out again from the RTL that carries release 1.2's fix and a second one
(section "Errata"), with the pins and the LEF of release 1.0. The section "Release 1.3"
gives the figures that changed; the other sections give release 1.0's figures, from the
runs that they name. A derivative without the keep-out for the instances away from the
eFuse bank is described in the section "Rectangle derivative"; it is not released.

The views are built by ``make handoff`` into ``build/handoff/`` from the leakage-recovered
layout (``build/results/7_recover``), which ``HANDOFF_STAGE`` names in the Makefile.
Release 1.2 made them from its ECO layout (``build/results/8_eco`` at ``beef9e1``).

Views
=====

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``ldpc_decoder.gds``
     - the signed-off layout, with the SRAMs as empty cells
     - copied from the stage's GDS
   * - ``ldpc_decoder.lef``
     - abstract with the outline, the signal and supply pins, and every used layer closed over the
       whole outline
     - ``write_abstract_lef -bloat_occupied_layers`` (``flow/abstract.tcl``)
   * - ``ldpc_decoder.v``
     - netlist of the layout, without supply connections
     - ``write_verilog`` (``flow/abstract.tcl``)
   * - ``ldpc_decoder_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the block as one cell, ``ldpc_decoder``, in ps and fF, functional mode
     - ``write_timing_model`` (``flow/handoff.tcl``)
   * - ``ldpc_decoder_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the same cell in shift mode, for the chip's scan timing
     - ``write_timing_model`` (``flow/handoff.tcl``)
   * - ``ldpc_decoder_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of every net of the layout
     - ``extract_parasitics``, ``write_spef`` (``flow/handoff.tcl``)
   * - ``ldpc_decoder_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``
     - the block's clocks, exceptions and port budgets in plain numbers, functional mode
     - ``flow/handoff.tcl`` from ``constraints/integration.sdc``
   * - ``ldpc_decoder_shift_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``
     - the same for shift mode, with the reset pins' budgets
     - ``flow/handoff.tcl`` from ``constraints/integration_shift.sdc``
   * - ``clocks_ss.rpt``, ``_tt.rpt``, ``_ff.rpt`` (and ``clocks_shift_*.rpt``)
     - clock arrivals at the registers and SRAMs, from which the tables below are taken
     - ``flow/handoff.tcl``
   * - ``ldpc_decoder_vt_leakage.rpt``
     - cells by threshold flavour on the closed and the recovered layout, and leakage and
       power at TT on the workload's activity before and after the recovery
     - the Makefile's ``handoff-report``, from the reports of ``check-vt-share``,
       ``check-vt-mix`` and ``check-leakage``

The corners are those of the kit's libraries:

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

Each corner's Liberty and SPEF are written in a session of their own, a process that
make starts for that corner and mode alone, in which only that corner's cell libraries
are loaded, so that no arc of another corner can enter the view. The shift session of a
corner reads the SPEF that the func session of that corner wrote.
No driving cell is set on any port when the views are written, so that the chip's timing
counts only its own drivers and clock tree. ASAP7 has one set of extraction rules, so the three SPEF files carry the same
parasitics and differ only in the last digit of a few hundred values.

Outline and pins
================

The outline starts at (0, 0), and the die and the core are the same rectangle. Every pin lies on the outline. Signal pins are
0.024 um wide and 0.084 um deep, on M4 on the west and east edges and on M5 on the south
edge. The north edge has no signal pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - ``ing_axis_*`` (141 in, ``ing_axis_tready`` out)
     - west
     - M4
     - 142
     - y = 47.916 to 93.900
   * - ``egr_axis_*`` (162 out, ``egr_axis_tready`` in)
     - east
     - M4
     - 163
     - y = 26.412 to 83.148
   * - ``core_clk``
     - south
     - M5
     - 1
     - x = 165.996
   * - ``apb_clk``
     - south
     - M5
     - 1
     - x = 196.908
   * - ``core_rst_n``, ``apb_rst_n``
     - south
     - M5
     - 2
     - x = 180.300, 183.564
   * - ``apb_p*`` (47 in, 34 out)
     - south
     - M5
     - 81
     - x = 166.092 to 210.252
   * - ``sreq_*`` (17 out, ``sreq_ready`` in)
     - south
     - M5
     - 18
     - x = 169.836 to 200.652
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - 32
     - x = 166.572 to 298.860
   * - ``scan_en``, ``test_mode``
     - south
     - M5
     - 2
     - x = 168.108, 181.836
   * - ``VDD``, ``VSS``
     - whole outline
     - M9
     - 14 straps each
     - see Supply

Positions are pin centres along the edge. Every pin position is in the LEF, which
``check-handoff`` compares with the DEF.

Clocks
======

core_clk (889 ps) and apb_clk (5 ns) are asynchronous to each other, and every path
between them inside the block ends on a synchronizer or a held handshake register. Each
clock pin drives its own tree, whose root buffer stands beside the pin. The block's
uncertainty is 25 ps for setup and 8 ps for hold on both clocks.

The table gives the clock arrival at the block's registers, measured from an edge at the
clock pin with no slew and counted with the block's derates (5 % early and late). The
latency is the midpoint of the mean early and the mean late arrival, which is the mean
clock arrival that the port budgets count from. The SRAM clock pins are fed 40 ps ahead
of the registers at SS on purpose and are given apart. The last column is the view's
``min_clock_tree_path`` and ``max_clock_tree_path`` at a clock slew of 0 ps, the
insertion delay that a chip's clock tree reads from the Liberty.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Registers
     - Early arrival (ps)
     - Late arrival (ps)
     - Latency (ps)
     - SRAM clock pins, late (ps)
     - View, min and max (ps)
   * - SS
     - core_clk
     - 8,738
     - 196.3 to 223.8, mean 211.0
     - 227.8 to 262.4, mean 247.5
     - 229.3
     - 191.4 to 218.6
     - 176.7, 249.9
   * - SS
     - apb_clk
     - 462
     - 141.7 to 146.8, mean 144.3
     - 164.3 to 172.3, mean 169.2
     - 156.8
     -
     - 149.1, 164.1
   * - TT
     - core_clk
     - 8,738
     - 154.8 to 175.9, mean 165.8
     - 178.8 to 203.9, mean 193.1
     - 179.5
     - 152.7 to 174.2
     - 141.2, 194.2
   * - TT
     - apb_clk
     - 462
     - 109.0 to 117.6, mean 112.7
     - 128.2 to 135.0, mean 131.2
     - 121.9
     -
     - 114.8, 128.5
   * - FF
     - core_clk
     - 8,738
     - 133.2 to 152.7, mean 142.5
     - 153.7 to 176.3, mean 165.3
     - 153.9
     - 132.8 to 151.3
     - 122.9, 167.9
   * - FF
     - apb_clk
     - 462
     - 92.0 to 102.9, mean 96.4
     - 107.3 to 117.9, mean 111.7
     - 104.0
     -
     - 96.8, 112.3

Sign-off gave a mean core_clk latency of 242.0 ps at SS on the same layout (run
``closure``). That figure includes the board driver on the clock pin, which the views
leave to the chip's own tree. The registers' late arrivals spread over 34.6 ps at SS,
within the block's limit of a tenth of the period.

The views give core_clk a ``minimum_period`` of 879.1 ps at SS, 632.5 ps at TT and
502.0 ps at FF, from the block's register paths, the SRAM paths among them. The leakage
recovery spent the setup margin down to the 10 ps that it keeps back, so the SS figure
lies close to the 889 ps period. It rests on the SRAM's typical view and is an estimate.

Port budgets
============

Each interface has a budget for the time spent outside the block, the same for inputs
and outputs, counted from the mean clock arrival at the block's registers. The least
delay outside is 0 in every case, so the block meets hold at its ports without help from
outside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ps)
   * - ``ing_axis_*``
     - core_clk
     - 450
   * - ``egr_axis_*``
     - core_clk
     - 400
   * - ``sreq_*``
     - core_clk
     - 350
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - core_clk
     - 350
   * - ``apb_p*``
     - apb_clk
     - 2,000
   * - ``scan_in[15]``, ``scan_out[15]``
     - apb_clk
     - 2,000

An input may arrive at most its budget after the registers' mean late clock arrival,
and not before their mean early arrival. An output is required its budget before the
mean early arrival and must hold past the mean late arrival. The block's own
constraints express this with a reference register near the mean. The hand-off SDC
states it in numbers relative to an ideal edge at the clock pin, one file for each
corner, so that it sources nothing. At SS the ingest inputs, for example, get
``-max 697.5`` (450 + 247.5) and ``-min 211.0``, and the egress outputs ``-max 189.0``
(400 - 211.0) and ``-min -247.5`` (run ``closure``).

The budgets are written twice: in the block's constraints (``constraints/interfaces.sdc``,
and the reset budgets of ``constraints/shift.sdc``) and in the table of
``flow/handoff.tcl`` that writes the hand-off SDCs. ``make check-handoff-sdc``, run by
``make handoff``, reads both and exits 1 where they part: each port bit's budget in each
written SDC, once the mean arrival that its comment gives is taken off, must equal the
block's own within 0.1 ps; those means must equal the clock report's; every command of
the block's constraints other than the budgets must stand in the integration SDC in plain
form (the board driver left out, ``set_propagated_clock`` added, the derates read apart);
and every data port must have a budget for both sides. On the views of this commit it
compared 872 port budgets at each corner in func and 876 in shift and found no
difference. ``make check-handoff-sdc-selftest`` changes the setup uncertainty in a copy of
the integration SDC, moves the egress budget in a copy of the SS view by 10 ps and drops
a reset budget from the SS shift view, and passes only if the check fails on all three.

Timed flat on the layout at SS, the hand-off SDC leaves every sampled output 6.1 to
7.6 ps less slack than the sign-off SDC (run ``handoff_views``). Sign-off's reference
register shares part of the clock path with the launching register, whose pessimism it
removes, and its clock pin has the board driver. Inputs differ by the board driver's
delay and slew, which the chip's own driver replaces.

Timing views
============

Each Liberty file holds one cell, ``ldpc_decoder``, with setup and hold arcs on every
timed input, rising-edge arcs on every output, the clock tree paths, pulse widths and
the minimum period on both clock pins, and the pin capacitances. Outputs carry two arcs
each, and the one with ``sdf_cond`` holds the early times. The tables of the outputs start
at their internal net's capacitance (up to 50.6 fF), so the chip's load adds to it.

The setup and hold arcs already hold the block's derates (5 % on cells and nets, 10 % on
the SRAM). The delay arcs, the clock-to-outputs among them, are nominal at their corner
and take the chip's cell derate like those of any cell. With a derate other than 5 %
the setup and hold arcs stay at the block's.

The views ``ldpc_decoder_<corner>.lib`` model the functional mode (``scan_en`` and
``test_mode`` at 0); ``scan_en``, ``test_mode`` and the unread inputs
(``apb_paddr[1:0]``, ``apb_pwdata[31:28]``) have no arc there. The views
``ldpc_decoder_shift_<corner>.lib`` model the shift mode (both at 1, both clocks at
10 ns), in which the scan ports are the paths that count and the reset pins are
synchronous inputs with setup and hold arcs; each reset also reaches the outputs of its
domain's reset registers through their asynchronous clear. No input reaches an output without a register. No port has an arc to the clock of
the other domain. The model leaves out exceptions given with ``-to``, which are the
clock crossings, all inside the block.

Resets
======

Both resets are active low and asynchronous. Each is synchronized in its own domain for
assertion and release, so any port changes only at an edge of its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Least low time
   * - ``core_rst_n``
     - core_clk
     - 4 core_clk cycles alone, and 4 apb_clk cycles (20 ns) from the assertion of
       ``apb_rst_n`` when both are asserted together, power-up included
   * - ``apb_rst_n``
     - apb_clk
     - 4 apb_clk cycles

Each reset pin feeds only the first flip-flop of its synchronizer, so its path is held to
one core period (``set_max_delay 889 -ignore_clock_latency``) and has no hold check. The
functional views carry a setup arc from each reset pin to its clock, which
``check-handoff`` does not compare; in the shift views the reset pins are compared. The behaviour of the ports during and after each reset is in the Interface
specification.

Scan
====

Every flip-flop but those of the two reset synchronizers is on one of 16 chains. The scan
flip-flops give only QN, so every chain inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
   * - ``scan_in[14:0]`` to ``scan_out[14:0]``
     - core_clk
     - 582 or 583
   * - ``scan_in[15]`` to ``scan_out[15]``
     - apb_clk
     - 460

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - core_clk 889 ps, apb_clk 5 ns
   * - shift
     - 1
     - 1
     - both 10 ns

In shift mode ``test_mode`` bypasses each reset synchronizer, and the tester drives the
reset pins as synchronous inputs of their own clock with a budget of 2.0 ns. Both modes
are signed off, and each has its views: ``ldpc_decoder_<corner>`` for func and
``ldpc_decoder_shift_<corner>`` for shift, where the scan ports keep the budgets above.

Supply
======

``VDD`` and ``VSS`` are the only supplies. Their pins are the block's M9 straps, 1.6 um
wide on a 21.6 um pitch, which run the full height of the block:

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps
     - First strap (x, um)
     - Last strap (x, um)
   * - VDD
     - 14
     - 4.8 to 6.4
     - 285.6 to 287.2
   * - VSS
     - 14
     - 1.6 to 3.2
     - 282.4 to 284.0

The supply pins also hold small shapes on M1, M2, M5, M6 and M8 where the block's rails
and straps end at its edge. They are no connection points for the chip.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, over the SRAMs too
     - 0.12
     - 5.4
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - vertical straps, stopping at the keep-out
     - 0.544
     - 10.8
   * - M8
     - horizontal mesh over the whole block
     - 1.6
     - 21.6
   * - M9
     - vertical mesh over the whole block, the supply pins
     - 1.6
     - 21.6

The abstract closes M8 and M9 over the whole outline apart from the pins, so the chip's
grid joins the block only on the M9 straps. It can do so with straps on the Pad layer
that cross them and drop V9 vias onto them, or with its own M9 straps laid on the
block's, which then have to share their x positions. The block's M8 mesh is its own.

Sign-off read a static drop of 0.89 % (6.3 mV) on the recovered block (run ``closure``), fed at
the M9 pins, against the block's limit of 2 %. It was taken at the workload's power at TT,
72.7 mW with 44.6 mW of it in the SRAMs, and 2 mW more for each SRAM as the limits file sets. The SRAM power rests on its typical view and is an estimate. The chip's drop up to the M9 pins comes on top of the block's share.

eFuse keep-out
==============

The square from x = 249.750 to 299.700 um and y = 99.900 to 149.850 um (49.950 um on a
side) is kept for the eFuse bank. It holds no cell, no pin and no shape on M1 to M7.
The M8 and M9 mesh passes over it. The abstract closes every layer over the whole
outline, the keep-out included, so a chip that needs routing there has to open it by
hand from the GDS, which holds nothing below M8 in the square.

1.2 GHz grade
=============

Release 1.1 adds a faster speed grade of the same block: core_clk at 833 ps instead of
889 ps, from the same RTL, macros, outline, keep-out and pins. ``make GRADE=fast handoff``
builds its views into ``build/fast/handoff/`` from the grade's recovered layout
(``build/fast/results/7_recover``), and from release 1.2 on from its ECO layout
(``build/fast/results/8_eco``), named ``ldpc_decoder_fast*`` so that they cannot be
taken for release 1.0's: ``ldpc_decoder_fast.gds``, ``.lef`` and ``.v``,
``ldpc_decoder_fast_<corner>.lib``, ``.spef`` and ``.sdc``,
``ldpc_decoder_fast_shift_<corner>.lib`` and ``.sdc``, the clock reports and
``ldpc_decoder_fast_vt_leakage.rpt``. The cell in every Liberty and the module of the
netlist stay ``ldpc_decoder``, so a chip takes one grade or the other, never both. The
figures below come from run ``grade_views`` (run record "Speed grade").

What stays the same for the chip:

* the footprint, the pins and the LEF: the grade's routed die and its 444 pins with
  their 1,757 shapes equal release 1.0's (``make GRADE=fast check-grade-pins``), and its
  LEF abstract is byte-identical to release 1.0's;
* the supplies, the M8/M9 grid and its pins, and the eFuse keep-out;
* apb_clk at 5 ns, the uncertainty, the shift mode at 10 ns and the APB budgets;
* the 16 scan chains and their lengths (582 or 583 flip-flops). The order of the
  flip-flops in each chain follows each grade's own placement, so the chip's test
  patterns are made from the grade's own netlist and chain report.

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - 1.2 GHz grade
   * - core_clk period, crossing and reset bounds
     - 889 ps
     - 833 ps
   * - Budgets: ingest, egress, soft-read request and core scan ports
     - 450, 400, 350, 350 ps
     - 422, 375, 328, 328 ps
   * - core_clk latency at SS, TT, FF (views, midpoint of the mean early and late
       register arrival)
     - 229.3, 179.5, 153.9 ps
     - 257.5, 198.8, 167.9 ps
   * - core_clk register arrivals at SS, early and late
     - 196.3 to 223.8, 227.8 to 262.4 ps
     - 219.1 to 249.3, 252.4 to 286.7 ps
   * - SRAM clock pins at SS, late
     - 191.4 to 218.6 ps
     - 219.3 to 250.5 ps
   * - apb_clk latency at SS, TT, FF
     - 156.8, 121.9, 104.0 ps
     - 152.1, 117.9, 100.2 ps
   * - core_clk ``minimum_period`` of the views at SS, TT, FF (an estimate, on the SRAM's
       typical view)
     - 879.1, 632.5, 502.0 ps
     - 822.9, 595.3, 479.0 ps
   * - Power at TT on the workload (sign-off, recovered layout)
     - 72.7 mW, leakage 1.085 mW
     - 77.2 mW, of it 46.8 mW in the SRAMs, leakage 1.103 mW
   * - Vt mix of the recovered layout (SLVT, LVT, RVT)
     - 1.3, 14.4, 84.3%
     - 2.8, 26.9, 70.3%

The grade's hand-off SDCs are written from the same ``integration.sdc`` and
``integration_shift.sdc`` with the grade's ``grade.sdc``, so they read 833 ps wherever
release 1.0's read 889 ps, and carry the grade's budgets counted from the grade's own
clock arrivals. A chip that moves from one grade to the other takes all of the grade's
Liberty, SDC and SPEF files together, and balances its tree against the grade's latency,
28 ps later at SS than release 1.0's. Inside the block, the grade's recovered layout keeps
+19.0 ps of setup at SS and +10.4 ps of hold at FF in func at sign-off (run
``grade_recovered_record``), with the same uncertainty and derates as release 1.0.

The grade's views passed ``make GRADE=fast check-handoff`` (805 items; largest Liberty
gap 0.58, 0.40 and 0.30 ps at SS, TT and FF in func, 0.65, 0.39 and 0.30 ps in shift) and
``make GRADE=fast check-handoff-sdc`` (872 port budgets a corner in func and 876 in
shift, no gap).

Release 1.3
===========

Release 1.3 replaces the views of release 1.2 for both grades. The layouts are built from
synthesis onward, from the RTL that mends the ingest's frame positions (Errata, "Frame
whose first beats are dropped") and carries release 1.2's soft-request fix. The figures
below come from runs ``r13_views`` and ``r13_recovered_record`` (run record "Frame
positions").

What stays the same for the chip:

* the outline, the keep-out, the supplies and the grid, and every pin: the floorplan
  places each pin at release 1.0's place, and both grades' LEF abstracts are
  byte-identical to release 1.0's (``make check-release-lef``);
* the function and every port's behaviour as the Interface specification gives them,
  apart from the mended case (Errata, "Frame whose first beats are dropped");
* the modes, clocks, uncertainty, derates, port budgets and the set of views.

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - 889 ps, release 1.2
     - 889 ps, release 1.3
     - 833 ps, release 1.2
     - 833 ps, release 1.3
   * - Netlist, SPEF and Liberty
     - ECO of release 1.0's layout
     - new layout, 14 more flip-flops
     - ECO of release 1.1's layout
     - new layout, 14 more flip-flops
   * - core_clk latency at SS, TT, FF (views)
     - 229.3, 179.5, 153.9 ps
     - 243.9, 190.0, 162.2 ps
     - 257.5, 198.8, 167.9 ps
     - 256.7, 198.9, 168.9 ps
   * - core_clk register arrivals at SS, early and late
     - 196.3 to 223.8, 227.8 to 262.4 ps
     - 208.4 to 234.0, 244.5 to 273.9 ps
     - 219.1 to 249.3, 252.4 to 286.7 ps
     - 213.7 to 250.8, 246.0 to 287.1 ps
   * - SRAM clock pins at SS, late
     - 191.4 to 218.6 ps
     - 185.8 to 237.8 ps
     - 219.3 to 250.5 ps
     - 208.9 to 231.1 ps
   * - apb_clk latency at SS, TT, FF
     - 156.8, 121.9, 104.0 ps
     - 124.7, 97.5, 83.7 ps
     - 152.1, 117.9, 100.2 ps
     - 141.7, 111.1, 95.9 ps
   * - core_clk ``minimum_period`` of the views at SS, TT, FF (an estimate)
     - 879.1, 632.5, 502.0 ps
     - 878.9, 642.5, 511.0 ps
     - 822.9, 595.3, 479.0 ps
     - 822.7, 598.8, 483.7 ps
   * - Power at TT on the workload (sign-off, hand-off layout)
     - 72.7 mW
     - 73.7 mW
     - 77.2 mW
     - 77.2 mW
   * - Vt mix of the hand-off layout (SLVT, LVT, RVT)
     - 1.3, 14.4, 84.3%
     - 1.4, 12.5, 86.1%
     - 2.8, 26.9, 70.3%
     - 2.9, 28.3, 68.9%

A chip balances its tree against the new latencies and takes the new Liberty, SDC and
SPEF files with the netlist; its test patterns come from the new netlist and chain
report, since the chains follow the new placement. Inside the block the recovered
layouts keep +17.3 ps of setup at SS and +7.7 ps of hold at FF in func at 889 ps, and
+16.8 and +8.3 ps at 833 ps (runs ``r13_recovered_record`` and
``r13_fast_recovered_record``). The views passed ``check-handoff`` (805 items, largest
Liberty gap 0.87 ps at 889 ps and 1.18 ps at 833 ps) and ``check-handoff-sdc`` (2,647
items in func and 2,655 in shift) on both grades.

Rectangle derivative
====================

Release 2.0 is to add ``ldpc_decoder_rectangle`` for the seven decoder instances that do
not sit under the controller's eFuse bank. The eighth instance, under the bank, keeps
``ldpc_decoder`` with its keep-out. The derivative is not released: its layouts, built at
``beef9e1`` from release 1.2's function, still carry the ingest fault of the Errata, and it
is laid out again from the mended RTL before its release. The figures of this section are
those of the layouts at ``beef9e1``. ``make OUTLINE=rectangle handoff`` builds the
derivative's views into ``build/rectangle/handoff/`` from its recovered layout
(``build/rectangle/results/7_recover``), named ``ldpc_decoder_rectangle*`` as the grade's
are named after the grade. A chip holds both blocks, so the LEF macro, the Liberty cell
and the netlist module are ``ldpc_decoder_rectangle`` too, and the two can be placed side
by side. The figures below come from run ``rect_views`` (run record "Rectangle
derivative").

What stays the same for the chip:

* the function of release 1.2, with the erratum below fixed in the netlist, and every
  port and its behaviour as the Interface specification gives them;
* the modes, clocks, uncertainty and derates, the port budgets and the hand-off SDCs,
  which are written from the same ``integration.sdc`` and ``integration_shift.sdc``;
* the set of views (GDS, LEF, netlist, and Liberty, SPEF and SDC for func and shift at
  SS, TT and FF), the supplies, and the grid's structure with its M9 pins;
* the pin sides and the order of the pins along each edge, which the floorplan check
  compares with release 1.0's: ingest on the west edge in the band between the macro
  rows, egress on the east edge, and APB, soft-read request, clocks, resets and scan on
  the south edge east of slot 0's macros. Only the positions differ, each edge's pins
  being spread evenly over its span;
* the 16 scan chains. The order of the flip-flops in each chain follows the derivative's
  own placement, so the chip's test patterns are made from its own netlist and chain
  report.

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (889 ps)
     - Derivative
   * - Outline
     - 299.700 x 149.850 um, 44,910 um2
     - 291.060 x 145.530 um, 42,358 um2
   * - eFuse keep-out
     - 49.950 um square in the north-east corner, blocked on M1 to M7
     - none, and M7 straps cross the whole die
   * - Macro row, west to east
     - decision, hard, weight 1, weight 0
     - weight 1, weight 0, hard, decision
   * - LEF macro, Liberty cell, netlist module
     - ``ldpc_decoder``
     - ``ldpc_decoder_rectangle``
   * - Ingest pins (west edge, M4)
     - y = 47.916 to 93.900 um
     - y = 48.012 to 97.548 um
   * - Egress pins (east edge, M4)
     - y = 26.412 to 83.148 um, under the keep-out
     - y = 0.108 to 145.404 um, the whole edge
   * - South pins (M5)
     - x = 165.996 to 298.860 um
     - x = 166.044 to 290.940 um
   * - core_clk latency at SS, TT, FF (views, midpoint of the mean early and late
       register arrival)
     - 229.3, 179.5, 153.9 ps
     - 243.0, 188.0, 158.9 ps
   * - core_clk register arrivals at SS, early and late
     - 196.3 to 223.8, 227.8 to 262.4 ps
     - 191.6 to 234.4, 222.2 to 276.7 ps
   * - SRAM clock pins at SS, late
     - 191.4 to 218.6 ps
     - 200.0 to 238.9 ps
   * - apb_clk latency at SS, TT, FF
     - 156.8, 121.9, 104.0 ps
     - 134.4, 104.5, 89.6 ps
   * - core_clk ``minimum_period`` of the views at SS, TT, FF (an estimate, on the SRAM's
       typical view)
     - 879.1, 632.5, 502.0 ps
     - 878.9, 646.8, 521.5 ps
   * - Power at TT on the workload (sign-off, hand-off layout), leakage
     - 72.7 mW, 1.085 mW
     - 73.1 mW, 1.088 mW
   * - Vt mix of the hand-off layout (SLVT, LVT, RVT)
     - 1.3, 14.4, 84.3%
     - 1.4, 12.8, 85.8%

Inside the block the derivative's recovered layout keeps +7.4 ps of setup at SS and
+4.4 ps of hold at FF in func at sign-off (run ``rect_recovered_record``), with the same
uncertainty and derates. A chip balances its tree against the derivative's own latency,
14 ps later at SS than release 1.2's, and takes the derivative's Liberty, SDC and SPEF
files for its seven instances. The views passed ``make OUTLINE=rectangle check-handoff``
against the derivative's own DEF (805 items; largest Liberty gap 0.53 ps, at SS) and
``check-handoff-sdc`` (2,647 items in func and 2,655 in shift, no gap).

Errata
======

Soft-read request raised after its decode ended
-----------------------------------------------

Releases 1.0 and 1.1 can raise a soft-read request for a codeword whose decode has
already ended. The case needs a request held on the port: codeword A's request waits
because the flash sequencer holds sreq_ready low, and codeword B, now decoding, decides
its own request behind it. If B's decode ends in cycle X and the sequencer takes A's
request in that same cycle X, sreq_valid rises again in X + 1 with B's tag and slot,
although the Interface specification withdraws a request whose decode ends before
sreq_valid rises.

What the chip sees:

* a useless soft read of B's pages, whose soft beats the block drops and counts
  (STATUS bit 2, COUNT_SOFT 31:16),
* the next codeword's request held behind it until the sequencer takes it.

The decode results are right, since B's status and data come from its own decode.
The case cannot occur on an idle port, because a request rises 7 cycles after its
sample and the earliest decode end after a sample is 16 cycles later. Where the
sequencer takes requests at once, it cannot occur either.

Release 1.2 removes the fault by a functional ECO on the recovered layouts of both
grades (``eco/rtl.patch`` on the released RTL, run record "Functional ECO"): a waiting
request rises only while its decode goes on. A request that rises in the cycle in which
its decode ends is still presented and transferred, as before. The ECO adds two gates
and changes no port, pin, register, scan chain or clock, and the LEF abstract of either
grade is byte-identical to release 1.0's. Release 1.2's views replace those of the same
grade whole, since the netlist, SPEF and Liberty files change with the ECO. From release
1.3 on the fix is part of the RTL that the layouts are built from.

Frame whose first beats are dropped
-----------------------------------

Releases 1.0 to 1.2 and the rectangle derivative's layouts keep a frame's position from
its stored beats alone. A frame whose first beats are dropped and whose later beats are
stored then writes those beats from column 0 instead of at their own columns, and its
TLAST on beat 127 counts a framing error (STATUS bit 3, COUNT_ERROR 31:16). Two cases
lead there:

* a soft frame whose first beats arrive before the codeword's soft request is
  transferred, which the block drops and counts (STATUS bit 2, COUNT_SOFT 31:16),
* a hard frame whose first beats arrive while its slot is still busy, which the block
  drops and counts as a load without a credit (STATUS bit 0, COUNT_ERROR 15:0).

The decode then runs on misplaced columns, and its egress frame and status are wrong.
A sequencer that sends soft data only after it takes the request, and a sender that keeps
the credit rule, never start such a frame. The case needs soft data sent before its
request is taken, or a hard frame begun without its credit. Release 1.3 mends it in the RTL: each slot and plane keeps its
own frame position, which every beat advances, stored or dropped (run record "Frame
positions"). A frame whose first stored beat has an odd column writes undefined data as
the even column of that word.

Early TLAST on an even column
-----------------------------

The Interface specification of releases 1.0 and 1.1 said that the columns that a frame
cut short by TLAST did not write keep stale data. On an even column 2m the block writes
column 2m + 1 too, with a copy, since its macros have no write mask. The specification
now says so. The decode of such a codeword is of no use either way, and its framing
error is counted.

Limits of the views
===================

* The SRAM has a typical timing view only. Its paths carry a 10 % derate at every corner,
  and every figure that rests on them (the minimum period, paths inside the block that
  start or end at an SRAM, the SRAM power) is an estimate. No port path runs through an
  SRAM.
* Inside the block, the recovered layout's worst slacks at sign-off are +13.6 ps for
  setup at SS and +2.1 ps for hold at FF in func (run ``closure``), with the block's
  uncertainty (25 ps setup, 8 ps hold) and derates. A chip that times the block flat,
  with its own derates, uncertainty or extraction, can read the inner paths a few ps
  differently, and the hold margin at FF is small.
* The IR drop is static, fed at the M9 pins, with no package or bump model and no
  switching current.
* The views model the two signed-off modes, func and shift. A capture cycle with
  ``test_mode`` high and ``scan_en`` low is no signed-off mode and has no view, and no
  view has an arc from ``scan_en`` or ``test_mode``, which are held constant in each.
* The obstructions and the M9 pins reach 9 to 23 nm beyond the outline at the south and
  north edges, as the rails do in the layout.
* The GDS has no SRAM layout: the SRAMs are empty cells, as in sign-off's LVS, where
  they are black boxes.
* The netlist and the SPEF name the block's own nets. A flat chip timing reads the SPEF
  with ``read_spef -path`` for the block's instance.

Checking the views
==================

``make check-handoff``, run by ``make handoff``, compares the views with the routed
block and exits 1 on any miss.

.. list-table::
   :header-rows: 1

   * - Item
     - Compared with
     - Tolerance
   * - LEF size, pin names, directions, layers and rectangles
     - the DEF's die area and pins
     - exact, to the nanometre
   * - Liberty setup and hold of sample inputs, late and early clock-to-output of
       sample outputs, at SS, TT and FF, in func and in shift
     - flat ``report_checks`` on the routed database, extracted afresh, with that
       corner's libraries alone, under the same mode's hand-off SDC
     - 2 ps

The samples are 29 ports: six of the ingest interface, six of the egress, four of the
soft-read request, seven of APB and six scan ports of both clocks, and in shift the two
reset pins as well. Both sides are timed
with the corner's hand-off SDC and the block's derates, and the Liberty side through a
wrapper that holds the block's cell alone, so the slacks differ only where the arcs do.
On the recovered layout in run ``closure`` the largest gap was 0.62 ps at SS, 0.69 ps at
TT and 0.35 ps at FF, from the output tables' interpolation in the load.
The tolerance of 2 ps is well below what the faults that the check is for would show:
in run ``handoff_views`` a lost derate moved the outputs by 9 to 28 ps and another
corner's libraries by up to 273 ps.

Not compared: the obstructions, the GDS, the SPEF, the netlist, the reset pins in func
and the ports outside the samples. The SDCs' budgets are compared by
``make check-handoff-sdc`` (see Port budgets).

``make check-handoff-selftest`` runs the check on a LEF with ``apb_clk`` moved by one
M5 track, on the SS Liberty passed off as the FF one, and on the FF func Liberty passed
off as the FF shift one. It passes only if the check fails on all three.
