r31: the global route residue over the router's own draws
==========================================================

Run r28 showed that the tracks which global routing leaves over the router's 25% reserve move from
20 to 168 with the placer's random draw. The router draws too, and ``set_global_routing_random -seed``
gives it another order of nets on the same placement. Run r31 routed the clock-tree database of run
r26 (``4_cts.odb``, RTL of commit bf949bc, scripts of commit efbe9da) at the route stage's
constraints and four threads, once with the router's default draw and once with each of seeds 1 to
8, and then judged three changes on that same placement over the same nine draws. This separates the
effect of a change from the router's draw, which the single routes of runs r19, r23 and r27 could
not do.

The router's draws on the release placement
-------------------------------------------

The route stage uses the default draw, which gives the release's 20 tracks. Seeds 1 to 8 give 37 to
95, and the nine average 66. So the release layout sits on a favourable draw of the placer and on a
favourable draw of the router. Every draw has some edges over macros, and four in five of these lie
over the head bank of the fourth column and the eligibility macro.

.. list-table:: Global route of the r26 placement, nine router draws (run r31)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - grid or reserve
     - default draw
     - seeds 1 to 8
     - mean of nine
     - in the rows
     - over macros
     - tightest area
   * - committed (M5 pairs, 25% reserve)
     - 20
     - 37 to 95
     - 66
     - 13 to 47
     - 7 to 49
     - 99% to 103%
   * - M3 straps 0.090 um in place of the core M5 straps
     - 31
     - 17 to 64
     - 41
     - 1 to 8
     - 14 to 59
     - 100% to 102%
   * - M3 straps 0.162 um
     - 28
     - 30 to 67
     - 40
     - 7 to 13
     - 16 to 55
     - 100% to 103%
   * - committed grid, M6 reserve 22%
     - 2
     - 5 to 10
     - 7
     - 1 to 6
     - 0 to 7
     - 106% to 109%

"Tightest area" is the fullest 2.3 um window as a share of what detailed routing can fill, and the
route stage stops above 100%. Of the 18 routes with M3 straps, two stay at 100%, and with the 22% M6
reserve every route is at 106% or more.

Straps on M3
------------

Runs r27 and r28 put nine in ten of the tracks in the rows at the core M5 strap pairs, whose via
stacks take M4 tracks at every rail. Here the grid was built again on the placed database with the
core's straps on M3 (on the rails, climbing to M6 only where an M6 strap crosses) and nothing else
changed. The rows then almost clear (1 to 13 edges against 13 to 47), which confirms that cause on a
fixed placement. The total falls from a mean of 66 to 40, but the tracks over the macros stay or
grow, and the fullest window of the east rows, near (157, 53) um, gets fuller: 16 of the 18 routes
have an area over 100%. We also placed the M3 grid again with placement seeds 1 to 3 and the
committed scripts: 33, 98 and 41 tracks (4, 19 and 15 in the rows) with the tightest area at 102%,
109% and 106%, against 20, 92 and 115 at 99%, 105% and 102% for the committed grid (run r28). Run
r27's probe of the same grid gave 97 on seed 1, and its script was not kept, so the two can't be
compared line by line. The grid stays as it is.

M6 over the macros
------------------

A gcell is 0.57 um high and M6 has a 64 nm pitch, so an edge over a macro, where M6 is the only
horizontal layer, holds 9 tracks. A 25% reserve leaves 6.75 of them, which the router counts as 6,
so over the macros it keeps 3 of 9 tracks free, a third. With a reserve of 22% it counts 7. That
alone takes the count down to 2 to 10 tracks (0 to 7 over macros), and M6's capacity over the whole
die from 425,698 to 482,106 gcell tracks. But every route then has an area at 106% to 109%, always
over a macro of the second or fourth column or the eligibility macro, and about 1% of the die is
above 100%, against none at 25%. So the third track that the rounding keeps free over a macro is
what detailed routing needs there, and a lower reserve trades the count over the reserve for areas
that detailed routing can't fill with ease. The reserve stays at 25%.

Nets over the macros
--------------------

We listed the 489 nets that cross the edges over macros in the 18 routes of the first two rows of
the table, with the registers and ports that they reach. 289 reach only logic cells, whose names the
synthesis flattened. Of the others, 79 reach the update pipeline, 61 the VOQ state maps, 36 the
bitmap and 15 the class engines. The state maps' registers placed in the channel between the third
and fourth columns reach their logic between the fourth column and the eligibility macro, and the
bitmap's logic lies on both sides of the eligibility macro. These are short nets that cross one
macro because the east half can't hold the engines and maps, which spill into the band's channels,
as runs r13 to r15 found.

What this leaves
----------------

At this outline the band's crossings over the macros, where M6 alone carries horizontal wires, are
what is short. Each change that lowers the count over the reserve (straps on M3, a lower M6 reserve,
run r28's moved eligibility macro and annealing pass) raises an area above what detailed routing can
fill, and none gives a clean route on any draw. The release layout is a favourable draw of both the
placer and the router. The specification's known weaknesses say so.

What was not run: only global routing, on the r26 clock-tree database and on three placements of the
M3 grid. The M3 grids and the M6 reserve exist only in the probes' copies of the scripts. No repair
on the global routes, detailed routing, IR analysis or sign-off was run on any of them. The M3
grid's drop was not estimated.
