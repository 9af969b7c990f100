Integration notes
=================

The chip holds two copies of ``voq_scheduler``, one for each ingress core. It
is a hard block of 224.424 x 114.480 um (die of runs r15 to r37, r42, r45 and r47),
long west to east, with the queue manager and the fabric interface on its
west side and the dequeue engine on its east side. Its behaviour at the pins
is specified in the VOQ scheduler interface document.

Every figure below names the run it was taken from. Run r47 is the layout
of the RTL of commit b8a6522 in the frozen outline at 52.9% utilization,
built from a clean clone and signed off (runs, records of runs r39 to
r47). The outline and the supply pins are those of release 1.2 (runs
r32 and r33). The pins keep their edges and layers, and the pin placer puts
each next to its port register, so their positions follow the placement,
as do the clock trees, the scan chains and the Liberty models.

Pins by edge
------------

The block has 142 signal pins. They sit on the die edge, on M4 at the west
and east edges and on M5 at the north edge. Positions are pin centres in um
from the block's south-west corner, along the edge.

.. list-table:: Pins by edge (run r47)
   :header-rows: 1
   :widths: 10 10 50 30

   * - edge
     - layer
     - ports
     - position along the edge, um
   * - west
     - M4
     - ``qm_head_data[24:0]``, ``qm_head_ready``, ``qm_head_valid``,
       ``qm_notify_data``, ``qm_notify_ready``, ``qm_notify_valid``
     - y 29.7 to 90.7
   * - west
     - M4
     - ``fab_credit_ready``, ``fab_credit_valid``, ``fab_credit_data[10:0]``,
       ``fabric_clk``, ``fabric_rst_n``
     - y 20.8 to 23.7, south of the ``qm_`` pins
   * - west
     - M4
     - ignored input bits ``qm_head_data[31:25]``, ``fab_credit_data[15:11]``
     - y 2.0 (``qm_head_data[31]``), y 111.2 to 112.4 (the others)
   * - east
     - M4
     - ``cmd_valid``, ``cmd_data``
     - y 33.0 to 59.6
   * - north
     - M5
     - ``scan_in[8:6]``
     - x 2.0 to 2.2
   * - north
     - M5
     - ``scan_en``, ``core_rst_n``
     - x 14.5, x 38.3
   * - north
     - M5
     - ``scan_out``
     - x 33.9 to 35.2
   * - north
     - M5
     - ``core_clk``
     - x 112.2, the middle of the edge
   * - north
     - M5
     - ``scan_in[5:0]``
     - x 221.9 to 222.3

The west edge holds 88 pins, the east edge 33 and the north edge 21, which
faces the chip's clock and reset distribution and its test controller. The pin
placer puts each pin next to its port register, so the order inside a group
follows the placement. The ignored bits have no register and go to the ends of
the edge. The committed pin order ``views/voq_scheduler_pins.txt`` lists every
pin with its direction, edge, layer and position.

Clocks
------

``core_clk`` (850 MHz) enters at the middle of the north edge and
``fabric_clk`` (625 MHz) at the west edge. They are asynchronous to each
other, and all crossings are inside the block. In shift mode both run at
200 MHz. ``core_clk`` feeds one tree for the flops and the eighteen macro
clock pins (``rclk``, ``wclk``), and ``fabric_clk`` clocks only the credit
input register and the write side of the credit FIFO.

The insertion delay below runs from the clock pin, driven by the SDC's
``BUFx4_ASAP7_75t_L``, to each register clock pin. It is taken on the
extracted layout of run r47, midway between the early and the late arrival,
which is also where the block's SDC counts the port budgets from. Skew is the
maximum less the minimum. The path skew is the capture pin's arrival less the
launch pin's, over the worst setup and the worst hold path of every register
endpoint inside one clock, so a negative value costs setup and a positive one
costs hold. The figures come
from ``scripts/clock_tree_report.tcl``, one session a corner, and a new run's
output replaces the tables as they stand.

