Bocaccio-BCT integration
========================

Bocaccio-BCT is delivered as one hard block, ``bct``, an L-shaped ASAP7 macro
that sits next to the counting block and feeds the link framer across the
die. Inside it are four tile partitions (``bct_tile``, eight
``fakeregfile_128x64`` SRAMs each, 32 in all), one fit partition
(``bct_fit``) and the top's own logic in the channels between them. Chip
integration sees only the top, with its outline, pins, bumps, clocks, resets
and views. Port behaviour and the register map are given in the interface
specification.

The block ships in three revisions: the base, the ECO revision of the tile
and the metal revision of the top. These notes describe release 1.4, built
from commit 08c3274 (record "Sign-off of release 1.4"), where the tile's
lanes skip the words without a non-zero bin and draw about half the power
of release 1.3. All three have the same outline, pins and bumps. The ECO revision has the base's top-level
layout, and the metal revision differs from the base in the top's metal and
via layers alone.

Outline and orientation
-----------------------

The outline is fixed since RTL freeze. It is an L inside a 501.336 x 251.1 um
bounding box, with the north-east quarter (250.668 x 125.55 um) left out for
the counting block. The origin is the south-west corner, and the six corners
are:

.. list-table::
   :header-rows: 1

   * - Corner
     - x (um)
     - y (um)
   * - south-west
     - 0
     - 0
   * - north-west
     - 0
     - 251.1
   * - north end of the notch's vertical edge
     - 250.668
     - 251.1
   * - notch's inner corner
     - 250.668
     - 125.55
   * - east end of the notch's horizontal edge
     - 501.336
     - 125.55
   * - south-east
     - 501.336
     - 0

The L covers 94,414 um2. The sign-off's die-area figure counts the bounding
box, 125,886 um2 at most. The notch holds nothing of the block.

Inside, ``u_tile0`` to ``u_tile2`` stand along the south edge in R0, and
``u_tile3`` (mirrored about the x axis) and ``u_fit`` stand along the north
edge of the central channel, with the fit at the notch's inner corner. Each
tile's SRAM band lies along its edge away from the central channel, so the
SRAMs of the three south tiles are near the die's south edge and those of
``u_tile3`` near its north edge. The top's ingress and frame sequencer sit at
the notch's inner corner, next to the event pins.

The block is built and checked in R0 only. The pin layers follow the
preferred directions (M4 pins on the vertical edges, M5 pins on the
horizontal edges), so a placement rotated by 90 degrees would leave every pin
across its layer's direction. A mirrored or R180 placement keeps the pins
usable but moves the notch and the bump pattern, and has not been checked.

Pins
----

Every pin is placed and fixed by the floorplan from the pin plan of the
specification (section Pin plan), before any placement. The event pins are on
the notch's two inner edges, the result pins on the west edge and everything
else on the south edge. A new placement of the top leaves every pin where it
is (record "Pins fixed from the pin plan"), so the places below change only
with the plan itself or with the partitions' own scan pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pitch (um)
     - Places
   * - notch, vertical edge (x = 250.668 um)
     - ``ev_ready``, ``ev_valid``, ``ev_data[0]`` to ``ev_data[62]``, in
       that order from the corner upward
     - 65
     - M4
     - 0.96
     - y = 127.55 to 188.99 um
   * - notch, horizontal edge (y = 125.55 um)
     - ``ev_data[63]`` to ``ev_data[127]``, from the corner eastward
     - 65
     - M5
     - 0.96
     - x = 252.68 to 314.12 um
   * - west (x = 0)
     - ``res_ready``, ``res_valid``, ``res_data[0]`` to ``res_data[63]``,
       from south to north
     - 66
     - M4
     - 0.48
     - y = 104.99 to 136.19 um, centred on the central channel
   * - south (y = 0)
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_in[0]`` to
       ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``, from west to east
     - 11
     - M5
     - 0.48, 0.096 at the least
     - x = 166.38 to 171.18 um
   * - south (y = 0)
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``, from west to east, buses from bit 0
     - 77
     - M5
     - 0.384, 0.096 at the least
     - x = 178.09 to 207.28 um
   * - south (y = 0)
     - ``scan_in[37:4]``, ``scan_out[37:4]``, below their partitions
     - 68
     - M5
     - 0.48, 0.096 at the least
     - see below

