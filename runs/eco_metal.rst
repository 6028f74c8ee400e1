Metal revision of the top
=========================

The metal revision reads revision 2 in ``ID`` [15:8] and adds ``STATUS[2]``
(shift clamped), which every loop update of the shift writes with whether
that update was clamped on either axis. The RTL change is
``eco/metal_revision.patch``: one register, ``u_result.shift_clamped_q``,
and the read mux bits of ``STATUS`` and ``ID``. It is built on the base
top's final database, with the spare cells of the base and nothing else:
no cell is added, moved, resized or removed. ``make bct_metal-gds`` runs the
stage, from the patched synthesis to the GDS, the wiring check against the
base and the mask list.

This record covers the build on the base top with the spare change of the
same commit (the top's SPARES settings, 17 clusters), and with the scan
enable tree repair of ``flow/lib/repair.tcl`` at every level.

Patch
-----

``scripts/eco_patch.py`` found three changed registers and one new one::

   registers_changed      3
   registers_added        1
   cells_added            15
   flops_added            1
   gates_added            14
   cells_removed          0
   nets_reused            14

   changed  u_reg_block.read_data_q\[2\]$_DFF_P_
   changed  u_reg_block.read_data_q\[8\]$_DFF_P_
   changed  u_reg_block.read_data_q\[9\]$_DFF_P_
   added    u_result.shift_clamped_q$_DFFE_PP_

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
     - Function
   * - ``SDFHx1``
     - 1
     - the shift clamped register
   * - ``XOR2x2``
     - 2
     - overflow of the update on each axis (bits 10 and 9 differ)
   * - ``OAI21x1``
     - 3
     - the register's next state, the clamp of either axis, ``STATUS[2]``
       into the read data
   * - ``NAND2x1``
     - 4
     - the loop update's valid with the core reset, and ``ID`` [8] and [9]
   * - ``NOR2x1``
     - 2
     - hold of the register, ``ID`` [8]
   * - ``INVx1``
     - 3
     - polarity

The register and its cone stand in the control region at the notch corner,
beside the read mux, and read copies of the update and its valid that the
base already carries there from the result region for the shift register.
The valid exists there only inverted and merged into a wider gate, so the
patch takes the inverted copy (``net4043``, from the OR of ``r3_loop_q`` and
``r3_valid_q`` in the central channel) into a spare NAND2.

Spares used
-----------

Distance is from the spare to the nearest pin of the base on the furthest
of its nets, wire the sum over its nets (``reports/metal_spares.txt``).

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares
     - Distance (um)
     - Wire (um)
   * - c5, control region (233.0, 135.8)
     - ``SDFHx1``, 2 ``OAI21x1``, 2 ``INVx1``, ``NOR2x1``, ``XOR2x2``,
       ``NAND2x1``
     - 0.0 to 18.3, and 69.0 for the NAND2
     - 0.8 to 37.4, and 70.6
   * - c6, control region (233.0, 156.6)
     - 3 ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``XOR2x2``, ``OAI21x1``
     - 0.0 to 43.8, and 64.4 for the OAI21
     - 0.6 to 93.6, and 110.3

The two long ones are fixed by the floorplan. The NAND2 taps the inverted
valid where its wire ends, at the channel between u_tile3 and the fit, and
the OAI21 drives ``read_data_q[2]``, which stands in that channel too, 64 um
from the nearest spare. In the base an ``AND3x1`` at the read mux drives the
same 51 um to an inverter beside that register, and the channel, where
spares are kept out, is the only difference. None of the 7 clusters along
the strips was needed by this patch, and no repeater was placed. The three
read data registers now take their next state from the patch, so their old
last gates, with the hold buffer of ``read_data_q[2]``, stay in place unread
(``--keep-unread``). Hold at FF still has +8.6 ps at its worst, on a path
that the patch does not touch.

Nets rerouted
-------------

34 nets changed: 14 new nets of the patch and 20 nets of the base whose pins
changed, among them the three old next-state nets of the read data
registers, the two tie nets of c5 and c6 and the spare flop's scan link,
which now also carries the flag. Every other net keeps its wiring exactly
(``reports/metal_wiring.txt``)::

   nets_base                  13046
   nets_metal                 13060
   nets_changed_by_patch      34
   nets_rerouted              20
   nets_added                 14
   nets_removed               0
   nets_rewired_outside       0
   special_nets_changed       0

The router left 0 markers and no antenna violation. The mask list showed
M1 to M7 and V1 to V6 changed, 580 via placements and no cell placement,
and no base layer changed.

The mask check was seen to fail once on a bad input: a copy of the base
top's GDS with one ``INVx1_ASAP7_75t_R`` of the top moved by 0.216 um
(a throwaway klayout script) against the base itself::

   placements changed:  0 of vias, 2 of cells
   base layers changed: Active BOUNDARY GCut Gate LIG LISD Nselect P_SUB Pselect SDT V0 fin well
   verdict:             FAIL

Timing before and after
-----------------------

Stage figures are the flow's own (``reports/6_final.txt`` of the base and
``reports/5_2_detail.txt`` of the revision). Sign-off figures are from
``signoff run ... --only``: ``slack,electrical,structure,placement`` on the
base top and
``frozen,equiv,rtl,slack,electrical,routing,antenna,structure,placement,clocks``
on the metal top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base top
     - Metal top
   * - setup, func, SS, stage (ps)
     - +49.4
     - +41.5
   * - hold, func, FF, stage (ps)
     - +9.2
     - +9.2
   * - setup, shift, SS, stage (ps)
     - +228.3
     - +228.3
   * - setup, func, SS, sign-off (ps)
     - +63.6
     - +57.3
   * - hold, func, FF, sign-off (ps)
     - +8.6
     - +8.6
   * - setup, shift, SS, sign-off (ps)
     - +230.1
     - +230.1
   * - worst slew, sign-off (ps, limit 320)
     - 240
     - 252
   * - router markers
     - 0
     - 0

