Flat timing of the top
======================

Flat timing reads the routed partitions' netlists and parasitics under the
routed top and times the top's own constraints across the whole die. On the
top rebuilt from the current partitions it failed one path at SS, while the
top alone met it in the flow by 20.0 ps and at sign-off by 27.8 ps.

::

  corner slow, mode func      setup_wns_ps -0.8   setup_crossing_wns_ps 64.4   result FAIL setup
  corner fast, mode func      hold_wns_ps  10.0   hold_crossing_wns_ps  23.7   result PASS

The failing path runs from ``res_ready`` (370 ps budget) to
``u_result.filled_q[0]``. The flat report, with the launch clock of the
input delay first:

::

   0.9  512.9 ^ u_tile2/g_lane[4].u_lane.sums[132]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 370.0  882.9 ^ input external delay
   2.4  885.3 ^ res_ready (in)
  19.6  904.9 ^ port_buffer3909/Y (BUFx2_ASAP7_75t_SL)
  19.8  924.7 ^ _08692_/Y (AND2x4_ASAP7_75t_SL)
  36.1  960.8 ^ hold4285/Y (BUFx4_ASAP7_75t_R)
  13.5  974.4 v _08693_/Y (INVx2_ASAP7_75t_SL)
  44.1 1018.5 v hold8613/Y (BUFx4_ASAP7_75t_R)
  40.7 1059.2 v hold8614/Y (BUFx4_ASAP7_75t_R)
  31.5 1090.6 v _11501_/Y (OA331x1_ASAP7_75t_SL)
  42.3 1133.0 v hold8929/Y (BUFx4_ASAP7_75t_R)
   2.2 1173.0 ^ u_result.filled_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
 -22.0 1151.0   clock uncertainty
 -18.8 1132.2   library setup time
         -0.8   slack (VIOLATED)

The top alone times the same cells, wires and capture clock. Only the launch
clock differs: there the input delay counts from
``u_reg_block.read_data_q[24]`` at 492.1 ps, and the slack is +20.0 ps.

Cause
-----

The port budgets count from the register nearest the mean clock arrival.
The top alone sees the partitions as blocks, so the mean covers only its
own 3,114 registers. Read flat, the mean covers all 44,118, and 38,600 of
them are in the tiles. The tiles' registers were clocked later than the
top's own, so the reference moved 20.8 ps later (492.1 to 512.9 ps) and took
the path's 20 ps of margin with it.

Mean clock arrival, midway between early and late, on the routed top:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS (ps)
     - FF (ps)
   * - top's own (3,114)
     - 461.4
     - 276.6
   * - each tile (9,650)
     - 483.8 to 484.7
     - 285.5 to 291.9
   * - fit (2,404)
     - 457.2
     - 276.7
   * - all, as flat timing reads them
     - 481.1
     - 287.1

The clock stage puts buffers in front of each partition's clock pin until
its registers, by the insertion delay of its fast view, meet the mean of the
top's registers at FF. The view's delay comes from the routed partition and
its extracted wires. The top's own branches are only estimated at that
stage, from the placement and the plain wire values, and these put them
about 10% late against extraction. The top's registers came 28.2 ps earlier
after routing (early mean at FF, 285.4 to 257.2 ps), and the tiles' clock
pins only 15.5 to 18.9 ps, because they sit behind three tree buffers and
two short delay buffers and the top's registers behind about ten. Every tile
therefore ended behind the top's registers:

.. list-table::
   :header-rows: 1

   * - Partition, registers against the top's at FF
     - Clock stage, plain estimate
     - Routed, extracted
     - Clock stage, estimate from the extraction rules
   * - ``u_tile0``, ``u_tile3`` (2 buffers)
     - +4.1 ps
     - +13.4 ps
     - +12.8 ps
   * - ``u_tile1`` (2 buffers)
     - -5.2 ps
     - +7.5 ps
     - +4.8 ps
   * - ``u_tile2`` (2 buffers)
     - -2.4 ps
     - +7.7 ps
     - +6.5 ps
   * - ``u_fit`` (no buffer)
     - +7.0 ps
     - +8.1 ps
     - +6.8 ps

The estimate from the extraction rules, on the same database, comes within
3 ps of extraction.

The two other suspects were also checked. The logic between the port and the
flop holds four hold buffers (163 ps at SS). At FF the top alone meets hold
on ``res_ready`` by 42.3 ps, so the pads are more than the 10 ps margin
asks, but they are the same in both views. The port's pin and the result
region are also the same in both views. Neither moves the flat figure.

Fix
---

The top's clock script takes its estimates from the extraction rules for
the whole stage, the tree included. The setting is the router's own, so the
script reads it from the tools' hook for the clock stage
(``CLOCK_STAGE_HOOK``). The 370 ps budget is unchanged and no exception was
added.

