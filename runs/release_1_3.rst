Sign-off of release 1.3
=======================

Release 1.3 ships three revisions. The base is laid out again with spare
cells in every level, with every pin placed from the pin plan and with the
scan enable tree repaired for slew. The ECO revision of the tile is rebuilt
on that base, and the metal revision of the top is built on the base's final
top in metal alone. The RTL of the base is the frozen RTL of release 1.2.

``make signoff`` ran once from a clean clone of commit 4d27d15, with an empty
build folder and an empty home, on 15 cores (8 threads a step, one sign-off
run at a time). The clone stood beside the project's own folder, so the
sign-off's lock check ran and passed this time, where in the clean clones of
releases 1.1 and 1.2 it was not applicable. The run built every level of
the three revisions to GDS in about 8 minutes, ran the whole sign-off of the
six configurations one after another with ``--record``, and then the
project's own checks on every revision. It took 129 minutes and ended with
status 0.

Every recorded figure equalled ``runs/signoff.csv`` as committed from the
runs of commit 2c0d245 (record "Sign-off of the base with spares"), so the
run left the file unchanged. The final DEFs of the tile, the fit, the top,
the ECO tile and the metal top are byte for byte those of the working build
that those runs judged.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, SS
     - Hold, FF
     - Power, TT
     - IR drop
   * - ``bct_tile``
     - SIGNOFF PASS, 28 checks
     - +3.0 ps
     - +2.3 ps
     - 87.9 mW
     - 0.47%
   * - ``bct_fit``
     - SIGNOFF PASS, 27 checks
     - +1.5 ps
     - +6.0 ps
     - 0.82 mW
     - 0.26%
   * - ``bct``
     - SIGNOFF OPEN, 28 passed, mutants open
     - +63.6 ps
     - +8.6 ps
     - 356.0 mW
     - 1.33%
   * - ``bct_tile-eco``
     - SIGNOFF PASS, 29 checks (frozen included)
     - +2.8 ps
     - +2.5 ps
     - 87.9 mW
     - 0.47%
   * - ``bct-eco``
     - SIGNOFF OPEN, 28 passed, mutants open
     - +63.6 ps
     - +8.6 ps
     - 356.0 mW
     - 1.33%
   * - ``bct-metal``
     - SIGNOFF OPEN, 29 passed (frozen included), mutants open
     - +57.3 ps
     - +8.6 ps
     - 356.0 mW
     - 1.33%

Power and drop rest on the SRAM's typical-only model, so they are estimates,
as are the SRAM paths' setup and hold. The tops count each tile at 87.9 mW
and the fit at 0.82 mW. Under the specification's convention (cells plus
1.2 mW for each active SRAM) the tile takes 28.6 mW, the ECO tile 28.7 mW,
the fit 0.82 mW and the block 118.8 mW (119.1 mW in the ECO revision), as
``scripts/power_split.py`` reads them from these runs.

