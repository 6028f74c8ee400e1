Bocaccio-BCT specification
==========================

Bocaccio-BCT is the diffraction center tracker of a 4D-STEM camera processor.
It sits behind one 512x512 hybrid-pixel sensor, takes the counting block's
event stream at four events per cycle, bins every frame 4x4 into a 128x128
pattern of 8-bit counts and, at the end of the frame, scores 49 candidate
centers on a 7x7 grid against a ring template of eight radial zones. A
parabola through the best score and its neighbours gives the beam center to
1/16 pixel. The center closes a de-scan loop: the integer shift measured on
frame n is subtracted from every event of frame n+2, so that the beam stays at
the reference bin.

The block is built in ASAP7 at 1.35 GHz (740.7 ps) at the slow corner
(SS, 0.63 V, 100 C). Everything seen at the ports and registers is specified
in the interface specification. This document is the plan behind it: the
partitioning, the pipeline, the clocks, the budgets and the floorplan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Content
     - Signal layers
     - Utilization
   * - top
     - ``bct``
     - 1
     - ingress, frame sequencer, result buffer, shift update, register port
     - M1-M7
     - set by the partitions
   * - tile
     - ``bct_tile``
     - 4 (``u_tile0`` to ``u_tile3``)
     - eight SRAMs, four event queues and accumulate units, stream, lanes,
       zone-sum shadow
     - M1-M6
     - 62% with the SRAMs
   * - fit
     - ``bct_fit``
     - 1 (``u_fit``)
     - input FIFOs, score pipeline, peak and neighbours, parabola
     - M1-M5
     - 68%

The outlines were fixed at RTL freeze at these utilizations. The tile's
floorplan keeps its 405 rows since the data gating of the lanes, which adds
registers and clock gates, so the tile now starts at 62.9%.

M8 and M9 carry power only. The tile and the fit are hardened partitions
with their own sign-off, and the top instantiates them with no parameter
override. The sizing parameter is ``LANES``, the correlation lanes per tile
(3 to 8), in the package ``bct_pkg``.

Data flow
---------

Ingress
~~~~~~~

A beat is taken into a two-entry input buffer whenever the buffer will have
room, so ``ev_ready`` comes straight from a flop and the input keeps a beat
every cycle. The ingress releases the head beat's slots one frame at a time,
at most one segment a cycle: from the current slot up to the first end of
frame. A segment is held in three cases:

- It is the first of frame f and frame f-2 has no result yet. The shift of
  frame f is only known then, and the hold also keeps at most two frames
  between the ingress and the fit.
- It ends a frame and the result buffer has no free entry. Results are
  therefore never lost, whatever ``res_ready`` does.
- A tile cannot take a beat.

A beat that ends several frames is released in several segments, so it never
waits on its own end of frame. Each released slot subtracts the frame's shift,
drops events that leave the sensor, bins and routes the event to tile
``bin_row % 4``. A non-empty frame's end sends a frame marker to every tile.
An empty frame sends none: its result entry is filled at once and it skips
the stream phase.

Tile
~~~~

Per bank, one event queue and one accumulate unit are shared by the bank's A
and B macros. The accumulate unit reads the word, selects the bin's byte,
adds one with saturation and writes the byte back by mask. The path from SRAM
read data through byte select, same-address bypass and saturating add to the
write-port register is exactly one cycle. The bypass compares the full bin
address with the write in the write-port register and with the write that the
SRAM takes on the edge of the read, because that read still returns the old
word.

The other buffer streams one word per cycle, registered once and broadcast to
every lane, for ``ceil(49/LANES)`` passes of 512 words. Lane l of pass p holds
candidate ``p*LANES + l``; it forms the squared distance of each of the
word's eight bins, finds the zone against the eight thresholds and adds the
count into that zone's 20-bit sum. A pass-end flag copies the sums into a
shadow and clears them, so passes run back to back, and the shadow sends the
sums on ``zs_*`` one per cycle. The last pass clears every word behind its
read.

