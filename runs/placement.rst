Trial placement at every level
==============================

The first full-size pass takes each level from synthesis through the
floorplan, scan swap, first placement with chain stitching, timing-driven
placement, repair and detailed placement (``make levels``). Timing is at SS
with scan flops, clock gates, 5% OCV and the setup uncertainty, with
estimated wires and ideal clocks. The target for this stage was a WNS no
worse than -37 ps (5% of the period) at every level.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Core
     - Utilization
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Overflow
   * - tile
     - 153.9 x 109.35 um
     - 64.0%
     - 53,472
     - +6.6
     - 0
     - 0.099
   * - fit
     - 43.69 x 43.74 um
     - 69.6%
     - 6,470
     - +31.8
     - 0
     - 0.098
   * - top
     - L, 501.3 x 251.1 um
     - 75.4% with the partitions
     - 9,709 own
     - +18.7
     - 0
     - 0.091

The outlines are derived in the floorplan scripts. The tile takes its logic
area at scan-flop size plus the eight SRAMs at 62%, and its width from the
SRAM band: four pairs of 2 x 8.36 um macros across an 18 um accumulate
channel, with 5 um plain channels between pairs. The top's width is three
tiles and four 9.9 um channels, its height half the width, and the
north-east quarter is cut out of the die as a six-corner polygon.

The tile's worst placed paths run from the stream word and the threshold
copy into the lanes' zone compare and adder trees (+6.6 ps, then +10.5 ps):

::

   Startpoint: u_stream.counts[41]$_DFF_P_
   Endpoint: g_lane[2].u_lane.partial[1][8]$_DFF_P_
              6.57   slack (MET)

The floorplan and scan check passes at every level (0 failed). In the tile:
every pair faces across 18.0 um, plain channels are 5.0 um, no cell lies in
a halo, accumulate channels are at 34% to 41% density, all signal pins are on
the north edge and 8 chains hold about 1,205 flops each.

Top: register read mux
----------------------

The first top placement (commit c334e2d) missed by 1.3 ps on the register
read path, from the captured address through the 8-bit compare and the
13-way read mux, which gathers the staging set, the shift and the ingress
counters from across the top's region.

::

   capture_address_q -> read_data_q      -1.3 ps

The read address is now decoded into a one-hot select in the cycle before
the access (the register block already spends a decode cycle between capture
and access), so the mux starts from flops. The bench passes unchanged.

.. list-table::
   :header-rows: 1

   * - Top
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - before (c334e2d)
     - -1.3
     - -1.3
     - 9,797
   * - after (e93b1d0)
     - +18.7
     - 0
     - 9,709

Early sign-off
--------------

``signoff run signoff/NAME.toml --early build/NAME/place/3_4_detail.def``
gives SIGNOFF PARTIAL at every level. At the top it needs the partitions'
placed views (LEF and Liberty) in its configuration: without a LEF the
sign-off builds port-only abstracts, which lack the supply pins that the
top's grid joins (ODB-0158), and the DEF cannot be read.

Not checked here
----------------

Hold, clock trees, routing, IR drop and the fast corner are not judged at
this stage. The SRAM timing rests on its typical-only view with a 10% derate
and is an estimate.
