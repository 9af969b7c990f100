r47: leaf fetch of a retiring word, the mend laid out and signed off
====================================================================

A probe held the top class at the throughput clause's condition across a hand-over from classes 1
to 7 to class 0, and the block lost cycles that the clause asks for. One VOQ sat in each of the 32
leaf words, all credited, and after a core reset each was notified with one packet. From the edge at
which class 0 became the top backlogged class, with four VOQs settled for 24 to 37 cycles, no
command left for eight cycles.

Cause
-----

While the classes above drained, their engines retired a word from slot 0 in nearly every cycle. The
engine's fetch request on a retirement was built from the summary with slot 0's word no longer held,
but the bitmap clears that word's summary bit only at the next edge. The engine therefore requested
the word that it was retiring, and the class-order arbiter gave it the eligibility read port ahead of
every lower class. On ten cycles in a row the port went to a higher class's fetch of such a word, and
every one of them found nothing. Class 0's four words were fetched only after that.

Fix
---

The word that slot 0 retires now counts as held in that cycle, so the request no longer depends on
the retirement, and the late retirement mux is gone (commit b8a6522). Where a notification or a grant
keeps the bit set in that cycle, the word is fetched in a later cycle. The word whose fetch lands was
already held.

A second form was tried and not taken. It still fetched the retiring word when a notification or
grant set its bit in the same cycle. It kept the same order change in r2_s3_quantum (below), and the
random run then failed the priority watch in one simulator (class 1 waited 9 cycles against the
bench's limit of 8).

The testbench's r5_s4_loop run now ends with the hand-over: the fixed case above after a core reset,
then 40 random hand-overs to class 0, 1 or 2 with eight VOQs of 12 packets each. The six-cycle rule of
the throughput monitor is the check. On the RTL before the mend::

    FAIL verilator r5_s4_loop (ERROR cycle 30380: no command while the top class held 4 VOQs ready under the throughput clause)
      FIGURE handover_first_gap 8
      FIGURE handover_clause_misses 23

With the mend the run passes, with the longest gap from the last empty head return above to the new
top class's command at 1 cycle. The fixed case holds each VOQ's turnaround at one drawn value from 1
to 4 cycles, because most random draws did not reach the gap. A later change of the RTL's timing could
let that case pass unseen, and the random hand-overs then remain.

The mend moves the fetch of word 0 by two cycles where a notification meets its retirement, so the
62-command order of the round-parity case in r2_s3_quantum no longer followed from the rules. Its
order was derived again from the documents' rounds, next-round turns, slot order and the mended fetch,
by a cycle model kept outside the repository that also gives the old order from the old fetch rule.
The old stimulus never retired slot 0 in the cycle after a visit to slot 3, so a stale parity of slot
3 (drawn mutant 24) went unseen before and after the mend. The turnarounds were changed so that it
does, and the case now fails on that mutant from its 12th command::

    ERROR cycle 8146: command for VOQ 622 where VOQ 585 is next in round-robin order

Layout and sign-off
-------------------

The layout was judged first in a work tree and was then built from a clean clone of commit 13457d5
(views of that layout committed) with an empty build folder and home. The make signoff targets ran,
then the sign-off command with ``--record``::

    PASS  mutants      2 of 2 items passed, 1229 s
    PASS  sdc          23 of 23 items passed, 1251 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS voq_scheduler: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed: the floorplan check at 52.9%, scan shift through the nine chains, the
four-state run, Vt share, port skew, utilization, exception cover, clock trees, the views against flat
timing, the mutant proofs, the unit bench on mutant 102, the visit checks and the model checking of
mutant 16. The global route again left tracks over the reserve with no edge short, and detailed
routing left three end-of-line violations at one flop pin (``maps.empty_pending[807]``), which the
ECO cleared by giving the cell room.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run r45 (RTL e2378f6)
     - run r47 (RTL b8a6522)
   * - utilization at the floorplan, final
     - 53.2%, 63.7%
     - 52.9%, 63.4%
   * - cells at synthesis (sign-off's count), placed cells
     - 95,035, 113,186
     - 93,470, 111,840
   * - first global route
     - 51 tracks over the reserve, 105%
     - 122 tracks over the reserve, 106%
   * - setup slack, ``func``, SS / TT / FF
     - +38.2 / +277.4 / +337.5 ps
     - +25.2 / +254.3 / +317.5 ps
   * - setup slack, ``shift``, SS / TT / FF
     - +170.6 / +468.6 / +632.1 ps
     - +174.0 / +461.5 / +620.3 ps
   * - hold slack, both modes, FF / TT / SS
     - +4.9 / +10.6 / +18.7 ps
     - +6.5 / +12.8 / +24.9 ps
   * - ``core_clk`` register skew at SS, port skew
     - 45.1 ps, 6.3 ps
     - 24.3 ps, 9.7 ps
   * - ``qm_`` inputs' hold, model less flat
     - +59.5 ps
     - +34.3 ps
   * - hold buffers (tree, route, ECO)
     - 1,411 (707, 704, 0)
     - 1,615 (632, 487, 496)
   * - wire length
     - 1,010,012 um
     - 1,005,574 um
   * - power, workload run, TT (estimate)
     - 75.6 mW
     - 75.4 mW
   * - static IR drop, VDD / VSS (estimate)
     - 1.08% / 1.09%
     - 1.17% / 1.09%
   * - mutants caught, overall and control
     - 26 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - r4_rates single-packet grant rate, worst priority wait
     - 77.3%, 6 cycles
     - 79.8%, 5 cycles

The mutant draw moved with the class engine's text. Survivors are now 16 and 25 overall and 99, 102,
103 and 109 in control logic. Mutant 25 is the former 26 and control mutant 102 the former 101, and
their patches were renamed. Mutant 24 is caught by the new round-parity case.

The worst VDD drop moved to a clock buffer beside the deficit bank of column 1 (8.18 mV). The ECO's
hold repair found one end within its 3 ps margin and put in 496 buffers, as it over-padded in run
r37.

What went unchecked: the drop at SS was not taken, the DRC deck ran on 56 of the die's 276 windows
with 37,469 markers in 11 stock rules not judged, the macros are black boxes in DRC and LVS, and equivalence holds
``scan_en`` at 0. The hold buffers were not split by scan hop, and no other placement draw was tried.
The congestion picture of the final global route is ``congestion_r47.png``.
