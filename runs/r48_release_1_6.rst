r48: release 1.6 from a clean checkout
======================================

Run r48 cloned commit ba07e3c beside the project, with an empty build folder and an empty home, and
ran ``make release``. The RTL is that of commit b8a6522, and the scripts are those of run r47. The
committed views and ``runs/signoff.csv`` are the ones that run r47 built and recorded.

- Wall time 45 minutes, exit 0.
- The layout is byte-identical to that of run r47 (``6_final.def``), with 1,615 hold buffers. The
  route stage again left 122 tracks over the reserve with the tightest area at 106% and no edge
  short, detailed routing left three violations at one flop pin, and the ECO gave its cell room and
  ended with 0 violations. The GDS differs from run r47's only in its header's date.
- Own checks: the floorplan check at 52.9%, scan shift through the nine chains (1,996 bits flushed),
  the four-state run with no unknown control output (200 core and 147 fabric samples), Vt share (no
  SLVT cell of 111,840), port skew, utilization, exception cover, clock trees, and the views against
  flat timing within 60 ps. ``make mutant-proofs`` proved mutant 25 and found mutant 0's patch not
  equivalent as it must, ``make mutant-unit`` failed the unit bench on mutant 102 as it must, ``make
  visit-checks`` passed on the RTL and failed on the broken gating in all twelve runs, and ``make
  mutant-miter`` passed with each bad input failing as it must.
- The sign-off command with its release bars::

      PASS  rebuilt      5 of 5 items passed, 0 s
      PASS  mutants      2 of 2 items passed, 1241 s
      PASS  record       63 of 63 items passed, 0 s
      SIGNOFF PASS voq_scheduler: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared against ``runs/signoff.csv`` as written by run r47, so every figure is
within 2% of r47 (setup +25.2 ps, hold +6.5 ps, 75.4 mW, 93,470 cells, 28 of 30 mutants, and the
hand-over figures of the testbench), and the committed LEF, Liberty models and pin order equal the
ones built here. Commit ba07e3c is release 1.6. The commits after it change documents only.

What went unchecked: the same as in run r47. The drop at SS was not taken, the DRC deck ran on 56 of
276 windows, the macros are black boxes in DRC and LVS, and equivalence holds ``scan_en`` at 0.
