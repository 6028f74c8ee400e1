Static IR drop of the tile
==========================

The first whole sign-off run of the routed tile failed only on static IR
drop among the layout checks. Each rail may drop 0.6% inside the partition,
as the specification's Power section shares the 2% between the levels. The
analysis feeds each net over the tile's M6 pin straps and counts every SRAM
at its Liberty power plus 1.2 mW, about 8.6 mW (12 mA) a macro, which is
most of the tile's current.

::

  drop/VDD  fail  1.5627 % (at most 0.6), 10.9 mV at u_bank1_b.u_macro (70.26, 16.944)
  drop/VSS  fail  1.8523 % (at most 0.6), 13 mV at u_bank3_a.u_macro (123.34, 16.56)

Cause
-----

The SRAM's supply pins are M4 bars, 44 for each net, across the whole width
of the macro. They join the grid only where an M5 strap crosses them. The
core's M5 pairs were 5.4 um apart and the macro is 8.36 um wide, so each
SRAM got one or two pairs. The worst macros of each net had a single strap
of that net, which gave them 44 vias to the bars and four vias up to the M6
pins. Nearly all of the macro's current came through those four M5 to M6
vias, and the per-net current files show up to 2.8 mA through one of them.
Every macro dropped 8 to 13 mV.

The standard cells were within the limit except at the row ends of the
accumulate channels of banks 1 and 2 (123 cell pins on VDD and 70 on VSS
over 4.2 mV). The channel rows end at the macro halos, and the free 5.4 um
pitch left the nearest M5 strap of such a rail up to 5 um away over thin M1
and M2 rails. A clock buffer at (64.29, 31.59), beside the pins of
``u_bank1_b``, dropped 8.7 mV.

Fix
---

The fix changes only the grid in the tile's floorplan script.

- Each SRAM gets a macro grid of its own: seven M5 pairs at a 1.2 um pitch,
  centred on the macro and at least 0.4 um from its edges, so that they
  clear the M5 obstruction along the pin edge. They take vias down to every
  supply bar and up to the M6 straps. Each macro now has 308 vias to its
  bars and 28 to M6 for each net.
- The core's M5 pitch is now one eighth of the 39.72 um period of an SRAM
  pair and a plain channel (4.965 um). The offset puts a pair 0.24 um inside
  the west end of each accumulate channel's rows, and the last pair lands
  0.7 um from the east end. One more pair stands at the tile's west edge,
  which that pitch would leave 4.6 um from its first pair.
- M6 is unchanged (pitch 10.8 um, pins on every strap), because the routed
  tile used a third of the M6 tracks over the SRAM band for signals. M5 over
  the SRAMs carried about 1,000 um of signal wire, so the new straps cost
  little.

Before the rebuild, each candidate grid was estimated on the routed tile with
OpenROAD's ``analyze_power_grid``, with the signal wires stripped and the
sign-off's instance powers. Four M5 pairs of 0.408 um over each macro gave
about the same drop as seven pairs of 0.12 um, and the narrower straps
were kept. Note that the tile's supply pins also have M5 shapes where straps
meet the die edge. The sign-off feeds the nets over M6 only, and an
estimate that also fed them over those M5 shapes missed the drop at the
edges.

Results
-------

The tile was rebuilt from synthesis to GDS with the new grid, and checked
with ``signoff run --only power,ir,routing,slack``. The first rebuild had no
edge pair yet. It passed at 0.509% (3.56 mV) on VDD and 0.441% (3.09 mV) on
VSS, both worst at hold buffers in the north-west corner (0.24, 108.3), so the
pair at the west edge was added and the tile built again.

::

  drop/VDD  pass  0.411 % (at most 0.6), 2.88 mV at g_lane[4].u_lane.u_pipe_gate.u_icg (82.998, 35.91)
  drop/VSS  pass  0.40629 % (at most 0.6), 2.84 mV at clkbuf_leaf_5__010169_ (41.04, 37.26)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - IR drop VDD
     - 1.56% (10.9 mV)
     - 0.41% (2.88 mV)
   * - IR drop VSS
     - 1.85% (13.0 mV)
     - 0.41% (2.84 mV)
   * - Worst SRAM, VDD / VSS (mV)
     - 10.9 / 13.0
     - 2.57 / 2.57
   * - Router markers
     - 0
     - 0
   * - Setup WNS at SS, flow / sign-off (ps)
     - +0.2 / +2.2
     - +0.02 / +4.9
   * - Hold WNS at FF, flow / sign-off (ps)
     - +4.4 / +2.4
     - +6.2 / +0.6
   * - Cells, routed
     - 58,339
     - 58,100
   * - Utilization, floorplan / routed
     - 62% / 66.7%
     - 62% / 66.6%
   * - Signal wire length (um)
     - 340,573
     - 341,572

The drop is now largest in the rows just above the SRAM band. There the
core's M5 straps start above the macro halo, so those rows reach M6 only
through the straps up to the next M6 pair at 44 um.

Hold at FF is met by only 0.6 ps, on an input port to ``threshold_port``
path. It was 2.4 ps on the old layout. The grid does not touch that path,
and the margin changes from one build to the next.

Only the four groups above were run on the new layout. DRC, LVS, antennas,
the grid's connectivity, the electrical checks and the clock checks were
not, and need the next whole sign-off run.