Every pin snaps to a track of its layer. The west and south pins are
0.084 um long and end on the die edge. The notch pins are shorter
(0.054 um) and stop 0.072 um inside the notch edge, because the router treats
the notch as wide metal and every pin must keep the wide-metal spacing from
it. The counting block's wires must therefore cross the notch edge by about
0.13 um to meet them. Bits 21 to 31 of every event slot are reserved and
connect to nothing inside, and their pins carry a second shape that extends
them inward to the default length.

A pin that would meet a supply strap of its layer, or lie within two tracks
of another pin, takes the next free track east, which is why some pitches
are uneven. Each partition's chains stand in line with that partition's own
scan pins, so a tile's ``scan_out`` group follows 5.28 um east of its
``scan_in`` group.

.. list-table::
   :header-rows: 1

   * - Chains
     - Partition
     - ``scan_in`` (x, um)
     - ``scan_out`` (x, um)
   * - 4 to 11
     - ``u_tile0``
     - 82.57 to 85.93
     - 87.85 to 91.21
   * - 12 to 19
     - ``u_tile1``
     - 246.35 to 249.71
     - 251.63 to 254.99
   * - 20 to 27
     - ``u_tile2``
     - 410.17 to 413.53
     - 415.45 to 418.81
   * - 28 to 35
     - ``u_tile3``
     - 82.67 to 86.03
     - 87.95 to 91.31
   * - 36 and 37
     - ``u_fit``
     - 175.45, 175.84
     - 176.22, 176.60

The scan ports carry 38 chains: bits 0 to 2 are the top's own on
``clk_core``, bit 3 its own chain on ``clk_reg``, bits 4 to 35 the tiles'
(eight each, ``u_tile0`` first) and bits 36 and 37 the fit's. A tile chain
holds about 1,205 flops (record "Trial placement at every level").

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold
     - Serves
   * - ``clk_core``
     - 740.7 ps
     - 10 ns
     - 22 ps, 8 ps
     - all datapath logic and both ports of every SRAM
   * - ``clk_reg``
     - 10 ns
     - 10 ns
     - 22 ps, 8 ps
     - the ``clk_reg`` side of the register port only

The two clocks are asynchronous. Every path between them is a crossing of the
register port through a synchronizer or a held register, bounded to 700 ps.
In ``shift`` mode ``scan_en`` is high and both clocks run at 100 MHz.
``scan_en`` drives the test enable of every clock gate and must be low in
functional operation.

Each level builds its own clock tree, and the top delays each partition's
clock pin until the partition's registers, by the insertion delay in its
timing view, meet the mean of the top's own registers at the fast corner.
The top's clock stage estimates its own wires from the extraction rules, so
the balance still holds after routing (record "Flat timing of the top").
The routed top's clock report gives these network latencies on the rising
edge, the earliest with the early derate and the latest with the late one
(layout of the record "Abstracts of the levels"):

.. list-table::
   :header-rows: 1

   * - Clock, where it arrives
     - SS (ps)
     - FF (ps)
   * - ``clk_core``, earliest partition clock pin
     - 216
     - 139
   * - ``clk_core``, latest of the top's own registers
     - 509
     - 320
   * - ``clk_reg``, its registers
     - 68 to 82
     - 39 to 47

Inside a tile the clock takes up to 252 ps more at SS (record "Sign-off of
the tile"). On the layout of the record "Flat timing of the top" the mean
arrival at SS was 401.0 ps at the top's own registers, 398.2 to 414.8 ps at
the tiles' and 396.8 ps at the fit's. Flat timing across the hierarchy passes
at SS and FF in both modes. The hand-off timing views carry the insertion
delay of the layout they come from.

The port budgets assume that the neighbours' flops see the clock edge at the
same time as the block's registers. Every port delay counts from the mean
clock arrival at the block's own registers on that clock (in the hand-off
SDC, the register named by ``-reference_pin``), so chip integration must
balance ``clk_core`` at the
block pin against the counting block and the link framer by the block's
insertion delay, and ``clk_reg`` against the register host. Skew between the
chip's tree and the block's comes out of the outside's share.

