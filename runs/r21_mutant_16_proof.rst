r21: mutant 16 proved in three parts
====================================

Mutant 16 of the sign-off's draw makes the flush of the credit FIFO in a fabric reset clear entry 3
twice and leave entry 7 as it was (``tests/cases/mutant_16.patch``). Run r20 found that the
equivalence checker cannot prove it and that a model checker, given the whole credit path of both
designs in one miter, had no answer under the interface's rule on clocks and resets after 80 minutes.
Run r21 splits the proof into three parts, each small enough to end in about a minute, and joins them
by an argument given below. All runs use the RTL of commit bf949bc, ``make mutant-miter``
(``scripts/mutant_miter.sh``, SymbiYosys), and the interface's rule as assumptions
(``tests/cases/reset_environment.v``): both resets asserted at power-up and held for at least four
edges of their own clock, changing only at such an edge, and the clocks in the ratio of 850 to
625 MHz.

Why the whole miter did not end
-------------------------------

With the credit synchronizer alone in the miter, the model checker found a difference within seconds
(step 8): at power-up the core's read pointer and its empty flag hold any value, so in the first core
edges after the core reset the FIFO can read as not empty at entry 7 while the fabric side has just
flushed. The intake cannot take a credit then, because its reset sweep runs for 64 core edges after
every core reset. The difference is therefore unobservable, but proving that needs the sweep, the
pointer handshake and the data of two copies at once, which is what the engine did not finish.

The three parts
---------------

A core *can take* a credit in a cycle in which the FIFO reads as not empty, the core reset is low, and
the core has been out of reset for at least eight core edges (``RUN_EDGES``). Eight is far below the
64 edges of the sweep, and part 3 checks that the intake takes nothing in between.

.. list-table:: ``make mutant-miter``, run r21
   :header-rows: 1
   :widths: 8 44 18 12 18

   * - part
     - claim
     - miter
     - engine
     - result
   * - 1
     - The RTL's synchronizer hands a core that can take a credit entry 7 only once it has been
       written since the last flush, for any pops.
     - ``credit_fifo_entry_check``
     - pdr
     - proved, 37 s
   * - 1
     - A core does take entry 7 after the rule's power-up (cover, so that part 1 does not hold only
       because its condition never arises).
     - same, ``COVER_TAKE``
     - cover, 60 steps
     - reached, 5 s
   * - 2
     - Given part 1, the synchronizers of the RTL and of mutant 16 agree on ``fab_credit_ready``,
       ``credit_valid`` and ``fabric_reset_seen`` always, and on the credit's VOQ and grant bit
       wherever a core can take it, for the same pops.
     - ``credit_sync_miter``
     - k-induction, Yices
     - proved, 40 s
   * - 3
     - The intake's outputs, ``credit_ready`` among them, are the same whatever the credit's data
       where a core cannot take it (the core reset asserted at the first edge, otherwise free).
     - ``intake_credit_data_miter``
     - pdr
     - proved, 42 s

Part 2 states the invariant that makes it inductive as assertions, proved with the outputs: every
register of the two synchronizers agrees but entry 7, and entry 7 differs only while it has not been
written since the last flush. It assumes part 1 for the RTL's copy, with the same definitions of the
flush, of a write to entry 7 and of the count of core edges.

Each check was also seen to fail on a bad input, and these runs are part of the target:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - bad input
     - result
   * - the cover with a search of 12 steps
     - not reached, 1 s
   * - part 1 without the rule (``FREE_RESETS``: both resets asserted at the first edge only)
     - fails, 1 s: a fabric reset of one edge flushes the FIFO before the core side sees it
   * - part 2 on mutant 1, which the bench catches
     - fails, 1 s
   * - part 3 with the data of the two copies never tied (``DATA_UNTIED``)
     - fails, 11 s

How the parts join
------------------

In the block the synchronizer's outputs go to the intake and to the pin ``fab_credit_ready`` only, and
the intake's ``credit_ready`` goes back to the synchronizer; mutant 16 changes nothing else. Compare
the block and the mutant cycle by cycle from power-up. As long as both intakes have given the same
pops, part 2 (which holds for any pops, and uses part 1, which holds for any pops too) gives the same
``fab_credit_ready``, ``credit_valid`` and ``fabric_reset_seen`` in both, and the same data wherever a
core can take it. Part 3 then gives the same intake outputs, the pops of the next cycle among them.
So by induction over the cycles the intakes of both designs agree on every output, and the rest of the
block, which is the same in both and sees the credit path only through those outputs, behaves alike.
This joining step is reasoning over the block's wiring (``rtl/voq_scheduler.sv``), not a run.

What the proof does not cover
-----------------------------

- The resets enter as the synchronized ones, asserted from the first edge of their clocks. In the
  block the two-flop reset synchronizers hold an unknown value for the first two edges after
  power-up, in which the interface defines no output and every register of the core is unknown in
  both designs; those two edges are not modeled.
- The clocks enter only through the rule on their ratio; the proof does not model their phases beyond
  the order of their edges.
- Scan: the RTL has no scan, and the proof is of the functional RTL.

With these bounds, mutant 16 changes no output of the block under the interface's rule. The sign-off
command still counts it as surviving in its own draw (28 of 30), since its verdict comes from the
bench.

A weakness of the synchronizer found here
-----------------------------------------

Asked of every entry instead of entry 7 only, part 1 fails under the rule (``EVERY_ENTRY``, 133 s in
this run, 25 s in an earlier one). In the trace the power-up fabric reset is followed at once by a
second one and, after a short release, by a third. The dip of the reset request between the first two
lowers the handshake's answer for one fabric cycle, in which the input takes one credit, and the third
reset's request meets the answer of the second handshake while it is still high. Its flush clears
the FIFO while the core, which has not yet seen the third request, reads it as not empty, so the
synchronizer offers the cleared entry, a withdrawal of VOQ 0 that the fabric never sent, until the
third request reaches the core a few core edges later. Entry 7, which mutant 16 changes, is not
reached this way.

Whether the block takes that entry depends on the intake. Every core cycle in which the core sees a
fabric reset sets the intake's pending credit clear, which holds the FIFO until the 32 clear events
have passed the event lane. ``tests/cases/intake_hold_check.sv`` proves over the intake alone that it
pops the FIFO only once the core has been clear of a fabric reset for 32 core edges (pdr, 8 s), and
the same check asking for 33 edges fails (10 s), so 32 is the bound. In the trace the cleared entry
is offered within a few core edges of the second handshake's end, so the intake does not take it. In
general, a flush needs the answer high, and the answer follows the core's ``fabric_reset_seen`` by two
fabric edges; the flush leaves the request high, and the request reaches the core in two core edges,
which ends the offer. So such an offer ends within a few core edges of the core's last sight of a
fabric reset, well inside the intake's hold of 32.

Two runs that would have made this a proof for the block had no answer, and were stopped:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - claim
     - result
   * - the synchronizer and intake together pop only entries written since the last flush
       (``tests/cases/credit_path_entry_check.sv``, pdr)
     - no answer after about 60 minutes
   * - the synchronizer offers an entry not written since the last flush only within 16 core edges
       of the core's last sight of a fabric reset (part 1 under ``OFFER_WINDOW``, pdr)
     - no answer after about 45 minutes

So the block's freedom from this case rests on the reasoning above and on the trace. The
specification lists it under Known weaknesses.
