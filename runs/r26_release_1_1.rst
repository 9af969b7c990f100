r26: release 1.1 from a clean checkout
======================================

Run r26 cloned commit efbe9da beside the project, with an empty build folder and an empty home, and
ran ``make release``. The RTL is that of commit bf949bc, and the route stage repairs hold to just
under zero on the global routes (run r25).

- Wall time 57 minutes, exit 0.
- The layout is byte-identical to that of run r25 (``6_final.def``), with 250 hold buffers: 227
  from the clock tree, 2 from the route stage, 21 from the ECO.
- The route stage printed::

      route: global route leaves 20 tracks over the reserve, 0 edges short of tracks, tightest area at
      99% of what detailed routing can fill

- Own checks: scan shift through 9 chains with 1,862 bits flushed, the four-state run with no
  unknown control output, Vt share, port skew, utilization, exception cover, clock trees, and the
  views against flat timing within 60 ps. ``make mutant-proofs`` proved mutant 25, and every part of
  ``make mutant-miter`` gave the result of run r21, each bad input failing as it must.
- The sign-off command with its release bars::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  rebuilt      5 of 5 items passed, 1 s
      PASS  slack        36 of 36 items passed, 653 s
      PASS  mutants      2 of 2 items passed, 1712 s
      PASS  record       41 of 41 items passed, 0 s
      figures: synth_cells=84045 die_area_um2=25692 cell_area_um2=12937 power_mw=74.33
      setup_slack_ns=0.032969 hold_slack_ns=0.001966
      SIGNOFF PASS voq_scheduler: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared against ``runs/signoff.csv`` as written by run r25, so every figure is
within 2% of r25, and the committed LEF, Liberty models and pin order equal the ones built here.
Commit efbe9da is release 1.1. The commits after it change documents only.

Setup slack by mode and corner: ``func`` +33.0 ps at SS, +254.9 at TT, +296.1 at FF; ``shift``
+117.5 ps at SS, +427.3 at TT, +597.0 at FF. Hold slack, both modes: +2.0 ps at FF, +4.9 at TT,
+12.5 at SS.
