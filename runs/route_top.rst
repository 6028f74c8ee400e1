Routing the top
===============

The first routing of the top (recorded with the partitions) overflowed the
central channel after hold repair. Three causes were found in the layout:

- The top's own registers and gates had settled in the central channel and
  around the junction at (162, 120) um, where it meets the channels between
  the tiles. The four 145-bit configuration pipelines sat midway, so both
  their inputs and outputs crossed that junction.
- The partitions' abstracts closed their routing layers over their own
  signal pins and 23 nm past their edges, so the router could reach a pin
  only from above, which gave most of the markers along the tile and fit
  edges.
- A gated clock net of the result buffer crossed the congested junction and
  detoured under the tree's double-spacing rule (6.0 fF at placement, 10.0 fF
  after global routing), which made the hold misses.

Fixes, all in the layout scripts:

- The top's control logic is held by region east of and above the fit, the
  ``clk_reg`` side of the register port at the south edge, the result buffer
  in the west channel, the zone-sum registers under the fit, and each tile's
  event and configuration registers beside its pins. Clock gates follow the
  registers they drive. The regions are removed after global placement, so
  that repair buffers can be legalized anywhere.
- Each partition's abstract opens a window in its closed layers for every
  signal pin.
- Pins snap to their layer's tracks, and the notch pins stop 0.072 um short
  of the notch edge.
- Setup repair at placement is enabled for the top only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Placement WNS
     - +18.7 ps
     - +56.8 ps
   * - FF hold at global route, before repair
     - -46 ps, TNS -2.3 ns
     - -9.1 ps, TNS -21.8 ps
   * - Hold buffers added at global route
     - 2,700 to 3,300
     - 529
   * - Overflow after global route repair
     - 4 to 80 edges
     - 0 (tightest 118%)
   * - Router markers
     - 7,219 (forced route)
     - 0
   * - Final setup at SS, hold at FF (flow)
     - 
     - +19.9 ps, +10.0 ps
   * - Sign-off subset (slack, electrical, clocks)
     - 
     - PASS: setup +11.3 ps at SS, hold +10.4 ps at FF, clock slew 40.9 ps,
       port skew 11.8 ps
   * - Cells, own
     - 10,702 before hold repair
     - 14,615

The worst setup path runs from ``res_ready`` to the result port register
(+11.3 ps at sign-off), with two hold buffers on it. About 3,900 of the
cells added after placement are buffers that repair puts on nets into or
over the hardened blocks; no limit asks for them, and removing them was not
tried.

Not run here: the whole sign-off of the top, and flat timing on the routed
top.
