r27: the last tracks over the reserve sit at the core M5 straps
================================================================

Run r27 asked where in the rows the 20 tracks that global routing leaves over the router's 25%
reserve sit, and whether the grid there is their cause. It routed the clock-tree database of run
r26 (``4_cts.odb``, RTL of commit bf949bc, scripts of commit efbe9da, the same database as r15 and
r25) at the route stage's constraints and four threads, and read the router's congestion report
edge by edge against the grid's straps.

Where the tracks sit
--------------------

Of the 20 edges over the reserve, 7 lie over macros (the eligibility macro and the head bank of
the fourth column), where M6 is the only horizontal layer and an edge holds 6 tracks. The other 13
lie in the rows of the east half, and 12 of them are in the gcell that holds a pair of the core's
M5 straps (VSS at 3.24 + 5.4k um, VDD 0.192 um to its right). Each strap takes a via stack down
to every M2 rail of its net, and each stack puts a 104 x 24 nm M4 landing pad on the rail. With two
rails in a 0.57 um gcell and the spacing around each pad, the column loses about four of the
nine M4 tracks that the reserve leaves a gcell: taking 11 pairs out (second probe below) gave back
8,515 M4 gcell tracks over their 11 columns of about 193 gcells. These edges therefore hold less
horizontal capacity than their neighbours (14 to 22 tracks on all horizontal layers against the
reserve), and the router leaves its last tracks there::

    Horizontal congestion  capacity:19 usage:20  (153.90, 74.67) - (154.47, 75.24)
    Horizontal congestion  capacity:18 usage:19  (153.90, 75.81) - (154.47, 76.38)
    Horizontal congestion  capacity:17 usage:18  (153.90, 76.38) - (154.47, 76.95)

    core M5 straps: VSS at 154.44 um, VDD at 154.632 um

Probes
------

Each probe changed the grid at this column and was judged at global route. The first two edited
the grid in the r26 database and kept the placement, so that only the grid differs. The other
three built the changed grid and went through placement and the clock tree again.

.. list-table:: Global route with the core M5 straps changed (run r27)
   :header-rows: 1
   :widths: 46 14 12 14 14

   * - grid
     - tracks over the reserve
     - over macros
     - in the rows, at an M5 pair
     - tightest area
   * - as r26 (M5 pairs every 5.4 um)
     - 20
     - 7
     - 12 of 13
     - 99%
   * - every other M5 pair east of x = 105 um taken out, same placement
     - 77
     - 33
     - 42 of 43
     - 101%
   * - VDD straps moved to 2.7 um from the VSS straps, same placement
     - 45 on 44 edges
     - 26
     - 18 of 18, at a VSS or a VDD strap
     - 101%
   * - M5 pairs every 10.8 um, placed and clock tree built again
     - 64
     - 29
     - 29 of 35
     - 104%
   * - no M5 straps in the rows; M3 straps 0.090 um wide every 5.4 um on the rails, climbing to M6
       only where an M6 strap crosses; placed and clock tree built again
     - 97
     - 89
     - 8 in the rows
     - 103%
   * - the same with M3 straps 0.162 um wide
     - 60
     - 27
     - 32 in the rows
     - 101%

Fewer straps gave M4 and M5 more capacity (M4 614,237 to 622,752 tracks), yet the route ended
with more tracks over the reserve, again at the M5 pairs that were left. Moving the VDD straps
away from the VSS straps put the two nets' stacks in separate columns, which cost M4 capacity
(604,299) rather than saving it. The strap columns therefore mark where the router ends its
search, the weakest edges in the rows, and not a shortage that a thinner grid removes. This agrees
with run r19.

Thinning the straps left the loss at every column that remained, and every east-west route still
crosses one column each 5.4 um. The last two probes therefore took the rails up on M3 straps, which
climb to M6 only where an M6 strap crosses, so that no column loses M4 tracks at every rail. M4 got
18,404 gcell tracks more than in r26 (632,641), and with the narrower straps only 8 edges in the
rows stayed over the reserve, but the tracks over the macros of the fourth column and the
eligibility macro rose to 89, where M6 is the only horizontal layer. The east-west cut at the
macro columns, not the strap columns, bounds what a grid change can give. The grid stays as it
is.

What was not run: the probes stopped at global routing. No detailed routing, IR analysis or
sign-off was run on them, the grid edits of the first two exist only in the probes' databases, and
the grids of the other three only in the probes' copies of the grid script. Each rebuilt layout
has a placement of its own, and the trial layouts of r14 ranged from 20 to 134 tracks on small
changes, so a single rebuilt layout tells the trend only where the change is large.
