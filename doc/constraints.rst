Timing constraints
==================

Every level is constrained in two modes, functional (``func``) and scan shift
(``shift``), with one SDC file for each level and mode in ``constraints/``.
Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

.. list-table::
   :header-rows: 1

   * - Level
     - Functional
     - Shift
   * - ``bct``
     - ``bct_func.sdc``
     - ``bct_shift.sdc``
   * - ``bct_tile``
     - ``bct_tile_func.sdc``
     - ``bct_tile_shift.sdc``
   * - ``bct_fit``
     - ``bct_fit_func.sdc``
     - ``bct_fit_shift.sdc``

Each file is arranged the same way: clocks, derates, case analysis, drivers
and loads, the port delays of each interface, and last the exceptions, each
with its reason in a comment right above it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period (ps)
     - ``shift`` period (ps)
     - Uncertainty, hold and setup (ps)
   * - ``clk_core``
     - 740.7
     - 10000
     - 8, 22
   * - ``clk_reg`` (top only)
     - 10000
     - 10000
     - 8, 22

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis.
Once the clock tree is built (``::clock_tree_built`` set to 1 before the file
is read), every clock is propagated.

Cells and nets are derated by 5% early and late. The ``fakeregfile_128x64``
SRAMs have a typical view only, so they are derated by 10%. At the top the
SRAM derate applies only when the tiles are read flat, because the top
otherwise sees the tiles through their own timing views.

Drivers and loads
-----------------

Every input, clocks included, is driven by ``BUFx2_ASAP7_75t_R`` and every
output carries 5 fF. The partition ports have the same driver and load as
the top ports. The real neighbour of a partition port is a top-level
flop or buffer in the channel, and a BUFx2 with 5 fF is a modest stand-in for
it at every corner.

A partition's timing views must not count the clock port's driver into every
arc. The partition files therefore leave out ``set_driving_cell`` when the
Tcl variable ``::timing_view`` is 1, and the flow sets it before it reads the
SDC to write the views.

Port budgets
------------

Port delays count from the mean clock arrival at the level's registers
(``at_mean_arrival`` from the sign-off's ``sdc.tcl``), so they stay right
once the tree is built. The mean is resolved to one reference register, the
one whose clock pin lies nearest it at both corners, and the hand-off SDC
names that register's clock pin in every port delay. Every ``-min`` delay
is 0.

A partition's port budgets are its contract with the top, so every revision
of a level keeps the base revision's reference register. It is resolved
once, on the base's routed layout. A later revision (the functional ECO
tile, or a metal revision) writes its hand-off SDC from the base's hand-off
SDC read on its own layout, which works because the clock tree and the
base's registers are frozen and the pin exists unchanged. New flops move the
mean by a fraction of a picosecond, and resolving it again would name
another register. ``make port-budgets`` compares the port constraints of
both revisions' hand-off SDCs, reference pins included, and fails on any
difference. The sign-off still resolves the mean of the layout that it
reads, so its port paths can count from a register that lies slightly off
the base's reference.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` delay (ps)
     - ``shift`` delay (ps)
   * - ``ev_valid``, ``ev_data``, ``ev_ready``
     - ``clk_core``
     - 300
     - 5000
   * - ``res_valid``, ``res_data``, ``res_ready``
     - ``clk_core``
     - 370
     - 5000
   * - ``reg_*``
     - ``clk_reg``
     - 5000
     - 5000
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``clk_reg``
     - not timed
     - 5000
   * - other ``scan_in``, ``scan_out`` bits
     - ``clk_core``
     - not timed
     - 5000
   * - every tile and fit port but ``clk_core`` and ``scan_en``
     - ``clk_core``
     - 555.5 (scan ports not timed)
     - 5000

The top's own scan chains are bits 0 to 3 of ``scan_in`` and ``scan_out``.
Bit 3 is the chain of ``clk_reg`` flops and must be stitched so, because its
ports are timed on that clock. The partitions' chains follow from bit 4 on,
all on ``clk_core``.

The partition budget is derived from the functional period.

- The period is 740.7 ps, and 22 ps of setup uncertainty leave 718.7 ps.
- Every partition port is registered inside the partition, and the partition
  takes at most 25% of the period, 185.2 ps, from a port to its register or
  from its register to a port. The outside then has 75%, so the input and
  output delays are 555.5 ps.
- The top keeps its own part of an inter-partition bus within 60% of the
  period, 444.4 ps, by pipeline stages in its channels.
- A path from a partition's output register through the top's channel into
  the next pipeline stage thus uses 185.2 + 444.4 ps. With the uncertainty
  that leaves 89.1 ps (12% of the period) for skew between the levels'
  clock trees and for the derates.

Inside the partition the port paths have 185.2 - 22 = 163.2 ps for clock to
output, wire and setup. ``rst_n`` is synchronous at both partitions and is
timed like data. The partition budgets are not among the locked limits, so
each partition's sign-off configuration lists them by port prefix.

Exceptions
----------

The two clocks of the top are unrelated, but they are not put in clock
groups. Every path between them is one of the register port's crossings, and
each is bounded by ``set_max_delay -ignore_clock_latency`` with its hold
check removed. The bound is 700 ps, just under one ``clk_core`` period, so
that a crossing settles within one cycle of the faster clock. This is also
the longest maximum delay at the top.

.. list-table::
   :header-rows: 1

   * - Exception
     - Levels and modes
     - Reason
   * - ``set_case_analysis 0 scan_en``
     - every level, ``func``
     - Functional mode. It also keeps every clock gate's test enable off.
   * - ``set_case_analysis 1 scan_en``
     - every level, ``shift``
     - Shift mode. Every flop takes its scan input and every clock gate is
       open.
   * - ``set_false_path -from scan_in*``
     - every level, ``func``
     - With ``scan_en`` low the scan inputs reach only deselected scan
       multiplexer inputs, so they carry no data.
   * - ``set_false_path -to scan_out*``
     - every level, ``func``
     - Nothing samples the scan outputs in functional operation. Both scan
       ports are timed in ``shift``.
   * - ``set_max_delay 700`` from ``clk_reg`` to the request synchronizer
       and the held write flag, address and write data registers
     - top, both modes
     - Crossing into ``clk_core``, bounded instead of timed between the
       unrelated clocks.
   * - ``set_false_path -hold`` on the same paths
     - top, both modes
     - The request passes a two-stage synchronizer, and the held bits are
       stable for two ``clk_core`` cycles before they are captured.
   * - ``set_max_delay 700`` from ``clk_core`` to the acknowledge
       synchronizer and the read data registers on ``clk_reg``
     - top, both modes
     - Crossing into ``clk_reg``, with the same bound.
   * - ``set_false_path -hold`` on the same paths
     - top, both modes
     - The acknowledge passes a synchronizer, and the read data is held
       until the request falls.
   * - ``set_max_delay 700 -from rst_core_n rst_reg_n``
     - top, both modes
     - Both resets are asserted asynchronously and released through their
       synchronizers, so the ports keep only a bound to the synchronizer
       flops.
   * - ``set_false_path -hold -from rst_core_n rst_reg_n``
     - top, both modes
     - Release is synchronized, so the reset ports have no removal check.

The scan ports are given delays in ``func`` too, only so that every port is
constrained. The false paths then take them out of that mode. They are
applied only once the chains are stitched after the first placement, because
until then the scan ports of a partition connect to nothing and the false
paths would match no path.
