Pins fixed from the pin plan
============================

Up to release 1.2 the first placement stage (``flow/place_scan.tcl``) gave
every pin that the floorplan had not fixed to the pin placer, after a trial
global placement. That covered the top's register port, clock, reset and
scan pins, every pin of the tile and every pin of the fit. The placer follows
the cells, so any change to placement moved the pins and the abstracts built
from them. Only the top's event and result pins were placed by rule.

The pin placement now runs in the floorplan of each level, right after the
power grid, from the plan in the PINS section of the level's setup file (the
specification, section Pin plan). ``place_pin_plan`` in ``flow/lib/pins.tcl``
puts each group on its edge, layer and pitch from its anchor, and moves a pin
to the next free track where a supply strap or an earlier pin is in the way.
The top's notch pins moved from the placement stage into the floorplan with
the same rule and the same places. The placement stage no longer places pins
and fails if any pin is not fixed.

Placement no longer moves pins
------------------------------

Each level was placed a second time with a higher ``place_density`` (tile
0.70 to 0.80, fit 0.76 to 0.86, top 0.60 to 0.70) into a scratch folder, once
with the release 1.2 scripts on the release 1.2 floorplans and once with the
new scripts on the new floorplans. The PINS sections of the DEF files were
compared pin by pin (layer, shape and place). A second run of the release
1.2 scripts at the release density gave exactly the release pins at every
level, so the moves below come from the density alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal pins
     - Release 1.2 scripts, pins moved (largest move)
     - Pin plan, pins moved
     - Cells placed elsewhere, pin plan
   * - tile
     - 250
     - 245 (80.0 um)
     - 0
     - 52,561 of 55,005
   * - fit
     - 213
     - 205 (37.8 um)
     - 0
     - 6,364 of 6,777
   * - top
     - 352
     - 85 of the 156 south pins (9.2 um)
     - 0
     - 8,899 of 15,701

With the plan, the pins after detailed placement at the higher density equal
those of the floorplan and of the routed layout at the flow's own density at
every level. The routed pins also equal the floorplan's, so routing moves
none either. The comparison was made on DEF pin sections, not on the hand-off
LEF, and the re-placed layouts were not routed.

Layouts on the plan
-------------------

All three levels were laid out again on the plan (``make bct_tile-gds
bct_fit-gds``, then ``make routed``). Figures are the flow's own final
reports, at SS for setup and FF for hold. Global routing ended without
overflow and detailed routing without markers at every level, before and
after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, 1.2
     - Tile, plan
     - Fit, 1.2
     - Fit, plan
     - Top, 1.2
     - Top, plan
   * - Cells, routed
     - 58,100
     - 58,108
     - 7,141
     - 7,335
     - 12,491
     - 11,292
   * - SLVT share
     - 14.7%
     - 15.0%
     - 7.4%
     - 8.0%
     - 4.5%
     - 5.0%
   * - Setup WNS at SS
     - 0.0 ps
     - +0.4 ps
     - +5.7 ps
     - +1.4 ps
     - +30.7 ps
     - +54.7 ps
   * - Hold WNS at FF
     - +6.2 ps
     - +5.7 ps
     - +8.0 ps
     - +8.5 ps
     - +10.2 ps
     - +10.4 ps
   * - Wire length, global route
     - 451,219 um
     - 456,319 um
     - 47,142 um
     - 46,945 um
     - 262,759 um
     - 257,761 um
   * - Overflow, first routes
     - 2,320 tracks
     - 2,279 tracks
     - 4 tracks
     - 0
     - 2 tracks
     - 1 track
   * - Router markers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The top gained most. Its south pins now sit where their logic and their
partitions are, and the tiles' zone sums leave from the east corner toward
the fit. The top holds 5,000 um less wire and about 1,200 fewer cells. The
tightest spot of its central channel, above the west corner of ``u_tile1``
where that tile's event pins are, is at 119% of what detailed routing can
fill (117% before, a few microns west), and routes clean.

The fit lost 4.3 ps of margin in the flow. Its worst path now runs from the
``cfg_weight`` inputs on the east edge into the weight registers, through a
port buffer and three hold buffers. The input's budget leaves 117 ps from the
port to the register's required time, and the four buffers take 115 ps of
it. The sign-off timing on the fit gave:

::

   PASS  slack        30 of 30 items passed, 44 s
   figures: period_ns=0.7407 setup_slack_ns=0.005897 hold_slack_ns=0.005897

against +10.8 ps setup and +5.1 ps hold in release 1.2. On the tile it
gave:

::

   PASS  slack        36 of 36 items passed, 371 s
   figures: period_ns=0.7407 setup_slack_ns=0.004257 hold_slack_ns=0.002111

against +4.9 ps setup and +0.6 ps hold in release 1.2. The tile's paths
through the SRAMs rest on the typical-only SRAM model and are estimates.

Not checked
-----------

- The sign-off was run with ``--only slack`` on the fit and the tile alone.
  The top's sign-off, the flat timing across the hierarchy and the ECO
  revision on the new base tile were not run here.
- The sign-off's ``[frozen]`` check of pins and pin order between the two
  placements was not run. The comparison above stands in for it.
