r34 to r37: scan chains stitched on the final placement, and the flow's hold margins
=====================================================================================

Release 1.2 (runs r32 and r33) ended its first global route with 5 tracks over the router's 25%
reserve, in one cluster at (151.6 to 155.0, 55.9 to 66.1) um among the VOQ maps' word-read logic,
and its tightest area at 100% of what detailed routing can fill. Runs r34 and r35 find a cause
that earlier runs had not looked at, the scan wiring, and fix it in the placement scripts. Runs r35
to r37 then close the hold misses that sign-off found on the new layout. All runs use the RTL of commit bf949bc at four threads, on a machine that had been
replaced since run r33. The flow's own draw of the release 1.2 scripts was placed again first and
gave the same 5 tracks and 100%, so the figures of the two machines compare.

Cause
-----

The nets through the cluster's one gcell column at x = 153.3 um included long vertical scan and
scan_en wires: one scan_en leaf net of 23 loads ran 87 um from y = 11.6 to 98.8 um. The flow built
the nine chains and the scan_en tree on a placement by wire length alone (the seed placement), and
the timing-driven placement that followed started again from nothing, so the flops moved away from
the chain order and the leaf groups that had been made for them. Measured on the clock-tree database
of the release 1.2 scripts:

- 11,404 scan hops summed to 49,333 um, 22,145 um of it vertical, and 416 hops were longer than 20 um
- the 512 scan_en leaf nets summed to 12,185 um of half-perimeter
- the port buffers stood 59.5 um from their pins on average, where the placer had pulled them
  toward their loads

With every SI pin and every scan_en leaf load taken off that database, global routing left 2 tracks
over the reserve and the tightest area at 95%, so the scan wiring was a part of the residue, not all
of it.

Fix
---

Global placement now runs first, with the same band density, pin strip, padding and target as
before, and with scan_en kept from the placer's own repair. The chains and the scan_en tree are
then built on its result, in the same serpentine order and the same groups of 32 loads, and the port
buffers follow in a stage of their own. A first try that put the port buffers in before the stitch
left the stitch only the port buffer to drive, and the placer's repair had already buffered scan_en
during placement. Stitched on the final placement:

- the scan hops sum to 29,361 um, 5,306 um of it vertical, with 177 hops longer than 20 um
- the scan_en leaf nets sum to 6,477 um
- the port buffers stand 4.7 um from their pins on average

Placement draws
---------------

As in runs r28 and r32, each draw placed the netlist again with ``global_placement -random_seed``,
built the clock tree with the committed scripts and ran the route stage's global route. Seed 1 is
the flow's own draw.

.. list-table:: Tracks over the reserve and tightest area, first global route
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - scripts
     - seed 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - release 1.2 (run r32)
     - 5, 100%
     - 3, 100%
     - 12, 101%
     - 6, 99%
     - 11, 98%
     - 21, 100%
     - 4, 99%
   * - chains and scan_en tree on the final placement (committed)
     - 0, 98%
     - 0, 96%
     - 0, 99%
     - 1, 101%
     - 8, 103%
     - 0, 93%
     - 14, 99%

.. figure:: congestion_r32.png
   :width: 48%

   Edges over the reserve after the first global route, release 1.2 (run r32): 5

.. figure:: congestion_r37.png
   :width: 48%

   The same after the stitch on the final placement (run r37): none

Four of seven draws now end with no track over the reserve, against none before, and the mean falls
from 9 tracks to 3. Two draws (seeds 4 and 5) have an area over 100%, against one before (seed 3).
On seeds 5 and 7 the tracks lie over the eligibility macro, where M6 is the only horizontal layer,
and the flow's own draw has its tightest area there too, at (77.5, 57.0) to (79.8, 59.3) um. That
crossing is now the weakest place of the floorplan.

Other changes were judged on the flow's own draw and dropped:

.. list-table:: Other changes, seed 1
   :header-rows: 1
   :widths: 70 30

   * - change
     - result
   * - AND-OR cells of eight and nine inputs (``OA332``, ``AO332``, ``OA333``, ``AO333`` and their
       inverting forms) barred in synthesis, 85,095 cells in place of 84,054
     - 22, 101%
   * - M7 straps every 10.8 um in place of 5.4 um
     - 7, 101%
   * - chains on the final placement, scan_en buffered by the placer's repair (seeds 1 to 6)
     - 4, 98%; 1, 96%; 1, 97%; 0, 98%; 3, 97%; 0, 96%

The route stage now stops on any track over the reserve as well, so detailed routing starts only
from a clean global route. Its own stop was seen to work on the clock-tree database of the release
1.2 scripts: it printed the 5 tracks and ended with exit 1.

Builds and sign-off
-------------------

Each build below cloned the commit named, with an empty build folder and an empty home, ran the
flow through GDS, the hand-off views and the own checks, and ran the sign-off command with
``--record``. The ``rebuilt`` check fails in each, as it must, because the committed views are
still those of run r32.

Run r34 (commit 4302204, the stitch alone). The route stage printed::

    route: global route leaves 0 tracks over the reserve, 0 edges short of tracks, tightest area at
    98% of what detailed routing can fill

Detailed routing took 33 s and ended with 0 violations. Every check of the layout passed but one::

    FAIL  slack        32 of 36 items passed, 766 s
    fail hold/func/FF: -0.006064 ns (at least 0), qm_head_data[20] to
    intake.head_buffer.skid_data[20]$_SDFFE_PP0P_/D; 51 of 24175 endpoints miss

