Bocaccio-BCT interface
======================

Bocaccio-BCT takes the event stream of one 512x512 electron-counting sensor,
bins it 4x4 into a 128x128 pattern, scores 49 candidate beam centers against
a ring template at the end of every frame and returns the beam center in
1/16 pixel. The center also drives a de-scan loop that keeps the beam at a
reference bin. This document gives everything that is seen at the top ports,
at the register port and at the partition ports. Figures of the layout are in
the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 740.7 ps (1.35 GHz). All datapath logic and all SRAM ports.
   * - ``clk_reg``
     - in
     - Register port clock, 10 ns, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - Core reset, low active. Asserted asynchronously, released through a
       two-stage synchronizer on ``clk_core``.
   * - ``rst_reg_n``
     - in
     - Register port reset, low active, the same on ``clk_reg``.
   * - ``scan_en``
     - in
     - Scan shift enable. Low in functional operation. Drives the test enable
       of every clock gate.
   * - ``scan_in[TOP_SCAN_CHAINS-1:0]``, ``scan_out[TOP_SCAN_CHAINS-1:0]``
     - in, out
     - Scan chains. Stitched after placement. The RTL ties the outputs low.

Minimum reset lengths:

- ``rst_core_n`` must be low for at least 4 ``clk_core`` cycles.
- ``rst_reg_n`` must be low for at least 4 ``clk_reg`` cycles.

Either reset may be asserted alone, at any time, while the other domain runs.

A core reset clears the ingress, the tiles, the fit, the result FIFO, the
frame counter, the dropped-event counter, the shift, and all staging and
active configuration registers. ``ev_ready`` and ``res_valid`` fall at the
first ``clk_core`` rising edge after ``rst_core_n`` falls and stay low while
the core is in reset. A beat or a result that is transferred on that first
edge is lost. After release, each tile writes zero to all eight SRAMs
(128 cycles), because the macros keep their contents through reset and scan.
``ev_ready`` rises no later than 200 ``clk_core`` cycles after
``rst_core_n`` rises.

A register-port reset clears only the ``clk_reg`` side of the register port
(request and acknowledge handshake, read data). All configuration stays as it
is and traffic on ``ev_*`` and ``res_*`` goes on undisturbed.

Event input
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ev_valid``
     - in
     - 1
     - A beat is offered.
   * - ``ev_ready``
     - out
     - 1
     - The beat is taken on a rising edge of ``clk_core`` where both are 1.
       Driven straight from a flip-flop.
   * - ``ev_data``
     - in
     - 128
     - Four event slots. Slot i is ``ev_data[32*i+31:32*i]``, slot 0 first.

Event slot layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [8:0]
     - column
     - Sensor column, 0 to 511
   * - [17:9]
     - row
     - Sensor row, 0 to 511
   * - [19:18]
     - multiplicity
     - 0 marks an empty slot, 1 to 3 an event
   * - [20]
     - end of frame
     - This slot is the last of its frame
   * - [31:21]
     - reserved
     - Ignored

The slots of a beat are in stream order. An empty slot may carry end of
frame, so a frame may have no event at all. One beat may end several frames,
and the slots after an end of frame belong to the next frame. ``ev_valid``
may be low in any cycle, also within a frame.

Every bank of every tile takes one event per cycle, and at the end of a frame
each bank waits until every bank has reached it. In a frame where no bank gets
more than one event per beat, ``ev_ready`` is low for at most 106 cycles in
all from the frame's third beat to its last, and only before the frame's
106th beat is taken. These are the cycles in which a bank that fell behind in
the frame before catches up and the buffers swap. The bound holds while
``res_ready`` is high and each of the two frames before it (each since the
core reset, if there are fewer) has at least (P + 1) x 512 beats, 4,096 at
``LANES`` = 8, with P as in Frame processing. After shorter frames the input
can wait until an earlier frame's stream passes end.

Frames are numbered from 0 after a core reset. The number counts every end of
frame, of empty frames too, and wraps at 65,536.

Ingress rules
~~~~~~~~~~~~~

The integer shift of a frame (``shift_x``, ``shift_y``, two's complement,
-512 to 511) is subtracted from every event of that frame:
``c = column - shift_x`` and ``r = row - shift_y``. An event whose ``c`` or
``r`` lies outside 0 to 511 is dropped and counted in ``DROPPED``. Its end of
frame still counts. The remaining events are counted events. A counted event
goes to bin column ``c / 4`` and bin row ``r / 4`` (integer division), and
the bin's count rises by 1, saturating at 255. The multiplicity is carried to
every accumulate unit but does not change the count in the base revision. The
ECO revision adds it instead (see Revisions).

