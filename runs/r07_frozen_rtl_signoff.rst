r07: the frozen RTL from synthesis to sign-off
==============================================

Run r07 took the frozen RTL (commit 8b5e4cf, one engine slot per leaf word) from synthesis to GDS with
the flow of commit a7ca81e, and ran the whole sign-off on it. The slot change grew the netlist from
59,526 to 65,022 cells, so the floorplan sized a larger core at the same 54%.

.. list-table::
   :header-rows: 1

   * - stage (flow's own timing)
     - func SS setup
     - func FF hold
     - shift SS setup
   * - clock tree
     - +25.3 ps
     - +15.0 ps
     - +128.7 ps
   * - detailed route
     - +45.4 ps
     - +12.5 ps
     - +119.7 ps

Global routing had no overflow (1.3% of the die above what detailed routing can fill, 107% at worst)
and detailed routing ended with 0 violations.

The sign-off command passed 27 checks and failed one::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed   (29221 markers in 13 rules that stock blocks break too)
    PASS  lvs          7 of 7 items passed
    PASS  ir           drop/VDD 1.4504 % (at most 2), drop/VSS 1.4633 % (at most 2)
    PASS  gatesim      24 of 24 items passed
    FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - cells at synthesis
     - 59,517
     - 65,013
   * - setup slack, func SS / shift SS
     - +43.6 / +169.1 ps
     - +58.0 / +128.0 ps
   * - hold slack, FF
     - +9.9 ps
     - +9.4 ps
   * - clock skew, port skew, clock slew
     - 20.6 ps, 9.4 ps, 30 ps
     - 26.6 ps, 14.8 ps, 29.7 ps
   * - die, core
     - 20,185 um2, 18,906 um2
     - 203.47 x 103.95 um, 199.15 x 99.63 um
   * - placed cells, utilisation
     - 71,326, 63.4%
     - 78,292, 63.3%
   * - power, static drop
     - 69.7 mW, 1.57%
     - 69.8 mW, 1.46%

The mutant draw ran with the testbench of commit 6ffa1cf. The testbench of commit 20abe9b checks exact
command edges, the in-class service order with full lookahead places, and the choice of the next
leaf word, and it catches 26 of 30 in the overall draw and 16 of 20 in the control draw (sign-off
run mutfix2 on the same RTL). Of the four overall survivors, three change no output by our reading:
the credit FIFO's flush address (entries are read only after a write made after the flush), the
reset value of an engine slot's credited word (a slot becomes valid only through a landing that
overwrites it) and the served-bit clear of an empty slot. The fourth, a wrong word choice in engine 2
(mutant 28), survives because the retirement path fetches the right word within two cycles, before
any check can see the delay. It stays listed as a weakness of the testbench.

Not judged: device-level LVS (the kit has no LVS deck), the macro's inside (typical-only model, so
paths through a macro and the macro power are estimates), DRC outside the 47 of 231 windows the deck
ran on.
