==========
RTL freeze
==========

The RTL of commit ``b7a8c96`` was taken through synthesis, layout and the GDS with the
flow of commit ``a4e7366``, and the whole sign-off ran on that layout with the testbench
of commit ``96ee48a`` (``signoff run signoff/ldpc_decoder.toml --record``, 16.6 minutes).
The verdict was ``SIGNOFF PASS``::

    PASS  crossings    6 of 6 items passed, 139 s
    PASS  mutants      2 of 2 items passed, 253 s
    PASS  gatesim      24 of 24 items passed, 312 s
    PASS  electrical   13 of 13 items passed, 563 s
    PASS  slack        36 of 36 items passed, 568 s
    PASS  drc          3 of 3 items passed, 714 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 770 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The block is flat, so this flat timing is its sign-off timing.

Reset bypass
============

The first whole run, on the layout of commit ``6c3824d``, failed crossings on
``apb_rst_n``, which reached 492 pins past its synchronizer. The bypass
``rst = test_mode ? ~rst_n : ~q2`` was built by synthesis as a glitch-free OA222 whose
consensus term ``~rst_n & ~q2`` case analysis cannot close. The bypass is now an
instantiated ``OAI22x1`` with an inverter, ``~((~test_mode | rst_n) & (test_mode | q2))``.
With ``test_mode`` at 0 the first sum is held at 1, and the crossing entry for the reset
passes. The functional SDC no longer cuts the bypass by name.

The reset synchronizer's cells are untouchable in layout, so the port buffering left the
reset pins without a buffer (``RSZ-0085``), and electrical then failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_rst_n

The cells are now freed for the port buffering alone, and both reset pins drive a BUFx2.

Joint resets in the testbench
=============================

On the new netlist the gate-level simulation failed every test from its second random
start state::

    ERROR cycle 19: ing_axis_tready rose at 17.336 ns, before the register file left
    reset at 17.160 ns

The testbench released ``core_rst_n`` 4 core_clk cycles after power-up and after each
joint assertion, where the interface specification asks for 4 apb_clk cycles (20 ns)
from the assertion of ``apb_rst_n``. A core reset that ends that early lets the core take
a bundle from a register file that is not reset yet, which the specification rules out
by that minimum. The earlier netlist had passed the same runs. The testbench now
holds the joint resets exactly 20 ns (the core reset rises at 20.27 ns at start-up), and
the long APB reset of the ``both_reset`` run is a joint reset with a check that can fail.

Clock tree
==========

The own clock check failed at one trunk buffer input (61.1 ps at SS against 60 ps),
which a root buffer drove over 215 um of wire. The tree builder now keeps its cells
within 60 um of each other. That run then showed two more pins over the limit: an SRAM's
pin buffer fed over 170 um (68.3 ps), and the ``apb_clk`` port, whose root buffer stood
43 um away (61.3 ps). The wire from each SRAM's feed buffer to its pin buffer now gets a
repeater every 60 um, and each root buffer is moved beside its port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``6c3824d``
     - Commit ``a4e7366``
   * - Setup slack, func SS / FF (ps, sign-off)
     - 39.7 / 236.1
     - 52.7 / 232.8
   * - Setup slack, shift SS / FF (ps, sign-off)
     - 629.3 / 769.6
     - 645.2 / 771.5
   * - Hold slack, SS / TT / FF (ps, sign-off, both modes)
     - 34.1 / not read / 13.4
     - 19.5 / 14.3 / 9.1
   * - Clock skew, port skew (ps, sign-off)
     - 18.2, 9.0
     - 22.0, 10.3
   * - Mean core_clk latency at SS (ps, sign-off)
     - 268.0
     - 243.0
   * - Clock-pin slew at TT (ps, sign-off)
     - 30.2
     - 31.7
   * - Worst clock-network pin at SS (ps, own check, limit 60)
     - 61.1
     - 59.5
   * - Register skew at SS / FF (ps, own check)
     - 22.6 / 20.9
     - 25.4 / 18.8
   * - Hold buffers, in front of SRAM inputs
     - 5,862, 111
     - 3,522, 6
   * - Final global-route overflow (tracks)
     - 6
     - 5
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - Static IR drop
     - 1.01 % (7.1 mV)
     - 0.99 % (6.9 mV)
   * - Power at TT on the workload (mW)
     - 74.6
     - 73.6 (44.6 in the SRAMs, 1.13 leakage)
   * - Cells: synthesized, placed without fill
     - 54,602, 69,084
     - 54,842, 65,918
   * - SLVT share, routed (own check)
     - 3.5 %
     - 8.5 %
   * - Coverage, lines and branches
     - 100 %, 99.0 %
     - 100 %, 99.3 %
   * - Mutants, all and control (bars 85 % and 70 %)
     - 28 of 30, 19 of 20
     - 28 of 30 (93.3 %), 19 of 20 (95 %)

The channels were widened from 14.054 to 15.944 and 15.904 um, and the vertical layers'
reserve lowered to 12 %, for the overflow at the north mouths (``groute_congestion.rst``).
The same three mutants survive (9, 23 and 103, ``tb/README.rst``).

Open
====

The final global route keeps 5 tracks of overflow on 5 gcell edges against the reserve,
all with free tracks, at the north mouths and the keep-out's south-west corner. The row
``groute_overflow`` stays in ``signoff/pending``. The placed setup slack of ``make
ci-flow`` is -51.1 ps (TNS -1,313.5 ps), past the plan's -45 ps at placement, with the
routability target on. Sign-off's DRC deck ran on 90 of 450 windows, its own sample. The
SRAM figures rest on a typical-only view and are estimates. IR drop is static, fed at
the block's 14 M9 pin shapes of each supply, with no package or bump model.