A frame with no counted event is an empty frame.

A frame takes its shift when the ingress starts it. A frame starts at its
first slot, whether that slot holds an event or is empty: an empty slot after
an end of frame starts the next frame. The ingress starts frame f, and takes
the shift register's value for it, only when frame f-2 has its result in the
result FIFO (or has already left it). This is also why the first slot of a
frame can be held.

Result output
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``res_valid``
     - out
     - 1
     - A result is offered. Driven straight from a flip-flop. Once raised,
       ``res_valid`` and ``res_data`` hold until the result is taken or a
       core reset starts.
   * - ``res_ready``
     - in
     - 1
     - The result is taken on a rising edge where both are 1.
   * - ``res_data``
     - out
     - 64
     - Result word

Result layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [15:0]
     - frame
     - Frame number
   * - [28:16]
     - center_x
     - Beam center column in 1/16 sensor pixel, unsigned, clamped to 0 to 8191
   * - [41:29]
     - center_y
     - Beam center row in 1/16 sensor pixel, the same
   * - [61:42]
     - score
     - Peak score, two's complement, saturated to -524,288 to 524,287
   * - [62]
     - edge
     - The peak lies on the edge of the candidate grid in x or in y
   * - [63]
     - empty
     - The frame had no counted event. Center, score and edge are then 0

Results leave in frame order, one for every frame, empty frames included.
Nothing is lost while ``res_ready`` is low: the result FIFO has four entries,
and the ingress does not pass the end of a frame unless a FIFO entry is free
for its result. A stalled output therefore stops ``ev_ready`` once four
frames wait for their results to be taken and the input buffer holds two
beats, whose frame ends wait there.

Frame processing
----------------

Binned pattern and banks
~~~~~~~~~~~~~~~~~~~~~~~~

Bin row ``by`` (0 to 127) belongs to tile ``by % 4`` as local row
``by / 4`` (0 to 31). Each tile holds two frame buffers of four banks, one
``fakeregfile_128x64`` macro each. A 64-bit word holds eight bins of one row,
bin column ``8*k + b`` in bits ``[8*b+7:8*b]`` for word column ``k``
(0 to 15). Local row r and word column k are in bank ``(r + k) % 4`` at
address ``4*r + k/4``.

While one buffer accumulates frame n+1, the other streams frame n to the
correlation lanes. Every frame is streamed in ``P = ceil(49 / LANES)`` passes
of 512 words, in the order r = 0 to 31, k = 0 to 15 within a pass. The last
pass writes zero to every word behind its read.

Candidates and zones
~~~~~~~~~~~~~~~~~~~~

Candidate c (0 to 48) has grid offsets ``i = c % 7 - 3`` in x and
``j = c / 7 - 3`` in y, and its center is bin
``(cx, cy) = (ref_x + i*step, ref_y + j*step)``, which may lie outside the
pattern. For each bin ``(bx, by)`` with count v,
``d2 = (bx - cx)^2 + (by - cy)^2``. The bin's zone is the lowest z (0 to 7)
with ``d2 < T[z]``; where there is none the bin is in no zone. With
increasing thresholds this is ``T[z-1] <= d2 < T[z]``. The zone sum
``S[c][z]`` is the sum of v over the bins in zone z, over all four tiles.

Each tile sends its own sums, at most 1,044,480 (20 bits), and the fit adds
the four.

Score, peak and center
~~~~~~~~~~~~~~~~~~~~~~

The score of candidate c is ``sum over z of W[z] * S[c][z]``, with the signed
8-bit weights. It is kept exactly (34 bits). The peak is the candidate with
the highest score; among equal scores the lowest c wins.

On each axis, let s0 be the peak's score and sm and sp the scores of the
neighbours at offset -1 and +1 on that axis. If the peak's offset on the axis
is -3 or +3, the offset on that axis is 0 and the result's edge flag is set.
Otherwise ``N = sp - sm``, ``D = 2*s0 - sm - sp`` (always greater than 0,
because of the tie rule) and the offset in 1/16 sensor pixel is
``sign(N) * floor(32 * step * |N| / D)``, which lies within half a grid step.