Both resets are low active, asserted asynchronously and released through a
two-stage synchronizer in their own domain. The reset ports are bounded by
700 ps to the synchronizer flops and have no removal check, so their release
needs no timing at the chip. Every flop behind the synchronizers has a
synchronous reset or none, so the clock must run while a reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Seen at the ports
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - the ingress, the tiles, the fit, the result FIFO, the frame and
       dropped-event counters, the shift, and the staging and active
       configuration
     - ``ev_ready`` and ``res_valid`` fall at the first ``clk_core`` edge
       after ``rst_core_n`` falls. After release each tile writes zero to its
       eight SRAMs (128 cycles), and ``ev_ready`` rises no later than 200
       cycles after ``rst_core_n`` rises. The register port takes no new
       request while ``rst_core_n`` is low.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - the ``clk_reg`` side of the register port (handshake and read data)
     - ``reg_ack`` and ``reg_rdata`` clear at the first ``clk_reg`` edge
       after ``rst_reg_n`` falls, and no request is taken while it is low.
       The configuration and the traffic on ``ev_*`` and ``res_*`` are not
       disturbed.

Either reset may be asserted alone at any time while the other domain runs.
The SRAMs keep their contents through reset and scan, which is why the tiles
clear them after every core reset.

Port budgets
------------

