Clock trees and routing
=======================

The back-end stages (``make routed``) build the clock tree, repair setup and
hold with the slow and the fast corner loaded, route globally and in detail,
fill, and write the final database, DEF, netlist, parasitics and GDS. The
tile and the fit route. The top stops at global routing.

Tile and fit
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Fit
   * - Setup WNS at SS, flow / sign-off (ps)
     - +0.2 / +2.2
     - +5.7 / +10.8
   * - Setup WNS at FF (ps)
     - +71.7
     - +81.6
   * - Hold WNS at SS (ps)
     - +21.2
     - +25.0
   * - Hold WNS at FF, flow / sign-off (ps)
     - +4.4 / +2.4
     - +8.0 / +5.1
   * - Router markers
     - 0
     - 0
   * - Cells, routed (placed)
     - 58,339 (53,472)
     - 7,141 (6,470)
   * - Utilization, routed
     - 66.7%
     - 72.7%
   * - SLVT share
     - 13.7%
     - 7.4%
   * - Clock latency at SS, skew as built
     - 282 to 293 ps, 11.7 ps
     - 

The sign-off figures come from
``signoff run signoff/NAME.toml --only slack,electrical,clocks``, which
passed at both levels on the final layouts. The whole sign-off run of the
fit is recorded in its own file.

The first detailed route of the tile left 1,060 router markers, almost all on
M4 at three SRAM pin edges. On those macros an M5 track runs 8 nm from the
pin centres, and the router dropped vias onto the pins beside the macros'
own supply bars. A thin M5 obstruction along each SRAM pin edge keeps the
router off that track, and the next route had no marker.

The first sign-off subset on the tile failed three items: slew at the clock
gates' test enables, scan inputs reaching flops with no port buffer, and hold
of -34 ps on scan-input paths in shift mode. The flow now buffers inputs
that drive logic directly, repairs ``scan_en`` although case analysis holds
it, and times the shift mode as scenes of its own at both corners. The
second run passed.

Top
---

After the clock tree and repair the top met setup (+32.5 ps) and hold
(+10.1 ps) with 10,702 cells. After global routing its gated clock nets were
much slower (one buffer behind a result-buffer clock gate took 103 ps at FF,
one gated clock net had 217 ps of slew), and hold failed on 500 to 800
endpoints, at worst -46 ps. Hold repair added 2,700 to 3,300 buffers, mostly
in the 9.9 um central channel, and global routing then overflowed on 4 to 80
gcell edges near (162, 120), where the channel meets the east ends of tile 0
and tile 3. A detailed route forced through anyway left 7,219 markers, nearly
all in that channel.

More congestion iterations, untimed global routing, clock trunks on M5 to M7
and rebalancing the tree on the global routes did not help. The cause is
placement: the top's own logic and its clock gates sit in the central
channel, whose width the floorplan holds to 10 um.

Not checked here: DRC and LVS of the partitions' GDS (covered by the fit's
whole sign-off run), antenna and IR drop of the tile.
