Margins of the repair on extracted wires
========================================

In release 1.3 the flow's own timing and the sign-off disagreed in sign on
two layouts. The routed tile read -0.1 ps of setup at SS in reports
5_2_detail and 6_final, where the sign-off read +3.0 ps, and the ECO tile
read -2.0 ps against +2.8 ps. The repair on extracted wires aimed at 0 ps of
setup and 5 ps of hold, so any difference between the two extractions, and
any round that stopped short, showed up as a sign.

Measurement
-----------

``make LEVEL-deviation`` (``scripts/extraction_deviation.tcl`` and
``scripts/extraction_deviation.py``) times a level's final database in the
flow's timer, set up as the routed stages are: both corners in one session,
the functional SDC with its 5% derates and uncertainty, propagated clocks.
It reads the flow's ``6_final.spef`` and then the sign-off's ``SS.spef``,
and compares every endpoint with the sign-off run's own slacks. We ran it on
the release 1.3 layouts and sign-off runs, with ``DEVIATION_SIGNOFF`` and
``DEVIATION_LAYOUT_bct`` set to the release build. The figures are over the
2,000 worst endpoints of the flow's extraction, setup at SS and hold at FF,
in ps.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Sign-off SPEF less flow SPEF, min / 1% / median
     - Sign-off run less sign-off SPEF, min
     - Sign-off run less flow, min
     - Worst: flow / sign-off SPEF / sign-off run
   * - tile, setup
     - -1.60 / -0.37 / +4.16
     - -0.13
     - +0.48
     - -0.09 / -0.24 / +3.01
   * - tile, hold
     - -2.66 / -1.56 / -0.30
     - -1.68
     - -2.63
     - 2.88 / 4.00 / 2.32
   * - fit, setup
     - -0.80 / -0.31 / +3.05
     - -0.10
     - +0.28
     - 0.05 / 0.08 / 1.48
   * - fit, hold
     - -2.10 / -1.41 / -0.36
     - -1.50
     - -2.09
     - 7.69 / 7.48 / 5.98
   * - ECO tile, setup
     - -2.48 / +0.08 / +4.23
     - -0.13
     - -1.81
     - -1.98 / -1.53 / +2.81
   * - ECO tile, hold
     - -2.66 / -1.57 / -0.32
     - -1.61
     - -2.72
     - 3.26 / 4.09 / 2.48
   * - top, setup
     - -14.32 / -13.83 / +6.36
     - -8.11
     - -13.94
     - 49.42 / 71.39 / 63.58
   * - top, hold
     - -8.51 / -2.03 / -0.40
     - -0.50
     - -4.70
     - 9.25 / 8.97 / 8.63