The metal top's worst setup path is the new read path::

   setup/func/SS: 0.057339 ns (at least 0), u_reg_block.select_read_q[13]$_DFF_P_/QN
     to u_reg_block.read_data_q[2]$_DFF_P_/D

Its worst slew is ``spare_c5_nand2_0/B``, 252 ps, the inverted valid at the
end of its 69 um tap. Every part that was run passed: ``SIGNOFF PARTIAL`` with
9 groups passed and antenna not applicable on the metal top, and 4 groups
passed on the base top. ``make bct_metal-equiv`` proved the metal top's final
netlist equal to the patched RTL. ``make checks-metal`` passed: scan shift
through all 38 chains with the partitions' stubs (3,207 own flops, each read
16 times, the flag's register among them in its spare's place) and the
four-state reset check on the patched RTL and on the netlist.

What was hard
-------------

The first build on this base failed at the spare choice::

   metal: the nearest free spare NAND2x1_ASAP7_75t_R for eco_cell_10, spare_c9_nand2_0,
   lies 62.6 um outside the box of its pins, beyond the reach of 50.0 um

Three faults of the stage lay behind it, and each is mended in
``flow/metal.tcl`` or ``scripts/eco_patch.py``.

- A net of the base counted only at its driver. The update's copies run from
  repeaters in the central channel to the shift register in the control
  region, so the gate that reads them was sought in the channel, where no
  spare may stand. A net now counts at every pin, since it can be tapped
  wherever its wires run.
- The new register took the place of the register whose clock it shares,
  ``u_result.swap_count_q[2]`` on the west edge, before its gates were
  placed, 235 um from its cone and its reader in the control region. An
  earlier build on another base that got past the spare choice missed setup
  by 38.9 ps on that crossing. The register now waits for its gates and
  stands between them.
- The patch sought a signal only in the polarity that the patched synthesis
  has. Where the base carries the valid only inverted near the control
  region, the patch fell back on ``r3_loop_q`` and ``r3_valid_q`` themselves
  and built a gate with one input on the west edge and one at the notch
  corner. The spare gates now also take a net's complement.

On the base before the spare change, with two NAND2 a cluster, the patch took
7 NAND2 and the last one had to go 78 um away to c9, which is why the top's
clusters now hold three.

