r16 to r18: sign-off of the new floorplan, and release 1.0 from a clean checkout
================================================================================

Run r16 is the whole sign-off of the routed layout of run r15 (RTL of commit bf949bc, scripts,
views and IR feed points of commit 10d0baa), with ``--record``. It gave SIGNOFF PASS::

    PASS  slack        36 of 36 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  goals        3 of 3 items passed
    PASS  ir           2 of 2 items passed   (VDD 1.06 %, VSS 1.05 %, at 246 and 205 feed points)
    PASS  mutants      2 of 2 items passed   (26 of 30 caught over all modules, 16 of 20 in control)
    PASS  drc          3 of 3 items passed   (39821 markers in 12 rules that stock blocks break too)
    N/A   record       39 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS voq_scheduler: 29 passed; not applicable: frozen, antenna, levels, faults, record

The new floorplan moved five of the recorded figures, so r16 renewed ``runs/signoff.csv``: setup
slack 30.4 to 34.9 ps, hold slack 13.0 to 4.9 ps, cell area 13,226 to 13,026 um2, wire length
951,712 to 934,909 um and power 74.30 to 74.35 mW. The bench of r16 was that of commit 10d0baa. The directed cases for the mutant survivors came after
it (commit e1a50e6) and add no figure, so the record of r16 holds for them.

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (layout of r11)
     - r16 (layout of r15)
   * - setup slack, func, SS / TT / FF
     - +30.4 / +295.7 / +387.4 ps
     - +34.9 / +251.0 / +291.9 ps
   * - setup slack, shift, SS
     - +88.8 ps
     - +116.9 ps
   * - hold slack, FF / TT / SS, both modes
     - +13.0 / - / +37.7 ps
     - +4.9 / +10.4 / +23.3 ps
   * - ``core_clk`` insertion delay, port skew, clock slew
     - -, 17.6 ps, 32.7 ps
     - 244.6 ps, 8.0 ps, 22.8 ps
   * - global route, tracks over the reserve
     - 1,821
     - 20
   * - hold buffers of the clock-tree stage
     - 2,921
     - 214
   * - placed cells
     - 101,744
     - 98,966
   * - static IR drop, VDD / VSS (estimate)
     - 1.50 / 1.52%
     - 1.06 / 1.05%
   * - power (estimate)
     - 74.3 mW
     - 74.3 mW
   * - die
     - 224.42 x 114.48 um
     - 224.42 x 114.48 um, 25,692 um2 against the goal of 25,700

The hold slack at FF fell from +13.0 to +4.9 ps, because hold is now repaired to the SDC's 10 ps
uncertainty and no further (record of runs r13 to r15). The own checks on the r15 layout
(``make checks-backend check-views``) passed::

    scan shift: 9 chains, 1862 bits flushed, all correct
    xprop: 200 core and 147 fabric samples of the control outputs, none unknown
    check_vt: SLVT holds 0.00 % of 98966 cells, within 28.0 %
    port_skew: every port register lies within 30 ps of its clock's mean arrival
    check_utilization: outline, rows and macros as in the floorplan, every row filled
    exception_cover: 11 exceptions in constraints/voq_scheduler_func.sdc, 16986 excepted endpoints of 24237 timed endpoints in func
    clock_tree_report: every register and macro clock pin has a propagated arrival at SS (core_clk 11289, fabric_clk 133 pins)
    check_views: every port's slack in the model lies within 60 ps of flat timing

Clean-checkout runs
-------------------

Run r17 cloned commit fafe9ea into an empty folder under ``/var/cache`` and ran ``make release``:
platform, synthesis, placement with the gate and the floorplan check, equivalence of the placed
netlist, clock tree, routing, ECO, finish, GDS, the hand-off views of all three corners, the own
checks, the view check, the mutant proof, the IR feed points and ``signoff run ... --release``. It
took 47 minutes, gave a ``6_final.def`` byte for byte equal to that of r15, and ended::

    PASS  mutants      2 of 2 items passed   (28 of 30 caught over all modules, 19 of 20 in control)
    PASS  record       41 of 41 items passed
    PASS  goals        3 of 3 items passed   (grant rate 100, idle latency 6, die 25692 um2)
    SIGNOFF PASS voq_scheduler: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its clone stood outside the project's parent folder, so the ``lock`` check had no locked files to
compare with (N/A). Run r18 repeated the same ``make release`` on commit 23cc330 (documents only
after fafe9ea), cloned beside the project so that the lock is compared, with ``build`` a link to an
empty folder under ``/var/cache``.

Run r18 took 48 minutes, gave the same ``6_final.def`` again, passed every own check (the lines
above, the mutant proof and the view check) and ended::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed   (VDD 1.06 %, VSS 1.05 %)
    PASS  mutants      2 of 2 items passed   (28 of 30 caught over all modules, 19 of 20 in control)
    PASS  goals        3 of 3 items passed
    PASS  record       41 of 41 items passed
    SIGNOFF PASS voq_scheduler: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0 is commit 23cc330, signed off by run r18 with the release bars and nothing open. Its
hand-off views are those in ``views/``; ``make handoff`` writes the rest from the same database:

.. list-table:: Hand-off files of run r18
   :header-rows: 1

   * - file
     - size
   * - ``voq_scheduler.gds``
     - 166 MB
   * - ``voq_scheduler.lef`` (committed)
     - 26.9 kB
   * - ``voq_scheduler_SS.lib``, ``_TT.lib``, ``_FF.lib`` (committed)
     - 319, 322, 318 kB
   * - ``voq_scheduler_pins.txt`` (committed)
     - 9.1 kB
   * - ``voq_scheduler.v``
     - 12.9 MB
   * - ``voq_scheduler_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 157 MB each
   * - ``voq_scheduler_func_SS.sdc`` and the other five of both modes and three corners
     - 4.2 to 5.9 kB

What was not checked: the DRC deck ran on 56 of the die's 276 windows and left 39,821 markers of 12
stock rules unjudged, LVS traced metal and vias to the cell pins without device extraction and took
the macros as their LEF pins, and equivalence held ``scan_en`` at 0. Paths through a macro, the
macro power and the drop rest on the macro's typical-only model and are estimates.
