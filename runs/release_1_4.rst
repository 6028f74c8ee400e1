Sign-off of release 1.4
=======================

Release 1.4 is a power recovery of the block at the targets of release 1.3.
The tile's lanes skip the streamed words whose bins are all zero (record
"Power of release 1.3", ``runs/power.rst``), the repair on extracted wires
aims at a setup margin (``runs/repair_margin.rst``), and the metal
revision's database keeps its dont_touch marks (``runs/eco_metal.rst``). The
base is laid out again with the changed RTL, and the ECO and metal revisions
are rebuilt on it.

``make signoff`` ran once from a clean clone of commit 08c3274, with an empty
build folder and an empty home, on 15 cores (8 threads a step, one sign-off
run at a time). The clone stood beside the project's own folder, so the lock
check ran and passed. The run built every level of the three revisions to
GDS in about 10 minutes, ran the whole sign-off of the six configurations
one after another with ``--record``, and then the project's own checks on
every revision. It took 151 minutes and ended with status 0.

Every recorded figure equalled ``runs/signoff.csv`` as committed, so the
run left the file unchanged. The final DEFs of the tile, the fit, the top,
the ECO tile and the metal top are byte for byte those of the candidate run
of commit 5b98e58 (below), whose figures this run repeats.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, SS
     - Hold
     - Power, TT
     - IR drop
   * - ``bct_tile``
     - SIGNOFF PASS, 28 checks
     - +3.0 ps
     - +4.8 ps
     - 78.2 mW (87.9 in 1.3)
     - 0.37%
   * - ``bct_fit``
     - SIGNOFF PASS, 27 checks
     - +1.5 ps
     - +6.0 ps
     - 0.82 mW
     - 0.26%
   * - ``bct``
     - SIGNOFF OPEN, 28 passed, mutants open
     - +36.2 ps
     - +11.8 ps
     - 317.1 mW (356.0)
     - 1.20%
   * - ``bct_tile-eco``
     - SIGNOFF PASS, 29 checks (frozen included)
     - +1.0 ps
     - +4.9 ps
     - 78.3 mW
     - 0.37%
   * - ``bct-eco``
     - SIGNOFF OPEN, 28 passed, mutants open
     - +36.2 ps
     - +11.8 ps
     - 317.1 mW
     - 1.20%
   * - ``bct-metal``
     - SIGNOFF OPEN, 29 passed (frozen included), mutants open
     - +35.2 ps
     - +11.8 ps
     - 317.1 mW
     - 1.20%

