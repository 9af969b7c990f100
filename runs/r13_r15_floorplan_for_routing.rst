r13 to r15: a floorplan that global routing can close, fewer hold buffers and a lower drop
==========================================================================================

Run r13 rebuilt the RTL of commit bf949bc with the scripts of run r11 from an empty build folder and
gave the same layout to the cell: 84,054 cells at synthesis, 101,744 instances, setup +19.0 ps and
hold +13.5 ps in the flow's own timing. Its global route left 1,821 gcell-edge tracks over the
router's reserve, and its clock-tree stage put in 2,921 hold buffers. Detailed routing cleared the
overflow, as in r11, but a flow that starts detailed routing from an overfull global route depends
on the detailed router's luck. Run series r14 (trial layouts t1 to t44, each judged at global route
in about seven minutes) found the causes below, and run r15 is the full flow with every fix.

Global route overflow
---------------------

The congestion map of r13 (``runs/congestion_r13.png``) has its overflow over the macros of the
third and fourth columns and in the rows below them, on M6 (1,278) and M4 (366). We listed the nets
of every overflowing gcell and the registers they reach, and drew the placement by unit
(``flow/picture_units.py``):

- 4,915 nets crossed the overflowing gcells. Their registers were mostly VOQ map bits (836 nets),
  update pipeline and deficit bank pins (341) and class engine words (263). Three quarters of the
  nets in the band started and ended inside it, so the overflow was local logic, not through traffic
  alone.
- The band started 26.4 um in from the west edge and took 85 um of the 220 um. Class engines 2 and 6
  and part of the VOQ maps had been pushed into its channels and rows, because the east half could
  not hold the engines and maps, which are three quarters of the cell area.
- The visit lane, the update pipeline and the quantum table sat west of the band, so the read data
  of all eight banks ran west across the other columns. Over a macro only M5 to M7 are free, and M6
  is the only horizontal layer there.
- The bank mux pairs bank 0 with bank 2 and bank 1 with bank 3 bit by bit, so every column sent all
  64 read bits past at least one other column.
- Every macro faced east, so each channel held the pins of one column only, and the deficit banks'
  read data pins sat at their far end from the gap between the banks.

The fixes, each judged at global route on the same netlist:

.. list-table::
   :header-rows: 1
   :widths: 8 62 15 15

   * - trial
     - change
     - overflow
     - tightest area
   * - r13
     - as run r11
     - 1,821
     - 109%
   * - t2
     - band held to 40% density during global placement
     - 646
     - 112%
   * - t3
     - and routability-driven placement
     - 406
     - 108%
   * - t5
     - and deficit banks turned upside down, gap between the banks 8.64 um
     - 232
     - 108%
   * - t13
     - and the columns in facing pairs that share a 12.96 um channel
     - 213
     - 106%
   * - t15
     - and the band moved to 5% of the width from the west edge
     - 327 (none in the band)
     - 107%
   * - t19
     - and the placer aiming at 90% of the routing capacity
     - 147
     - 102%
   * - t23
     - and the placer given the router's 25% reserve
     - 147
     - 102%
   * - t28
     - and M6 straps 0.160 um wide, two free sites right of each cell during global placement
     - 81
     - 103%
   * - t34, r15
     - and the band's density limit one channel past the eligibility macro, and a 4.32 um strip
       beyond that macro's pin edge kept free during global placement
     - 20
     - 99%

The same settings give different counts on small changes elsewhere: among the last twelve trials the
remaining overflow ranged from 20 to 134 tracks with the tightest area between 99% and 105%. We
stopped when the remaining tracks were single ones spread over the east half and the router's own
estimate put no area above what detailed routing can fill. What did not help: a band limit of 55%
to 85% (t17, t18, t30), a gap of 12.96 um between the banks (t11), a wider halo (t35), stronger cell
inflation (t40, t41), and a round of spreading the cells under overflowing gcells after global
routing (t36: 61, 72, 85, then 51 tracks). Pinning the grant stage to the east pins (t8) pulled the
visit lane and the quantum table east with it and gave 2,337.

The router keeps 25% of each layer in reserve for detailed routing, and it stops removing overflow
once every edge over that reserve still has free tracks. The route stage now
reads the router's final figures and stops when an edge is short of real tracks or an area is fuller
than detailed routing can fill; it prints the tracks left over the reserve. Run r15 ends global
routing with::

    M2              568147        222461           39.16%             1 /  0 /  2
    M4              614237        364532           59.35%             1 /  0 /  9
    M6              425698        268355           63.04%             1 /  0 /  9
    route: global route leaves 20 tracks over the reserve, 0 edges short of tracks, tightest area at
    99% of what detailed routing can fill

