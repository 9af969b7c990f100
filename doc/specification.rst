VOQ scheduler
=============

``voq_scheduler`` is the fabric transmit scheduler of one ingress core of the
chassis-switch packet processor. The device has two ingress cores, each with
its own scheduler. The block serves 1,024 virtual output queues (VOQs), 128
fabric destinations times 8 traffic classes, and issues at most one dequeue
command per core cycle at 850 MHz. That is 850 million commands a second, or
about 3.5 Tb/s at 512-byte packets. Strict priority orders the classes, and
deficit round-robin (DRR) orders the destinations inside a class.

The queue manager (QM) tells the block when a VOQ becomes non-empty and
returns the next head length after each dequeue. The fabric interface tells
it which VOQs hold credit. What is seen at the ports and registers is
specified in the VOQ scheduler interface document, and this document does not
repeat it.

We build the block flat, as one level, on ASAP7 with nine
``fakeregfile_64x64`` two-port macros. At about 65,000 instances a partition
would only cut the grant loop and the bank read path, and those are the two
paths that set the clock.

Function
--------

- Intake takes notifications and configuration packets on one QM stream and
  head returns on the other, each through a two-entry skid buffer. It decodes
  the packets and arbitrates the event lane round-robin between the QM
  stream and the credits.
- The credit synchronizer registers the fabric's credits on ``fabric_clk``
  and passes them to the core through an 8-entry asynchronous FIFO.
- The update pipeline reads, modifies and writes the deficit, head and
  eligibility state, one event per cycle on each of three lanes, with
  forwarding between events to the same word.
- The bitmap holds a backlogged and a credited bit per VOQ in the
  eligibility macro, and a 32-bit summary in flops that marks the leaf words
  that may hold an eligible VOQ.
- Eight class engines run DRR across destinations. Each holds up to four
  leaf words of its class and ``LOOKAHEAD_ENTRIES`` entries of
  {destination, length} for its next VOQs.
- The grant stage picks the highest class with an entry and issues one
  command (VOQ, class, length) per cycle to the east.
- The quantum table holds 128 quanta of 12 bits in flops, one per
  destination, in units of 8 bytes, written by configuration.

A credit sets or clears the VOQ's credited state, which persists across
dequeues. Credits arriving at 625 MHz could not pace 850 million grants a
second one for one.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - content
   * - intake
     - skid buffers on both QM streams, packet decode, event arbiter,
       configuration unit, core-reset sweep and credit-clear sequencers
   * - credit synchronizer
     - fabric-side input register, 8-entry FIFO with Gray pointers, reset
       handshake in both directions
   * - update pipeline
     - head-return lane, event lane, visit lane, forwarding network, write
       ports of all nine macros
   * - VOQ state flops
     - four 1,024-bit maps (outstanding, fresh, empty pending, prepaid)
   * - bitmap
     - eligibility macro, summary, leaf-fetch arbiter with patching
   * - class engine, eight
     - four word slots (backlogged, credited, charged, served, next
       served, round parity), round-robin pointer, one find-next-set per
       slot, lookahead entries
   * - grant stage
     - strict-priority pick over the engines' head entries, command register
   * - quantum table
     - 128 x 12 bits in flops
   * - wrappers
     - ``voq_ram`` per macro, clock gate, two-flop synchronizer, reset
       synchronizer

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 14 20 48

   * - store
     - size
     - where
     - mapping
   * - deficit
     - 1,024 x 16
     - four macros
     - bank = destination[1:0], word = {class, destination[6:4]}, field =
       destination[3:2]
   * - head length and valid
     - 1,024 x 16
     - four macros
     - as deficit, field = {valid, length[13:0], spare}
   * - eligibility
     - 1,024 x 2
     - one macro, words 0 to 31
     - word = {class, destination[6:5]}, bit destination[4:0] backlogged,
       bit 32 + destination[4:0] credited
   * - quantum
     - 128 x 12
     - flops
     - by destination
   * - summary
     - 32 x 1
     - flops
     - one bit per leaf word
   * - outstanding
     - 1,024 x 1
     - flops
     - dequeue decided, head return not yet seen
   * - fresh
     - 1,024 x 1
     - flops
     - notified since the last visit, so the next visit starts a turn and
       drops a positive deficit
   * - empty pending
     - 1,024 x 1
     - flops
     - empty head return seen, backlogged bit in the macro not yet cleared
   * - prepaid
     - 1,024 x 1
     - flops
     - a lookahead entry that had been charged was removed by a withdrawal,
       so the next packet is already paid for

The memory release withdrew the 128x64 two-port macro, which held the
deficits (two macros) and the head lengths (two macros). Each becomes two
64x64 banks. The bank mux grows from 2:1 to 4:1 and stays inside the SRAM's
own cycle, so the read path keeps its stage count. The setup script of the
run-time platform drops ``fakeregfile_128x64`` from every view, so a netlist
that still instantiates it fails to link.

A visit reads the same word of all four deficit banks and all four head
banks, and V1 picks the bank of destination[1:0]. A read enable per bank
would wait for those bits, which find-next-set gives last, on the path to
the banks (run r40). Writes use the bit mask, so one 16-bit field is
written without reading its neighbours, and eligibility writes never read
first.

The kit's model of the macro has the wrong ports, so we keep our own behind
``voq_ram``. A read of a word in the cycle that it is written returns X on the
written bits. The design never uses such a read, because forwarding and leaf
patching cover it for the picked bank and V1 drops the other banks' data,
and the testbench fails on any X at an output.

Update pipeline
---------------

Three lanes share one forwarding network. As in the decoder of *An FPGA
Implementation of (3,6)-Regular Low-Density Parity-Check Code Decoder*
(Zhang and Parhi, section 4, check node processing), the write-back address
is the read address delayed by the loop depth. Here the deficit is read in
V0 and written back in V2.

- The head-return lane takes one head return per cycle. It writes the head
  field, clears the outstanding bit and updates the class engine. An empty
  return sets the empty-pending bit and clears the engine's cached
  backlogged bit, unless the VOQ is fresh. In that case a notification has
  overtaken the return, and the VOQ stays backlogged with the notified
  length. The lane never touches the eligibility macro.
- The event lane takes one event per cycle: notifications, credits,
  configuration, sweep words, credit clears and deferred backlogged clears. A
  notification writes the head field, sets the fresh bit, writes its
  backlogged bit to the macro, cancels its empty-pending bit and sets the
  summary bit of its leaf word. It does all of this whether or not the
  empty-pending bit was set, because a fetch may have cleared the summary bit
  while the empty-pending bit masked the VOQ. A credit writes its bit with
  the mask, and a grant also sets the summary bit. When the
  eligibility write port is otherwise free, the lane writes the pending
  backlogged clears of one leaf word in one masked write.
- Leaf fetch. Each engine holds up to four leaf words in word slots, the
  oldest in slot 0 and the others fetched ahead in fetch order. A word is
  held in one slot only. While a slot is free, the engine fetches a word
  that the summary marks and that no slot holds and no fetch is bringing
  in. Words changed since their last fetch go first, and each group is
  taken in order from the word after the last one fetched. A visit can be
  taken from any slot with a candidate, so a word change costs no visit. A
  fetched word is patched with each eligibility write issued in or after
  its read cycle before the engine adopts it. A write that lands at the
  read edge is overlaid from a registered copy, and a write in the data
  cycle is overlaid on the landing word and snooped into the slot that
  holds that word. The outstanding and empty-pending bits are taken straight
  from the maps. A fetch that finds nothing backlogged, credited and not
  empty pending clears the summary bit, and so does an engine that retires
  its word from slot 0 for the same reason, so that a stale bit costs no
  fetch. A notification or a grant for the word in the same cycle wins, and
  a notification or grant accepted earlier is already in the fetched word
  through the patching. An engine never requests the word that slot 0
  retires in the same cycle, since its bit clears at that edge. Where a
  notification or a grant keeps the bit set, the word is fetched again in a
  later cycle.
- The leaf-fetch arbiter gives the eligibility read port to a configuration
  read of table 3 first and then to the engines in class order, the highest
  first, as the grant stage does. The fetch that a notification makes for
  an idle engine is that engine's request, so it never overtakes a higher
  class. A class therefore waits only for higher classes' fetches and for
  configuration reads, which Table 9 row J of the interface leaves out of
  its bound. Serving the engines in rounds was tried and dropped, because a
  round let lower classes' fetches delay the top class's words.
