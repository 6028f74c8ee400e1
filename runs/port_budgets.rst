Port budgets between revisions, and the ECO stage's hold check
==============================================================

Port budgets
------------

In release 1.2 the two revisions of the tile handed off different port
constraints. Every one of the 496 port delays in each mode of the base's
hand-off SDC counted from ``g_lane[7].u_lane.distance_y[7]$_DFF_P_/CLK``,
and the same delays of the ECO tile from
``g_lane[1].u_lane.distance_y[2]$_DFF_P_/CLK``. Each hand-off resolved
``at_mean_arrival`` on its own layout, and the ECO moved the mean. Its eight
``add_mult`` flops are new sinks on existing leaves, and some registers of
the base arrive later in the ECO
(``g_bank[2].u_queue.g_entry[10].stored[12]`` by 1.9 ps at SS). The
comparison script gave for the release 1.2 files::

   FAIL 496 port constraints of the base missing or changed, 496 new or changed in the revision

Clock arrival at the register clock pins, midway between early and late,
from the flow's timing of each final layout with extracted wires:

.. list-table::
   :header-rows: 1

   * - Register
     - Base, SS (ps)
     - ECO, SS (ps)
     - Base, FF (ps)
     - ECO, FF (ps)
   * - Mean of all registers (9,650 in the base, 9,658 in the ECO)
     - 250.31
     - 250.65
     - 145.41
     - 145.58
   * - ``g_lane[7].u_lane.distance_y[7]``, the base's reference
     - 250.27
     - 250.27
     - 145.40
     - 145.40
   * - ``g_lane[1].u_lane.distance_y[2]``, the ECO's own choice
     - 250.62
     - 250.62
     - 145.56
     - 145.56

The base's reference register keeps its latency in the ECO to within
0.002 ps, because the clock tree is frozen. Had the ECO kept its own choice,
its port budgets would have counted from a point 0.35 ps later at SS and
0.16 ps later at FF.

The fix takes the reference from the base alone. The base's hand-off SDC
resolves the register at the mean arrival of the base layout, and every later
revision of the level reads that file on its own layout and writes it out
again (``flow/handoff_sdc.tcl`` with ``BUDGET_SDC``). The top's ECO revision
follows the same rule. ``scripts/compare_budgets.py`` compares every command
that names a port, reference pin included, and ``make port-budgets`` runs it
for both pairs and both modes. It is part of ``make handoff`` and of CI.

.. list-table::
   :header-rows: 1

   * - Pair and mode
     - Port constraints
     - Reference pins
     - Release 1.2
     - Now
   * - ``bct_tile`` and ``bct_tile_eco``, func
     - 750
     - ``g_lane[7].u_lane.distance_y[7]$_DFF_P_/CLK``
     - 496 differ
     - equal
   * - ``bct_tile`` and ``bct_tile_eco``, shift
     - 748
     - the same
     - 496 differ
     - equal
   * - ``bct`` and ``bct_eco``, func
     - 1,053
     - ``u_ingress.frame_shift_x_q[2]$_DFF_P_/CLK``,
       ``u_reg_port.reg_rdata_q[13]$_DFFE_PP_/CLK``
     - equal
     - equal
   * - ``bct`` and ``bct_eco``, shift
     - 1,051
     - the same
     - equal
     - equal

The two tiles' hand-off files are now the same byte for byte, and so are the
two tops'. The top already agreed in release 1.2, because its own layout is
the same in both revisions and the partitions are macros, which the mean
leaves out. The script fails on an edited copy of the ECO tile's file with
one output delay set to 545.5 ps::

   only in base: set_output_delay 555.5000 ... [get_ports {ctl_ready}]
   only in revision: set_output_delay 545.5000 ... [get_ports {ctl_ready}]
   FAIL 1 port constraints of the base missing or changed, 1 new or changed in the revision

The sign-off reads the committed constraints, so each of its sessions (one
for each mode and corner) resolves the mean of the layout that it times.
In the release 1.2 runs it chose
``g_bank[2].u_queue.g_entry[10].stored[12]`` (SS) and
``g_lane[7].u_lane.sums[87]`` (FF) for the base, and
``u_fifo.g_entry[13].stored[19]`` (SS) and ``u_shadow.shadow[53][12]`` (FF)
for the ECO. Its port paths in the ECO therefore count from about 0.34 ps
(SS) and 0.18 ps (FF) later than in the base, the shift of the mean above.
That is under 0.1% of the period. Flat timing reads the top's constraints on
the partitions' netlists and parasitics and no partition SDC, so neither
hand-off file changes it.

ECO stage hold
--------------

``flow/tile/eco.tcl`` used to call the repair on extracted wires with a hold
margin of -0.01 ps when hold was met, only to keep the hold repair away from
the base's narrow hold ends. The stage now calls a setup-only repair, and
only when the extracted layout misses setup. After the router's last mends
and the save, it extracts the layout once more and stops with an error if
hold misses at FF in either mode (scenes ``fast`` and ``fast_shift``).

The rebuilt ECO tile has the same routed and final DEF as in release 1.2,
because the old call found no hold end to repair. The base, fit and top
rebuilt to the same DEF too. Stage log::

   eco: routed setup -51.6 ps, hold 6.8 ps
   eco: hold 6.9 ps in fast
   eco: hold 6.9 ps in fast_shift

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Now
   * - Stage hold, FF, func and shift (flow)
     - 6.9 ps, not checked
     - 6.9 ps, checked
   * - Sign-off setup, func, SS
     - +3.5 ps
     - +3.5 ps (3.486)
   * - Sign-off hold, FF
     - +1.4 ps
     - +1.4 ps (1.41)
   * - Sign-off ``frozen``
     - 6 of 6
     - 6 of 6

The sign-off figures come from
``signoff run signoff/bct_tile_eco.toml --only slack,frozen``. A copy of the
stage with the check's bound raised to 10 ps stopped as intended::

   Error: eco_holdtest.tcl, 308 eco: hold fails in fast, fast_shift after the stage, which repairs no hold

Not checked
-----------

- The check was seen to stop the stage only with a raised bound. No layout
  with a real hold miss was built.
- The ECO tile's timing views are still written from the level's own
  constraints, which resolve its own mean. They were not compared with the
  base's.
- Only the ``slack`` and ``frozen`` groups of the sign-off were run on the
  rebuilt ECO tile.