A new register whose cone finds no copy of its inputs near its reader is
built beside the registers it reads instead, and its output then crosses to
the reader on a chain of spare buffers. A build of that kind on the 50 um
strip pitch missed setup by 23.8 ps on a chain of six buffers through the
west and north strips (about 500 um round u_tile3), and the direct run over
u_tile3 with one buffer at its source left 526 ps of slew. On this base the
cone found its copies, so neither was used, but a base whose repair buffers
fall otherwise can need them.

Not run
-------

The rest of the sign-off of both tops (bench, coverage, mutants, gate-level
runs, power, IR drop, DRC, LVS and the record) and flat timing of the metal
revision across the hierarchy. The whole sign-off of the metal top is in
``runs/signoff.csv`` and the run table.

Database of the revision
------------------------

The revision's final database is the base of the next metal fix, so its
spares must keep their protection. In release 1.3 the stage's last step
built that database from the spliced DEF, and a DEF carries much less than
the database that the patch step had in memory. We compared the patch
step's database (``route/5_0_patch.odb``, written just before its DEF) with
the routed and final databases, object by object, in a scratch session
that listed every instance, net, pin, global connection rule and block
setting.

.. list-table::
   :header-rows: 1

   * - Property
     - Patch step, in memory
     - Release 1.3 final
     - After the fix
   * - dont_touch on spare gates and ties
     - 255
     - 0
     - 255
   * - dont_touch on spare tie nets
     - 15 of 17
     - 0
     - 17
   * - LOCKED cells (6,782 taps, 5 partitions, 272 spares)
     - 7,059
     - 0, all FIRM
     - 7,059
   * - global connection rules (VDD, VSS)
     - 2
     - 0
     - 2
   * - routing layers (signal M2 to M7, clock M4 to M7)
     - set
     - unset
     - set
   * - global routing guides
     - 12,996 nets
     - none
     - kept, except on the 34 changed nets
   * - the router's stored settings (crosstalk repair off)
     - kept
     - lost
     - kept

