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
``fakeregfile_64x64`` two-port macros. At about 48,000 instances a partition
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
- Eight class engines run DRR across destinations. Each holds
  ``LOOKAHEAD_ENTRIES`` entries of {destination, length} for its next VOQs.
- The grant stage picks the highest class with an entry and issues one
  command (VOQ, class, length) per cycle to the east.
- The quantum table holds 128 quanta of 12 bits in flops, one per
  destination, written by configuration.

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
     - three 1,024-bit maps (outstanding, fresh, empty pending)
   * - bitmap
     - eligibility macro, summary, leaf-fetch arbiter with patching
   * - class engine, eight
     - current and prefetched leaf words (backlogged, credited, outstanding,
       served), round-robin pointer, find-next-set, lookahead entries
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
     - notified since the last visit, so the next visit reads the deficit as
       zero
   * - empty pending
     - 1,024 x 1
     - flops
     - empty head return seen, backlogged bit in the macro not yet cleared

The memory release withdrew the 128x64 two-port macro, which held the
deficits (two macros) and the head lengths (two macros). Each becomes two
64x64 banks. The bank mux grows from 2:1 to 4:1 and stays inside the SRAM's
own cycle, so the read path keeps its stage count. The setup script of the
run-time platform drops ``fakeregfile_128x64`` from every view, so a netlist
that still instantiates it fails to link.

A visit reads one deficit bank and one head bank of the same index, because
both are selected by destination[1:0]. Writes use the bit mask, so one 16-bit
field is written without reading its neighbours, and eligibility writes never
read first.

The kit's model of the macro has the wrong ports, so we keep our own behind
``voq_ram``. A read of a word in the cycle that it is written returns X on the
written bits. The design never uses such a read, because forwarding and leaf
patching cover it, and the testbench fails on any X at an output.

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
  notification writes the head field, sets the fresh bit, and sets the
  backlogged bit in the macro unless an empty-pending bit for it is still
  set, which it then cancels. A credit writes its bit with the mask. When the
  eligibility write port is otherwise free, the lane writes the pending
  backlogged clears of one leaf word in one masked write.
- Leaf fetch. Each engine prefetches the next leaf word that the summary
  marks while its current word still has set bits ahead of the pointer, so a
  word change costs no visit. A fetched word is patched with each
  eligibility write issued in or after its read cycle, and with the three
  maps, before the engine adopts it. A fetch that finds nothing backlogged
  and credited clears the summary bit, unless a write set it meanwhile.
- The visit lane takes one visit per cycle. V0 is the visit arbiter (strict
  priority over the engines with a free lookahead place), the winner's
  find-next-set over its 32-VOQ word from the round-robin pointer, and the
  clear of the served bit. V0 drives the read address of the deficit and
  head banks and reads the quantum and fresh bit. V1 passes the bank mux,
  applies the DRR rule, and writes the lookahead entry and the outstanding
  bit. V2 writes the deficit back and clears the fresh bit unless a
  notification set it after V0. V1 takes forwarded deficits from V1 and V2 of
  earlier visits to the same word.
- The grant stage G0 picks by strict priority over the engines' head entries,
  pops the winner and loads the command register.

A credit withdrawal, and each credit-clear event of a fabric reset, also
removes the VOQs that it uncredits from the lookahead entries and from V0 and
V1, and clears their outstanding bits. The interface document states the last
cycle at which such a VOQ can still release a command.

.. list-table:: Port use per cycle, at most one read and one write per macro
   :header-rows: 1
   :widths: 20 40 40

   * - macro
     - read
     - write
   * - deficit bank
     - visit, or a configuration read when no visit uses the bank
     - visit write-back, sweep
   * - head bank
     - visit, or a configuration read when no visit uses the bank
     - head return or notification, taking turns on a clash, sweep
   * - eligibility
     - leaf fetch, or a configuration read in a free cycle
     - notification, credit, sweep, credit clear, or one word of deferred
       backlogged clears

The fresh map replaces a deficit clear at notification, so the deficit banks
have a single writer in operation and a notification does not wait on them.

Class engines and the grant loop
--------------------------------

Each engine walks its class's 128 destinations in four leaf words of 32. Its
round-robin pointer runs through the current word, and find-next-set picks
the next VOQ that is backlogged, credited, not outstanding and not yet served
in this pass. The engine counts its entries and its visits in flight against
``LOOKAHEAD_ENTRIES``.

The grant loop is G0's pop together with V0. A pop frees a lookahead place,
the engine wins the visit arbiter, finds the next set bit and clears it, all
in one cycle. The loop covers the strict-priority pick across eight classes,
find-next-set over a 32-VOQ word from the pointer, and the clear of the
served bit. Its timing budget is derived under Timing budgets.

DRR rule
--------

The deficit is a signed 16-bit value that saturates at -32,768 and 32,767.
Quanta run from 1 to 4,095 bytes, configuration refuses 0, and the reset
value is 1,024. A visit does the following:

