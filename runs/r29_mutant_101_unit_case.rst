r29: a directed case for control mutant 101 at the update pipeline's ports
============================================================================

Control mutant 101 of the sign-off's draw sets ``hr.empty`` to 1 where the head-return lane decides
whether a head return writes the head field (``hr_writes``). It differs from the RTL only when a
non-empty head return meets a fresh VOQ. The queue manager notifies only a VOQ that it holds empty,
so at the block's pins that case needs an illegal input, and the block bench, which keeps to the
interface's rules, cannot fail on it. The specification still states what the head-return lane does
with such a return: it writes the head field, and only an empty return is kept from a fresh VOQ. Run
r29 checks that rule where it is visible, at the update pipeline's own ports.

The unit bench (``tb/voq_update_pipe_tb.sv``) drives ``voq_update_pipe`` alone, with the fresh and
empty-pending maps as inputs, and reads the head field back through the bank read port. It has
eight cases, each on its own VOQ and spread over all four head banks (the last row stands for two):

.. list-table:: Unit bench cases (run r29)
   :header-rows: 1
   :widths: 42 58

   * - case
     - expected
   * - notification, then a non-empty return, fresh
     - head {valid, returned length}
   * - the same, not fresh
     - head {valid, returned length}
   * - notification, then an empty return, fresh
     - head {valid, notified length}, no empty-pending set
   * - the same, not fresh
     - head not valid, empty-pending set once
   * - first clash after a reset, two VOQs on one bank
     - head return first, notification one cycle later, both written
   * - second clash, two VOQs
     - notification first, then the head return
   * - clash of an empty return and a notification of one VOQ, in both turns
     - head {valid, notified length}; empty-pending set only where the return goes first

Every accepted head return must also pulse the outstanding clear for its VOQ, and no empty-pending
set may come without one. ``make unit-bench`` runs the bench on the RTL in Verilator and in the
simulator, and both runs pass. ``make mutant-unit`` runs it on a copy of ``rtl/`` with the mutant's
patch (``tests/cases/mutant_101.patch``) and requires it to fail. Both runs fail on the first case,
with the same message::

    ERROR cycle 12: full return, fresh VOQ: VOQ 005 head reads {valid 1, length 100}, expected {valid 1, length 200}
    BENCH FAIL (1 errors, first: full return, fresh VOQ: VOQ 005 head reads {valid 1, length 100}, expected {valid 1, length 200})
    mutant-unit: the unit bench fails on mutant 101, as required

A run takes 62 cycles. The Verilator build takes about 11 s, and the simulator compiles and runs in
well under a second. The bench's checks were also seen to fail on four other bad inputs, each a
temporary patch of the RTL: the empty-pending set ignoring the fresh bit, the event lane first after
a reset, no turn-taking on a clash (which also trips the RTL's own assertion of one head writer), and
a head-return ready stuck low (watchdog). A patch that does not apply, a build error and a missing
simulator give exit 2, which fails ``make mutant-unit``.

What this does and does not close: the mutant now has a directed case that fails on it, at the
unit's ports. That it changes nothing at the block's pins under legal inputs is still reasoning, and
the sign-off's mutant check, whose benches drive the block only, still counts it as a survivor
(19 of 20 control mutants). Weaknesses of the bench: it models the fresh map's set at the
notification's edge itself, since the map module is not part of the unit; the simulator runs it
from one seed only; and it does not exercise credits, sweeps, deferred clears or deficit
write-backs, which the block bench covers.
