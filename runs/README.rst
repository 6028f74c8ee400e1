Runs
====

One row for each run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) with scan flops, clock gates, 5% OCV and the setup
uncertainty. Placement figures come from the flow's own timing with
estimated wires and ideal clocks; hold is not judged before the clock tree.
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

Pictures of the placed levels: `top <bct_placed.png>`_,
`tile <bct_tile_placed.png>`_, `fit <bct_fit_placed.png>`_.