- The visit lane takes one visit per cycle. V0 is the visit arbiter (strict
  priority over the engines with a free lookahead place), the winner's
  find-next-set from the round-robin pointer and the set of the outstanding
  bit. V0 drives the read address of the deficit and head banks. Each engine
  finds whether its candidate is charged for its open turn and whether the
  class holds another backlogged and credited VOQ, and the lane registers
  the winner's. V1 passes the bank mux, reads the quantum, looks up the
  VOQ's fresh and prepaid bits by its number, applies the DRR rule and
  writes the lookahead entry. The lookups run beside the bank read, which
  takes longer, and they see a notification that passed the event lane in
  the V0 cycle. V1 clears the fresh bit, and a notification in the same
  cycle wins. V2 writes the deficit back, clears the prepaid bit of a visit
  that sent, clears the outstanding bit if the visit sent nothing, and
  returns the turn's outcome to the engine. V1 takes forwarded deficits
  from V1 and V2 of earlier visits to the same word.
- The grant stage G0 picks by strict priority over the engines' head entries,
  pops the winner and loads the command register.

A credit withdrawal, and each credit-clear event of a fabric reset, also
removes the VOQs that it uncredits from the lookahead entries and from V0 and
V1. It clears the outstanding bit of each VOQ that it removes there and of no
other. A VOQ whose command has left, or leaves from the grant stage in the
withdrawal's own cycle, stays outstanding until its head return, so a new
grant cannot bring a second command ahead of that return. A removed visit has
stored nothing. A removed entry has stored its deficit, so it sets the VOQ's
prepaid bit, and the next visit that sends does not charge the packet again
(section DRR rule). A withdrawal that passes the event lane in cycle T can still
release a command that is on ``cmd_data`` in cycle T+1, and never one from
T+2. From the fabric pins to the event lane it takes one fabric cycle and
three core cycles, 5.1 ns at best and 7.5 ns at worst without contention,
and one core cycle more when it loses the event arbiter. The interface
document gives the resulting bound at the pins.

.. list-table:: Port use per cycle, at most one read and one write per macro
   :header-rows: 1
   :widths: 20 40 40

   * - macro
     - read
     - write
   * - deficit bank
     - visit, or a configuration read of table 1 or 2
     - visit write-back, sweep
   * - head bank
     - visit, or a configuration read of table 1 or 2
     - head return or notification, taking turns on a clash, sweep
   * - eligibility
     - leaf fetch, or a configuration read of table 3
     - notification, credit, sweep, credit clear, or one word of deferred
       backlogged clears

A configuration read of table 1 or 2 enters V0 as a pseudo-visit ahead of
every engine, and a read of table 3 takes the eligibility read port ahead of
every leaf fetch. Every configuration packet therefore reaches its response
in a fixed number of cycles once the event lane has taken it.

The fresh map replaces a deficit clear at notification, so the deficit banks
have a single writer in operation and a notification does not wait on them.

Class engines and the grant loop
--------------------------------

Each engine walks its class's 128 destinations in four leaf words of 32. Its
round-robin pointer runs through the word in slot 0, and the other slots
are searched from their first bit. The visit goes to the first slot that
has a candidate, counted from the slot after the last one visited. The
engine counts its entries and its visit in V1 against
``LOOKAHEAD_ENTRIES``.

The VOQs of a class take their turns in rounds. A round holds one turn of
every backlogged and credited VOQ of the class (section DRR rule). Each slot
keeps three bits per VOQ:

- served, the VOQ's turn of this round is over,
- charged, the VOQ has had its quantum for the turn that is open,
- next served, once served, the VOQ's turn of the next round is over too.

A VOQ that is backlogged, credited, not empty pending and not outstanding is
a candidate of this round while it is not served. A served VOQ is a
candidate of the next round while it is not next served, and it is taken
only when the engine has no candidate of this round. So a VOQ can run at
most one round ahead of the others, and only in cycles that the round's own
turns leave empty. V2 returns each visit's outcome to the slot that holds
the word: it sets the charged bit, and when the turn is over (the visit sent
nothing, or left a deficit of zero or below) it sets the served bit of a
turn of this round, and clears the charged bit for the next turn, or the
next served bit of a turn of the next round. An empty head return ends a
turn that has had its quantum in the same way, also when a notification
has refilled the VOQ before the return. Otherwise a VOQ that the QM refills
before each empty return would start every visit fresh with a positive sum
and keep one turn open for ever.

The round ends when no backlogged and credited VOQ of the class, outstanding
or not, has a turn of this round open, and one that is not outstanding can
take its next turn. The turns of the next round then become this round's:
each served bit takes the next served bit, and the charged bit stays set
only for a turn of the next round that is still open. Each slot also keeps
a round parity that toggles at each new round, because an outcome arrives
two cycles after V0. In each cycle the outcome and an empty head return are
applied first, matched by the parity before any toggle of that cycle, and a
new round then moves the updated bits. An outcome of the next round whose
parity no longer matches belongs to this round, and an outcome of this round
whose parity no longer matches is dropped. A round can only end with a
visit of this round in flight when it ends early (below), and at most one
round ends between a visit and its outcome.

Waiting for the slowest turn keeps the byte shares, because a VOQ whose turn
spans several head-return loops gets them before the others start another
round. It would leave a cycle without a visit when at least one VOQ is
ready and every ready VOQ has finished both its turns, while another VOQ
waits on its head return in the middle of its turn. The round then ends at
once, in the same cycle the visit goes to one of those VOQs and starts its
turn of the round after the new one, and the VOQ still in its turn takes
the new round's quantum at its next visit. So a ready VOQ is always
visited, and the rate under the throughput clause does not depend on the
turn lengths. The candidates take visits in turn: the visit goes to the
first slot with a candidate counted from the slot after the last one
visited. A VOQ whose turn has not started is therefore not held back by
long turns in other words of its class. In its own word it can wait for
the turns of VOQs at lower bits, unless the word is in slot 0, within the
bound of one round.

Slot 0 is retired only when no VOQ of its word is backlogged, credited and
not empty pending. A refetch would start the word's turns again and could
give its VOQs a second turn in the round, so a word that still has such a
VOQ is held, whatever its turns and head returns. A class has four words and
the engine four slots, so holding a word never keeps another word out. Later
slots are visited in place meanwhile. No refetch is needed, because the
slot's copy is kept current from the eligibility writes and from the live
outstanding and empty-pending maps.

The four-slot rule dates from commit 8b5e4cf. Before it, slot 0 was evicted only when
no slot had a candidate, and a word could be fetched again while a slot
still held it. The withdrawal run (now r6_r9_s2_s6_withdraw) then found cycles without a command
while the top class held four VOQs able to send, because the four slots held
words 0, 2, 0 and 3 while word 1 had eligible VOQs. The assertion
``no_word_twice`` in the engine checks that no word sits in two slots, or in
a slot and in a fetch at once.

We use four slots instead of a current and one prefetched word. Two
prefetch slots gave 81% of the cycles on single-packet VOQs, and three
failed the loop test with four VOQs in four different words.

The grant loop is G0's pop together with V0. A pop frees a lookahead place,
the engine wins the visit arbiter, finds the next candidate and sets its
outstanding bit, all in one cycle. The loop covers the strict-priority pick
across eight classes, the choice between this round's candidates, the next
round's and those that have finished both turns, find-next-set over each
slot's 32-VOQ word from its pointer, the choice of slot, and the set of the
outstanding bit. Its timing budget is derived under Timing budgets.

DRR rule
--------

The deficit is a signed 16-bit byte count that saturates at -32,768 and
32,767. A quantum is 12 bits in units of 8 bytes, so it runs from 8 to 32,760
bytes. Configuration refuses 0. The reset value is 2,048 (16,384 bytes),
which covers the longest head length of 16,383 bytes.

Each VOQ takes one turn per round of its class (section Class engines and
the grant loop). A turn starts with the VOQ's first visit for it, which adds
one quantum. The VOQ then sends one packet per visit while its deficit stays
positive, and comes back after each head return. A VOQ sends one packet per
visit because its next head length is unknown until the head return. A
visit does the following:

- The base is the stored deficit. If the VOQ is fresh, a positive deficit is
  dropped and a negative one is kept, as in ordinary DRR, where an emptied
  queue loses its credit but here can also owe a debt. When no other VOQ of
  the class is backlogged and credited, the debt is waived as well and the
  base is zero.
- If the VOQ is fresh or not yet charged for its turn, the quantum in bytes
  is added to the base and the sum saturates. Otherwise the sum is the base.
- If the VOQ is prepaid, it sends its head packet, the new deficit is the
  sum, and the prepaid bit is cleared.
- Otherwise, if the sum is positive, the VOQ sends one packet of its head
  length, and the new deficit is the sum less the length, saturated. A
  zero-length packet takes the whole sum, so its new deficit is zero.
- Otherwise the new deficit is the sum, and nothing is sent.

A visit that sends leaves the VOQ outstanding until its head return. If the
new deficit is positive, the turn goes on and the VOQ is offered again in
the same round. Otherwise the turn is over. A round that ends early while a
turn goes on leaves the positive deficit in place, and the VOQ's next visit
adds the new round's quantum to it.

Whether another VOQ of the class is backlogged and credited is taken from
the engine in V0. It is so when a word slot holds another VOQ whose cached
backlogged and credited bits are set and which is not empty pending, or when
the summary marks a word of the class that no slot holds. A summary bit can
stay set for a few cycles after its word drains, until a fetch clears it, so
the debt is waived only once the class has settled.

Three consequences matter:

- With every quantum of a class at or above the head lengths of its VOQs,
  every visit sends. A turn starts at -(L - 1) or above, where L is the last
  length sent, so adding the quantum gives a positive sum. The reset value
  covers every length.
- The first visit after a notification into an idle class sends, because
  the debt is waived, so the latency bound holds for every quantum and
  length.
- A VOQ that empties after every packet still pays its debt while its class
  is contended, so equal quanta give equal shares whatever the arrival
  pattern. A withdrawal never charges a packet twice.
- Every turn ends. A send of L bytes lowers the deficit by L, a
  zero-length send leaves zero, and a turn starts at 32,767 or below, so a
  turn holds at most 32,767 packets. A backlogged, credited VOQ that is not
  outstanding is visited within the round of its class, which holds one
  turn of each other VOQ of the class. Its wait is therefore bounded by
  those turns and by the cycles that higher classes take.

A send leaves at least 1 - 16,383 = -16,382, so the lower bound is never
reached. The upper bound acts when a round ends early while a turn goes on
and the next quantum lands on top of the remainder, for example with quanta
above 16,384 bytes.

Latency
-------

Latency from a notification into an idle, credited VOQ, without contention:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - stage
   * - 0
     - notification at the west pins, captured in the intake register
   * - 1
     - E0: head write, backlogged bit write, fresh bit, leaf fetch of the
       VOQ's word for the idle engine
   * - 2
     - fetched word, patched with the new backlogged bit, adopted by the
       engine
   * - 3
     - V0: visit arbiter, find-next-set, macro read address
   * - 4
     - V1: bank mux, DRR, lookahead entry
   * - 5
     - G0: class pick, command register
   * - 6
     - command valid at the east pins

That is six cycles against the specification's limit of eight, for any
quantum and length, because the first visit into an idle class always
sends. The latency run
measures 6. If the engine already holds the VOQ's word, the fetch drops out
and the command is at the pins at cycle 5. If the engine is busy without the
word, it is there at cycle 7. The line cards' credit timing fixes the limit,
so no stage can be added to absorb timing trouble.

Throughput
----------

One grant per cycle holds while the top backlogged class has at least
``LOOKAHEAD_ENTRIES`` VOQs that have each been backlogged, credited and not
awaiting their head return for R cycles or more (R = 5, from the loop
below), and all 128 quanta of the class cover the head lengths of its VOQs.
A VOQ whose head return has just been accepted is commanded R cycles later
at the earliest, so the clause counts it only after that. The reset quantum
covers every length. Under that configuration every visit sends (section
DRR rule), so the clause asks nothing of the deficits.

Quanta below the packet lengths are legal and set weights, but then a turn
can start in debt and cost a visit that sends nothing. The rate is then
printed and not bound.

A visit reaches a grantable entry two cycles after V0, so two places are in
flight at full rate. Four places leave two for a late fetch or a word
change. The outstanding bit is set in V0, so a VOQ can be visited
again only after its head return. With q the QM turnaround, from the command
at the east pins to the head return at the west pins, the loop is as
follows:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - step
   * - t
     - V0 visits VOQ x and sets its outstanding bit
   * - t+1
     - V1 writes the entry
   * - t+2
     - G0 pops the entry, at the earliest
   * - t+3
     - command at the east pins
   * - t+3+q
     - head return at the west pins
   * - t+5+q
     - next V0 of x, at the earliest

One VOQ therefore takes at most one grant every R + q cycles, with R = 5.
Four deep VOQs alone in a class with q = 1 give 4/6 of the cycles, and a
steady grant per cycle needs at least 5 + q such VOQs in the class. With one dequeue
outstanding per VOQ no design can do better, because the next head length is
known only after the head return. The workload run holds the top class at the
clause's condition. The r5_s4_loop run measures 66.7% at q = 1 and 49.9% at
q = 3, as N / (R + q) predicts for N = 4, and its round-rate cases 66.7% at
q = 1 for every length from 100 to 16,383 bytes.

When the classes above drain, a lower class becomes the top class. Its
words are fetched while the classes above still drain, because no engine
spends the read port on the word that it retires (section Update pipeline),
so the clause holds across the hand-over. The r5_s4_loop run checks the hand-over
under the six-cycle rule below, in one fixed case after a core reset and 40
random ones, and prints the longest gap from the last empty head return
above to the next command of the new top class.

On single-packet VOQs every cycle in which the clause's condition has held
for six cycles must carry a command, and the rate over the window is
printed. The r4_rates run measures 79.8% on the RTL of commit b8a6522,
77.3% on commit e2378f6, 77.0% on commit bf949bc and 80.8% on commit 8b5e4cf. The
differences lie in cycles where fewer than four such VOQs were settled at
the ports.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - mode
     - ``core_clk``
     - ``fabric_clk``
     - ``scan_en``
   * - ``func``
     - 850 MHz, 1.176 ns
     - 625 MHz, 1.600 ns
     - 0
   * - ``shift``
     - 200 MHz, 5.0 ns
     - 200 MHz, 5.0 ns
     - 1

The two functional clocks are asynchronous to each other. ``core_clk`` enters
at the middle of the north edge and feeds one tree for the flops and the
eighteen macro clock pins (``rclk``, ``wclk``). ``fabric_clk`` enters at the
west edge and clocks only the credit input register and the FIFO's write
side.

The crossings are the FIFO's Gray pointers, the FIFO data read by the core,
and the reset handshake in both directions. Each pointer and handshake bit
passes a two-flop synchronizer. Each crossing has a ``set_max_delay`` of
1.176 ns, the specification's bound, with clock skew left out. We do this
rather than declare false paths, so the bits of one pointer arrive within one
core period and the receiver never sees two steps at once.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous at the pins. Each passes
a reset synchronizer of its domain, and the flops reset synchronously
behind it, because ASAP7's scan flops have no reset. The QM is reset with the
core.

A few flops have no reset:

- the stages of both reset synchronizers,
- the synchronizer that carries the fabric reset request into the core,
- the synchronizer that carries the handshake answer back,
- the write-pointer synchronizer, whose read side stays in reset until the
  cleared pointer has arrived.

- A core reset alone clears the core's flops and starts a 64-cycle sweep that
  writes zero to every word of the deficit and head banks and to the
  backlogged half of the eligibility words. The credited half is kept,
  because the fabric still holds those grants. The credit FIFO keeps its
  entries, since its pointers reset only with the fabric reset, and the core
  drains it after the sweep.
- A fabric reset alone resets the fabric side and flushes the FIFO through
  the handshake. The fabric's credit state is lost with its reset, so while
  the core sees the reset it issues credit-clear events through the event
  lane, one per leaf word, round the 32 words. A command for a VOQ credited
  before the reset therefore stops however long the reset is held. Once the
  handshake has ended, the core clears all 32 words once more, and it
  drains the FIFO only after the last of them, so a grant accepted after the
  reset is not cleared.
- At power-up both resets act. The sweep and the clear events together leave
  no VOQ backlogged or credited.

