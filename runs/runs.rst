Runs
====

One row for each run that decided something. Slack is at the slow corner (setup) and the fast corner
(hold) in func mode unless a column says otherwise; a dash means the stage was not reached or the
figure was not taken.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells, core area
     - record
   * - r01
     - f47afdf
     - synthesis, five values of LOOKAHEAD_ENTRIES
     - \-
     - \-
     - \-
     - \-
     - \-
     - 56,418 to 65,808
     - r01_lookahead_sweep.rst
   * - r02
     - before f47afdf
     - detailed placement
     - +71.6
     - 0
     - \-
     - \-
     - \-
     - 52,475, 184.95 x 92.61 um
     - r02_first_placement.rst
   * - r03
     - before f47afdf
     - routed, GDS
     - +52.0
     - 0
     - +11.1
     - none
     - 0 (router)
     - 61,406 placed
     - r03_first_route.rst
   * - r04
     - f47afdf
     - detailed placement
     - +47.4
     - 0
     - \-
     - \-
     - \-
     - 59,526, 194.51 x 97.20 um
     - r04_placement.rst
   * - r05
     - 9cf3172
     - routed, sign-off stopped on the netlist read
     - +36.8 (flow)
     - 0
     - +9.7 (flow)
     - none
     - 0 (router)
     - 59,526
     - r05_r06_first_signoff.rst
   * - r06
     - 9cf3172
     - routed, GDS, sign-off
     - +43.6
     - 0
     - +9.9
     - none
     - 0
     - 59,517, 71,326 placed, 194.51 x 97.20 um
     - r05_r06_first_signoff.rst
   * - r07
     - 8b5e4cf
     - routed, GDS, sign-off
     - +58.0
     - 0
     - +9.4
     - none
     - 0
     - 65,013, 78,292 placed, 199.15 x 99.63 um
     - r07_frozen_rtl_signoff.rst
   * - r08
     - 8b5e4cf
     - sign-off of the r07 layout, SIGNOFF PASS
     - +58.0
     - 0
     - +9.4
     - none
     - 0
     - 65,013, 78,292 placed, 199.15 x 99.63 um
     - r08_signoff_pass.rst
   * - r09
     - 8b5e4cf
     - make signoff from a clean checkout, SIGNOFF PASS
     - +58.0
     - 0
     - +9.4
     - none
     - 0
     - 65,013, 78,292 placed, 199.15 x 99.63 um
     - r09_clean_checkout_signoff.rst
   * - r10
     - before bf949bc
     - routed, first version of the DRR turns
     - +52.5 (flow)
     - 0
     - +12.3 (flow)
     - 2,717 gcell-edges, cleared by detailed routing
     - 0 (router)
     - 84,613, 101,844 placed, 220.10 x 109.89 um
     - r10_r11_second_review_rtl.rst
   * - r11
     - bf949bc
     - routed, GDS, hand-off views, own checks
     - +19.0 (flow)
     - 0
     - +13.5 (flow)
     - 1,821 gcell-edges, cleared by detailed routing
     - 0 (router)
     - 84,054, 101,744 placed, 220.10 x 110.16 um
     - r10_r11_second_review_rtl.rst
   * - r12
     - bf949bc
     - sign-off of the r11 layout, SIGNOFF PASS
     - +30.4
     - 0
     - +13.0
     - as r11
     - 0
     - 84,054, 101,744 placed, 220.10 x 110.16 um
     - r12_signoff_pass.rst
   * - r13
     - bf949bc
     - routed, GDS, hand-off views, own checks; r11 again from an empty build folder
     - +19.0 (flow)
     - 0
     - +13.5 (flow)
     - 1,821 tracks over the reserve, tightest area 109%
     - 0 (router)
     - 84,054, 101,744 placed, 220.10 x 110.16 um
     - r13_r15_floorplan_for_routing.rst
   * - r14
     - bf949bc
     - global route, trial layouts t1 to t44
     - \-
     - \-
     - \-
     - 20 to 2,337 tracks over the reserve
     - \-
     - 84,054, 220.10 x 110.16 um
     - r13_r15_floorplan_for_routing.rst
   * - r15
     - bf949bc
     - routed, GDS, hand-off views, own checks
     - +25.3 (flow)
     - 0
     - +5.4 (flow)
     - 20 tracks over the reserve, none short of tracks, tightest area 99%
     - 0 (router)
     - 84,054, 98,975 placed, 220.10 x 110.16 um
     - r13_r15_floorplan_for_routing.rst
   * - r16
     - bf949bc
     - sign-off of the r15 layout with ``--record``, SIGNOFF PASS
     - +34.9
     - 0
     - +4.9
     - as r15
     - 0
     - 84,054, 98,966 placed, 220.10 x 110.16 um
     - r16_r18_signoff_release.rst
   * - r17
     - bf949bc
     - ``make release`` from a clean checkout of fafe9ea, SIGNOFF PASS (lock not compared)
     - +34.9
     - 0
     - +4.9
     - as r15
     - 0
     - as r16
     - r16_r18_signoff_release.rst
   * - r18
     - bf949bc
     - ``make release`` from a clean checkout of 23cc330, SIGNOFF PASS with the release bars, release 1.0
     - +34.9
     - 0
     - +4.9
     - as r15
     - 0
     - as r16
     - r16_r18_signoff_release.rst
   * - r19
     - bf949bc
     - global route only, on the clock-tree database of r15, one router setting or reserve changed
       per probe
     - \-
     - \-
     - \-
     - 1 to 275 tracks over the reserve (20 as r15)
     - \-
     - as r15
     - r19_global_route_residue.rst
   * - r20
     - bf949bc
     - mutant 16: equivalence checker on the block and on the credit path, model checking of the
       credit path miter
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r20_mutant_16.rst
   * - r21
     - bf949bc
     - mutant 16: model checking in three parts under the reset rule (``make mutant-miter``),
       proved
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r21_mutant_16_proof.rst
   * - r22
     - bf949bc
     - ``make signoff`` from a clean checkout of 7c2c7ee, mutant 16 proof included, SIGNOFF PASS
     - +34.9
     - 0
     - +4.9
     - 20 tracks over the reserve, as r15
     - 0
     - 84,045, 25,692 um2 die
     - r22_clean_checkout_signoff.rst
   * - r23
     - bf949bc
     - global route of the r15 placement at the router's effort high and top
     - \-
     - \-
     - \-
     - 20 tracks over the reserve at both, as r15
     - \-
     - as r15
     - r23_router_effort.rst
   * - r24
     - bf949bc
     - ``make release`` from a clean checkout of 6362606 beside the project, SIGNOFF PASS with the
       lock compared; 1,409 hold buffers in the layout, 1,182 of them from the route stage
     - +34.9
     - 0
     - +4.9
     - 20 tracks over the reserve, 21 after the repair
     - 0
     - 84,045, 25,692 um2 die
     - r24_release_beside_project.rst
   * - r25
     - bf949bc
     - GDS and sign-off with ``--record``, hold repaired to just under zero on the global routes,
       250 hold buffers
     - +33.0
     - 0
     - +2.0
     - 20 tracks over the reserve, 15 after the repair
     - 0
     - 84,045, 25,692 um2 die
     - r25_route_hold_margin.rst
   * - r26
     - bf949bc
     - ``make release`` from a clean checkout of efbe9da beside the project, release 1.1, SIGNOFF
       PASS with the lock and the record of r25 compared
     - +33.0
     - 0
     - +2.0
     - 20 tracks over the reserve, 15 after the repair
     - 0
     - 84,045, 25,692 um2 die
     - r26_release_1_1.rst
   * - r27
     - bf949bc
     - global route of the r26 placement with the core M5 straps thinned or spread, and of
       layouts built again with M5 every 10.8 um or with M3 straps in place of M5
     - \-
     - \-
     - \-
     - 20 as r26 (12 of the 13 in the rows at an M5 strap pair), 45 to 97 with the changes
     - \-
     - as r26
     - r27_strap_columns.rst
   * - r28
     - bf949bc
     - global route after the clock tree, placement seeds 2 to 7 with the scripts of efbe9da, and
       seeds 1 to 3 with the eligibility macro moved off the band's corridor (seeds 1 and 2 also with
       M5 every 10.8 um), with one or three free sites beside each cell, and with an annealing pass
       after detailed placement
     - +0.8 to +35.7 (after the clock tree)
     - 0
     - \-
     - 83 to 168 on seeds 2 to 7 (20 on seed 1, r26); 45 to 79 with the macro moved, 70 and 102 with the thinner grid too, 69 to 181 with other padding, 36 to 106 with the annealing pass, 19 to 70 with the pass and the macro moved
     - \-
     - as r26
     - r28_placement_draws.rst
   * - r29
     - bf949bc
     - unit bench of the update pipeline on the RTL and on control mutant 101
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r29_mutant_101_unit_case.rst
   * - r30
     - bf949bc
     - visit checker bound into the block, twelve testbench runs, and on a patch that breaks the
       gating
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r30_visit_checks.rst
   * - r31
     - bf949bc
     - global route of the r26 clock-tree database with the router's default draw and seeds 1 to 8,
       with core straps on M3 (also placed again, seeds 1 to 3) and with a 22% reserve on M6
     - \-
     - \-
     - \-
     - 20 on the default draw, 37 to 95 on seeds 1 to 8; 17 to 67 with M3 straps (33 to 98 placed again); 2 to 10 with the M6 reserve, every area at 106% or more
     - \-
     - as r26
     - r31_router_draws.rst
   * - r32
     - bf949bc
     - channels of 8.64 um, core straps on M3 and the placer at 80%: placement seeds 1 to 7 to global
       route, then a clean clone of a926d3e through GDS, own checks and sign-off with ``--record``
       (every check of the layout passed, the committed views were the old ones)
     - +33.6
     - 0
     - +3.0
     - 5 tracks over the reserve at 100% (3 to 21 on seven draws); no marker after the repair
     - 0
     - 84,045, 25,692 um2 die
     - r32_narrow_band_m3_straps.rst
   * - r33
     - bf949bc
     - ``make release`` from a clean checkout of b2ae35b beside the project, release 1.2, SIGNOFF
       PASS with the lock and the record of r32 compared
     - +33.6
     - 0
     - +3.0
     - 5 tracks over the reserve, no marker after the repair
     - 0
     - 84,045, 25,692 um2 die
     - r33_release_1_2.rst
   * - r34
     - bf949bc
     - scan chains and ``scan_en`` tree on the final placement: placement seeds 1 to 7 to global
       route, then a clean clone of 4302204 through GDS and sign-off with ``--record``; port hold
       missed at FF and TT
     - +31.5
     - 0
     - -6.1
     - 0 tracks over the reserve at 98% (0 to 14 on seven draws)
     - 0
     - 84,045, 25,692 um2 die
     - r34_r37_stitch_final_placement.rst
   * - r35
     - bf949bc
     - port hold margin in the flow: at the clock tree (a735db1) the route stage stopped at 3 tracks
       over the reserve; from global routes on (6671c1f) through sign-off, one hold miss at a
       deficit bank's write data pin
     - +32.6
     - 0
     - -0.4
     - 3 (stopped), then 0 at 98%
     - 0
     - 84,045, 25,692 um2 die
     - r34_r37_stitch_final_placement.rst
   * - r36
     - bf949bc
     - ECO hold margin of 5 ps (7cb1957): 1,268 ECO hold buffers; stopped during sign-off
     - \-
     - \-
     - \-
     - 0 at 98%
     - \-
     - 84,045, 25,692 um2 die
     - r34_r37_stitch_final_placement.rst
   * - r37
     - bf949bc
     - ECO hold margin of 3 ps: a clean clone of 72e5949 through GDS, own checks and sign-off with
       ``--record`` (every check of the layout passed, the committed views were the old ones)
     - +32.6
     - 0
     - +4.4
     - 0 tracks over the reserve at 98%
     - 0
     - 84,045, 25,692 um2 die
     - r34_r37_stitch_final_placement.rst
   * - r38
     - bf949bc
     - ``make release`` from a clean checkout of 2703eba beside the project, release 1.3, SIGNOFF
       PASS with the lock and the record of r37 compared
     - +32.6
     - 0
     - +4.4
     - 0 tracks over the reserve at 98%
     - 0
     - 84,045, 25,692 um2 die
     - r38_release_1_3.rst
   * - r39
     - 9576b14, 44ef15c
     - bench only: five new runs fail on bf949bc and pass on the mended RTL; review of the changed
       plan (seven findings)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 84,054 to 93,888 cells at synthesis
     - r39_rtl_mend_review.rst
   * - r40
     - 9576b14 to e2378f6
     - layout trials t1 to tH: outline, chain order, route stop rule, ECO margin and three timing
       changes; tH through the ECO
     - +17.7 (tH, flow)
     - 0
     - +3.9 (tH, flow)
     - 126 tracks over the reserve at 113%, no edge short (tH)
     - 0
     - 94,375, 25,692 um2 die (tH)
     - r40_mended_rtl_layout.rst
   * - r41
     - e2378f6
     - clean-clone build through GDS and the hand-off views, own checks passed; sign-off stopped
       before its verdict
     - +17.7 (flow)
     - 0
     - +3.9 (flow)
     - 126 tracks over the reserve at 113%, no edge short
     - 0 (router)
     - 94,375, 25,692 um2 die
     - r41_mended_build.rst
   * - r42
     - e2378f6
     - clean-clone build through GDS and the hand-off views, own checks passed, sign-off with
       ``--record``: SIGNOFF PASS
     - +35.0
     - 0
     - +3.5
     - 126 tracks over the reserve at 113%, no edge short
     - 0
     - 94,366, 25,692 um2 die
     - r42_mended_signoff.rst
   * - r43
     - e2378f6
     - ``make release`` from a clean checkout of 1d929a5 beside the project, release 1.4, SIGNOFF
       PASS with the record of run r42 compared
     - +35.0
     - 0
     - +3.5
     - 126 tracks over the reserve at 113%, no edge short
     - 0
     - 94,366, 25,692 um2 die
     - r43_release_1_4.rst
   * - r44
     - e2378f6
     - bench probe of byte shares over four leaf words, five destination lists
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r44_share_probe.rst
   * - r45
     - e2378f6
     - synthesis with the small AND-OR-invert cells, 53.2% at the floorplan, clean-clone build through
       GDS and the hand-off views, own checks passed, sign-off with ``--record``: SIGNOFF PASS after
       the views were committed
     - +38.2
     - 0
     - +4.9
     - 51 tracks over the reserve at 105%, no edge short
     - 0 (3 after the route stage, cleared by the ECO)
     - 95,035, 25,692 um2 die
     - r45_starting_utilization.rst
   * - r46
     - e2378f6
     - ``make release`` from a clean checkout of 799cad6 beside the project, release 1.5, SIGNOFF
       PASS with the record of run r45 compared
     - +38.2
     - 0
     - +4.9
     - 51 tracks over the reserve at 105%, no edge short
     - 0 (3 after the route stage, cleared by the ECO)
     - 95,035, 25,692 um2 die
     - r46_release_1_5.rst
   * - r47
     - b8a6522
     - leaf fetch no longer takes the word that slot 0 retires, hand-over and round-parity cases,
       clean-clone build through GDS and the hand-off views of commit 13457d5, own checks passed,
       sign-off with ``--record``: SIGNOFF PASS, 28 of 30 mutants
     - +25.2
     - 0
     - +6.5
     - 122 tracks over the reserve at 106%, no edge short
     - 0 (3 after the route stage, cleared by the ECO)
     - 93,470, 25,692 um2 die
     - r47_leaf_fetch_mend.rst
   * - r48
     - b8a6522
     - ``make release`` from a clean checkout of ba07e3c beside the project, release 1.6, SIGNOFF
       PASS with the record of run r47 compared
     - +25.2
     - 0
     - +6.5
     - 122 tracks over the reserve at 106%, no edge short
     - 0 (3 after the route stage, cleared by the ECO)
     - 93,470, 25,692 um2 die
     - r48_release_1_6.rst
