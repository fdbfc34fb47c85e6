# Shavano-MIR

Shavano-MIR is the failover state mirror engine of one controller die of a
dual-controller NVMe SSD controller. It sends the local queue manager's
updates to the peer die as CRC-protected, sequence-numbered flits with
go-back-N replay, keeps a SEC-DED-protected mirror of the peer's contexts,
queue pointers, reservations and completion log, and when the peer fails
replays the peer's unfinished contexts to the local controller while a
completion filter suppresses duplicate completions. It is one flat ASAP7
block, `shavano_mir`, at 900 MHz with 20 SRAM macros.

![Routed layout of run r17](runs/shavano_mir.png)

The RTL is frozen at commit 158c05b, with the outline of 403.92 x 201.96 um
(81,575.7 um2 bounding box, 61,181.8 um2 L) that 52% starting utilization
gives (specification 12.1). From freeze on, an RTL change needs a reason
from a report, a review or a failing test, and CI also runs coverage.

The design is **signed off**: the full run of the sign-off command on the
routed repair stage's database (run r18, the command that `make signoff` runs) ends in
`SIGNOFF PASS`, with 28 checks passed and none pending. Lock, size,
structure, bench, crossings, design, equivalence, coverage, placement, grid,
LVS, parasitics, electrical, slack, corners, power, RTL, routing, IR drop,
macros, gate-level simulation, clocks, exceptions, constraints, SDC, mutants,
DRC and goals pass. Frozen, antenna (the kit has no antenna rules), rebuilt
views, levels and faults do not apply, and the record check wrote its first
figures to `runs/signoff.csv`, which the next run compares against.

## Targets and measured results

Each figure names the run that gave it. Runs are recorded in `runs/`
(`runs/runs.csv` and one record for each run that decided something).
Figures of paths through the SRAMs are estimates, because the SRAMs have
typical-only timing views.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at SS, 5% OCV, 33 ps uncertainty | met at 1.111 ns | +134.2 ps (func, SS); +287.1 ps at TT | sign-off r18 |
| Hold at FF, 8 ps uncertainty | met | +10.4 ps (FF, both modes) | sign-off r18 |
| Scan shift, both modes timed | met | setup +885.4 ps at SS, hold +10.4 ps at FF | sign-off r18 |
| Static IR drop, each rail | at most 3% | 1.29% (9.0 mV) at 103.2 mW, 360 VDD and 235 VSS feed points under the bumps | sign-off r18 |
| Context delta sent | at most 6 cycles | 6 | sign-off r18, bench `workload` |
| Context delta applied | at most 6 cycles | 6 | sign-off r18, bench `workload` |
| Replay context | at most 2 cycles | 2 | sign-off r18, bench `workload` |
| Filter query latency | at most 5 cycles | 4 | sign-off r18, bench `workload` |
| Log overflow at 768 live entries | none | 0 (fill and churn, seeds 1 to 12) | bench `fill`; `make filter-rate` |
| Starting utilization over the L | 52% | 51.71% (H rounded up to four rows) | `make measure-targets`, r17 |
| SLVT share | at most 35% of cells | 1.37% | `make measure-targets`, r17 |
| Port register skew, core clock | within 55.6 ps of the mean | 9.3 ps at SS, 15.9 ps at FF; mean insertion 502 ps at SS | `make measure-targets`, r17 |
| Port register skew, ring clock | within 250 ps of the mean | 3.0 ps at SS, 1.5 ps at FF; mean insertion 275 ps at SS | `make measure-targets`, r17 |
| Routing layers | M1 to M7, M8 and M9 power only | met | sign-off r18 (routing) |
| Filter SRAM-to-register cycle | 150 ps of setup slack in reserve | 366.6 ps (flow's extracted timing) | r15 finish stage |
| Scan chains | 16 core chains within one flop, one ring chain | 817 to 818 flops, ring chain 159, every flop shifted | `make scan-sim`, r17 |
| Control outputs after reset, four-state | never unknown | none unknown in 3 four-state runs and one random start | `make xcheck` |
| Cells | about 50,000 | 49,574 synthesized, 13,236 flops | synthesis of 158c05b |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off r18 |
| Coverage | 90% of lines and of branches | 99.3% of lines, 98.6% of branches | sign-off r18 |

The block is one level, so no flat timing across a hierarchy is needed, and
the IR-drop limit is not shared with another level.

## Status

Closed: specification (`doc/plan.rst`), interface specification with every
request collision (`doc/interface.rst`), review table
(`doc/design_review.rst`), Murphi models (`make model`, outside CI), RTL,
reference model and a self-checking testbench of 12 runs, constraints for the
functional and shift modes, synthesis, floorplan, supply grid built from the
bump array, scan, placement, clock trees, routing, the routed repair stage
and GDS, and the project's own checks (floorplan, scan shift, four-state
reset, target measures), each of which is seen to fail on a bad input.

Not covered by any bench run, and listed in `doc/interface.rst` section 5:
about twenty collision cases of the interface, among them an insert while
the stash is full, NAK and time-out in one cycle, and `peer_fail` during a
SYNC exchange. The specification (section 6.1) leaves two CTX_RETIRE windows
at failover start and end to the queue manager. The Murphi findings M-2 and
M-3 are covered by the models only. One mutant survives (a queue-pointer read
turned into a write of the same word, which no output shows). The SRAMs'
timing, power and drop figures rest on typical-only views and are estimates.

## Use

The project needs the installed sign-off command `signoff` and the tools
listed in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `.ci/run` (runs `make ci`) | bench, coverage and mutants, synthesis, placement, equivalence, early sign-off, floorplan, scan and reset checks |
| `make bench` | sign-off lock, design and bench checks |
| `make sim` | every bench run in the simulator |
| `make place`, `make route`, `make gds`, `make eco` | layout stages, each restarting from the last stage whose inputs changed |
| `make signoff` | rebuilds the level to the routed repair stage, runs the full sign-off and the project's own checks |
| `make measure-targets`, `make scan-sim`, `make xcheck`, `make check-floorplan` | the project's own checks; each has a `-bad` twin on a planted fault |
| `make model` | Murphi models of the link (about 8 minutes) |

The RTL is in `rtl/`, the testbench in `tb/`, the reference and protocol
models in `model/`, constraints in `constraints/`, layout scripts in `flow/`,
the project's own checks in `scripts/` and `tests/`, and run records in
`runs/`.
