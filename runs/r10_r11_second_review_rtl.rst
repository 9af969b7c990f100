r10 and r11: the second review's RTL from synthesis to GDS
==========================================================

The second review changed the DRR rule (one quantum per turn, turns that go on after each head
return, debts kept across notifications, a prepaid map), so the RTL of commit 8b5e4cf was no longer
the one to sign off. Run r10 took the first version of the change to GDS to see its size and timing
while the testbench was being extended. Run r11 took the RTL of commit bf949bc, which the bench then
passed, from synthesis to GDS with the unchanged flow scripts.

Between the two, the bench and a probe of 128 VOQs at 2:1 quanta found that the first version let a
word leave its slot as soon as a later slot had a candidate. The VOQ that the pointer reached last
then got one packet of its turn in every pass, its deficit climbed, and its share fell to that of a
light VOQ (probe ratio 1.936, and 1.891 once words were held without a moving order). Commit bf949bc
holds a word until its round ends, restarts every slot when nothing is left to visit, and moves the
first slot on by one each round. The probe then gave 2.001 at one grant per cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - r07 (8b5e4cf)
     - r10 (first version)
     - r11 (bf949bc)
   * - cells at synthesis, registers
     - 65,013, 9,046
     - 84,613, 11,388
     - 84,054, 11,404
   * - core
     - 199.15 x 99.63 um
     - 220.10 x 109.89 um
     - 220.10 x 110.16 um
   * - setup slack after placement, func SS
     - \-
     - +63.1 ps
     - +18.4 ps (after the clock tree)
   * - setup slack after detailed route, func SS (flow)
     - +45.4 ps
     - +52.5 ps
     - +19.0 ps
   * - hold slack after detailed route, FF (flow)
     - +12.5 ps
     - +12.3 ps
     - +13.5 ps
   * - hold buffers at the clock tree
     - \-
     - 3,076
     - 2,921
   * - router violations
     - 0
     - 0
     - 0
   * - instances after routing, final utilization
     - 78,292, 63.3%
     - 101,844
     - 101,744, 64%

The netlist grew by 19,000 cells. About 2,300 of them are registers (the charged bits of all four
slots, the served bits of the fourth slot and the prepaid map, 1,024 each less the fourth slot's
served bits), and the rest is their update logic: outcome, restart and shift multiplexers per bit, the
inverters behind the QN-only scan flops, and the other-VOQ test of the debt waiver. The locked
ceiling is 96,000.

Global routing of r11 did not end clean: the final congestion report gives 1,821 gcell-edges over
capacity in total, 1,278 of them on M6 and 366 on M4, with the worst at 5 tracks, in the rows below
the deficit banks of the second and third columns (x 68 to 73 um, y 10 to 23 um), where the update
lanes cross the band. Detailed routing nevertheless ended with 0 violations, so we went on to
sign-off rather than change the floorplan. r10 had 2,717 such edges. The next floorplan change should
give the rows under the band more room. The global router's final congestion figures of r11, by
layer::

    M4              615136        365962           59.49%             2 /  0 / 366
    M6              402368        261189           64.91%             2 /  0 / 1278
    Total          3434892       1620979           47.19%             5 /  4 / 1821

The sign-off of the r11 layout is run r12.
