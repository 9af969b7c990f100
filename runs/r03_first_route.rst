r03: first clock tree and route
===============================

The placement of r02 was taken through the clock tree, global and detailed routing, fill and the GDS
merge, and the sign-off command's slack, clocks and electrical checks were run on the routed DEF.

The first clock tree fed each macro clock pin from a buffer one level above the register leaves. The
macros were then clocked about 130 ps before the flops that read them, and setup at global route fell
to -193 ps. We now give each macro clock pin its own BUFx12 fed from the net above the nearest leaf
buffer, so the macros hang on the register tree.

Shift-mode hold missed by 21 ps at the scan_in ports while only the functional constraints were
repaired. The clock tree and route stages now repair both modes at both corners in one session.

.. list-table::
   :header-rows: 1

   * - stage
     - func SS setup
     - func FF hold
     - shift SS hold
   * - clock tree
     - +37.8 ps
     - +15.0 ps
     - +31.0 ps
   * - global route, before repair
     - -44.8 ps (TNS -278 ps)
     - -3.8 ps
     - +17.7 ps
   * - global route, after repair
     - +22.2 ps
     - +11.7 ps
     - +35.9 ps
   * - detailed route
     - +42.0 ps
     - +10.2 ps
     - +34.3 ps
   * - sign-off slack check
     - +52.0 ps
     - +11.1 ps
     - +33.8 ps

Detailed routing ended with 0 violations. Global routing had no overflow; 1.1% of the die was above
what detailed routing can fill (107% at worst). Sign-off gave 16.0 ps of port skew, 28.7 ps of clock
skew and 29 ps of clock slew; core_clk latency was 227 to 247 ps with 410 tree buffers, and 3,570 hold
buffers were added.

Not run on this layout: placement, routing, DRC, LVS, power and IR checks of the sign-off command.