On register-to-register paths the flow's timer on the sign-off's SPEF
reproduces the sign-off run to within 0.13 ps. The larger figures of the
middle column all lie on paths from input ports. The port budgets count from
the register nearest the mean clock arrival, and the flow, with both corners
in one session, resolves one register for both. The sign-off resolves one at
each corner. On the tile the flow's input delays count from
``g_bank[0].u_accumulate.add_valid$_DFF_P_/CLK`` (275.2 ps at SS), the
sign-off's from ``g_lane[5].u_lane.center_y[4]$_DFFE_PP_/CLK`` (271.3 ps)::

    flow      275.15 ^ g_bank[0].u_accumulate.add_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    sign-off  0.2713 ^ g_lane[5].u_lane.center_y[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

So the flow reads the tile's input ports 3.2 to 4.4 ps worse in setup and
0.7 to 1.7 ps better in hold than the sign-off. Every worst endpoint in the
table, in both timers, is such a port path. Every endpoint of the tile under
5 ps of setup or hold slack is one (128 setup and 7 hold endpoints in
release 1.3), and no internal endpoint is.

Margins
-------

The derivation stands in the specification (Timing budgets). The partitions'
setup margin is 2.5 ps of extraction, 0.13 ps of timer and the ECO tile's
2.0 ps shortfall, 4.6 ps, rounded up to 5 ps. Their hold margin stays 5 ps,
above the 3 ps that the extraction asks for. The top takes 15 ps of setup
and 9 ps of hold from its own figures. ``flow/route_detail.tcl`` holds the
margins by level, the ECO stage (``flow/tile/eco.tcl``) repairs setup
whenever it comes within 5 ps, and the hooks pass the setup margin on
(``tools/layout_hooks.tcl``). The metal stage repairs no timing and fails on
any miss, so it needs no margin.

Tile trial
----------

Each run rebuilt the tile from its global-route database, which came out
equal to the release's, through detailed routing and the final stage.
Sign-off figures are from ``signoff run signoff/bct_tile.toml --only timing
-j 4``. The first row is release 1.3.

.. list-table::
   :header-rows: 1

   * - Setup / hold margin (ps)
     - Cells
     - Cell area (um2)
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
   * - 0 / 5
     - 58,913
     - 9,048.0
     - -0.09 / 2.88
     - +3.01 / +2.32
   * - 5 / 7
     - 59,326
     - 9,079.6
     - -0.02 / 2.90
     - +3.46 / +1.98
   * - 5 / 5, kept
     - 58,907
     - 9,047.8
     - +0.03 / 2.84
     - +3.75 / +3.15
   * - 8 / 5
     - 58,907
     - 9,047.9
     - +0.06 / 2.84
     - not run
   * - 5 / 3
     - 58,705
     - 9,032.9
     - -0.04 / 3.32
     - not run

The margins cost nothing on the tile, because no internal endpoint was
within them. The worst endpoints are the input ports, where the repair ends
with setup near 0 ps whatever it aims at::

    [INFO RCX-0911] Round 1 kept: setup slack 0.076, total 0.000, hold slack 2.844, pins at or over limits 0.
    [INFO RCX-0992] At some ends more of -hold_margin would cost the setup margin. There the rounds keep 2.133.
    [INFO RCX-0912] Round 2 undone: too little gain.

A 7 ps hold margin added 413 cells and left the worst hold, at ``rst_n``,
where it was, while the sign-off's hold at that port fell to +1.98 ps.
Letting the rounds route for any gain changed nothing. The flow's figure on
the port ends moves by about 0.1 ps from one run to the next, so the kept
run's +0.03 ps is a narrow pass.

Fit and ECO tile
----------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
   * - fit, release 1.3
     - 7,514
     - 0.05 / 7.69
     - +1.48 / +5.98
   * - fit, 5 / 5
     - 7,514
     - 0.06 / 7.69
     - +1.47 / +5.98
   * - ECO tile, release 1.3
     - 58,996
     - -1.98 / 3.26
     - +2.81 / +2.48
   * - ECO tile on the new base
     - 58,990
     - -1.87 / 3.22
     - +3.65 / +2.49

The ECO tile still misses in the flow's own reading. Its worst endpoints are
the base's input-port paths (``cfg_threshold[71]`` to
``threshold_port[71]``), whose cells the stage keeps frozen. Their input
delays count from ``g_bank[0].u_accumulate.add_valid$_DFF_P_/CLK``, which
arrives 1.9 ps later at SS on the ECO layout (277.01 ps against 275.10 ps in
the base), although no new flop joined its leaf. The stage's
repair ran, since the routed tile read -12.2 ps, and ended at -1.87 ps with
the new cells alone. The sign-off reads +3.65 ps on the same layout, so the
row ``bct_tile_eco_stage_slack`` stays in ``signoff/pending`` with the new
figure, and ``bct_tile_stage_slack`` can go.

Not run
-------

- The top, the ECO top and the metal top were not rebuilt with the new
  margins. On the release layouts the top reads +49.4 ps and 9.25 ps in the
  flow and +63.6 ps and +8.63 ps at sign-off, so its 15 ps and 9 ps margins
  should ask for little repair. The metal top was not measured.
- Only the timing groups of the sign-off ran on the new layouts, and only
  the functional mode was measured endpoint by endpoint.
- The cause at the input ports lies in how a two-corner session resolves the
  port budgets' reference register, which no repair margin can mend.
