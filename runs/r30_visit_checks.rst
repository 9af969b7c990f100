r30: the block's visit gating checked at every visit
====================================================

The argument that control mutant 101 is reached by no legal input at the block's pins rests on three
premises: no command for a VOQ that is not backlogged, none before the head return of the VOQ's last
command, and the block's own gating of visits. The testbench checks the first two at every command.
The third, that a VOQ is visited only while it is backlogged, not outstanding and not
empty-pending, and that a visit sends only on a valid head, was seen by no check. Run r30 checks it
in simulation at every visit, on the RTL of commit bf949bc.

A checker module (``tb/voq_visit_checks.sv``) is bound into ``voq_scheduler`` and follows every
visit from V0 to V1. It compares the visited VOQ with the true state rather than with the class
engines' cached copies: the outstanding and empty-pending maps, the backlogged and credited bits in
the eligibility macro's memory together with a write to that word issued in V1, its own record of
commands and lookahead entries that still owe a head return (set by a send, cleared by the head
return or by a withdrawal that drops the entry), and its own model of the head field (the last
notified or returned length, where an empty return for a fresh VOQ leaves the notified one). Each
visit that is not dropped gets 14 checks. ``make visit-checks`` builds the testbench with the
checker in Verilator with assertions on and runs the twelve runs of the testbench.

.. list-table:: Visits checked per testbench run (run r30)
   :header-rows: 1
   :widths: 34 16 14 16 20

   * - run
     - visits
     - dropped
     - sends
     - failures
   * - workload
     - 10,994
     - 0
     - 10,994
     - 0
   * - latency
     - 1,532
     - 0
     - 1,532
     - 0
   * - core_reset
     - 589
     - 0
     - 589
     - 0
   * - fabric_reset
     - 454
     - 3
     - 451
     - 0
   * - r1_s1_order
     - 1,254
     - 0
     - 1,254
     - 0
   * - r2_s3_quantum
     - 16,973
     - 0
     - 15,320
     - 0
   * - r4_rates
     - 3,007
     - 0
     - 3,007
     - 0
   * - r5_s4_loop
     - 4,014
     - 0
     - 4,014
     - 0
   * - r6_r9_s2_s6_withdraw
     - 5,085
     - 36
     - 5,045
     - 0
   * - r7_s5_deficit
     - 29,676
     - 0
     - 800
     - 0
   * - config
     - 134
     - 0
     - 134
     - 0
   * - random
     - 333
     - 0
     - 330
     - 0

The premise holds exactly as the specification states it, in V0 and in V1, with no timing window to
allow for: 74,045 visits, of which 39 were dropped by withdrawals, and no failure. The same
checker in the simulator gave the same counts in eleven runs and 335 visits and sends in ``random``,
also without a failure.

The check was seen to fail on a bad input. ``tests/cases/visit_gate_empty_pending.patch`` lets the
class engines offer a VOQ whose empty-pending bit is set, and every run then fails, the workload
first with::

    VISIT CHECK FAIL cycle 4257, voq 972 (class 7, destination 76): empty pending in V0

The testbench alone catches that patch in 11 of the 12 runs, only through its consequences (lost
grants and wrong deficits read back), and ``config`` passes it. ``make visit-checks`` requires the
pass on the RTL and exit 1 on the patch, and runs before the sign-off command in ``make signoff``.
It takes about eight minutes, most of it in the two builds.

What this does not close: it is simulation over the testbench's stimulus, not a proof, so the three
premises and the conclusion drawn from them, that no legal notification falls between a visit and
its command, are still not proved, and the sign-off still counts mutant 101. Weaknesses of the
checker: the V0 checks on the outstanding and empty-pending maps hold by construction, because the
engines read those maps directly, so the new evidence is the record of owed head returns, the
macro's bits and the head comparison; and its head model takes the fresh bit from the RTL's own map
when an empty return arrives, so a fault in that map would be shared.
