==============
Hand-off views
==============

``make handoff`` built the hand-off views from the layout of run ``rtl_freeze``
(``build/results/6_route``, DEF SHA-256 ``5813ab1a…``) with ``HANDOFF_STAGE = 6_route``,
and ``check-handoff`` passed on them. The whole target took 57 s on 4 threads from an empty
``build/handoff/``: 4 s for the GDS, LEF and netlist, 11 s for each corner's Liberty, SPEF
and SDC, and 20 s for the check. ``make check-handoff-selftest`` took 27 s. The clock figures of
``doc/integration.rst`` come from this run.

::

    lef: 445 of 445 items agree with the DEF (444 pins, 1757 shapes, and the size)
    timing ss: 58 checks of 29 ports, largest gap 0.54 ps (at most 2)
    timing tt: 58 checks of 29 ports, largest gap 0.31 ps (at most 2)
    timing ff: 58 checks of 29 ports, largest gap 0.24 ps (at most 2)
    check_handoff: 619 passed, 0 missed

Nominal delay arcs
==================

The first check timed the Liberty view in its wrapper without derates, and every sampled
output missed, while every input agreed to 0.01 ps::

    MISS  timing ss: egress egr_axis_tvalid late clock-to-output slack 127.4 ps in the
    Liberty, 99.7 ps flat, +27.7 ps (at most 2)
    check_handoff: 529 passed, 90 missed

The gaps (9.4 to 27.7 ps, larger at SS) were about 5 % of each output's whole
clock-to-output, with the view's late arrivals earlier and its early arrivals later than
flat. The view's setup and hold arcs hold the block's
derates, and its delay arcs are nominal, so they take the timing session's cell derate
as any cell's do. The wrapper session now reads ``constraints/derates.sdc`` as the chip's
timing would, and ``doc/integration.rst`` says which arcs hold the derates.

.. list-table::
   :header-rows: 1

   * - Largest gap (ps)
     - SS
     - TT
     - FF
   * - Liberty without the session's derate
     - 27.7
     - 20.8
     - 17.2
   * - Liberty with it
     - 0.54
     - 0.31
     - 0.24

Other findings
==============

* A view written at FF with the board driver (``BUFx2_ASAP7_75t_R``) on every input,
  the clock pins among them, came out within 0.24 ps of the one without it on every
  sample. The router's model writer did not count the driver here. The views are
  written without it all the same.
* ``set_layer_rc`` on M8 and M9 left the SPEF unchanged to the byte, since no signal
  wire runs there, so the scripts do not set it.
* The mean core_clk latency that the views' session measures at SS (230.7 ps) equals
  ``mean_clock_arrival`` under the same constraints (230.673 ps). Timed flat at SS,
  the hand-off SDC left the sampled outputs 6.1 to 7.6 ps less slack than the sign-off
  SDC, which removes the common clock path's pessimism against its reference register
  and has the board driver on the clock pin. The inputs differed by the board driver's
  delay and slew (up to 80 ps on ``ing_axis_tvalid``).
* OpenROAD read the LEF, the SS Liberty, the wrapper and the SS SDC and gave the same
  slacks as the router on eight checks (``ing_axis_tdata[0]``, ``apb_psel``,
  ``egr_axis_tvalid``, ``scan_out[15]``), within 0.01 ps.
* No path runs from an input or to an output through an SRAM, and no port of one clock
  has an arc to the other.

Bad inputs
==========

``make check-handoff-selftest`` gave the check a LEF with ``apb_clk`` moved by one M5 track
(0.048 um) and the SS Liberty in the place of the FF one. The check failed, with::

    MISS  lef: pin apb_clk shapes differ, LEF only [('M5', 196944, 0, 196968, 84)], DEF only
    [('M5', 196896, 0, 196920, 84)]
    MISS  timing ff: apb apb_prdata[0] early clock-to-output slack 196.2 ps in the Liberty,
    62.4 ps flat, +133.8 ps (at most 2)
    check_handoff: 561 passed, 58 missed

The slow view in the fast place gave 57 of the 58 FF checks gaps of up to 273 ps, with
the early clock-to-outputs 126 to 153 ps late, which would hide hold misses at the chip.

Not checked
===========