The displacement from the grid center in 1/16 sensor pixel is
``d_x = 64 * i * step + offset_x`` (and the same in y). The reported center is
``center_x = 16*shift_x + 64*ref_x + 24 + d_x``, clamped to 0 to 8191, where
24 is the middle of a 4-pixel bin. Shift, reference and step are those of the
frame. The score field is s0, saturated.

De-scan loop
~~~~~~~~~~~~

When a non-empty frame n completes with the loop enabled in its
configuration, the shift update is
``shift(n) + floor((d + 8) / 16)`` on each axis, clamped to -512 to 511.
It is written to the shift register in the cycle in which frame n's result
enters the result FIFO, but not before frame n+1 has started. It then
applies from frame n+2 on. An empty frame writes no update, so the shift
stays as it is. An edge peak still updates the shift.

A commit that carries a written shift (see below) sets the shift register at
once, and the next frame to start takes it. Every loop update produced from
the cycle of that commit to the cycle in which the next frame starts is
dropped, and so is one that is still waiting for its frame n+1 to start when
the commit comes, so the register write wins. A commit in the same cycle as
a frame start is applied first, so that frame takes the committed shift.

Configuration
~~~~~~~~~~~~~

The host writes staging registers and then ``COMMIT``, which copies the whole
staging set to the active set in one ``clk_core`` cycle. A frame takes the
active set that stands when its stream phase starts (the swap), and keeps it
throughout: tiles, fit, result and shift update all use that one set. A
commit never changes a frame that has already started to stream.

The shift is special. ``COMMIT`` copies ``SHIFT`` to the shift register only
if ``SHIFT`` was written since the previous commit, so that a commit of other
settings leaves a tracked shift alone.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Request, four-phase
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is 1

All are timed on ``clk_reg``. A transfer is a four-phase handshake: the
requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, the port raises ``reg_ack`` once the access is done in
the ``clk_core`` domain, the requester lowers ``reg_req``, and the port lowers
``reg_ack``. ``reg_write``, ``reg_addr`` and ``reg_wdata`` must stay stable
while ``reg_req`` is 1. ``reg_rdata`` holds its value from the rise of
``reg_ack`` until the next acknowledge, and is 0 from a register-port reset
until the first acknowledge after it. A read returns the register's value in
one cycle of the transfer. A write also returns data, namely the value that a
read of the same address would have returned just before the write took
effect. For ``THRESHOLD01`` to ``SHIFT`` that is the register's previous
contents, and for ``COMMIT`` and unlisted addresses it is 0. A new request may
be raised as soon as ``reg_ack`` is low. Unless a reset meets the transfer,
``reg_ack`` rises at most 5 ``clk_reg`` cycles after ``reg_req`` rises, or
7 cycles after ``rst_reg_n`` rises if that is later, and falls at most 3
cycles after ``reg_req`` falls. A transfer with a host that answers at the
next edge therefore takes 8 cycles, or 9 when ``reg_req`` rises at the first
``clk_reg`` edge after ``rst_reg_n`` rises.

Resets and transfers:

- ``reg_ack`` and ``reg_rdata`` clear at the first ``clk_reg`` rising edge
  after ``rst_reg_n`` falls, and no request is taken while it is low. After
  its release a ``reg_req`` that is 1 starts a transfer.
- While the core is in reset, the port takes no new request. A request is
  served after the core reset ends. An acknowledge that was already crossing
  to ``clk_reg`` when the core reset started can still rise, up to 3
  ``clk_reg`` cycles into the reset.
- A request is served once. After a core reset, a request that is still high
  and was served before the reset is not served again.
