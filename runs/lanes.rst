Sizing by LANES
===============

The plan estimated 72,000 cells a tile, 25,000 for the fit and 25,000 for the
top's own logic, about 338,000 in all as placed. The tile was synthesized at
the slow corner at both ends of the accepted range of ``LANES`` and the other
levels once, since ``LANES`` does not change them.

.. list-table::
   :header-rows: 1

   * - Level
     - LANES
     - Cells
     - Registers
     - Clock at 740.7 ps
   * - tile
     - 8
     - 49,606
     - 9,426
     - met by the synthesis estimate
   * - tile
     - 3
     - 23,412
     - 5,267
     - met by the synthesis estimate
   * - fit
     - any
     - 6,076
     - 2,404
     - met
   * - top, own
     - any
     - 7,168
     - 3,142
     - met

At ``LANES`` = 8 the design synthesizes to about 213,000 cells
(4 x 49,871 + 6,232 + 7,313 in the flow's synthesis with registers kept) and
places to about 230,000 (4 x 53,472 + 6,470 + 9,709). That is the nearest to
338,000 that the range allows, so ``LANES`` stays at 8.

Every level is below its estimate:

- The tile is 31% under 72,000. Each lane's pipeline is shorter than the
  estimate assumed, and the bank queues hold 13-bit entries.
- The fit is 75% under 25,000. Candidates arrive in order, so a seven-score
  history replaces the 49-entry score store, and one 8-step divider serves
  both axes.
- The top's own logic is 71% under 25,000. The ingress, sequencer, result
  buffer and register port need about 3,200 registers.

Nothing was added to reach a size and no function was cut. The frame period
at ``LANES`` = 3 is about 8,720 cycles against 3,600 at 8, measured by the
tile's own unit test, which is not committed.
