r25: hold repaired to just under zero on the global routes
==========================================================

Run r24 showed that the route stage's hold repair, at a margin of zero, padded 1,369 ends that met
hold with 1,180 buffers, three quarters of them on scan hops, as an allowance for coupling and
variation that sign-off does not model. The SDC's 10 ps hold uncertainty is the block's hold margin,
and run r15 had already taken the flow's own margins out of the clock-tree stage for that reason.

Fix: the route stage and the ECO repair hold to a margin just under zero
(``ROUTE_HOLD_SLACK_MARGIN``, -0.001 ps). The repair then mends only the ends that miss hold and
pads none that meet it. The clock-tree stage keeps its margin of zero, at which it pads nothing,
and its database is unchanged to the byte. A first try that set the margin below zero at the
clock-tree stage as well changed its hold buffers (213 in place of 214 in its main repair), and the
global route of that placement ended with 50 tracks over the reserve and an area at 101% of what
detailed routing can fill, so the route stage stopped. That try was dropped.

Run r25 rebuilt the block with the fix (RTL of commit bf949bc) and ran the sign-off command with
``--record``, since the figures move. The Liberty views in ``views/`` were written again from the
new layout; the LEF and the pin order did not change.

.. list-table:: Before (run r24, layout of r15) and after (run r25)
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - r24
     - r25
   * - hold buffers: clock tree, route stage, ECO, in the final layout
     - 227, 1,182, 0, 1,409
     - 227, 2, 21, 250
   * - global route: tracks over the reserve, first route and after the repair
     - 20, 21
     - 20, 15
   * - detailed routing violations
     - 0
     - 0
   * - setup, func: SS, TT, FF
     - +34.9, +251.0, +291.9 ps
     - +33.0, +254.9, +296.1 ps
   * - setup, shift: SS, TT, FF
     - +116.9, +427.6, +595.0 ps
     - +117.5, +427.3, +597.0 ps
   * - hold, both modes: FF, TT, SS
     - +4.9, +10.4, +23.3 ps
     - +2.0, +4.9, +12.5 ps
   * - placed cells, cell area
     - 98,966, 13,026 um2
     - 97,807, 12,937 um2
   * - power, workload at TT (estimate)
     - 74.35 mW
     - 74.33 mW
   * - static IR drop, VDD and VSS (estimate)
     - 1.06%, 1.05%
     - 1.06%, 1.05%

The route stage's detailed routing needed 21 hold buffers after extraction, which the ECO stage put
in (worst hold -1.4 ps at FF before it, +1.9 ps after, in the flow's own timing). The worst hold
end at sign-off is a scan hop inside class engine 5 (``slot_backlogged[1][13]`` to
``slot_backlogged[3][17]``, scan input), +2.0 ps at FF in both modes. Hold keeps the 10 ps
uncertainty of the SDC and 5% derate on top of that slack.

The sign-off command's verdict on the new layout::

    figures: setup_slack_ns=0.032969 hold_slack_ns=0.001966 cell_area_um2=12937 power_mw=74.3304
    SIGNOFF PASS voq_scheduler: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check is not applicable in a run that writes the record. Run r26 repeats the whole build
from a clean checkout and compares against it. The own checks (scan flush, four-state run, Vt share,
port skew, utilization, exception cover, clock trees, views against flat timing) passed on the new
layout.

What this costs: the worst hold slack at FF falls from +4.9 to +2.0 ps. Flat timing of the block
inside a chip can read hold a few ps worse than the block alone, so the integration notes ask the
chip to time the block with its Liberty models or to keep the block's 10 ps uncertainty.
