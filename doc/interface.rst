VOQ scheduler interface
=======================

The scheduler takes three streams at its west edge and drives one at its east
edge. The queue manager (QM) sends non-empty notifications and configuration
packets on one stream and head-length returns on another. The fabric interface
sends credit grants and withdrawals on its own clock. All dequeue commands
and configuration responses leave on the command stream at the east
edge, at most one per core cycle.

A VOQ number is {class[2:0], destination[6:0]}, so bits 9:7 are the class and
bits 6:0 the destination. Class 7 has the highest priority. Lengths are in
bytes and 14 bits wide (0 to 16,383). The block has 1,024 VOQs, 128
destinations times 8 classes.

Cycle counts in this document are counted between rising edges of the named
clock. An event "at edge n" is sampled at that edge. Where a count depends on
the RTL, the text gives the rule and Table 9 holds the number.

Ports
-----

.. list-table:: Table 1. Ports
   :header-rows: 1
   :widths: 22 6 6 8 8 50

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 850 MHz (1.176 ns)
   * - ``core_rst_n``
     - in
     - 1
     - none
     - north
     - core reset, active low, asynchronous at the pin
   * - ``fabric_clk``
     - in
     - 1
     -
     - west
     - fabric credit clock, 625 MHz (1.600 ns), asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - none
     - west
     - fabric reset, active low, asynchronous at the pin
   * - ``qm_notify_valid``
     - in
     - 1
     - core
     - west
     - notification or configuration packet valid
   * - ``qm_notify_ready``
     - out
     - 1
     - core
     - west
     - block can take a notification or packet
   * - ``qm_notify_data``
     - in
     - 32
     - core
     - west
     - Table 2 or Table 3
   * - ``qm_head_valid``
     - in
     - 1
     - core
     - west
     - head return valid
   * - ``qm_head_ready``
     - out
     - 1
     - core
     - west
     - block can take a head return
   * - ``qm_head_data``
     - in
     - 32
     - core
     - west
     - Table 4
   * - ``fab_credit_valid``
     - in
     - 1
     - fabric
     - west
     - credit grant or withdrawal valid
   * - ``fab_credit_ready``
     - out
     - 1
     - fabric
     - west
     - block can take a credit
   * - ``fab_credit_data``
     - in
     - 16
     - fabric
     - west
     - Table 5
   * - ``cmd_valid``
     - out
     - 1
     - core
     - east
     - a command or response is on ``cmd_data``, no backpressure
   * - ``cmd_data``
     - out
     - 32
     - core
     - east
     - Table 6 or Table 7
   * - ``scan_en``
     - in
     - 1
     - none
     - north
     - shift enable and test enable of the clock gates, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - both
     - north
     - chain inputs, bits 7:0 on ``core_clk``, bit 8 on ``fabric_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - north
     - chain outputs, low in the RTL and the synthesized netlist

The chains are stitched after placement, so ``scan_out`` carries chain data
only in the placed and routed netlists. A functional testbench must not check
``scan_out``.

Handshake
---------

The three input streams use valid and ready:

- A transfer takes place at a rising edge of the port's clock at which valid
  and ready are both high.
- Once the source raises valid, it holds valid and data unchanged until the
  transfer.
- Ready is driven from flops and never waits for valid. The block may lower
  ready in any cycle. It does so when a skid buffer or the credit FIFO is
  full, when the event lane is busy, in reset and sweep, and on
  ``qm_notify_ready`` while the credit clears of a fabric reset run.
- The command stream has no ready. The east side must take each cycle in
  which ``cmd_valid`` is high. ``cmd_data`` carries no meaning while
  ``cmd_valid`` is low, but it is never unknown after reset.

The QM must keep these rules, and the testbench's QM model must keep them too:

- It sends a notification only for a VOQ that it holds empty, that is, one
  that has not been notified since the core reset, or one for which it has
  sent, or is about to send, an empty head return.
- It sends one head return for each dequeue command, at the earliest
  one cycle after the command was sampled at the east pins. We call the number
  of cycles from the command at the east pins to the head return at the west
  pins the QM turnaround q, so q is at least 1. Head returns of different VOQs
  may come in any order.