- It takes the stored deficit, or zero if the VOQ is fresh.
- It adds the destination's quantum and saturates the sum.
- If the sum is positive, the VOQ sends one packet of its head length. The
  new deficit is the saturated sum less the length, and the VOQ is
  outstanding until its head return.
- Otherwise the new deficit is the sum, and nothing is sent.

The first visit after a notification therefore always sends, whatever the
quantum and length. A VOQ sends one packet per visit, because its next head
length is unknown until the head return. A quantum below the packet length
sets a weight, and a VOQ in debt costs a visit that sends nothing.

A send leaves at least 1 - 16,383 = -16,382, so the lower bound is never
reached. The upper bound acts when the lengths stay below the quantum. With
quantum 4,095 and length 64 every visit adds 4,031, the ninth visit saturates
the sum, and the deficit then stays at 32,767 - 64 = 32,703.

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
quantum and length, because the first visit always sends. The rebank adds no
stage, so the figure is the same before and after it. The line cards' credit
timing fixes the limit, so no stage can be added to absorb timing trouble.

Throughput
----------

One grant per cycle holds while the top backlogged class has at least
``LOOKAHEAD_ENTRIES`` VOQs that are backlogged, credited, not awaiting their
head return and able to send.

A visit reaches a grantable entry two cycles after V0, so two places are in
flight at full rate. Four places leave two for a visit that sends nothing or
for a late fetch. A VOQ can be visited again only after its head return. With
q the QM turnaround, from the command at the east pins to the head return at
the west pins, the loop is as follows:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - step
   * - t
     - V0 visits VOQ x
   * - t+1
     - V1 writes the entry and sets the outstanding bit
   * - t+2
     - G0 pops the entry, at the earliest
   * - t+3
     - command at the east pins
   * - t+3+q
     - head return at the west pins
   * - t+5+q
     - outstanding bit clear in the map and in the engine
   * - t+6+q
     - next V0 of x, at the earliest

One VOQ therefore takes at most one grant every 6 + q cycles. Four deep VOQs
alone in a class with q = 1 give 4/7 of the cycles, and a steady grant per
cycle needs at least 6 + q such VOQs in the class. With one dequeue
outstanding per VOQ no design can do better, because the next head length is
known only after the head return. The workload run holds the top class at the
clause's condition, and the r5_loop run shows the rate the loop predicts.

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
a reset synchronizer of its domain, and all flops reset synchronously
behind it, because ASAP7's scan flops have no reset. The QM is reset with the
core.

- A core reset alone clears the core's flops and starts a 64-cycle sweep that
  writes zero to every word of the deficit and head banks and to the
  backlogged half of the eligibility words. The credited half is kept,
  because the fabric still holds those grants. The credit FIFO keeps its
  entries, since its pointers reset only with the fabric reset, and the core
  drains it after the sweep.
- A fabric reset alone resets the fabric side and flushes the FIFO through
  the handshake. The core then issues 32 credit-clear events through the
  event lane, one per leaf word, because the fabric's credit state is lost
  with its reset. It drains the FIFO again only after the last clear, so a
  grant accepted after the reset is not cleared.
- At power-up both resets act. The sweep and the clear events together leave
  no VOQ backlogged or credited.

Each ready stays low while the logic behind it is in reset or sweeping. The
sweep and the clear events pass the event lane like other events, so they
cannot be overwritten by an event in flight. The interface document gives
the ready timing, the outcome of overlapping resets and the first transfer
after each reset.

Scan and clock gating
---------------------

The block has full scan with nine chains, eight on ``core_clk`` and one on
``fabric_clk``, so no chain mixes clocks. ``scan_in[7:0]`` and
``scan_out[7:0]`` are the core chains, and bit 8 is the fabric chain. The
chains are stitched in placement order after global placement. With about
9,000 flops, a core chain holds about 1,100 flops and the fabric chain about
130 (estimates), so one load takes about 5.5 us at 200 MHz. Resets act through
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
   :widths: 50 25 25

   * - part
     - flops
     - logic cells
   * - quantum table, 128 x 12
     - 1,536
     -
   * - three VOQ maps, 3 x 1,024
     - 3,072
     -
   * - eight class engines, ``LOOKAHEAD_ENTRIES`` = 4
     - 2,100
     -
   * - pipelines, intake, synchronizer, grant stage
     - 2,300
     -
   * - total, rough count
     - 9,000
     - 22,000
   * - instances, first synthesis at ``LOOKAHEAD_ENTRIES`` = 4
     - to be measured at first synthesis
     - to be measured at first synthesis

The rough count gives about 31,000 instances, well below the 48,000 planned.
One lookahead entry is 21 flops (destination 7, length 14). With its pop
shift and the match logic for withdrawals, one more entry in all eight
engines adds about 700 instances (estimate), so the range from 2 to 6 moves
the count by about 2,800.

The first synthesis at 4 counts the cells. ``LOOKAHEAD_ENTRIES`` is then set
within 2 to 6 to come nearest the planned size. If the count is still off, we
correct the planned size, and no logic is added or cut to meet it. A larger
setting makes the throughput clause ask for more eligible VOQs, so the chosen
value also fixes the workload run's condition. The specification's limits
allow 64,000 cells, well above either count.