A word whose eight bins are all zero adds nothing to any zone, and on the
sustained workload only 28% of the streamed words hold a non-zero bin. The
stream therefore reads each word one cycle before the lanes see its tag and
registers it with a flag, set for a word with a non-zero bin and for the
first word of every pass. Every word of an active candidate moves the
lane's stage valid and pass-end bits, but only a flagged word is taken into
stages 1 to 5 and added to the zone sums. A sum restarts with the first word
of a pass, which is always flagged. The word itself goes through four more
registers in the stream, each loaded only for a flagged word, and meets the
lanes' adder stage in the same cycle as before. The stream also keeps the
one copy of the word's row and column that the lanes' first stage reads. The
lanes see word 0 of a frame two cycles after the swap register, as before,
so the frame period and the loop latency keep their cycle counts. The clock
gating section lists the gates and their enables.

A lane computes the center of the pass that begins from its pass number and
the frame's grid, and loads it at the pass's first word, when the pass number
steps on. The pass number returns to 0 after the last pass of a frame and on
a core reset, which also sets the sums to restart with the next word.

Fit
~~~

Four small FIFOs take the tiles' zone-sum streams, which may be a few cycles
apart. The fit adds the four sums of one candidate and zone, multiplies by the
zone's weight and accumulates the candidate's score exactly. Candidates arrive
in index order, so the fit keeps only the last seven scores: when the peak
moves, its neighbours at c-1 and c-7 are taken from that history, and those at
c+1 and c+7 are caught as they arrive. Only a strictly higher score moves the
peak, so the lowest index wins a tie. After the last candidate one shared
8-step restoring divider gives the offset in x and then in y, about 25 cycles
in all, long before the next frame's first zone sum.

Top control
~~~~~~~~~~~

The frame sequencer sends one ``ctl_swap`` to all four tiles in the same cycle
when every tile has reached its frame marker and finished its stream and the
fit's FIFOs are empty, so the tiles run in lockstep. With the swap it captures
the whole active configuration for that frame, so that the tiles, the fit, the
result and the shift update of one frame use one committed set.

The result buffer has four entries, allocated in frame order when a frame
ends and filled when its center arrives, or at once for an empty frame. Its
head is the result FIFO's output, so results leave in frame order.

Cycle budgets
-------------

At ``LANES`` = 8 a frame needs seven passes of 512 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - stream passes, ``ceil(49/8) * 512``
     - 3,584
   * - ingress and queue drain to the marker, in series with every frame
     - up to 48
   * - swap and pipeline fill
     - up to 32
   * - frame period
     - up to 3,664
   * - loop: marker drain, passes, last zone sums, fit tail, result
     - up to 3,918

Frames 4,096 cycles apart therefore never wait for the stream phase, and the
shift measured on frame n is written before frame n+2 starts.

Each tile takes beats into a 16-entry beat FIFO and drops its permit (its
``ev_ready``) while the FIFO and its port register hold more than 4. A split
register spreads one beat a cycle over the four bank queues of 16 entries,
while each holds 12 or fewer. The accumulate units take one event per bank and
cycle, but each stops at its frame marker until the swap, so a bank that is
behind at the end of a frame holds up the next frame's events, and the queues
do not absorb that. A tile can be at most 80 cycles behind when the input
takes a frame's last beat: 16 for a full queue, 4 for the split register and 4
for each of 15 beats, which are the 13 that the beat FIFO can hold (4 at its
limit, one in the port register and 8 that arrive after the permit falls) and
the 2 in the input buffer. The last bank to reach its marker takes the next
frame's first event 9 cycles later. The permit is back at the input at most 17
cycles later: 4 cycles for the queues to come down to 12, 9 for the beat FIFO
to come down to 4, and 4 through the permit's register, the two channel stages
and the input's ``ev_ready`` register. After a frame's last beat the input can
therefore stop for at most 80 + 9 + 17 = 106 cycles, which is the bound in the
interface specification. It needs the two frames before to have at least
(ceil(49/LANES) + 1) x 512 beats each, 4,096 at ``LANES`` = 8, so that the
stream passes and the result of the frame before them are done by then. A bank
that gets an event in every beat does not catch up within the frame, so a run
of such frames can stop the input at each frame's start.

Clocks and resets
-----------------

``clk_core`` clocks every datapath register and both ports of every SRAM.
``clk_reg`` (100 MHz, asynchronous) clocks only the ``clk_reg`` side of the
register port. Each level builds its own tree. The top balances the
partitions' clock pins by the insertion delay in their timing views.

