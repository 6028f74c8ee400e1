Abstracts of the levels
=======================

The hand-off abstract of the top was read against the layout before chip
integration could use it. Two faults were found, both in the script that
opens the pin windows (``flow/views.tcl``), and both also in the partitions'
abstracts that the top is built on.

- The script meant to give each signal pin a window through the
  obstruction of its own layer, out to the edge. It took the pins' text from
  one match that ran from the first pin to the last, so every pin got a
  window, supply pins included. At the top each 16 um bump pad opened a band
  of M9 from the pad to the east edge, and M9 was obstructed over 10,685 um2
  of the 94,431 um2 of the L. A chip-level route on M9 could have been put
  onto the block's M9 mesh.
- The obstructions covered the whole bounding box, so the notch, where the
  counting block sits, was closed on every layer. The windows of the pins on
  the notch's horizontal edge ran east along the edge to the die's east edge
  instead of north into the notch.

The fix reads each pin on its own, leaves supply pins without a window, cuts
every obstruction to the die-area polygon and runs each window to the
outline edge that its pin sits on. The kit's technology LEF has no overlap
layer, so the top's ``SIZE`` stays the bounding box and the integration notes
say that the notch is free.

Top abstract, obstruction area by layer (um2), before (release 1.0's
hand-off, commit b610b89) and after (commit 9300689):

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - Inside the notch, before
     - After
     - Inside the notch, after
   * - M1 to M3, M6 to M8, Pad
     - 125,909
     - 31,471
     - 94,431
     - 0
   * - M4 (windows of the west and notch pins)
     - 123,169
     - 
     - 94,429
     - 0
   * - M5 (windows of the south and notch pins)
     - 125,857
     - 31,471
     - 94,428
     - 0
   * - M9
     - 10,685
     - 613
     - 94,431
     - 0

The partitions' abstracts changed only where their supply pins had windows:
one M6 stub of the tile's VDD, and the fit's M5 supply straps and two M1 and
M2 stubs in its north-east corner (24 um2 more M5 obstruction). The top is
built on these abstracts, so it was placed and routed again. Its routing
resources changed by 21 tracks in 6.7 million, which was enough to move
placement and repair.

.. list-table::
   :header-rows: 1

   * - Top, flow's own figures
     - Before (b610b89)
     - After (9300689)
   * - Cells, routed
     - 12,396
     - 12,491
   * - SLVT share
     - 3.3%
     - 4.5%
   * - Setup WNS at SS, routed
     - +49.6 ps
     - +30.7 ps
   * - Hold WNS at FF, routed
     - +9.2 ps
     - +10.2 ps
   * - Router markers
     - 0
     - 0

The project's own checks (chains, scan shift, four-state reset, flat timing
and port skew, on both revisions) passed on the new top. Flat timing reads
+6.0 ps setup at SS and +10.0 ps hold at FF in ``func``, the setup inside
the tiles as before.

The whole sign-off of the new top (``signoff run signoff/bct.toml``, not
recorded, on commit 9300689) passed every check but three. The mutant draw
stays open as before. ``levels`` failed because that checkout's partitions
had not been judged by runs of their own there, and ``record`` because the
setup slack moved by more than 2% of the period from the recorded figure.
Both are settled by a recorded run of every level, which the next clean
``make signoff`` makes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1416 s
   FAIL  levels       0 of 2 items passed, 0 s
           fail bct_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.031079, recorded as 0.0544 (within 0.0148)

.. list-table::
   :header-rows: 1

   * - Top, sign-off figures
     - Release 1.0 (b610b89)
     - New abstracts (9300689)
   * - Setup slack at SS
     - +54.4 ps
     - +31.1 ps
   * - Hold slack at FF
     - +8.9 ps
     - +9.3 ps
   * - Static IR drop (estimate)
     - 1.12%
     - 1.12%
   * - Power (estimate)
     - 353.5 mW
     - 353.5 mW
   * - Placed cells
     - 12,396
     - 12,491
   * - DRC violations
     - 0
     - 0