.. list-table:: Insertion delay and skew at SS, 0.63 V 100 C (run r47)
   :header-rows: 1
   :widths: 16 30 10 11 11 11 11

   * - clock
     - sinks
     - pins
     - min, ps
     - mean, ps
     - max, ps
     - skew, ps
   * - ``core_clk``
     - registers
     - 12,289
     - 236.0
     - 244.4
     - 260.3
     - 24.3
   * - ``core_clk``
     - macro ``rclk`` and ``wclk`` (estimate)
     - 18
     - 239.1
     - 244.9
     - 252.9
     - 13.8
   * - ``fabric_clk``
     - registers
     - 133
     - 64.6
     - 65.3
     - 66.1
     - 1.5

.. list-table:: Insertion delay and skew at FF, 0.77 V 0 C (run r47)
   :header-rows: 1
   :widths: 16 30 10 11 11 11 11

   * - clock
     - sinks
     - pins
     - min, ps
     - mean, ps
     - max, ps
     - skew, ps
   * - ``core_clk``
     - registers
     - 12,289
     - 137.2
     - 142.7
     - 149.2
     - 12.0
   * - ``core_clk``
     - macro ``rclk`` and ``wclk`` (estimate)
     - 18
     - 138.5
     - 143.7
     - 149.1
     - 10.7
   * - ``fabric_clk``
     - registers
     - 133
     - 38.1
     - 38.8
     - 39.4
     - 1.3

.. list-table:: Largest path skew (run r47)
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - clock
     - corner
     - setup, ps
     - hold, ps
     - pins
   * - ``core_clk``
     - SS
     - -17.4
     - +17.2
     - setup from a quantum table row to the update pipeline's notification
       record, hold from the head-return skid buffer to a quantum table row
   * - ``core_clk``
     - FF
     - -10.6
     - +10.4
     - setup from a head bank's read clock to a bit of the prepaid map, hold
       from the head-return skid buffer's output register to a head bank's
       write clock
   * - ``fabric_clk``
     - SS
     - -1.0
     - +0.8
     - setup from the fabric reset synchronizer to the read pointer's
       synchronizer, hold inside the credit FIFO's storage
   * - ``fabric_clk``
     - FF
     - -1.1
     - +0.9
     - as at SS

The mean of the macro clock pins lies 0.5 ps (SS) and 1.0 ps (FF) after
the mean of the registers. The latest register clock pin at SS is in a
quantum table row, behind the row's clock gate. Their arrival rests on the macro's typical-only
model, so it is an estimate at SS and FF. A chip tree balanced to the block
brings the edge to the block's clock pin one mean insertion delay ahead of
the chip's own registers, and the port budgets below count from that
balanced edge.

Port budgets
------------

The chip's side of every port path is budgeted as follows. Every clock has
35 ps of setup and 10 ps of hold uncertainty, every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF. Cells and nets are
derated by 5% each way, and the macros by 10%.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 34 16 50

   * - ports
     - clock
     - chip's share
   * - ``qm_notify_valid``, ``qm_notify_data``, ``qm_head_valid``,
       ``qm_head_data``
     - ``core_clk``
     - input delay 470 ps of 1,176 ps, minimum 0
   * - ``qm_notify_ready``, ``qm_head_ready``
     - ``core_clk``
     - output delay 590 ps of 1,176 ps, minimum 0
   * - ``cmd_valid``, ``cmd_data``
     - ``core_clk``
     - output delay 590 ps of 1,176 ps, minimum 0
   * - ``fab_credit_valid``, ``fab_credit_data``
     - ``fabric_clk``
     - input delay 800 ps of 1,600 ps, minimum 0
   * - ``fab_credit_ready``
     - ``fabric_clk``
     - output delay 800 ps of 1,600 ps, minimum 0
   * - ``scan_in``, ``scan_out``
     - ``core_clk``, bit 8 ``fabric_clk``
     - quiet, bounded by one core period (1,176 ps) between pin and
       register without clock latency, no hold check
   * - ``core_rst_n``, ``fabric_rst_n``
     - own clock
     - asynchronous, bounded by 1,176 ps from the pin to the first
       synchronizer stage without clock latency, no hold check
   * - ``scan_en``
     -
     - held at 0 by case analysis, not timed

