Design review
=============

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through the plan step by step and recomputed its
budgets. Its checks of the outline, the macro size and pin edge, the stacked
macro height and the SRAM read-path budget found no fault. It found the nine
faults below, most severe first, and the specification carries every fix. A
later change to the architecture gets the same review.

The last two columns name the testbench runs that cover each finding and
their result as it stands. Every run passes in both simulators on the RTL of
commit 8b5e4cf with ``LOOKAHEAD_ENTRIES`` = 4. The random run adds random
traffic on all streams.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 26 14 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - R1
     - The QM empties VOQ x, and its empty head return queues behind others.
       The QM refills x, and the event arbiter takes the notification first.
       The late empty return clears the backlogged bit, the QM never notifies
       again, and x is never served.
     - critical
     - Fresh bit per VOQ. An empty head return for a fresh VOQ leaves it
       backlogged with the notified length, so every order gives one
       outcome, which the interface states.
     - r1_order
     - passes
   * - R2
     - A 9,000-byte head with quantum 4,095 needs three visits, so the idle
       command reaches the pins at cycle 12. Quantum 0 never sends and
       stalls every class below. A quantum above the length wraps the 16-bit
       deficit.
     - critical
     - Signed deficit saturating at both ends. A fresh VOQ reads its deficit
       as zero, so its first visit always sends. Quantum 0 is refused, and
       the reset value is 1,024.
     - latency, r2_quantum, config
     - passes, idle latency 6 cycles
   * - R3
     - With all 128 class-7 VOQs eligible, every move to the next leaf word
       costs a fetch and two idle visit slots. The rate falls to 32 of 34
       cycles (94%), or 80% with four VOQs per word.
     - critical
     - Each engine holds four leaf words in word slots, each word in one
       slot only, and can visit from any slot with a candidate, so a word
       change costs no visit.
     - workload, r6_r9_withdraw
     - passes, one grant per cycle in its dense and sparse windows
   * - R4
     - With single-packet VOQs every grant brings an empty head return and a
       notification, both eligibility read-modify-writes, so the event lane
       and the eligibility read port allow 0.5 grants per cycle. A credit
       burst at 625 MHz halves head-return handling under round-robin.
     - critical
     - Separate head-return lane with no eligibility access. Backlogged
       clears wait in the empty-pending map and a later notification
       cancels them. Eligibility writes are masked and never read, so the
       read port serves leaf fetches only.
     - r4_rates
     - passes. The burst keeps one grant per cycle. The single-packet rate
       is 80.8%, printed and not bound.
   * - R5
     - Exactly four deep VOQs in class 7 and a one-cycle QM turnaround. Each
       VOQ can be revisited only every 7 cycles, so the rate is 4/7, while
       the requirement's clause counts only backlogged and credited VOQs.
     - major
     - Head returns go straight to the outstanding map and the engine. The
       specification derives the loop (R = 5 cycles plus the QM turnaround q) and
       states the clause for VOQs that are backlogged, credited, not
       awaiting their head return and able to send. No design with one
       dequeue outstanding per VOQ can do better.
     - workload, r5_loop
     - passes. Four deep VOQs give 66.7% at q = 1 and 49.9% at q = 3, as
       N / (R + q) predicts.
   * - R6
     - A leaf fetch reads eligibility word {3,1} in the cycle that a
       withdrawal for (3,40) writes it. The model returns X on that bit and
       silicon the old value, the update misses the fetch, and the engine
       grants an uncredited VOQ.
     - major
     - Every eligibility write issued in or after a fetch's read cycle
       patches the fetched word before the engine adopts it.
     - r6_r9_withdraw
     - passes
   * - R7
     - A notification's deficit clear waits on a deficit bank that visit
       write-backs hold every cycle. The VOQ's visit reads the stale deficit
       or X, and the late clear erases the visit's write-back.
     - major
     - The fresh map replaces the clear, so the deficit banks have one
       writer.
     - r7_deficit
     - passes
   * - R8
     - A core reset alone in mid-traffic. The sweep clears the credited bits
       and the FIFO flush drops accepted grants. The fabric never resends,
       so credited VOQs stay uncredited.
     - high
     - A core reset alone clears only the backlogged half and keeps the
       FIFO, whose pointers reset only with the fabric reset. The core
       drains it after the sweep.
     - core_reset, fabric_reset
     - passes
   * - R9
     - A credit withdrawn while its VOQ sits in a lookahead entry of a low
       class is still granted, possibly long after. The fabric-reset sweep
       wrote the macro outside the event lane, where an event in flight
       could overwrite it.
     - high
     - A withdrawal, and each of the 32 credit-clear events of a fabric
       reset, drops matching entries and visits in V0 and V1 and clears
       their outstanding bits. The interface bounds the last cycle at which
       a withdrawn credit can release a command.
     - r6_r9_withdraw, fabric_reset
     - passes
