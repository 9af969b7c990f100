r38: release 1.3 from a clean checkout
======================================

Run r38 cloned commit 2703eba beside the project, with an empty build folder and an empty home, and
ran ``make release``. The RTL is that of commit bf949bc, and the scripts are those of commit 72e5949
(run r37). The committed views and ``runs/signoff.csv`` are the ones that run r37 built and
recorded.

- Wall time 57 minutes, exit 0. No other run shared the machine.
- The layout is byte-identical to that of run r37 (``6_final.def``), with 1,479 hold buffers.
- The route stage printed::

      route: global route leaves 0 tracks over the reserve, 0 edges short of tracks, tightest area at
      98% of what detailed routing can fill

- Detailed routing ended with 0 violations, in the route stage and in the ECO.
- Own checks: scan shift through the nine chains (1,862 bits flushed), the four-state run with no
  unknown control output (200 core and 147 fabric samples), Vt share (no SLVT cell of 98,121), port
  skew, utilization (62.6% final), exception cover, clock trees, and the views against flat timing
  within 60 ps. ``make mutant-proofs`` proved mutant 25, ``make mutant-unit`` failed the unit bench
  on mutant 101 as it must, ``make visit-checks`` passed on the RTL and failed on the broken gating
  in all twelve runs, and every part of ``make mutant-miter`` gave the result of run r21, each bad
  input failing as it must.
- The sign-off command with its release bars::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  rebuilt      5 of 5 items passed, 1 s
      PASS  slack        36 of 36 items passed, 587 s
      PASS  mutants      2 of 2 items passed, 1690 s
      PASS  record       41 of 41 items passed, 0 s
      figures: synth_cells=84045 die_area_um2=25692 cell_area_um2=12969 power_mw=73.691
      setup_slack_ns=0.032566 hold_slack_ns=0.004418
      SIGNOFF PASS voq_scheduler: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared against ``runs/signoff.csv`` as written by run r37, so every figure is
within 2% of r37, and the committed LEF, Liberty models and pin order equal the ones built here.
Commit 2703eba is release 1.3. The commits after it change documents only.

Setup slack by mode and corner: ``func`` +32.6 ps at SS, +297.1 at TT, +435.5 at FF; ``shift``
+143.6 ps at SS, +440.2 at TT, +601.7 at FF. Hold slack, both modes: +4.4 ps at FF, +11.8 at TT,
+23.7 at SS. Static drop 1.08% on VDD and 1.09% on VSS (estimate).

What was not run: the sign-off's DRC deck covers 56 of the die's 276 windows, the kit has no LVS
deck, and equivalence is checked with ``scan_en`` at 0, as in every earlier sign-off. The SS drop of
run r32 was not taken again.
