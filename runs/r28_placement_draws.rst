r28: the global route residue over placement draws
====================================================

Every earlier probe of the tracks that global routing leaves over the router's 25% reserve (runs
r14, r19, r23 and r27) compared one layout against the 20 tracks of run r15, and each rebuilt
layout was one placement. The placer draws its random choices from a seed, 1 unless
``global_placement -random_seed`` gives another. Run r28 asked how far the count moves with that
draw alone. It took the scan-stitched database of run r26 (``3_2_scan_stitch.odb``, RTL of commit
bf949bc, scripts of commit efbe9da), placed it again with seeds 2 to 7, built the clock tree with
the committed scripts at four threads, and ran the route stage's global route on each. Then it
tried the one floorplan cause that the maps of these draws pointed to, and the placement padding,
with three draws each.

Placement draws of the committed scripts
----------------------------------------

.. list-table:: Global route after the clock tree, committed scripts (run r28)
   :header-rows: 1
   :widths: 14 20 16 16 18 16

   * - seed
     - tracks over the reserve
     - over macros
     - in the rows
     - at a core M5 pair
     - tightest area
   * - 1 (r26)
     - 20
     - 7
     - 13
     - 12
     - 99%
   * - 2
     - 92
     - 37
     - 54
     - 50
     - 105%
   * - 3
     - 115
     - 25
     - 86
     - 79
     - 102%
   * - 4
     - 168
     - 45
     - 114
     - 107
     - 103%
   * - 5
     - 101
     - 59
     - 41
     - 39
     - 102%
   * - 6
     - 91
     - 45
     - 46
     - 41
     - 100%
   * - 7
     - 83
     - 30
     - 50
     - 49
     - 103%

The release layout sits on the best of seven draws. The other six leave 83 to 168 tracks, and five
of them have an area over 100% of what detailed routing can fill, where the route stage stops. The
residue is therefore not a few stray tracks that any placement of this netlist leaves: at this
outline the global route closes within the route stage's limit only on a favourable draw, and a
new netlist, which the flow places again, can be expected to stop at the route stage. The ECO stage
works on the routed database and does not place again, so it is not exposed to the draw.
The spread also weakens the comparisons of the earlier probes. The rebuilt grids of run r27 (64 to
97 tracks, each on seed 1) lie inside the spread of the committed scripts' own draws, so r27 showed
no grid that is worse, only none that is better on seed 1.

Across the draws the pattern of r27 holds. In the rows, nine in ten of the edges over the reserve
lie at a pair of core M5 straps, whose via stacks take M4 tracks at every rail. The rest lie over
the fourth column and the eligibility macro, where M6 is the only horizontal layer.

The eligibility macro across the band's corridor
------------------------------------------------

Between the head and the deficit banks of each column lies an 8.64 um gap, a corridor in which every
horizontal layer is free. The eligibility macro, centred on the core's height, stands across that
corridor east of the fourth column (y 43.2 to 71.2 um against the gap at 52.9 to 61.6 um). A
horizontal route from the band to the class engines anywhere between the deficit banks' lower edge
and the head banks' upper edge (65 um of the core's 110 um) therefore crosses at least one macro,
on M6. We moved the eligibility macro up to the head banks' row, or down to the deficit banks' row,
so that the corridor runs through to the engines:

.. list-table:: Eligibility macro moved off the corridor, seeds 1 to 3 (run r28)
   :header-rows: 1
   :widths: 34 22 22 22

   * - eligibility macro
     - seed 1
     - seed 2
     - seed 3
   * - centred (committed)
     - 20, 99%
     - 92, 105%
     - 115, 102%
   * - with the head banks (y 61.6 um)
     - 52, 102%
     - 75, 101%
     - 75, 101%
   * - with the deficit banks (y 24.9 um)
     - 79, 102%
     - 71, 101%
     - 45, 101%

All six draws with an open corridor leave fewer tracks than any of the six draws of the committed
floorplan other than seed 1 (45 to 79 against 83 to 168), so the macro across the corridor is a
real share of the residue. None of them is clean, and each has an area just over 100%, so on seed
1, which the flow uses, either move would make the route stage stop where the committed floorplan
passes. The floorplan stays as it is.

The macro moved up together with core M5 straps every 10.8 um (the grid of r27's third probe) gave
70 tracks at 100% on seed 1 and 102 at 102% on seed 2, no better than the move alone, so the
thinner grid does not add to the move.

Global placement of r26 ends at a minimum feasible density of 0.853 (cell area over free area), and
its own routing estimate ends with the top 1% of gcells at 1.107 times its aim of 90% of the
capacity. That density counts the two free sites that the flow keeps right of each cell during
global placement (``PLACE_PADDING``), about 2,400 um2, so we also placed with one and with three
free sites, three draws each:

.. list-table:: Free sites right of each cell in global placement, seeds 1 to 3 (run r28)
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - free sites
     - density
     - seed 1
     - seed 2
     - seed 3
   * - 1
     - 0.774
     - 157, 105%
     - 156, 105%
     - 69, 103%
   * - 2 (committed)
     - 0.853
     - 20, 99%
     - 92, 105%
     - 115, 102%
   * - 3
     - 0.930
     - 94, 104%
     - 181, 103%
     - 161, 105%

Fewer free sites give the placer more room to spread but leave less beside the pins, and more do the
reverse. Both route worse than two, so the committed padding is the best of the three, and what is
left is the crowding of the east rows and of the band's crossings at this outline, which neither
the grid, the macro's place nor the padding removes.

The layout tool's guide lists an annealing pass after detailed placement, ``improve_placement``,
that also aims at room for routes, and our detailed placement stage has none. With it added after
``detailed_placement``, seeds 1 to 3 gave 36 tracks at 101%, 58 at 105% and 106 at 102%, against 20
at 99%, 92 at 105% and 115 at 102% without it. It helps on two draws and hurts on the one that the
flow uses, and none is clean, so the stage stays as it is. Together with the eligibility macro
moved up, it gave 58 tracks at 104% on seed 1 and 19 at 102% on seed 2, and with the macro moved
down 70 at 102% on seed 1.

Setup slack after the clock tree stayed between +0.8 and +35.7 ps at SS in every draw (+20.7 ps in
r26), so timing does not separate them. What was not run: only global routing after the clock tree.
No detailed routing, repair on the global routes, IR analysis or sign-off was run on any draw, the
seeds, the moved macro, the thinner grid, the padding and the annealing pass exist only in the
probes' copies of the scripts, and three draws per setting give the trend, not its spread.