The SRAM clock pins are clocked about 30 ps ahead of the registers at the
fast corner, because the macros' 50 ps input hold would otherwise need
buffers on each of the 146 input pins per macro in the accumulate channels.
The tree builder gives each SRAM clock pin a leaf buffer of its own, balanced
to the registers, and the tile's clock script then moves each of those
buffers up the tree and sizes it for the lead. In the first routed tile most
SRAM clock pins lead the mean register by 10 to 30 ps at the fast corner, one
macro lags by about 6 ps, and hold at the SRAM inputs is met.

Clock gating
~~~~~~~~~~~~

Clock gates (``ICGx1`` behind a wrapper, with ``scan_en`` on the test enable)
sit on every lane stage, accumulate unit, queue and FIFO entry, shadow, fit
stage and register group. The valid and flag bits that enable the data gates
of the stream and the lanes are on the ungated clock with a synchronous
reset, so that none of these enables is unknown after a core reset.

The tile's stream and lanes carry most of the block's register power, and
their gates are these.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - stream tag
     - word tag to the lanes, the lanes' shared row and column, pass-end
       delay
     - from the swap until the last word's pass end
   * - stream counts, stage 0
     - the word as read
     - a word was read in the cycle before
   * - stream counts, stages 1 to 4 (one gate each)
     - the word on its way to the lanes' adders
     - the stage before holds a flagged word
   * - lane center
     - candidate center, pass number
     - reset, a pass's first word
   * - lane stages 1 to 5 (one gate each)
     - distances, squares, squared radius, zone, zone partials
     - the stage before holds a flagged word of an active candidate
   * - lane zone sums
     - the eight 20-bit sums
     - a flagged word leaves stage 5

A stage or delay register that is passed an unflagged word keeps the flagged
word before it, because the next stage ignores it.

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released
through two-stage synchronizers. ASAP7's scan flops have no asynchronous
reset, so every other flop has a synchronous reset or none. The partitions get
``rst_n`` from a register after the top's synchronizer. Each reset leaves the
other domain running. The register port's request passes a ``clk_reg`` flop
that the register reset clears, so no request crosses while that side is in
reset.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_reg``
     - ``scan_en``
   * - ``func``
     - 740.7 ps
     - 10 ns
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

Timing budgets
--------------

The period is 740.7 ps less 22 ps of setup uncertainty, so 718.7 ps remain.

Accumulate path. SRAM clock to data is 218 ps, 240 ps with the 10% derate of
its typical-only view. About 470 ps remain for byte select, bypass,
saturating add, wire and setup, with the 5% derates.

Other stages. A scan flop's clock to output (108 ps derated) and setup
(36 ps) leave about 575 ps. Every other stage is pipelined to about 450 ps of
nominal logic and wire, which leaves room for skew and clock OCV.

Partition ports. Every partition port is registered inside the partition,
with at most 185 ps (25% of the period) from the port to its register, so the
partition's SDC gives its ports 555.5 ps of outside delay. The top gives each
inter-partition bus enough pipeline registers in the channels to keep its own
share within 60% of the period (444 ps), which leaves about 90 ps for clock
skew between levels. The derivation and every exception are in the
constraints note.

Repair margins. The repair on extracted wires after detailed routing aims
above zero slack in the flow's own timing, because the sign-off extracts the
layout again and reads it differently. We timed the release 1.3 layouts in
the flow's timer on both extractions. Over the 2,000 worst endpoints of the
tile, the fit and the ECO tile, the sign-off's parasitics read setup at most
2.5 ps and hold at most 2.7 ps worse than the flow's. The sign-off's own
timer read the register-to-register paths within 0.13 ps of ours on its
parasitics. The repair itself stopped up to 2.0 ps short of its aim (the ECO
tile). The partitions' setup margin is the sum, 4.6 ps, rounded up to 5 ps.
For their hold the extraction alone asks for 3 ps, and the 5 ps that the flow
already held is kept. At the top, whose nets are longer, the sign-off's
parasitics read up to 14.3 ps worse in setup and 8.5 ps worse in hold, so the
top takes 15 ps and 9 ps.
A later power or area recovery must not take slack below these margins.

Partition input ports do not follow this rule. Each such path holds a port
buffer and hold buffers in a window of about 3 ps between setup at SS and
hold at FF, so the repair cannot keep either margin there and leaves setup
near 0 ps in the flow's reading. The flow times both corners in one session
and resolves the port budgets' reference register once for both, where the
sign-off resolves it at each corner. On these paths the flow reads setup
3.2 to 4.4 ps worse and hold 0.7 to 1.7 ps better than the sign-off.