Built on extraction-like estimates, the tree came out about 60 ps shorter at
SS, and the balance put one buffer in front of ``u_tile1`` and none in front
of the others. At SS the top's registers now average 401.0 ps, the tiles'
398.2 to 414.8 ps, the fit's 396.8 ps and all of them 403.1 ps, so the flat
reference lies 2.1 ps after the top's own (5.5 ps at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Flat setup, SS func (worst, crossing)
     - -0.8 ps, +64.4 ps
     - +6.0 ps (inside the tiles, as the tile alone), +46.4 ps
   * - Flat ``res_ready`` path, SS
     - -0.8 ps
     - +32.0 ps
   * - Flat hold, FF func (worst, crossing)
     - +10.0 ps, +23.7 ps
     - +10.0 ps, +35.5 ps
   * - Flat timing, all four scenes
     - FAIL (slow func)
     - PASS
   * - Port skew, worst flop pair, SS and FF
     - 30.3 ps, 21.7 ps
     - 23.9 ps, 14.1 ps
   * - Top alone in the flow, setup SS and hold FF
     - +20.0 ps, +9.5 ps
     - +16.8 ps, +10.3 ps
   * - Sign-off slack of the top alone, setup and hold
     - +27.8 ps, +10.5 ps
     - +27.2 ps, +11.6 ps
   * - Partition clock buffers
     - 8
     - 1
   * - Cells of the top
     - 15,390
     - 15,152

The flat ``res_ready`` path after the fix:

::

   0.6  432.8 ^ u_tile2/g_lane[5].u_lane.square_x[6][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 370.0  802.8 v input external delay
       1032.1   data arrival time
   1.2 1104.1 ^ u_result.res_valid_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 -22.0 1082.1   clock uncertainty
 -18.1 1064.0   library setup time
         32.0   slack (MET)

The same hook setting with the router's crosstalk repair left out (see the
record of the repair buffers) gives flat timing PASS in all four scenes too,
with +6.0 ps at SS (crossing +145.3 ps), +6.4 ps of hold at FF, and sign-off
slack of +27.1 ps and +7.1 ps.

Configuration hold at the tile's ports
--------------------------------------

The tile alone meets hold at FF by 0.6 ps on ``cfg_threshold[124]`` into
``threshold_port[124]``. Its constraints let the port change 0 ps after the
tile's mean clock arrival, and the data then reaches the port register after
the port buffer and two hold buffers only. At the top that input comes from
the configuration channel register of its tile, one stage right beside the
tile's pins. Read flat at FF, before the fix (worst of the four tiles):

::

   0.8  255.8 ^ g_channel[3].u_ctl_pipe.g_stage[0].data_q[141]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  38.8  294.6 ^ g_channel[3].u_ctl_pipe.g_stage[0].data_q[141]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   7.1  301.7 v _08091_/Y (INVx1_ASAP7_75t_R)
  13.0  314.7 v u_tile3/port_buffer5083/Y (BUFx2_ASAP7_75t_R)
   9.7  324.4 v u_tile3/hold7046/Y (BUFx2_ASAP7_75t_L)
  13.5  337.9 v u_tile3/hold7047/Y (BUFx4_ASAP7_75t_L)
   0.7  310.8 ^ u_tile3/threshold_port[124]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   8.0  318.8   clock uncertainty
  -8.2  310.6   clock reconvergence pessimism
   3.6  314.2   library hold time
         23.7   slack (MET)

The margin holds at the top for three reasons.

- The launch is a register. Its clock to output (38.8 to 40.7 ps at FF)
  comes on top of the 0 ps that the tile's own constraints allow.
- The wire is short. The channel register stands beside the tile's pin, so
  the top adds one inverter, 7 ps with its wire.
- The launch clock leads the capture clock by less than that. The channel
  register is clocked 55 ps before the tile's port register before the fix
  and 35 ps after it. The two share the first two levels of the tree, which
  gives back 7 to 8 ps of pessimism.

.. list-table::
   :header-rows: 1

   * - ``cfg_threshold`` hold at FF, flat
     - Before
     - After
   * - ``threshold_port[124]``, tiles 0 to 3
     - +25.5, +34.1, +46.4, +23.7 ps
     - +44.9, +36.6, +45.2, +36.4 ps
   * - Worst over all 512 ``cfg_threshold`` bits
     - +23.7 ps
     - +35.5 ps

Every picosecond by which the channel register's clock leads the tile's
comes off this margin, so it would take another 35 ps of lead to use it up.

Clock stage on views from placement
-----------------------------------

A top built on views written from the placed partitions stopped in the clock
stage with ``can't read "index"``. Such a view has an ideal clock, so its
clock tree tables are single zeros with no index, and the reading of the
insertion delay (``view_table`` in ``flow/lib/clock.tcl``) finds no index to
interpolate on. This happens only with views whose partition has no tree. The
top's clock script now leaves such a partition's clock pin as the tree built
it and says so. The stage was run on the placed top with both partitions'
placed fast views: the old script stopped there, the new one finished.

Not checked
-----------

- The hook file was kept outside the repository for these runs. Until the
  tools folder carries it, the flow balances on the plain estimate and gives
  the figures of the Before column.
- Only the timing groups of the sign-off ran (and the electrical group on
  the layout with the crosstalk repair left out), not the whole sign-off. The
  top's GDS and picture were not written again for the new layouts.
- The first pass of the levels on views from placement was run through the
  clock stage only.
