================
Reset simulation
================

``make reset-sim`` runs one testbench on the RTL and on the placed netlist of commit
bc903a1 (place stamp ``c779dafb``), in the simulator's four states from X, with the APB
idle, ``egr_axis_tready``, ``scan_en`` and ``test_mode`` at 0 and the clocks at their
func periods. Both resets are low from time 0 for 4 periods of their clocks, then each
is applied alone once more for 4 periods. Each reset is asserted and released at a
falling edge of its clock. While a domain is in reset, ``ing_axis_tready``,
``egr_axis_tvalid`` and ``sreq_valid``, or ``apb_pready``, must be 0. From the second
edge after release, every control output of the domain must be 0 or 1 at each falling
edge, for 400 cycles after each reset. Each run took about a second.

Results
=======

.. list-table::
   :header-rows: 1

   * - Design
     - Core samples (in reset, after)
     - APB samples (in reset, after)
     - Unknown samples
     - Result
   * - RTL
     - 8, 4,957
     - 8, 873
     - 0
     - pass
   * - Placed netlist
     - 8, 4,957
     - 8, 873
     - 4,949, all of ``ing_axis_tready``
     - FAIL

The netlist run reports ``8890 ps: ing_axis_tready is x``, and the output stays
unknown to the end of the run at 4.41 us, through the later core and APB resets.

Cause
=====

The core reset ends at the edge at 4,890 ps. The register file's internal reset
asserts only at its second edge (7,500 ps), so the configuration request and the
sending register are first reset at 12,500 ps. In between, the core's request
synchronizer, acknowledge flop and ``need`` sample a request and an apply bit that
have not yet been reset, and ``need`` and then ``ing_axis_tready`` become unknown. The
register file answers the unknown ``need``, so the request stays unknown too. The RTL
run passes because an unknown condition in the RTL keeps ``need`` at 1.

This is a real hazard and not only pessimism of the gates. The RTL was also run from a
random start state with 12 seeds. With seed 5, the core took the bundle
``20268061e9e0e208f19d3c2c79`` at 10,224 ps, before the register file's reset had taken
effect, raised ``ing_axis_tready`` at 11,113 ps, and still held that bundle at 60 ns
while the applied copy was the default ``0203fe4e433223322200080010``. The
Specification (Clocks, resets and modes) requires that the core never runs with values
that the register file does not show as applied. The other 11 seeds took the applied
copy at 36,005 ps.

A longer core reset, with the APB reset at 4 cycles, passes on the netlist:

.. list-table::
   :header-rows: 1

   * - Core reset (core_clk cycles)
     - 4, 8, 10, 12
     - 13, 14, 15, 16, 20, 40
   * - Placed netlist
     - FAIL
     - pass

The RTL passes at every length. The runs that pass also show that a core reset alone
and an APB reset alone at 4 cycles leave the outputs known on the netlist.

Fix
===

The minimum length of a core reset asserted together with the APB reset, power-up
included, was too short: it has to cover the register file's third edge, when the
handshake flip-flops on its side are first reset. The Interface specification (Resets)
now requires the core reset to stay low for 4 apb_clk cycles (20 ns) from the assertion
of apb_rst_n in that case, and 4 core_clk cycles when it is pulsed alone. The testbench
holds the joint core reset for 23 core_clk cycles (20.4 ns) and the later lone resets
for 4. After the change both runs pass:

.. list-table::
   :header-rows: 1

   * - Design
     - Core samples (in reset, after)
     - APB samples (in reset, after)
     - Unknown samples
     - Result
   * - RTL
     - 27, 4,938
     - 8, 873
     - 0
     - pass
   * - Placed netlist
     - 27, 4,938
     - 8, 873
     - 0
     - pass

Bad inputs
==========

Two RTL copies in ``/tmp`` were run through the same target, and each made it exit
with 2 on the RTL run:

.. list-table::
   :header-rows: 1

   * - Change
     - Output of the testbench
   * - Egress no longer resets ``beat_last``
     - ``5334 ps: egr_axis_tlast is x``, ``reset_tb: FAIL, 4957 errors``
   * - Ingest drives ``ing_axis_tready`` without ``~rst``
     - ``1778 ps: ing_axis_tready is x in the core reset``, ``2026920 ps:
       ing_axis_tready is 1 in the core reset``, ``reset_tb: FAIL, 2 errors``

A reset held too short is not caught on the RTL. Core resets of 1 and 2 cycles, and an
APB reset of 1 cycle, all passed there, because every control register of the RTL is
reset by a single edge and every clock gate is opened by the same reset.

Not covered
===========

* Data outputs (``egr_axis_tdata``, ``egr_axis_tuser``, ``sreq_data``,
  ``apb_prdata``) and ``scan_out`` are not checked.
* No APB access, ingest beat or egress transfer is made during or after the resets.
* Only one phase relation of the two clocks is run, and the cell models run without
  their timing.
* The RTL run starts from X, where an unknown condition in the RTL takes the else
  branch, so it can miss what the netlist run shows.