Floorplan
---------

The top outline is an L, 2:1 east-west, with the north-east quarter notched
out for the counting block.

- Bottom strip (south-west and south-east quarters): ``u_tile0``,
  ``u_tile1`` and ``u_tile2`` side by side in R0, pin edges north.
- North-west quarter: ``u_tile3`` at the west, mirrored so that its pin edge
  faces the central channel, then the fit and the top's own logic at the
  notch's inner corner. The ingress and frame sequencer sit there, next to the
  event pins on the notch's two inner edges.
- The result bus is on the west edge, with the result registers beside it.
  The register port, clocks, resets and scan are on the south edge, with the
  ``clk_reg`` logic in the channels there.
- Plain channels between partitions are at most 10 um wide.

Tile. The eight SRAMs form a band along the south edge, opposite the pin
edge, as four pairs. In pair k, ``A_k`` is mirrored (pins east) and ``B_k`` is
in R0 (pins west), facing each other across an accumulate channel of about
18 um that holds that bank's accumulate unit and write-port registers. The
stream select and register sit at the middle of the band's inner edge, the
lanes fill the middle, and the queues and the zone-sum shadow sit near the
pin edge. The accumulate channels are kept below 60% density for the ECO.

Fit. Zone-sum inputs on the edge that faces the tiles, ``ctr_*`` toward the
result registers.

Pin plan
~~~~~~~~

Every signal pin of every level is placed by the floorplan, after the power
grid and before any placement, and is fixed there. Placement never moves a
pin, so the abstract that the top and chip integration build on stays the
same when a level is placed again (record "Pins fixed from the pin plan"). The plan stands in
the PINS section of each level's setup file as rows of edge, layer, anchor,
pitch and ports in order. Buses run from bit 0 west to east or south to
north. A group starts at its anchor, and each pin takes the first track of
its layer at or past its place that keeps 0.072 um from the supply straps of
that layer and two tracks from every pin placed before it. Pins are 0.084 um
long and end on the die edge, except the notch pins described in the
integration notes.

Tile. Every signal pin is on the north edge in M5, the edge that faces the
top's central channel. Because ``u_tile3`` is mirrored about the x axis, the
order from west to east is the same in all four tiles.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Ports in order
     - Place
     - Pitch (um)
     - Reason
   * - Events
     - ``ev_valid``, ``ev_ready``, ``ev_mark``, ``ev_row``, ``ev_col``,
       ``ev_mult``
     - from 0.96 um
     - 0.192
     - The top's event pipe of each tile stands at the tile's west corner.
   * - Control and configuration
     - ``ctl_swap``, ``ctl_ready``, ``cfg_tile_id``, ``cfg_step``,
       ``cfg_ref_x``, ``cfg_ref_y``, ``cfg_threshold``
     - from 13.44 um
     - 0.384
     - The top's control pipe shares the event pipe's region, east of it.
   * - Clock, reset and scan
     - ``scan_in``, ``rst_n``, ``clk_core``, ``scan_en``, ``scan_out``
     - centred, ``clk_core`` at 76.96 um
     - 0.48
     - The tile's own clock tree starts in the middle of the tile.
   * - Zone sums
     - ``zs_valid``, ``zs_first``, ``zs_last``, ``zs_sum``
     - last pin 0.96 um from the east corner
     - 0.96
     - The top's zone-sum pipes gather below the fit, east of ``u_tile0``
       and ``u_tile3``.

Fit.

.. list-table::
   :header-rows: 1

   * - Edge and layer
     - Ports in order
     - Place
     - Pitch (um)
     - Reason
   * - south, M5
     - ``clk_core``, ``scan_en``, ``scan_in``, ``scan_out``
     - from 0.96 um
     - 0.384
     - Above the channel between ``u_tile0`` and ``u_tile1``, which brings
       them from the top's south edge.
   * - south, M5
     - ``zs0_*``, ``zs3_*``, ``zs1_*``, ``zs2_*``, each as ``valid``,
       ``first``, ``last``, ``sum``
     - from 3.84 um
     - 0.384
     - ``u_tile0`` and ``u_tile3`` send their sums from the west,
       ``u_tile1`` and ``u_tile2`` from the east, so no bus crosses another.
   * - west, M4
     - ``ctr_valid``, ``ctr_edge``, ``ctr_dx``, ``ctr_dy``, ``ctr_score``
     - from 0.96 um above the south corner
     - 0.384
     - The center runs west along the central channel to the result
       registers.
   * - east, M4
     - ``rst_n``, ``ctl_idle``, ``cfg_step``, ``cfg_weight``
     - centred
     - 0.384
     - The frame configuration comes from the top's own logic east of the
       fit.