Each ready stays low while the logic behind it is in reset or sweeping.
``qm_notify_ready`` also stays low from shortly after a fabric reset until
the last clear event after it has passed, so the clears have the event lane
alone. At
power-up the credited half of the eligibility memory is unknown until then,
and a leaf fetch for a notification would take in those bits.
``qm_head_ready`` is not closed by a fabric reset. The sweep and the clear
events pass the event lane like other events, so they cannot be overwritten
by an event in flight. The interface document gives
the ready timing, the outcome of overlapping resets and the first transfer
after each reset.

Scan and clock gating
---------------------

The block has full scan with nine chains, eight on ``core_clk`` and one on
``fabric_clk``, so no chain mixes clocks. ``scan_in[7:0]`` and
``scan_out[7:0]`` are the core chains, and bit 8 is the fabric chain. The
chains are stitched in placement order after global placement. In runs r11
and r15 each core chain holds 1,408 or 1,409 flops and the fabric chain 133, so one
load takes about 7.0 us at 200 MHz. Resets act through
the flops' data path, so shift is not disturbed by them. The macros are not
on the chains.

Clock gates are the kit's integrated clock gate behind a wrapper, with the
test enable on ``scan_en`` so that gated flops shift. They sit on
register groups that change one word at a time or rarely, such as the quantum
table rows, the words of the three maps, and the engines' leaf words and
entries. The macros use their own read and write enables on an ungated clock.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - part
     - flops
     - logic cells
     - instances
   * - quantum table, 128 x 12
     - 1,536
     -
     -
   * - three VOQ maps, 3 x 1,024
     - 3,072
     -
     -
   * - eight class engines, ``LOOKAHEAD_ENTRIES`` = 4
     - 2,100
     -
     -
   * - pipelines, intake, synchronizer, grant stage
     - 2,300
     -
     -
   * - total, rough count from the plan
     - 9,000
     - 22,000
     - 31,000
   * - first synthesis, ``LOOKAHEAD_ENTRIES`` = 4, RTL before the fourth
       word slot
     - 8,465
     - 35,717
     - 52,475
   * - run r01, ``LOOKAHEAD_ENTRIES`` = 4, RTL with four word slots
     - 9,046
     - not broken down
     - 59,800
   * - synthesis of commit 8b5e4cf, ``LOOKAHEAD_ENTRIES`` = 4, one slot
       per word
     - 9,046
     - not broken down
     - 65,022
   * - run r11, commit bf949bc, DRR turns, prepaid map
     - 11,404
     - not broken down
     - 84,054

The first synthesis counts 52,475 instances, among them 8,465 flops, 35,717
logic cells, 8,008 inverters, 146 buffers, 128 clock gates and the nine
macros. Run r01 synthesizes the RTL with four word slots per engine, with
the slow LVT cells, at each legal value of ``LOOKAHEAD_ENTRIES``. The
simulator runs the twelve testbench runs on the same RTL at each value up to
4.

.. list-table:: Size and rate by ``LOOKAHEAD_ENTRIES`` (run r01)
   :header-rows: 1
   :widths: 12 12 12 12 52

   * - value
     - cells
     - registers
     - area, um2
     - one grant per cycle in the workload run
   * - 2
     - 56,418
     - 8,694
     - 9,797
     - no, cycles without a command while the top class held two VOQs able
       to send (workload, core_reset, r4_rates, r6_r9_withdraw and config
       fail)
   * - 3
     - 59,132
     - 8,870
     - 10,118
     - no (workload, r4_rates, r6_r9_withdraw and config fail)
   * - 4
     - 59,800
     - 9,046
     - 10,173
     - yes, all twelve runs pass
   * - 5
     - 62,982
     - 9,222
     - 10,566
     - not run
   * - 6
     - 65,808
     - 9,398
     - 10,948
     - not run

We set ``LOOKAHEAD_ENTRIES`` to 4, the smallest value that keeps one grant
per cycle. Each step adds 176 registers, 22 in each engine. A larger value
would make the throughput clause ask for more eligible VOQs, so the chosen
value also fixes the workload run's condition.

Commit 8b5e4cf grows the synthesized netlist from 59,526 to 65,022 cells
and from 10,173 to 10,667 um2, with the same 9,046 registers. The added
logic finds the words that no slot holds, with and without slot 0, and
restarts a pass in place.

Commit bf949bc, which carries the second review's DRR rule, grows the
netlist to 84,054 cells with 11,404 registers (run r11). The charged bits of
four slots per engine, the served bits of the fourth slot and the prepaid
map add about 2,300 flops, and their outcome, restart and shift logic and
the debt waiver's test add the rest.

The mended RTL of commit e2378f6 synthesizes to 95,044 cells with 12,422
registers (run r45). The next-served bits of four slots per engine add
1,024 flops, and the choice between this round's candidates, the next
round's and those that have finished both turns, with the round's end and
the empty head return's end of a turn, adds most of the other 9,300 cells.
The leaf-fetch mend of commit b8a6522 removes the retirement's second word
choice from each engine, and synthesis gives 93,479 cells (run r47).

The planned size of 48,000 instances is corrected to about 95,000. The
rough count missed four things:

- The four word slots per engine add about 1,000 flops and their logic.
  They are needed for the full rate on sparse leaf words and for the rate
  on single-packet VOQs. Holding each word in one slot and restarting a
  pass in place adds about 5,500 cells more.
- The DRR turns need round state per slot and the prepaid map, about 3,300
  flops and their logic.
- Registers are kept by name and polarity for sign-off.
- The scan-compatible flops of the kit have only a QN output, which puts
  about 8,000 inverters behind them.

The specification's limits set 64,000 cells, and the locked ceiling is 1.5
times that, 96,000. The count of 95,044 is above the setting and within the
ceiling.

Floorplan
---------

The outline is drawn from the synthesized netlist by the floorplan script,
so it follows the RTL. Runs r11 and r15 place the RTL of commit bf949bc and
start from the same synthesis:

.. list-table:: Area at the start of placement (runs r11 and r15)
   :header-rows: 1
   :widths: 60 40

   * - item
     - um2
   * - nine macros at their abstract size, 8.36 x 28.00 um
     - 2,106.7
   * - 84,054 cells at the kit's areas
     - 10,974.6
   * - total
     - 13,081.3

At 54% starting utilization, counting macros with cells, the core needs
13,081 / 0.54 = 24,224 um2. A 2:1 core gives a height of the square root of
24,224 / 2, or 110.1 um. Snapped to the 0.270 um rows and 0.054 um sites, the
core is 408 rows by 4,076 sites, 220.104 x 110.160 um (24,247 um2, 54.0%). A
margin of 2.16 um on each side makes the die 224.424 x 114.480 um. The RTL
of commit 8b5e4cf gave a core of 199.152 x 99.630 um the same way.

The outline joined the specification's limits with the RTL of commit
bf949bc, and it stays fixed since. The flow takes the rows and sites from
its settings, and the floorplan check holds the core to them and the
utilization at the floorplan to 54% within 1.5 points. The mended RTL of
commit b8a6522 synthesizes to 93,479 cells and 10,710 um2, so the core
starts at 52.9% (run r47). Synthesis may use the kit's small AND-OR-invert
cells. One of them takes a flop's enable and reset in a single gate with
an inverted output, and the ``DFFHQN`` flop's own inverted output gives the
value back. With only the larger AND-OR cells, each such flop needed an
inverter as well, and the RTL of commit e2378f6 came to 12,180 um2 and 58.9%. The
other small cells stay barred, as in the kit's own flow, to keep the pins
sparse.

Each column stacks the head bank of one index over the deficit bank of the
same index, with a gap of 8.64 um between them (8.72 um once snapped to rows).
The columns stand in two pairs that face each other across a shared channel:
the west column of a pair is mirrored about its vertical axis (``MY``), so
its pins face east, and the east column keeps the master's pins on the west
(``R0``). Both deficit banks of a pair are also turned upside down (``R180``
and ``MX``), which puts their read data pins at the top, next to the gap, where
the head banks' read data pins are too. A channel therefore holds the pins,
drivers and first bank mux of two columns, and the read data of a pair
leaves it as one bus. The write data and masks come from the lane registers
of the update pipeline, 96 flops in all, which the banks share. The eligibility macro stands east of the
pairs with its pins east, facing the class engines. Each macro has a 2.16 um
halo.

