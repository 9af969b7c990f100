# VOQ scheduler

The credited-VOQ fabric transmit scheduler of one ingress core of a chassis-switch packet processor.
It serves 1,024 virtual output queues (128 fabric destinations times 8 traffic classes), picks
classes by strict priority and destinations by deficit round-robin, and issues at most one dequeue
command per cycle at 850 MHz. It is one flat block of about 84,000 cells on ASAP7 with nine
64x64 two-port SRAMs (four deficit banks, four head-length banks and one eligibility macro), which
replace the two 128x64 macros per store that the memory release withdrew.

![Routed layout, units coloured](runs/layout.png)

The routed block of run r37 (`make picture`), with registers coloured by unit and gates by their
neighbours. The macro band stands at the west edge: two pairs of head-over-deficit columns whose pins
face a shared channel, then the eligibility macro with its pins east. Update pipeline and visit lane
sit in the band next to the banks they read and write, the intake in the strip west of it by the
queue-manager pins, the quantum table below the intake and the deficit banks, and the VOQ maps and
the eight class engines fill the east up to the command pins. Die 224.4 x 114.5 um.

| target | limit | measured | run (commit) |
|---|---|---|---|
| setup WNS, func, SS 0.63 V 100 C | >= 0 at 1.176 ns | +32.6 ps (TT +297.1, FF +435.5) | r37, r38 (RTL bf949bc, commit 72e5949) |
| setup WNS, shift, SS | >= 0 at 5.0 ns | +143.6 ps | r37, r38 |
| hold WNS, both modes, SS and FF | >= 0 | +4.4 ps (FF), +11.8 ps (TT), +23.7 ps (SS) | r37, r38 |
| setup and hold uncertainty | 35 ps, 10 ps | in the SDC, checked by sign-off | r37, r38 |
| port budgets (qm 470/590 ps, fab 800 ps, cmd 590 ps) | as stated | in the SDC, checked by sign-off | r37, r38 |
| idle latency, notification to command | <= 8 cycles | 6 cycles for every quantum and length, RTL and routed netlist | r37, r38 |
| grant rate, top class at the throughput condition | 100% | 100.0%, RTL and routed netlist, also with four VOQs in four leaf words and at 2:1 quanta | r37, r38 |
| grant-to-grant loop | one cycle | closed: pop, visit arbiter, find-next-set and slot choice in one cycle | r37, r38 |
| SLVT share of instances | <= 28% | 0% of 98,121 cells | r37 (own check) |
| static IR drop per rail | <= 2% | VDD 1.08%, VSS 1.09% (estimate: macro power from a typical-only model plus 1.5 mW per macro) | r37, r38 |
| die area (outline goal) | <= 25,700 um2 | 25,692 um2, 224.42 x 114.48 um | r37, r38 |
| DRC, LVS, router violations | none beyond a stock block | 0, pass, 0 | r37, r38 |
| cells at synthesis | <= 96,000 (1.5 x 64,000) | 84,054 | r37 |
| mutants caught (overall, control) | 85%, 70% | 93.3% (28 of 30), 95% (19 of 20) | r37, r38 |
| line and branch coverage | 90% | 99.2%, 99.0% | r37, r38 |

## Release

Release 1.3 is commit 2703eba (RTL frozen at commit bf949bc). Its layout differs from that of release
1.2 (commit b2ae35b, runs r32 and r33) in the placement, route and ECO scripts of commits 4302204 to
72e5949. The scan chains and the `scan_en` tree are now built on the final global placement, where
they were built on a placement by wire length alone, which shortens the scan hops from 49,333 um to
29,361 um. The route stage stops on any track over the router's reserve, and the flow repairs port
hold 15 ps beyond the SDC and pads every end to 3 ps in the ECO, because the flow's timing and
sign-off's parted by up to 9 ps at the ports and 2 ps elsewhere. The first global route of the
flow's own draw now leaves no track over the reserve in place of 5, and seven placement draws leave
0 to 14 in place of 3 to 21
([runs/r34_r37_stitch_final_placement.rst](runs/r34_r37_stitch_final_placement.rst)). Run r38
rebuilt it from a clean checkout beside the project with an empty build folder (`make release`):
synthesis to GDS, the hand-off views from the same database, the own checks, the mutant proofs, the
unit bench on mutant 101, the visit checks and model checking, and `signoff run
signoff/voq_scheduler.toml --release`, which ended in SIGNOFF PASS with nothing open, the lock
compared and the record check within 2% of run r37
([runs/r38_release_1_3.rst](runs/r38_release_1_3.rst)). The hand-off views that integration reads
are committed in `views/`, and every sign-off run proves them equal to the ones it builds. The
integration notes are in `doc/integration.rst`.

