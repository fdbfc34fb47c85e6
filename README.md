# Shavano-MIR

Shavano-MIR is the failover state mirror engine of one controller die of a
dual-controller NVMe SSD controller. It sends the local queue manager's
updates to the peer die as CRC-protected, sequence-numbered flits with
go-back-N replay, keeps a SEC-DED-protected mirror of the peer's contexts,
queue pointers, reservations and completion log, and when the peer fails
replays the peer's unfinished contexts to the local controller while a
completion filter suppresses duplicate completions. It is one flat ASAP7
block, `shavano_mir`, at 900 MHz with 20 SRAM macros.

![Layout of the routed run r5](runs/shavano_mir.png)

The design is **not signed off**: no full run of the sign-off command has
passed yet, and the open items are listed in `signoff/pending` and below.

## Targets and measured results

Each figure names the run that gave it; runs are recorded in `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, placed, scan flops and OCV in | WNS no worse than -56 ps | +2.1 ps | `make place`, RTL at fa4a71f |
| Core clock after routing | met | +91.0 ps setup, +13.5 ps hold (flow's own timer) | r5, older RTL (runs/runs.csv) |
| Context delta sent | at most 6 cycles | 6 | bench `workload`, fa4a71f |
| Context delta applied | at most 6 cycles | 6 | bench `workload`, fa4a71f |
| Replay context | at most 2 cycles | 2 | bench `workload`, fa4a71f |
| Filter query latency | at most 5 cycles | 4 | bench `workload`, fa4a71f |
| Log overflow at 768 live entries | none | 0 (fill and churn, seeds 1 to 12) | bench `fill`; `make filter-rate` |
| SLVT share | at most 35% | 0.9% of cells | synthesis, fa4a71f |
| Starting utilization over the L | 52% | 51.5% (outline 403.92 x 201.96 um) | floorplan, specification 12.1 |
| Cells | about 50,000 | 48,065 synthesized, 13,239 flops | synthesis, fa4a71f |
| Routing layers | M1 to M7 | M1 to M7, M8 and M9 power only | r5 |
| Static IR drop | at most 3% per rail | 5.7% estimate, not signed off | r5 (flow estimate) |
| Hold at FF, full sign-off checks | met | not run | open |

## Status

Closed: specification (`doc/plan.rst`), review table
(`doc/design_review.rst`), Murphi models (`make model`, outside CI), full RTL,
reference model and self-checking testbench (11 runs, `signoff run ... --only
lock,design,bench` passes), coverage above 90% of lines and branches,
constraints for both modes, synthesis, floorplan, grid, scan and placement,
equivalence of the placed netlist with the RTL, the early constraint check,
the floorplan check, the scan shift simulation and the four-state reset
check.

Open: the mutants check (21 of 30 caught against 26), the full sign-off run,
static IR drop (estimate 5.7% against 3%), and RTL freeze.

## Use

The project needs the installed sign-off command `signoff` and the tools
listed in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `.ci/run` (runs `make ci`) | bench and mutants, synthesis, placement, equivalence, early sign-off, floorplan, scan and reset checks |
| `make bench` | sign-off lock, design and bench checks |
| `make sim` | every bench run in the simulator |
| `make place`, `make route`, `make gds` | layout stages, each restarting from the last stage whose inputs changed |
| `make model` | Murphi models of the link (about 8 minutes) |
| `make signoff` | the full sign-off run |

The RTL is in `rtl/`, the testbench in `tb/`, the reference and protocol
models in `model/`, constraints in `constraints/`, layout scripts in `flow/`,
the project's own checks in `scripts/` and `tests/`, and run records in
`runs/`.
