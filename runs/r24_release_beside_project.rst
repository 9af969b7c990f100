r24: make release at commit 6362606, and the hold buffers of the route stage
============================================================================

Run r22 repeated the clean-checkout sign-off in a folder with no locked files beside it, so its
``lock`` check was not applicable. Run r24 cloned commit 6362606, the last commit of run r22's
series, beside the project, so that the lock is compared, with an empty build folder and an empty
home, and ran ``make release``: synthesis to GDS, the hand-off views, the own checks, the proof of
mutant 25, the model checking of ``make mutant-miter`` and the sign-off command with its release
bars. The RTL (commit bf949bc) and the layout scripts are those of release 1.0.

- Wall time 56 minutes, exit 0.
- The route stage printed, as in run r15::

      route: global route leaves 20 tracks over the reserve, 0 edges short of tracks, tightest area at
      99% of what detailed routing can fill

- Every part of ``make mutant-miter`` gave the result of run r21, and each bad input failed as it
  must (``EVERY_ENTRY`` after 67 s).
- The sign-off command's verdict::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  rebuilt      5 of 5 items passed, 0 s
      PASS  slack        36 of 36 items passed, 745 s
      PASS  record       41 of 41 items passed, 0 s
      SIGNOFF PASS voq_scheduler: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal those of run r16 (setup +34.9 ps at SS, hold +4.9 ps at FF, 84,045 cells at
synthesis, die 25,692 um2).

Hold buffers of the route stage
-------------------------------

Runs r13 to r15 counted the hold buffers of the clock-tree stage only: 2,930 in r13 and 227 in r15,
which the README gave as the 2,921 and 214 of that stage's main repair. The route stage
repairs hold again on the global routes, and its log in r24 shows that this repair found no end
that missed hold but padded 1,369 ends that met it narrowly, with 1,180 buffers, as an allowance for
coupling and variation. The final layout of r15 holds 1,409 hold buffers: 227 from the tree and
1,182 from routing. That of r13 held 3,733.

``make report-hold-buffers`` now also reports the buffers that the route stage added, with the
tree's left in place. On the r24 layout, fast corner, placement parasitics:

.. list-table:: Hold buffers of the route stage (run r24)
   :header-rows: 1

   * - path
     - buffers
     - ends
     - distance, median
     - hold slack before, worst / median
     - after, worst / median
     - ends below 0 / 0 to 15 / above 15 ps before
   * - flop to scan input
     - 886
     - 855
     - 2.6 um
     - +1.5 / +8.8 ps
     - +13.9 / +22.8 ps
     - 0 / 760 / 95
   * - logic to scan input
     - 127
     - 119
     - 0.9 um
     - +10.1 / +16.2 ps
     - +22.2 / +27.5 ps
     - 0 / 39 / 80
   * - logic to flop data
     - 81
     - 72
     - 0.9 um
     - +4.1 / +9.9 ps
     - +19.1 / +24.6 ps
     - 0 / 63 / 9
   * - logic to macro
     - 14
     - 15
     - 32.7 um
     - +9.4 / +10.8 ps
     - +28.9 / +32.0 ps
     - 0 / 12 / 3
   * - within logic, from ports
     - 77
     - 69
     - \-
     - not timed at the buffer's end
     - \-
     - \-

Every end met hold, with the SDC's 10 ps uncertainty, before these buffers, and three quarters of
the buffers sit on scan hops between neighbouring flops. They are the same kind of margin on top of
the uncertainty that r15 removed from the clock-tree stage, left in by the router's repair at a
margin of zero. Run r25 takes them out.
