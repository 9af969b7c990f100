r12: sign-off of the second review's design
===========================================

Run r12 is the whole sign-off of the routed layout of run r11 (RTL of commit bf949bc), with the
testbench and configuration of commit 33a7d79, the IR feed points written again from the larger die
(commit 7ef607c), and ``--record``. It gave SIGNOFF PASS::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed   (26 of 30 caught over all modules, 16 of 20 in control)
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed   (38988 markers in 13 rules that stock blocks break too)
    PASS  ir           2 of 2 items passed   (VDD 1.50 %, VSS 1.52 %, at 126 and 105 feed points)
    N/A   record       39 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS voq_scheduler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two runs came before it. A sign-off of the function checks on the bench of commit e08f719 caught 22
of 30 drawn mutants, because the RTL change had moved the draw into the new pass logic, and the bench
of commits 7af4e04 and 33a7d79 added four directed cases for the survivors (a run of the function
checks alone gave 25, then 26). A whole run on the bench of 7af4e04 was stopped after its bench
and coverage checks had passed, once the bench changed again.

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (8b5e4cf)
     - r12 (bf949bc)
   * - setup slack, func SS / TT / FF
     - +58.0 / +269.6 / +314.2 ps
     - +30.4 / +295.7 / +387.4 ps
   * - setup slack, shift SS
     - +128.0 ps
     - +88.8 ps
   * - hold slack, FF / SS / TT
     - +9.4 / +34.8 / +21.6 ps
     - +13.0 / +37.7 / +22.4 ps
   * - port skew, core_clk
     - 14.8 ps
     - 17.6 ps
   * - cells at synthesis (sign-off count)
     - 65,013
     - 84,045
   * - core, die area
     - 19,841, 21,151 um2
     - 24,247, 25,692 um2
   * - power, workload
     - 70.1 mW
     - 74.3 mW (55.9 mW in the macros, estimate)
   * - static IR drop, VDD / VSS
     - 1.45 / 1.46 %
     - 1.50 / 1.52 % (estimate)
   * - mutants, all / control
     - 26 / 16
     - 26 / 16

The worst setup path runs from a word slot of class 6 to the lane's registered fresh bit, the lookup
that V0 makes for the candidate. The own checks passed on the same layout (run r11)::

    scan shift: 9 chains, 1862 bits flushed, all correct
    xprop: 200 core and 147 fabric samples of the control outputs, none unknown
    check_vt: SLVT holds 0.00 % of 101735 cells, within 28.0 %
    port_skew: every port register lies within 30 ps of its clock's mean arrival
    check_utilization: outline, rows and macros as in the floorplan, every row filled

CI (``.ci/run`` on a fresh clone of commit 33a7d79 with an empty home folder) passed in 22 minutes.
``make signoff`` from a clean checkout was not repeated for this design; the flow scripts are those of
run r09, and run r11 built the layout with them.
