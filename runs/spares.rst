Spare cells in the base
=======================

The base of every level was placed and routed again with spare cells, so
that a later fix can be made in metal alone. ``flow/lib/spares.tcl`` makes
them in the global placement stage (``flow/place_global.tcl``), right after
the timed global placement, from each level's SPARES settings in its
``setup.tcl``. The mix, the pattern and the choice on scan are in the
specification, section Spare cells.

The spares are part of the global placement stage rather than a stage of
their own. They need the globally placed cells, to count the logic and the
control registers in each grid cell, and the tile's accumulate-channel
blockages, which the detailed placement stage removes. A stage between
global placement and repair would add a database and a make rule for what
is one call and one splice.

What was added
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Where
   * - tile
     - 38 (10 grid cells with two)
     - 570: 38 each of ``TIELOx1``, ``TIEHIx1``, ``BUFx2``, ``XOR2x2`` and
       ``SDFHx1``, 76 each of ``INVx1``, ``NAND2x1``, ``NOR2x1``,
       ``AOI21x1`` and ``OAI21x1``
     - every cell of a 7 x 4 grid above the SRAM band, two in the west
       column (queues, beat FIFO, split, event ports), the east column
       (shadow) and at the pin edge over the threshold ports and the shadow
   * - fit
     - 7 (3 with two)
     - 105, 7 of them flops
     - every cell of a 2 x 2 grid, two at the input FIFOs' pointers, at the
       score's counters and the weights, and in the south-west cell
   * - top
     - 17 (3 grid cells with two, 7 along strips)
     - 272, 17 of them flops, 16 cells a cluster
     - control region at the notch corner (4), result region on the west
       edge (4), south strip at the register port (2), along u_tile3's
       west edge (1) and north edge (4), above the fit (2)

Each cluster lies on two adjacent rows, on legal sites, and is locked.
Detailed placement, the tree builder's legalization and every repair treat
the spares as fixed cells, and routing connects the tie nets and the scan
links. The gates, the tie cells and the tie nets carry dont_touch. The 62
spare flops are on the free-running ``clk_core`` tree and in the chains.
The stage rewrites the chain list, and drops the entries of an earlier run
of the stage first, so that it repeats on its own input.

The stage printed, for the three levels::

   spares: 38 clusters of 15 cells, 10 grid cells with two, 0 without room
   spares: 7 clusters of 15 cells, 3 grid cells with two, 0 without room
   spares: 17 clusters of 16 cells, 3 grid cells with two, 0 without room
   spares: 7 of them along strips

``build/LEVEL/reports/spares.txt`` lists every cluster with its grid cell,
place and the counts that decided it.

Figures before and after
------------------------

Before is the routed base of release 1.2, after is this run. Cells are the
placed cells without taps and fill, from the final stage report. Timing is
the sign-off's (``signoff run ... --only structure,equiv,frozen,placement,slack``),
hold at FF.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - SLVT
     - Setup (ps)
     - Hold (ps)
   * - tile, before
     - 58,100
     - 66.6%
     - 14.7%
     - +4.9
     - +0.6
   * - tile, after
     - 59,424
     - 67.3%
     - 15.6%
     - **-1.0**
     - +3.8
   * - fit, before
     - 7,141
     - 72.7%
     - 7.4%
     - +10.8
     - +5.1
   * - fit, after
     - 7,380
     - 74.0%
     - 6.9%
     - +0.7
     - +8.6
   * - top, before
     - 12,491
     - 75.6%
     - 4.5%
     - +31.1
     - +9.3
   * - top, after
     - 12,773
     - 75.6%
     - 5.7%
     - +63.6
     - +8.6

The tile grew by 1,324 cells, of which 570 are spares. The other 754 are
repair buffers. The clock tree's repair added 2,317 cells against 2,065, and
routing's repair 2,970 against 2,473. The timed global placement is the same
as before, because the spares follow it, and legalization moved cells no
further (total displacement 9,690 um against 9,522 um). The top's row after
is from its rebuild with the strip clusters and the scan enable tree repair
(``signoff run signoff/bct.toml --only slack,electrical,structure,placement``,
all four passed). The top grew by 282 cells, of which 272 are spares. These are the usual changes of a layout rebuilt on a
perturbed placement, within the SLVT limit of 32% at every level.

Flat timing across the hierarchy, from the project's own check, gives setup
+12.6 ps at SS in the functional mode (+6.0 before) and hold +7.8 ps at FF
(+10.0 before).
The port skew stays within its 89.1 ps limit at both corners.

Tile setup
~~~~~~~~~~

The tile's sign-off misses setup by 1.0 ps on 8 of 20,580 endpoints, all
input ports of the threshold configuration into their port registers::

   fail setup/func/SS: -0.00101 ns (at least 0), cfg_threshold[50] to threshold_port[50]$_DFF_P_/D;
   8 of 20580 endpoints miss, by 0.001972 ns in all

No spare lies on these paths. They have the structure of the release's worst
path (``cfg_ref_x[6]`` to ``ref_x_port[6]``, +4.9 ps). The port budget of
555.5 ps counts from the reference register's clock (277 ps at SS), the port
register is clocked 42 ps earlier, and routing's hold repair puts two hold
buffers (65 ps) on the input, after which setup repair has nothing left to
take. The flow's own timing ends at 0.0 ps on these paths, and extraction at
sign-off reads them 1 ps worse, where the release's layout had landed 4.9 ps
better. The miss is the margin of that squeeze rather than an effect of the
spares, but it stands, and the tile does not pass its slack check on this
layout.

The tile was laid out again with the pin plan (commit 2aeae77) and the scan
enable repair (commit ba35c31), and its whole sign-off then passed with
setup +3.0 ps and hold +2.3 ps (``runs/signoff_spares.rst``). The fit's
spares on that layout are 7 clusters (105 cells) where this run had 6.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check`` (floorplan and scan targets, every level)
     - pass, with every scan flop of each layout in a chain (9,680 tile,
       2,410 fit, 3,201 top) and no broken link
   * - ``make checks``, scan shift through every chain
     - pass at every level, every flop read 16 times, spares included
   * - ``make checks``, four-state reset on RTL and netlist
     - pass at every level
   * - ``make equiv EQUIV_STAGE=final/6_final``
     - EQUIVALENT at every level
   * - ``make checks-routed`` (flat timing, port skew)
     - pass
   * - sign-off structure, equiv, placement
     - pass at every level, with no allowance added
   * - sign-off slack
     - fit and top pass, tile fails by 1.0 ps (above)

Not run: the rest of the sign-off, the functional ECO stage on the new base
and the ECO revision's checks. The top's south strip has two clusters where
the first build with spares had three, because in this placement the grid
cell east of the register port holds fewer than the 100 placed cells that a
cluster needs.