- It sends no head return for a command issued before a core reset, because
  the QM is reset with the core.

The fabric may send grants and withdrawals for any VOQ in any order. The block
applies them in the order accepted. A grant for a credited VOQ and a
withdrawal for an uncredited VOQ change nothing.

Packet formats
--------------

.. list-table:: Table 2. Notification on ``qm_notify_data``
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31:30
     - kind, 00
   * - 29:24
     - ignored
   * - 23:10
     - head length of the VOQ's first packet
   * - 9:0
     - VOQ

.. list-table:: Table 3. Configuration packet on ``qm_notify_data``
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31:30
     - kind, 01 write, 10 read, 11 reserved
   * - 29:26
     - tag, returned in the response
   * - 25:24
     - table (Table 8)
   * - 23:14
     - index, bits above the table's size are ignored
   * - 13:12
     - ignored
   * - 11:0
     - write data, ignored by reads

.. list-table:: Table 4. Head return on ``qm_head_data``
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31:25
     - ignored
   * - 24
     - empty, the VOQ has no packet left after the dequeue
   * - 23:10
     - next head length, ignored when empty is 1
   * - 9:0
     - VOQ

.. list-table:: Table 5. Credit on ``fab_credit_data``
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 15:11
     - ignored
   * - 10
     - credited, 1 grants, 0 withdraws
   * - 9:0
     - VOQ

A credit sets or clears the VOQ's credited state, which then persists across
dequeues.

.. list-table:: Table 6. Dequeue command on ``cmd_data``
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31
     - 0
   * - 30:28
     - class, equal to VOQ bits 9:7
   * - 27:24
     - zero
   * - 23:10
     - length, the VOQ's head length when it was visited
   * - 9:0
     - VOQ

.. list-table:: Table 7. Configuration response on ``cmd_data``
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31
     - 1
   * - 30
     - error
   * - 29:26
     - tag of the packet
   * - 25:24
     - table of the packet
   * - 23:0
     - data (Table 8), zero when error is set

Configuration
-------------

Configuration packets ride the notification stream and pass the event lane in
stream order with the notifications. Each packet gets one response,
and the responses leave in packet order. A response takes the cycle's command
slot, so no dequeue command leaves in that cycle.

.. list-table:: Table 8. Configuration tables
   :header-rows: 1
   :widths: 8 20 30 42

   * - table
     - index
     - write
     - read data, unused bits zero
   * - 0
     - quantum, index[6:0] destination
     - data[11:0] is stored and returned in the response's [11:0]. A value of
       0 is refused with the error bit, and the table keeps its value.
     - [11:0] quantum in units of 8 bytes, 2,048 (16,384 bytes) after a
       core reset
   * - 1
     - deficit, index[9:0] VOQ
     - refused with the error bit
     - [15:0] stored deficit in bytes, two's complement. [16] fresh, [17]
       outstanding, [18] empty pending, [19] prepaid
   * - 2
     - head, index[9:0] VOQ
     - refused with the error bit
     - [13:0] head length, [14] head valid. A command leaves it unchanged.
       An empty head return clears it to zero, except for a fresh VOQ.
   * - 3
     - eligibility, index[9:0] VOQ
     - refused with the error bit
     - [0] backlogged bit in the eligibility memory, [1] credited bit, [2]
       summary bit of the VOQ's leaf word

A reserved packet (kind 11) changes nothing and gets a response with the error
bit set, its own tag and table bits, and zero data. Reads never fail.

A read sees every notification and packet accepted before it on the same
stream. Head returns and credits are applied on their own lanes, so their
order against a read is free. To read a settled value, the testbench leaves
all three input streams idle for 96 core cycles before it sends the read.
That covers a credit's window F behind a full FIFO and the deferred clears
of all 32 leaf words, which take two cycles a word.

The backlogged bit in table 3 can stay set for a while after an empty head
return, because the block clears it when the eligibility write port is free.
While it waits, table 1 shows empty pending. The summary bit must be set
whenever its leaf word holds a VOQ that is backlogged, not empty pending and
credited. Otherwise its value is free.

Scheduling seen at the ports
----------------------------

