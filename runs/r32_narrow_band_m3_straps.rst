r32: narrower band, core straps on M3 and a lower placement target
==================================================================

Runs r27 to r31 found two causes for the tracks that global routing leaves over the router's 25%
reserve, and none of their single changes removed them on more than a favourable draw:

- In the rows, nine in ten of the tracks sat at the core M5 strap pairs, whose via stacks to the M2
  rails took M4 tracks at every rail (run r27).
- Over the macros, M6 is the only horizontal layer. Most nets that crossed a macro were short nets
  of the VOQ maps and the engines, which the placer had put in the band's 12.96 um channels because
  the east half could not hold them (run r31).

Run r31 showed that straps on M3 clear the rows on a fixed placement but leave the crossings over
the macros. Run r32 treats both causes together and judges the result over placement draws, as run
r28 did for the committed scripts. All runs below use the RTL of commit bf949bc at four threads.

Changes
-------

- Channels of 8.64 um in place of 12.96 um, which leaves 4.32 um of cells between the halos, and the
  two pairs halo to halo (4.32 um in place of 8.64 um). The band ends 17.3 um further west, and the
  maps and engines get that room east of the eligibility macro.
- Core straps over the rows on M3, 0.090 um wide at the same 5.4 um pitch, in place of M5. They meet
  the M2 rails directly and climb to M6 only where an M6 strap crosses. The macro grid (M5 every
  1.08 um over each macro) is unchanged.
- The placer aims at 80% of the routing capacity that the router will have, in place of 90%. With
  the first two changes alone the route of the flow's own draw had no track over the reserve, but an
  area of the VOQ maps' word-read logic (wide AND-OR cells) at 101% of what detailed routing can fill,
  where the route stage stops.

Placement draws
---------------

Each draw placed the scan-stitched netlist again with ``global_placement -random_seed``, built the
clock tree with the committed scripts and ran the route stage's global route. Seed 1 is the flow's
own draw.

.. list-table:: Tracks over the reserve and tightest area, global route after the clock tree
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
   * - up to run r31 (run r28)
     - 20, 99%
     - 92, 105%
     - 115, 102%
     - 168, 103%
     - 101, 102%
     - 91, 100%
     - 83, 103%
   * - narrow band and M3 straps
     - 0, 101%
     - 7, 103%
     - 14, 108%
     - \-
     - \-
     - \-
     - \-
   * - the same, placer at 80% (committed)
     - 5, 100%
     - 3, 100%
     - 12, 101%
     - 6, 99%
     - 11, 98%
     - 21, 100%
     - 4, 99%

With the committed scripts, six of seven draws pass the route stage, against two of seven before,
and the mean falls from 96 tracks to 9. Setup slack after the clock tree stays positive on every
draw (+0.8 to +15.9 ps at SS in ``func``, against +20.7 ps for run r26).

Other changes were judged on seed 1 on top of the narrow band and M3 straps, and none was kept:

.. list-table:: Other changes, seed 1
   :header-rows: 1
   :widths: 70 30

   * - change
     - result
   * - three free sites right of every cell with seven or more signal pins
     - 8, 102%
   * - placement density 0.58 in place of 0.62
     - 20, 103%
   * - annealing pass after detailed placement
     - 4, 100% (seeds 2 and 3: 10, 102% and 10, 106%)

On the seed-1 placement of the committed scripts the router's own seeds 1 to 4 give 1, 3, 10 and 6
tracks with the tightest area at 100% or 101%, against 37 to 95 tracks for the release placement of
run r26 (run r31).

The build
---------

The committed scripts (commit a926d3e) were then run from a clean clone with an empty build folder
and an empty home, through GDS, the hand-off views and the own checks, and the sign-off command was
run with ``--record``. The route stage printed::

    route: global route leaves 5 tracks over the reserve, 0 edges short of tracks, tightest area at
    100% of what detailed routing can fill

