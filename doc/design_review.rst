Design review
=============

The plan was reviewed twice before and during the RTL, and once more before
the data gating of the lanes, by readers who had only the requirements and
the plan. Each finding below is a failing case worked
through the plan. The table gives the fix that the plan and the interface
specification now carry, and the testbench run or flow run that covers it.
Bench runs are named by their plusargs (``test=NAME``). The result column
gives what that run showed on the RTL at the commit that added this table;
rows that wait for a later stage say so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 24 18 16

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - 1
     - high
     - One beat ends two frames (slot 0 ends frame n, slot 1 is an empty
       slot with end of frame, slot 2 starts frame n+2). Holding the whole
       beat waits on a marker inside the held beat, so ``ev_ready`` stays low
       for ever.
     - Beats enter an input buffer and the ingress releases one frame's
       slots at a time, so the hold is per segment.
     - ``test=frames``: frame ends in every slot position, several in one
       beat, empty frames
     - passes
   * - 2
     - high
     - After a reset the SRAMs keep their counts, since only the last stream
       pass clears them. The first results after reset include old events,
       or X in a four-state run.
     - Each tile clears all eight SRAMs after ``rst_n`` (128 cycles) and
       holds ``ev_ready`` low until then.
     - ``test=reset_core``: reset in mid-frame, then known frames against
       the model. ``make checks``: four-state reset run from X at every
       level, RTL and placed netlist
     - both pass
   * - 3
     - high
     - The base tile leaves the multiplicity unread, synthesis drops it, and
       the ECO would need 48 to 144 flops at the queues instead of about
       eight.
     - The multiplicity is carried through the port registers and every
       queue entry to each accumulate unit, and an entry is valid when it is
       not zero.
     - Tile synthesis keeps the multiplicity in every queue entry. The ECO
       script's cell count against 2% of tile cells: not built yet.
     - synthesis kept; ECO open
   * - 4
     - medium
     - A threshold update takes four register writes, so some straddle a
       swap and that frame runs with half-updated thresholds. Copying at the
       swap also changes the fit's weights while it finishes the previous
       frame.
     - Staging registers and a commit. The top captures the whole active
       set at the swap, and the fit loads its own copy with the frame's first
       zone sum.
     - ``test=config``: commits at several points of the frame sequence,
       each result checked against the old or the new set, never a mix
     - passes
   * - 5
     - medium
     - With ``rst_reg_n`` held alone, ``reg_req`` still reaches the core
       synchronizer and a write takes effect while the port is in reset.
     - ``reg_req`` passes a ``clk_reg`` flop that the register reset clears.
       The interface specification states the outcomes of a transfer that a
       reset meets.
     - ``test=reset_reg``: a reset in each ``clk_reg`` cycle of a transfer,
       both resets together, an access in the first cycle after
     - passes
   * - 6
     - medium
     - An empty (blanked) frame gives all-zero scores, a corner peak and a
       three-step shift update, which spoils the frame two later.
     - An empty frame gives a flagged result, skips the stream phase and
       leaves the shift unchanged.
     - ``test=loop``: tracking with blanked frames, shift checked against the
       model
     - passes
   * - 7
     - medium
     - Holding a slot at the port makes ``ev_ready`` depend on ``ev_data``
       in one cycle: 119 ps pin to pin, against about 200 ps for the shortest
       gate chain at SS.
     - ``ev_ready`` and ``res_valid`` come from flops, and the hold is
       behind the input buffer.
     - Top placement, timing in ``func`` at the slow corner (port paths)
     - met at placement (top WNS +18.7 ps); routed top open
   * - 8
     - medium
     - 550 ps of logic per stage leaves no room for a scan flop's clock to
       output and setup with derates, skew and clock OCV.
     - About 450 ps of nominal logic and wire per stage.
     - Placed timing at SS with scan flops, clock gates, 5% OCV and
       uncertainty at every level; routed timing of the partitions
     - placed WNS +6.6, +31.8 and +18.7 ps; tile and fit routed and met
   * - 9
     - medium
     - If the swap waits for the fit tail, a frame's shift comes about 4,120
       cycles after its last event, over the 4,096 bound.
     - The fit's tail runs beside the next frame's first pass, and the swap
       waits only for its input FIFOs.
     - ``test=workload``: ``FIGURE shift_latency_cycles``
     - 3,660 cycles
   * - 10
     - low
     - The frame period was given as 3,616 cycles, but the marker drain is
       in series with every frame.
     - The budget gives 3,664 cycles.
     - ``test=workload``: ``FIGURE frame_cycles``
     - 3,599 cycles

