Integration notes
=================

The chip holds two copies of ``voq_scheduler``, one for each ingress core. It
is a hard block of 224.424 x 114.480 um (die of runs r11 and r12), long
west to east, with the queue manager and the fabric interface on its west side and
the dequeue engine on its east side. Its behaviour at the pins is specified in the VOQ scheduler interface
document.

Ports by edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - edge
     - ports
     - layer
     - neighbour
   * - west
     - ``qm_notify_*``, ``qm_head_*``, ``fab_credit_*``, ``fabric_clk``,
       ``fabric_rst_n``
     - M4
     - queue manager, fabric interface
   * - east
     - ``cmd_valid``, ``cmd_data``
     - M4
     - dequeue engine
   * - north
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - clock and reset distribution, test controller

The block uses M1 to M7. M8 and M9 over it carry only the chip's power grid,
so no chip signal crosses the block.

The chip's side of each port path is budgeted as follows, with 35 ps of
setup and 10 ps of hold uncertainty on all clocks:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - ports
     - chip's share of the period
   * - ``qm_`` inputs
     - 470 ps of 1,176 ps, minimum 0
   * - ``qm_`` readies, ``cmd_`` outputs
     - 590 ps of 1,176 ps
   * - ``fab_`` inputs, ``fab_credit_ready``
     - 800 ps of 1,600 ps
   * - every port in shift
     - 2.0 ns of 5.0 ns

The dequeue engine must take a command in any cycle, because
``cmd_valid`` has no backpressure. The queue manager must return each head at
the earliest one cycle after its command.

Clocks and resets
-----------------

``core_clk`` (850 MHz) enters at the middle of the north edge and
``fabric_clk`` (625 MHz) at the west edge. They are asynchronous to each
other, and all crossings are inside the block. In shift mode both run at
200 MHz.

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the
pins, and the block synchronizes them. Each must be held for at least 4
cycles of its own clock with that clock running. The queue manager is reset
with ``core_rst_n``. At power-up both resets must be asserted, and they may
be released in either order.

The queue manager must wait for each ready after a reset. ``qm_head_ready``
rises once the core reset and its sweep are over. ``qm_notify_ready`` also
waits for the credit clears that follow a fabric reset, so after power-up it
rises later than ``qm_head_ready``. A fabric reset alone closes
``qm_notify_ready`` for the clears and leaves ``qm_head_ready`` high. The
interface document gives the cycle counts (section Cycle counts set by the
RTL, rows A and B).

Power
-----

The block's supply pins are its vertical M7 straps, 0.544 um wide, a VDD and
a VSS strap side by side every 10.8 um. The chip's M8 straps run west to
east across the block. We assume VDD and VSS straps alternating every
10 um, so each net every 20 um, placed symmetric about the block's
horizontal centre line with a VSS strap on it. For a block 114.48 um tall
this puts VSS at y = 17.24, 37.24, 57.24, 77.24 and 97.24 um and VDD at
y = 7.24, 27.24, 47.24, 67.24, 87.24 and 107.24 um, from the south edge. The chip must not widen this
pitch.

The feed points are the crossings of each net's M7 straps under the same
net's M8 straps, where the chip's V7 vias drop onto our straps. The block's
sign-off takes these points, on M7, as its power sources.

Static IR drop is limited to 2% per rail at the typical corner (0.70 V), and
the drops of the two levels add. Run r12 (RTL of commit bf949bc) fed the
block at 126 VDD and 105 VSS points, where the assumed M8 straps cross the
block's M7 straps, and measured the drop below against the plan's split.

.. list-table:: Static IR drop per rail, 0.70 V
   :header-rows: 1
   :widths: 50 25 25

   * - level
     - plan
     - run r12
   * - block, from its M7 straps to cell and macro pins
     - 1.0%, 7.0 mV
     - 1.52%, 10.6 mV (VSS; VDD 1.50%)
   * - chip, from its bumps to the block's M7 straps
     - 1.0%, 7.0 mV
     - 0.48%, 3.4 mV left
   * - total, the limit
     - 2.0%, 14.0 mV
     - 2.0%, 14.0 mV

The block's drop is within the 2% limit but above its planned 1% share.
With the assumed M8 pitch the chip therefore keeps only 0.48% for its own
grid, or it must feed the block's M7 straps more densely. The workload
draws about 106 mA per rail in run r12 (74.3 mW at 0.70 V, VOQ scheduler
specification, section Sign-off results). Most of it is macro power taken
from the macro's typical-only model, so the current and the drop are
estimates.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - full layout with the nine macros merged
   * - LEF
     - abstract with pins, M1 to M7 obstructions and the M7 supply straps
   * - Liberty
     - one per corner: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
   * - netlist
     - routed Verilog netlist with the scan chains stitched
   * - SPEF
     - one per corner, from the routed database
   * - SDC
     - the block's constraints for ``func`` and ``shift``
   * - pin order
     - pins by edge, in order, with layer and position

Each Liberty arc starts or ends at a port register, and none passes a
macro. The macro has a typical model only, so its paths inside the block are
estimates at SS and FF, but the block's boundary arcs do not depend on it.

Scan
----

The block has nine chains. ``scan_in[7:0]`` and ``scan_out[7:0]`` are eight
chains on ``core_clk`` of 1,408 or 1,409 flops each, and bit 8 is one chain
on ``fabric_clk`` of 133 flops (run r11). ``scan_en`` selects shift and
is also the test enable of the block's clock gates. It must be low in
functional mode. The chains are ordered by placement, so their order comes
with the routed netlist.