A VOQ is backlogged from its notification until an empty head return. It can
be granted when it is backlogged, credited and not outstanding. It is
outstanding from its dequeue command until its head return is applied. The
rules below hold for every quantum (1 to 4,095, in units of 8 bytes) and
length (0 to 16,383 bytes):

- A dequeue command carries the VOQ, its class and its current head length,
  taken from the notification or the last non-empty head return.
- A VOQ never gets a second command before its head return is accepted.
- Inside a class, destinations are served by deficit round-robin as the
  specification states it (section DRR rule). A VOQ takes one turn per round
  of its class, gets one quantum per turn and sends one packet per visit
  while its deficit is positive. A zero-length packet ends the turn with a
  deficit of zero, and an empty head return ends a turn that has had its
  quantum. A round ends when every backlogged, credited VOQ of the class has
  finished its turn, or at once when at least one VOQ is neither outstanding
  nor empty pending and every such VOQ has finished its turns of this round
  and the next. A fresh
  VOQ drops a positive deficit and keeps a debt, and the debt is waived only
  when no other VOQ of its class is backlogged and credited.
- The deficit after a command follows from the port traffic in these cases.
  A visit that starts from a deficit of zero or below, or of a fresh VOQ,
  adds 8 x quantum bytes, as often as needed until the sum is positive, and
  subtracts the length sent (a zero-length packet leaves zero). A visit of a VOQ that is not fresh and holds a
  positive deficit subtracts the length alone, when the VOQ is the only one
  of its class that is backlogged or outstanding, and it has met no
  withdrawal or credit clear since its last command. With other VOQs in the
  class such a visit may also add a quantum, because the round may have
  ended meanwhile, and the deficit is then known only within that choice.
  Once the VOQ is empty or uncredited and the streams have settled, table 1
  returns the deficit, except in the free cases of a withdrawal or a quantum
  write below.
- The waiver applies when no other VOQ of the block has been both
  backlogged and credited from 32 core cycles before the notification until
  the command. The debt is kept when another VOQ of the same class has been
  backlogged and credited through the whole of that span. In other cases the
  choice is free.
- Strict priority orders the classes. The grant stage picks the highest class
  that holds a grantable entry, so a class is passed over for a lower one
  only while it holds none. A notification that makes a VOQ backlogged and
  credited, while it is not outstanding, brings a command of its class to
  the east pins within J core cycles of the edge that accepts it (Table 9
  row J). The count leaves out cycles in which another event passes the
  event lane ahead of it, a higher class takes the command slot, a visit or
  a leaf fetch, a configuration packet takes one of them, or a visit of the
  class sends nothing. A grant counts in the same way from the core edge at
  which it passes the event lane (Table 9 row F), and a head return that
  leaves a VOQ ready needs no leaf fetch, so it comes within the same
  bound.
- Idle latency is at most 8 core cycles. It counts from the edge that accepts
  a notification for an idle, credited VOQ to the edge at which its command
  is sampled at the east pins, with no other event, entry or response in the
  way. Table 9 row D holds the measured value.

Throughput clause
~~~~~~~~~~~~~~~~~

One grant leaves per core cycle while the top backlogged class has at least
``LOOKAHEAD_ENTRIES`` VOQs that have each been backlogged, credited and not
awaiting their head return for R cycles or more (Table 9 row E), and all 128
quanta of the class, times 8 bytes, are at least the length of every packet
that its VOQs have sent or hold. A VOQ counts as credited from the last edge
of its grant's window F (Table 9 row F), because the grant crosses the clock
domains first. The reset quantum meets that for every length. Under such
quanta every visit sends. With smaller quanta the rate is not bound.

A VOQ can be granted again only after its head return. The specification
derives the loop (section Throughput). A VOQ granted once is visited again at
the earliest R + q cycles after its previous visit, so one VOQ takes at most
one grant in R + q cycles. A class whose only eligible VOQs are N deep VOQs,
with no other class backlogged, therefore gets N / (R + q) grants per cycle
when N is below R + q. For example, four deep
VOQs with q = 1 give 4/6 of the cycles. No scheduler that keeps one dequeue
outstanding per VOQ can do better, because the next head length is known only
after the head return. A steady rate of one grant per cycle needs at least
R + q such VOQs in the class.

