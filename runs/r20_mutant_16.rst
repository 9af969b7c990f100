r20: proofs of mutant 16, the credit FIFO entry left uncleared
==============================================================

Mutant 16 of the sign-off's draw changes the flush of the credit FIFO in a fabric reset so that it
clears entry 3 twice and leaves entry 7 as it was (``tests/cases/mutant_16.patch``). The bench does
not catch it, and the specification gave only a reasoned argument that it changes no output: after
a flush, entry 7 is read only once a new credit has been written to it. Run r20 tried to prove that
argument with the equivalence checker and, where the checker cannot follow it, by model checking.
All runs use the RTL of commit bf949bc.

Equivalence checker
-------------------

The proof script synthesizes the mutated RTL, proves that netlist against its own RTL, and then
proves the RTL against it (``tools/mutant_proof.sh``). At the block's top, synthesis joined
``read_gray[3]`` and ``read_binary[3]``, which always hold the same value, and the first step found
no partner for the joined register. The script now synthesizes with the flow's register policy,
under which both stay (mutant 25 is still proved, mutant 0 still fails). Then:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - scope
     - registers that no reset sets
     - verdict
   * - the block, both resets, ``scan_en`` at 0
     - fixed
     - no answer after 2,528 s: no relation between the registers was found
   * - credit synchronizer and intake, wired as in the block (``tests/cases/credit_path_proof.sv``)
     - fixed, coupled, chosen after the reset
     - no answer within 5 minutes each, for the same reason

The checker proves a design by pairing the registers of both sides. After a flush, entry 7 holds
zero in the RTL and the old credit in the mutant, so no pairing of the registers holds, and the
equality of the outputs rests on the pointers alone. That is outside what the checker can prove.

Model checking
--------------

``make mutant-miter`` builds a miter of the credit path (``tests/cases/credit_path_miter.sv``): the
synchronizer and the intake of the RTL beside those of the mutant, with the mutant's modules
renamed, the same inputs, the registers that no reset sets powered up alike, and every output
compared from the first core edge on (``scripts/mutant_miter.sh``, SymbiYosys with the ABC engine
pdr). The interface's rule on clocks and resets enters as assumptions
(``tests/cases/reset_environment.v``): both resets asserted at power-up and held for at least four
edges of their own clock, and the clocks in the ratio of 850 to 625 MHz, so that two core edges at
most fall between fabric edges and one fabric edge at most between core edges.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - mutant 1 (the core side never leaves a fabric reset), which the bench catches
     - difference found, as it must be
   * - mutant 16, without the rule on clocks and resets (``FREE_RESETS``)
     - difference found in two runs, after 22 and 27 minutes, at step 130 and 132 of the trace
   * - mutant 16, under the rule
     - no answer at the time-out of 80 minutes: 4 of the 8 outputs proved (``qm_head_ready``,
       ``hr_valid``, ``hr``, ``sweep_busy``), the 4 that the credit path reaches still open

In the trace without the rule, the fabric reset passes with fewer fabric edges than the rule asks,
and the power-up state of the reset handshake asks for a flush at once. The RTL clears every entry
and the mutant all but entry 7, but the core side never sees the reset request. Its read pointer
keeps its power-up value of 7 and the FIFO reads as not empty. Once the intake's sweep ends, both
copies pass the credit in entry 7 onto the event lane, zero in the RTL and the old credit in the
mutant. Under the interface's rule the core side sees the request before the flush can matter,
which is the argument of the specification, but the model checker did not finish that proof. The
run under the rule used the miter before the ``FREE_RESETS`` switch was added, which leaves it
unchanged when the switch is not set.

What this leaves
----------------

Mutant 16 still survives. It changes an output only after a power-up reset that the interface
forbids, and its equality under the interface's rule is argued, not proved. The same trace shows a
weakness of the RTL itself: after such a reset the block can pass a credit event that the fabric
never sent. Both are listed in the specification's known weaknesses. ``make mutant-miter`` is not
among the sign-off's prerequisites, since its last step ends without an answer.

Run r21 proves mutant 16 under the rule in three smaller parts (its record in this folder),
and ``make mutant-miter`` now runs those; the whole-path miter of this run is kept as
``make mutant-miter-path``.
