# VOQ scheduler

The credited-VOQ fabric transmit scheduler of one ingress core of a chassis-switch packet processor.
It serves 1,024 virtual output queues (128 fabric destinations times 8 traffic classes), picks
classes by strict priority and destinations by deficit round-robin, and issues at most one dequeue
command per cycle at 850 MHz. It is one flat block of about 84,000 cells on ASAP7 with nine
64x64 two-port SRAMs (four deficit banks, four head-length banks and one eligibility macro), which
replace the two 128x64 macros per store that the memory release withdrew.

![Routed layout](runs/layout.png)

The routed block of run r11, drawn without its wires (`make picture`): the macro band west of the middle
(four columns of head bank over deficit bank, pins facing east, then the eligibility macro), the intake
strip at the west edge and the class engines east of the band. Die 224.4 x 114.5 um.

## Status

The block is signed off: the sign-off command gave SIGNOFF PASS on the routed layout of run r11 in run
r12 (RTL commit bf949bc, testbench and configuration of commit 33a7d79), and the own checks passed on
the same layout. A second design review changed the DRR rule after the first sign-off (run r08 on
commit 8b5e4cf); `make signoff` from a clean checkout was repeated for that first design (run r09) and
not yet for this one. Figures that rest on the macro's typical-only model (paths through a macro, macro
power, static drop) are estimates. `runs/runs.rst` lists every run and its record, and the
specification lists the known weaknesses (section Verification).

| target | limit | measured | run (RTL commit) |
|---|---|---|---|
| setup WNS, func, SS 0.63 V 100 C | >= 0 at 1.176 ns | +30.4 ps | r11, r12 (bf949bc) |
| setup WNS, shift, SS | >= 0 at 5.0 ns | +88.8 ps | r11, r12 (bf949bc) |
| hold WNS, both modes, SS, TT and FF | >= 0 | +13.0 ps (FF) | r11, r12 (bf949bc) |
| setup and hold uncertainty | 35 ps, 10 ps | in the SDC, checked by sign-off | r12 |
| port budgets (qm 470/590 ps, fab 800 ps, cmd 590 ps) | as stated | in the SDC, checked by sign-off | r12 |
| idle latency, notification to command | <= 8 cycles | 6 cycles with the nine banks, RTL and routed netlist, for every quantum and length (the plan gave 6 before the rebank too; that design was not built) | r11, r12 (bf949bc) |
| grant rate, top class at the throughput condition | 100% | 100.0%, RTL and routed netlist, also with four VOQs in four leaf words and at 2:1 quanta | r11, r12 (bf949bc) |
| DRR weights at one grant per cycle | quanta set the shares | byte ratio 2.000 at 2:1 quanta, 128 VOQs, 512-byte packets | r12 (bf949bc) |
| grant-to-grant loop | one cycle | closed: pop, visit arbiter, find-next-set and slot choice in one cycle | r11, r12 (bf949bc) |
| SLVT share of instances | <= 28% | 0% of 101,735 cells | r11 (bf949bc) |
| static IR drop per rail | <= 2% | VDD 1.50%, VSS 1.52% (estimate: macro power from a typical-only model) | r12 (bf949bc) |
| DRC, LVS, router violations | none beyond a stock block | 0, pass, 0 | r11, r12 (bf949bc) |
| cells at synthesis | <= 96,000 (1.5 x 64,000) | 84,054 | r11 (bf949bc) |
| mutants caught (overall, control) | 85%, 70% | 86.7%, 80% | r12 |
| line and branch coverage | 90% | passed | r12 |

Timing is flat: the block has one level, so sign-off times the whole layout at once. The RTL is frozen
at commit bf949bc (see the specification, section RTL freeze), after a second design review changed the
DRR rule. The size is about 84,000 instances against the 48,000 first planned; the specification gives
the reasons and the LOOKAHEAD_ENTRIES sweep (run r01).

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
