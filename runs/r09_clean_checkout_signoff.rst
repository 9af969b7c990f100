r09: make signoff from a clean checkout
=======================================

Run r09 is ``make signoff`` in a fresh clone of commit 2764b38, with an empty build folder and an empty
home folder. It rebuilt the platform, synthesized the frozen RTL, ran the flow to GDS with the ECO stage
and the hand-off views, ran the gate, the floorplan check, equivalence and the own checks, and then the
whole sign-off. The equivalence checker proved the placed netlist equal to the RTL (exit 0). The run's figures
equalled the recorded ones of run r08, so the record check passed too::

    platform-test: fakeregfile_128x64 fails to link, fakeregfile_64x64 links
    gate: 0 findings on 3_5_detail_place
    scan shift: 9 chains, 1574 bits flushed, all correct
    xprop: 200 core and 147 fabric samples of the control outputs, none unknown
    check_vt: SLVT holds 0.00 % of 78292 cells, within 28.0 %
    port_skew: every port register lies within 30 ps of its clock's mean arrival
    PASS  record
    SIGNOFF PASS

The flow took about 16 minutes and the sign-off about 60 minutes, with other runs sharing the machine.
