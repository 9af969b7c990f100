# VOQ scheduler

The credited-VOQ fabric transmit scheduler of one ingress core of a chassis-switch packet processor.
It serves 1,024 virtual output queues (128 fabric destinations times 8 traffic classes), picks
classes by strict priority and destinations by deficit round-robin, and issues at most one dequeue
command per cycle at 850 MHz. It is one flat block of about 84,000 cells on ASAP7 with nine
64x64 two-port SRAMs (four deficit banks, four head-length banks and one eligibility macro), which
replace the two 128x64 macros per store that the memory release withdrew.

![Routed layout, units coloured](runs/layout.png)

The routed block of run r25 (`make picture`), with registers coloured by unit and gates by their
neighbours. The macro band stands at the west edge: two pairs of head-over-deficit columns whose pins
face a shared channel, then the eligibility macro with its pins east. Intake, update pipeline and
visit lane sit in the band next to the banks they read and write, the quantum table in the strip
west of it, and the VOQ maps and the eight class engines fill the east up to the command pins. Die
224.4 x 114.5 um.

| target | limit | measured | run (commit) |
|---|---|---|---|
| setup WNS, func, SS 0.63 V 100 C | >= 0 at 1.176 ns | +33.0 ps (TT +254.9, FF +296.1) | r25, r26 (RTL bf949bc, commit efbe9da) |
| setup WNS, shift, SS | >= 0 at 5.0 ns | +117.5 ps | r25, r26 |
| hold WNS, both modes, SS and FF | >= 0 | +2.0 ps (FF), +4.9 ps (TT), +12.5 ps (SS) | r25, r26 |
| setup and hold uncertainty | 35 ps, 10 ps | in the SDC, checked by sign-off | r25, r26 |
| port budgets (qm 470/590 ps, fab 800 ps, cmd 590 ps) | as stated | in the SDC, checked by sign-off | r25, r26 |
| idle latency, notification to command | <= 8 cycles | 6 cycles for every quantum and length, RTL and routed netlist | r25, r26 |
| grant rate, top class at the throughput condition | 100% | 100.0%, RTL and routed netlist, also with four VOQs in four leaf words and at 2:1 quanta | r25, r26 |
| grant-to-grant loop | one cycle | closed: pop, visit arbiter, find-next-set and slot choice in one cycle | r25, r26 |
| SLVT share of instances | <= 28% | 0% of 97,807 cells | r25 (own check) |
| static IR drop per rail | <= 2% | VDD 1.06%, VSS 1.05% (estimate: macro power from a typical-only model plus 1.5 mW per macro) | r25, r26 |
| die area (outline goal) | <= 25,700 um2 | 25,692 um2, 224.42 x 114.48 um | r25, r26 |
| DRC, LVS, router violations | none beyond a stock block | 0, pass, 0 | r25, r26 |
| cells at synthesis | <= 96,000 (1.5 x 64,000) | 84,054 | r26 |
| mutants caught (overall, control) | 85%, 70% | 93.3% (28 of 30), 95% (19 of 20) | r25, r26 |
| line and branch coverage | 90% | 99.2%, 99.0% | r25, r26 |

## Release

Release 1.1 is commit efbe9da (RTL frozen at commit bf949bc). Its layout differs from that of
release 1.0 (commit 23cc330, runs r16 and r18) through the route stage only, which now repairs hold
to just under zero and no longer pads ends that meet hold: the layout holds 250 hold buffers in
place of 1,409 ([runs/r25_route_hold_margin.rst](runs/r25_route_hold_margin.rst)). Run r26 rebuilt
it from a clean checkout beside the project with an empty build folder (`make release`): synthesis
to GDS, the hand-off views from the same database, the own checks, the mutant proof and model
checking, and `signoff run signoff/voq_scheduler.toml --release`, which ended in SIGNOFF PASS with
nothing open, the lock compared and the record check within 2% of run r25
([runs/r26_release_1_1.rst](runs/r26_release_1_1.rst)). `make mutant-unit` and `make visit-checks`
joined `make release` after r26 and have been run on their own (runs r29 and r30), on the same RTL.
The hand-off views that integration reads are committed in `views/`, and every sign-off run proves
them equal to the ones it builds. The integration notes are in `doc/integration.rst`.

Closed: sign-off at every target on the nine-macro floorplan, the 8-cycle bound and one grant per
cycle on the routed netlist, the hand-off views and their check, hold buffers in the layout down from
3,733 to 250, the static drop down from 1.52% to 1.06%.

Open, and listed in the specification (section Known weaknesses):

- Global routing ends with 20 tracks over the router's 25% reserve, one per edge, 7 over macros and
  13 in the east rows, with no area above what detailed routing can fill, and 15 after the repair on
  the global routes (run r25; 1,821 before). Detailed routing clears them, but the global route is
  not clean in the router's strict count. This layout is also the best of seven placement draws of
  the same scripts: the other six leave 83 to 168 tracks, and five of them an area over 100%, where
  the route stage stops, so a new netlist, which the flow places again, can be expected to stop
  there (the ECO stage works on the routed database and does not place again). The router's own draw
  moves it too, and on the same placement its seeds 1 to 8 leave 37 to 95 tracks. The tracks sit at the
  core M5 strap pairs in the rows and over the fourth column and the eligibility macro. Router
  settings, grid changes, a lower M6 reserve and moving the eligibility macro off the band's
  corridor lowered the count on some draws but cleared it on none without an area over 100%
  ([runs/r19_global_route_residue.rst](runs/r19_global_route_residue.rst),
  [runs/r23_router_effort.rst](runs/r23_router_effort.rst),
  [runs/r27_strap_columns.rst](runs/r27_strap_columns.rst),
  [runs/r28_placement_draws.rst](runs/r28_placement_draws.rst),
  [runs/r31_router_draws.rst](runs/r31_router_draws.rst)).
- The static drop of 1.06% is within the 2% limit and 0.06% above the block's planned share, which
  leaves the chip 0.94% (estimate).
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
