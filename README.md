# Shavano-MIR

Shavano-MIR is the failover state mirror engine of one controller die of a
dual-controller NVMe SSD controller. It sends the local queue manager's
updates to the peer die as CRC-protected, sequence-numbered flits with
go-back-N replay, keeps a SEC-DED-protected mirror of the peer's contexts,
queue pointers, reservations and completion log, and when the peer fails
replays the peer's unfinished contexts to the local controller while a
completion filter suppresses duplicate completions. It is one flat ASAP7
block, `shavano_mir`, at 900 MHz with 20 SRAM macros.

![Placement of release 1.1 (run r36) by unit, with the SRAM macros and spare cells](runs/placement_units.png)

Each cell takes the unit of its nearest named registers through the
netlist (`scripts/picture_units`), because synthesis flattens the logic's
names. The remaining classes hold the clock tree, the scan-enable tree, the
tie cells, the spare cells and 2,344 cells that two or more units reach
equally (run r36). The routed clock nets are drawn in
`runs/clock_tree.png` and the routed layout in `runs/shavano_mir.png`.

## Releases

**Release 1.2** is a metal-only change of release 1.1: the same cells in
the same places, decap and fill included, with only the metal and via
masks up to M7 changed (specification 18). It adds an owner field in bits
5:4 of the CPL_POSTED, CTX_RETIRE and CPL_CONFIRM capture beats, with which
capture tells an own context's update from a taken-over one at every edge
(review findings DR-12 to DR-14, R5-4), and a REVISION register at ring
address 0x08 that reads 0x0102 (R5-5). With the field at 0 the block
behaves as release 1.1. The RTL and bench changes are the patches in
`eco/`, which make applies to a copy of the sources, so `rtl/` and `tb/`
stay those of release 1.1. The layout change is `eco/owner_field.changes`,
a list of pin moves on 33 spare cells of six islands, applied to release
1.1's routed database; only the 64 changed nets are routed
(`runs/r43_metal_eco.rst`, `runs/r43_spare_cells.rst`). Its sign-off
configuration, `signoff/shavano_mir_metal_eco.toml`, holds a `[frozen]`
table against release 1.1's routed DEF (ports, pins, pin order, outline,
base layers, clock tree, and every shape on M8, M9, V7 and V8). The
abstract and pin order equal release 1.1's.

![Release 1.2: the spare cells used by function and the nets routed for the change, over the placement (run r43)](runs/metal_eco.png)

**Release 1.1** is the current base of the block and replaces release 1.0
at the chip top as a drop-in. Its outline, pins and pin order are those of
release 1.0: the sign-off configuration `signoff/shavano_mir.toml` holds a
`[frozen]` table on the frame (outline, rows, SRAMs and pins) of release
1.0's ECO database, committed in `views/release_1.0/`. Against release 1.0
it changes the following.

- The epoch check of the late change (specification 17) is part of the
  RTL, reference model and testbench, so synthesis maps it with the rest of
  the filter, and its SRAM-to-register cycle keeps the 150 ps reserve again.
- Capture closes the two CTX_RETIRE windows of failover (specification 6.1,
  review findings R4-1 and R4-2, run `retire_windows`).
- 47 spare-cell islands of 14 cells (specification 12.4) and 140 pF of
  decap placed before detailed routing (specification 13.1).
- The four context banks of group 0 stand upside down, so their clock pins
  face the rows (worst SRAM clock slew at TT 21.8 ps, against 176.5 ps).
- Clock trunks run on M5 to M7 from the tree stage on (specification 14).
- Hold repair keeps 15 ps, because sign-off read an input port's hold
  4.5 ps below the flow (run r35).

**Release 1.0** is commit 982ce61: the signed-off database and the
epoch-check ECO database, each at `SIGNOFF PASS` at the release bars (runs
r25 to r28). `make release-1.0` takes the sources of that commit into the
build folder, rebuilds both databases with their own make files and checks
both routed DEFs against the release's checksums
(`views/release_1.0/def.sha256`) and the ECO database's frame against the
committed one. Run r29 did so: both DEFs are bit-identical to those of runs
r21 and r23.

Release 1.1 is **signed off**. Run r38 is `make signoff` in a fresh clone
of commit 394a6d6 with an empty build folder, beside the locked limits:
`SIGNOFF PASS` (31 checks passed, with lock, record, frozen and rebuilt
views compared), and every project check passed. Its routed DEF is
bit-identical to that of run r36. Run r39, `signoff run --release` on its
build from commit f2186c6, whose changes touch documents and records only,
passes at the release bars with nothing pending. The figures below come
from run r37, the full sign-off of the database of run r36, whose figures
run r38 compared with `runs/signoff.csv`. `runs/r37_release_1_1.rst`
records the runs of release 1.1, and `runs/release_1_0_to_1_1.rst` sets
the two releases side by side.

