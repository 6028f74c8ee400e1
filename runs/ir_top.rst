Static IR drop of the top
=========================

The first whole sign-off run of the routed top failed static IR drop on
both rails. The specification's Power section gives the top 1.4% from its
sources to the partitions' supply pins. The analysis fed each net over the
top's 12 M9 pin straps, which ran the full height of the die at a 43.2 um
pitch, so every point of those straps was an ideal source.

::

  fail drop/VDD: 2.0891 % (at most 1.4), 14.6 mV at clkbuf_leaf_17_clk_core (218.97, 154.17)
  fail drop/VSS: 2.1654 % (at most 1.4), 15.2 mV at clkbuf_leaf_17_clk_core (218.97, 153.9)

The run counted 4.35 mW: 3.48 mW of the top's own cells and the fit's
0.87 mW. Each tile counted as 0 mW, because the sign-off takes a tile's
power only from Liberty or a ``macro_mw`` setting.

Cause
-----

The drop gathered in the control region east of and above the fit, which
draws about 1.8 mW of the top's own 3.5 mW in less than a tenth of the die.
The worst rail had two parts.

- Rails that end at the fit's halo. The M5 strap at x = 216.4 um falls inside
  the halo, so the rows from 218.5 um ran 8.7 um on 0.018 um M1 and M2 rails
  to the next strap at 227.2 um. That rail lost 6.2 mV, mostly under a leaf
  clock buffer and the register block's flops.
- The path from M9 down to M5. The strap at 227.2 um was already 8.4 mV
  down. M8 crossed M9 only every 43.2 um, and M7 only every 21.6 um, so the
  current ran tens of microns along 0.544 um M7 straps and 0.288 um M6 straps.
  In the 60 x 125 um region there were 3 M8 to M9 via arrays and 6 M7 to M8
  ones on VDD.

Feeding the nets over whole straps also hid how the current reaches the
grid. A flip-chip block is fed at bumps, and the straps between them add to
the drop.

Fix
---

The fix changes only the grid in the top's floorplan and setup scripts.

- Bumps. Each rail has a 16 um pad every 43.2 um in x and in y, and the other
  rail's pads are offset by half a pitch in both directions. Neighbouring
  bumps are therefore 30.5 um apart, with 14.5 um between pads. Pads stay
  inside the L outline, clear of the notch. There are 42 VDD and 38 VSS pads.
  The pins of a pad are the pieces of its own rail's M9 straps under it, two
  16 um pieces for nearly every pad. The pins that the grid generator
  leaves where rails and straps meet the die edge are removed, so the
  sign-off feeds the nets only at the bumps.
- M9 straps of 1.6 um at an 8.64 um pitch for each net (one fifth of the
  bump pitch), with the nets evenly spaced. Columns of pads are centred on a
  strap of the other net, so each pad covers two straps of its own.
- M8 straps of 1.6 um at a 10.8 um pitch for each net, evenly spaced, with
  vias to M9 at every crossing.
- M7 straps at a 10.8 um pitch instead of 21.6 um. This also doubles the
  vias to the tiles' M6 pins. The top's signal wires used 1.8% of M7 at global
  route.
- M5 straps at a 5.4 um pitch instead of 10.8 um, so that a rail that ends at
  a partition's halo is at most about 5 um from a strap.

Results
-------

The partitions were those of the failing run. Only the top was rebuilt,
from its floorplan to GDS, and checked with
``signoff run --only power,ir,routing,slack``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Feed
     - 12 straps a net, whole length
     - 42 VDD and 38 VSS bumps (84 and 75 pin shapes)
   * - IR drop VDD
     - 2.09% (14.6 mV)
     - 0.51% (3.58 mV)
   * - IR drop VSS
     - 2.17% (15.2 mV)
     - 0.48% (3.38 mV)
   * - Worst place
     - (219.0, 154.2) um, east of the fit
     - (247.6, 166.6) um, at the notch's inner corner
   * - Power counted
     - 4.35 mW
     - 4.72 mW
   * - Router markers
     - 0
     - 0
   * - Overflow after global route
     - 0
     - 0
   * - Setup WNS at SS, sign-off
     - +11.3 ps
     - +56.5 ps
   * - Hold WNS at FF, sign-off
     - +10.4 ps
     - +11.1 ps
   * - Cells, routed
     - 14,615
     - 17,435
   * - Cell area, routed
     - 2,357.6 um2
     - 2,602.8 um2

::

  drop/VDD: 0.51157 % (at most 1.4), 3.58 mV at rebuffer2066 (247.644, 166.59)
  drop/VSS: 0.483 % (at most 1.4), 3.38 mV at _10708_ (247.104, 166.86)
  routing: 0 violations, 0 of 17954 signal nets open, 0 shorts

The new straps changed the placement. The clock tree stage then added
1,261 hold buffers instead of 349, and global route 1,635 instead of 529,
which accounts for most of the added cells and power. Global routing
started with more demand than the old layout (19,291 tracks over, against
12,211), and its rip-up cleared it as before.

