r43: release 1.4 from a clean checkout
======================================

Run r43 cloned commit 1d929a5 beside the project, with an empty build folder and an empty home, and
ran ``make release``. The RTL is that of commit e2378f6, and the scripts are those of run r42. The
committed views and ``runs/signoff.csv`` are the ones that run r42 built and recorded.

- Wall time 54 minutes, exit 0. A CI run on a clean clone shared the machine for its last 13
  minutes.
- The layout is byte-identical to that of run r42 (``6_final.def``), with 1,523 hold buffers. The
  route stage again left 126 tracks over the reserve with the tightest area at 113% and no edge
  short, and detailed routing ended with 0 violations in the route stage and in the ECO.
- Own checks: scan shift through the nine chains (1,996 bits flushed), the four-state run with no
  unknown control output (200 core and 147 fabric samples), Vt share (no SLVT cell of 108,906),
  port skew, utilization, exception cover, clock trees, and the views against flat timing within
  60 ps. ``make mutant-proofs`` proved mutant 26 and found mutant 0's patch not equivalent as it
  must, ``make mutant-unit`` failed the unit bench on mutant 101 as it must, ``make visit-checks``
  passed on the RTL and failed on the broken gating in all twelve runs, and every part of ``make
  mutant-miter`` gave the result of run r21, each bad input failing as it must.
- The sign-off command with its release bars::

      PASS  rebuilt      5 of 5 items passed, 0 s
      PASS  mutants      2 of 2 items passed, 1581 s
      PASS  record       59 of 59 items passed, 0 s
      SIGNOFF PASS voq_scheduler: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared against ``runs/signoff.csv`` as written by run r42, so every figure is
within 2% of r42 (they are equal: setup +35.0 ps, hold +3.5 ps, 75.5 mW, drop 1.11%, 94,366 cells,
26 of 30 mutants), and the committed LEF, Liberty models and pin order equal the ones built here.
Commit 1d929a5 is release 1.4. The commits after it change documents only.

What went unchecked: the same as in run r42. The drop at SS was not taken, the DRC deck ran on 56 of
276 windows, the macros are black boxes in DRC and LVS, and equivalence holds ``scan_en`` at 0.
