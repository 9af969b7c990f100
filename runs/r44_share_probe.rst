r44: byte shares over four leaf words
=====================================

An earlier probe had given a byte ratio of 0.444 for 16 deep VOQs of class 4 spread four to a word
over all four leaf words, with 512- and 1,536-byte packets and a quantum of 1,536 bytes each, where
the same VOQs in one word give 1.000. We ran it again on the RTL of commit e2378f6, as extra cases of
the bench's share task in a scratch copy of the bench that is not kept, in the RTL simulator, with
the command and head-return transcript of each case.

.. list-table::
   :header-rows: 1
   :widths: 45 20 15 20

   * - destinations (even list places 1,536 bytes, odd 512)
     - head banks
     - ratio
     - return after command
   * - 0, 8, 16, ..., 120
     - bank 0 only
     - 0.444
     - 9 cycles
   * - 0, 8, 16, ..., 120 with a fixed turnaround of 2
     - bank 0 only
     - 0.444
     - 9 cycles
   * - 0, 8, 16, ..., 120 with heavy and light VOQs in separate deficit words
     - bank 0 only
     - 0.444
     - not taken
   * - 0, 9, 16, 25, ..., 121
     - banks 0 and 1
     - 1.000
     - 4 cycles
   * - 0, 2, 4, 6 in each word
     - banks 0 and 2
     - 1.000
     - not taken

The cause is the head-return loop, not the engine's turns. With every VOQ on one head bank,
``qm_head_ready`` was low for six cycles of the case, which by the interface's rule for a head
return and a notification on one head bank comes from the two meeting there; with two banks it was
never low. The bench's return stream fell five returns behind, and at one command per cycle it had no
idle cycle to catch up in, so every return came 9 cycles after its command, whatever the drawn
turnaround. A 512-byte VOQ then sent once in 14 cycles. Its turns need three sends, so the rounds
ended early by the rule for a class whose only ready VOQs have finished both turns, and the 1,536-byte
VOQs took the other cycles. Eight VOQs at one send in 14 cycles take 8/14 of the cycles, which leaves
each 1,536-byte VOQ 6/112 of them, and the byte ratio is (512/14) / (1,536 x 6/112) = 4/9 = 0.444.
With the VOQs on two banks the returns came after 4 cycles, every turn fitted its round, and the
shares followed the quanta.

What followed: the specification's entry under Known weaknesses now gives this cause, and states that
byte shares follow the quanta only while each VOQ's turn fits in a round. A case with all four words
and one packet length was added to the bench (commit 35c81c8); the mixed-length case over one head
bank was not, because its outcome follows from the bench's return backlog rather than from a rule
of the documents.
