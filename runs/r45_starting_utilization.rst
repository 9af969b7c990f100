r45: the starting utilization met again, and sign-off of that layout
=====================================================================

The outline was frozen at 54% utilization with the RTL of commit bf949bc. The mended RTL of commit
e2378f6 filled it to 58.9% at the floorplan (runs r40 to r42), and the floorplan check had stopped
holding the utilization. The check now holds it to 54% within 1.5 points again, and it fails on
the release 1.4 floorplan::

    core 220.10 x 110.16 um, 408 rows of 4076 sites, utilization at the floorplan 58.9%
    FAIL utilization at the floorplan is 58.9%, not 54% within 1.5

Cause
-----

The cell area went mostly to the flops and the logic at their inputs. Of 12,180 um2 of cells, the
12,404 ``DFFHQNx1`` flops took 3,617 um2, 11,141 ``AO32x1`` cells 1,299 um2 and 14,097 ``INVx1``
617 um2. The ``AO32`` cell is a flop's enable and synchronous reset, and 6,804 of the inverters sat on
a flop's ``QN``, since the kept registers must keep their polarity. Synthesis barred every cell of
the kit's ``xp`` drives, as the kit's own flow does to ease congestion, and so had no inverting
form of that gate.

Synthesis of the same RTL with three cell sets (area with the macros, setup by the synthesis
estimate):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - cells allowed
     - cells
     - area, um2
     - utilization
     - setup
   * - release 1.4 set
     - 94,375
     - 14,244
     - 58.9%
     - +1 ps
   * - every ``xp`` cell
     - 98,080
     - 12,552
     - 51.8%
     - -145 ps
   * - ``AOI*xp*`` and ``OAI*xp*`` only
     - 95,044
     - 12,864
     - 53.2%
     - +5 ps

The first row is the netlist of release 1.4. With every small cell the netlist is too slow and over the 96,000-cell ceiling, and it
falls below 52.5%. With the AND-OR-invert cells only, an ``OAI22xp33`` or ``AOI22xp33`` takes the
enable and reset of a flop in one gate whose inverted output suits ``DFFHQN``. Keeping registers
free (2.5% less area) and ``-goal area`` (0.4%) were also tried in synthesis and not taken.

Layout
------

The first layout used the new netlist with the layout stages' own cell set unchanged, so repair
could not size the new cells. Setup was +3.7 ps at SS after the clock tree and -59.9 ps at the
first global route, and the repair on the global routes reached -23 ps and was then taken back
because it cost hold slack. The route stage stopped at its 5% rule. With the same cells freed in the
layout stages, the route stage passed, but detailed routing left three violations::

    violation type: Lef58EolKeepOut
        srcs: net:_006944_ inst:g_engine\[0\].class_engine.slot_backlogged\[1\]\[3\]$_SDFFE_PP0P_
        bbox = (91.1390, 44.6580) - (91.1680, 44.6580) on Layer M2

The router ended after seven rounds with its new starts and exact solver unable to open this knot,
and named room at the pins as the cure. Routing the flop's nets again without any move left the
same three. The ECO stage now gives the
cells named in the route's violations one site of room on each side; the placer shifted a neighbour
by 0.3 um, five nets were routed again, and no violation was left. The stage fails where a
violation names no cell or where any is left after its repair.

Sign-off
--------

A clean clone of commit 7bde8dc was built with an empty build folder and an empty home, and ``make
signoff`` with ``--record`` ran. Every own check passed (floorplan and scan at 53.2%, gate, equivalence,
backend checks, views against flat timing, mutant proofs, unit bench on mutant 101, visit checks,
model checking of mutant 16). The sign-off command failed only ``rebuilt``, since the committed views
were those of release 1.4. The views of this build were committed (39f6002), the clone was moved to
that commit, and the same build was signed off again without any layout stage being redone::

    PASS  routing      5 of 5 items passed, 1069 s
    PASS  drc          3 of 3 items passed, 1101 s
    PASS  ir           2 of 2 items passed, 1175 s
    PASS  mutants      2 of 2 items passed, 1421 s
    SIGNOFF PASS voq_scheduler: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4 (run r42)
     - run r45
   * - utilization at the floorplan, final
     - 58.9%, 68.4%
     - 53.2%, 63.7%
   * - cells at synthesis (sign-off's count), placed cells
     - 94,366, 108,906
     - 95,035, 113,186
   * - first global route
     - 126 tracks over the reserve, 113%
     - 51 tracks over the reserve, 105%
   * - setup slack, ``func``, SS / TT / FF
     - +35.0 / +253.7 / +318.7 ps
     - +38.2 / +277.4 / +337.5 ps
   * - setup slack, ``shift``, SS / TT / FF
     - +146.0 / +449.9 / +618.8 ps
     - +170.6 / +468.6 / +632.1 ps
   * - hold slack, both modes, FF / TT / SS
     - +3.5 / +8.0 / +14.2 ps
     - +4.9 / +10.6 / +18.7 ps
   * - ``core_clk`` register skew at SS, port skew
     - 24.3 ps, 10.2 ps
     - 45.1 ps, 6.3 ps
   * - hold buffers in the layout (tree, route, ECO)
     - 1,523 (490, 138, 895)
     - 1,411 (707, 704, 0)
   * - wire length
     - 969,478 um
     - 1,010,012 um
   * - power, workload run, TT
     - 75.5 mW
     - 75.6 mW (estimate)
   * - static IR drop, VDD / VSS, TT
     - 1.08% / 1.11%
     - 1.08% / 1.09% (estimate)
   * - mutants caught, overall / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20

The congestion picture of the final global route is ``congestion_r45.png``, with six gcells drawn.
The worst setup path at SS runs from a slot word of class 2's engine to the visit lane's V1 register.
The worst hold end at FF is a scan hop between two flops of class 1's engine.

What failed or went unchecked:

- The ``core_clk`` register skew at SS grew from 24.3 to 45.1 ps, with the latest pins on the
  quantum table's last rows behind their clock gates. The port skew check and the sign-off's
  clock checks pass, but the SS model of the ``qm_`` inputs' hold now lies 59.5 ps from flat timing,
  0.5 ps inside the views check's 60 ps tolerance.
- The route stage still goes on past 51 tracks over the reserve. No placement draw other than the
  flow's own was tried.
- The run recorded its own figures, so its ``record`` check was not applicable. Run r46 compares
  against them.
- The hold buffers were counted by the repair's instance names in the DEF of each stage, not split
  by scan hop.
