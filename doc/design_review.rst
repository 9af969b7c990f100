Design review
=============

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through the plan step by step and recomputed its
budgets. Its checks of the outline, the macro size and pin edge, the stacked
macro height and the SRAM read-path budget found no fault. It found the nine
faults below, most severe first, and the specification carries every fix. A
later change to the architecture gets the same review.

The last two columns name the testbench runs that cover each finding and
their result as it stands. Every run passes in both simulators, and against
the reference model's transcript replay, on the RTL of commit bf949bc with
``LOOKAHEAD_ENTRIES`` = 4. The random run adds random traffic on all
streams. The bench kept twelve runs then, so the cases of the second review ride
in the runs of the first whose subject they share.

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
     - r1_s1_order
     - passes
   * - R2
     - A 9,000-byte head with quantum 4,095 needs three visits, so the idle
       command reaches the pins at cycle 12. Quantum 0 never sends and
       stalls every class below. A quantum above the length wraps the 16-bit
       deficit.
     - critical
     - Signed deficit saturating at both ends. A fresh VOQ in an idle class
       has its debt waived, so its first visit always sends (this replaced
       reading the deficit as zero, see S5). Quantum 0 is refused, and the
       reset value is 2,048 units of 8 bytes.
     - latency, r2_s3_quantum, config
     - passes, idle latency 6 cycles
   * - R3
     - With all 128 class-7 VOQs eligible, every move to the next leaf word
       costs a fetch and two idle visit slots. The rate falls to 32 of 34
       cycles (94%), or 80% with four VOQs per word.
     - critical
     - Each engine holds four leaf words in word slots, each word in one
       slot only, and can visit from any slot with a candidate, so a word
       change costs no visit.
     - workload, r6_r9_s2_s6_withdraw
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
     - passes. The burst keeps one grant per cycle. On single-packet VOQs
       every cycle in which the clause's condition had held for six cycles
       gets a command. The rate over the whole window is printed, 77.0%
       (80.8% before the second review's changes).
   * - R5
     - Exactly four deep VOQs in class 7 and a one-cycle QM turnaround. Each
       VOQ can be revisited only every 7 cycles, so the rate is 4/7, while
       the requirement's clause counts only backlogged and credited VOQs.
     - major
     - Head returns go straight to the outstanding map and the engine. The
       specification derives the loop (R = 5 cycles plus the QM turnaround q) and
       states the clause for VOQs that are backlogged, credited and not
       awaiting their head return. No design with one dequeue outstanding
       per VOQ can do better. The clause first also asked that the VOQs be
       able to send, which S3 removed.
     - workload, r5_s4_loop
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
     - r6_r9_s2_s6_withdraw
     - passes
   * - R7
     - A notification's deficit clear waits on a deficit bank that visit
       write-backs hold every cycle. The VOQ's visit reads the stale deficit
       or X, and the late clear erases the visit's write-back.
     - major
     - The fresh map replaces the clear, so the deficit banks have one
       writer.
     - r7_s5_deficit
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
     - r6_r9_s2_s6_withdraw, fabric_reset
     - passes

Second review
-------------

A second review of the plan worked six more cases through it. Three of them
held against the plan and the RTL, and the fixes below are in the
specification, the reference model and the RTL. The other three had already
been handled by the RTL as built, and each now has a directed run.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 26 14 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - S1
     - VOQ A is alone in its leaf word. Its empty head return sets empty
       pending while other events hold the eligibility write port, a fetch
       masks A and clears the summary bit, and A's next notification only
       cancels empty pending. If that notification wrote nothing, the summary
       bit would stay clear and A would never be visited.
     - critical
     - Already handled. Every notification writes its backlogged bit, sets
       the summary bit and wins over a fetch's clear in the same cycle. The
       specification now says so.
     - r1_s1_order
     - passes. The worst command comes 17 cycles after the notification,
       against a bound of 20. A copy of the RTL whose notification sets the
       summary bit only when it cancels no empty-pending bit fails it.
   * - S2
     - A withdrawal after A's command has left clears A's outstanding bit. A
       new grant lets A be visited again before its head return, with the
       old head length, and the late head return clears the second
       command's bit.
     - critical
     - Already handled. Only VOQs removed from an entry or from V0 and V1
       lose their outstanding bit, and a command that has left keeps it
       until its head return. The specification now says so.
     - r6_r9_s2_s6_withdraw
     - passes, no early command. A copy that clears the outstanding bit of
       every withdrawn VOQ fails it.
   * - S3
     - With one visit per packet and one quantum per visit, no quantum gives
       both a 2:1 weight and one grant per cycle on 512-byte packets, and the
       reset quantum gives 68% on 1,500-byte packets. The clause had been
       narrowed to VOQs able to send.
     - critical
     - One quantum per turn and one turn per pass of the word, with a VOQ
       that keeps a positive deficit visited again after each head return.
       Quanta are in units of 8 bytes, and the reset value of 16,384 bytes
       covers every length. Words stay in their slots until their round
       ends, every slot restarts when nothing is left to visit, and the
       slot order moves on by one each round. The clause drops "able to
       send" and asks for quanta that cover the lengths.
     - r2_s3_quantum, workload
     - passes. Byte ratio 2.000 at 100% of the cycles, and 100% at the reset
       quantum with 1,500-byte packets. A copy that adds the quantum at
       every visit fails it.
   * - S4
     - Four eligible VOQs, one in each leaf word and replaced by a
       neighbour as each is served. With one current and one prefetched word
       an engine visits every second cycle.
     - major
     - Already handled. The engine holds all four words of its class in word
       slots and visits from any slot with a candidate, so a word change
       costs no visit.
     - r5_s4_loop
     - passes. 100% of the cycles, with the clause held on every edge of the
       window. A copy that offers candidates from two slots only fails it.
   * - S5
     - A VOQ whose next packet arrives just after it empties is fresh at
       every visit, reads its deficit as zero and escapes its debt, so with
       9,216-byte packets it gets nine times the share of an equal VOQ.
     - major
     - A fresh visit drops only a positive deficit. The debt is waived only
       when no other VOQ of the class is backlogged and credited, which
       keeps the idle latency bound.
     - r7_s5_deficit, latency
     - passes. A and B send 221,184 bytes each, and the waived debt still
       gives an idle latency of 6 cycles. A copy whose fresh visits read the
       deficit as zero fails it.
   * - S6
     - A withdrawal removes a lookahead entry whose visit had stored the
       charge. The packet stays queued and is charged again when it is next
       visited, once for every withdrawal while an entry waits.
     - major
     - Prepaid bit per VOQ, set when a charged entry is removed. The next
       visit that sends does not subtract the length. Core reset clears it.
     - r6_r9_s2_s6_withdraw
     - passes. The deficit after four withdrawals is -4,096, one charge for
       the packet, and the prepaid bit reads 1 while the VOQ waits. A copy
       that never sets the prepaid bit fails it.

Review of the narrower band and the M3 straps
---------------------------------------------

Run r32 narrowed the band's channels and moved the core straps from M5 to
M3, which changes the plan's floorplan and grid. A review that had only the
requirements and the new floorplan and grid sections worked cases through
them and recomputed their sizes and the drop. It found no fault in the
outline, the pair pitch, the band's density, the macro orientations, pin
access across the channels, the straps' track cost or the cells' pin access
under a strap. It reported the eight faults below. Three were errors in the
text, and the runs answered the others.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 26 14 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - G1
     - A channel leaves 4.32 um of cells between the halos, less than the
       5.4 um strap pitch of one net, so some strap offsets give a channel's
       rows no VDD or no VSS strap, and a core width that follows the RTL
       can move the channels onto such an offset.
     - critical
     - None needed. The grid generator adds a strap of the missing net in a
       channel that the pitch misses, and the grid stage checks that every
       supply shape of both nets is connected.
     - run r32; the grid stage run again with an offset of 4.5 um
     - passes. Both channels hold both nets in r32. With the 4.5 um offset,
       which leaves the first channel without a VDD strap, an extra VDD
       strap is drawn at x 25.74 um over the channel, and every shape stays
       connected.
   * - G2
     - The narrower channel can't hold write registers at every macro pin
       (270 scan flops beside a pair fill 94% of its sites).
     - major
     - The plan's text was wrong: the banks share the write data and masks
       of the update pipeline's lane registers, 96 flops in all. The
       specification now says that a channel holds the pins, drivers and
       first bank mux.
     - run r32
     - passes. The channels hold 48 of the 96 flops and about 2,800 gates,
       and the layout meets timing.
   * - G3
     - Rows in a channel sit under the same M7 and M6 straps as the macros
       and add the M3 path, so they would have the worst drop (4.4 to 5.5
       mV against 4.2 mV over a macro).
     - major
     - None. The sign-off's analysis finds the worst drop on macros.
     - run r32
     - passes. The worst points are on the head bank of the fourth column
       (VDD, 7.55 mV) and the deficit bank of the second (VSS, 7.64 mV).
   * - G4
     - The drop quoted was measured on the M5 grid, and it is already over
       the block's planned share of 1.0%.
     - major
     - Measured again on the new grid. The specification and the
       integration notes give the figure and the share that the chip keeps.
     - run r32
     - 1.08% and 1.09%, 0.09% above the block's share. The chip keeps
       0.91%, listed as a known weakness.
   * - G5
     - The requirements list the drop among the targets at SS 0.63 V, while
       the plan analyses it at TT 0.70 V.
     - major
     - The plan's budget table sets TT for power and IR, and the sign-off
       analyses at the typical corner. The drop was also taken at SS.
     - run r32, power and drop at SS
     - within the limit, over the share. At SS the workload draws 71.5 mW
       and the drop is 1.33% (8.37 mV) on VDD and 1.35% (8.47 mV) on VSS, at
       the same macros, against 1.08% and 1.09% at TT. Listed as a known
       weakness.
   * - G6
     - The flipped deficit banks' pins lie 2 to 6 nm off the M4 tracks, and
       M4 allows only on-grid wires.
     - minor
     - None. Detailed routing reaches every macro pin.
     - runs r32 and r33
     - passes. 0 routing violations, 0 opens, DRC and LVS pass.
   * - G7
     - The strip for the quantum table is 8.8 um of rows, not 11 um,
       because the first column's halo takes the rest.
     - minor
     - The specification gives 8.8 um and where the rest of the table sits.
     - run r32
     - 1,041 of the table's 1,536 flops are in the strip, 403 in the rows
       above and below the first column and 92 in the first channel.
   * - G8
     - The region table truncates the macro positions to one decimal, which
       reads as a gap between the pairs smaller than two halos, and the area
       table's parts do not add to its total.
     - minor
     - Positions to two decimals from the floorplan, and the areas to one.
     - run r32
     - the floorplan gives 13.18, 30.19, 42.82, 59.83 and 72.52 um, and
       10,974.6 plus 2,106.7 um2 of cells and macros. The pairs stand
       4.28 um apart after snapping, so their halos overlap by 0.04 um,
       where no cell would fit anyway.

Review of the DRR rounds, the leaf-fetch order and the fabric-reset clears
--------------------------------------------------------------------------

The RTL of commit 9576b14 changed the plan's class engines, DRR rule,
leaf-fetch arbiter and fabric-reset clears. A review that had only the
requirements, the specification and the interface document worked cases
through the changed sections. It found no fault in the retirement and
refetch of a word with a visit in flight, in an outcome during a
withdrawal or credit clear, in the DRR rule's bounds, or in grants
accepted after a fabric reset. It reported the seven faults below, and the
plan and the RTL of commit 44ef15c carry every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 26 14 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - V1
     - Six VOQs of one class hold one packet each, and the QM refills each
       one before its empty head return. Every visit is fresh and leaves a
       positive deficit, so their turns never end, the round never ends,
       and a deep VOQ of the class that has finished its turn starves.
     - critical
     - An empty head return ends a turn that has had its quantum, also
       for a refilled VOQ.
     - r7_s5_deficit, refill case
     - passes. The deep VOQ gets one command in seven. With the fix taken
       out the case still passes, because the round's early end gives the
       deep VOQ the visits that the refilled VOQs leave free; it fails only
       when the early end is taken out too.
   * - V2
     - The early end of a round read as true when every VOQ is
       outstanding, which would add a quantum to a lone VOQ mid-turn
       against the interface's deficit rule.
     - major
     - The round ends early only when at least one VOQ is ready and every
       ready VOQ has finished both turns. The RTL already required a ready
       VOQ, and the text now says so.
     - r7_s5_deficit
     - passes
   * - V3
     - An outcome of a next-round turn and the end of a round in the same
       cycle both write the next served bit, and the plan did not say
       which comes first.
     - major
     - Outcomes and empty head returns are applied first, matched by the
       parity before the cycle's toggle, and the new round then moves the
       updated bits, as the RTL does.
     - r2_s3_quantum, share cases
     - passes
   * - V4
     - The throughput clause counted a grant from its acceptance at the
       fabric pins, before it can reach the engines. Fetch rounds also let
       seven lower classes' stale refetches delay the top class's leaf
       fetches, so counted VOQs met no command for three edges.
     - major
     - A grant counts from the end of its window F. The leaf-fetch arbiter
       serves the engines in class order, the notification's fetch for an
       idle engine counted as that engine's request, and an engine that
       drops a word with nothing eligible clears its summary bit.
     - random, priority cases, and the throughput monitor in every run
     - passes
   * - V5
     - The interface cited a bound J that Table 9 did not hold, and the
       plan's 38 cycles left out the event lane and the crossing of a
       grant.
     - major
     - Row J: 10 core cycles from the accepting edge of a notification,
       with the event lane's other events and the cycles of higher classes
       left out, and a grant counted from the event lane.
     - random, priority cases
     - passes, worst wait 5 cycles from the bench's settle edge (run r47)
   * - V6
     - A train of short fabric resets, each about 25 core edges after the
       last release, restarts the clear pass from word 0 each time, so
       word 31 is never cleared and commands for its VOQs go on.
     - major
     - Each cycle of the seen reset owes all 32 words a clear, and the
       clear pointer never starts again.
     - fabric_reset, reset train
     - passes
   * - V7
     - The interface said a visit clears the served bit, and the grant
       loop's text did not name the new candidate choice.
     - minor
     - Both texts corrected.
     - documents
     - corrected
