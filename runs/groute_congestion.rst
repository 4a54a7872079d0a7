============
Global route
============

The first global route after the clock tree, with the 0.3 capacity reserve of the placed
estimate on every layer, ended with 1,766 tracks of overflow on 1,686 gcell edges::

    M4   696496   312201   44.82%   3 /  0 / 362
    M6   638277   230608   36.13%   2 /  0 / 316
    Total 4565591 1585384  34.72%   7 /  7 / 1766
    [INFO GRT-9011] Tightest area (127.7, 103.7) (130.0, 106.0) um: 107% of what
    detailed routing can fill; 0.1% of the die is above 100%.

Total use was 35 %, so the overflow was local. A map of the overflowed edges over the
cell density showed three groups: the band between the macro rows in front of the second
channel (x = 100 to 130 um), the datapath (x = 160 to 210 um, y = 70 to 80 um), and the
channel mouths and SRAM pin edges.

Cause and fix
=============

The placer met its density target everywhere but packed the band and the datapath with
more wire than the routes could carry. A routability target of 0.8 in global placement
swells the cells of congested bins until the estimate is 80 % of the capacity. That
cleared the band and the datapath, and left the pin edges and the mouths.

Along each SRAM pin edge every M4 track carries a pin, and over the SRAMs M6 is the only
horizontal layer, since the macros block M1 to M4. A reserve of 30 % on these layers
leaves fewer tracks than pins by construction, so the reserve was kept at 0.3 on M2 and
M3, where standard-cell pin access needs it, and set to 0.15 on M4 to M7. A partial
placement blockage of 30 % over each channel and a 5.4 um strip in front of its mouth
keeps pin logic out of the mouths during global placement.

.. list-table::
   :header-rows: 1

   * - Change
     - First route (tracks)
     - After repair (tracks)
     - Kept
   * - 0.3 on M2 to M7 (start)
     - 1,766
     - 1,584
     - no
   * - routability target 0.8
     - 326
     - 399
     - yes
   * - channel and mouth blockages at 30 %
     - 342
     - 302
     - yes
   * - region reserve of 0 along the pin edges
     - 2,717
     - not run
     - no, the region command cut the capacity instead
   * - 0.3 on M2 and M3, 0.15 on M4 to M7
     - 9
     - 10
     - yes
   * - 100 rounds of rip-up
     - 9
     - 10
     - no, no gain
   * - 0.25 on M3
     - 13
     - 11
     - no
   * - 0.1 on M4 to M7
     - 1
     - 3
     - no, the tightest area rose to 120 % of what detailed routing can fill

The routability target costs placed timing (setup -50.4 ps after placement against
+1.0 ps), which the repair after the clock tree recovered (+23.2 ps after the global
route). The blockages cost another 46 ps at placement and nothing after the repair.

North mouths
============

With the RTL of commit ``b7a8c96`` and 14.054 um channels the global route kept 11 to 22
tracks of overflow, in the gcell row of the north mouths (y = 102.6 to 103.2 um) and at the
keep-out's south-west corner. Every net of the two north macros of a channel leaves it
there on M3, M5 and M7, whose gcells carry 28 tracks after the reserve. Each row below
is one full run from synthesis, with the overflow of the first route and after the
repair's incremental route. Runs of the same settings differ by the draw of placement,
so a difference of a few tracks says little.

.. list-table::
   :header-rows: 1

   * - Change (from 14.054 um channels, 0.15 on M4 to M7)
     - First route (tracks)
     - After repair (tracks)
     - Kept
   * - none (two runs)
     - 22, 4
     - not read, 11
     - no
   * - channel and mouth blockages at 20 % and 8.1 um deep
     - 34
     - 35
     - no
   * - channels 15.984 um
     - 5
     - 6
     - no, the grid made them 15.998 and 16.012 um, over the plan's 16 um
   * - channels 15.984 um, 0.12 on M5 and M7
     - 4
     - 2
     - yes, with 15.9 um channels (15.944 and 15.904 um)
   * - 15.9 um, straps offset 1.69 um (M5) and 5.18 um (M7) from every pin edge
     - 12
     - 11
     - no, the overflow moved to the straps' new places
   * - 15.9 um, roots at the clock ports (this layout)
     - 6
     - 6
     - yes
   * - as above, global route without timing weights
     - 5
     - 3
     - no, not run further
   * - as above, 0.1 on M5 and M7
     - 3
     - 3
     - no

Open
====

The remaining overflow sits in the gcell row of the north mouths (y = 102.6 to 103.2 um)
and at the keep-out's south-west corner, 6 tracks on 6 gcell edges in the layout of
commit ``8364e85``, all against the reserve with free tracks beside them. The north SRAMs
have their read-data pins at the bottom of the channel, right at the mouth. Detailed routing cleared these places in every run
(0 violations), but the global route never reached zero, so the order that the plan asks
for (no overflow before detailed routing) was not kept.