A channel is 8.64 um wide between the two columns, which leaves 4.32 um of
cells between the halos, and the pairs stand halo to halo, 4.32 um apart.
The pair pitch is then 2 x 8.36 + 8.64 + 4.32 = 29.68 um, and snapping to
sites moves a macro by up to 0.04 um. The band starts 5% of the core width
in from the west edge, which leaves 8.8 um of rows west of the first
column's halo. The quantum table fills them and the rows below the deficit
banks (753 and 740 of its 1,536 flops in run r37, and 43 in the band).
Intake, update pipeline and visit lane sit in the band's channels
and in the rows above and below the stacks, next to the banks that they
read and write, so the class engines and the VOQ maps, three quarters of
the cell area, have the whole east of the block.

Up to run r31 the channels were 12.96 um wide and the pairs 8.64 um apart,
a band 17 um longer. The placer then filled the wider channels with map and
engine logic as well, whose wires crossed the macros on M6, the only
horizontal layer over them, and most of the global route's last tracks
over the macros were theirs (run r31). The narrower band gives that logic
the room east of the eligibility macro (run r32).

.. list-table:: Regions, west to east, in die coordinates (run r37)
   :header-rows: 1
   :widths: 20 15 65

   * - region
     - x, um
     - content
   * - west strip
     - 2.16 to 13.18
     - intake beside the west pins, quantum table below it, in 8.8 um of
       rows and the first column's halo
   * - macro band
     - 13.18 to 80.88
     - columns 0 and 1 at 13.18 and 30.19 um, columns 2 and 3 at 42.82 and
       59.83 um, eligibility macro at 72.52 um; quantum table in the rows
       below the deficit banks, update pipeline and visit lane in the
       channels and in the rows between the stacks
   * - east
     - 80.88 to 222.26
     - VOQ maps, bitmap logic, eight class engines, grant stage

During global placement the band is held to 70% density, counted with the
macros, up to one channel past the eligibility macro, and a 4.32 um strip
beyond that macro's pin edge is kept free, so that its 210 pins can fan
out. The placer also gets the router's 25% layer reserve and aims at 80%
of the remaining capacity. At 90%, the setting up to run r31, the wide
AND-OR cells of the VOQ maps' word reads packed the tightest areas to just
over what detailed routing can fill on some draws.

The scan chains and the ``scan_en`` tree are built on the result of global
placement, and the port buffers are put in after them. Up to run r33 they
were built on a placement by wire length alone, and the timing-driven
placement that followed moved the flops away from the chain order and the
``scan_en`` groups. Built on the final placement, the scan hops sum to
29,361 um in place of 49,333 um, the ``scan_en`` leaf nets to 6,477 um in
place of 12,185 um, and the port buffers stand at their pins. The first
global route of run r37 then left no track over the reserve, with the
tightest area at 98% of what detailed routing can fill (runs, record of runs
r34 to r37). Each chain runs through the flops west of the macro band's
east edge first and then through those east of it, so that it crosses the
eligibility macro once, on M6. Lanes across the whole width made 49 scan
hops over that macro, and now 6 do (run r40).

At 52.9% the first global route of the RTL of commit b8a6522 leaves 122
tracks over the reserve, with the tightest area at 106% of what detailed
routing can fill and no edge short of tracks (run r47; 51 tracks at 105%
for the RTL of commit e2378f6 in run r45). The route stage therefore stops
only where an edge is short of tracks. Detailed routing leaves three
end-of-line violations on M2 at one flop pin, which the router's exact
solver cannot open. The ECO gives the cells named in such violations a site
of room on each side, the placer shifts a neighbour, and the nets whose pins
moved are routed again with no violation (runs r45 and r47).

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 10 12 66

   * - edge
     - pins
     - layer
     - ports
   * - west
     - 88
     - M4
     - ``qm_notify_*``, ``qm_head_*``, ``fab_credit_*``, ``fabric_clk``,
       ``fabric_rst_n``
   * - east
     - 33
     - M4
     - ``cmd_valid``, ``cmd_data``
   * - north
     - 21
     - M5
     - ``core_clk`` at the middle of the edge, ``core_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``

The pin placer orders the pins along their edges next to their port
registers, and the routed database gives the final order. The west edge
holds one pin per 1.1 um, a small share of its M4 tracks.
Signals route on M1 to M7. M8 and M9 belong to the chip's power grid, and no
chip signal crosses the block.

Power grid and IR drop
----------------------

Our grid has M1 and M2 followpins on the row rails, vertical M3 straps over
the rows, horizontal M6 straps, and vertical M7 straps that are the block's
supply pins. Over each macro, M5 straps cross the macro's M4 rails, which
run west to east at 1.536 um per net, and connect to them.

.. list-table:: Grid (run r32)
   :header-rows: 1
   :widths: 15 20 65

   * - layer
     - width, um
     - pitch per net
   * - M1, M2
     - 0.018
     - followpins on each rail
   * - M3
     - 0.090
     - 5.4 um over rows
   * - M5
     - 0.120
     - 1.08 um over macros
   * - M6
     - 0.160
     - 5.4 um
   * - M7
     - 0.544
     - 5.4 um, VDD and VSS side by side

The first layout had M5 every 2.16 um over the macros, M6 straps 0.288 um
wide and M7 every 10.8 um. Its drop sat on the macros, so the M5 straps over
them and the M7 straps were doubled, which take vertical tracks that the
route can spare. M6 carries the horizontal signals that run short first, so
its straps were narrowed (runs, record of runs r13 to r15).

Up to run r31 the core straps over the rows were on M5, 0.120 um wide. Each
one reached the M2 rails through a via stack at every rail, and the stacks'
M4 pads took about four of the nine M4 tracks that the router's reserve
leaves a gcell along each strap pair, so nine in ten of the global route's
last tracks in the rows lay at those pairs (run r27). On M3 a strap meets
the rails directly and climbs to M6 only where it crosses an M6 strap, so
M4 keeps its tracks. An M3 strap is thinner and narrower, but the drop over
the rows is well below the drop over the macros, which sets the block's
figure (see Sign-off results).

IR drop is analysed at the typical corner, 0.70 V, where the specification's
2% per rail is 14.0 mV. The chip's grid and our grid are in series, so their
drops add and the limit is shared out:

.. list-table:: IR budget per rail (plan)
   :header-rows: 1
   :widths: 60 20 20

   * - level
     - share
     - mV
   * - chip, from its bumps over M9 and M8 to our M7 straps
     - 1.0%
     - 7.0
   * - block, from our M7 straps to cell and macro pins
     - 1.0%
     - 7.0
   * - total, the specification's limit
     - 2.0%
     - 14.0

The load is 9 x 1.5 mW = 13.5 mW for the macros, which the specification
assumes active, plus about 13 mW of logic and clock. The second figure is an
estimate from 9,000 flops at about 0.95 fJ of clock-pin energy per cycle,
about 9 pF of clock net, and logic at 10% activity. That is about 27 mW, or 38 mA per rail. The macros
draw 2.1 mA each, 9.2 uA/um2 over their area, six times the logic's density,
so a macro column is the worst place.

The M7 straps are fed where they cross the chip's M8 straps of the same net,
which run every 20 um per net (integration notes, section Power). With the
kit's layer resistances, the worst path runs over a macro column:

.. list-table:: Block drop over a macro column (estimate)
   :header-rows: 1
   :widths: 70 30

   * - part
     - mV
   * - M7 strap between two M8 feeds, about 70 uA/um over 20 um
     - 2.6
   * - M6 straps between M7 straps
     - 1.0
   * - M5 straps over the macros between M6 straps
     - 0.3
   * - vias and followpins
     - 0.3
   * - total, against the block's 7.0
     - 4.2