In ``shift`` both clocks run at 5.0 ns, ``scan_en`` is held at 1, and every
other port except the resets has 2.0 ns of input or output delay, minimum 0.
``scan_in[7:0]``, ``scan_out[7:0]`` and the ``qm_`` and ``cmd_`` ports count
on ``core_clk``, and bit 8 and the ``fab_`` ports on ``fabric_clk``. The
resets keep their ``func`` bound.

The block's SDC places each budget at the mean clock arrival of the clock's
registers, through a procedure of the sign-off installation that the chip team
does not have. ``make handoff`` therefore writes a stand-alone SDC for each
mode and corner, six files, in which the procedure's answer is spelled out as
``-reference_pin`` of the register clock pin nearest that mean. The
reference pins differ per corner, so each corner's SDC must be used with the
same corner's Liberty and SPEF. The hand-off stage reads each file back and
checks that it gives every port the block's own slack.

.. list-table:: Reference pins of the hand-off SDC, both modes (run r47)
   :header-rows: 1
   :widths: 10 45 45

   * - corner
     - ``core_clk``
     - ``fabric_clk``
   * - SS
     - ``g_engine[0].class_engine.charged[2][7]$_SDFF_PP0_/CLK``
     - ``credit_sync.input_register.out_data[3]$_SDFFE_PP0P_/CLK``
   * - TT
     - ``g_engine[0].class_engine.next_served[3][30]$_SDFF_PP0_/CLK``
     - ``credit_sync.storage[4][10]$_DFFE_PP_/CLK``
   * - FF
     - ``g_engine[4].class_engine.charged[0][15]$_SDFF_PP0_/CLK``
     - ``credit_sync.input_register.skid_data[2]$_SDFFE_PP0P_/CLK``

The dequeue engine must take a command in any cycle, because
``cmd_valid`` has no backpressure. The queue manager must return each head at
the earliest one cycle after its command.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the
pins, and the block synchronizes them. Each must be held for at least 4
cycles of its own clock with that clock running. The queue manager is reset
with ``core_rst_n``. At power-up both resets must be asserted, and they may
be released in either order.

.. list-table:: Each reset alone, at the pins
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``core_rst_n``
     - ``qm_notify_ready`` and ``qm_head_ready`` fall shortly after the reset
       is sampled and stay low through the reset and the sweep of the
       memories. ``cmd_valid`` falls one cycle after them and stays low
       until the first command or response after the reset.
       ``fab_credit_ready`` follows only the space in the credit FIFO, and
       credits accepted meanwhile are applied after the sweep. Credited
       state is kept, and no head return is expected for a command issued
       before the reset.
   * - ``fabric_rst_n``
     - ``fab_credit_ready`` falls and stays low until the reset handshake
       between the domains completes. ``qm_head_ready`` stays high.
       ``qm_notify_ready`` falls a few core cycles later, once the reset has
       crossed, and stays low through the reset and until the credit-clear
       events after it have passed the event lane. Every credited bit is
       cleared, and a credit accepted after the reset is applied after the
       clears.

The queue manager must wait for each ready after a reset. After power-up
``qm_head_ready`` rises as after a core reset alone, and ``qm_notify_ready``
only after the credit clears. The cycle counts are given in the VOQ scheduler
interface document, section Cycle counts set by the RTL.

Power
-----

The block's supply pins are its vertical M7 straps, 41 for VDD and 41 for
VSS, each 0.544 um wide and running from y = 2.15 to 112.33 um. A VSS and a
VDD strap stand side by side, 0.128 um apart, every 5.4 um (runs r15 to
r37, r42, r45 and r47).

The chip's M8 straps run west to east across the block. We assume VDD and
VSS straps alternating every 10 um, so each net every 20 um, placed symmetric
about the block's horizontal centre line with a VSS strap on it. For a block
114.48 um tall this puts VSS at y = 17.24, 37.24, 57.24, 77.24 and 97.24 um
and VDD at y = 7.24, 27.24, 47.24, 67.24, 87.24 and 107.24 um, from the south
edge. The chip must not widen this pitch.

The feed points are the crossings of each net's M7 straps under the same
net's M8 straps, where the chip's V7 vias drop onto our straps. The block's
sign-off takes these points, on M7, as its power sources.