Top. The notch and west pins were placed by rule before, and they keep
their places. The south edge carries three groups.

.. list-table::
   :header-rows: 1

   * - Edge and layer
     - Ports in order
     - Place
     - Pitch (um)
     - Reason
   * - notch, vertical edge, M4
     - ``ev_ready``, ``ev_valid``, ``ev_data[0]`` to ``ev_data[62]``
     - from 2.0 um above the inner corner
     - 0.96
     - The counting block sits in the notch.
   * - notch, horizontal edge, M5
     - ``ev_data[63]`` to ``ev_data[127]``
     - from 2.0 um east of the inner corner
     - 0.96
     - As above.
   * - west, M4
     - ``res_ready``, ``res_valid``, ``res_data``
     - centred on the central channel
     - 0.48
     - The link framer is across the die to the west.
   * - south, M5
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_in[0]`` to
       ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``
     - from 166.37 um
     - 0.48
     - The mouth of the channel between ``u_tile0`` and ``u_tile1``, which
       leads north to the central channel and the control at the notch.
   * - south, M5
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - from 178.08 um
     - 0.384
     - Below the register port's ``clk_reg`` logic, east of that channel.
   * - south, M5
     - ``scan_in[4]`` to ``scan_in[37]``, ``scan_out[4]`` to
       ``scan_out[37]``
     - each in line with the partition pin that it reaches
     - 
     - Each chain's wire runs straight north to its partition. The chains of
       ``u_tile3`` meet those of ``u_tile0`` and take the next free tracks.

The floorplan fails when a port is left out of the plan or finds no free
track, and the first placement stage fails again when any pin is not fixed.
The floorplan check holds every pin to the side that its port pattern
names.

Sizes
~~~~~

The outlines are derived from the first synthesis at ``LANES`` = 8, with every
flop counted at the area of its scan twin.

.. list-table::
   :header-rows: 1

   * - Level
     - Derivation
     - Core
   * - tile
     - (8,174 um2 of logic + 2,247 um2 of SRAM) / 0.62 = 16,809 um2. The
       width is set by the SRAM band: 4 x (2 x 8.36 + 18) um of pairs and
       3 x 5 um of plain channels, rounded to sites
     - 153.9 x 109.35 um
   * - fit
     - 1,295 um2 of logic / 0.68 = 1,904 um2, square
     - 43.69 x 43.74 um
   * - top
     - width of three tiles and four 9.9 um channels, height half the width,
       rounded to rows; the north-east quarter is cut out at
       (250.67, 125.55) um
     - 501.3 x 251.1 um, L-shaped

The partitions take 69,227 um2 of the top's 94,414 um2. The top's own logic
needs about 1,500 um2 of cells in the region east of the fit and in the
channels.

Spare cells
~~~~~~~~~~~

Every level carries spare cells, so that a fix found after tape-out can be
made in metal alone. They are made in the placement stage, right after the
timed global placement, on legal sites, and locked. Repair, legalization and
the tree builder then work around them, and the router connects their ties
and scan links like any other net. Every spare's instance name begins with
``spare_`` and names its cluster, function and copy (``spare_c12_nand2_0``),
which is how a metal stage finds them.

A cluster holds 15 cells on two adjacent rows, 5.9 um of sites in all. The
mix follows what a patch maps onto: synthesis remaps a small change onto
inverters, NAND2, NOR2 and the AOI21 and OAI21 complex gates, so these take
ten of the 15 cells.

.. list-table::
   :header-rows: 1

   * - Master
     - In a cluster
     - Use
   * - ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``
     - 2 each
     - the gates of a remapped patch
   * - ``BUFx2``
     - 1
     - a driver for a rewired net that runs far
   * - ``XOR2x2``
     - 1
     - a compare or a parity bit
   * - ``SDFHx1``
     - 1
     - a register, the design's own scan flop
   * - ``TIELOx1``
     - 1
     - drives every gate input and the flop's D low
   * - ``TIEHIx1``
     - 1
     - a constant 1 for a patch, output open

