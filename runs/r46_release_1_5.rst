r46: release 1.5 from a clean checkout
======================================

Run r46 cloned commit 799cad6 beside the project, with an empty build folder and an empty home, and
ran ``make release``. The RTL is that of commit e2378f6, and the scripts are those of run r45. The
committed views and ``runs/signoff.csv`` are the ones that run r45 built and recorded.

- Wall time 46 minutes, exit 0. A CI run on a clean clone of commit c7abdd1 shared the machine for
  9 minutes of it.
- The layout is byte-identical to that of run r45 (``6_final.def``), with 1,411 hold buffers. The
  route stage again left 51 tracks over the reserve with the tightest area at 105% and no edge short,
  detailed routing left three violations at one flop pin, and the ECO gave its cells room and ended
  with 0 violations.
- Own checks: the floorplan check at 53.2%, scan shift through the nine chains (1,996 bits flushed),
  the four-state run with no unknown control output (200 core and 147 fabric samples), Vt share (no
  SLVT cell of 113,186), port skew, utilization, exception cover, clock trees, and the views against
  flat timing within 60 ps. ``make mutant-proofs`` proved mutant 26 and found mutant 0's patch not
  equivalent as it must, ``make mutant-unit`` failed the unit bench on mutant 101 as it must, ``make
  visit-checks`` passed on the RTL and failed on the broken gating in all twelve runs, and ``make
  mutant-miter`` passed with each bad input failing as it must.
- The sign-off command with its release bars::

      PASS  rebuilt      5 of 5 items passed, 1 s
      PASS  mutants      2 of 2 items passed, 1321 s
      PASS  record       59 of 59 items passed, 0 s
      SIGNOFF PASS voq_scheduler: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared against ``runs/signoff.csv`` as written by run r45, so every figure is
within 2% of r45 (setup +38.2 ps, hold +4.9 ps, 75.6 mW, drop 1.09%, 95,035 cells, 26 of 30
mutants), and the committed LEF, Liberty models and pin order equal the ones built here. Commit
799cad6 is release 1.5. The commits after it change documents only.

What went unchecked: the same as in run r45. The drop at SS was not taken, the DRC deck ran on 56 of
276 windows, the macros are black boxes in DRC and LVS, and equivalence holds ``scan_en`` at 0.
