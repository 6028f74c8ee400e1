Repair buffers of the top
=========================

The top synthesizes to 7,316 cells and ends routing with 15,390. Most of the
difference is buffers that repair adds on nets into or among the
partitions. They were counted by stage, by net and by region on the top
rebuilt from the current partitions.

Where they come from
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells after it
     - Added there
   * - Floorplan (synthesized netlist, scan flops)
     - 7,316
     - 
   * - Timing-driven global placement
     - 9,650
     - 2,337 buffers on long setup paths
   * - Placement repair
     - 9,885
     - 258 slew and 36 wire-length buffers, setup repair
   * - Clock tree and its repair
     - 10,510
     - 217 clock and 8 partition clock buffers, 98 port buffers, 524 hold
       buffers
   * - Repair at global route
     - 15,390
     - 3,868 slew buffers, 1,004 hold buffers, 8 others
   * - Detailed route and its repair
     - 15,390
     - none

The 3,868 buffers of global route are the ones in question. The router's
repair found no slew or capacitance violation before them. It counted 781
long wires and 3,263 nets that run into the partitions or among and over
them, and gave these sharper edges against switching neighbours, with
buffers every 25 to 30 um. This is its repair against crosstalk. No limit of the
specification or of the sign-off asks for it, and the sign-off has no
crosstalk check.

By region, the added slew buffers stand where the top's long buses run:

.. list-table::
   :header-rows: 1

   * - Region
     - Slew buffers
     - Hold buffers
   * - Central channel
     - 2,478
     - 398
   * - Notch corner (control region, beside and above the fit)
     - 896
     - 403
   * - West channel (result buffer)
     - 221
     - 203
   * - Channels between the south tiles
     - 162
     - 
   * - South strip (register port)
     - 101
     - 
   * - East strip
     - 10
     - 

By net, counting every slew buffer on the way from a driver to its far
loads:

- 922 on the frame configuration, from the sequencer's registers at the
  notch corner along the central channel to the four tiles' configuration
  channel registers (145 bits a tile).
- 351 on the event beats, from the ingress to the four event channel
  registers.
- 175 on the zone sums, from the tiles' pins to their channel registers, and
  206 from the center's channel register to the result buffer.
- About 440 in and around the register block, 230 at the result buffer, 200
  at the ingress, and 150 on the scan ports that pass between the partitions
  and the top's pins.
- The rest on logic between the top's own registers.

The hold buffers are a separate matter. 377 of them sit between the event
input ports and the ingress registers, 214 between the tiles' zone-sum pins
and their channel registers, and 168 inside the result buffer.

Pins and placement
------------------

The buses are long because of what they connect: the sequencer and ingress
stand at the notch corner next to the event pins, and each bus must reach
four tiles across a 500 um die through channels of 9.9 um. The channel
registers already stand beside the partitions' pins, and the event pins
stand within about 60 um of the ingress. Moving pins or the top's regions would not
take any of these nets out of the channels, and every net there is among the
partitions. The count therefore follows from the router's setting, not from
the pins or the placement, and neither was changed.

With the same placement, leaving the router's crosstalk repair out of the repair
at global route gave 7 buffers instead of 3,876. A whole layout run with the
setting off from the clock stage on (together with the estimate setting of
the flat timing record) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Crosstalk repair on
     - Crosstalk repair off
   * - Cells of the top, routed
     - 15,390
     - 11,601
   * - Slew buffers added at global route
     - 3,868
     - 12
   * - Hold buffers, routed
     - 1,528
     - 1,397
   * - Router markers
     - 0
     - 0
   * - Sign-off slack of the top alone, setup and hold
     - +27.8 ps, +10.5 ps
     - +27.1 ps, +7.1 ps
   * - Sign-off electrical group (slew, capacitance, fanout)
     - not run
     - PASS, 13 of 13
   * - Flat setup at SS, worst and crossing
     - -0.8 ps, +64.4 ps
     - +6.0 ps, +145.3 ps
   * - Flat hold at FF, worst and crossing
     - +10.0 ps, +23.7 ps
     - +6.4 ps, +32.9 ps

The crossing paths gain about 100 ps at SS against the run with the crosstalk repair
on and the same estimate setting (+46.4 ps), because the buses into and out
of the tiles lose their chains of buffers. The worst hold, +6.4 ps between
two registers of the register block, is under the 10 ps that repair aims
for, but met.

The setting is the router's own. It stands in the tools' hook for the clock
stage, which keeps it in the database for the later stages.

Not checked
-----------

- The runs took the hook file from outside the repository. Until the tools
  folder carries it, the flow adds the 3,868 buffers as before.
- No crosstalk analysis was run on the layout without the crosstalk repair. The
  configuration bus changes only at a swap, but the event beats and zone sums
  switch every cycle beside each other in the central channel.
- The 2,337 buffers of timing-driven global placement were not examined.