The obstructions, the GDS (a copy of the signed-off one), the SPEF against another
extraction, the budgets of the SDC against the specification, the reset pins and the
shift mode are not compared. Only the router and OpenROAD have read the views. The views
are of ``6_route``, not of the leakage-recovered layout, which will need the run again.

Shift views and the SDC check
=============================

Run ``handoff_shift``: ``make handoff``, ``make check-handoff-selftest`` and ``make
check-handoff-sdc-selftest`` at commit d1550ea, on the recovered layout of run
``closure`` (``build/results/7_recover``, whose DEF is byte-identical to that run's),
4 threads a session.

The func views written again by the new script (one session per corner and mode) were
byte-identical to those of run ``closure``: Liberty, SDC, SPEF and clock report at SS,
TT and FF. The shift sessions read ``constraints/integration_shift.sdc`` and the func
SPEF of their corner; their clock reports equal the func ones. ``check-handoff`` then
passed in both modes, 805 items against 619 before::

    lef: 445 of 445 items agree with the DEF (444 pins, 1757 shapes, and the size)
    timing ss: 58 checks of 29 ports, largest gap 0.62 ps (at most 2)
    timing tt: 58 checks of 29 ports, largest gap 0.69 ps (at most 2)
    timing ff: 58 checks of 29 ports, largest gap 0.35 ps (at most 2)
    timing shift_ss: 62 checks of 31 ports, largest gap 0.62 ps (at most 2)
    timing shift_tt: 62 checks of 31 ports, largest gap 0.38 ps (at most 2)
    timing shift_ff: 62 checks of 31 ports, largest gap 0.30 ps (at most 2)
    check_handoff: 805 passed, 0 missed

In shift every sample has a path, the functional inputs too, since the scan flops keep
their data pins' checks. Each reset pin's worst setup path runs through the asynchronous
clear of a reset register to an output of its domain (``core_rst_n`` to ``sreq_valid``,
``apb_rst_n`` to ``apb_pready``, 7,170 and 5,799 ps of slack at SS), and the views model
it within 0.4 ps.

``check-handoff-sdc`` compared the block's own constraints of each mode with the
integration SDCs and the written views::

    sdc: 16 commands of the sign-off constraints against the integration SDC (sources
    outside the project, not compared: /opt/signoff/sdc.tcl; read apart by both:
    derates.sdc; left out on purpose: set_driving_cell; added: 1)
    sdc ss: 872 port budgets (port bit and side) against the view, largest gap 0.00 ps
    check_handoff sdc: 2647 passed, 0 missed
    sdc: 12 commands of the sign-off constraints against the integration SDC (...)
    sdc shift_ss: 876 port budgets (port bit and side) against the view, largest gap 0.00 ps
    check_handoff sdc: 2655 passed, 0 missed

TT and FF gave the same lines. The budgets are 436 data port bits with a -max and a
-min each, and in shift the two reset pins as well. The file that defines
``at_mean_arrival`` is the sign-off installation's and is not compared; the check only
reads which clock each call names.

Bad inputs: ``check-handoff-sdc-selftest`` set the setup uncertainty to 20 ps in a copy
of the integration SDC, moved the egress ``-max`` delays of the SS view by 10 ps and
dropped the ``-min`` delay of ``apb_rst_n`` from the SS shift view. The check failed
with, among 168 misses::

    MISS  sdc: 'set_clock_uncertainty -setup 20 [all_clocks]' stands 1 times in the
    integration SDC, 0 times in the sign-off constraints
    MISS  sdc ss: egr_axis_tdata[0] output -max budget 410.0 ps on core_clk in the view,
    400.0 ps on core_clk in the sign-off constraints
    MISS  sdc shift_ss: apb_rst_n input -min budget None in the view, 0.0 in the sign-off
    constraints

``check-handoff-selftest`` now also passes the FF func Liberty off as the FF shift one.
The check failed on 10 shift checks, the reset paths among them, for example::

    MISS  timing shift_ff: apb apb_pready late clock-to-output slack 7853.1 ps in the
    Liberty, 5890.4 ps flat, +1962.7 ps (at most 2)
    check_handoff: 738 passed, 67 missed

Not checked: a capture cycle (``test_mode`` high, ``scan_en`` low), which is no
signed-off mode and has no view, and arcs from ``scan_en`` and ``test_mode``, which each
view holds constant.