Over plain rows the same estimate gives about 2 mV. These figures are the
plan and rest on the 1.5 mW assumption and a logic estimate. The sign-off
takes each macro at its model's power plus 1.5 mW, 7.7 mW in the workload
rather than the 1.5 mW planned, so the measured drop is higher than this
estimate: run r47 gives 1.17% on VDD and 1.09% on VSS, 0.17% above the
block's share (see Sign-off results). What it leaves for the chip is
given in the Integration notes, section Power.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - item
     - value
     - budget left
   * - setup and hold uncertainty
     - 35 ps and 10 ps, every clock and mode
     -
   * - ``qm_`` inputs
     - 470 ps input delay
     - 671 ps to the port register
   * - ``qm_`` readies, ``cmd_`` outputs
     - 590 ps output delay
     - 551 ps from the clock pin
   * - ``fab_`` inputs and ``fab_credit_ready``
     - 800 ps, half the fabric period
     - 765 ps
   * - every port in shift
     - 2.0 ns input and output delay
     - 2,965 ps
   * - crossings
     - ``set_max_delay`` 1.176 ns
     -
   * - drivers and loads
     - ``BUFx4_ASAP7_75t_L``, 10 fF
     -
   * - derates
     - 5% on cells and nets, 10% on the macros
     -
   * - corners
     - SS 0.63 V 100 C setup and hold, FF 0.77 V 0 C hold, TT 0.70 V 25 C
       power and IR
     -
   * - threshold voltage
     - SLVT at most 28% of instances, LVT free
     -

Each port has a register next to its pin, and the output budgets
include the clock's insertion delay to that register. The minimum input delay
is 0, so at FF an input path must be longer than its port register's
insertion delay plus hold. The west port registers sit on a short branch of
the tree to keep the hold buffers few.

The flow repairs hold beyond these budgets in two places that sign-off does
not ask for. It times the slow and fast corners in one session, so the
ports' budgets count from one reference register for both, while sign-off
times each corner alone from the register nearest that corner's own mean
arrival. Once the global routes stand, the flow therefore takes the ports'
minimum delays 15 ps below zero. Its ECO also pads every end to 3 ps,
because its extraction and sign-off's parted by 2 ps at one end. Both were
set from the misses of runs r34 and r35.

The macro has a typical view only, so we derate it by 10% at all corners,
and the two budgets below are estimates.

.. list-table:: SRAM read path, macro to engine (estimate)
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - core period
     - 1,176
   * - setup uncertainty
     - -35
   * - macro clock to output, 218 typical plus 10%
     - -240
   * - setup of the capturing scan flop at SS
     - -30
   * - skew between macro clock pins and engine flops
     - -40
   * - left for the 4:1 bank mux, forwarding mux, DRR and wires
     - 831

.. list-table:: Grant loop, entry flop to macro read address (estimate)
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - core period
     - 1,176
   * - setup uncertainty
     - -35
   * - clock to output of the entry flops at SS
     - -65
   * - macro address setup, 50 typical plus 10%
     - -55
   * - skew between engine flops and macro clock pins
     - -40
   * - left for the pick, pop, visit arbiter, find-next-set and the wire to
       the band
     - 981

The write-back and the forwarding compare run back across the band to the
macros' write pins, inside the same V1 and V2 budgets.

.. list-table:: Layout results so far
   :header-rows: 1
   :widths: 12 38 50

   * - run
     - design
     - result
   * - r02
     - placement of an earlier RTL, core 184.95 x 92.61 um at 53.9%
     - worst setup slack +71.6 ps in ``func`` and +101.1 ps in ``shift``,
       TNS 0
   * - r03
     - route of the r02 placement
     - 0 detailed-route violations, setup +52.0 ps at SS, hold +11.1 ps at
       FF, port skew 16.0 ps, clock skew 28.7 ps, clock slew 29 ps,
       ``core_clk`` latency 227 to 247 ps, 3,570 hold buffers
   * - r04
     - placement of the full RTL, 59,526 cells, core 194.508 x 97.200 um at
       54.0%
     - worst setup slack +47.4 ps in ``func`` and +140.7 ps in ``shift``,
       TNS 0
   * - r10
     - route of the first version of the DRR turns, 84,613 cells
     - setup +52.5 ps at SS and hold +12.3 ps at FF (flow), 0 detailed-route
       violations
   * - r11
     - route of commit bf949bc, 84,054 cells, core 220.104 x 110.160 um at
       54.0%, 64% after routing
     - setup +19.0 ps at SS and hold +13.5 ps at FF (flow), 0 detailed-route
       violations, 2,921 hold buffers. Global routing left 1,821
       gcell-edges over capacity below the band, which detailed routing
       cleared
   * - r15
     - the same RTL on the floorplan of commit f1f1690 (facing column pairs
       at the west edge), 98,975 instances
     - setup +25.3 ps at SS and hold +5.4 ps at FF (flow), 0 detailed-route
       violations, 214 hold buffers from the clock tree and 1,180 from the
       route stage. Global routing leaves 20 tracks over the router's
       reserve and no area above what detailed routing can fill
   * - r25
     - the same, with hold repaired to just under zero on the global routes
     - setup +24.3 ps at SS and hold +1.9 ps at FF (flow), 0 detailed-route
       violations, 250 hold buffers in the layout. Global routing leaves 20
       tracks over the reserve, and 15 after the repair
   * - r32
     - the same RTL with channels of 8.64 um, core straps on M3 and the
       placer aimed at 80% of the routing capacity
     - setup +24.8 ps at SS and hold +3.1 ps at FF (flow), 0 detailed-route
       violations, 377 hold buffers in the layout. Global routing leaves 5
       tracks over the reserve with the tightest area at 100%, and 3 to 21
       on seven placement draws
   * - r37
     - the same, with the scan chains and ``scan_en`` tree built on the
       final placement, and the flow's port and ECO hold margins (runs r34
       to r36 were its failed steps)
     - setup +13.9 ps at SS and hold +5.1 ps at FF (flow), 0 detailed-route
       violations, 1,479 hold buffers in the layout. Global routing leaves
       no track over the reserve with the tightest area at 98%, and 0 to 14
       on seven placement draws
   * - r45
     - the mended RTL of commit e2378f6 with the small AND-OR-invert cells,
       95,035 cells, 53.2% at the floorplan
     - setup +29.5 ps at SS and hold +5.0 ps at FF (flow), 3 detailed-route
       violations at one pin, which the ECO clears, 1,411 hold buffers in
       the layout. Global routing leaves 51 tracks over the reserve with the
       tightest area at 105%
   * - r47
     - the RTL of commit b8a6522, whose leaf fetch no longer takes the word
       that slot 0 retires, 93,470 cells, 52.9% at the floorplan
     - setup +14.2 ps at SS and hold +6.6 ps at FF (flow), 3 detailed-route
       violations at one pin, which the ECO clears, 1,615 hold buffers in
       the layout. Global routing leaves 122 tracks over the reserve with
       the tightest area at 106%

Every path that starts or ends at a macro uses the typical model with the
10% derate, so its slack at SS and FF is an estimate. Run r06 routes and
checks the RTL that followed r04, and its results are given below.

Sign-off results
----------------

Run r47 signs off the routed layout of the RTL of commit b8a6522, whose
leaf fetch no longer takes the word that slot 0 retires, built from a clean
clone of commit 13457d5: the frozen outline at 52.9% utilization, the
floorplan and grid of release 1.2, the scan chains built on the final
placement and crossing the macro band's east edge once, synthesis with the
small AND-OR-invert cells, and an ECO that gives room to the cells at
routing violations (runs r40, r45 and r47). Every check of the sign-off
passes. Run r48 repeats it from a clean checkout of commit ba07e3c with the
release bars, and that commit is release 1.6. Release 1.5 (runs r45 and
r46) laid out the RTL before that mend at 53.2% with setup +38.2 ps at SS,
hold +4.9 ps at FF and 1,411 hold buffers.

.. list-table:: Sign-off results (run r47)
   :header-rows: 1
   :widths: 40 60

   * - item
     - result
   * - setup slack, ``func``
     - +25.2 ps at SS, +254.3 ps at TT, +317.5 ps at FF
   * - setup slack, ``shift``
     - +174.0 ps at SS, +461.5 ps at TT, +620.3 ps at FF
   * - hold slack
     - +6.5 ps at FF, +12.8 ps at TT, +24.9 ps at SS, in both modes
   * - ``core_clk``
     - mean insertion delay 245.2 ps at SS, port skew 9.7 ps, clock slew
       31.1 ps
   * - DRC, LVS, router violations
     - 0, pass, 0
   * - cells at synthesis, placed cells, utilization
     - 93,470 (93,023 without buffers and ties), 111,840, 52.9% at the
       floorplan and 63.4% in the final layout
   * - hold buffers in the layout
     - 1,615: 632 from the clock tree, 487 from the route stage, 496 from
       the ECO
   * - global route
     - 122 tracks over the reserve, tightest area at 106%, no edge short
   * - core, die
     - 220.10 x 110.16 um, 224.42 x 114.48 um (25,692 um2)
   * - wire length
     - 1,005,574 um
   * - power, workload run
     - 75.4 mW, of which 55.9 mW in the macros (estimate)
   * - static IR drop
     - 1.17% (8.18 mV) on VDD, 1.09% (7.64 mV) on VSS (estimate)
   * - mutants caught
     - 28 of 30 overall, 16 of 20 in control logic

