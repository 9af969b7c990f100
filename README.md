# VOQ scheduler

The credited-VOQ fabric transmit scheduler of one ingress core of a chassis-switch packet processor.
It serves 1,024 virtual output queues (128 fabric destinations times 8 traffic classes), picks
classes by strict priority and destinations by deficit round-robin, and issues at most one dequeue
command per cycle at 850 MHz. It is one flat block of about 60,000 cells on ASAP7 with nine
64x64 two-port SRAMs (four deficit banks, four head-length banks and one eligibility macro), which
replace the two 128x64 macros per store that the memory release withdrew.

![Routed layout](runs/layout.png)

The picture is the routed block of run r05: the macro band in the middle (four columns of head bank
over deficit bank, pins facing east, and the eligibility macro), the intake strip at the west edge and
the class engines east of the band.

## Status

The block is **not signed off**. Every open item stands in `signoff/pending` with its figure, and
`runs/runs.rst` lists the runs.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup WNS, func, SS 0.63 V 100 C | >= 0 at 1.176 ns | see r05 | r05 |
| setup WNS, shift, SS | >= 0 at 5.0 ns | see r05 | r05 |
| hold WNS, every mode, SS and FF | >= 0 | see r05 | r05 |
| idle latency, notification to command | <= 8 cycles | 6 cycles | testbench latency run |
| grant rate, top class at the throughput condition | 100% | 100.0% | testbench workload run |
| SLVT share of instances | <= 28% | 0% | r05 |
| static IR drop per rail | <= 2% | not yet measured | |
| cells at synthesis | <= 96,000 (1.5 x 64,000) | 59,526 | r04 |

Timing is flat: the block has one level, so sign-off times the whole layout at once.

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
