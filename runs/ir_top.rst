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

We changed only the grid in the top's floorplan and setup scripts.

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

We also built the same grid with the old 10.8 um M5 pitch. It passed at
0.75% on VDD (5.25 mV) and 0.91% on VSS (6.34 mV), worst in the result
buffer's rows at the west end of the central channel, where they end at
``u_tile3``'s halo. That layout had 15,420 cells and +25.2 ps of setup
slack. We kept the 5.4 um pitch for the margin.

Open items
----------

- The tiles' current is not in this check. We ran the same analysis with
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