::

   SIGNOFF PASS bct_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bct_fit: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bct (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bct_tile-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bct-eco (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN bct-metal (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

The setup figures are the worst over the modes at SS, and the hold figures
the worst at any corner (TT for the tile). Power and drop rest on the SRAM's
typical-only model, so they are estimates. The tops count each tile at
78.2 mW and the fit at 0.82 mW.

The base and metal tops miss the mutant draw over all modules, 83% (25 of
30) against 85%, with survivors 13, 14, 15, 18 and 27, and the ECO top
misses it at 80% (24 of 30), where mutant 26 survives too, because the ECO
revision's locked cases have no ``reset_pass`` run (``runs/mutants.rst``).
Each top's miss is a row of ``signoff/pending``. The control draw is 95%
(19 of 20) on all three::

   OPEN  mutants      1 of 2 items passed, 1380 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The ECO top's row in ``signoff/pending`` still gave the base top's 83% in
this run, which lists a row by its key, so the verdict is the same. The row
now gives the ECO top's own figure and survivor 26.

Power
-----

Split by ``scripts/power_split.py`` from these runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, 1.3 (mW)
     - Cells, 1.4 (mW)
     - Cells plus 1.2 mW an SRAM, 1.3 (mW)
     - Cells plus 1.2 mW an SRAM, 1.4 (mW)
   * - tile
     - 19.00
     - 9.31
     - 28.60
     - 18.91
   * - ECO tile
     - 19.10
     - 9.38
     - 28.70
     - 18.98
   * - fit
     - 0.82
     - 0.82
     - 0.82
     - 0.82
   * - block
     - 80.44
     - 41.57
     - 118.84
     - 79.97
   * - block, ECO revision
     - 80.7
     - 41.84
     - 119.1
     - 80.24

The block's cell power is 48.3% below release 1.3's in the base and 48.2%
below in the ECO revision, against the 10% asked for.

Project checks
--------------

Every project check passed on the three revisions: the floorplan and scan
targets of every level, the stage figures (placed and routed, now without
a pending row), scan shift through every chain, the four-state reset
simulation on RTL and netlist, flat timing at SS and FF in both modes with
the skew at the partition ports, the ECO's cell budget, the metal database
check, the metal revision's proof and its bench run on the base RTL, the
port budgets of every revision against the base's, and the lockstep run
against release 1.3::

   PASS bct_tile: 6_final WNS 0.1 ps, SLVT 18.1%
   PASS bct_fit: 6_final WNS 0.1 ps, SLVT 6.3%
   PASS bct: 6_final WNS 29.7 ps, SLVT 4.6%
   PASS bct_tile_eco: 6_final WNS 0.1 ps, SLVT 18.1%
   PASS 0.52% of the 61217 cells added or moved, within 2.0%
   PASS  utilization/floorplan    62.9% against 62% within 1 point
   PASS metal bench on the base: 8 mismatches, all on ID or STATUS
   workload: exit 0, BENCH PASS, LOCKSTEP 0 mismatches in 105095 cycles, 41 signals

Flat timing of the base top with every partition read in full (281,894 leaf
cells) gives +6.2 ps of setup at SS (in the fit) and +11.0 ps of hold at FF.
The partition ports' clock skew lies within -37.7 and +40.2 ps at SS against
the 89.1 ps allowed. The metal top's ``[frozen]`` check found no change in
``base_layers``, ``pins``, ``pin_order`` or ``outline``, and no cell added,
moved, resized or removed. The ECO top reads +6.2 ps and +11.0 ps the same
way (282,174 leaf cells), and the metal top +6.2 ps and +11.0 ps.

Each partition's timing views were written in a session of their own for
each corner. The shortest clock to output in the tile's views is 272 ps at
SS, 201 ps at TT and 161 ps at FF, and in the fit's 213, 156 and 122 ps, so
the fast views carry the fast corner's delays.

Release runs
------------

After that run, ``make release`` ran ``signoff run --release`` on each
configuration of the same clone, one at a time, each into a folder of its
own. Every record check compared the run's figures with ``runs/signoff.csv``
and passed. The release bars allow nothing open, so the pending mutant rows
count as failures there, and ``make release`` ended with status 2 after 137
minutes. A CI trial ran beside it (below), so the minutes are longer than
those of release 1.3.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release verdict
     - Minutes
   * - ``bct_tile``
     - SIGNOFF PASS, 29 checks, record within 2%
     - 22
   * - ``bct_fit``
     - SIGNOFF PASS, 28 checks
     - 6
   * - ``bct``
     - SIGNOFF FAIL, 29 passed, mutants failed
     - 29
   * - ``bct_tile-eco``
     - SIGNOFF PASS, 30 checks
     - 21
   * - ``bct-eco``
     - SIGNOFF FAIL, 29 passed, mutants failed
     - 28
   * - ``bct-metal``
     - SIGNOFF FAIL, 30 passed, mutants failed
     - 28

::

   SIGNOFF PASS bct_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bct_fit: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL bct (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bct_tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL bct-eco (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL bct-metal (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The tops' mutant draws gave the same figures as in the recorded runs: 25 of
30 on the base and metal tops and 24 of 30 on the ECO top.

Hand-off
--------

``make handoff`` then collected the views of the three revisions from the
same build in 69 seconds, 3.2 GB in nine folders (``base``, ``eco`` and
``metal``, each with ``bct_tile``, ``bct_fit`` and ``bct``). Each folder
holds the routed database and DEF, GDS, LEF abstract, Liberty and SPEF at
SS, TT and FF, the final netlist, the SDC of both modes and a checksum list.
The ECO tile's folder adds its patch, change list and stage script, and the
metal top's folder the same with the mask change list. The metal database
check passed on the metal top's hand-off database. The mask list, written
by this run from the two tops' GDS, shows M1 to M7 and V1 to V6 changed,
617 via placements and no cell placement, and no base layer. It replaces
release 1.3's list in ``runs/mask_changes_metal.txt``.

A clean-clone run of CI (``.ci/run`` with an empty home) on commit 9cf1bdc,
which differs from 08c3274 only in the records, the integration notes and
the text of the ECO top's pending row, passed in 44 minutes beside the
release runs.

Release 1.4 therefore ships the three revisions from the routed databases of
this run. The tile, the fit and the ECO tile are signed off. The three tops
are not, on the mutant draw alone.

The candidate run of 5b98e58
----------------------------

The same ``make signoff`` had run once before from a clean clone of commit
5b98e58, in 147 minutes, and ended with status 2. Its figures were those
above, but the ECO tile failed its ``[frozen]`` check alone::

   FAIL  frozen       4 of 6 items passed, 183 s
           fail placement: 237 changes: _063596_ (removed), _063597_ (removed), ...
           fail listed: 235 frozen.except names that match no change: _062483_, ...

The table's list of the cells that the stage removes still named those of
the release 1.3 base, whose synthesis gave them other names. Commit 811b839
takes the list from the stage's change report, which now prints the removed
cells. The ECO top then failed its ``levels`` check, which reads the ECO
tile's verdict. The run of 08c3274 above is the first in which both pass.
