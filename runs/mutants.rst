Mutants
=======

The sign-off draws 30 mutants over all modules and 20 more in control logic
(``signoff run signoff/bct.toml --only mutants``, about 15 minutes at 8
cores). The draw depends only on each expression's text, so every round below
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
   * - directed runs ``capture`` and ``reset_pass``
     - 0539c99 with the runs
     - 24 of 30 (80%)
     - 19 of 20 (95%)
   * - ``patience = 30`` in a scratch configuration
     - c46f20c
     - 24 of 30 (80%)
     - 19 of 20 (95%)
   * - the data that a write returns is checked
     - 641249e
     - 25 of 30 (83%)
     - 19 of 20 (95%)

The last round ran ``signoff run signoff/bct.toml --only mutants -j 8``
(742 s) and ended OPEN on the pending row:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 742 s
           fail all: 83 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The bar is 85% of the first draw and 70% of the second, so the first draw
stays open, one mutant short.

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
- 8, a register request captured twice, so that the access is done in two
  successive cycles. The interface specification now states the data that a
  write returns (the value that a read of the address returned just before
  the write took effect), and the bench checks it at every write that no
  reset meets. Every run that writes a staging register writes a changed
  value, and the mutant then returns the new value, sampled again after the
  first write. ``test=capture`` catches it.
- 108, the committed-shift rule. ``test=loop`` commits a shift while a loop
  update waits, after the next frame has started, and at fixed offsets of -2
  to +2 cycles from a frame start.

Survivors
---------

Each remaining survivor was read against the RTL, and the three whose effect
at the ports could be argued got one more directed run. Only 8 was caught
since, by the check of the data that a write returns. None of the others
changes a port under inputs that the interface specification allows.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Run aimed at it
     - Result
   * - 8
     - a register request is captured twice, one cycle apart
     - ``test=capture``, then the check of the data that a write returns
     - caught (641249e)
   * - 13
     - the frame configuration register misses its reset value
     - none
     - alive
   * - 14
     - the fit's idle flag stuck at 1
     - none
     - alive
   * - 15
     - one stage of tile 0's control pipeline on the inverted clock
     - none
     - alive
   * - 18
     - tile 2's zone-sum pipeline data misses its reset load
     - ``test=reset_pass``
     - alive
   * - 26
     - one stream stage of tile 1 keeps its valid flag through reset
     - ``test=reset_pass``
     - alive

- 8: the access is done twice, in successive cycles. A repeated write or
  commit writes the same values, and the second commit carries no written
  shift. A repeated read takes its sample one cycle later without moving the
  acknowledge. A repeated write does the same, and its second sample already
  holds the written value, which is what the check of a write's data sees. ``test=capture`` reads ``DROPPED`` and ``FRAMES`` while a
  frame of one dropped event is released at 40 points, half a core cycle
  apart, and three of them put the change into the cycle of the second
  capture. The mutant then returns the new count where the design returns the
  old one. Both are allowed, because a read returns the value of one cycle of
  its transfer (for ``DROPPED`` the order is free), and a request that meets
  its synchronizer a cycle later is read a cycle later too.
- 13: every reader takes the frame configuration at a swap, and the same swap
  writes it.
- 14: the last zone sums leave the tiles within about 64 cycles of the last
  pass end, and the next frame's first sums come at least 512 cycles after
  its swap, so the fit's FIFOs are empty at every swap anyway.
- 15: the stage loads half a cycle early, and the tile uses the value only at
  its swap, a cycle later, when the value has not changed.
- 18: only data whose valid flag is low differs, and the fit takes only
  valid sums. ``test=reset_pass`` resets the core while the first pass's
  zone sums cross the channel, and the frame after each reset is checked.
- 26: the reset write of stage 5 lands on stage 7, so stage 5 keeps its
  valid through reset and shows it two cycles after the reset ends. The
  pass-end flag follows that stage only if word 511's tag is still in the
  tag pipeline then. That pipeline shifts in every cycle of the reset, so
  this needs a tile reset of at most 5 cycles, while the minimum core reset
  (4 cycles of ``rst_core_n``) holds the tiles for 6: the synchronizer adds
  its two release edges. ``test=reset_pass`` resets the core in each cycle
  from three before to nine after the tiles' first reset edge meets word 511
  of the first pass, checking a frame after each reset, and no run fails. A
  shorter reset, which would show it, is outside the specification.
- 99 (control draw): an SRAM read enable of tile 1 stuck at 1. Every reader
  uses read data only in the cycle after an enabled read.

The misses stay listed in the pending file of the sign-off configuration.
The sign-off's own proof of equivalence left them undecided. Each mutant's
proof runs under a 20 s processor limit on a model of the whole design, which
the proof reads as 44,159 latches and 894,421 AND nodes. In the round at
c46f20c, 49 of the 51 proof logs are empty, so the proof stops before it has
read the model. The sign-off's help says that ``patience = N`` multiplies
every tool's time-out, so that round ran with ``patience = 30`` in a scratch
configuration (not committed) that includes ``signoff/bct.toml``. The proofs'
command lines still gave ``prlimit --cpu=20``, and the analysis that sets
aside memory-only survivors still gave ``--cpu=82``, the same as without the
key, and the figures did not change. The proof of survivor 15, whose clock
gate takes the inverted clock, read a model without latches and reported it
different in 0.00 s.

Survivors 13, 14, 15 and 18 would be replaced if a proof found them equal.
A proof that matches signals is not expected to do so even with more time,
because equivalence on these needs invariants over the frame sequence (for
example that a swap always overwrites the frame configuration before any
reader takes it). Survivor 26 differs at the ports under a core reset
shorter than the specification's minimum, which a proof over all inputs
allows, so it stays a survivor in any case.

After the lanes' data gating
----------------------------

The clean ``make signoff`` runs of commits 5b98e58 and 08c3274 drew the same 30 places
over the changed RTL and caught 25 (83%), with survivors 13, 14, 15, 18 and
27. Mutant 26, the stream's stage-valid write, is now caught by
``test=reset_pass``. Survivor 27 is new:

- 27: the stream's flag takes every word as flagged (``|data_word`` stuck at
  1). Every word of an active candidate then runs through all the lanes'
  stages and adds its zeros to the sums, as in release 1.3, so no port
  changes and only the power rises. The testbench is locked for the power
  job, so no test was added, and no test at the ports could see it.

The control draw caught 19 of 20 (95%). Its survivor, 100, is the read
enable of an SRAM stuck at 1, which every reader of the read data ignores,
as survivor 99 was before.

The ECO top draws the same 30 places over the ECO revision's RTL and runs
the ECO revision's own cases, which have no ``reset_pass`` run. There mutant
26 survives as well, so that top caught 24 of 30 (80%), in the candidate run
of 5b98e58 and in the release run of 08c3274 alike. Mutant 26 moves the reset
write of one of the stream's stage-valid bits to another stage, as before
the change, so that stage keeps its valid through a reset, and in the base
and metal tops ``test=reset_pass`` catches it. The ECO
revision's cases are locked with the testbench, so the ECO top keeps its
own row in ``signoff/pending`` with this figure.
