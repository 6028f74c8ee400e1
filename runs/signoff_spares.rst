Sign-off of the base with spares and of the three revisions
============================================================

Every configuration was run once through the whole sign-off with
``--record``, one after another, on the layouts that ``make routed``,
``make routed-eco`` and ``make bct_metal-gds`` built from commit 2c0d245
(the tile's and the fit's layouts are the same as at commit ba35c31: their
final DEFs are identical). These are not the clean-checkout runs of a
release: the build folder held earlier stages, which the content stamps
reused where their inputs were unchanged.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Power (mW)
     - IR drop
     - Release 1.2
   * - ``bct_tile``
     - SIGNOFF PASS
     - +3.0
     - +2.3
     - 87.9
     - 0.47%
     - PASS, +4.9, +0.6, 87.3, 0.41%
   * - ``bct_fit``
     - SIGNOFF PASS
     - +1.5
     - +6.0
     - 0.82
     - 0.26%
     - PASS, +10.8, +5.1, 0.87, 0.24%
   * - ``bct_tile-eco``
     - SIGNOFF PASS
     - +2.8
     - +2.5
     - 87.9
     - 0.47%
     - PASS, +3.5, +1.4, 87.4, 0.41%
   * - ``bct``
     - SIGNOFF OPEN (mutants)
     - +63.6
     - +8.6
     - 353.7
     - 1.33%
     - OPEN, +31.1, +9.3, 353.5, 1.12%
   * - ``bct-eco``
     - SIGNOFF OPEN (mutants)
     - +63.6
     - +8.6
     - 353.7
     - 1.33%
     - OPEN, +31.1, +9.3, 353.5, 1.12%
   * - ``bct-metal``
     - SIGNOFF FAIL (mutants, see below)
     - +57.3
     - +8.6
     - 353.7
     - 1.33%
     - (new)

The tops miss only the mutant draw over all modules, as in release 1.2,
with the same five survivors in all three (13, 14, 15, 18 and 26)::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The metal top's row in ``signoff/pending`` was added while its run was
going, so that run did not read it and gave SIGNOFF FAIL where the other
tops give OPEN. The mutant check run alone afterwards with the row
(``signoff run signoff/bct_metal.toml --only mutants``) gave::

   SIGNOFF PARTIAL bct-metal (not signed off): 0 passed; open: mutants

Its ``[frozen]`` check passed with 0 cells
added, moved, resized or removed and 34 nets rerouted, and its control-logic
draw caught 95%, as on the other tops.

Before these runs, the first whole run of the tile with spares (commit
5ad5694) failed its electrical check on the scan enable tree, 32 pins over
the 0.32 ns slew limit, and the top failed the same way with 17 pins. The
cause and the fix are in ``runs/scan_enable_slew.rst``. The fit failed only
its record, since its figures had moved from ``runs/signoff.csv``.

Changes in the figures:

- The fit's setup slack fell from +10.8 to +1.5 ps. Its pins now come from
  the pin plan, and its worst path runs from a ``cfg_weight`` input through
  a port buffer and hold buffers into the weight registers
  (``runs/pin_plan.rst``).
- The top's setup slack rose from +31.1 to +63.6 ps with the fixed pins.
- The top's worst static drop is now on VSS, 9.31 mV (1.33%) against 7.58
  mV before, at the west strip beside ``u_tile3`` (x = 8.3 um, y = 196.0
  um), where the strip's clusters of spares and the result registers stand.
  VDD's worst stays at 7.85 mV (1.12%). Both are within the 1.4% share of
  the top.
- The tops' whole runs counted each tile at 87.3 mW and the fit at 0.87
  mW (``[power] macro_mw`` of the top configurations, from release 1.2),
  where the tile's own run now gives 87.9 mW and the fit's 0.82 mW. The
  three top configurations were set to the new figures, and their power
  and drop were run again with ``--only power,ir --record``: 356.0 mW (from
  353.7) and 1.33% on each top, VSS still the worse rail.

The flow's own stage figures of the routed tile read -0.1 ps of setup at SS
and those of the ECO tile -2.0 ps, against +3.0 and +2.8 ps in these runs.
Both stand in ``signoff/pending`` under the project's own keys.

Not run here: ``signoff run --release`` and ``make handoff`` (they belong to
the release run), and a clean-checkout ``make signoff``.