Where requests meet
-------------------

Notification and empty head return of one VOQ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The QM can empty a VOQ and refill it before the empty head return reaches the
block, so the notification can arrive before, after or in the same cycle as
that head return. All three orders give one outcome. Both writes need the
same head bank, so the same cycle becomes one of the two other orders. The VOQ stays
backlogged, its head is {valid, notified length}, it is fresh, it is no
longer outstanding, and its next visit starts a turn as a fresh visit and
sends the notified length once the sum is positive. A head return for a fresh VOQ does not clear the head or
the backlogged state.

Head return and notification on one head bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Head state sits in four banks by destination bits 1:0, each with one write
port. When a head return and a notification need the same bank in one cycle,
one of them waits one cycle in its stream's skid buffer, and that stream's
ready falls only when the buffer is full. The first clash after a core reset
goes to the head return, and the two lanes then take turns. Both writes
land. For different VOQs the order is free. For the same VOQ the outcome is
the one above.

Credit withdrawal against entries and visits in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A withdrawal removes the VOQ from all lookahead entries and all visits in
the first two visit stages, and clears its outstanding bit for each one
removed and for no other. A command already chosen by the grant stage still
leaves, and that VOQ stays outstanding until its head return, whatever
withdrawals and grants follow. A removed entry or visit never produces a
command, so the QM sees nothing for it.

The VOQ keeps its head and backlogged state. A removed visit had stored
nothing. A removed entry had stored its deficit, so the VOQ becomes prepaid,
and its next visit that sends stores the sum without subtracting the length
again. Each packet sent is therefore charged once. The testbench cannot see
which case happened, so after a withdrawal the VOQ's deficit, fresh bit and
prepaid bit are free until its next command, and the deficit after that
command is either the value from the stored state, with or without one
quantum added, or the value of one charged visit. When the credit is granted
again, the VOQ is visited normally from the stored state.

The last command for a withdrawn VOQ is sampled at the east pins no later
than core edge F of Table 9. Edge 0 is the first core edge after the fabric
edge that accepted the withdrawal. For a credit accepted during a core reset
or its sweep, edge 0 is edge B. F holds for an empty credit FIFO and an
idle event lane. Under load, the window grows by at most two core cycles for
each credit ahead of the withdrawal in the FIFO (at most nine), and by one
cycle of arbitration. A command sampled later for a VOQ that has not been
granted again is an error.

Quantum write during a visit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A visit uses the quantum in force in its DRR stage (V1). A write applies to
every visit whose DRR stage falls in or after the cycle two before the one in
which the write's response is on ``cmd_data``. Earlier visits use the old
value.
Every visit that starts after the response has been sampled at the east
pins therefore uses the new value. One quantum serves the destination's VOQs
in all eight classes.

Configuration response and dequeue command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A response always wins the command slot. The grant stage holds its pick for
one cycle and nothing is lost. Each response costs one grant slot, so the
testbench leaves configuration traffic out of the windows in which it
measures the grant rate. A read of table 1 or 2 takes the memory read ahead
of every visit, and a read of table 3 takes it ahead of every leaf fetch, so
every packet's response follows Table 9 row H once the packet is on the
event lane. The wait for the event lane comes on top, and the testbench
allows 64 core cycles from acceptance to response.

Eligibility write and leaf fetch of one word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A leaf fetch can read an eligibility word in the cycle that a credit,
notification or deferred clear writes it. The memory model returns unknown
data on the written bits in that cycle, and a fetch misses every write made
after its read. The block patches the
fetched word with every write issued in or after the fetch's read cycle
before an engine uses it, so the outcome equals a fetch after the write. At
the ports this means that no command follows for a VOQ that the write made
ineligible (outside the window above), and no unknown value reaches an output.

Other meetings
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - grant and withdrawal of one VOQ close together
     - applied in the order accepted, the last one holds
   * - credit and notification on one eligibility word
     - both pass the event lane, one per cycle, with masked writes, so the
       order is free
   * - notification while an empty pending clear waits
     - the notification cancels the clear and the VOQ stays backlogged
   * - configuration read and visits of the same VOQ
     - the read returns the state of one cycle between acceptance and
       response, so the order is free
   * - configuration write and read of one entry
     - in packet order, the read returns the written value
   * - two visits of one VOQ
     - cannot happen, because the visit sets the VOQ's outstanding bit and
       the VOQ stays outstanding until its head return, or until V2 when
       the visit sent nothing