Special nets and their wiring, the supply pins of every cell, signal types
(the clock nets' marks), source types, the clock nets' non-default rule,
pins, rows, tracks and blockages came through the DEF unchanged. The scan
chains live in the chain list, not in the database. Two tie nets had lost
dont_touch already in the patch step, which clears it while it rewires a
cluster and never set it again, although those nets still tie the rest of
their clusters.

Fix
---

The load step now reads the patch step's database and adds the routed wires
of the changed nets to it. The routing session writes each changed net's
wire as the steps of the wire decoder (``route/5_1_wires.txt``), and the
load step encodes them into the patched database. The splice into the
patched DEF still runs, and the DEF written from the routed database must
equal it byte for byte, so a wire that the encoding got wrong fails the
stage. The patch step now sets dont_touch again on every spare tie net.

The stage repeated the release exactly at four threads: the routed DEF, the
spliced DEF, the stage reports (``5_2_detail.txt``, ``6_final.txt``) and
``6_final.def`` are byte for byte those of release 1.3, so the GDS, the
wiring check and the mask list did not change. The final netlist holds the
same statements in another order. The extracted parasitics give every net
the same total capacitance, and only the numbering of the coupling nodes
differs. The hand-off Liberty views differ by 0.01 ps in a few table
entries, and the abstract holds the same lines with the pins in another
order.

Check
-----

``scripts/check_metal_db.tcl`` reads a database and fails when a spare
gate, tie or tie net lacks dont_touch, a spare flop carries it, a spare is
not LOCKED, any cell is FIRM, a supply has no global connection rule or the
routing layers are unset. ``make bct_metal-db-check`` runs it on the final
database and is part of ``make checks-metal``. ``make
handoff-metal-db-check`` runs it on the hand-off copy and is part of
``make handoff-metal``.

On the release 1.3 final database (the hand-off copy gave the same)::

   spare_gates                221
   spare_gates_unused         207
   spare_ties                 34
   spare_tie_nets             17
   spare_flops                17
   spares_not_locked          272
   firm_cells                 7059
   global_connections         0 of 2 supplies, 0 rules
   routing_levels             signal 2 to -1, clock -1 to -2
   FAIL   272 spares not LOCKED: spare_c0_aoi21_0 spare_c0_aoi21_1 spare_c0_buf_0 spare_c0_inv_0 ...
   FAIL   207 unused spare gates without dont_touch: spare_c0_aoi21_0 spare_c0_aoi21_1 spare_c0_buf_0 spare_c0_inv_0 ...
   FAIL    34 spare ties without dont_touch: spare_c0_tiehi_0 spare_c0_tielo_0 spare_c10_tiehi_0 spare_c10_tielo_0 ...
   FAIL    14 used spare gates without dont_touch: spare_c5_inv_0 spare_c5_inv_1 spare_c5_nand2_0 spare_c5_nor2_1 ...
   FAIL    17 spare tie nets without dont_touch: spare_c0_low spare_c10_low spare_c11_low spare_c12_low ...
   FAIL  7059 FIRM cells, as read back from a DEF: PHY_EDGE_ROW_0_Left_930 PHY_EDGE_ROW_0_Right_0 ...
   FAIL     2 supplies without a global connection rule: VDD VSS
   FAIL     1 routing layers not set: {2 -1 -1 -2}
   verdict                    FAIL

On the rebuilt final database and its hand-off copy, the same counts with::

   spares_not_locked          0
   firm_cells                 0
   global_connections         2 of 2 supplies, 2 rules
   routing_levels             signal 2 to 7, clock 4 to 7
   verdict                    PASS

.. list-table::
   :header-rows: 1

   * - Run on the rebuilt revision
     - Result
   * - ``make bct_metal-db-check``, ``make handoff-metal-db-check``
     - pass
   * - ``make checks-metal``
     - pass: scan shift through all 38 chains (3,207 own flops), reset
       check on the patched RTL and on the netlist
   * - ``signoff run signoff/bct_metal.toml --only frozen``
     - pass, 4 of 4 items (base layers, pins, pin order, outline), 0 cells
       added, removed, resized or moved, 34 nets rerouted

Not run on the rebuilt database: equivalence of the final netlist (its
statements are those of release 1.3), flat timing and port skew of the
revision, and the rest of its sign-off. The encoding of junctions, short
and virtual paths, non-default rules and block vias has not been exercised,
because the router's wires for this patch hold only paths, points, cut vias
and patches. The byte comparison with the splice would stop a stage that
got them wrong.

Rebuild on the new base top
---------------------------

The base top was placed and routed again on the new tile views, with the
top's RTL unchanged, and then once more after a small tile change. We
rebuilt the stage on both. On the first the patch grew from 15 to 34 cells
and the stage missed setup. On the second, with the fix below, the patch
has its 15 cells again and the stage meets setup and hold.

Patch size
~~~~~~~~~~

The 34 cells (10 ``INVx1``, 9 ``NOR2x1``, 5 ``OAI21x1``, 5 ``AOI21x1``,
2 ``NAND2x1``, 2 ``XOR2x2`` and the flag's register) came from the read mux
cone of ``read_data_q[8]``, which the patch rebuilt from the select and
configuration registers instead of tapping the base's ``OA332x1`` terms.
Synthesis was not the cause. The patch reuses a net of the base only within
``METAL_REUSE_REACH_UM`` (60 um) of the register being patched, and that
distance was taken from the register itself. The read data registers stand
in the channel beside the fit, apart from the read mux, and the base's last
gate of each (an inverter) already drives them across that gap. Once the
new placement put a register further than 60 um from its mux terms, every
term was refused and built again from its leaves.

We could not repeat the first base, which the second replaced, so we showed
the effect on the current base with the same two syntheses. Only the reach
or the place of one register in a copy of the base DEF was changed.

.. list-table::
   :header-rows: 1

   * - Patch derivation on the current base
     - Cells, reach from the register
     - Cells, reach from the old next-state net
   * - reach 60 um, the setting
     - 15
     - 15
   * - reach 52 to 100 um
     - 15
     - 15
   * - reach 30 to 51 um
     - 37
     - 15 (also at 20 and 25 um)
   * - ``read_data_q[8]`` moved 40 um west, reach 60 um
     - 33
     - 15

On this base ``read_data_q[9]`` stands 40 um west of its last gate, and its
``ID`` select term (``net692``, from ``rebuffer692``) lies 51.1 um from the
register, which is where the first column jumps.

Fix
~~~

``scripts/eco_patch.py`` now anchors a changed register at the box of its old
next-state net, from the base's last gate to the register, and measures the
reach from that box. The new last gate takes a spare beside the cone in any
case, so that is where a tap adds wire. New registers keep their anchors at
their readers or at the registers that they read. The tile's ECO passes no
reach and so takes the old path: its patch and report are byte for byte
those of the previous script. On this base the metal patch at 60 um is also
byte for byte the previous one (15 cells, 14 nets reused), so the stage's
databases did not change.

Timing
~~~~~~

On the first base the 34 cells missed setup by 50.1 ps, on
``select_read_q[13]`` to ``read_data_q[2]``, because the far spares hung
long taps on x1 cells. The stand-in masters (an inverter on a spare
``NAND2x1`` with joined inputs, a NOR2 on an ``AOI21x1`` with joined A
inputs, taken only where they lie more than 15 um nearer than the cell's own
master) brought that to -4.7 ps. They stay in ``flow/metal.tcl``, and none is
used on the current base.

On the current base the 14 gates stand in clusters c6, c7 and c9 and the
flag's register on ``spare_c7_sdfh_0``. The furthest spare is 62.1 um from a
net that it joins (``spare_c6_nand2_1``). The worst path of the metal top is
the base's own ``res_ready`` to ``u_result.res_valid_q``, which the patch
does not touch::

   setup/func/SS: 0.035242 ns (at least 0), res_ready to u_result.res_valid_q$_DFF_P_/D
   hold/func/FF: 0.011809 ns (at least 0), u_reg_block.select_commit_q$_DFF_P_/QN to u_reg_block.select_shift_q$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Base top
     - Metal top
   * - setup, func, SS, stage
     - +29.7
     - +29.6
   * - hold, func, FF, stage
     - +11.9
     - +11.9
   * - setup, shift, SS, stage
     - +163.6
     - +163.6
   * - setup, func, SS, sign-off
     - not run
     - +35.2
   * - hold, func, FF, sign-off
     - not run
     - +11.8
   * - setup, shift, SS, sign-off
     - not run
     - +155.3
   * - router markers
     - 0
     - 0

The patched endpoints keep a wide margin at the slow corner (stage
figures, extracted wires):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, base (ps)
     - Setup, metal (ps)
     - Hold at FF, metal (ps)
   * - ``read_data_q[2]``
     - +222.9
     - +192.2
     - +51.0
   * - ``read_data_q[8]``
     - +202.7
     - +174.8
     - +71.6
   * - ``read_data_q[9]``
     - +202.1
     - +165.8
     - +69.0
   * - flag register (``spare_c7_sdfh_0``)
     - none
     - +99.0
     - +74.8

The flag's worst path runs from ``u_result.r3_update_y_q[10]`` through
``rebuffer4254`` into the XOR2 and two OAI21 of c7. With that margin we did
not make the spare choice timing-driven. Nearest first is still blind to
slack, and a base that puts the patched registers far from every cluster
again could need it.

Checks
~~~~~~

- The spliced DEF and the DEF of the routed database are equal byte for
  byte.
- 35 nets changed (21 rerouted, 14 added), no net outside the patch was
  rewired and no special net changed.
- The mask list passed: M1 to M7 and V1 to V6 changed, 617 via placements
  and no cell placement, and no base layer.
- ``scripts/check_metal_db.tcl`` passed on the final database.
- ``make checks-metal`` passed: scan shift through all 38 chains (3,208 own
  flops, each read 16 times) and the four-state reset check on the patched
  RTL and on the netlist.
- ``make bct_metal-equiv`` proved the final netlist equal to the patched RTL.
- ``make metal-bench-base`` passed, with 8 mismatches on ``ID`` and
  ``STATUS`` alone.
- ``signoff run ... --only frozen,slack`` gave ``SIGNOFF PARTIAL`` with both
  groups passed: no cell added, removed, resized or moved, 35 nets rerouted,
  and 42 slack items passed.

The release run of commit 08c3274 then ran the whole sign-off of the metal
top, its release bars and the hand-off on this base (record "Sign-off of
release 1.4"). The hand-off's mask list is the one above, 617 via
placements, and is committed as ``runs/mask_changes_metal.txt``.
