Runs
====

One row for each run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) with scan flops, clock gates, 5% OCV and the setup
uncertainty. Placement figures come from the flow's own timing with
estimated wires and ideal clocks; hold is not judged before the clock tree.
Routed figures come from the flow's timing with extracted parasitics, and
the sign-off figures from ``signoff run --only slack,electrical,clocks``.
Cells are placed cells without taps. Area is the core area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `lanes <lanes.rst>`_
     - ab37148
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 49,606 at LANES 8, 23,412 at 3
     - 
   * - `placement <placement.rst>`_
     - c334e2d
     - top
     - detailed placement
     - -1.3
     - -1.3
     - not run
     - 0.091
     - not routed
     - 9,797
     - 94,414
   * - `placement <placement.rst>`_
     - e93b1d0
     - tile
     - detailed placement
     - +6.6
     - 0
     - not run
     - 0.099
     - not routed
     - 53,472
     - 16,829
   * - `placement <placement.rst>`_
     - e93b1d0
     - fit
     - detailed placement
     - +31.8
     - 0
     - not run
     - 0.098
     - not routed
     - 6,470
     - 1,911
   * - `placement <placement.rst>`_
     - e93b1d0
     - top
     - detailed placement
     - +18.7
     - 0
     - not run
     - 0.091
     - not routed
     - 9,709
     - 94,414
   * - `partition routing <route_partitions.rst>`_
     - 232d586
     - tile
     - routed, GDS
     - +0.2 (sign-off +2.2)
     - 0
     - +4.4 at FF (sign-off +2.4)
     - 0
     - 0
     - 58,339
     - 16,829
   * - `partition routing <route_partitions.rst>`_
     - 232d586
     - fit
     - routed, GDS
     - +5.7 (sign-off +10.8)
     - 0
     - +8.0 at FF (sign-off +5.1)
     - 0
     - 0
     - 7,141
     - 1,911
   * - `partition routing <route_partitions.rst>`_
     - 232d586
     - top
     - global routing
     - 
     - 
     - -46 at FF before repair
     - 4 to 80 edges
     - 7,219 in a forced trial
     - 10,702 before hold repair
     - 94,414
   * - `top routing <route_top.rst>`_
     - 570e044
     - top
     - routed, GDS
     - +19.9 (sign-off +11.3)
     - 0
     - +10.0 at FF (sign-off +10.4)
     - 0
     - 0
     - 14,615
     - 94,414
   * - `tile IR <ir_tile.rst>`_
     - f71dea6
     - tile
     - routed, GDS
     - +0.02 (sign-off +4.9)
     - 0
     - +6.2 at FF (sign-off +0.6)
     - 0
     - 0
     - 58,100
     - 16,829
   * - `top IR <ir_top.rst>`_
     - 9962736
     - top
     - routed, GDS
     - sign-off +56.5
     - 0
     - sign-off +11.1 at FF
     - 0
     - 0
     - 17,435
     - 94,414
   * - `fit sign-off <signoff_fit.rst>`_
     - c55f41b
     - fit
     - SIGNOFF PASS
     - +10.8
     - 0
     - +5.1
     - 0
     - 0
     - 6,229 synthesized
     - 1,911
   * - `tile sign-off <signoff_tile.rst>`_
     - f71dea6
     - tile
     - SIGNOFF PASS
     - +4.9
     - 0
     - +0.6
     - 0
     - 0
     - 58,100
     - 16,829
   * - `top sign-off <signoff_top.rst>`_
     - 4fc7cef
     - top
     - SIGNOFF FAIL (five checks)
     - +11.3
     - 0
     - +10.4
     - 0
     - 0
     - 14,615
     - 94,414
   * - `tile sign-off, current layout <signoff_tile.rst>`_
     - 0539c99
     - tile
     - SIGNOFF PASS, recorded
     - +4.9
     - 0
     - +0.6
     - 0
     - 0
     - 58,100
     - 16,829
   * - `flat timing <flat_timing.rst>`_
     - a3927d6
     - top
     - routed, sign-off slack and flat timing
     - +27.2 (flat +6.0)
     - 0
     - +11.6 (flat +6.4)
     - 0
     - 0
     - 15,152
     - 94,414
   * - `repair buffers <repair_buffers.rst>`_
     - a3927d6
     - top
     - routed, sign-off slack and electrical
     - +27.1
     - 0
     - +7.1
     - 0
     - 0
     - 11,601
     - 94,414
   * - `top IR with the tiles' current <ir_top.rst>`_
     - cd2cbaf
     - top
     - routed, sign-off power, IR, routing, slack
     - +54.4
     - 0
     - +8.9
     - 0
     - 0
     - 12,396
     - 94,414
   * - `ECO of the tile <eco_tile.rst>`_
     - 75323fb
     - tile, ECO revision
     - routed, GDS, sign-off groups
     - +3.5
     - 0
     - +1.4
     - 0
     - 0
     - 58,183
     - 16,829
   * - `make signoff, bct_tile <signoff_release.rst>`_
     - b610b89
     - tile
     - SIGNOFF PASS
     - +4.9
     - 0
     - +0.6
     - 0
     - 0
     - 58,100
     - 16,829
   * - `make signoff, bct_fit <signoff_release.rst>`_
     - b610b89
     - fit
     - SIGNOFF PASS
     - +10.8
     - 0
     - +5.1
     - 0
     - 0
     - 7,141
     - 1,911
   * - `make signoff, bct <signoff_release.rst>`_
     - b610b89
     - top
     - SIGNOFF OPEN (mutants)
     - +54.4
     - 0
     - +8.9
     - 0
     - 0
     - 12,396
     - 94,414
   * - `make signoff, bct_tile-eco <signoff_release.rst>`_
     - b610b89
     - tile, ECO revision
     - SIGNOFF PASS
     - +3.5
     - 0
     - +1.4
     - 0
     - 0
     - 58,183
     - 16,829
   * - `make signoff, bct-eco <signoff_release.rst>`_
     - b610b89
     - top, ECO revision
     - SIGNOFF FAIL (mutants, row missing)
     - +54.4
     - 0
     - +8.9
     - 0
     - 0
     - 12,396
     - 94,414
   * - `abstracts of the levels <abstracts.rst>`_
     - 9300689
     - top
     - routed, whole sign-off (not recorded)
     - +31.1
     - 0
     - +9.3
     - 0
     - 0
     - 12,491
     - 94,414
   * - `make signoff, bct_tile, release 1.1 <release_1_1.rst>`_
     - 69c2e25
     - tile
     - SIGNOFF PASS
     - +4.9
     - 0
     - +0.6
     - 0
     - 0
     - 58,100
     - 16,829
   * - `make signoff, bct_fit, release 1.1 <release_1_1.rst>`_
     - 69c2e25
     - fit
     - SIGNOFF PASS
     - +10.8
     - 0
     - +5.1
     - 0
     - 0
     - 7,141
     - 1,911
   * - `make signoff, bct, release 1.1 <release_1_1.rst>`_
     - 69c2e25
     - top
     - SIGNOFF OPEN (mutants)
     - +31.1
     - 0
     - +9.3
     - 0
     - 0
     - 12,491
     - 94,414
   * - `make signoff, bct_tile-eco, release 1.1 <release_1_1.rst>`_
     - 69c2e25
     - tile, ECO revision
     - SIGNOFF PASS
     - +3.5
     - 0
     - +1.4
     - 0
     - 0
     - 58,183
     - 16,829
   * - `make signoff, bct-eco, release 1.1 <release_1_1.rst>`_
     - 69c2e25
     - top, ECO revision
     - SIGNOFF OPEN (mutants)
     - +31.1
     - 0
     - +9.3
     - 0
     - 0
     - 12,491
     - 94,414
   * - `mutants, patience = 30 <mutants.rst>`_
     - c46f20c
     - top
     - mutant draw, 24 of 30 (80%)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `mutants, data that a write returns <mutants.rst>`_
     - 641249e
     - top
     - mutant draw, 25 of 30 (83%)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `make signoff, bct_tile, release 1.2 <release_1_2.rst>`_
     - 247ab43
     - tile
     - SIGNOFF PASS
     - +4.9
     - 0
     - +0.6
     - 0
     - 0
     - 58,100
     - 16,829
   * - `make signoff, bct_fit, release 1.2 <release_1_2.rst>`_
     - 247ab43
     - fit
     - SIGNOFF PASS
     - +10.8
     - 0
     - +5.1
     - 0
     - 0
     - 7,141
     - 1,911
   * - `make signoff, bct, release 1.2 <release_1_2.rst>`_
     - 247ab43
     - top
     - SIGNOFF OPEN (mutants)
     - +31.1
     - 0
     - +9.3
     - 0
     - 0
     - 12,491
     - 94,414
   * - `make signoff, bct_tile-eco, release 1.2 <release_1_2.rst>`_
     - 247ab43
     - tile, ECO revision
     - SIGNOFF PASS
     - +3.5
     - 0
     - +1.4
     - 0
     - 0
     - 58,183
     - 16,829
   * - `make signoff, bct-eco, release 1.2 <release_1_2.rst>`_
     - 247ab43
     - top, ECO revision
     - SIGNOFF OPEN (mutants)
     - +31.1
     - 0
     - +9.3
     - 0
     - 0
     - 12,491
     - 94,414
   * - `pin plan <pin_plan.rst>`_
     - 2aeae77
     - tile
     - routed
     - +0.4
     - 0
     - +5.7
     - 0
     - 0
     - 58,108
     - 16,829
   * - `pin plan <pin_plan.rst>`_
     - 2aeae77
     - fit
     - routed
     - +1.4
     - 0
     - +8.5
     - 0
     - 0
     - 7,335
     - 1,911
   * - `pin plan <pin_plan.rst>`_
     - 2aeae77
     - top
     - routed
     - +54.7
     - 0
     - +10.4
     - 0
     - 0
     - 11,292
     - 94,414
   * - `spares <spares.rst>`_
     - 5ad5694
     - tile
     - sign-off slack
     - -1.0
     - 
     - +3.8
     - 0
     - 0
     - 59,424
     - 16,829
   * - `port budgets <port_budgets.rst>`_
     - 944b582
     - tile, ECO revision
     - sign-off slack
     - +3.5
     - 0
     - +1.4
     - 0
     - 0
     - 58,183
     - 16,829
   * - `scan enable slew <scan_enable_slew.rst>`_
     - ba35c31
     - tile
     - sign-off slack and electrical
     - +3.0
     - 0
     - +2.3
     - 0
     - 0
     - 58,950
     - 16,829
   * - `metal revision <eco_metal.rst>`_
     - 84fa7c8
     - top, metal revision
     - sign-off parts
     - +57.3
     - 0
     - +8.6
     - 0
     - 0
     - 12,773
     - 94,414
   * - `sign-off, bct_tile <signoff_spares.rst>`_
     - 2c0d245
     - tile
     - SIGNOFF PASS
     - +3.0
     - 0
     - +2.3
     - 0
     - 0
     - 58,913
     - 16,829
   * - sign-off, bct_fit
     - 2c0d245
     - fit
     - SIGNOFF PASS
     - +1.5
     - 0
     - +6.0
     - 0
     - 0
     - 7,514
     - 1,911
   * - sign-off, bct_tile-eco
     - 2c0d245
     - tile, ECO revision
     - SIGNOFF PASS
     - +2.8
     - 0
     - +2.5
     - 0
     - 0
     - 58,996
     - 16,829
   * - sign-off, bct
     - 2c0d245
     - top
     - SIGNOFF OPEN (mutants)
     - +63.6
     - 0
     - +8.6
     - 0
     - 0
     - 12,773
     - 94,414
   * - sign-off, bct-eco
     - 2c0d245
     - top, ECO revision
     - SIGNOFF OPEN (mutants)
     - +63.6
     - 0
     - +8.6
     - 0
     - 0
     - 12,773
     - 94,414
   * - sign-off, bct-metal
     - 2c0d245
     - top, metal revision
     - SIGNOFF FAIL (mutants, row added during the run)
     - +57.3
     - 0
     - +8.6
     - 0
     - 0
     - 12,773
     - 94,414
   * - `make signoff, bct_tile, release 1.3 <release_1_3.rst>`_
     - 4d27d15
     - tile
     - SIGNOFF PASS
     - +3.0
     - 0
     - +2.3
     - 0
     - 0
     - 58,913
     - 16,829
   * - `make signoff, bct_fit, release 1.3 <release_1_3.rst>`_
     - 4d27d15
     - fit
     - SIGNOFF PASS
     - +1.5
     - 0
     - +6.0
     - 0
     - 0
     - 7,514
     - 1,911
   * - `make signoff, bct, release 1.3 <release_1_3.rst>`_
     - 4d27d15
     - top
     - SIGNOFF OPEN (mutants)
     - +63.6
     - 0
     - +8.6
     - 0
     - 0
     - 12,773
     - 94,414
   * - `make signoff, bct_tile-eco, release 1.3 <release_1_3.rst>`_
     - 4d27d15
     - tile, ECO revision
     - SIGNOFF PASS
     - +2.8
     - 0
     - +2.5
     - 0
     - 0
     - 58,996
     - 16,829
   * - `make signoff, bct-eco, release 1.3 <release_1_3.rst>`_
     - 4d27d15
     - top, ECO revision
     - SIGNOFF OPEN (mutants)
     - +63.6
     - 0
     - +8.6
     - 0
     - 0
     - 12,773
     - 94,414
   * - `make signoff, bct-metal, release 1.3 <release_1_3.rst>`_
     - 4d27d15
     - top, metal revision
     - SIGNOFF OPEN (mutants)
     - +57.3
     - 0
     - +8.6
     - 0
     - 0
     - 12,773
     - 94,414
   * - `power, one gate for stages 1 to 5 <power.rst>`_
     - not committed
     - tile
     - sign-off power and slack, 12.69 mW of cells
     - -1.9
     - -19.9
     - +4.9
     - 0
     - 0
     - 59,870
     - 17,120 (outline grew)
   * - `power, a gate a stage <power.rst>`_
     - 78f2b8f
     - tile
     - sign-off power and slack, 8.97 mW of cells
     - +1.0
     - 0
     - +3.3
     - 0
     - 0
     - 63,940
     - 17,535 (outline grew)
   * - `repair margin, tile trial <repair_margin.rst>`_
     - f69c9ff
     - tile (release 1.3 layout)
     - sign-off timing
     - +3.75
     - 0
     - +3.15
     - 0
     - 0
     - 58,907
     - 16,829
   * - `make signoff, bct_tile, 1.4 candidate <release_1_4.rst>`_
     - 5b98e58
     - tile
     - SIGNOFF PASS
     - +3.0
     - 0
     - +4.8
     - 0
     - 0
     - 61,217
     - 16,829
   * - `make signoff, bct_fit, 1.4 candidate <release_1_4.rst>`_
     - 5b98e58
     - fit
     - SIGNOFF PASS
     - +1.5
     - 0
     - +6.0
     - 0
     - 0
     - 7,514
     - 1,911
   * - `make signoff, bct, 1.4 candidate <release_1_4.rst>`_
     - 5b98e58
     - top
     - SIGNOFF OPEN (mutants)
     - +36.2
     - 0
     - +11.8
     - 0
     - 0
     - 12,620
     - 94,414
   * - `make signoff, bct_tile-eco, 1.4 candidate <release_1_4.rst>`_
     - 5b98e58
     - tile, ECO revision
     - SIGNOFF FAIL (frozen list of the old base)
     - +1.0
     - 0
     - +4.9
     - 0
     - 0
     - 61,287
     - 16,829
   * - `make signoff, bct-eco, 1.4 candidate <release_1_4.rst>`_
     - 5b98e58
     - top, ECO revision
     - SIGNOFF FAIL (levels, from the ECO tile), mutants open
     - +36.2
     - 0
     - +11.8
     - 0
     - 0
     - 12,620
     - 94,414
   * - `make signoff, bct-metal, 1.4 candidate <release_1_4.rst>`_
     - 5b98e58
     - top, metal revision
     - SIGNOFF OPEN (mutants)
     - +35.2
     - 0
     - +11.8
     - 0
     - 0
     - 12,620
     - 94,414
   * - `make signoff, bct_tile, release 1.4 <release_1_4.rst>`_
     - 08c3274
     - tile
     - SIGNOFF PASS
     - +3.0
     - 0
     - +4.8
     - 0
     - 0
     - 61,217
     - 16,829
   * - `make signoff, bct_fit, release 1.4 <release_1_4.rst>`_
     - 08c3274
     - fit
     - SIGNOFF PASS
     - +1.5
     - 0
     - +6.0
     - 0
     - 0
     - 7,514
     - 1,911
   * - `make signoff, bct, release 1.4 <release_1_4.rst>`_
     - 08c3274
     - top
     - SIGNOFF OPEN (mutants)
     - +36.2
     - 0
     - +11.8
     - 0
     - 0
     - 12,620
     - 94,414
   * - `make signoff, bct_tile-eco, release 1.4 <release_1_4.rst>`_
     - 08c3274
     - tile, ECO revision
     - SIGNOFF PASS
     - +1.0
     - 0
     - +4.9
     - 0
     - 0
     - 61,287
     - 16,829
   * - `make signoff, bct-eco, release 1.4 <release_1_4.rst>`_
     - 08c3274
     - top, ECO revision
     - SIGNOFF OPEN (mutants)
     - +36.2
     - 0
     - +11.8
     - 0
     - 0
     - 12,620
     - 94,414
   * - `make signoff, bct-metal, release 1.4 <release_1_4.rst>`_
     - 08c3274
     - top, metal revision
     - SIGNOFF OPEN (mutants)
     - +35.2
     - 0
     - +11.8
     - 0
     - 0
     - 12,620
     - 94,414

Pictures of the placed levels: `top <bct_placed.png>`__,
`tile <bct_tile_placed.png>`__, `fit <bct_fit_placed.png>`__. Routed:
`top <bct_routed.png>`__, `tile <bct_tile_routed.png>`__,
`fit <bct_fit_routed.png>`__.