All are RVT, the flavour of most of the design's cells, because an unused
spare leaks all the time, and an LVT one about ten times as much (INVx1 and
NAND2x1 at the typical corner). Gate outputs are left open. Gates, tie cells
and the tie net carry dont_touch, so that no repair sizes, buffers or
removes them. The flops do not, because the tree builder must connect their
clocks, and a dont_touch flop stops it.

The clusters stand on a grid of columns by rows over the level's free room,
that is the row spans outside the keep-outs wide enough for a cluster's row.
A grid cell that holds at least 100 placed cells gets one cluster in the
middle of its free room, and a cell that holds enough control registers gets
two, one in each half. The keep-outs are the SRAMs and partitions with their
1 um halo, the tile's accumulate channels, which stay below 60% density for
the functional ECO, and at the top the channels between partitions and the
central channel across the whole die, because the buses cross them.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Spare cells
     - Share of the routed cells
     - Two clusters where
   * - tile
     - 7 x 4 over the rows above the SRAM band
     - 38
     - 570, 38 of them flops
     - 1.0%
     - 100 or more queue, beat FIFO, split, port, configuration or shadow
       registers: the west column (queues, FIFO, event ports), the east
       column (shadow) and two cells at the pin edge
   * - fit
     - 2 x 2 over the core
     - 7
     - 105, 7 flops
     - 1.4%
     - 40 or more FIFO pointer, arrival, score counter, centre state or
       weight registers: the input FIFOs' corner and the score's
   * - top
     - 12 x 6 over the die, cells with own logic only, and strips along
       u_tile3's west and north edges and above the fit at a 40 um pitch
     - 17, 7 of them on the strips
     - 272, 17 flops
     - 2.1%
     - 30 or more registers of the register block, shift, sequencer,
       register port or the result's update path: the control region at the
       notch corner and the register port at the south edge

At the top the free room with logic is the control region at the notch
corner, the result region on the west edge and the south strip with the
register port, so the grid's clusters stand there. These regions lie up to
235 um apart, across u_tile3 and the central channel, where no spare may
stand, and a fix that joins two of them needs spares on the way. Outside the
channels the only room between them is the strip between u_tile3 and the
die's west edge, the strip above u_tile3 and the room above the fit, where
the register block's read data registers stand on their way to the register
port. These strips get a cluster every 40 um whatever logic they hold,
except where a grid cluster stands within half that pitch.

A top cluster holds three NAND2 and 16 cells in all. A fix at the top is
mostly decode and select logic of the register block, which synthesis remaps
onto NAND2 more than onto any other gate, and the metal revision's patch took
7 of the 8 NAND2 of the control region on a base with two a cluster. The
top's share, 2.1%, is the highest of the levels for both reasons.

Spare flops are in the scan chains. The full-scan rule covers every flop, and
the project's chain check holds every scan flop of the layout to a place in a
chain. Each spare flop is clocked from the level's free-running ``clk_core``,
takes ``scan_en`` on its scan enable and goes into the chain of its nearest
flop on that clock, right behind it. Its D reads the cluster's low tie, so in
the functional mode it holds 0 and reaches nothing, while scan shift passes
through it and tests it. A metal fix takes such a flop by moving its D to the
new logic. The flop has no reset or enable, so a fix builds them from the
spare gates.

Power
-----

The static drop is 2% per rail in all. The top takes 1.4% from its bumps to
the partitions' supply pins and each partition 0.6% from its pins to its
cells, because the top's grid carries every partition's current and the drops
add. Tiles have M1 and M2 rails with M5 and M6 straps (pins on M6), the fit
M5 straps. An SRAM's supply pins are M4 bars across the macro, which join
the grid only where an M5 strap crosses them, so each SRAM gets a macro grid
of seven M5 pairs of its own, and the core's M5 pitch is one eighth of the
period of an SRAM pair and its plain channel (4.965 um). The top has an M8
and M9 mesh fed from a bump array on M9, with M7 straps down to the
partitions. Each SRAM counts as 1.2 mW when active.

