# VOQ scheduler

The credited-VOQ fabric transmit scheduler of one ingress core of a chassis-switch packet processor.
It serves 1,024 virtual output queues (128 fabric destinations times 8 traffic classes), picks
classes by strict priority and destinations by deficit round-robin, and issues at most one dequeue
command per cycle at 850 MHz. It is one flat block of about 93,000 cells on ASAP7 with nine
64x64 two-port SRAMs (four deficit banks, four head-length banks and one eligibility macro), which
replace the two 128x64 macros per store that the memory release withdrew.

![Routed layout, units coloured](runs/layout.png)

The routed block of run r47 (`make picture`), with registers coloured by unit and gates by their
neighbours. The macro band stands at the west edge: two pairs of head-over-deficit columns whose pins
face a shared channel, then the eligibility macro with its pins east. Update pipeline and visit lane
sit in the band next to the banks they read and write, the intake in the strip west of it by the
queue-manager pins, and the quantum table above the intake and the first columns. The VOQ maps fill
the middle of the east half with the bitmap's flops among them, and the eight class engines surround
them, two of them beside the eligibility macro. Die 224.4 x 114.5 um.

| target | limit | measured | run (commit) |
|---|---|---|---|
| setup WNS, func, SS 0.63 V 100 C | >= 0 at 1.176 ns | +25.2 ps (TT +254.3, FF +317.5) | r47, r48 (RTL b8a6522, release 1.6) |
| setup WNS, shift, SS | >= 0 at 5.0 ns | +174.0 ps | r47, r48 |
| hold WNS, both modes, SS and FF | >= 0 | +6.5 ps (FF), +12.8 ps (TT), +24.9 ps (SS) | r47, r48 |
| setup and hold uncertainty | 35 ps, 10 ps | in the SDC, checked by sign-off | r47, r48 |
| port budgets (qm 470/590 ps, fab 800 ps, cmd 590 ps) | as stated | in the SDC, checked by sign-off | r47, r48 |
| idle latency, notification to command | <= 8 cycles | 6 cycles for every quantum and length, RTL and routed netlist | r47, r48 |
| grant rate, top class at the throughput condition | 100% | 100.0%, RTL and routed netlist, also with four VOQs in four leaf words, at 2:1 quanta and across hand-overs of the top class (no missed grant) | r47, r48 |
| grant-to-grant loop | one cycle | closed: pop, visit arbiter, find-next-set and slot choice in one cycle | r47, r48 |
| SLVT share of instances | <= 28% | 0% of 111,840 cells | r47, r48 (own check) |
| static IR drop per rail | <= 2% | VDD 1.17%, VSS 1.09% (estimate: macro power from a typical-only model plus 1.5 mW per macro) | r47, r48 |
| starting utilization, with the macros | 54% (floorplan check: within 1.5 points) | 52.9% at the floorplan | r47, r48 (own check) |
| die area (outline goal) | <= 25,700 um2 | 25,692 um2, 224.42 x 114.48 um | r47, r48 |
| DRC, LVS, router violations | none beyond a stock block | 0, pass, 0 | r47, r48 |
| cells at synthesis | <= 96,000 (1.5 x 64,000) | 93,470 (93,023 without buffers and ties) | r47, r48 |
| mutants caught (overall, control) | 85%, 70% | 93.3% (28 of 30), 80% (16 of 20) | r47, r48 |
| line and branch coverage | 90% | 99.2%, 99.0% | r47, r48 |

## Release

Release 1.6 (commit ba07e3c, RTL b8a6522) is signed off on the frozen outline at 52.9% utilization
at the floorplan. Run r47 built it from a clean clone and gave SIGNOFF PASS with the own checks
passing ([runs/r47_leaf_fetch_mend.rst](runs/r47_leaf_fetch_mend.rst)), and run r48 repeated it
from a clean checkout with the release bars ([runs/r48_release_1_6.rst](runs/r48_release_1_6.rst)).
The layout picture and the targets table are of it. Commits after ba07e3c change documents only.

