==========================
Floorplan check, bad input
==========================

``check_floorplan.py`` was run on a copy of ``build/results/3_place.def`` from run
``first_real_netlist`` in which ``u_slot0.u_decision.u_macro`` was turned from ``FN``
(MY) to ``N`` (R0), which points its pins away from the channel::

    MISS  macros: u_slot0.u_decision.u_macro faces its channel
    1536 passed, 1 missed

It exited with 1. On the untouched DEF it passed all items and exited with 0.

Since the outline was frozen, the check also holds the die to the frozen size in the
flow settings. ``make check-floorplan-selftest`` widens the placed DEF's die area to
300.240 um and expects::

    MISS  outline: die 300.240 x 149.850 um, frozen at 299.700 x 149.850 um
    1529 passed, 11 missed

The other ten misses follow from the wider die (row span, aspect ratio and the keep-out's
blockages, which no longer sit at the new corner). No other tampered input was tried.
