r41: clean-clone build of the mended RTL, sign-off not completed
================================================================

A clean clone of the project (commit e2378f6 for the flow, later commits for the bench and documents)
was built beside the project at four threads: synthesis, floorplan at the frozen outline, placement,
scan stitch, clock tree, route, ECO, GDS and the hand-off views. The own checks then passed: the
floorplan and scan check, the gate-level check of the placed netlist, equivalence of the placed
netlist with the RTL, the backend checks, the views check, the mutant proofs, the unit bench on
mutant 101, the visit checks on every run (0 failures, and every run fails on the broken gating) and
the model checking of the credit path.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (flow's own)
     - value
   * - cells at synthesis
     - 94,375, 12,422 registers
   * - utilization at the floorplan
     - 58.6% in 220.104 x 110.160 um
   * - first global route
     - 126 tracks over the reserve, tightest area 113%, no edge short
   * - detailed routing
     - 0 violations after the route stage and after the ECO
   * - setup after the ECO, func
     - +17.7 ps at SS (flow), +312.6 ps at FF
   * - setup after the ECO, shift
     - +133.1 ps at SS
   * - hold after the ECO
     - +3.9 ps at FF, +14.4 ps at SS

What failed or went unchecked:

- The first sign-off attempt stopped at the visit checks' bad input, which no longer applied to the
  mended engine; the patch was rewritten. A function-only sign-off then failed on two counts: the
  bench had 17 runs where the sign-off takes 12, so the five new runs were folded into the runs of
  their subject, and 24 of 30 mutants were caught, so two cases were added (a class 5 share case and
  a pointer case) that catch two of the survivors.
- The sign-off command's full run with ``--record`` was started again and stopped before its
  verdict, so the mended layout has no sign-off figures (timing with extracted parasitics per
  corner, power, drop, DRC, LVS, record). The views in ``views/`` are this build's.