The same misses showed at TT (10 ends, -2.2 ps) and in ``shift``. The flow had met this path by
3.1 ps at FF. Its data path agreed with sign-off's within 0.3 ps, but the port's budget counts from
a reference register. The flow times the slow and fast corners in one session, so the SDC's
procedure picks the register nearest the mean arrival over both corners, and that register's clock
arrived at 143.6 ps at FF. Sign-off times each corner alone and picked a register at 137.0 ps, the FF
mean. The capture register's clock also arrived 2.4 ps later in sign-off's extraction. In run
r32, where the port buffers stood 59.5 um from their pins, these paths did not fail.

Run r35 (commits a735db1 and 6671c1f). The flow's own copies of both SDCs now take the ports' minimum
delays 15 ps below zero. Put in from the clock-tree stage on (a735db1), the margin's hold repair
there moved cells by the ports, and the first global route left 3 tracks over the reserve at 99%,
so the route stage stopped, as it now must. The margin was then taken from the route stage's repair
on global routes on (6671c1f), which left the clock-tree database byte-identical to r34's and the
first global route again at 0 tracks and 98%. Sign-off found one miss::

    fail hold/func/FF: -0.000365 ns (at least 0), visit_lane.writeback_deficit[5]$_SDFF_PP0_/QN to
    update.g_bank[1].deficit_bank.macro/wdata_in[37]; 1 of 24175 endpoints miss

The flow had met it by 1.6 ps. Here the two parted by 2.0 ps over the clock tree, the launch and
capture clocks arriving 1.8 and 3.1 ps later in sign-off, and not at the port.

Run r36 (commit 7cb1957). The ECO stage, which works on the routed database, now pads every end that
meets hold by less than a margin. At 5 ps it put in 1,268 hold buffers, 1,123 of them on scan hops,
which the stitch on the final placement has made short. That cost was judged too high for a 2 ps
gap.

Run r37 (commit 72e5949). The ECO margin is 3 ps, which covers the 2.0 ps seen; 9 ends lay within
3 ps of hold at FF on the r35 layout.

Every check of the layout of run r37 passed::

    PASS  slack        36 of 36 items passed, 701 s
    PASS  drc          3 of 3 items passed, 1341 s
    PASS  ir           2 of 2 items passed, 1470 s
    N/A   record       39 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL voq_scheduler (not signed off): 28 passed; failed: rebuilt; not applicable: frozen,
    antenna, levels, faults, record

The built views and the recorded figures were then committed (commit 2703eba), and run r38 repeats
the build with the release bars.

Hold buffers
------------

.. list-table:: Hold buffers by stage and by what they drive, run r37
   :header-rows: 1
   :widths: 22 13 65

   * - stage
     - buffers
     - where
   * - clock tree
     - 389
     - 307 on scan hops (QN to SI, 1.5 um apart at the median, 125 of their 258 ends below zero
       before the repair), 30 in front of macro pins, 21 on flop data pins, 31 elsewhere
   * - route stage
     - 163
     - 114 behind the ports, for the 15 ps port margin, 26 on flop data pins, 14 on scan hops, 9
       elsewhere
   * - ECO
     - 927
     - 795 on scan hops, 61 on flop data pins, 71 elsewhere
   * - in the layout
     - 1,479
     - against 377 in run r32 (294, 83 and 0)

All are asked for at FF, in both modes, since the flow times ``func`` without the case analysis on
``scan_en``. The clock tree's share grew from 294 to 389 because the hops are now short. The ECO is
the surprise: it found 16 ends within its 3 ps margin on the extracted parasitics and put in 927
buffers, and its repair ended with the worst end at +6.0 ps, where a margin of 5 ps (run r36) had
given 1,268 buffers for 83 ends and the same +6.0 ps. The flow's worst hold after the ECO is +5.1 ps
at FF, and sign-off's is +4.4 ps on a scan hop between two quantum table rows. Why the repair pads so
far past its margin was not found. The cell area rose by 0.6% and the utilization from 62.3% to
62.6%. Ordering the chains after the clock tree, so that each hop runs toward an
earlier clock, would meet most hops without buffers, and is the next thing to try.

Before and after
----------------

.. list-table:: Release 1.2 (run r32) and run r37
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - r32
     - r37
   * - first global route: tracks over the reserve, tightest area
     - 5, 100%
     - 0, 98%
   * - the same, seven placement draws
     - 3 to 21, mean 9
     - 0 to 14, mean 3
   * - detailed routing violations
     - 0
     - 0
   * - setup, func: SS, TT, FF
     - +33.6, +331.8, +436.0 ps
     - +32.6, +297.1, +435.5 ps
   * - setup, shift: SS, TT, FF
     - +135.7, +442.4, +607.7 ps
     - +143.6, +440.2, +601.7 ps
   * - hold, both modes: FF, TT, SS
     - +3.0, +6.4, +13.8 ps
     - +4.4, +11.8, +23.7 ps
   * - hold buffers: clock tree, route stage, ECO, in the layout
     - 294, 83, 0, 377
     - 389, 163, 927, 1,479
   * - placed cells, cell area, final utilization
     - 96,951, 12,891 um2, 62.3%
     - 98,121, 12,969 um2, 62.6%
   * - wire length
     - 908,684 um
     - 862,089 um
   * - ``core_clk`` insertion delay at SS (mean), register spread at SS
     - 226.9 ps, 26.2 ps
     - 245.1 ps, 34.7 ps
   * - power, workload at TT (estimate)
     - 73.60 mW
     - 73.69 mW
   * - static IR drop, VDD and VSS (estimate)
     - 1.08%, 1.09%
     - 1.08%, 1.09%

What was not run: the placement draws were judged at global route only. Run r36 was stopped during its
sign-off once the 5 ps margin had been judged too costly, so its layout was never signed off. The SS
drop of run r32 was not taken again. The cause of the ECO's padding is not known.