The worst drop sits at a clock buffer beside the deficit bank of column 1
(VDD) and on that bank itself (VSS). It was 1.50% and 1.52% on the first
floorplan (run r12), and the denser M7 straps and M5 straps over the macros
brought it to 1.06% and 1.05% (run r25). The core straps on M3 and the
narrower band raised it by 0.02% and 0.04% (run r32). It is 1.17% and
1.09% on the layout of run r47, 0.17% above the block's planned share of
1.0%. The chip keeps 0.83% (Integration notes,
section Power). The plan analyses the drop at TT, as the budget table
states. Taken at SS, 0.63 V and 100 C, the workload drew 71.5 mW and the
drop was 1.33% on VDD and 1.35% on VSS at the same macros (run r32), within
the limit but 0.35% over the block's share at that corner. No later run took
it again.

In run r37, 1,116 of the 1,479 hold buffers sat on scan hops between
neighbouring flops: 307 from the clock tree, 14 from the route stage and 795
from the ECO. The chains follow the final placement, so the hops are short
(the ones buffered at the clock tree were 1.5 um long at the median) and the
clock's spread between neighbours decides their hold. The route stage put
114 of its buffers on the ports, for the flow's 15 ps port hold margin. The
ECO found 16 ends within its 3 ps margin on extracted parasitics and yet put
in 927 buffers, so its repair padded far more ends than its margin asked
(runs, record of runs r34 to r37). Run r47 did not split its 1,615 buffers
by hop.

The macro power is the clock-pin energy of the macro's Liberty model plus
the 1.5 mW per macro that the limits add. The macro has a typical model
only, so the macro power, the total and the IR drop are estimates, and the
drop is pessimistic against the requirement's 1.5 mW per active macro. The
activity comes from a simulation without cell delays, so glitch power is
left out.

Some checks are partial. The DRC deck ran on 56 of the die's 276 windows,
and 37,469 markers in 11 rules that stock blocks break too were not judged
(run r47).
The kit has no LVS deck, so the layout's metal and vias were traced to the
cell pins and no device was extracted, and the macros were taken as their
LEF pins. Equivalence was checked with ``scan_en`` at 0 only.

The first floorplan of this RTL was signed off in run r12 (setup +30.4 ps
at SS, hold +13.0 ps at FF, 101,744 placed cells, IR drop 1.50% and 1.52%).
The design of commit 8b5e4cf was signed off before the second review (run
r08: setup +58.0 ps at SS, hold +9.4 ps at FF, 65,013 cells, IR drop 1.45%
and 1.46%). Its first full run (r06, RTL of commit 9cf3172) had failed on a
missed grant, on 12 unread reserved input bits and on the credit FIFO's
crossings, which were not listed yet.

Verification
------------

The specification and a reference model come before the RTL. The reference
model is written in Python at transaction level. It holds each VOQ's head,
deficit, fresh, outstanding, backlogged and credited state and the quanta,
applies the DRR rule and the ordering rules of the interface document, and
answers configuration reads.

The self-checking testbench is written from the specification and the
interface document by someone other than the RTL's author. It runs on the
RTL, on the synthesized netlist and on the routed netlist. The workload run
prints ``FIGURE grant_rate_pct`` over its measured window and gives the
activity for power. The latency run prints its worst idle latency once as
``FIGURE idle_latency_cycles``. Both fail the bench when one grant per cycle
or the eight-cycle bound is missed, so the routed netlist's gate simulation
shows them too. Other runs print their rates under their own names, so the
grant-rate figure comes from the workload alone.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - workload
     - top class held at the throughput clause's condition, VOQs spread over
       all four leaf words and over sparse words, no configuration in the
       window
   * - latency
     - idle latency over lengths up to 16,383 and quanta down to 1; then, in
       every class, a busy engine's own fetch behind an idle engine's fetch
       of another class (7 cycles, 8 when that class is higher) and a head
       return in a held word (5 cycles), each bound to the exact edge of the
       next command
   * - core_reset
     - core reset alone in mid-traffic, credited state kept, transfer in the
       first cycle after the reset
   * - fabric_reset
     - fabric reset alone in mid-traffic, credit clears and their window,
       grant in the first cycle after the reset
   * - r1_s1_order
     - notification before, after and in the same cycle as the empty head
       return of the same VOQ; then a notification that only cancels an
       empty-pending bit after a fetch cleared the summary bit
   * - r2_s3_quantum
     - deficits after long runs with saturation and debt, DRR byte shares
       against the model; then 128 VOQs at 2:1 quanta, whose byte ratio and
       one grant per cycle are bound, and the reset quantum at 1,500 bytes;
       then a visit that starts a new round while an outcome of the old one
       is in flight, and a retirement of word 0 under an outcome of slot 3,
       70 commands in an order worked out from the rounds, next-round turns,
       slot order and leaf fetch, and two candidates whose order must
       survive a retirement of word 0 within one round
   * - r4_rates
     - single-packet VOQs, bound wherever the clause's condition holds, and a
       credit burst at the full fabric rate, which must keep one grant per
       cycle
   * - r5_s4_loop
     - two chains of VOQs in each of four leaf words, each VOQ replaced by a
       neighbour as it is served, at one grant per cycle; then exactly
       ``LOOKAHEAD_ENTRIES``
       deep VOQs in the only backlogged class at a fixed q, rate against the
       loop's prediction; then the round rate at five lengths and under
       random traffic; then the hand-over of the top class to a lower class
       whose VOQs settled while the classes above drained, held to the
       six-cycle rule
   * - r6_r9_s2_s6_withdraw
     - withdrawals that remove a charged entry, deficit and prepaid bit read
       back; withdrawal and fabric reset after a command has left, no
       second command before the head return; withdrawal on the word being
       fetched, withdrawals against entries of every class and visits in
       flight, last command in the window
   * - r7_s5_deficit
     - notification into a bank under continuous visits to that bank,
       deficit checked by configuration read; then a VOQ that empties after
       every 9,216-byte packet against an equal deep VOQ, equal bytes bound,
       and the waived debt's idle latency
   * - config
     - every table and kind, quantum write of 0, reserved kind, response
       order, response against the command slot
   * - random
     - random notifications, head returns, grants, withdrawals, quantum
       writes and reads on 48 VOQs, QM turnaround 1 to 8
   * - fabric_reset (cases added)
     - deep VOQs through fabric resets held 4 and 200 fabric cycles and a
       train of eight short resets, no command on a lost credit after edge
       G, and service after a new grant
   * - random (cases added)
     - every VOQ notified twice in random order, then one word of class 1
       beside busy classes with grants and withdrawals; a class waits no
       longer than row J allows for a command while lower classes are served
   * - r5_s4_loop (cases added)
     - four deep VOQs at q = 1 at five lengths, 4/6 of the cycles at each;
       then 10 to 30 VOQs of one class with random traffic under the clause
   * - r2_s3_quantum (cases added)
     - 16 deep VOQs with 512- and 1,536-byte packets and equal quanta,
       equal bytes within 5%; then four deep VOQs on the same bits of each
       leaf word of class 5, all with 512-byte packets and equal quanta, so
       that every slot holds VOQs with turns of three visits, equal bytes
       within 5%
   * - r7_s5_deficit (cases added)
     - six VOQs with zero-length packets beside three with 100-byte packets,
       every VOQ served in every window of 2,000 cycles; then six VOQs
       refilled ahead of each empty head return beside a deep VOQ, which
       is served throughout

A unit bench drives the update pipeline alone at its own ports
(``make unit-bench``, both simulators, part of CI). It checks the head-return
lane's rule against fresh and not fresh VOQs, for empty and non-empty
returns, and the turn-taking of a head return and a notification on one head
bank, with the head field read back through the bank read port. It exists for
control mutant 102, which no legal input at the block's pins reaches (Known
weaknesses).