Closed: sign-off at every target on the nine-macro floorplan, the 8-cycle bound and one grant per
cycle on the routed netlist, the hand-off views and their check, a first global route with no track
over the reserve (1,821 gcell-edges over capacity in run r13), hold buffers in the layout down from
3,733 to 1,479, the static drop down from 1.52% to 1.09%.

Open, and listed in the specification (section Known weaknesses):

- The first global route is clean on the flow's own draw (run r37), but three of seven placement
  draws leave 1, 8 and 14 tracks over the reserve, two of them over the eligibility macro, and a
  small change before the route can move the count (a port hold repair at the clock tree left 3).
  The route stage then stops, so a new netlist, which the flow places again, can stop there. The ECO
  stage works on the routed database and does not place again. Earlier probes of the router, the
  grid, the reserve and the eligibility macro's place are in
  [runs/r19_global_route_residue.rst](runs/r19_global_route_residue.rst),
  [runs/r23_router_effort.rst](runs/r23_router_effort.rst),
  [runs/r27_strap_columns.rst](runs/r27_strap_columns.rst),
  [runs/r28_placement_draws.rst](runs/r28_placement_draws.rst),
  [runs/r31_router_draws.rst](runs/r31_router_draws.rst) and
  [runs/r32_narrow_band_m3_straps.rst](runs/r32_narrow_band_m3_straps.rst).
- The layout holds 1,479 hold buffers, against 377 in release 1.2, and 1,116 of them sit on scan
  hops between neighbouring flops. The ECO put in 927 buffers for 16 ends within its 3 ps margin,
  for a reason not yet found. Ordering the chains after the clock tree has not been tried.
- The static drop of 1.09% is within the 2% limit and 0.09% above the block's planned share, which
  leaves the chip 0.91% (estimate, TT, run r37). At SS, 0.63 V, it was 1.35% in run r32.
- Mutants 16 and 25 (all) and 101 (control) survive the sign-off's bench. 25 is proved equal by
  `make mutant-proofs`. 16 is proved to change no output under the interface's reset rule by
  `make mutant-miter`, in three model-checking parts joined by an argument over the block's wiring
  ([runs/r21_mutant_16_proof.rst](runs/r21_mutant_16_proof.rst)); the proof leaves out the two
  edges after power-up in which the reset synchronizers are unknown. 101 is reached by no legal
  input at the block's pins, by reasoning only: it rests on the interface's notification rule, on
  two properties that the bench checks at every command, and on the block's gating of visits, which
  a checker bound into the block checks at every visit of the twelve runs (`make visit-checks`,
  [runs/r30_visit_checks.rst](runs/r30_visit_checks.rst)), and no proof covers them. It does change the update pipeline's specified
  behaviour, and the unit bench of that pipeline fails on it (`make mutant-unit`,
  [runs/r29_mutant_101_unit_case.rst](runs/r29_mutant_101_unit_case.rst)). The sign-off's benches
  drive the block only and still count it.
- The credit synchronizer alone can hand the core a FIFO entry that a flush has just cleared, when a
  fabric reset meets the answer of the previous handshake while it is still high (found by the model
  checker, run r21). The intake holds the FIFO for 32 core edges after each handshake (proved), so by
  reasoning the block never takes such an entry; the proof over the whole credit path had no answer.
- DRR shares when a turn spans several loops in a short round, the debt waiver right after a class
  empties, and the partial DRC, LVS and equivalence coverage given in the specification.

## Use

    make test       # CI: sign-off function checks, unit bench, flow through placement, gate, floorplan check, equivalence, early checks
    make signoff    # rebuild to GDS from a clean checkout, hand-off views, own checks, mutant proofs, sign-off command
    make release    # the same, with the sign-off command's release bars
    make handoff    # GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and corner, pin order
    make views      # copy the just-built LEF, Liberty and pin order into views/
    make bench      # the testbench in both simulators
    make unit-bench # the update pipeline's unit bench in both simulators (also in make test)
    make mutant-unit   # the unit bench must fail on control mutant 101 (also run by make signoff)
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
