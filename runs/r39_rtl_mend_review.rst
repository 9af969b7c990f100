r39: the RTL mend of five defects seen at the pins, and its review
===================================================================

Five defects were seen at the block's pins on the RTL of commit bf949bc, on ``LOOKAHEAD_ENTRIES`` 4
and 6. The testbench gained cases for each (commit 3ef4d64), each written from the documents and
seen to fail on that RTL first. They ran as five runs of their own until the sign-off's limit of
twelve runs made us fold them into the runs whose subject they share: the long and repeated fabric
resets into fabric_reset, the priority cases into random, the round rate into r5_s4_loop, the turn
shares into r2_s3_quantum and the zero-length and refill cases into r7_s5_deficit. The RTL of commit 9576b14 mends the causes, a review of the changed
plan found seven more faults (doc/design_review.rst, fourth table), and the RTL of commit 44ef15c and
the RTL change after it carry their fixes and the timing changes of run r40. All figures below are
from the bench in Verilator at four threads; the simulator gives the same verdicts.

Causes and fixes
----------------

- **Commands after a long fabric reset.** The core's fabric_reset_seen stayed high for the whole
  reset, and the 32 credit clears waited for it to fall, so commands for VOQs credited before the
  reset went on until the release. Each core cycle of the seen reset now owes all 32 leaf words a
  clear, the clears run during the reset and once more in full after it, and the clear pointer never
  starts again. The review's case of a train of short resets (V6), which restarted the pass from
  word 0 before it reached word 31, is covered by the same change.
- **Leaf fetches out of class order.** The fetch that a notification made for an idle engine
  overtook every engine's request, and fixed class order let a class wait behind fetches that found
  nothing. Fetch rounds, tried first, let lower classes delay the top class (review V4), so the
  arbiter serves the engines in class order, the notification's fetch counts as its engine's
  request, and an engine that drops a word with nothing eligible clears its summary bit.
- **A lost cycle at each round, and short byte shares for long turns.** Outstanding VOQs whose turn
  was over did not hold slot 0, and a round restarted as soon as nothing was ready, so a VOQ whose
  turn spanned several loops got one quantum however many rounds passed. A VOQ whose turn is over
  may now take its next round's turn when nothing of this round can be visited; the round ends when
  no turn of it is open, or in the same cycle as a visit when every ready VOQ has finished both
  turns. Words are dropped only when nothing in them is eligible.
- **Turns that never end.** A zero-length send left the deficit positive. It now leaves zero. The
  review found the same for a VOQ that the QM refills before each empty head return (V1): an empty
  head return now ends a turn that has had its quantum.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - run, figure
     - RTL of commit bf949bc
     - mended RTL
   * - fabric_reset, last stale command after a 200-cycle reset
     - edge 299, 228 late commands
     - edge 28 (limit G = 46)
   * - fabric_reset, after a 4-cycle reset
     - edge 32
     - edge 14
   * - random, worst wait of a higher class
     - 65 cycles
     - 6 cycles
   * - r5_s4_loop, four deep VOQs at q = 1
     - 66.6% to 57.1% as the length grows
     - 66.7% at every length
   * - r2_s3_quantum, bytes of 512-byte VOQs over 1,536-byte VOQs
     - 0.333
     - 1.000
   * - r7_s5_deficit, fewest commands of a VOQ in 20,000 cycles
     - 0
     - 166
   * - synthesis, cells and registers
     - 84,054 and 11,404
     - 93,888 and 12,422 (commit 44ef15c)

Notes
-----

- The bench runs latency, r2_s3_quantum and r5_s4_loop held expectations that the old RTL had set:
  a busy engine's latency one cycle longer, behind a lower class's fetch; a 24-command order taken
  from the old RTL; and a traffic pattern whose premise the new round order no longer keeps. They
  were set again from the documents (commit of the bench after this record's).
- The proof that the intake holds the FIFO for 32 edges after a handshake passes on the mended RTL,
  and the same proof with 33 edges fails, as before. The miters now pair the count of owed clears at
  power-up in place of the pending flag.
- The reference model needed only the zero-length rule; its transcript replay passes on every run.
