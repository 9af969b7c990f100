r08: sign-off pass
==================

Run r08 is the whole sign-off of the r07 layout (frozen RTL of commit 8b5e4cf, flow of commit a7ca81e)
with the configuration and testbench of commit 20abe9b, recorded into runs/signoff.csv. Nothing in the
layout changed from r07. The testbench now checks exact command edges, the in-class service order with
full lookahead places and the choice of the next leaf word, so the mutant draw passed as well, and the
verdict was a pass::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS voq_scheduler

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +58.0 ps
     - +269.6 ps
     - +314.2 ps
     - +34.8 ps
     - +21.6 ps
     - +9.4 ps
   * - shift
     - +128.0 ps
     - +432.8 ps
     - +597.9 ps
     - +32.5 ps
     - +20.0 ps
     - +9.4 ps

Total negative slack is zero in every mode and corner. The static drop is 1.45% on VDD and 1.46% on
VSS, both at macros, with 70.1 mW in the workload run; the macro power rests on the macro's
typical-only model, so both are estimates. The mutant draw caught 26 of 30 overall (86.7%) and 16 of
20 in control logic (80%); the survivors are those listed in the r07 record.

The own checks passed on the same layout (make checks-backend): nine scan chains flushed without error,
no control output unknown after reset in the four-state run, 0% SLVT, 63.3% final utilization with
every row filled, and every port register within 30 ps of its clock's mean arrival. Each of them, the
floorplan check and the placed-design gate fail on their bad inputs in tests/cases (make
backend-cases, make gate-case).

Not judged: device-level LVS (the kit has no LVS deck), the macro's inside, DRC outside the 47 of 231
windows that the deck ran on, glitch power.