The first review noted without a fault that the bypass relies on a read on
the edge of a masked write to the same word returning the old word. The
interface specification states it as a requirement on the memory, and the
project's model of the macro behaves so.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 24 18 16

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - 11
     - high
     - ``res_ready`` is low while five frames arrive 4,096 cycles apart. The
       four-entry FIFO fills and the fifth center has nowhere to go. Two
       beats of empty frames can end eight frames within a few cycles.
     - The ingress passes a frame's end only when a result entry is free for
       it, empty frames included, so a stalled output stops ``ev_ready``.
     - ``test=stress``: ``res_ready`` low over several frames and empty
       frames, the input must stop and no result may be lost
     - passes
   * - 12
     - high
     - A commit during a frame's first pass reaches the fit, which loads its
       copy with the first zone sum, but not the tiles, which took theirs at
       the swap. The center and the loop's next shift are then wrong.
     - The top captures the whole set at the swap, and the fit and the
       shift update take it from that capture.
     - ``test=config``: commits at several points, including the first pass
     - passes
   * - 13
     - high
     - The host commits new weights while the loop tracks a shift of 40
       pixels. The commit copies the old staged shift, the next frame is
       binned 10 bins off and the loop needs several frames to recover.
     - A commit changes the shift only if ``SHIFT`` was written since the
       previous commit.
     - ``test=config`` (a commit of other settings keeps the shift) and
       ``test=loop`` (a committed shift while the loop runs)
     - passes
   * - 14
     - medium
     - A single ingress register with a registered ready takes a beat only
       every second cycle, so a frame of 4,096 full beats needs about 8,192
       cycles.
     - A two-entry input buffer with ``ev_ready`` from its next-state
       occupancy.
     - ``test=workload``: frames of 4,096 full beats spread over the banks,
       with a beat taken every cycle
     - passes
   * - 15
     - medium
     - An empty frame that follows a non-empty one at once gives its result
       about 200 cycles before the frame ahead of it.
     - Results leave in frame order: result entries are allocated at frame
       end, and an empty frame's entry waits behind the earlier ones.
     - ``test=frames``: results checked in frame order with empty frames
       right after non-empty ones
     - passes

Review of the lane data gating
------------------------------

