r40: laying out the mended RTL in the frozen outline
=====================================================

Runs t1 to tH placed and routed the mended RTL of run r39 with the committed scripts at four
threads, each in a clean worktree with an empty build folder. They decided the outline, the scan
chain order, the route stage's stop rule, the ECO's setup margin and three timing changes to the
RTL. Setup is the flow's own figure at SS in the func mode; the sign-off figures are those of run
r41.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 12 18 18

   * - trial
     - RTL and scripts
     - outline
     - setup at the clock tree
     - first global route
     - after route and ECO
   * - t1
     - first form of the mended engines
     - regrown, 54%
     - -4.1 ps
     - 1 track over the reserve, 99%
     - not run
   * - t2
     - visit request from both candidate sets
     - regrown, 54%
     - not read
     - 11 tracks, 97%
     - not run
   * - t3
     - commit 9576b14, chains split at the band's east edge
     - regrown, 54%
     - -64.8 ps
     - 2 tracks, 101%
     - not run
   * - tQ
     - fresh and prepaid looked up in V1
     - regrown, 54%
     - -65.9 ps
     - not run
     - not run
   * - tR
     - tQ and each slot's charged bit read before the slot choice
     - regrown, 54%
     - -51.4 ps
     - not run
     - not run
   * - tF
     - as tR
     - frozen, 58.6%
     - -18.5 ps
     - 66 tracks, 110%
     - with the stop rule passed by: 0 detailed-route violations, -15.3 ps
   * - tG
     - commit 44ef15c (and the "alone" test before the slot choice)
     - frozen, 58.6%
     - -16.0 ps
     - 70 tracks, 109%
     - +0.3 ps after an ECO to 0 ps, -3.4 ps after an ECO to 5 ps
   * - tH
     - commit e2378f6 (every bank reads, top index bit from the halves)
     - frozen, 58.6%
     - +23.4 ps
     - 126 tracks, 113%
     - +17.7 ps, hold +3.9 ps at FF, 0 violations

Outline
-------

The mended RTL synthesizes to about 12,100 um2 of cells, 10% more than the RTL that the outline was
sized for at 54%. The floorplan sized the core from the netlist, so t1 to tR grew it to 229.4 x
114.8 um, a die of about 27,800 um2 against the specification's limit of 25,700 um2. The grown block
also timed far worse: the worst paths run from the engines' word slots to the bank read address and
the V1 registers, west across the macro band, and the clock-tree slack was -51 to -66 ps there
against -16 to -19 ps at the frozen outline with the same RTL. The core now keeps the frozen 408
rows of 4,076 sites, and the floorplan check holds it to them (it fails on t3's floorplan: 425 rows
of 4,249 sites).

Scan chains
-----------

t1 and t2 left their last tracks over the eligibility macro's east edge on M6, the only horizontal
layer over it. On t2's placement 49 scan hops crossed the macro's width, 25 of them within its
height, because each lane of a chain ran the whole die width. Each chain now runs through the flops
west of the easternmost macro's edge and then through those east of it: on t3's placement 6 hops
cross, 4 within its height, and no track over the reserve lay over that macro's east edge.

Route stage
-----------

At 58.6% the first global route leaves 66 to 126 tracks over the router's 25% reserve, with the
tightest area at 109 to 113%, spread over the engines, and no edge short of tracks. With the stop
rule passed by, tF's route stage repaired on the global routes and detailed routing ended with 0
violations in 40 s. The stage now stops only where an edge is short of tracks, and detailed routing
decides the rest.

Timing
------

The mended engines put the new candidate choice (this round, next round, both turns over) in series
with find-next-set and the slot choice. Three changes shortened the path:

- each slot picks its own candidate set from its own flags, and the engine-wide choice enters only
  the slot choice; the fresh and prepaid bits are looked up in V1 by VOQ number, beside the bank
  read; each slot reads its candidate's charged bit before the slot choice; and the debt waiver's
  "alone" test counts the eligible VOQs instead of masking out the candidate (commit 44ef15c)
- every bank reads on a visit, so the read enables do not wait for the destination's low bits, and
  find-next-set gives its top index bit, the read address bit 0, from the word's halves (commit
  e2378f6)

tG's worst path after the ECO ran from an engine's word slot through find-next-set to a head bank's
read address bit 0, with 32 ps of clock skew against it (engine flops at 245 ps, the bank's clock
pin at 212 ps) and six inverters to cross the band. The ECO to 5 ps ended 3.7 ps worse than the ECO
to 0 ps on the same routed database, so the margin alone did not buy slack; it stays at 5 ps for
the flow and sign-off's parting of up to 2 ps.

Unchecked
---------

The trials ran no sign-off and no placement draws other than the flow's own. The reading of every
bank raises the macros' read activity, which run r41 measures in its power and drop.