Twenty tracks over the reserve are left, so the global route of r15 is not clean in the router's
strict count, and this item of the closure work stays open (specification, section Known weaknesses).
Detailed routing of r15 ended with 0 violations. ``runs/congestion_r15.png`` is the map after.

Hold buffers
------------

``make report-hold-buffers`` lists where the clock-tree stage put its hold buffers, and times every
buffered end with and without them (placement parasitics). On r13, at the fast corner, both modes:

.. list-table::
   :header-rows: 1

   * - path
     - buffers
     - ends
     - distance, median
     - hold slack before, worst / median
     - after, worst / median
     - ends below 0 / 0 to 15 / above 15 ps before
   * - flop to scan input
     - 2,706
     - 2,616
     - 1.5 um
     - -6.3 / +12.0 ps
     - +17.4 / +24.6 ps
     - 54 / 2,535 / 27
   * - logic to macro pin
     - 14
     - 32
     - 20.4 um
     - +10.0 / +12.5 ps
     - +32.5 / +41.2 ps
     - 0 / 21 / 11
   * - logic to flop data
     - 15
     - 11
     - 1.5 um
     - -2.3 / -0.9 ps
     - +17.5 / +22.8 ps
     - 8 / 2 / 1
   * - other (ports, logic inputs)
     - 195
     - 110
     -
     - not timed at the end
     -
     -

Nine tenths of the buffers sat on scan stitching between neighbouring flops, and 2,535 of their 2,616
ends met hold before repair, by 0 to 15 ps. They were bought by the clock-tree stage's hold margin of
15 ps, which came on top of the SDC's own 10 ps hold uncertainty (the route stage added 10 ps more).
The chain order was not the cause: the hops are 1.5 um long and the 54 real misses are the ones whose
capture flop sits on a later leaf of the tree. Both stages now repair hold to the SDC's margin only
(``HOLD_SLACK_MARGIN`` 0), and the ECO stage still repairs what misses on extracted parasitics. The
clock-tree stage of r15 put in 214 hold buffers, and its hold slack after detailed routing is +5.4 ps
at FF in the flow's timing (+4.9 ps in the sign-off, run r16). The same report on r15::

    hold_buffers: 227 buffers in 198 chains
    path                   buffers  ends distance     FF before      FF after  FF before <0 / 0-15 / >=15
    flop/Q -> flop/SI          143   138      1.8   -5.1    0.8   11.8   14.9                 47 / 91 / 0
    logic -> flop/D             35    30      0.9   -3.3   -0.6   10.1   13.2                 19 / 11 / 0
    logic -> macro               5     8     34.2    2.4    4.8   28.8   29.7                   0 / 8 / 0

The report takes every buffer out at once and times the ends on placement parasitics, so its
before column is not what the repair saw end by end, and 91 scan ends read as meeting hold there.

These counts are the clock-tree stage's only. The route stage's repair, at the margin of zero, still
padded ends that met hold: 1,180 buffers in r15, and 803 hold buffers came after the tree in r13, so
the final layouts held 1,409 (r15) and 3,733 (r13). Run r24 found this, and run r25 takes the route
stage's padding out.

IR drop
-------

In the sign-off's IR run on r13 (power and IR only) the worst VDD drop sat on the head bank of the
west column, 10.5 mV, and every macro was within 1.5 mV of it, while rows away from the band stayed
below 2 mV. The macros set the drop: each draws the model's power plus the 1.5 mW per macro that the
limits add. Their current enters through the M4 rails, the M5 straps over the macro every 2.16 um
with a single via row to each M6 strap, and M7 straps every 10.8 um. With the macros alone loaded at
7.7 mW each, our own PDN analysis of the grid gave:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop, macros alone
   * - r13: M5 over macros 2.16 um, M6 0.288 um, M7 10.8 um
     - 14.8 mV
   * - M5 over macros 1.08 um
     - 12.4 mV
   * - M7 5.4 um
     - 10.4 mV
   * - both
     - 8.1 mV
   * - both, M6 10.8 um
     - 22.4 mV
   * - r15: both, M6 0.160 um
     - 10.7 mV

The M7 and macro M5 straps take vertical tracks, which the route has to spare. Narrowing M6 gave
back horizontal tracks at some cost in drop: with 0.288 um M6 straps the same placement settings left
100 to 109 tracks over the reserve (t33, t39) against 20 to 61 with 0.160 um (t32, t34). The sign-off
of the r15 layout (run r16) measured::

    drop/VDD  1.0591 % (at most 2), 7.41 mV at update.g_bank[3].head_bank.macro (76.972, 75.504)
    drop/VSS  1.0476 % (at most 2), 7.33 mV at update.g_bank[1].deficit_bank.macro (38.686, 38.952)