- A write that either reset meets is either in effect afterwards or not done
  at all. A write that is done before a core reset is then cleared by it. A
  read that a reset meets, and the data that a write which a reset meets
  returns, are values from before or after the reset.
  Every later transfer is served normally.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ``ID``
     - R
     - [31:16] 0xBC70, [15:8] revision (1 in the base and ECO revisions, 2
       in the metal revision), [3:0] ``LANES``
     - 
   * - 0x01
     - ``STATUS``
     - R
     - [0] event input up (SRAM clear done), [1] loop enabled in the
       active set, [2] shift clamped. Bit 0 is set one ``clk_core`` cycle
       before ``ev_ready`` first rises after a core reset and stays set until
       the next core reset. Bit 2 is written by every loop update
       (see De-scan loop) in the cycle in which the update is produced, that
       is when its frame's result enters the result FIFO: 1 if the update
       before clamping lay outside -512 to 511 in x or in y, else 0. It is
       written whether the shift register takes the update then, later or
       never. An empty frame leaves it. Bit 2 is in the metal revision only
       and reads 0 in the base and ECO revisions
     - 0
   * - 0x02
     - ``COMMIT``
     - W
     - Any write commits the staging set. Reads 0
     - 
   * - 0x04 to 0x07
     - ``THRESHOLD01`` to ``THRESHOLD67``
     - RW
     - [15:0] ``T[2m]``, [31:16] ``T[2m+1]`` for address 4+m, unsigned
       squared radius in bins squared
     - T = 16, 36, 64, 100, 144, 196, 256, 324
   * - 0x08
     - ``WEIGHT03``
     - RW
     - ``W[0]`` in [7:0] to ``W[3]`` in [31:24], two's complement
     - 32, 16, 0, -8
   * - 0x09
     - ``WEIGHT47``
     - RW
     - ``W[4]`` in [7:0] to ``W[7]`` in [31:24]
     - -8, -8, -8, -8
   * - 0x0A
     - ``GRID``
     - RW
     - [2:0] step in bins (0 to 7), [14:8] ``ref_x``, [22:16] ``ref_y``,
       [31] loop enable
     - step 1, reference (64, 64), loop off
   * - 0x0B
     - ``SHIFT``
     - RW
     - [9:0] ``shift_x``, [25:16] ``shift_y``, two's complement
     - 0
   * - 0x0C
     - ``SHIFT_NOW``
     - R
     - The shift register, in the layout of ``SHIFT``
     - 0
   * - 0x0D
     - ``DROPPED``
     - R
     - Dropped events since the core reset, saturating at 2^32-1
     - 0
   * - 0x0E
     - ``FRAMES``
     - R
     - [15:0] number of the next frame to end. It rises when the ingress
       passes an end of frame. An end can wait in the input buffer, for
       example behind a stalled output, so the count can trail the ends taken
       at the port by up to eight
     - 0

Registers 0x04 to 0x0B are the staging set and read back as written. The
active set has the same reset values.

Revisions
---------

The tracker ships in three revisions. The base revision is the frozen
design, the ECO revision changes the bank update, and the metal revision adds
a status flag and a new revision number to the base, built in the metal
layers alone. Whatever this section does not name is the same in all three.

In the ECO revision every counted event adds its multiplicity (1, 2 or 3) to
its bin instead of 1, and the count saturates at 255 as before. A slot with
multiplicity 0 is empty in every revision and writes nothing. A frame's
result follows from its counts as in Frame processing, so the ECO revision
can give other scores and centers than the base for the same events once a
counted event has a multiplicity above 1. The base and ECO revisions read the
same ``ID``, and only the results tell them apart.

The metal revision updates the bins as the base does. Its ``ID`` reads
revision 2, and ``STATUS[2]`` (shift clamped) shows whether the last loop
update of the shift was clamped to -512 or 511 on either axis (see Register
map). A shift that stands at a limit can be where the beam is, or a loop that
has lost the beam, and ``SHIFT_NOW`` alone cannot tell the two apart.

.. list-table::
   :header-rows: 1

   * - Case
     - Base
     - ECO
     - Metal
   * - Counted event of multiplicity m
     - count + 1
     - count + m
     - count + 1
   * - Events on one bin in successive cycles
     - each adds 1 to the count that the one before it wrote
     - each adds its own m to the count that the one before it wrote
     - as in the base
   * - Count at 255, or a sum above 255
     - 255
     - 255, and it stays there
     - 255
   * - ``ID`` [15:8]
     - 1
     - 1
     - 2
   * - ``STATUS[2]``
     - 0
     - 0
     - 1 from a clamped loop update to the next loop update that is not
       clamped, or to a core reset

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``COMMIT`` in the cycle of a swap
     - The commit is applied first, so the swapping frame takes the new set.
   * - ``COMMIT`` while a frame streams
     - The streaming frame keeps its set to the end, result and shift update
       included. The next frame to swap takes the new set.
   * - Write to a staging register in the cycle of ``COMMIT``
     - Cannot happen: the register port does one access at a time.
   * - Committed shift and loop update in the same frame interval
     - The committed shift wins for the next frame, as stated above. In the
       metal revision the dropped update still writes ``STATUS[2]``.
   * - Loop update of frame n and the start of frame n+1 in one cycle
     - Frame n+1 takes the old value, and the update is written after it.
   * - Events on one bin in successive cycles
     - Every event counts: the accumulate unit forwards the pending writes to
       the next reads of the same bin. In the ECO revision each adds its own
       multiplicity.
   * - Read and masked write of one SRAM word on one edge
     - The read returns the old word; the bytes outside the mask keep their
       value. This is required of the memory.
   * - Core reset during a register transfer
     - See the register port.
   * - ``DROPPED`` read while events are dropped
     - The read returns the count of one cycle; the order is free.
   * - ``STATUS`` read in the cycle in which ``STATUS[2]`` changes (metal
       revision)
     - The read returns the old or the new value. The order is free.
   * - Loop update while the core reset is asserted (metal revision)
     - ``STATUS[2]`` reads 0 after the reset, whatever the update wrote.

