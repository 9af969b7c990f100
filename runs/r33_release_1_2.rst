r33: release 1.2 from a clean checkout
======================================

Run r33 cloned commit b2ae35b beside the project, with an empty build folder and an empty home, and
ran ``make release``. The RTL is that of commit bf949bc, and the floorplan, grid and placement
scripts are those of commit a926d3e (run r32). The committed views and ``runs/signoff.csv`` are the
ones that run r32 built and recorded.

- Wall time 99 minutes, exit 0. A sign-off run of the power and drop checks at SS shared the machine
  with its first 25 minutes. Run r26 took 57 minutes.
- The layout is byte-identical to that of run r32 (``6_final.def``), with 377 hold buffers.
- The route stage printed::

      route: global route leaves 5 tracks over the reserve, 0 edges short of tracks, tightest area at
      100% of what detailed routing can fill

- Detailed routing ended with 0 violations.
- Own checks: scan shift through the nine chains, the four-state run with no unknown control output
  (200 core and 147 fabric samples), Vt share (no SLVT cell of 96,951), port skew, utilization
  (62.3% final), exception cover, clock trees, and the views against flat timing within 60 ps.
  ``make mutant-proofs`` proved mutant 25, ``make mutant-unit`` failed the unit bench on mutant 101
  as it must, ``make visit-checks`` passed on the RTL and failed on the broken gating in all twelve
  runs, and every part of ``make mutant-miter`` gave the result of run r21, each bad input failing
  as it must.
- The sign-off command with its release bars::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  rebuilt      5 of 5 items passed, 1 s
      PASS  slack        36 of 36 items passed, 1106 s
      PASS  mutants      2 of 2 items passed, 2408 s
      PASS  record       41 of 41 items passed, 0 s
      figures: synth_cells=84045 die_area_um2=25692 cell_area_um2=12891 power_mw=73.597
      setup_slack_ns=0.03361 hold_slack_ns=0.003025
      SIGNOFF PASS voq_scheduler: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared against ``runs/signoff.csv`` as written by run r32, so every figure is
within 2% of r32, and the committed LEF, Liberty models and pin order equal the ones built here.
Commit b2ae35b is release 1.2. The commits after it change documents only.

Setup slack by mode and corner: ``func`` +33.6 ps at SS, +331.8 at TT, +436.0 at FF; ``shift``
+135.7 ps at SS, +442.4 at TT, +607.7 at FF. Hold slack, both modes: +3.0 ps at FF, +6.4 at TT,
+13.8 at SS. Static drop 1.08% on VDD and 1.09% on VSS (estimate).

What was not run: the sign-off's DRC deck covers 56 of the die's 276 windows, the kit has no LVS
deck, and equivalence is checked with ``scan_en`` at 0, as in every earlier sign-off. The SS drop of
run r32 was not taken again.