The change that gates the lanes' stages and zone sums on words with a
non-zero bin was reviewed before its RTL, from the requirements and the
changed plan alone (rows 16 to 22). The first RTL grew the tile's logic by
about 3%, beyond the frozen outline at its utilization, and a second round
reviewed the changes that won the area back: the first word of a pass always
flagged with one sum gate a lane, one copy of the stage-0 tag in the stream,
the center computed at its load, and configuration ports read straight into
the frame registers (rows 23 to 26). The lockstep run named below runs every testbench test
on the changed RTL beside the RTL of release 1.3 and compares every output
of the top and of each partition instance in every cycle (``make lockstep``).

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 24 18 16

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - 16
     - high
     - One gate on the stream's tag registers cannot serve both the early
       read counter and the tag a cycle behind it. Either word 0 is read a
       cycle late, or the tag keeps its valid and last bits after the last
       word and the lanes see repeated pass ends.
     - The read counter and the tag's valid bit are on the ungated clock
       with a synchronous reset, and the other tag bits load while the
       stream runs. The clear, the pass end and ``ctl_ready`` come from the
       tag.
     - lockstep run, every test; ``test=workload``: ``FIGURE frame_cycles``
     - no mismatch in any cycle; 3,599 cycles as before
   * - 17
     - high
     - Pass decodes taken from the early counter are a cycle early. The
       center would change while the last word of a pass computes its
       distances, and the lanes idle on the last pass would drop the
       previous pass's last word.
     - The center load, the pass number and the candidate's activity are
       taken from the registered tag, which the lanes see in the same cycle
       as before.
     - lockstep run, every test
     - no mismatch in any cycle
   * - 18
     - medium
     - If the flag bit of stage 0 were a register of its own, it would
       describe the word before, and a flagged word's counts would be added
       in the zones of the next word's bins.
     - Stage 0's flag is the stream's registered flag and stage 0's valid
       bit, combined without a register. Stages 1 to 5 have flag
       registers beside their valid bits.
     - lockstep run, every test
     - no mismatch in any cycle
   * - 19
     - medium
     - One gate for stages 1 to 5 opens whenever any of five consecutive
       words is flagged, about 81% of the time for independent words, and
       most of the saving is lost.
     - One gate a stage, enabled by the flag of the stage before.
     - sign-off power on the workload against release 1.3 (the power
       record)
     - tile cells 12.69 mW with one gate, 8.97 mW with a gate a stage,
       against 19.00 mW
   * - 20
     - medium
     - The change moves cells, so it cannot be an ECO on the frozen base,
       and the release 1.3 figures (the tile's current at the top) lapse.
     - A new base: the base, the ECO and the metal revisions are rebuilt
       and signed off again, and the top's configuration takes the new
       tile current.
     - ``make signoff`` of the release
     - the three revisions rebuilt and signed off again (record "Sign-off
       of release 1.4")
   * - 21
     - low
     - If the flag did not carry the candidate's activity, the seven lanes
       idle on the last pass would clock their stages on every flagged
       word.
     - Stage 0's valid bit already carries the candidate's activity, and
       every flag and sum enable is qualified by it.
     - sign-off power on the workload
     - the lanes take 4.0 mW of the tile's 9.3 mW of cells
   * - 22
     - low
     - Enable state bits under their own gates or without a reset would
       stick at 1 between streams, or be unknown after power-up.
     - The stream's and the lanes' flag and valid bits are on the ungated
       clock with a synchronous reset.
     - lockstep run, every test, in the four-state simulator, where an
       unknown enable would reach a sum and an output
     - no mismatch in any cycle, no unknown output

   * - 23
     - medium
     - Once the zone sums no longer take ``fresh`` into a gate enable, a
       ``fresh`` without a reset would let a core reset in mid-pass leave
       it clear, and the next frame's first sums would add stale partials.
     - ``fresh`` is on the ungated clock with a synchronous reset to 1, so
       the sums restart with the first word after any core reset.
     - lockstep run, ``test=reset_core`` and ``test=reset_pass``
     - no mismatch in any cycle
   * - 24
     - medium
     - If the center took the pass number after it steps on, or loaded in
       the cycle after the first word as well, word 0 or words 1 to 511 of
       a pass would be zoned around the wrong candidate. If the pass
       number's reset sat behind a closed gate, a reset in mid-frame would
       shift every later frame's candidates.
     - The center loads only at a pass's first word, from the pass number
       before it steps on. The gate of the pass number is enabled by reset
       as well, and the number wraps to 0 after a frame's last pass.
     - lockstep run, every test
     - no mismatch in any cycle
   * - 25
     - medium
     - Reading ``cfg_*`` straight into the frame registers in the cycle
       after ``ctl_swap`` changes what the tile's ports require: a driver
       that changes ``cfg_*`` in that cycle would give the frame a wrong
       set, which no check of the tile alone can see.
     - Dropped. The tile keeps its configuration port registers, so its
       port contract is unchanged.
     - lockstep run, every test
     - no mismatch in any cycle
   * - 26
     - low
     - The plan gave no area after the changes, so the outline could not be
       judged.
     - The tile's floorplan keeps its frozen 405 rows and reports the
       utilization that the netlist reaches in them.
     - floorplan and scan check of the tile
     - 62.9% at the floorplan, within one point

The review could not judge the new path from the SRAM read data through the
bank select and a 64-input OR to the stream's flag register, and left it to
the sign-off's timing of the tile. It also noted that the workload's share
of all-zero words may differ from real data, which changes the saving but
not the function.