Static IR drop is limited to 2.0% per rail at the typical corner (0.70 V),
and the drops of the chip and the block add. The plan gives each level 1.0%.
Run r47 fed the block at 246 VDD and 205 VSS points, as runs r16 to r45
did. Its macro power is the macro's typical-only model plus the
1.5 mW per macro that the sign-off adds, so the drop is an estimate and
pessimistic against the requirement's 1.5 mW per active macro.

.. list-table:: Static IR drop per rail, 0.70 V (estimate, run r47)
   :header-rows: 1
   :widths: 50 25 25

   * - level
     - plan
     - run r47
   * - block, from its M7 straps to cell and macro pins
     - 1.0%, 7.0 mV
     - 1.17%, 8.18 mV (VDD), 1.09%, 7.64 mV (VSS)
   * - chip, from its bumps to the block's M7 straps
     - 1.0%, 7.0 mV
     - 0.83%, 5.8 mV left
   * - total, the limit
     - 2.0%, 14.0 mV
     - 2.0%, 14.0 mV

The largest VDD drop is at a clock buffer beside the deficit bank of column
1, and the largest VSS drop at that bank. The block's drop is within the
limit and 0.17% above its planned share, so with the assumed M8 pitch the
chip keeps 0.83% for its own grid. Taken at SS (0.63 V, 100 C), where the
macros' fixed 1.5 mW draws more current, the workload draws 71.5 mW and the
drop is 1.33% on VDD and 1.35% on VSS (8.37 and 8.47 mV, run r32), which
leaves a chip that budgets at SS 0.65%. No later run took the SS drop
again. The first floorplan (run r12) drew 1.52% and left the chip 0.48%.

The workload draws about 108 mA per rail. The figure below is an estimate.
It rests on the macro's typical-only model with the added 1.5 mW per macro,
on the activity of the testbench's workload run (19.1 us at 1.176 ns and
1.6 ns), and on the TT corner (0.70 V, 25 C). The activity comes from a
simulation without cell delays, so glitch power is left out.

.. list-table:: Power of the workload, TT (estimate, run r47)
   :header-rows: 1
   :widths: 60 40

   * - part
     - mW
   * - macros
     - 55.9
   * - registers
     - 11.9
   * - clock tree
     - 5.3
   * - logic
     - 2.2
   * - total, of which 1.3 leakage
     - 75.4

Halo and blockages
------------------

- Each macro has a 2.16 um halo, inside the block. The chip keeps nothing
  for it.
- The abstract obstructs M1 to M7 over the whole outline, so the chip must
  not route on those layers over the block. Chip wires reach the pins from
  outside the edge.
- M8 and M9 over the block carry the chip's power grid only, so no chip
  signal crosses the block. The M8 straps keep the assumed pitch or a
  denser one.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - view
     - content
     - source
   * - LEF
     - abstract with the pins, the M1 to M7 obstruction and the M7 supply
       straps
     - committed in ``views/``
   * - Liberty
     - one per corner: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - committed in ``views/``
   * - pin order
     - pins by edge, with direction, layer and position
     - committed in ``views/``
   * - GDS
     - full layout, with placeholder cells for the macros
     - ``make handoff``
   * - netlist
     - routed Verilog netlist with the scan chains stitched
     - ``make handoff``
   * - SPEF
     - one per corner, from the routed database
     - ``make handoff``
   * - SDC
     - one per mode and corner, with the reference pins spelled out
     - ``make handoff``

The hand-off folder also holds ``voq_scheduler_func_model_*.sdc``, the copy of
the block's SDC without driving cells from which the Liberty models were
written. It still sources the sign-off's procedure and is not for the chip.

The kit has no layout for ``fakeregfile_64x64``, so its nine instances are
empty cells in the GDS. The chip must replace them with the memory's layout
by cell name. The block's DRC and LVS did not see inside them.

The Liberty models cover the functional mode only. They are written from the
``func`` constraints with ``scan_en`` held at 0, so ``scan_in`` has no hold
arc and ``scan_en`` none at all. The shift mode must be timed flat on the
routed netlist and SPEF with the ``shift`` SDC.

