Sign-off of release 1.2
=======================

Release 1.2 adds one rule to the interface specification and its check to
the bench. A write now returns data on ``reg_rdata``, the value that a read
of the same address would have returned just before the write took effect,
and the bench checks it at every write (record "Mutants"). The RTL, the
constraints and the layout scripts are those of release 1.1, so every level
of both revisions was built again to the same layouts.

``make signoff`` ran once from a clean checkout of commit 247ab43, with an
empty build folder and an empty home, on 15 cores. It built every level of
both revisions to GDS, ran the whole sign-off of the five configurations one
after another with ``--record``, and then the project's own checks on both
revisions. It took 99 minutes and ended with status 0. It wrote
``runs/signoff.csv`` again, with the same figures as release 1.1.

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

Both tops miss only the mutant draw over all modules, now 83% (25 of 30)
against 85%, one mutant short:

::

   OPEN  mutants      1 of 2 items passed, 1310 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The ECO top drew the same mutants and kept the same survivors (13, 14, 15,
18 and 26), as its row in ``signoff/pending`` states. The control draw is
95% (19 of 20) on both.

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
     - 25
   * - ``bct_tile-eco``
     - SIGNOFF PASS, 29 checks
     - 21
   * - ``bct-eco``
     - SIGNOFF FAIL, 28 passed, mutants failed
     - 25

::

   SIGNOFF PASS bct_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bct_fit: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL bct (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS bct_tile-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL bct-eco (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` then collected the views of both revisions from the same
build in about a minute.

A clean-clone run of CI (``.ci/run`` with an empty home) on the same commit
passed in 31 minutes, beside the ``make signoff`` run.

Release 1.2 therefore ships both revisions from the routed databases of this
run: the partitions of both revisions are signed off, and both tops are not,
on the mutant draw alone.
