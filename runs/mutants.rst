Mutants
=======

The sign-off draws 30 mutants over all modules and 20 more in control logic
(``signoff run signoff/bct.toml --only mutants``, about 15 minutes at 8
cores). The draw depends only on each expression's text, so both rounds below
drew the same mutants.

.. list-table::
   :header-rows: 1

   * - Round
     - Commit
     - All modules
     - Control logic
   * - first bench
     - 30fd1bf
     - 21 of 30 (70%)
     - 18 of 20 (90%)
   * - added tests
     - d18f93e
     - 24 of 30 (80%)
     - 19 of 20 (95%)

The bar is 85% of the first draw and 70% of the second, so the first draw
stays open.

Tests added for survivors
-------------------------

- 7, a phantom queue entry for every empty slot of a tile beat. Spread
  traffic just keeps up with it, so ``test=workload`` now has a full-rate frame
  that holds one bank of every tile for 128 beats. The specification's rule
  that a bank takes one event per cycle makes ``ev_ready`` low inside that
  frame a failure.
- 9, a wrong reset value of ``reg_rdata``. The specification now gives
  ``reg_rdata`` as 0 from a register-port reset until the first acknowledge,
  and the bench checks it after every such reset.
- 23, the fit never reset. ``test=reset_core`` sweeps minimum-length core
  resets over a pass end, the zone sums in flight and the fit's tail, each
  followed by known frames.
- 108, the committed-shift rule. ``test=loop`` commits a shift while a loop
  update waits, after the next frame has started, and at fixed offsets of -2
  to +2 cycles from a frame start.

Survivors
---------

Each remaining survivor was read against the RTL. None changes a port under
inputs that the interface specification allows.

- 8: a request is captured twice, one cycle apart. The access is done twice,
  which changes nothing: a repeated write or commit writes the same values,
  the second commit carries no written shift, and a repeated read moves its
  sample by one cycle without moving the acknowledge.
- 13: the frame configuration register misses its reset value. Every reader
  takes it at a swap, and the same swap writes it.
- 14: the fit's idle flag stuck at 1. The last zone sums leave the tiles
  within about 64 cycles of the last pass end, and the next frame's first
  sums come at least 512 cycles after its swap, so the fit's FIFOs are empty
  at every swap anyway.
- 15: one stage of tile 0's control pipeline clocked on the inverted clock.
  It loads half a cycle early, and the tile uses the value only at its swap,
  a cycle later, when the value has not changed.
- 18: tile 2's zone-sum pipeline data misses its reset load. Only data whose
  valid flag is low differs, and the fit takes only valid sums. A sweep of
  41 reset points did not show it.
- 26: one stream stage keeps its valid flag through reset. A false pass end
  would need the word-511 marker to reach the last stage in the same cycle,
  and the minimum core reset holds the tile in reset long enough to push it
  out. A sweep of 21 cycles around a pass end did not show it.
- 99 (control draw): an SRAM read enable of tile 1 stuck at 1. Every reader
  uses read data only in the cycle after an enabled read.

These are listed in the pending file of the sign-off configuration. The
sign-off's own proof of equivalence left them undecided within its time.
