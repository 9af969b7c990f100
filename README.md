# VOQ scheduler

The credited-VOQ fabric transmit scheduler of one ingress core of a chassis-switch packet processor.
It serves 1,024 virtual output queues (128 fabric destinations times 8 traffic classes), picks
classes by strict priority and destinations by deficit round-robin, and issues at most one dequeue
command per cycle at 850 MHz. It is one flat block of about 65,000 cells on ASAP7 with nine
64x64 two-port SRAMs (four deficit banks, four head-length banks and one eligibility macro), which
replace the two 128x64 macros per store that the memory release withdrew.

![Routed layout](runs/layout.png)

The routed block of run r07, drawn without its wires (`make picture`): the macro band west of the middle
(four columns of head bank over deficit bank, pins facing east, then the eligibility macro), the intake
strip at the west edge and the class engines east of the band. Die 203.5 x 104.0 um.

## Status

The block is signed off: the sign-off command gave SIGNOFF PASS on the routed layout of run r07 in run
r08 (RTL commit 8b5e4cf, testbench and configuration of commit 20abe9b), and the own checks passed on
the same layout. `make signoff` repeated the pass from a clean checkout (run r09). Figures that rest on the macro's typical-only model (paths through a macro, macro
power, static drop) are estimates. `runs/runs.rst` lists every run and its record.

| target | limit | measured | run (RTL commit) |
|---|---|---|---|
| setup WNS, func, SS 0.63 V 100 C | >= 0 at 1.176 ns | +58.0 ps | r07, r08 (8b5e4cf) |
| setup WNS, shift, SS | >= 0 at 5.0 ns | +128.0 ps | r07, r08 (8b5e4cf) |
| hold WNS, both modes, SS, TT and FF | >= 0 | +9.4 ps (FF) | r07, r08 (8b5e4cf) |
| setup and hold uncertainty | 35 ps, 10 ps | in the SDC, checked by sign-off | r08 |
| port budgets (qm 470/590 ps, fab 800 ps, cmd 590 ps) | as stated | in the SDC, checked by sign-off | r08 |
| idle latency, notification to command | <= 8 cycles | 6 cycles with the nine banks, RTL and routed netlist (the plan gave 6 before the rebank too; that design was not built) | r07, r08 (8b5e4cf) |
| grant rate, top class at the throughput condition | 100% | 100.0%, RTL and routed netlist | r07, r08 (8b5e4cf) |
| grant-to-grant loop | one cycle | closed: pop, visit arbiter, find-next-set and served-bit clear in one cycle | r07, r08 (8b5e4cf) |
| SLVT share of instances | <= 28% | 0% of 78,292 cells | r07, r08 (8b5e4cf) |
| static IR drop per rail | <= 2% | VDD 1.45%, VSS 1.46% (estimate: macro power from a typical-only model) | r07, r08 (8b5e4cf) |
| DRC, LVS, router violations | none beyond a stock block | 0, pass, 0 | r07, r08 (8b5e4cf) |
| cells at synthesis | <= 96,000 (1.5 x 64,000) | 65,013 | r07, r08 (8b5e4cf) |
| mutants caught (overall, control) | 85%, 70% | 86.7%, 80% | r08 (8b5e4cf, testbench 20abe9b) |
| line and branch coverage | 90% | passed | r07, r08 (8b5e4cf) |

Timing is flat: the block has one level, so sign-off times the whole layout at once. The RTL is frozen
at commit 8b5e4cf (see the specification, section RTL freeze). The size is about 65,000 instances
against the 48,000 first planned; the specification gives the reasons and the LOOKAHEAD_ENTRIES sweep
(run r01).

## Use

    make test       # CI: sign-off function checks, flow through placement, gate, equivalence, early checks
    make signoff    # rebuild to GDS from a clean checkout, run the sign-off command and the own checks
    make bench      # the testbench in both simulators

The project needs the installed sign-off command `signoff` (sign-off of every check; its configuration
is `signoff/voq_scheduler.toml`, with the specification's limits in `signoff/voq_scheduler.limits.toml`),
and the synthesis, layout, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst). OpenROAD and KLayout draw the pictures and merge the GDS.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds simulation models of the SRAM and the clock gate |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, and the cases that the model generates |
| `constraints/` | SDC of the func and shift modes |
| `flow/`, `scripts/` | floorplan to GDS and hand-off views in OpenROAD's commands, own checks |
| `tools/` | everything that names the tools: make includes, synthesis script, runners |
| `doc/` | specification, interface, design review, integration notes |
| `signoff/` | sign-off configuration, limits and the pending list |
| `runs/` | run table and a record of each run that decided something |