against 1.50% and 1.52% in run r12. The drop still sits on the macros and is 0.06% above the block's
planned share of 1.0%. It rests on the macro's typical-only power plus 1.5 mW per macro, so it is an
estimate.

Exceptions
----------

The sign-off record of run r12 counts 18 exceptions and 33,936 excepted endpoints of 48,474 timed
ones. ``make check-exceptions`` (``scripts/exception_cover.tcl``) reads each mode's SDC on the routed
database with ideal clocks and lists, for every exception and case analysis, the endpoints and start
points that it covers, grouped by register or bus. It fails on an exception that covers nothing in
its mode (``tests/cases/exception_cover_unmatched.sdc``). For a path exception it searches the paths
that the exception's own ``-from`` and ``-to`` lists select, and tries every start point in the
fan-in of the covered ends on its own. For a case analysis it compares the disabled timing arcs with
and without the constant. The counts of r13 and r15 are the same:

.. list-table:: Exceptions and case analyses, routed layout of run r15
   :header-rows: 1
   :widths: 7 6 27 24 20 16

   * - mode
     - line
     - constraint
     - paths its comment names
     - endpoints covered
     - start points covered
   * - func
     - 9
     - ``set_case_analysis 0`` on ``scan_en``
     - flops take D, clock gates follow their enables
     - 11,532: SE of the 11,404 scan flops and of the 128 clock gates
     - 1: ``scan_en``
   * - func
     - 59, 61
     - ``set_max_delay 1176`` and hold false path from ``scan_in[*]``
     - scan inputs, quiet in func
     - 9 each: SI of the nine chain heads
     - 9 each: ``scan_in[8:0]``
   * - func
     - 63, 65
     - ``set_max_delay 1176`` and hold false path to ``scan_out[*]``
     - scan outputs, quiet in func
     - 9 each: ``scan_out[8:0]``
     - 9 each: QN of the nine chain tails
   * - func
     - 72, 74
     - ``set_max_delay 1176`` and hold false path from ``$resets``
     - first stages of the two reset synchronizers
     - 2 each: ``core_reset_sync.first_stage``, ``fabric_reset_sync.first_stage``
     - 2 each: ``core_rst_n``, ``fabric_rst_n``
   * - func
     - 79, 83
     - ``set_max_delay 1176`` and hold false path, fabric_clk to core_clk
     - write pointer, fabric reset request, FIFO words
     - 8,468 each: 4 write-pointer and 1 request first stages, 8,463 ends of the FIFO word read
     - 93 each: 88 ``storage`` flops, ``write_gray[3:0]``, ``reset_request``
   * - func
     - 81, 85
     - ``set_max_delay 1176`` and hold false path, core_clk to fabric_clk
     - read pointer, reset answer
     - 5 each: 4 read-pointer and 1 answer first stages
     - 5 each: ``read_gray[3:0]``, ``fabric_reset_seen``
   * - shift
     - 10
     - ``set_case_analysis 1`` on ``scan_en``
     - flops take SI, clock gates open
     - 11,532, the SE pins as in func
     - 1: ``scan_en``
   * - shift
     - 53, 55
     - ``set_max_delay`` and hold false path from ``$resets``
     - as func lines 72 and 74
     - 2 each
     - 2 each
   * - shift
     - 60, 64
     - ``set_max_delay`` and hold false path, fabric_clk to core_clk
     - as func lines 79 and 83
     - 8,468 each
     - 93 each
   * - shift
     - 62, 66
     - ``set_max_delay`` and hold false path, core_clk to fabric_clk
     - as func lines 81 and 85
     - 5 each
     - 5 each

The sixteen path exceptions cover 16,986 endpoints in func and 16,950 in shift, 33,936 together,
and each mode times 24,237 endpoints, 48,474 together. These are the sign-off record's figures, so
the record counts every path exception once per mode and side, and the case analyses add nothing to
it. The fabric-to-core crossing alone gives 33,872 of them (8,468 endpoints, setup and hold, both
modes). The FIFO word is read through the read-pointer mux straight into the intake and update
logic, so the 88 storage flops reach 7,259 flops and 1,204 macro pins in one core cycle. These are
the FIFO word paths that the comment names, and no other fabric register reaches the core.

The scan flops' check arcs on SI (func) and on D (shift) carry a ``when`` condition, and each also
has an unconditional arc. The constant turns off only the conditional ones, so the chains' QN to SI
paths stay timed in func at one core period, and the functional D paths stay timed in shift at
5.0 ns. No constraint covers more than its comment names, so none was narrowed. Naming the 93
crossing registers instead of the clocks would cover the same paths and tie the SDC to the names
that synthesis gives the registers.