Release 1.6 mends the leaf fetch. An engine whose slot 0 retired a word requested that same word in
the same cycle, although its summary bit clears at that edge, and the fetch, which found nothing, took
the read port ahead of every lower class. While the classes above drained, a lower class that became
the top class with settled VOQs could wait up to eight cycles for its words. The word that slot 0
retires now counts as held, and the testbench checks the hand-over under the throughput clause's
six-cycle rule. The layout was built again by the committed flow, so no ECO script or metal patch was
needed, and none is kept for release 1.5.

Release 1.5 (commit 799cad6, RTL e2378f6, runs r45 and r46) laid out the RTL before this mend at
53.2%. Synthesis uses the kit's small AND-OR-invert cells, which take a flop's enable and reset in one
gate ([tools/README.rst](tools/README.rst)), and the ECO stage gives room to the cells at any routing
violation that the route stage leaves. Release 1.3 (commit 2703eba, RTL bf949bc, runs r37 and r38)
was the last release before the first mend (commits 9576b14, 44ef15c and e2378f6), which removed five
defects seen at the block's pins: commands for VOQs credited before a long fabric reset went on until
its release, a lower class's leaf fetch could overtake a higher class's, a DRR round lost a cycle
whenever every VOQ whose turn had ended still awaited its head return, a VOQ whose turn spanned
several head-return loops got a fraction of its byte share, and a zero-length packet kept its VOQ's
turn open for ever ([runs/r39_rtl_mend_review.rst](runs/r39_rtl_mend_review.rst)). A review of the
changed plan found seven more faults, all fixed (doc/design_review.rst, fourth table).

Open, and listed in the specification (section Known weaknesses):

- the first global route leaves 122 tracks over the router's reserve with the tightest area at 106%
  and no edge short, detailed routing leaves three violations at one flop pin that the ECO clears
  (run r47), and no placement draw other than the flow's own was tried;
- the ECO's hold repair put in 496 buffers for one end within its 3 ps margin (run r47);
- byte shares follow the quanta only while each VOQ's turn fits in a round: where head returns come
  late, a VOQ with several visits per turn sends once per loop and the others take the cycles (a
  probe with a 9-cycle return delay gave a byte ratio of 0.444, run r44);
- hold buffers on short scan hops, the static drop over the block's share, the mutants that the
  bench cannot reach (the credit FIFO's flush address, a reset value of a cached credited bit, the
  leaf-fetch word order), and the partial DRC, LVS and equivalence coverage.

## Use

    make test       # CI: sign-off function checks, unit bench, flow through placement, gate, floorplan check, equivalence, early checks
    make signoff    # rebuild to GDS from a clean checkout, hand-off views, own checks, mutant proofs, sign-off command
    make release    # the same, with the sign-off command's release bars
    make handoff    # GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and corner, pin order
    make views      # copy the just-built LEF, Liberty and pin order into views/
    make bench      # the testbench in both simulators
    make unit-bench # the update pipeline's unit bench in both simulators (also in make test)
    make mutant-unit   # the unit bench must fail on control mutant 102 (also run by make signoff)
    make visit-checks  # the visit gating checked at every visit of the twelve runs (also run by make signoff)
    make mutant-miter  # model checking of mutant 16 against the RTL (also run by make signoff)

The project needs the installed sign-off command `signoff` (sign-off of every check; its configuration
is `signoff/voq_scheduler.toml`, with the specification's limits in `signoff/voq_scheduler.limits.toml`),
and the synthesis, layout, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst). OpenROAD and KLayout draw the pictures and merge the GDS, and SymbiYosys with Yosys runs the
model checking of `make mutant-miter`.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds simulation models of the SRAM and the clock gate |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, the cases that the model generates, and bad inputs of the own checks |
| `constraints/` | SDC of the func and shift modes |
| `flow/`, `scripts/` | floorplan to GDS and hand-off views in OpenROAD's commands, own checks and reports |
| `views/` | the hand-off abstract, Liberty models and pin order, written by `make handoff` and `make views` |
| `tools/` | everything that names the tools: make includes, synthesis script, runners, mutant proof |
| `doc/` | specification, interface, design review, integration notes |
| `signoff/` | sign-off configuration, limits and IR feed points |
| `runs/` | run table and a record of each run that decided something |
