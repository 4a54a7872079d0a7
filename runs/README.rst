====
Runs
====

Each row is one run of ``make ci-flow`` on the RTL named, at SS with ideal clocks,
scan flops, clock gates, derates and uncertainty in. Hold is before any repair and only
indicative. Overflow is the global route estimate after legalization with a 0.3
capacity adjustment on M2 to M7. DRC is not run before detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Cell area (um2)
   * - ``first_real_netlist``
     - placed, stitched, legalized
     - 12.1
     - 0.0
     - 19.6
     - 749
     - not run
     - 21,347 (with macros and taps)
   * - ``trial_netlist`` (commit c5be7eb)
     - placed, stitched, legalized
     - 1.0
     - 0.0
     - 21.4
     - 1,516
     - not run
     - 21,449 (with macros and taps)

Records
=======

* ``first_real_netlist.rst``: the first pass of the real RTL, and the reset bypass.
* ``trial_netlist.rst``: the placed trial netlist with the whole RTL, its worst paths
  and overflow.
* ``check_floorplan_bad_input.rst``: the floorplan check on a tampered DEF.
* ``scan_shift_sim.rst``: the shift through every chain of the placed netlist, and its bad
  inputs.
* ``reset_sim.rst``: control outputs after the resets, the unknown ``ing_axis_tready`` of the
  placed netlist, and a bad RTL copy.
