=====================
Scan shift simulation
=====================

``make scan-sim`` was run on the placed and stitched netlist that ``make place`` made
from the RTL of commit bc903a1 (place stamp ``c779dafb``). The netlist ran in the
simulator in four states from X, with the kit's cell models and the SRAM model of the
testbench, in shift mode (``scan_en`` and ``test_mode`` at 1, both resets released)
with both clocks at 10 ns. Each chain got its own stream of 1,294 bits: 32 alternating
bits, a walking one, a walking zero and random bits seeded by the chain number. A chain
passes when the smallest delay and inversion that explain every sample of its
``scan_out`` after the delay equal the report's length and the parity of that length.
The simulation took about a second, and the whole target 3 s.

Results
=======

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length in the report
     - Length seen
     - Inversion
     - Result
   * - 0, 1, 3, 5, 6, 8, 10, 11, 13
     - core_clk
     - 582
     - 582
     - none
     - pass
   * - 2, 4, 7, 9, 12, 14
     - core_clk
     - 583
     - 583
     - inverted
     - pass
   * - 15
     - apb_clk
     - 460
     - 460
     - none
     - pass

The report's lengths add up to 9,196, which is the number of scan flops in the netlist.
Every output was unknown until its chain had filled and known after it.

Bad inputs
==========

Each bad input was run through the same target with ``PLACED_NETLIST``,
``SCAN_CHAINS`` and ``DFT`` pointing into ``/tmp``. Every run below made the target
fail with exit 2.

.. list-table::
   :header-rows: 1

   * - Input
     - Output of the check
   * - Netlist copy with the ``SI`` pin of ``read_slot$_DFF_P_`` left open
     - ``9  core_clk  583  none  FAIL: no length up to 648 fits, 712 of 712 samples
       wrong at the report's length (712 unknown), first at cycle 583``, the other 15
       chains pass
   * - Report copy with chain 3 one shorter and chain 5 one longer
     - ``3  core_clk  581  582  even  FAIL: length 582, report 581, even inversion for
       581 stages``, and the same for chain 5
   * - Report copy without the row of chain 11
     - ``scan-sim: FAIL: chains missing from the report: [11], without a port: []``
   * - Report copy with chain 3 one shorter
     - ``scan-sim: FAIL: the report holds 9195 flops, the netlist 9196 scan flops``

Verilator
=========

The same bench was built once with Verilator 5.046 and the same cell models, and run
from a random start. Every chain looked about half as long as it is (277 to 307 stages
for 582 and 583, 230 for 460), so 16 of 16 failed. A case of three scan flops showed
Verilator passing a bit through two flops in one edge where a flop clocked through an
ICG feeds one on the plain clock. The simulator and Icarus Verilog shift one stage an
edge on that case, and the target stays on the simulator.

Not covered
===========

* Both clocks run in phase, so a chain that was clocked from the other domain would
  still pass.
* The capture cycle (``scan_en`` at 0) and the order of the flops inside a chain are not
  checked, only the length, the inversion and the data path from ``scan_in`` to
  ``scan_out``.
* The cell models run without their timing, so hold on the shift paths is left to
  static timing.