The five edges lie in one cluster at (151.6 to 155.0, 55.9 to 66.1) um in the east rows, four on M7
and one on M4, among the maps' word-read logic. None lies over a macro or at a strap. After the
repair on the global routes the incremental route stored no congestion marker. Detailed routing
ended with 0 violations.

.. figure:: congestion_r32.png
   :width: 60%

   Edges over the reserve after the first global route (run r32)

The own checks passed (scan shift through the nine chains, the four-state run, Vt share, port
skew, utilization, exception cover, clock trees, views against flat timing within 60 ps). The
sign-off command ran without the release bars and with ``--record``::

    FAIL  rebuilt      0 of 5 items passed, 1 s
    PASS  slack        36 of 36 items passed, 815 s
    PASS  drc          3 of 3 items passed, 2034 s
    PASS  ir           2 of 2 items passed, 2554 s
    N/A   record       39 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL voq_scheduler (not signed off): 27 passed; failed: rebuilt; not applicable: lock,
    frozen, antenna, levels, faults, record

Every check of the layout passed. The ``rebuilt`` check failed because the committed views were
still those of run r26, as it must for a new layout, and the lock was not compared because the
clone did not stand beside the project. The built views and the recorded figures were then
committed, and run r33 repeats the build with the release bars.

.. list-table:: Before (run r25) and after (run r32)
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - r25
     - r32
   * - global route: tracks over the reserve, tightest area
     - 20, 99%
     - 5, 100%
   * - the same, mean over seven placement draws
     - 96 (run r28)
     - 9
   * - detailed routing violations
     - 0
     - 0
   * - setup, func: SS, TT, FF
     - +33.0, +254.9, +296.1 ps
     - +33.6, +331.8, +436.0 ps
   * - setup, shift: SS, TT, FF
     - +117.5, +427.3, +597.0 ps
     - +135.7, +442.4, +607.7 ps
   * - hold, both modes: FF, TT, SS
     - +2.0, +4.9, +12.5 ps
     - +3.0, +6.4, +13.8 ps
   * - hold buffers: clock tree, route stage, ECO, in the final layout
     - 227, 2, 21, 250
     - 294, 83, 0, 377
   * - placed cells, cell area, final utilization
     - 97,807, 12,937 um2, 62.6%
     - 96,951, 12,891 um2, 62.3%
   * - wire length
     - 934,031 um
     - 908,684 um
   * - power, workload at TT (estimate)
     - 74.33 mW
     - 73.60 mW
   * - static IR drop, VDD and VSS (estimate)
     - 1.06%, 1.05%
     - 1.08%, 1.09%

The worst drop still sits on macros: 7.55 mV on VDD at the head bank of the fourth column and
7.64 mV on VSS at the deficit bank of the second column. The M3 straps over the rows did not move
it there. The drop rose by 0.02% and 0.04%, which leaves the block 0.08% and 0.09% above its
planned share of 1.0%. The plan analyses the drop at TT. The power and drop checks were also run
alone with the power corner set to SS (0.63 V, 100 C): the workload then draws 71.46 mW, and the
drop is 1.33% (8.37 mV) on VDD and 1.35% (8.47 mV) on VSS at the same two macros, because the
macros' fixed 1.5 mW draws more current at the lower supply.

The route stage's hold repair found three ends below zero (worst -0.1 ps) and put in 82 buffers
before every end of the fix met, where run r25's put in 2. The clock tree put in 67 more than in r25.
Both are far below the 3,733 of run r13, and the hold slack at sign-off is higher than in r25.

What was not run: the placement draws were judged at global route only, without the repair on
the global routes, detailed routing or sign-off. The seeds 2 and 3 of the second row of the draws
table were taken before the placer target changed, on the same netlist and harness. The tightest
area of the flow's own draw is at 100%, the route stage's limit, and one draw in seven (seed 3)
stops there, so a new netlist can still stop at the route stage.