Resets
------

Each reset is asynchronous at its pin and synchronized inside its own domain.
A reset must be held for at least 4 cycles of its own clock, and both clocks
run during reset. From edge A of Table 9, counted from the first edge of the
port's clock at which its pin reset is sampled low, each ready behind that
reset is low. It stays low until the logic behind it is ready again. A
transfer accepted between the pin assertion and edge A is discarded with the
rest of the domain's state. ``cmd_valid`` is low from the core edge after
edge A of a core reset until the first command or response after it.

Core reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - state
     - after a core reset alone
   * - quantum table
     - 2,048 (16,384 bytes) for each destination
   * - deficit, head, fresh, outstanding, empty pending, prepaid
     - zero, the maps by the reset itself and the memories by a sweep that
       follows it (Table 9 row I)
   * - backlogged bits and summary
     - zero
   * - credited bits
     - kept, because the fabric still holds those grants
   * - credit FIFO
     - kept, and drained in order after the sweep
   * - lookahead entries, visits, command register
     - empty
   * - configuration packets accepted before the reset
     - dropped without a response

``qm_notify_ready`` and ``qm_head_ready`` stay low during the reset and the
sweep, and rise at edge B of Table 9. ``fab_credit_ready`` follows only the
FIFO's space, because the logic behind it is not in reset. The FIFO fills
while the core sweeps, and the credits accepted meanwhile are applied after
the sweep in the order accepted.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The fabric loses its credit state with its reset, so the block drops its own.
The credit FIFO is flushed, and credit-clear events pass the event lane, one
per leaf word, round the 32 words for as long as the core sees the reset.
Once the reset handshake has ended, all 32 words are cleared once more. Each
clear event clears the credited bits of its word and removes that word's
VOQs from the lookahead entries and visits as a withdrawal does. The last command for a VOQ credited before the reset is
sampled no later than core edge G of Table 9, counted from the first core
edge at which ``fabric_rst_n`` is sampled low, unless a new grant for it was
accepted after the reset.

``fab_credit_ready`` stays low during the reset and until the reset handshake
between the two domains completes, at fabric edge C of Table 9. A credit
accepted after the fabric reset is applied after the last clear event, so no
new grant is lost.

``qm_head_ready`` stays high. ``qm_notify_ready`` falls a few core cycles
after the fabric reset, once the reset has crossed into the core (Table 9
row A), and stays low until the last clear event has passed the event lane
(row B). The clears therefore have the event lane alone. A notification
accepted before ``qm_notify_ready`` falls is handled normally. A fabric reset
during the clear events starts them again after its own release, and row B
counts from that release.

Power-up and overlapping resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At power-up both resets must be asserted, and they may be released in either
order. Both then act. The sweep clears the core's memories, and the clear
events clear every credited bit after the sweep. The result is that no VOQ is
backlogged or credited, and all quanta are 2,048. ``qm_head_ready`` then
rises at edge B as after a core reset alone, and ``qm_notify_ready`` only
after the clear events (row B). When a fabric reset
overlaps a core reset or its sweep, the clear events run after the sweep. A
core reset that interrupts the clear events starts them again after its
sweep, so all credited bits are clear before the first credit accepted after
the fabric reset is applied.

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer accepted in the first cycle in which a ready is high again is
handled like any other:

- A notification accepted at core edge B for a VOQ that was credited before
  the core reset gets its command within the idle latency bound. The
  arbiter serves the two event sources in turn, so a credit drained from the
  FIFO can delay it by one cycle at most.
- A configuration read at core edge B returns the reset values above. A VOQ
  credited before the core reset reads credited 1 and backlogged 0.
- A grant accepted at fabric edge C takes effect after the clear events, and
  a VOQ that is backlogged then gets a command.

Cycle counts set by the RTL
---------------------------

The rules above are fixed. The numbers below are taken from the RTL. Where a
row names a testbench run, the simulator measured the value in that run, and
the other rows are derived from the pipeline. Edge 0 is the first edge named
in the row.

