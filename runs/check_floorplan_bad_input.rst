==========================
Floorplan check, bad input
==========================

``check_floorplan.py`` was run on a copy of ``build/results/3_place.def`` from run
``first_real_netlist`` in which ``u_slot0.u_decision.u_macro`` was turned from ``FN``
(MY) to ``N`` (R0), which points its pins away from the channel::

    MISS  macros: u_slot0.u_decision.u_macro faces its channel
    1536 passed, 1 missed

It exited with 1. On the untouched DEF it passed all items and exited with 0. No other
tampered input was tried.
