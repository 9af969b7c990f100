r19: what leaves the last tracks over the reserve in global routing
===================================================================

Run r15 ends global routing with 20 gcell edges one track over the router's 25% reserve, none of
them short of real tracks, and the trial layouts of r14 left between 20 and 134 with the same
settings. Run r19 asked whether these tracks come from a lack of routing capacity, which the
floorplan, grid or placement could still fix, or from where the router ends its rip-up and
reroute. Every probe routed the clock-tree database of run r15 (``4_cts.odb``, RTL of commit
bf949bc, scripts of commit 0e9ab9a) again with one change, at the route stage's constraints and
four threads, and was judged at global route.

The router reduces overflow round by round and stops once every edge
that is over the reserve still has free tracks. Run r15 stops after eight rounds::

    Overflow: 3344 tracks on 2954 gcell edges, 0 edges short of tracks.
    ...
    Overflow: 38 tracks on 38 gcell edges, 0 edges short of tracks.
    Overflow: 20 tracks on 20 gcell edges, 0 edges short of tracks.
    20 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.

.. list-table:: Global route of the r15 placement under one change each (run r19)
   :header-rows: 1
   :widths: 46 12 16 26

   * - change
     - rounds
     - tracks over the reserve
     - tightest area, share of what detailed routing can fill
   * - none (as r15)
     - 8
     - 20
     - 99%
   * - 100 or 200 rounds allowed in place of 50
     - 8
     - 20
     - 99%
   * - routes without timing weights
     - 7
     - 19
     - 101%
   * - upper layers held to their tracks
     - 8
     - 20
     - 99%
   * - the 245 nets through the 20 edges ripped up and routed again, four times
     - \-
     - 20
     - 99%
   * - M2 reserve 20% (5% more M2 capacity)
     - 7
     - 25
     - 101%
   * - M4 reserve 21%
     - 7
     - 45
     - 101%
   * - reserve 15% on every layer
     - 8
     - 1
     - 107%
   * - reserve 20% on every layer
     - 8
     - 2
     - 108%
   * - reserve 30% on every layer
     - 6
     - 275
     - 98%

More capacity on one horizontal layer did not lower the count, and more rounds were not used. At
every reserve from 15% to 25% the router stops with a few edges one track over it, and the lower
reserves pack areas above what detailed routing can fill (up to 108%). The last tracks therefore
mark where the router ends its search, not a place that is short of tracks, and a change of the
floorplan, grid or placement moves them about rather than removing them, which is what the 44
trial layouts of r14 showed. The router's own routability estimate of the same placement reads::

    The design will route. The tightest area, (63.8, 73.0) (66.1, 75.2) um, asks for 104% of what
    detailed routing fills with ease; 0% of the die asks for over 100%, and what passes 115% adds
    up to 1 tracks.

We keep the reserve at 25%, the platform's own value, at which no area is fuller than detailed
routing can fill. The route stage goes on stopping where an edge is short of real tracks or an
area is fuller than that, and it prints the tracks left over the reserve. Detailed routing of r15
ended with 0 violations.

What this leaves open: the global route of r15 is not clean in the router's strict count, and we
found no setting of the router and no change of the layout that brings the count to zero at the
frozen outline. The count is listed in the specification's known weaknesses with these probes.
Only global routing was run here. No placement, detailed routing or sign-off was run in r19.