## Targets and measured results

Each figure names the run that gave it. Runs are recorded in `runs/`
(`runs/runs.csv` and one record for each run that decided something).
Figures of paths through the SRAMs are estimates, because the SRAMs have
typical-only timing views. Release 1.0's figures are those of its ECO
database.

| Target (specification) | Limit | Release 1.1 | Release 1.0 | Runs (1.1; 1.0) |
|---|---|---|---|---|
| Core clock setup at SS, 5% OCV, 33 ps uncertainty | met at 1.111 ns | +120.3 ps (+288.9 at TT) | +141.5 ps (+281.9 at TT) | r37; r24 |
| Hold at FF, 8 ps uncertainty | met | +11.0 ps, both modes | +15.8 ps | r37; r24 |
| Scan shift, both modes timed | met | setup +882.7 ps, hold +11.0 ps | setup +912.1 ps | r37; r24 |
| Static IR drop, each rail | at most 3% | 1.29% (9.0 mV) at 103.5 mW | 1.29% (9.0 mV) at 103.3 mW | r37; r24 |
| Context delta sent / applied | at most 6 cycles | 6 / 6 | 6 / 6 | bench `workload`, r37; r24 |
| Replay context | at most 2 cycles | 2 | 2 | bench `workload`, r37; r24 |
| Filter query latency | at most 5 cycles | 4 | 4 | bench `workload`, r37; r24 |
| Outline | at most 81,575.7 um2, kept from 1.0 | 81,575.7 um2; outline, pins and pin order frozen | 81,575.7 um2 | r37; r24 |
| Filter SRAM-to-register cycle | 150 ps kept for the next change | 288.3 ps | 142.9 ps, reserve spent | r37 (`runs/r37_timing.rst`); r24 |
| Log overflow at 768 live entries | none | 0 | 0 | bench `fill`; `make filter-rate` |
| Starting utilization over the L | 52% | 51.79% | 51.71% | `make measure-targets`, r38; r25 |
| SLVT share | at most 35% of cells | 2.76% | 2.92% | `make measure-targets`, r38; r25 |
| Port register skew, core clock | within 55.6 ps of the mean | 24.2 ps at SS, 22.5 ps at FF; sign-off arrival 254.5 ps at SS | 11.9 ps at SS, 12.1 ps at FF | `make measure-targets`, r38; r25 |
| Port register skew, ring clock | within 250 ps of the mean | 5.6 ps at SS, 3.0 ps at FF | 2.0 ps at SS, 2.3 ps at FF | `make measure-targets`, r38; r25 |
| Clock slew at registers, TT | at most 60 ps | 25.7 ps | 25.4 ps | r37; r24 |
| Clock slew at SRAM clock pins, TT | the registers' 60 ps | 21.8 ps (28.1 ps at SS) | up to 176.5 ps (180.8 ps at SS) | clock tree reports of r36 and r23 |
| Routing layers | M1 to M7, M8 and M9 power only | met | met | r37; r24 |
| DRC markers, router violations | none | 0, 0; seeds 1 to 6 also 0 markers | 0, 0 | r37, r40; r24 |
| Scan chains | 16 core chains within one flop, one ring chain | 817 to 818 flops, ring chain 159, all 13,237 shifted, 94 spare flops apart | 817 to 818 flops, ring chain 159, all 13,233 shifted | `make scan-sim`, r38; r25 |
| Cells | about 50,000 | 50,418 synthesized, 13,241 flops | 49,801 synthesized, 13,237 flops | synthesis r36; r23 |
| Spare cells | 1 to 2% of the cells | 658 in 47 islands (1.3%) | none | r36 |
| Decap | the clock nets' charge per edge at 35 mV | 140.0 pF at TT in 44,893 cells, 8,863.3 um2, 0.43 uW | none | r36, `make decap-cells` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | r37; r24 |
| Coverage | 90% of lines and of branches | 99.3% and 98.6% | 99.3% and 98.6% | r37; r24 |

The block is one level, so no flat timing across a hierarchy is needed, and
the IR-drop limit is not shared with another level.

Release 1.0's mutant figures are those of its runs r22 to r28, in each of
which sign-off proved the lost reset of `u_mirror.bus_confirm` equivalent.
A full sign-off run of 982ce61 from a clean checkout, outside the runs
recorded here, counted that mutant as a survivor instead (28 of 30).
Release 1.1 adds `confirm_reset`, which kills the lost resets of the other
write commands; that of `bus_confirm` cannot change a port or register,
because the core reset clears every context bitmap for two edges or more
(review finding R4-3).