Where a fabric reset crosses between the clocks, rows A, B and C give
ranges. The count depends on the phase of the two clocks and, for a fabric
reset held fewer than 7 fabric cycles, on its length, because the reset
handshake runs from the fabric to the core and back.

.. list-table:: Table 9. Cycle counts set by the RTL
   :header-rows: 1
   :widths: 6 54 40

   * - row
     - count
     - value
   * - A
     - edges of the port's clock from the first edge with the pin reset
       sampled low to the first edge from which ready is sampled low
     - 2 for the QM readies on a core reset. ``fab_credit_ready`` passes the
       same two-flop synchronizer and falls at the same fabric edge on a
       fabric reset. On a fabric reset alone, ``qm_notify_ready`` is sampled
       low from 5 to 8 core edges after the first core edge with
       ``fabric_rst_n`` sampled low.
   * - B
     - core edges from the first edge with ``core_rst_n`` sampled high to the
       first edge with the QM readies sampled high
     - 66 for both readies after a core reset alone (2 synchronizer, 64
       sweep). After power-up, or a fabric reset inside a core reset,
       ``qm_head_ready`` 66 and ``qm_notify_ready`` 98. When a fabric reset
       overlaps a core reset or its sweep, or a core reset interrupts the
       clear events, ``qm_notify_ready`` rises at the later of 98 core edges
       after the core release and 37 to 41 core edges after the fabric
       release. After a fabric reset alone it rises 37 to 41 core edges after
       the first core edge with ``fabric_rst_n`` sampled high (core_reset,
       fabric_reset).
   * - C
     - fabric edges from the first edge with ``fabric_rst_n`` sampled high to
       the first edge with ``fab_credit_ready`` sampled high
     - 6 to 8 (fabric_reset). C holds whatever the state of the core
       domain.
   * - D
     - idle latency in core cycles, limit 8
     - 6 (latency)
   * - E
     - R, core cycles from a VOQ's visit to its next visit, less the QM
       turnaround q
     - 5 (r5_s4_loop, 66.7% at q = 1 and 49.9% at q = 3)
   * - F
     - last core edge at which a command for a withdrawn VOQ can be sampled,
       from the first core edge after the accepting fabric edge
     - 8. The withdrawal reaches the event lane 5.1 ns at best and 7.5 ns
       at worst after the fabric pins, and a command can follow one cycle
       later at most. The r6_r9_s2_s6_withdraw run holds every withdrawal to this
       bound, with the additions for load given above, and passes.
   * - G
     - last core edge at which a command for a VOQ credited before a fabric
       reset can be sampled, from the first core edge with ``fabric_rst_n``
       sampled low
     - 46. The core sees the reset by edge 8 (row A), and from the next
       cycle the clear events pass the event lane one per cycle, with at
       most three notifications accepted before ``qm_notify_ready`` fell
       between them. The last of the 32 words therefore passes by cycle
       8 + 1 + 3 + 32 = 44, and a command that passes in cycle T is on
       ``cmd_data`` in cycle T + 1 at the latest, as for a withdrawal. The
       clears run for as long as the reset is held, so the count does not
       depend on its length. The fabric_reset run measures 14 after a
       reset held for 4 fabric cycles and 28 after one held for 200.
   * - H
     - core edges from the accepting edge of a configuration packet to its
       response, event lane free
     - 4, event lane at edge 1, response register loaded at the end of
       cycle 2, grant stage in cycle 3, response at the pins at edge 4
   * - I
     - sweep length in core cycles
     - 64 (core_reset)
   * - J
     - core edges from the edge that accepts a notification for a VOQ that
       is credited and not outstanding to the first edge at which a command
       of its class is sampled at the east pins, not counting the cycles
       that section Scheduling seen at the ports leaves out
     - 10: event lane in cycle 1, up to four leaf fetches in cycles 2 to 5
       (the leaf fetch serves the engines in class order), then V0, V1,
       G0 and the pins in cycles 7 to 10. With the VOQ's word already held
       the command comes at edge 6 at most. The random run measures
       a worst wait of 5 cycles (run r47) from the edge at which the
       testbench counts a VOQ as settled.