At the top, each partition draws its whole power from its own sign-off run on
the workload, that is the Liberty power of its cells and SRAMs plus 1.2 mW for
each SRAM (78.2 mW a tile, 0.82 mW for the fit), because the top's grid carries that
current to the partition's supply pins. The top's 1.4% is checked with that load, and the
partition's 0.6% in its own run. The SRAM has a typical-only model, so its
power, and every drop figure that includes it, is an estimate.

Scan
----

Every flop but the synchronizers' is a scan flop. Chains are stitched by
location after the first global placement, one clock domain per chain, at most
about 2,000 flops each, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
   * - tile
     - ``TILE_SCAN_CHAINS`` (8)
   * - fit
     - ``FIT_SCAN_CHAINS`` (2)
   * - top, own
     - ``OWN_SCAN_CHAINS`` (4: three on ``clk_core``, one on ``clk_reg``)

The top's scan ports carry its own chains and pass every partition's chains
straight through.

ECO provision
-------------

The functional ECO makes the bank update add the event's multiplicity (1 to
3, saturating) instead of 1. The multiplicity already crosses the tile ports
and every queue entry to the accumulate unit's input, so the ECO needs two
flops per accumulate unit to carry it into the add stage and a wider
saturating adder: about 100 gates and eight flops, beside the macros. The
accumulate channels keep room for them.

ECO revision
------------

In the ECO revision the accumulate unit adds the event's multiplicity (1 to
3) to the bin's count instead of 1, saturating at 255. An empty slot
(multiplicity 0) issues no read and no write, as in the base. The
multiplicity is registered beside the bin address into the add stage, so the
memory path and both bypass paths add the same addend. Two updates of one
bin in successive cycles therefore give the count before them plus both
multiplicities, and a count that reaches 255 holds there.

Nothing else changes: ports, registers, cycle budgets and the ``ID`` value
are those of the base, so no register tells the ECO revision from the base
and only the counts, through the results, do. The reference model takes the revision as a
setting, and the testbench runs the ECO revision's cases with
``+revision=eco``.

Metal revision
--------------

A user of release 1.2 would report the fault like this: when the de-scan loop
drives the shift into its limit, the shift sits at -512 or 511 and nothing
tells the user that the loop has lost the beam. The results go on with the
clamped shift, and ``SHIFT_NOW`` reads the same whether the beam really lies
at the limit or the loop wanted to go further.

The metal revision adds ``STATUS[2]`` (shift clamped), which every loop update
writes with whether its value before clamping lay outside -512 to 511 on
either axis, and raises the ``ID`` revision field to 2. The interface
specification gives the flag's exact rule. The bank update, the results and
every port are those of the base, and the ECO revision keeps revision 1.

We looked for the fix in the tile first, since it holds most of the logic,
and chose the top for these reasons:

- The tile's ports are frozen, and its outputs carry only flow control
  (``ev_ready``, ``ctl_ready``) and the zone sums, so no status can leave it.
- The tile's bounds hold. Candidate centers are signed and reach -21 to 148
  (the reference plus or minus three steps of 7), which the lanes' distance
  arithmetic covers. A tile's zone sum is at most 255 x 4,096 bins =
  1,044,480, which fits in the 20-bit sums (2^20 = 1,048,576).
- The clamp is decided at the top, in the result block's shift update, next
  to the register block that reads status.

The change is built in the metal and via layers alone, from the base
layout's spare cells:

- One spare scan flop holds the flag. It is clocked by the ungated
  ``clk_core``, because a clock gate cannot be made from spares. Its enable
  (the loop update) and its synchronous clear on the core reset are gates in
  front of it.
- The clamp condition compares the two top bits of each axis's update before
  clamping (two XOR2 and an OR of them).
- Bit 2 of the register read mux gets one more term.
- The revision field is a constant in the read mux. Changing it from 1 to 2
  moves the ``ID`` select term from bit 8 to bit 9.

The RTL of the change is the patch ``eco/metal_revision.patch``, applied to a
copy of the base RTL. Synthesis of the patched top gives one new register
(``u_result.shift_clamped_q``) and eight cells that feed it alone, beside the
clamp logic that the shift update already has, and leaves the size of the
read mux cones of bits 2, 8 and 9 as it was. The testbench runs the metal
revision's cases with ``+revision=metal``.