## Status

Closed in release 1.1: the specification (`doc/plan.rst`) with the
CTX_RETIRE rule of section 6.1, spare cells (12.4), decap (13.1), clock
trunks (14) and the epoch check in the RTL (17.4); the review table
(`doc/design_review.rst`) with a run for every finding, including R4-1 to
R4-3 and E-2 (`epoch_wrap`, 1,024 retrains); the interface specification
with the queue manager's remaining duty (`doc/interface.rst` 2.4); RTL,
reference model and a self-checking testbench of 12 entries; the layout
with spares, decap, flipped group-0 banks and trunks on M5 to M7; the
hand-off views (`make handoff`; abstract, pin order and Liberty committed
in `views/shavano_mir/`) and the integration notes (`doc/integration.rst`,
with the changes for the top); the project's own checks, each seen to
fail on a bad input; the release record `runs/release_1_0_to_1_1.rst`.

Open, each written in the documents named:

- E-1 is accepted by the requirement: a posted, unconfirmed context whose
  entry predates a retrain can see its completion reach the host twice
  (specification 17.3, integration notes).
- What stays with the queue manager after the CTX_RETIRE change: no retire
  of its own contexts that capture can take at or after the edge where
  `peer_fail` is first high, and no retire of a taken-over context after
  it writes FAILOVER_END (specification 6.1; a beat does not say whose
  context it names).
- Hand-made faults in the update queue's tag compare survive the bench,
  because that compare only decides queries in the window that section 7.2
  leaves free.
- One mutant survives: the queue-pointer bank's write enable stuck at 1. A
  pointer record is read only during a walk, which ends only with
  FAILOVER_END or a core reset, and both clear the record's written bit, so
  no port or register can differ.
- Sign-off's DRC checks a sample of the die's 10 um windows in a run; with
  the seeds of `make drc-seeds` at least 371 of the 861 windows were
  checked in all (43.1%, run r40, `runs/r40_drc_seeds.rst`), not every
  window.
- The SRAMs' timing, power and drop figures rest on typical-only views and
  are estimates; the decap's capacitance and leakage come from the kit's
  extracted netlists in the circuit simulator (`make decap-cells`), as the
  kit gives them no Liberty view.

Open in release 1.0 and closed in 1.1: the two CTX_RETIRE windows, the
group-0 SRAM clock slew, the clock trunks on M5 to M7, the missing runs
for E-2 and E-4 (README 1.0 listed E-4 without a run although
`epoch_retire` covered one of its outcomes; both are covered now), and the
spent filter reserve.

## Use

The project needs the installed sign-off command `signoff` and the tools
listed in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `.ci/run` (runs `make ci`) | bench, coverage and mutants, synthesis, placement, equivalence, early sign-off, floorplan, SRAM supply vias, scan and reset checks |
| `make bench` | sign-off lock, design and bench checks |
| `make sim` | every bench run in the simulator |
| `make place`, `make route`, `make gds`, `make eco` | layout stages, each restarting from the last stage whose inputs changed |
| `make handoff` | GDS, netlists, SPEF, SDC, abstract, Liberty and pin order in `build/handoff/shavano_mir/` |
| `make signoff` | rebuilds the database and its views, runs the full sign-off and the project's own checks |
| `make release-1.0` | rebuilds release 1.0's two databases from its commit and compares them with the release |
| `make drc-seeds`, `make drc-windows` | sign-off's DRC with further seeds, and the windows checked in all |
| `make decap-cells` | capacitance and leakage of the kit's decap cells |
| `make measure-targets`, `make scan-sim`, `make xcheck`, `make check-floorplan`, `make macro-vias`, `make check-views`, `make decap-cells`, `make drc-windows` | the project's own checks; each has a `-bad` twin on a planted fault, but for `macro-vias`, which was seen to fail on an earlier floorplan |
| `make timing-excerpt`, `make picture-units`, `make picture-clock-tree`, `make clock-tree-report` | run records: timing by endpoint class, placement by unit, the clock nets and the clock tree figures |
| `make model` | Murphi models of the link (about 8 minutes) |

The RTL is in `rtl/`, the testbench in `tb/`, the reference and protocol
models in `model/`, constraints in `constraints/`, layout scripts in
`flow/`, the project's own checks in `scripts/` and `tests/`, committed
hand-off views in `views/` and run records in `runs/`.
