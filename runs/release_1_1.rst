Sign-off of release 1.1
=======================

Release 1.1 carries the corrected abstracts (record "Abstracts of the
levels") and the fuller hand-off folders. The tile, the fit and the ECO tile
are the same layouts as in release 1.0; the top was placed and routed again
on the partitions' new abstracts.

``make signoff`` ran once from a clean checkout of commit 69c2e25, with an
empty build folder and an empty home, on 15 cores. It built every level of
both revisions to GDS, ran the whole sign-off of the five configurations one
after another with ``--record``, and then the project's own checks on both
revisions. It took 107 minutes and ended with status 0. ``runs/signoff.csv``
is the record that this run wrote. Against release 1.0 only the two tops'
figures moved.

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
     - SIGNOFF PASS, 27 checks
     - +4.9 ps
     - +0.6 ps
     - 87.3 mW
     - 0.41%
   * - ``bct_fit``
     - SIGNOFF PASS, 26 checks
     - +10.8 ps
     - +5.1 ps
     - 0.87 mW
     - 0.24%
   * - ``bct``
     - SIGNOFF OPEN, 27 passed, mutants open
     - +31.1 ps
     - +9.3 ps
     - 353.5 mW
     - 1.12%
   * - ``bct_tile-eco``
     - SIGNOFF PASS, 28 checks (frozen included)
     - +3.5 ps
     - +1.4 ps
     - 87.4 mW
     - 0.41%
   * - ``bct-eco``
     - SIGNOFF OPEN, 27 passed, mutants open
     - +31.1 ps
     - +9.3 ps
     - 353.5 mW
     - 1.12%

Power and drop rest on the SRAM's typical-only model, so they are estimates,
as are the SRAM paths' setup and hold.

::

   SIGNOFF PASS bct_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bct_fit: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bct (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bct_tile-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bct-eco (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a clean clone outside the project's own
folder, where the locked files are not beside it. CI and the working copy
run it and pass.

Both tops miss only the mutant draw, 80% (24 of 30) against 85%, with the
six survivors of ``runs/mutants.rst``, and both are OPEN on their rows in
``signoff/pending``. The levels check of both tops passed, since each
partition's GDS was judged by its own run earlier in the same call. The DRC
check passed on every level.

Project checks
--------------

Every check passed on both revisions: the floorplan and scan targets of
every level, the stage figures (placed and routed), scan shift through every
chain, the four-state reset simulation on RTL and netlist, flat timing at SS
and FF in both modes with the skew at the partition ports, and the ECO's cell
budget::

   PASS bct_tile: 6_final WNS 0.0 ps, SLVT 14.7%
   PASS bct_fit: 6_final WNS 5.7 ps, SLVT 7.4%
   PASS bct: 6_final WNS 30.7 ps, SLVT 4.5%
   PASS bct_tile_eco: 6_final WNS 1.8 ps, SLVT 14.8%
   PASS 0.56% of the 58100 cells added or moved, within 2.0%

Release runs
------------

After that run, ``signoff run --release`` ran on each configuration of the
same checkout, one at a time, comparing every figure with the record that
the run had written. The release bars allow nothing open, so the pending
mutant rows count as failures there.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release verdict
     - Minutes
   * - ``bct_tile``
     - SIGNOFF PASS, 28 checks, record within 2%
     - 18
   * - ``bct_fit``
     - SIGNOFF PASS, 27 checks
     - 5
   * - ``bct``
     - SIGNOFF FAIL, 28 passed, mutants failed
     - 24
   * - ``bct_tile-eco``
     - SIGNOFF PASS, 29 checks
     - 19
   * - ``bct-eco``
     - SIGNOFF FAIL, 28 passed, mutants failed
     - 23

::

   SIGNOFF PASS bct_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bct_fit: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL bct (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS bct_tile-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL bct-eco (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` then collected the views of both revisions from the same
build in under a minute. The top's abstract and constraints there are the
same files as those of the working copy that the record "Abstracts of the
levels" describes.

Release 1.1 therefore ships both revisions from the routed databases of this
run: the partitions of both revisions are signed off, and both tops are not,
on the mutant draw alone.
