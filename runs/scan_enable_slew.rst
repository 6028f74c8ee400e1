Slew on the scan enable tree
============================

The first sign-off of the tile with spare cells (commit 5ad5694, whole
sign-off run without ``--record``) failed its electrical check on slew, in
both modes at SS::

    fail slew/func/SS: 32 pins over; worst spare_c3_sdfh_0/SE 0.3651 ns (at most 0.32), spare_c13_sdfh_0/SE 0.3643 ns (at most 0.32)

Every pin over the limit lies on the tree of ``scan_en``: the test enables
of the spare flops, which stand on a regular grid away from other
registers, the flops that share their branches, and the buffers above them.
The top failed the same way on the same commit (17 pins, worst
``rebuffer4196/A`` at 0.4228 ns), on branches to the result registers at the
west edge.

Cause
-----

Case analysis holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift``. The
flow's timer then gives the routed nets of the tree no slew, so no repair
after global routing sees them. On the extracted tile of the third run
below, the timer read, at the same two pins::

    with case analysis      rebuffer389/A 15.3:23.5 ps   spare_c3_sdfh_0/SE 56.3:61.7 ps
    case analysis lifted    rebuffer389/A 155.5:397.8 ps spare_c3_sdfh_0/SE 107.5:204.8 ps

Sign-off read 0.393 ns at ``rebuffer389/A`` on that layout. The spares did
not make the blind spot, but their branches are the longest of the tree, so
they were the first to cross the limit.

Runs
----

Each run rebuilt the tile from global routing in a scratch checkout and was
judged with ``signoff run signoff/bct_tile.toml --only electrical``.

.. list-table::
   :header-rows: 1

   * - Change at global routing
     - Pins over
     - Worst slew (ns)
   * - none (commit 5ad5694)
     - 32
     - 0.365
   * - repair with ``-case_ports`` and 20% of each slew limit in hand
     - 19
     - 0.361
   * - the same repair in the rounds on extracted wires, no margin
     - 32
     - 0.365
   * - every buffer of the tree sized to x4
     - 17
     - 0.337, now at the inputs of the larger buffers
   * - the tree's drivers of registers sized to x4, then repaired again
     - 62
     - 0.393
   * - a second repair with the case analysis lifted and 15% in hand
     - 0
     - within the limit

The last change stands (commit ba35c31, ``repair_enable_tree`` in
``flow/lib/repair.tcl``, called in ``flow/route_global.tcl``). Its tile kept
setup +3.0 ps and hold +2.3 ps in ``signoff --only slack``, against +3.4 and
+2.9 ps before. The sizing runs were dropped, because they only moved the
load upstream.

Not judged here: the rounds on extracted wires after detailed routing still
see no slew on the tree, so the 15% margin at global routing is what keeps
the extracted slew within the limit. The whole sign-off of every level on
the new layout gives the final figures (``runs/signoff.csv``).