A checker bound into the block (``make visit-checks``) runs with the twelve
testbench runs and checks at every visit that the VOQ is backlogged and
credited in the eligibility macro, is neither outstanding nor empty-pending,
owes no head return, and reads a valid head equal to its last notified or
returned length.

Our own scripts add a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset, and
a flat timing run. Every testbench run passes in both simulators on the RTL
of commit b8a6522 with ``LOOKAHEAD_ENTRIES`` = 4. Figures in this document
that name no run, testbench run or commit are plan values or estimates.

Known weaknesses
~~~~~~~~~~~~~~~~

These were found by runs, probes or reasoning and are not fixed:

- Byte shares follow the quanta only while each VOQ's turn fits in a round
  of its class. A probe with 16 deep VOQs of class 4 on destinations 0, 8,
  ..., 120, so all on head bank 0, with 512- and 1,536-byte packets and
  equal quanta, gave a byte ratio of 0.444. There, six cycles of
  ``qm_head_ready`` low at the start, where notifications and head returns
  met on that bank, put the testbench's return stream five returns behind,
  and at one command per cycle it never caught up. Every head return came 9
  cycles after its command, against a turnaround of 2 to 4, so each
  512-byte VOQ could send only once in 14 cycles. The rounds then ended
  early by the rule above, and the 1,536-byte VOQs took the other cycles,
  which gives 4/9 exactly. The same VOQs spread over two head banks had
  their returns 4 cycles after the command and a ratio of 1.000 (run r44). The engine
  keeps one grant per cycle rather than wait for turns that the loop holds
  back, and the case is not in the bench.
- The debt waiver reads the summary, which can stay set for a few cycles
  after a word drains, so right after the class empties a fresh VOQ may keep
  its debt and need more than one visit.
- Two of the 30 mutants drawn over all modules survive, and four of the
  20 control mutants (run r47). Control mutants 99 (class 3), 103 (class 7)
  and 109 (class 2) change the order in which an engine fetches its free,
  changed leaf words when two or more wait at once. No bench case checks
  that order, because the documents do not fix the cycle in which a
  configuration read or a credit holds back a fetch, which such a case
  needs.
  Mutant 25 (the reset value of a cached credited bit in a
  slot that is not valid yet) is proved equal to the RTL over its module by
  ``make mutant-proofs``, which the sign-off's own proof did not settle, so
  the sign-off still counts it. Mutant 16 (a FIFO entry left uncleared in a
  fabric reset) is proved to change no output under the interface's rule
  on clocks and resets by ``make mutant-miter``, by model checking in three
  parts joined by an argument over the block's wiring (run r21); the proof
  takes the synchronized resets as asserted from the first edge and so
  leaves out the two edges in which the reset synchronizers are unknown.
  The equivalence checker cannot prove it, since no pairing of the
  registers holds after the flush (run r20), and the sign-off still counts
  it. Control mutant 102 (a head return taken as empty when it meets a fresh
  VOQ) is reached by no legal input at the block's pins: the queue manager
  notifies only a VOQ that it holds empty, so such a VOQ's outstanding
  return is always empty. That rests on the interface's rule, on two
  properties of the block that the bench checks at every command it samples
  (no command for a VOQ that is not backlogged, none before the head return
  of the VOQ's last command), and on the block's own gating of visits. A VOQ
  is visited only while it is backlogged, not outstanding and not
  empty-pending, and a visit sends only on a valid head, so no legal
  notification can fall between the visit that clears the fresh bit and its
  command. The two checked properties alone would not exclude that case. A
  checker bound into the block checks the gating at every visit of every
  testbench run against the VOQ maps and the eligibility macro (``make
  visit-checks``), and found no exception in 74,045 visits of the twelve
  runs on the RTL of commit bf949bc (run r30), nor in 171,651 visits on the
  mended RTL (run r42).
  No proof covers any of the three premises. The mutant does change the
  update pipeline's own behaviour, which this document specifies, and the
  unit bench fails on it in both simulators (``make mutant-unit``, run r29:
  a non-empty return for a fresh VOQ leaves the notified length in the head
  field). So the mutant has a directed case at the unit's ports, while its
  invisibility at the block's pins stays reasoning, and the sign-off's own
  bench, which drives the block only, still counts it.
- The first global route at 52.9% leaves 122 tracks over the router's 25%
  reserve, with the tightest area at 106% of what detailed routing can
  fill, though no edge is short of tracks, and detailed routing leaves
  three end-of-line violations at one flop pin, which the ECO clears (run
  r47). The release 1.3 layout of the old RTL had no track over the reserve
  (run r37). Placement draws other than the flow's own were not tried on
  the mended RTL.
- The layout holds 1,615 hold buffers, 632 from the clock tree, 487 from
  the route stage and 496 from the ECO, which found one end within its
  3 ps margin (run r47), against 377 in release 1.2. In run r37, 1,116 of its 1,479
  sat on scan hops between neighbouring flops, which the chains' order on
  the final placement has made short, and the ECO's repair put in 927 for
  16 ends within its 3 ps margin, so it padded far beyond what its margin
  asked, and why is not known. Ordering the chains after the clock tree, so
  that each hop runs toward an earlier clock, would meet most of those hops
  without buffers, and has not been tried.
- The SS Liberty model gives the ``qm_`` inputs' setup 37.9 ps and their
  hold 34.3 ps more slack than flat timing (run r47), within the views
  check's 60 ps tolerance. The model is optimistic there, so the chip must
  keep to its budgets.
- The static drop, 1.17% on VDD and 1.09% on VSS at TT, is within the 2%
  limit but above the block's planned share of 1.0% (run r47), and at SS it
  was 1.33% and 1.35% on the layout of run r32. The worst points are at the
  deficit bank of column 1, whose power rests on a typical-only model plus the 1.5 mW per
  macro that the limits add.
- A power-up whose fabric reset passes with fewer fabric edges than the
  interface asks can flush the credit FIFO before the core side sees the
  reset. The read pointer then keeps its power-up value, and the
  block can pass a credit event that the fabric never sent (run r20, trace
  of the model checker). The interface's reset rule excludes this case.
- Within the reset rule, a fabric reset whose request meets the answer of
  the previous handshake while that answer is still high flushes the credit
  FIFO before the core side sees the new request. Where the input took a
  credit between the two handshakes, the synchronizer can then hand the core
  the cleared entry, a withdrawal of VOQ 0 that the fabric never sent, until
  the new request reaches the core a few core edges later. The model
  checker found this after a power-up fabric reset followed at once by a
  second one and shortly by a third (run r21). The intake does not take it
  in that trace: the previous handshake set its pending credit clear, which
  holds the FIFO for at least 32 core edges after the core last saw a fabric
  reset (proved over the intake, run r21). That the block never takes such
  an entry rests on this reasoning; the proof over the whole credit path had
  no answer (run r21).
- The class 4 order case of r2_s3_quantum checks 70 commands against an
  order worked out from the documents' rules with a cycle model that the
  repository does not keep. It catches a stale round parity only in the
  word that moves from slot 3 to slot 2, because word 0 retires once, and its first VOQ was moved off the others'
  head bank, because the documents leave the winner of a bank clash to the
  history since the core reset.
- The latency run no longer reaches the word chosen after a retirement,
  because words are now held while they have an eligible VOQ, so the
  order of changed and unchanged words in a fetch is not tested.
- The hand-over case of r5_s4_loop that follows a core reset holds each
  VOQ's turnaround at one value from 1 to 4 cycles, since most draws did
  not bring the lost cycles out before the leaf-fetch mend. A later change
  of the block's timing could let that case pass unseen, and the 40 random
  hand-overs then remain.
- The priority cases of the random run cannot see the cycles that row J leaves out
  (higher classes' leaf fetches, events ahead on the event lane), so its
  check is stricter than the bound, and it passes.
- In classes with several VOQs the bench checks the deficit only where the
  interface fixes it, and masks it where the turn structure leaves it open.

RTL freeze
----------

The RTL was first frozen at commit 8b5e4cf. The second review's findings
S3, S5 and S6 changed the DRR rule, so the RTL is frozen again at commit
bf949bc. A later RTL change needs a reason from a report, a review finding
or a failing test.