Floorplan
---------

Area estimate, with the macros at their abstract size (8.36 x 28.00 um) and
cells at the kit's areas:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - um2
   * - nine macros, 9 x 234.1
     - 2,107
   * - 9,000 scan flops at 0.3645
     - 3,281
   * - 22,000 logic cells at about 0.10
     - 2,200
   * - clock gates, clock tree, taps
     - about 110
   * - total (estimate)
     - 7,700

At 54% starting utilization, counting macros with cells, the core needs
7,700 / 0.54 = 14,260 um2. A 2:1 core gives a height of the square root of
14,260 / 2, or 84.4 um, so the core is 170 x 84 um (14,280 um2, 53.9%),
snapped to the 0.270 um rows and 0.054 um sites. A margin of 2.16 um on each
side makes the die about 174.3 x 88.3 um. The outline is redrawn from the
first synthesis count by the same rule.

Each column stacks the head bank of one index over the deficit bank of the
same index, with a 4.32 um gap between them. The stack is 60.3 um of the
84 um height and is centred, so about 11.8 um of rows remain above and below
it, and the update lanes cross the band in those rows. Each macro is mirrored
about its vertical axis (``MY``), so that its pins, on the west side of the
master, face east into the channel that holds that pair's read mux, write
registers and drivers. A pair is read at one index by one visit, so its two
read buses leave east together toward the engines. The eligibility macro is
centred at the east end of the band beside the engines, with its pins east.
Each macro has a 2.16 um halo.

The channel holds about 100 flops and 150 other cells per pair (estimate),
about 110 um2 at 54% density, which is 2 um of width over the stack. We size
it at 7.6 um including the east halo, which leaves room for the escape of
about 400 M4 pins per pair. The column pitch is then 2.16 + 8.36 + 7.6 =
18.1 um, and the band is about 89 um long with the eligibility macro and its
channel.

.. list-table:: Regions, west to east, in core coordinates (plan)
   :header-rows: 1
   :widths: 20 15 65

   * - region
     - x, um
     - content
   * - west strip
     - 0 to 34
     - intake, configuration unit, credit synchronizer, event arbiter, one
       fifth of the core width
   * - macro band
     - 34 to 123
     - four columns at an 18.1 um pitch, eligibility macro at the east end
   * - east
     - 123 to 170
     - quantum table and VOQ maps next to the band, eight engines in a
       column, grant stage at the east pins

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
holds one pin per 0.95 um, a small share of its M4 tracks.
Signals route on M1 to M7. M8 and M9 belong to the chip's power grid, and no
chip signal crosses the block.

Power grid and IR drop
----------------------

Our grid has M1 and M2 followpins on the row rails, vertical M5 straps,
horizontal M6 straps, and vertical M7 straps that are the block's supply
pins. Over each macro, M5 straps cross the macro's M4 rails, which run west
to east at 1.536 um per net, and connect to them.

.. list-table:: Grid (plan)
   :header-rows: 1
   :widths: 15 20 65

   * - layer
     - width, um
     - pitch per net
   * - M1, M2
     - 0.018
     - followpins on each rail
   * - M5
     - 0.120
     - 5.4 um over rows, 2.16 um over macros
   * - M6
     - 0.288
     - 5.4 um
   * - M7
     - 0.544
     - 10.8 um, VDD and VSS side by side

IR drop is analysed at the typical corner, 0.70 V, where the specification's
2% per rail is 14.0 mV. The chip's grid and our grid are in series, so their
drops add and the limit is shared out:

.. list-table:: IR budget per rail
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

Over plain rows the same estimate gives about 2 mV. The figures rest on the
1.5 mW assumption and a logic estimate, and the workload's power run
replaces them.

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
     - idle latency over lengths up to 16,383 and quanta down to 1
   * - core_reset
     - core reset alone in mid-traffic, credited state kept, transfer in the
       first cycle after the reset
   * - fabric_reset
     - fabric reset alone in mid-traffic, credit clears and their window,
       grant in the first cycle after the reset
   * - r1_order
     - notification before, after and in the same cycle as the empty head
       return of the same VOQ
   * - r2_quantum
     - long run at quantum 4,095 and length 64, deficit saturation
   * - r4_rates
     - single-packet VOQs, and a credit burst at the full fabric rate, each
       printing its rate
   * - r5_loop
     - exactly ``LOOKAHEAD_ENTRIES`` deep VOQs in the only backlogged class
       at a fixed q, rate against the loop's prediction
   * - r6_r9_withdraw
     - withdrawal on the word being fetched, withdrawals against entries of
       every class and visits in flight, last command in the window
   * - r7_deficit
     - notification into a bank under continuous visits to that bank,
       deficit checked by configuration read
   * - config
     - every table and kind, quantum write of 0, reserved kind, response
       order, response against the command slot

Our own scripts add a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset, and
a flat timing run. No run has been made yet, so the figures in this document
is a plan value or an estimate.