::

   SIGNOFF PASS bct_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bct_fit: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bct (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bct_tile-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bct-eco (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN bct-metal (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

The three tops miss only the mutant draw over all modules, 83% (25 of 30)
against 85%, with the same five survivors (13, 14, 15, 18 and 26) and the
rows of ``signoff/pending``::

   OPEN  mutants      1 of 2 items passed, 1364 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The control draw is 95% (19 of 20) on all three. The metal top's ``[frozen]``
check found no change in ``base_layers``, ``pins``, ``pin_order`` or
``outline``, and no cell added, moved, resized or removed.

Project checks
--------------

Every check passed on the three revisions, apart from the routed stage
figures of the tile and the ECO tile, which are listed misses (below): the
floorplan and scan targets of every level, the stage figures (placed and
routed), scan shift through every
chain, the four-state reset simulation on RTL and netlist, flat timing at SS
and FF in both modes with the skew at the partition ports, the ECO's cell
budget, the metal revision's proof and its bench run on the base RTL, and the
port budgets of every revision against the base's::

   PASS bct_tile: 6_final WNS -0.1 ps, SLVT 14.1%
   PASS bct_fit: 6_final WNS 0.0 ps, SLVT 6.3%
   PASS bct: 6_final WNS 49.4 ps, SLVT 5.7%
   PASS bct_tile_eco: 6_final WNS -2.0 ps, SLVT 14.1%
   PASS 0.56% of the 58913 cells added or moved, within 2.0%
   PASS metal bench on the base: 8 mismatches, all on ID or STATUS
   PASS 750 port constraints equal
   PASS 748 port constraints equal
   PASS 1053 port constraints equal
   PASS 1051 port constraints equal

The four lines are the ECO tile's functional and shift SDC against the base
tile's, then each later top's against the base top's (the ECO and the metal
top give the same counts).

The tile's and the ECO tile's routed stage figures print PASS only because
their rows in ``signoff/pending`` list them (``bct_tile_stage_slack``,
``bct_tile_eco_stage_slack``), each after a NOTE line that says so. The flow's own extracted timing reads -0.1
and -2.0 ps there, where the sign-off reads +3.0 and +2.8 ps on the same
layouts.

Flat timing of the base top with every partition read in full (272,831 leaf
cells) gives +4.6 ps of setup at SS (in the fit) and +8.9 ps of hold at FF,
with no endpoint inside a tile under +11.2 ps of hold at FF. The partition
ports' clock skew lies within -27.8 and +24.9 ps at SS against the 89.1 ps
allowed.

Each partition's timing views were written in a session of their own for
each corner. The clock to output of the tile's views runs from 273 to 415
ps at SS, 202 to 295 ps at TT and 161 to 226 ps at FF, and of the fit's from
216 to 351, 156 to 246 and 122 to 185 ps, so the fast views carry the fast
corner's delays.

Release runs
------------

After that run, ``make release`` ran ``signoff run --release`` on each
configuration of the same clone, one at a time, each into a folder of its
own. Every record check compared the run's figures with ``runs/signoff.csv``
and passed. The release bars allow nothing open, so the pending mutant rows
count as failures there, and ``make release`` ended with status 2 after 118
minutes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release verdict
     - Minutes
   * - ``bct_tile``
     - SIGNOFF PASS, 29 checks, record within 2%
     - 19
   * - ``bct_fit``
     - SIGNOFF PASS, 28 checks
     - 5
   * - ``bct``
     - SIGNOFF FAIL, 29 passed, mutants failed
     - 23
   * - ``bct_tile-eco``
     - SIGNOFF PASS, 30 checks
     - 19
   * - ``bct-eco``
     - SIGNOFF FAIL, 29 passed, mutants failed
     - 26
   * - ``bct-metal``
     - SIGNOFF FAIL, 30 passed, mutants failed
     - 27

::

   SIGNOFF PASS bct_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bct_fit: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL bct (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bct_tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL bct-eco (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL bct-metal (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The tops' mutant draws gave the same 25 of 30 as in the recorded runs.

Hand-off
--------

``make handoff`` then collected the views of the three revisions from the
same build in 55 seconds, 3.2 GB in nine folders (``base``, ``eco`` and
``metal``, each with ``bct_tile``, ``bct_fit`` and ``bct``). Each folder
holds the routed database and DEF, GDS, LEF abstract, Liberty and SPEF at
SS, TT and FF, the final netlist, the SDC of both modes and a checksum list.
The ECO tile's folder adds its patch, change list and stage script, and the
metal top's folder the same with the mask change list. That list, written
again by this run from the two tops' GDS, equals ``runs/mask_changes_metal.txt``
line for line: M1 to M7 and V1 to V6 change, and no base layer does.

A clean-clone run of CI (``.ci/run`` with an empty home) on commit 406351d,
which differs from 4d27d15 only in the integration notes and the
specification's text, passed in 34 minutes beside the release runs.

Release 1.3 therefore ships the three revisions from the routed databases of
this run. The tile, the fit and the ECO tile are signed off. The three tops
are not, on the mutant draw alone.