The budgets are locked limits of the top's sign-off and are the same in the
SDC.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` delay, max
     - ``shift`` delay, max
   * - ``ev_valid``, ``ev_data``, ``ev_ready``
     - ``clk_core``
     - 300 ps
     - 5 ns
   * - ``res_valid``, ``res_data``, ``res_ready``
     - ``clk_core``
     - 370 ps
     - 5 ns
   * - ``reg_*``
     - ``clk_reg``
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out`` (bit 3 on ``clk_reg``, the rest on
       ``clk_core``)
     - 
     - not timed
     - 5 ns

- Every ``-min`` delay is 0, so the outside needs no hold margin beyond a
  balanced clock.
- Every input, clocks and resets included, is driven by
  ``BUFx2_ASAP7_75t_R``, and every output carries 5 fF. The result bus goes
  to a link framer across the die, so its first repeater or register must
  sit next to the west edge to keep the pin load within 5 fF.
- ``ev_ready`` and ``res_valid`` come straight from flops, so the valid and
  ready handshakes have no combinational path through the block.
- Cells and nets are derated by 5% early and late, and the SRAMs by 10%.

Power grid and bumps
--------------------

The grid is built by the top's floorplan. The core grid serves the top's own
cells and the fit, each tile gets an M7 grid of its own over its M6 supply
pins, and an M8 and M9 mesh spreads the current from the bumps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of each net (um)
     - Use
   * - M1, M2
     - 0.018
     - rows
     - rails of the top's own cells in the channels
   * - M5
     - 0.12
     - 5.4
     - straps over the channels, close enough that a rail ending at a
       partition's halo stays short
   * - M6
     - 0.288
     - 10.8
     - straps over the channels, and over the fit down to its M5 supply pins
   * - M7, core
     - 0.544
     - 10.8
     - straps over the channels and the fit, stopping at the tiles' halo
   * - M7, over a tile
     - 0.544
     - 10.908
     - the tile's own grid of 15 pairs, with a pair at each tile edge and one
       over the middle, and a via of 28 cuts at every crossing with the
       tile's M6 supply pins
   * - M8
     - 1.6
     - 5.4
     - mesh to the die edge, the two nets evenly spaced
   * - M9
     - 1.6
     - 5.4 (a sixth of the bump pitch)
     - mesh to the die edge and bump pins, the two nets evenly spaced

The M8 pattern is placed from the south tiles' VDD pin row, so that every
supply pin row of a tile in either orientation lies within 0.75 um of an M8
strap of its own net. M8 and M9 carry power only. The top has no supply pins
on its edges, so it is fed only at its bumps.

Bump pattern:

- Each rail has a 16 um square pad every 32.4 um in x and in y. The other
  rail's pads are offset by half a pitch in both directions, so neighbouring
  bump centres are 22.9 um apart with 6.9 um between pads. This spacing must
  be agreed with the package.
- Rows are centred on the south half of the die, which the three south tiles
  fill. Columns are centred on VSS straps of M9, so that a VSS pad covers
  three VSS straps and a VDD pad the two VDD straps beside its centre.
- The pins of a pad are the pieces of its own rail's M9 straps under it.
  Along the notch's south edge, where the M9 straps stop short, a pad takes
  the part of the straps that it covers if that is at least half its height.
  Pads stay inside the L and clear of the notch.
- The routed top has 92 VDD and 73 VSS pads (184 and 219 pin shapes),
  20 VDD and 15 VSS of them over each south tile.

The package must take the bump places from the hand-off LEF, which lists every
pad of the revision in use.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The power of each level is given two ways, both from the clean
``make signoff`` run of commit 08c3274 (record "Sign-off of release 1.4")
at TT on the bench's workload. In that workload every SRAM is
active. In each tile one buffer of four SRAMs accumulates while the other
streams and is cleared behind its last pass, and the two swap at every
frame, so all eight SRAMs of a tile read and write.

- The sign-off's figure counts each SRAM at its own Liberty power (7.4 mW on
  the workload, from the typical-only model) plus 1.2 mW, so 8.6 mW a macro.
  At the top it counts each tile at 78.2 mW and the fit at 0.82 mW, as their
  own runs gave them, on top of the top's own cells. These figures are
  estimates.
- The specification's Power section takes each active SRAM as 1.2 mW. The
  second figure is the cells' power of the same run plus 1.2 mW for each of
  the 8 SRAMs of a tile, or the 32 of the block.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off (mW)
     - SRAMs in it (mW)
     - Cells (mW)
     - Cells plus 1.2 mW an SRAM (mW)
   * - tile
     - 78.2 (estimate)
     - 68.9 (estimate)
     - 9.3
     - 18.9
   * - ECO tile
     - 78.3 (estimate)
     - 68.9 (estimate)
     - 9.4
     - 19.0
   * - fit
     - 0.82
     - none
     - 0.82
     - 0.82
   * - top
     - 317.1 (estimate)
     - 275.5 (estimate)
     - 41.6, 3.5 of it the top's own
     - 80.0
   * - ECO top
     - 317.1 (estimate)
     - 275.5 (estimate)
     - 41.8, 3.5 of it the top's own
     - 80.2
   * - metal top
     - 317.1 (estimate)
     - 275.5 (estimate)
     - 41.6, 3.5 of it the top's own
     - 80.0

The data gating of the lanes took the tile's cells from 19.0 mW in release
1.3 to 9.3 mW, and the block's from 80.4 mW to 41.6 mW (118.8 mW to 80.0 mW
with the SRAMs at 1.2 mW). The ECO top's sign-off counts each tile at the
base tile's 78.2 mW, and its cells and SRAM columns take the ECO tile's own
run. ``scripts/power_split.py`` prints both figures from a sign-off folder,
and fails when the run has no power figures. A top needs its partitions'
folders too::

  scripts/power_split.py build/signoff/bct \
    --partition build/signoff/bct_tile --partition build/signoff/bct_fit

Static IR drop
~~~~~~~~~~~~~~

The static drop is 2% per rail in all. The top takes 1.4% from its bumps to
the partitions' supply pins, and each partition 0.6% from its pins to its
cells, because the drops add. Every drop figure uses the larger current, the
sign-off's. The top's share is checked with each partition drawing its whole
power from its own sign-off run on the workload, as the specification's Power
section sets it (78.2 mW a tile and 0.82 mW for the fit, 317.1 mW counted in
all).

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
   * - top, bumps to the partitions' supply pins
     - 1.01% (7.03 mV, at ``u_tile2``)
     - 1.20% (8.40 mV, at the west strip beside ``u_tile3``)
   * - tile
     - 0.37% (2.57 mV)
     - 0.37% (2.57 mV)
   * - fit
     - 0.25% (1.73 mV)
     - 0.26% (1.79 mV)

The figures are from the clean ``make signoff`` run of commit 08c3274. The
ECO tile reads the same as the base tile to 0.01 mV, and the ECO top the
same as the base top.
A cell of a tile therefore sees at most about 1.38% on VDD and 1.57% on VSS.
The SRAM part of the tiles' power is an estimate (see the SRAM section), and
so is every drop that includes it.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clock
     - Supply pins
   * - top
     - M2 to M7
     - M4 to M7
     - bumps on M9
   * - tile
     - M2 to M6
     - M4 to M6
     - M6
   * - fit
     - M2 to M5
     - M4 to M5
     - M5

M1 carries only the cells' own pins and rails, so every level stays within
the specification's layers (top M1 to M7, tile M1 to M6, fit M1 to M5). Each
partition's abstract closes every layer it uses over its whole area, so the
top crosses a tile only on M7 and the fit only on M6 and M7.

The block leaves nothing free above it. M7 carries both signals and supply
straps over the whole die, and the M8 and M9 mesh covers the whole L, so no
chip-level wire may cross the block. The notch is outside the outline and
free on every layer (see the abstract under Views).

The routed top holds 12,773 cells. Its long buses between the partitions
carry no buffers against crosstalk, because the router's repair is set to
add none (record "Repair buffers of the top"). No crosstalk analysis has been
run on the block.

Views
-----

``make handoff`` routes every level, runs the ECO stage of the tile and the
metal stage of the top, and collects the views in
``build/handoff/REVISION/LEVEL/``. REVISION is ``base``, ``eco`` or
``metal`` and LEVEL is ``bct_tile``, ``bct_fit`` or ``bct``. The ``eco``
folders hold the ECO tile, the base's fit and the ECO top, and the
``metal`` folders the base's tile and fit and the metal top. Every
view comes from the level's final routed database, and each folder also has
a ``manifest.txt`` with the checksum of every file in it. The ECO tile's
folder also holds, in ``eco/``, the RTL patch of the revision, the list of
cells and connections that its stage applied (``patch.txt``, with the
report ``patch.rpt``) and the stage script. The metal top's folder holds the
same for its stage, with the mask change list.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - Routed database
     - ``LEVEL.odb``, ``LEVEL.def``
     - The level's final database after fill, and its DEF. The top's DEF
       gives the L as its die area.
   * - GDS
     - ``LEVEL.gds``
     - The final DEF merged with the standard cells' GDS and, at the top, with
       the tiles' and the fit's own GDS. ``fakeregfile_128x64`` has no
       layout in the kit and stays an empty cell.
   * - LEF abstract
     - ``LEVEL.lef``
     - The block's pins, with every layer that the level uses closed over
       its outline. Each signal pin gets a window through the obstruction of
       its own layer, from its inner end out past the outline edge that it
       sits on, so that a router can reach it on its layer. Supply pins get
       none, since they are reached from above. The kit's technology LEF
       has no overlap layer, so the top's ``SIZE`` is the L's bounding box,
       but its obstructions cover only the L and leave the notch free on
       every layer. A placer that checks overlap by ``SIZE`` must be told
       that the counting block may sit in the notch.
   * - Liberty, SS, TT and FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - A timing model of the routed level on its own clock tree and
       extracted wires, so that it carries the clock insertion delay. Each
       corner is written in a session of its own, because a session with
       several corners loaded writes the slow corner's clock to output into
       every view. A partition's SDC is read without its driving cells,
       which would otherwise be counted into the clock port's arcs. The
       SRAM's typical view serves every corner.
   * - Netlist
     - ``LEVEL.v``
     - Verilog of the final database, without fill cells. The top's netlist
       instantiates ``bct_tile`` and ``bct_fit`` as cells.
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Extracted from the final database as the sign-off extracts it. The
       kit has a single set of extraction rules, so the three files carry
       the same wires and only the cells' timing differs between corners.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The level's constraints of each mode, as in ``constraints/``, read
       on the routed level with the slow and fast corners loaded and
       written out again with every object resolved. The port delays name
       their reference register (``-reference_pin``), the register nearest
       the mean clock arrival at both corners of the base layout, so the
       files need none of the procedures that ``constraints/`` sources. A
       later revision keeps the base's reference and budgets.

ECO revision
------------

In the ECO revision the bank update adds the event's multiplicity (1 to 3,
saturating at 255) to the bin instead of 1. The multiplicity already crosses
the tile ports in both revisions. The change is a scripted stage on the
base's final tile (record "Functional ECO of the tile"). On the base of
release 1.4 the stage adds 317 cells beside the macros, 0.52% of the
tile's 61,217 cells against the 2% allowed, removes 247 cells of the base
and moves none. The ECO tile's final netlist is proved equivalent to the
patched RTL.

The tile keeps the module name ``bct_tile``, its pins, its abstract and its
clock tree, so the top's own layout, netlist and parasitics are the same in
both revisions. The ECO top is the base top with the ECO tile's views and
GDS. ``make eco`` builds it, and ``signoff/bct_eco.toml`` is its sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - View
     - Base and ECO revision
   * - top database, DEF, netlist, SPEF, SDC, LEF, bumps
     - the same
   * - top GDS
     - differs only in the tile cell that it merges
   * - top timing views
     - written with the ECO tile's timing views inside, so they can differ
   * - tile database, DEF, GDS, netlist, timing views, SPEF
     - differ
   * - tile SDC
     - the same port budgets, counted from the base's reference register
       (record "Port budgets between revisions")
   * - tile LEF abstract
     - the same

The two revisions are told apart as follows:

- By the tile's netlist, which in the ECO revision holds the multiplicity
  registers of the add stage, two in each of the four accumulate units, and
  the wider saturating adders. The tile's GDS differs in the same places.
- By behaviour. Only the counts change. A frame whose events all carry
  multiplicity 2 gives the same center and twice the score in the ECO
  revision, as long as no bin count and no score saturates. ``DROPPED`` and
  ``FRAMES`` count events and frames in both revisions.
- Not by a register. ``ID`` reads revision 1 in both (0xBC700108 at
  ``LANES`` = 8), and no other register shows the change. The metal
  revision reads revision 2.

The ECO's new flops join a leaf of their own accumulate unit's gated clock
and are spliced into the nearest scan chain, so the tile's chains differ
between the revisions and scan patterns must be made for each.

Metal revision
--------------

The metal revision is made on the base's final top in metal alone, as a fix
after tape-out would be. ``ID`` reads revision 2 (0xBC700208 at ``LANES`` =
8), and ``STATUS[2]`` tells whether the last loop update of the de-scan shift
was clamped at -512 or 511 (interface specification, Revisions). The tiles
and the fit are the base's. The new gates and the one new flop are spare
cells of the base top, rewired, and only the changed nets are routed again,
so every cell, filler and base layer stays as it is and only metal and via
masks change. The mask change list, the spares used and the timing are in
the record "Metal revision of the top". ``make bct_metal-gds`` builds it
from the base's final top, and ``signoff/bct_metal.toml`` is its sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - View
     - Base and metal revision
   * - top LEF, pins, bumps, outline, placement, fillers
     - the same
   * - top database, DEF, netlist, SPEF, GDS
     - differ in the wiring and connections of the patched nets
   * - top SDC
     - the same port budgets, counted from the base's reference register
   * - tile and fit views
     - the base's

The spare flop that holds the flag is already on a leaf of the ungated core
clock and in a scan chain, so the chains are the base's.

SRAM
----

The tiles use the kit's ``fakeregfile_128x64`` (128 words of 64 bits, one
read and one write port, 8.36 x 33.6 um), eight a tile and 32 in the block.
Both ports run on ``clk_core``. The kit gives it no layout, so it is an empty
cell in every GDS, and the checks treat it as a black box. Its timing model is
typical only. A product needs a real macro with the same pins and abstract.

Because of that model, these figures are estimates:

- SRAM setup and hold, and clock to output (218 ps, or 240 ps with the 10%
  derate, in the specification's accumulate budget). The tile's clock script
  leads the SRAM clock pins by about 10 to 30 ps at the fast corner to meet
  the model's 50 ps input hold, and must be tuned again for a real macro.
- SRAM power. The tile's sign-off counts each macro at its Liberty power
  plus 1.2 mW, about 8.6 mW, and the top's grid carries the tile's whole
  power with it (see Power grid and bumps).

The design also needs this read-during-write behaviour of the memory. A read
on the same clock edge as a masked write to the same word returns the old
word, and the bytes outside the mask keep their value. The accumulate unit's
bypass relies on it, the project's SRAM model behaves so, and a real macro
must do the same.

Estimates and open items
------------------------

The sign-off verdict of each level and revision is given in the README, and
``signoff/pending`` lists every miss that stands. For integration these
points remain:

- The bench's mutant score over all modules is 83% against the 85% target
  after four attempts. Its five survivors change nothing at the ports under
  legal inputs (record "Mutants").
- SRAM timing and power are estimates (see the SRAM section).
- DRC markers in rules that stock ASAP7 blocks also break are not judged
  (16,460 in the tile, 9,464 in the fit).
- ASAP7 has no LVS deck, so the sign-off traces the GDS's metal and vias to
  the cells' pins instead.
- The tile alone meets hold by 4.8 ps at TT on its ``ctl_swap`` port path
  and by 5.3 ps at FF on its ``cfg_threshold`` port paths (4.9 ps in the ECO
  tile). Its constraints let a port change 0 ps after the tile's mean clock
  arrival, where at the top the input comes from a channel register of the
  top, whose clock to output and wire come on top of that.
- The bump spacing (see Power grid and bumps) must be agreed with the
  package.