Partition ports
---------------

Every partition port is registered inside the partition.

Tile (``bct_tile``):

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_core``, ``rst_n``
     - in
     - 1
     - Clock, and synchronous reset (low active) from the top's synchronizer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``TILE_SCAN_CHAINS``
     - Scan
   * - ``ev_valid``
     - in
     - 1
     - A tile beat is sent
   * - ``ev_mark``
     - in
     - 1
     - The frame ends after this beat's events
   * - ``ev_row``
     - in
     - 4 x 5
     - Local bin row of slot s in ``[5*s+4:5*s]``
   * - ``ev_col``
     - in
     - 4 x 7
     - Bin column of slot s in ``[7*s+6:7*s]``
   * - ``ev_mult``
     - in
     - 4 x 2
     - Multiplicity of slot s in ``[2*s+1:2*s]``; 0 is no event
   * - ``ev_ready``
     - out
     - 1
     - Flow permit. The tile takes every beat that arrives up to 8 cycles
       after it drives ``ev_ready`` low
   * - ``cfg_threshold``
     - in
     - 8 x 16
     - ``T[z]`` in ``[16*z+15:16*z]``
   * - ``cfg_step``, ``cfg_ref_x``, ``cfg_ref_y``
     - in
     - 3, 7, 7
     - Grid step and reference bin
   * - ``cfg_tile_id``
     - in
     - 2
     - Tile number, tied at the top
   * - ``ctl_swap``
     - in
     - 1
     - One-cycle pulse: swap the buffers and stream the accumulated frame,
       with ``cfg_*`` as they stand in that cycle
   * - ``ctl_ready``
     - out
     - 1
     - Every bank has reached a frame marker with all its writes done, and
       no stream is running
   * - ``zs_valid``, ``zs_sum``
     - out
     - 1, 20
     - Zone sums, one per cycle, candidate by candidate and zone 0 to 7
       within a candidate, for candidates 0 to 48 only
   * - ``zs_first``, ``zs_last``
     - out
     - 1, 1
     - First and last sum of a frame

``ev_ready`` is low from reset until the SRAM clear is done. ``ctl_ready``
falls within 2 cycles of ``ctl_swap``.

Fit (``bct_fit``):

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_core``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 
     - 
     - As for the tile, ``FIT_SCAN_CHAINS`` chains
   * - ``zs0_valid`` .. ``zs3_valid``, ``zs0_sum`` .. ``zs3_sum``,
       ``zs0_first`` .. ``zs3_first``, ``zs0_last`` .. ``zs3_last``
     - in
     - 1, 20, 1, 1
     - The four tiles' zone sums. The streams may be up to 8 cycles apart
   * - ``cfg_weight``
     - in
     - 8 x 8
     - ``W[z]`` in ``[8*z+7:8*z]``
   * - ``cfg_step``
     - in
     - 3
     - Grid step
   * - ``ctl_idle``
     - out
     - 1
     - The input FIFOs are empty
   * - ``ctr_valid``
     - out
     - 1
     - One-cycle pulse with a frame's center
   * - ``ctr_dx``, ``ctr_dy``
     - out
     - 12, 12
     - Displacement ``d_x``, ``d_y`` from the grid center, two's complement
   * - ``ctr_score``
     - out
     - 20
     - Peak score, saturated
   * - ``ctr_edge``
     - out
     - 1
     - Edge peak

The fit loads its own copy of ``cfg_weight`` and ``cfg_step`` with a
frame's first zone sum and keeps it until that frame's center is out.
