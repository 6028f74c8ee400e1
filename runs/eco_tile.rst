Functional ECO of the tile
==========================

The ECO revision makes each of the tile's four accumulate units add the
event's multiplicity (1 to 3, saturating at 255) instead of 1. The RTL
change is ``eco/multiplicity.patch``: two ``add_mult`` flops beside
``add_bin`` in each unit, and ``add_mult`` as the adders' addend. It is
applied as a scripted stage on the base's final tile (commit 18ad9e7), so that
macros, pins, clock tree and the placement of every other cell stay as make
builds them. ``make bct_tile_eco-gds`` runs the whole stage.

Stage
-----

- The patched RTL copy is synthesized with the base's script and settings.
- ``scripts/eco_patch.py`` compares the two syntheses register by register.
  Each net gets a signature, its value over 8,192 random patterns on the
  register, macro and port outputs, whose names both syntheses and the
  layout share. A register whose next-state signature differs has changed.
  The script copies the changed registers' cones from the patched synthesis
  into the base's final layout, down to the nets that the layout already
  has, and lists the cells of the base that are then left unread.
- ``flow/tile/eco.tcl`` applies that list to the base's final database in
  one session. It removes the fillers, locks every cell, opens an
  incremental global route, adds and removes cells, places each new cell at
  the mean of the pins it joins inside its accumulate channel, and
  legalizes only the new cells. The new flops take their scan twins, a leaf
  of their own unit's clock gate and a place in the nearest chain. The
  wires of every net whose pins changed are removed, and global and
  detailed routing follow. Timing repair runs only on the new cells, with
  the base's cells under dont_touch and locked.
- ``flow/finish.tcl`` fills, writes the final database, netlist and
  parasitics, and the Makefile's GDS merge writes the GDS.
- ``scripts/eco_change.py`` counts the cells added and moved against the
  base's final DEF and fails over 2% of the tile's cells.

The new flops join the leaves of their unit's clock gate rather than the
nearest free-running leaf. ``add_mult`` is clocked by the gated stage clock
in the RTL, and a free-running copy would change ``write_count`` in the
cycles where the gate is closed, which the equivalence proof compares at the
SRAM write-data pins.

Patch
-----

::

   registers_changed      32
   registers_added        8
   cells_added            327
   flops_added            8
   gates_added            319
   cells_removed          245
   nets_reused            313

The changed registers are the 32 ``write_count`` bits, and the added ones
the eight ``add_mult`` bits. The new cones reuse 313 nets of the base,
among them the SRAM read data and the ``add_bin`` and ``write_count``
outputs. The patch is about three times the hundred gates planned, because
the patched synthesis builds the read byte select into the saturating adders
in another form than the base (61 new OA332 cells against 18 removed), so
the byte select could not be reused and is copied with the adders.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
     - Share of the tile's 58,100 cells
   * - Cells added (patch 327, one slew buffer)
     - 328
     - 0.56%
   * - Cells of the base moved
     - 0
     - 0%
   * - Cells of the base resized
     - 0
     - 0%
   * - Cells removed
     - 245
     - 0.42%
   * - Nets routed again (sign-off)
     - 976
     -

``scripts/eco_change.py`` passes at the 2% limit and fails when given a
limit of 0.1%::

   changed_pct            0.56
   limit_pct              0.10
   FAIL build/bct_tile_eco/final/6_final.def: 0.56% of the 58100 cells added
   or moved, over 0.1%

Timing
------

After detailed routing the new logic missed setup by 51.6 ps, on the path
from ``g_bank[1].u_accumulate.add_mult[1]`` (an SDFHx1 driving the three
adders, 203 ps clock to output) through the new adder to ``write_count[5]``.
Repair on extracted wires, on the new cells alone, resized three of them and
buffered the ``add_mult[1]`` output once, which brought the new paths above
zero. The flow's worst setup was then a base path (-1.4 ps by the repair's
own extraction, +1.8 ps at the final stage). Hold was met, so hold repair was
left out.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base
     - ECO
   * - Setup, func, SS (worst)
     - +4.9 ps, ``cfg_ref_x[6]`` port path
     - +3.5 ps, the same path
   * - Setup, func, SS, worst ``write_count``
     - +71.1 ps
     - +8.6 ps
   * - Hold, func, FF (worst)
     - +0.6 ps, ``cfg_threshold`` port path
     - +1.4 ps, ``cfg_threshold[124]``
   * - Hold, func, SS
     - +11.0 ps
     - +8.3 ps

The port paths move because their budgets follow the mean clock arrival of
the registers, which the eight new sinks shift by a few picoseconds. The
base's figures are from ``signoff run signoff/bct_tile.toml --only slack``
on the same base layout.

Routing
-------

Detailed routing of the touched nets ended with 0 router markers, and the
flow's antenna check found no violation. The sign-off's routing check
passes (5 of 5). Its antenna check is not applicable, since the kit has no
antenna rules.

Proof and sign-off
------------------

``make bct_tile_eco-equiv`` proves the ECO's final netlist equal to the
patched RTL in under a minute, with ``scan_en`` held at 0 and the scan
outputs left out, and ends with exit status 0. The equivalence tool's own
lines are in ``tools/README.rst``.

The sign-off ran on ``signoff/bct_tile_eco.toml`` in groups, never whole.
Every group that ran passed:

::

   PASS  lock, design, bench (ECO cases, +revision=eco)
   PASS  frozen       6 of 6 items passed
         note: clock_tree: frozen.except allows 8 changes
         note: placement: frozen.except allows 245 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement, size, grid, structure, crossings, macros, electrical,
         parasitics, corners, constrained, exceptions, clocks, sdc, goals
   PASS  gatesim      18 of 18 items passed
   PASS  power, ir, drc, lvs

The ``[frozen]`` table keeps pins, pin order, outline, clock tree and
placement against the base's final DEF, and names the eight ``add_mult``
flops and the 245 removed cells as its exceptions. The goals hold cells
added, cells moved and their sum to 1,162 (2% of 58,100). Power on the
workload is 87.4 mW and the static drop 0.41%, as in the base.

The project's own checks also pass on the ECO tile: the floorplan and scan
targets on its routed layout (accumulate channels at 38% to 40%, eight
chains of at most 1,208 flops), its final stage figures, the scan shift
through every chain and the four-state reset check.

Not run
-------

- A whole sign-off run, so the record, levels, rebuilt and faults checks,
  and coverage and mutants of the patched RTL.
- The ECO revision's top: its views, GDS, flat timing and port skew with
  the ECO tile in the tiles' place.