The same grid was also built with the old 10.8 um M5 pitch. It passed at
0.75% on VDD (5.25 mV) and 0.91% on VSS (6.34 mV), worst in the result
buffer's rows at the west end of the central channel, where they end at
``u_tile3``'s halo. That layout had 15,420 cells and +25.2 ps of setup
slack. The 5.4 um pitch was kept for the margin.

Open items
----------

- The tiles' current is not in this check. The same analysis was run with
  a ``macro_mw`` setting for the tile, in a copy of the configuration that
  was not kept. The results are in the table below, worst at ``u_tile2`` in
  every case. With 87.5 mW a tile on the new grid, one M6 to M7 via array
  above a tile carried 4.8 mA. Closing this needs more vias between M7 and
  the tiles' M6 pins, or wider M7 straps over the tiles. The load must be
  agreed first, because the specification's Power section counts an SRAM
  at 1.2 mW while the tile's run counts its Liberty power plus 1.2 mW
  (8.6 mW a macro).

  .. list-table::
     :header-rows: 1

     * - Load of each tile
       - Grid
       - VDD
       - VSS
     * - 87.5 mW, the tile's own run
       - old, fed over whole straps
       - 9.41% (65.9 mV)
       - 10.10% (70.7 mV)
     * - 87.5 mW, the tile's own run
       - new, fed at the bumps
       - 4.39% (30.7 mV)
       - 4.58% (32.0 mV)
     * - 28.2 mW, with each SRAM at 1.2 mW
       - new, fed at the bumps
       - 1.42% (9.91 mV)
       - 1.48% (10.3 mV)

- The M9 straps east of the notch end 1 um below the notch's edge, so the
  VSS pads of the row at 116.8 um stop at the notch's inner corner. East of
  it, VSS has two rows of pads and VDD three. Moving the rows down by
  0.3 um would give VSS that row back. It was not tried.
- Only the four groups above were run on the new layout. DRC, LVS, the
  grid's connectivity and the electrical checks need the next whole
  sign-off run. M9 shapes are 1.6 um wide, within the deck's 2 um limit, and
  the M8 to M9 vias keep the cut pitch that passed before.

The tiles' current on the top's grid
------------------------------------

The top's configuration now loads each partition with its whole power from
its own sign-off run on the workload (87.3 mW a tile, 0.87 mW for the fit).
On the grid above, checked with ``signoff run --only power,ir``, the drop
then failed on both rails at ``u_tile2``.

::

  fail drop/VDD: 4.3924 % (at most 1.4), 30.7 mV at u_tile2 (414.486, 77.426)
  fail drop/VSS: 4.5759 % (at most 1.4), 32 mV at u_tile2 (414.472, 75.853)

Cause
~~~~~

The analysis gives a block's supply port a single node, where it reports
the block's voltage, and joins that node to the centre of every pin shape of
the port. A tile's VDD pin is 11 M6 straps of 0.288 um across the whole
tile, each with a 0.032 um end piece at both tile edges, so a tile's current
enters each net at 33 points: both ends and the middle of every strap. It is
not spread along the straps, as the real current from the tile's M5 straps
is, and all of it reaches the M7 vias over M6 at 1.3 ohm a micron.

- On VDD, 928 M6 to M7 via nodes carried 533 mA. The busiest, at up to
  4.8 mA, stood in the M7 columns at x = 412.04 and 487.64 um, which are
  2.4 um west of the middle of ``u_tile2`` and 3.8 um west of its east edge.
  The 2.4 um of M6 at the middle alone have 3.2 ohm, and 4.9 mA crossed
  them on one strap.
- The middle of ``u_tile2`` lay 2.4 um from the nearest VDD strap and 3.1 um
  from the nearest VSS strap, against at most 1.3 um in the other tiles, so
  it was the worst tile on both rails.
- Over each south tile, 8 VDD and 6 VSS pads had their centres, about
  16 mA a VDD pad. The south row of VDD pads had no pins at all, because the
  M9 straps began 8.6 um above the die's edge, and the VSS pads along the
  notch's south edge, east of its inner corner, were lost the same way.
- M8 straps ran every 10.8 um for each net, their centres 2.2 um from the
  tiles' VDD pin rows, and the current reached the pads' columns sideways on
  M8.

