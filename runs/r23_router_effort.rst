r23: the router's effort setting and the tracks left over the reserve
======================================================================

The layout tool has a session effort (``set_effort`` low, normal, high or top) that none of the
probes of run r19 had changed. Run r23 asked whether a higher effort lets global routing remove the
20 tracks that run r15 leaves over the router's 25% reserve. It routed the clock-tree database of
run r15 (``4_cts.odb``, RTL of commit bf949bc) again at the route stage's constraints and four
threads, once with effort high and once with effort top, and compared each with the plain route of
run r19.

.. list-table:: Global route of the r15 placement by effort (run r23)
   :header-rows: 1
   :widths: 22 14 22 42

   * - effort
     - rounds
     - tracks over the reserve
     - tightest area
   * - normal (as r15, r19)
     - 8
     - 20 on 20 edges
     - (147.1, 47.9) (149.3, 50.2) um, 99%
   * - high
     - 8
     - 20 on 20 edges
     - the same, 99%
   * - top
     - 8
     - 20 on 20 edges
     - the same, 99%

The three routes end alike, round by round, with the router's note that the 20 edges over the
reserve all have free tracks. The effort setting does not reach the global router, so it is no way to the last tracks either.
The finding of r19 stands, and the route stage keeps the normal effort. Only global routing was
run here; no placement, detailed routing or sign-off.
