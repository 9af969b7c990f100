r42: sign-off of the mended layout
==================================

We cloned commit ee70c62 beside the project with an empty build folder and built the mended RTL
(that of commit e2378f6) through GDS and the hand-off views, then ran ``make signoff``. The flow
and the layout are those of run r41, and the layout came out the same: 94,366 cells at synthesis,
58.9% at the floorplan in the frozen outline, 126 tracks over the router's reserve after the first
global route with the tightest area at 113% and no edge short, 0 detailed-routing violations, setup
+17.7 ps at SS and hold +3.9 ps at FF by the flow's own timing.

The first sign-off run passed every check of the layout and failed two:

- ``mutants``: 25 of 30 caught, below the 26 needed. Survivor 0 sits in class 5's engine, in the
  AND that keeps a VOQ's charged bit when another VOQ of its word ends a turn, and the sign-off's
  mutated netlist shows that the drawn copy is that of slot 2. The share cases held their VOQs in
  one leaf word, so that word was always in slot 0. A new case puts 512-byte VOQs with turns of three
  visits on the same bits of all four words of class 5, so that whatever the fetch order, slot 2
  holds one at bit 21 (commit 35c81c8). On the RTL every VOQ sends 256,000 bytes; on the mutant the
  bit-21 VOQ of the word in slot 2 sends 290,816, and the run fails.
- ``record``: the figures of ``runs/signoff.csv`` were those of release 1.3.

After the pull of commits 35c81c8 and 09d1fa5 (bench case, mutant patch names, specification), the
same build was signed off again with ``--record``. No stage of the layout was redone, because no
input of it had changed. The prerequisites passed: the floorplan and scan check, the gate check of
the placed netlist, equivalence of the placed netlist with the RTL, the backend checks, the views
check, the mutant proofs, the unit bench on mutant 101, the visit checks on every run, and every part
of the model checking of the credit path. From the sign-off command::

    PASS  slack        36 of 36 items passed, 423 s
    PASS  mutants      2 of 2 items passed, 1500 s
    figures: synth_cells=94366 die_area_um2=25692 cell_area_um2=14377 power_mw=75.548
    setup_slack_ns=0.035011 hold_slack_ns=0.003496
    SIGNOFF PASS voq_scheduler: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (run r37)
     - mended RTL (run r42)
   * - setup slack, ``func``, SS / TT / FF
     - +32.6 / +297.1 / +435.5 ps
     - +35.0 / +253.7 / +318.7 ps
   * - setup slack, ``shift``, SS / TT / FF
     - +143.6 / +440.2 / +601.7 ps
     - +146.0 / +449.9 / +618.8 ps
   * - hold slack, both modes, FF / TT / SS
     - +4.4 / +11.8 / +23.7 ps
     - +3.5 / +8.0 / +14.2 ps
   * - ``core_clk`` insertion delay at SS, port skew, clock slew
     - 247.6 ps, 11.6 ps, 27.4 ps
     - 235.8 ps, 10.2 ps, 28.0 ps
   * - cells at synthesis, placed cells
     - 84,045, 98,121
     - 94,366, 108,906
   * - hold buffers in the layout (tree, route, ECO)
     - 1,479 (389, 163, 927)
     - 1,523 (490, 138, 895)
   * - wire length
     - 862,089 um
     - 969,478 um
   * - power, workload run, TT
     - 73.7 mW
     - 75.5 mW, 55.9 mW of it in the macros (estimate)
   * - static IR drop, VDD / VSS, TT
     - 1.08% / 1.09%
     - 1.08% / 1.11% (estimate)
   * - mutants caught, overall / control
     - 28 of 30 / 19 of 20
     - 26 of 30 / 16 of 20
   * - line and branch coverage
     - 99.2% / 99.0%
     - 99.2% / 99.0%

The worst setup path at SS runs from a slot word of class 3's engine to the visit lane's V1
register that marks a turn's first visit. The worst hold end at FF is a scan hop between two rows
of the quantum table. The worst drop on VSS is at a hold buffer at (27.8, 43.2) um, by the west column of macros,
and on VDD at the head bank of column 3. The hold-buffer counts are of the instances named by the
repair in the DEF of each stage.

What failed or went unchecked:

- The run recorded its own figures, so its ``record`` check was not applicable. Run r43 compares
  against them.
- The first global route still leaves 126 tracks over the reserve. No other placement draw was
  tried on the mended RTL.
- Mutants 16, 24, 25 and 26 and control mutants 101, 107, 108 and 109 survive, as the specification's
  Known weaknesses section describes. Four of them change the leaf-fetch word order, which no bench
  case checks.
