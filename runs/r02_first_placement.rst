r02: first placement
====================

The first layout run took the RTL as it stood before its first commit (52,475 cells at synthesis)
through the floorplan, grid, scan swap, a seed placement, scan stitching, global placement, timing
repair and detailed placement. Timing is at the slow corner with ideal clocks, scan flops, clock gates,
5% derates (10% on the macros) and 35 ps of setup uncertainty.

The first floorplan put the macro band at a fifth of the core width with 14 um channels. Its worst
paths ran from the engines to the bank read ports, 150 to 190 um of wire to the west columns. We moved
the band to start at 12% of the width with 8.64 um channels, which brought the engines nearer the
middle of the block.

.. list-table::
   :header-rows: 1

   * - floorplan
     - func WNS
     - func TNS
     - shift WNS
   * - band at 20%, 14 um channels
     - +65.6 ps
     - 0
     - not recorded
   * - band at 12%, 8.64 um channels
     - +71.6 ps
     - 0
     - +101.1 ps

The worst paths after the change (report ``3_5_func.worst.tsv``)::

    engine slot_word -> bank ren_in/raddr      +71.6 ps  17-25 gates  logic 700-855 ps  wire 90-113 ps
    credit_sync.read_binary -> engine entry    +72.5 ps  17-23 gates  buffers 130-210 ps
    visit_lane.v1_voq -> writeback_deficit     +84.9 ps  20 gates     logic 750 ps

The core was 184.95 x 92.61 um at 53.9%. Scan stitching gave seven chains of 1,011 flops and one of
1,012 on core_clk and one of 133 on fabric_clk. Not run: clock tree, routing, extraction.