The drop was split by level with the static analysis of the floorplan and the
partitions' current alone, which gave the sign-off's worst figures to
0.1 mV. Each level's resistance was raised by 10%, and the change in the
worst tile's drop was scaled to the whole. The analysis feeds each net at
the M9 pieces under its pads, so the bump itself adds nothing.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD before, ``u_tile2``
     - VSS before, ``u_tile2``
     - VDD after, ``u_tile2``
     - VSS after, ``u_tile3``
   * - M9
     - 3.20 mV
     - 1.97 mV
     - 0.29 mV
     - 0.16 mV
   * - V8
     - 0.24
     - 0.23
     - 0.18
     - 0.13
   * - M8
     - 4.11
     - 4.50
     - 2.33
     - 1.69
   * - V7
     - 0.26
     - 0.26
     - 0.22
     - 0.28
   * - M7
     - 2.92
     - 3.21
     - 1.82
     - 1.75
   * - V6
     - 0.76
     - 0.68
     - 0.93
     - 0.88
   * - M6, the tile's pin straps
     - 18.76
     - 20.73
     - 1.87
     - 2.51
   * - M5 and below
     - 0.03
     - 0.02
     - 0.00
     - 0.00
   * - Sum, and the drop
     - 30.3 of 30.7
     - 31.6 of 32.0
     - 7.6 of 7.85
     - 7.4 of 7.57

Fix
~~~

The fix changes only the top's grid script, on partitions rebuilt from the
current sources.

- M7 over the tiles comes from the tiles' own grid. A VSS and VDD pair of
  0.544 um straps stands at each edge of the tile and another straddles its
  middle, 15 pairs at 10.908 um, near the tile's 10.8 um pin pitch. Every
  crossing with a pin strap has a via of 28 cuts (4 by 7 at 0.078 um). The
  core's M7 straps stop at the tiles' halo, so M7 over the tiles keeps the
  density that it had.
- M8 straps of 1.6 um at 5.4 um for each net instead of 10.8 um. Their phase
  is taken from the south tiles' VDD pin row, so that every pin row of
  either tile orientation lies within 0.75 um of an M8 strap of its own net.
  VSS pins lie below VDD in the south tiles and above it in the north tile,
  and wide M8 straps need 1 um between them, so no phase serves all four.
- M9 straps of 1.6 um at 5.4 um instead of 8.64 um. M8 and M9 run to the
  die's edge.
- Bumps at 32.4 um for each rail instead of 43.2 um, so that neighbouring
  pads are 22.9 um apart, with 6.9 um between them. A pad whose straps end
  under it takes the part that it covers, if that is at least half its
  height. There are 92 VDD and 73 VSS pads, and 20 VDD and 15 VSS over each
  south tile, about 6 mA a VDD pad.

Results
~~~~~~~

The top was built again from its floorplan on the routed views of the
rebuilt partitions, and checked with
``signoff run --only power,ir,routing,slack``.

::

  pass drop/VDD 1.122 % (at most 1.4), 7.85 mV at u_tile2 (414.486, 61.197)
  pass drop/VSS 1.083 % (at most 1.4), 7.58 mV at u_tile3 (86.886, 180.387)
  pass setup/func/SS 0.0544 ns (at least 0), res_ready to u_result.u_taken_gate.u_icg/ENA
  pass hold/func/FF 0.008858 ns (at least 0), ev_data[111] to u_ingress.g_beat[0].data_q[78]$_DFF_P_/D
  pass rules 0 violations

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - IR drop VDD
     - 4.39% (30.7 mV) at ``u_tile2``
     - 1.12% (7.85 mV) at ``u_tile2``
   * - IR drop VSS
     - 4.58% (32.0 mV) at ``u_tile2``
     - 1.08% (7.58 mV) at ``u_tile3``
   * - Pads, VDD and VSS
     - 42 and 38 (84 and 75 pin shapes)
     - 92 and 73 (184 and 219 pin shapes)
   * - M6 to M7 vias on VDD
     - 928 nodes, 533 mA, busiest 4.8 mA
     - 941 nodes, 511 mA, busiest 5.1 mA
   * - Power counted
     - 354.7 mW
     - 353.5 mW
   * - M7 use after global route
     - 1.84%
     - 1.63%
   * - Overflow after global route
     - 0
     - 0
   * - Router markers
     - 0
     - 0
   * - Setup WNS at SS, sign-off
     - not run
     - +54.4 ps
   * - Hold WNS at FF, sign-off
     - not run
     - +8.9 ps
   * - Cells, routed
     - 17,435
     - 12,396

The before column is the layout of the previous section on the partitions of
that time. The partitions and the top's other scripts have changed since, so
its cell count is not comparable. The busiest via is now the one at the
middle of ``u_tile2``, which carries the current of its feed point straight
up.

The tiles' M6 pins need no change. Their share is now 1.9 mV on VDD and
2.5 mV on VSS, and the top meets its 1.4% with about 2 mV to spare, so the
tile and its sign-off stay as they are.

Open items
~~~~~~~~~~

- The SRAM power in the tiles' load rests on a typical-only model, so these
  drops are estimates.
- The M6 share depends on the analysis feeding a block at its pin shapes'
  centres. Real current enters the straps along their length, where every
  crossing with M7 has its via, so the real share is smaller.
- The 22.9 um bump spacing must be agreed with the package.
- Only the four groups above were run. DRC, LVS, antennas, the grid's
  connectivity and the electrical checks need the next whole sign-off run,
  in particular for the new shapes: the M8 and M9 straps at the die's edge
  and the short M7 to M8 via arrays where a tile's M7 straps end on an M8
  strap.
