=============
Trial netlist
=============

``make ci-flow`` on commit c5be7eb, the whole RTL with its unit and top-level
benches passing, placed at SS with ideal clocks, scan flops, clock gates, 5%
derates (10% on the SRAMs) and 25 ps setup uncertainty. Placement ran on 8
threads with a fixed seed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placed
   * - Cells
     - 54,610 (9,200 registers)
     - 65,578 (taps, port buffers and repair included)
   * - SLVT, LVT, RVT
     - 2.3%, 20.6%, 77.1%
     - 2.5%, 23.5%, 73.9%
   * - Setup WNS, TNS
     - 46 ps by the synthesis estimate
     - +1.0 ps, 0
   * - Hold (ideal clocks, before repair)
     -
     - +21.4 ps
   * - Overflow (global-route estimate)
     -
     - 1,516 tracks, 1,193 congested tiles

The worst placed paths::

       1.0   12  u_ingest.beat_slot        u_slot1.u_decision.u_macro
      17.9   13  u_engine.u_control.phase  u_engine.u_pipeline.p_code[96]
      24.4   16  u_engine.u_pipeline.flips[9]  u_engine.u_pipeline.flips[116]
      27.6   15  u_engine.u_pipeline.loop_shift[14]  u_engine.u_pipeline.flips[37]

The flip loop (flip register to flip register) has 24 ps or more to spare, so
the trial netlist is within the 5% of the period that the plan asks at this
stage without RTL changes. The worst path is the ingest's slot select into
the SRAM enable of slot 1, which crosses the middle band.

Congestion
==========

Counted by 20 um tiles of the report's boxes, most congested tiles lie at
x = 100 to 140 um and y = 60 to 120 um, the middle band at the mouth of the
weight channels, where the hard-load staging, the soft merge and the read
data of both slots meet. The cell picture (``runs/placed.png``) shows the
placer packing the logic into one blob in the middle of the die and leaving
the datapath region's north and south ends and the macro channels nearly
empty. The overflow is left for the routing stage: spreading the datapath
region over the full height and a lower placement density are the first
changes to try. Detailed routing was not started.
