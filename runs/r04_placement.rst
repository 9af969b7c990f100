r04: placement of the committed RTL
===================================

The RTL of commit f47afdf, with four word slots per engine, synthesized to 59,526 cells and 9,046
registers. The floorplan sizes the core from the synthesized cell area, so the outline grew to
194.508 x 97.200 um at 54.0% (8,109 um2 of cells and 2,107 um2 of macros).

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - func WNS
     - func TNS
     - shift WNS
   * - r02
     - 52,475
     - +71.6 ps
     - 0
     - +101.1 ps
   * - r04
     - 59,526
     - +47.4 ps
     - 0
     - +140.7 ps

The worst path now starts at a deficit bank's read data and ends at the V2 write-back register::

    update.g_bank[2].deficit_bank.macro/rdata_out -> visit_lane.writeback_deficit[14]
    slack 47.4  launch 239.8 (macro, derated)  logic 749.1  wire 75.6  gates 21

Scan stitching gave eight core_clk chains of 1,114 or 1,115 flops and one fabric_clk chain of 133. The
gate found no unconstrained endpoint, unmatched constraint, illegal macro or loose supply pin in either
mode, and the early sign-off run passed lock, placement, sdc, constrained and exceptions.