Every sign-off run builds the views again and proves the committed LEF,
Liberty and pin order equal to the built ones. Each Liberty arc starts or
ends at a port register, and none passes a macro. The macro has a typical
model only, so its paths inside the block are estimates at SS and FF, but the
block's boundary arcs do not depend on it.

``make check-views`` places the SS model in a wrapper under the chip's side of
each port budget and compares every port's slack with flat timing of the
routed block. It fails when a slack differs by more than 60 ps. The model
gives one early and one late clock tree delay per clock and carries no
derate, while flat timing counts each budget from the mean arrival and
derates the tree by 5% each way. The tolerance covers the spread of the
``core_clk`` tree, 5% of its insertion delay and a few ps for the driving
cell.

.. list-table:: Model less flat slack at SS, worst port of each group (run r47)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - setup, ps
     - hold, ps
     - flat setup, ps
     - flat hold, ps
   * - ``qm_`` inputs
     - +37.9
     - +34.3
     - 130.2
     - 86.8
   * - ``qm_`` readies
     - +9.3
     - +31.9
     - 245.7
     - 96.8
   * - ``cmd_`` outputs
     - +28.3
     - +32.0
     - 108.4
     - 242.4
   * - ``fab_`` inputs
     - +7.9
     - +8.9
     - 453.5
     - 62.2
   * - ``fab_credit_ready``
     - +3.9
     - +3.0
     - 564.6
     - 117.3

The ``qm_`` inputs differ most, by 37.9 ps in setup and 34.3 ps in hold,
within the 60 ps tolerance. The spread of the ``core_clk`` tree at SS is
24.3 ps in run r47.

The check runs at SS. The same comparison with the FF model and flat timing
at FF on the layout of run r13 gave the ``qm_`` and ``cmd_`` hold 20 to 25 ps
better in the model and the ``fab_`` ports within 10 ps. The model is
optimistic on every group, so the chip must keep to its budgets rather than
spend the slack that the model shows, and at FF, where hold is tight, it
should keep 25 ps of margin on the ``qm_`` and ``cmd_`` ports.

Scan
----

The block has nine chains, stitched in placement order, so their order comes
with the routed netlist. ``scan_en`` selects shift and is also the test
enable of the block's clock gates. It must be low in functional mode. The
macros are not on the chains.

.. list-table:: Scan chains (run r47)
   :header-rows: 1
   :widths: 30 30 40

   * - ``scan_in`` and ``scan_out`` bit
     - clock
     - flops
   * - 0 to 6
     - ``core_clk``
     - 1,536 each
   * - 7
     - ``core_clk``
     - 1,537
   * - 8
     - ``fabric_clk``
     - 133

One load takes 1,537 shifts, about 7.7 us at 200 MHz. ``scan_out`` carries
chain data only in the placed and routed netlists.

Known weaknesses
----------------

These come from the specification, section Known weaknesses, and matter at
the chip level:

- DRR byte shares follow the quanta only while each VOQ's turn fits in a
  round. A VOQ whose turn spans several loops in a short round gets one
  quantum at its next visit however many rounds started meanwhile, so its
  share falls below what its quantum sets.
- The debt waiver reads the summary, which can stay set for a few cycles
  after a word drains. Right after a class empties, a fresh VOQ may keep its
  debt and need more than one visit.
- Hold inside the block is closed to the SDC's 10 ps uncertainty plus the
  3 ps that the flow's ECO keeps against its own extraction. The worst
  hold slack is +6.5 ps at FF (run r47), on a scan hop between two rows of
  the quantum table. Flat timing across a hierarchy can read hold inside
  a block a few ps worse than the block's own sign-off, so the chip should
  take the block's internal paths from its sign-off and time the functional
  boundary with the Liberty models.

Every figure that rests on the macro's typical-only model is an estimate,
namely paths through a macro, the macro clock pins' arrival, the power and
the static drop. Some sign-off checks were partial (DRC windows, LVS without
device extraction, equivalence with ``scan_en`` at 0 only), as the
specification gives under Sign-off results, so the chip's own DRC and LVS
should cover the block.
