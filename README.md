# Shavano-MIR

Shavano-MIR is the failover state mirror engine of one controller die of a
dual-controller NVMe SSD controller. It sends the local queue manager's
updates to the peer die as CRC-protected, sequence-numbered flits with
go-back-N replay, keeps a SEC-DED-protected mirror of the peer's contexts,
queue pointers, reservations and completion log, and when the peer fails
replays the peer's unfinished contexts to the local controller while a
completion filter suppresses duplicate completions. It is one flat ASAP7
block, `shavano_mir`, with 20 SRAM macros. Releases 1.0 to 1.2 run at
900 MHz, and release 2.0 is a 1,100 MHz grade of release 1.2 in the same
outline and pins. Release 3.0 is the derivative `shavano_mir_1k`, which
mirrors 1,024 contexts with 28 macros at 900 MHz in an outline of its own,
built from the same sources. Releases 1.0 to 3.0 are signed off at their
commits. Release 3.1 mends three defects of the RTL at
both sizes (review findings DR-27 to DR-29) and lays out both levels of
these sources again: the 768 block at 1,100 MHz in release 2.0's outline,
pins and pin order, and `shavano_mir_1k`. `make signoff` from a fresh clone
rebuilt both levels to their checksums and gave SIGNOFF PASS for each, with
every project check passing but one: the log's overflow under sustained
churn at 768 live entries is a listed miss (run r80, DR-30), so the 768
block is not signed off against that target.

![Placement of release 1.1 (run r36) by unit, with the SRAM macros and spare cells](runs/placement_units.png)

Each cell takes the unit of its nearest named registers through the
netlist (`scripts/picture_units`), because synthesis flattens the logic's
names. The remaining classes hold the clock tree, the scan-enable tree, the
tie cells, the spare cells and 2,344 cells that two or more units reach
equally (run r36). The routed clock nets are drawn in
`runs/clock_tree.png` and the routed layout in `runs/shavano_mir.png`.

## Releases

**Release 3.1: the RTL repair at both levels.** Three defects of release
3.0's RTL broke rules of the specification at both sizes, and each is
mended at its cause, with a directed bench run that fails on release 3.0's
RTL and passes on the mended one (`doc/design_review.rst`, DR-27 to DR-29):

- The filter's relocation took a bank word read before an insert wrote the
  same candidate slot, so it could lose a posted key without a count or
  bring back a retired one. It now reads its candidates again after such a
  write (specification 7.2, bench run `relocation_stale`).
- Taken-over retires that capture held in DRAIN were applied only after
  queries resumed and the walk's search had begun. They are now applied in
  WAIT_FILTER, and the walk waits for them (specification 6.1, interface
  2.4 and 5.1 M2, bench run `drain_retires`).
- After FAILOVER_END the walker sent a record or END beat that had not been
  presented. Only what was presented is now sent (interface 2.4 and 5.4 O8,
  bench run `replay_end_skid`).

Both levels were laid out again from synthesis with the flow of release
3.0 (runs r75 and r76, `runs/r75_layouts.rst`), in the outlines, pins and
pin orders of releases 2.0 and 3.0, whose abstracts are unchanged. The 768
block is the 1,100 MHz grade and is built in this checkout (`make grade`);
its sign-off configuration `signoff/shavano_mir_1100.toml` now judges this
checkout. Run r80 (`runs/r80_release_3_1.rst`) is `make signoff` in a
fresh clone with an empty build folder, beside the locked limits: both
routed DEFs equal to their committed checksums, SIGNOFF PASS for
`shavano_mir_1100` (31 checks) and `shavano_mir_1k` (30 checks) with lock,
rebuilt and record passing, and every project check of both levels
passing. Its last step, `make filter-churn`, failed to start in that run
and failed on the 768 block's listed miss when run again (run r81).
Runs r84 and r85, `signoff run --release` of both levels on that build,
pass at the release bars. Release 3.1 is the commit that carries this
README. Run r80 ran at
2680735, and the commits after it change the make variables of
`filter-churn`, documents and records only.

The log's target of no overflow at 768 live entries is missed under the
sustained churn of specification 7.4, which earlier releases did not run:
the drop-rate model drops 15 of 20,000,000 churn inserts in 500 seeds
(`make filter-churn`, run r77), and the bench's `churn` run on the RTL
drops 7 in 6 of 224 seeds of 40,000 inserts, none in seeds 1 to 24 (run
r78, `runs/r77_filter_churn.rst`). A larger stash that removes the drops
does not fit the frozen outline at 52% starting utilization (DR-30). The
miss stands in `signoff/pending`. At 1,024 live entries neither drops.

The make targets of releases 1.0 to 3.0 (`make release-1.0` to `make
release-2.0`, the metal-only change's records and pictures, and the
configurations `signoff/shavano_mir.toml` and
`signoff/shavano_mir_metal_eco.toml`) stay in the tree but are no longer
part of `make signoff` or CI, and run at commit e2e616d, whose `make
signoff` rebuilt and signed off all four configurations (run r68). Release
2.0's views there are in `views/shavano_mir_1100/`, which now holds
release 3.1's.

![shavano_mir routed at 909 ps, release 3.1 (run r75): wire density and supply straps](runs/r75_layout.png)

![shavano_mir_1k routed, release 3.1 (run r76): wire density and supply straps](runs/r76_layout_1k.png)

**Release 3.0: derivative `shavano_mir_1k`.** The derivative mirrors
1,024 contexts (`CTX_ENTRIES` at the top of the requirements' range) with
release 1.2's function, CAPACITY at ring address 0x09 and REVISION 0x0103,
at 900 MHz and every target of the requirements, in an outline of its own
(specification 20). It has 28 macros: 16 context banks, the replay pair,
the pointer and reservation banks and a completion log of eight banks, four
ways of 512 slots chosen by a ninth hash bit. One set of sources builds
both sizes: the defines of `designs/shavano_mir_1k.json` size the RTL, the
reference model and the testbench, and the flow builds either level
(`LEVEL=shavano_mir_1k`). Its sign-off configuration is
`signoff/shavano_mir_1k.toml`, which includes the locked
`signoff/shavano_mir_1k.limits.toml` (the four macro types' powers and the
outline fixed at RTL freeze as a goal).

- The RTL is frozen at commit 676e499 with the outline 455.76 x 227.88 um
  (die area 103,858.6 um2, 51.80% starting utilization; specification
  20.7). The first synthesis gave 59,609 cells and 10,152.9 um2 with scan
  twins (run r56, DR-23).
- The bench passes the same twelve runs at 768 (0.909 and 1.111 ns) and
  1,024 (1.111 ns), seeds 1 to 10 (run r58, and again with `range_drain`
  and `range_order` added to run 2 for the cases of interface 4.3,
  DR-24 to DR-26). The bench's change against a5a24eb is additions only
  (`doc/design_review.rst` section 3). `make filter-rate` shows no drop at
  1,024 at 30% or 60% queries.
- The database of run r62 (`runs/r62_hold_repair.rst`) replaces the first
  pass of run r57: its hold cells were traced to three causes and cut from
  9,824 to 1,613 (792.3 to 122.2 um2), with the flow's hold at FF at
  +15.2 ps and setup at SS at +105.7 ps.
- Run r63 (`runs/r63_signoff_1k.rst`), the full sign-off of that database
  with `--record`, gives SIGNOFF PASS with 29 checks passed: setup
  +120.8 ps at SS, hold +11.8 ps at FF, 141.49 mW, drop 1.27%, mutants 27
  of 30 and 20 of 20. Run r64 (`signoff run --release`) passes at the
  release bars with nothing pending.
- Run r67 was `make signoff` in a fresh clone of an earlier commit of
  this work that did not land (82cd7db), with an empty build folder:
  releases 1.1, 1.2 and 2.0 were rebuilt from their commits and the
  derivative in the clone, every routed DEF equal to its checksum, and
  1.1, 1.2 and 2.0 gave SIGNOFF PASS. The derivative's sign-off failed
  there, because the make file exported the 768 block's design description
  and the constraints timed it at 0.909 ns. The make file now gives the
  derivative's sign-off runs their own description (`DERIVATIVE_SIGNOFF`),
  and with that fix the derivative's sign-off and the project checks of all
  four releases passed in the same clone (`runs/r67_release_3_0.rst`).
- Run r68 (`runs/r68_release_3_0.rst`) is `make signoff` in one piece in a
  fresh clone of e2e616d with an empty build folder, beside the locked
  limits, in 2 h 52 min: all six routed DEFs equal to their checksums,
  SIGNOFF PASS for releases 1.1, 1.2 and 2.0 (31 checks each) and for the
  derivative (30 checks, with the figures of run r63), and every project
  check of the four releases passing. Run r72, `signoff run --release` of
  the derivative on that build, passes at the release bars with nothing
  pending. **Release 3.0 is commit e2e616d.**

![shavano_mir_1k routed (run r62): wire density and supply straps](runs/r62_layout_1k.png)

![shavano_mir_1k's first placement by unit (run r56)](runs/r56_placement_1k.png)

**Release 2.0** is release 1.2's function, owner field and REVISION
0x0102 included, with `core_clk` at 909 ps (1,100 MHz), in the outline,
pins and pin order of releases 1.0 to 1.2 and with every other target
unchanged (specification 19). Its sign-off configuration is
`signoff/shavano_mir_1100.toml`, which includes the locked limits of the
grade (`signoff/shavano_mir_1100.limits.toml`: the period at 0.909 ns and
the SRAM powers of the drop analysis scaled by 1,100/900), holds a
`[frozen]` table on release 1.0's frame (ports, pins, pin order, outline)
and compares the committed views in `views/shavano_mir_1100/`. It is built
from its commit 86fcf42 (`make release-2.0`) and signed off there (runs
r53 and r55).

- The testbench failed `reset_edge+reset_access` at 909 ps on the correct
  design (review finding DR-17): a ring access took an earlier read's
  result. Every ring request now carries a tag (run r50,
  `runs/r50_bench.rst`). The bench (`tb/`, `model/ref/`) was then locked
  as it landed at 262d04a, and nothing in it changed for release 2.0.
- The fixes of the timing work were made at their causes, class by class,
  each as a commit measured at global route (run r51,
  `runs/r51_grade_closure.rst`, tables in `runs/r51_timing.rst`): the
  clock trunks' double rule now follows each clock gate into its own tree
  (+7.4 ps); a threshold plan puts SLVT on the cones of five endpoint
  classes after the global-route repair (specification 19.8); repair
  keeps 45 ps in hand before routing and 25 ps after; the ready inputs
  reach each of the four clock-gate enables through one gate from
  registered pre-enables, with the gates beside the `ltx_ready` and
  `rpl_ready` pins (DR-18); `fo_active` has a copy in each unit that reads
  it; the walker's group select reads a registered mask of groups at or
  past the pointer. The spare cells gained buffers and delay cells and an
  island beside each port group (860 cells in 53 islands). The flow reads
  +59.9 ps of setup at SS at global route (+38.6 ps in run r48), +54.3 ps
  after routing and the ECO stage, hold +15.0 ps, and 0 router
  violations.
- Run r52 (`runs/r52_signoff.rst`) signs the database off in full with
  `--record`: SIGNOFF PASS, 30 checks, setup +68.8 ps at SS and hold
  +4.7 ps at FF. `runs/r52_correlation.rst` sets the flow's figures beside
  sign-off's by endpoint class, and `runs/r52_worst.rst` gives the 50
  worst endpoints at sign-off with their causes. Run r53
  (`runs/r53_releases.rst`): `signoff run --release` gives SIGNOFF PASS
  with 31 checks, and `make signoff` from a clean clone rebuilds releases
  1.1, 1.2 and 2.0 and signs all three off.
- The constraints delivered with the views (`make handoff`) now subtract
  the mean clock arrival from output budgets. Releases 1.1 and 1.2 were
  delivered with output budgets too tight by twice that arrival
  (`doc/integration.rst` section 6).

![Release 2.0 routed at 909 ps: wire density and supply straps (run r52)](runs/r52_layout.png)

![Release 2.0's placement at 909 ps by unit (run r51)](runs/r51_placement.png)

**Release 1.2** is a metal-only change of release 1.1: the same cells in
the same places, decap and fill included, with only the metal and via
masks up to M7 changed (specification 18). It adds an owner field in bits
5:4 of the CPL_POSTED, CTX_RETIRE and CPL_CONFIRM capture beats, with which
capture tells an own context's update from a taken-over one at every edge
(review findings DR-12 to DR-14, R5-4), and a REVISION register at ring
address 0x08 that reads 0x0102 (R5-5). With the field at 0 the block
behaves as release 1.1. Release 1.2 is commit bba3681, in which the RTL
and bench changes are patches in `eco/` applied to a copy of release 1.1's
sources, and the layout change is `eco/owner_field.changes`, a list of pin
moves on 33 spare cells of six islands, applied to release 1.1's routed
database; only the 64 changed nets are routed
(`runs/r43_metal_eco.rst`, `runs/r43_spare_cells.rst`). Its sign-off
configuration, `signoff/shavano_mir_metal_eco.toml`, holds a `[frozen]`
table against release 1.1's routed DEF (ports, pins, pin order, outline,
base layers, clock tree, and every shape on M8, M9, V7 and V8). The
abstract and pin order equal release 1.1's.

`make release-1.2` takes commit bba3681 into `build/release_1.2` and
builds it there with its own make files (release 1.1's database, then the
change), and `make release-1.1` does the same with commit 2c5d0f0 in
`build/release_1.1`; each checks its routed DEFs against the committed
checksums (`views/shavano_mir/def.sha256`,
`views/shavano_mir_metal/def.sha256`). Both configurations read their
sources and databases from those folders. Run r49 (`runs/r49_releases.rst`)
is `make signoff` in a fresh clone of commit c9a5dad with an empty build
folder, beside the locked limits: both releases rebuilt bit-identically to
runs r36 and r43, `SIGNOFF PASS` for both configurations (31 checks each,
lock, record, frozen and rebuilt views compared), and each release's own
checks passing in its tree. Run r53 (`runs/r53_releases.rst`) is the same
with release 2.0 added (`make grade` builds it in the checkout itself and
checks `views/shavano_mir_1100/def.sha256`): all three databases rebuilt
bit-identically to runs r36, r43 and r51, `SIGNOFF PASS` for all three
configurations (31 checks each), and each release's own checks passing.

Release 1.2 is **signed off**. Run r45 is `make signoff` in a fresh clone
of commit 7ead4a7 with an empty build folder, beside the locked limits: it
rebuilt release 1.1's routed database bit-identically to run r36 (`make
release-1.1-check`) and release 1.2's bit-identically to run r43, and gave
`SIGNOFF PASS` for both configurations (31 checks each, with lock, record,
frozen and rebuilt views compared), with every project check passing on
both databases. Run r46, `signoff run --release` of release 1.2's
configuration on that build, passes at the release bars (31 passed, nothing
pending). The commits after 7ead4a7 add the DRC-window record targets,
records and documents only. Release 1.1's own configuration
changed only in that the unread-input allowance of `cap_data[5:4]` moved
into it from the shared file; its release-bar run is r39. The figures
below come from run r44, the full sign-off of the database of run r43,
whose figures run r45 compared with `runs/signoff.csv`.
`runs/r43_metal_eco.rst` and `runs/r44_release_1_2.rst` record the runs of
release 1.2.

![Release 1.2: the spare cells used by function and the nets routed for the change, over the placement (run r43)](runs/metal_eco.png)

**Release 1.1** (commit 2c5d0f0) replaces release 1.0 at the chip top as a
drop-in. Its outline, pins and pin order are those of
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
database. Release 1.2's sign-off figures come from run r44, the full
sign-off of the database of run r43.

Release 3.1's figures come from run r80, `make signoff` in a fresh clone,
unless the row names another run. The figures of earlier releases follow
in a second table.

| Target (specification) | Limit | Release 3.1, `shavano_mir` at 909 ps | Release 3.1, `shavano_mir_1k` at 1.111 ns |
|---|---|---|---|
| Core clock setup at SS, 5% OCV, 33 ps uncertainty | met | +70.8 ps | +105.7 ps |
| Hold at FF, 8 ps uncertainty | met | +11.5 ps, both modes (flow +15.0 ps, r75) | +12.8 ps, both modes (flow +15.1 ps, r76) |
| Scan shift, both modes timed | met | setup +678.8 ps, hold +11.5 ps | setup +892.6 ps, hold +12.8 ps |
| Static IR drop, each rail | at most 3% | 1.57% (11.0 mV) at 125.95 mW | 1.28% (8.9 mV) at 141.57 mW |
| Context delta sent / applied | at most 6 cycles | 6 / 6 (bench `workload`) | 6 / 6 |
| Replay context | at most 2 cycles | 2 | 2 |
| Filter query latency | at most 5 cycles | 4 | 4 |
| Outline | kept | 81,575.7 um2; outline, pins and pin order frozen on release 1.0's | 103,858.6 um2, release 3.0's |
| Log overflow at 768 live entries | none | **missed**: model 15 of 20,000,000 churn inserts in 500 seeds (7.5e-7, r77), bench 7 in 6 of 224 seeds of 40,000 (r78); listed in `signoff/pending` | none at 1,024 live entries (500 model seeds, 124 bench seeds; r77, r78) |
| Starting utilization over the L | 52% | 51.85% (r75) | 51.81% (r76) |
| SLVT share | at most 35% of cells | 4.00% | 3.35% |
| Port register skew, core clock | within 45.5 ps (909 ps) or 55.6 ps of the mean | 15.2 ps at SS in sign-off; flow 33.4 ps at SS, 43.9 ps at FF | 18.2 ps at SS in sign-off; flow 16.6 ps at SS, 14.4 ps at FF |
| Port register skew, ring clock | within 250 ps of the mean | 2.0 ps at SS | 4.7 ps at SS |
| Clock slew at registers, TT | at most 60 ps | 23.3 ps | 22.0 ps |
| Clock slew at SRAM clock pins, TT | the registers' 60 ps | 19.7 to 23.4 ps over the 20 macros (r82) | 19.1 to 24.3 ps over the 28 macros, `g_way[0].g_half[1]` 23.0 ps (r82) |
| Routing layers | M1 to M7, M8 and M9 power only | met | met |
| DRC markers, router violations | none | 0, 0 | 0, 0 |
| Scan chains | 16 core chains within one flop, one ring chain | 819 to 820 flops, ring chain 159, all 13,274 shifted, 106 spare flops apart | 950 to 951 flops, ring chain 159, all 15,372 shifted, 116 spare flops apart |
| Cells | about 50,000 (59,000 for the derivative) | 50,393 synthesized, 13,278 registers; 59,828 after the ECO stage with 1,746 hold and 342 scan-input buffers (r75) | 59,707 synthesized, 15,376 registers; 70,539 with 1,154 and 301 (r76) |
| Spare cells | 1 to 2% of the cells | 860 in 53 islands (1.4%) | 940 in 58 islands (1.3%) |
| Decap | the clock nets' charge per edge at 35 mV | 140 pF target, 44,040 cells, 8,840.6 um2 | 170 pF target, 50,134 cells, 10,649.8 um2 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; survivors 17 (pointer bank write enable at 1) and 21 (`load0_take`, proved equal in r71) | 28 of 30, 20 of 20; survivors 17 and 20 (`load0_take`, proved equal in r71) |
| Coverage | 90% of lines and of branches | 99.45% and 99.04% | 99.45% and 99.04% |

Earlier releases:

| Target (specification) | Limit | Release 3.0, `shavano_mir_1k` | Release 2.0 | Release 1.2 | Release 1.1 | Release 1.0 | Runs (2.0; 1.2; 1.1; 1.0) |
|---|---|---|---|---|---|---|---|
| Core clock setup at SS, 5% OCV, 33 ps uncertainty | met at 1.111 ns (0.909 ns for 2.0) | +120.8 ps at 1.111 ns (r63) | +68.8 ps at 0.909 ns (+166.2 at TT) | +113.4 ps (+288.9 at TT) | +120.3 ps (+288.9 at TT) | +141.5 ps (+281.9 at TT) | r52; r44; r37; r24 |
| Hold at FF, 8 ps uncertainty | met | +11.8 ps, both modes (r63); flow +15.2 ps (r62) | +4.7 ps, both modes | +10.8 ps, both modes | +11.0 ps, both modes | +15.8 ps | r52; r44; r37; r24 |
| Scan shift, both modes timed | met | setup +760.1 ps, hold +11.8 ps (r63) | setup +706.0 ps, hold +4.7 ps | setup +883.2 ps, hold +10.8 ps | setup +882.7 ps, hold +11.0 ps | setup +912.1 ps | r52; r44; r37; r24 |
| Static IR drop, each rail | at most 3% | 1.27% (8.9 mV) VSS, 0.82% VDD at 141.5 mW (r63) | 1.57% (11.0 mV) at 126.2 mW | 1.29% (9.0 mV) at 103.5 mW | 1.29% (9.0 mV) at 103.5 mW | 1.29% (9.0 mV) at 103.3 mW | r52; r44; r37; r24 |
| Context delta sent / applied | at most 6 cycles | 6 / 6 (r63) | 6 / 6 | 6 / 6 | 6 / 6 | 6 / 6 | bench `workload`, r52; bench `workload`, r44; bench `workload`, r37; r24 |
| Replay context | at most 2 cycles | 2 (r63) | 2 | 2 | 2 | 2 | bench `workload`, r52; bench `workload`, r44; bench `workload`, r37; r24 |
| Filter query latency | at most 5 cycles | 4 (r63) | 4 | 4 | 4 | 4 | bench `workload`, r52; bench `workload`, r44; bench `workload`, r37; r24 |
| Outline | at most 81,575.7 um2, kept from 1.0 | 103,858.6 um2 (455.76 x 227.88 um), its own, frozen with the RTL, goal met (r63) | 81,575.7 um2; outline, pins and pin order frozen | 81,575.7 um2; outline, pins, pin order, base layers, clock tree, M8, M9, V7, V8 frozen | 81,575.7 um2; outline, pins and pin order frozen | 81,575.7 um2 | r52; r44; r37; r24 |
| Filter SRAM-to-register cycle | 150 ps kept for the next change (recorded only in 2.0) | 217.0 ps, recorded (r63, `runs/r63_timing.rst`) | 112.6 ps | 287.8 ps | 288.3 ps | 142.9 ps, reserve spent | r52 (`runs/r52_timing.rst`); r44 (`runs/r44_timing.rst`); r37 (`runs/r37_timing.rst`); r24 |
| Log overflow at 768 live entries | none | 0 at 1,024 live entries (bench `fill`, r58; `make filter-rate`) | 0 | 0 | 0 | 0 | bench `fill`, r52; bench `fill`, r44; bench `fill`; `make filter-rate` |
| Starting utilization over the L | 52% | 51.80% (r56) | 51.85% | 51.79% (placement of 1.1) | 51.79% | 51.71% | r51 `make measure-targets`; r43 `make metal-checks`; `make measure-targets`, r38; r25 |
| SLVT share | at most 35% of cells | 3.36% (r62 `make measure-targets`) | 3.77% | 2.76% | 2.76% | 2.92% | r51 `make measure-targets`; r43 `make metal-checks`; `make measure-targets`, r38; r25 |
| Port register skew, core clock | within 55.6 ps of the mean (45.5 ps for 2.0) | 17.3 ps at SS in sign-off, 19.3 ps at SS and FF in the flow (r63, r62) | 17.1 ps at SS, 21.8 ps at FF; sign-off 18.3 ps | 24.2 ps at SS, 22.5 ps at FF; sign-off 29.8 ps and 24.4 ps | 24.2 ps at SS, 22.5 ps at FF; sign-off arrival 254.5 ps at SS | 11.9 ps at SS, 12.1 ps at FF | r51 `make measure-targets`, r52; r43 `make metal-checks`, r44; `make measure-targets`, r38; r25 |
| Port register skew, ring clock | within 250 ps of the mean | 1.3 ps at SS in sign-off, 4.1 ps at SS and 6.4 ps at FF in the flow (r63, r62) | 0.6 ps at SS, 2.0 ps at FF | 5.6 ps at SS, 3.0 ps at FF | 5.6 ps at SS, 3.0 ps at FF | 2.0 ps at SS, 2.3 ps at FF | r51 `make measure-targets`; r43 `make metal-checks`; `make measure-targets`, r38; r25 |
| Clock slew at registers, TT | at most 60 ps | 28.7 ps (r63) | 27.6 ps | 25.7 ps | 25.7 ps | 25.4 ps | r52; r44; r37; r24 |
| Clock slew at SRAM clock pins, TT | the registers' 60 ps | 19.0 to 44.6 ps, by bank group in `runs/r63_signoff_1k.rst` (r63 `make sram-clock-slew`) | within the registers' limit (sign-off clocks check) | as 1.1 (clock tree frozen) | 21.8 ps (28.1 ps at SS) | up to 176.5 ps (180.8 ps at SS) | r52; r44 frozen; clock tree reports of r36 and r23 |
| Routing layers | M1 to M7, M8 and M9 power only | met (r63) | met | met; masks M1 to M7 and V1 to V6 changed | met | met | r52; r44, `runs/r43_masks.rst`; r37; r24 |
| DRC markers, router violations | none | 0, 0 (r63); seeds 1 to 6 also 0 markers, at least 460 of 1,058 windows checked in all (r66) | 0, 0 | 0, 0 | 0, 0; seeds 1 to 6 also 0 markers | 0, 0 | r52; r44; r37, r40; r24 |
| Scan chains | 16 core chains within one flop, one ring chain | 950 to 951 flops, ring chain 159, all 15,371 shifted in the leaf order of r62, 116 spare flops apart (r63 `make scan-sim`) | 819 to 820 flops, ring chain 159, all 13,273 shifted, 106 spare flops apart | as 1.1, 13,237 shifted, 94 spare flops apart (2 of them used) | 817 to 818 flops, ring chain 159, all 13,237 shifted, 94 spare flops apart | 817 to 818 flops, ring chain 159, all 13,233 shifted | r51 `make scan-sim`; r43 `make metal-checks`; `make scan-sim`, r38; r25 |
| Cells | about 50,000 | 59,609 synthesized, 15,375 registers (r56, r63); 70,618 placed with 1,613 hold cells (r62) | 50,881 synthesized, 13,277 registers | 50,241 synthesized from the patched RTL for the equivalence check; 13,243 registers | 50,418 synthesized, 13,241 flops | 49,801 synthesized, 13,237 flops | r52; r44; synthesis r36; r23 |
| Spare cells | 1 to 2% of the cells | 940 in 58 islands (1.3% of 70,618), six beside port groups (r62) | 860 in 53 islands (1.4%), six beside port groups | 33 used in 6 islands, 625 free | 658 in 47 islands (1.3%) | none | r51; r43; r36 |
| Decap | the clock nets' charge per edge at 35 mV | 170 pF target, 49,249 cells, 10,626.3 um2 (r62) | 140.0 pF target, 44,552 cells, 8,854.3 um2 | as 1.1 (frozen) | 140.0 pF at TT in 44,893 cells, 8,863.3 um2, 0.43 uW | none | r51; r44; r36, `make decap-cells` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (r63, r68); 20 and 23 proved equal (r71), 17 open (Status section) | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | r52; r44; r37; r24 |
| Coverage | 90% of lines and of branches | 99.3% and 98.6% (r63) | 99.3% and 98.6% | 99.3% and 98.6% | 99.3% and 98.6% | 99.3% and 98.6% | r52; r44; r37; r24 |

Release 3.0's limits are those above with its own outline, which the RTL
freeze fixes and the locked limits hold as a goal, 1,024 live log entries,
about 59,000 cells, and the requirements' SRAM powers (2.5 mW for each
256x128 and 1.2 mW for each other macro); its figures come from the
sign-off run r63 of the database of run r62, and from the flow's reports
and the project's own checks on that database (`runs/r63_signoff_1k.rst`).

Release 2.0's limits are those above with `core_clk` at 909 ps (port
registers within 45.5 ps of the mean) and the SRAM powers of the drop
analysis at 3.06 and 1.47 mW; its figures come from the sign-off run r52
of the database of run r51, and from the project's own checks on that
database where sign-off does not measure.

The block is one level, so no flat timing across a hierarchy is needed, and
the IR-drop limit is not shared with another level.

Release 2.0's mutant figure is given as both of its runs found it: 29 of
30 in run r52, and 28 of 30 in a `make signoff` from a clean clone of
3c43a39, where the lost reset of `u_mirror.bus_confirm` also survived.
Sign-off's proof of that mutant's equivalence gives no verdict in some
runs, and release 3.0's run r63 counts it as a survivor too (27 of 30).

Release 1.0's mutant figures are those of its runs r22 to r28, in each of
which sign-off proved the lost reset of `u_mirror.bus_confirm` equivalent.
A full sign-off run of 982ce61 from a clean checkout, outside the runs
recorded here, counted that mutant as a survivor instead (28 of 30).
Release 1.1 adds `confirm_reset`, which kills the lost resets of the other
write commands; that of `bus_confirm` cannot change a port or register,
because the core reset clears every context bitmap for two edges or more
(review finding R4-3).

## Status

Closed in release 3.1: the three RTL defects of DR-27 to DR-29 at both
sizes, each mended at its cause with a directed run that fails on release
3.0's RTL (`relocation_stale`, `drain_retires`, `replay_end_skid`), and
the reference model's rule for replay after FAILOVER_END; the documents'
rules that were unstated or wrong (the filter's visibility at n + 10, an
insert four cycles after a remove, ERR_INJECT's R2 against R3, the SYNC
schedule during stalls and link falls, DRAIN_TIME counting, the ring
response at other clock ratios, RETX_TIMEOUT of 1, the first edges of an
exchange, flits in the output path, and the replay buffer's numbering); a
check of the log's target under sustained churn over many seeds, in the
model (`make filter-churn`) and in the bench (`churn`, `make
churn-seeds`); both levels laid out again (runs r75 and r76), the 768
block for the first time with release 3.0's flow, which closes release
3.0's open item on it; both levels' views; the tree stage's port buffers
kept from repair; SIGNOFF PASS of both levels from a fresh clone with
their project checks (run r80); CI on both levels with the new runs (run
r83 at 9c71afc: 19 of 19 steps in 730 s from a clean clone with an empty
HOME); `signoff run --release` of both levels on run r80's build, SIGNOFF
PASS with 31 checks for the 768 block (run r85) and 30 for the derivative
(run r84), with the 768 block's overflow left open as the project's own
pending row, which sign-off does not judge.

Open in release 3.1:

- The log's target of no overflow at 768 live entries is missed under
  the sustained churn of specification 7.4 (DR-30, `signoff/pending`):
  7.5e-7 of churn inserts in the model (run r77), and 7 inserts in 6 of
  224 bench seeds (run r78). A dropped insert lets that completion reach
  the host a second time after a failover. A 12-entry stash would remove
  the drops in the model but needs 131 um2 against the 93.6 um2 that the
  frozen outline leaves below 52% starting utilization. The bench's
  `churn` run in CI (2,000 inserts) can meet such a drop about once in a
  thousand runs.
- The reference model accepts a replay beat first presented between the
  core acting on FAILOVER_END and the ring response to that write, and it
  checks the filter's answers from edge n + 8 where the interface gives n
  + 10, which no run has contradicted. `relocation_stale` reaches the
  cycle it tests through a sweep of offsets, which a change of the
  filter's or receiver's latency by more than about three cycles would
  need widened; a simulator-only probe
  (`make sim-one SIM_PROBES=tb/probes/relocation_capture.sv`) counts the
  meetings, and the sign-off bench can't.
- Sign-off catches 28 of 30 mutants in both draws (run r80). Mutant 17,
  the queue-pointer bank's write enable held at 1, survives in both and
  stays release 3.0's open item. The other survivor, the `load0_take` term
  of `mir_sender.sv:647` (21 at 768, 20 at 1,024), is the site that run
  r71 proved equal to the RTL at both sizes. No run ends failover between
  a record's first beat and the push of its second, so the walker's STOP
  state with a second beat still due is not covered.
- REVISION reads as in releases 2.0 and 3.0, so firmware can't tell
  release 3.1 by a register (`doc/integration.rst` section 17.2).
- The tables of `doc/integration.rst` sections 15 and 16 belong to the
  databases of releases 2.0 and 3.0 and were not written again.
- No further DRC seed was run on release 3.1's databases (sign-off's
  sample of windows only).
- The open items of release 3.0 below hold for release 3.1, but the 768
  block's layout with the new flow and the clock slew of the filter bank
  `g_way[0].g_half[1]`, which is 23.0 ps at TT in release 3.1 (run r82,
  `make sram-clock-slew` on run r80's sign-off).

Closed in release 3.0: the specification (section 20, interface 4.2 and
4.3) with CAPACITY, REVISION 0x0103 and the receiver's range check; review
findings DR-21 to DR-26 with their runs; the RTL of both sizes from one set
of sources, frozen at 676e499 with its outline; the bench and model at both
sizes with the DR-21 key sets, `peer_range`, and `range_drain` and
`range_order` for the three cases that `peer_range` did not reach (the
bench's change against a5a24eb is additions only, and it passes at both
sizes); the floorplan of plan 15 with all eight north-row banks turned
(DR-22); the hold repair at its causes (run r62: 1,613 hold cells against
9,824, the routed repair padding only the ends that miss its margin); the
database, views and full sign-off with power and drop judged by sign-off
(runs r62 to r64); the project's own checks on the final database (scan
shift through all 17 chains, the four-state reset runs, the measured
targets, SRAM clock slew by bank group, the floorplan and scan check);
the integration notes of the derivative (`doc/integration.rst` section 16);
CI on both levels under 20 minutes (run r65: 19 of 19 steps in 847 s from
a clean clone; run r70 at e2e616d: 19 of 19 in 911 s with an empty HOME;
run r74 at f885153 with the mutant miters: 19 of 19 in 847 s);
the port reference of the flow (run r54); `make signoff` of all four
configurations in one piece from a fresh clone of e2e616d (run r68); the
survivors 20 and 23 proved equal at the ports of their units at both sizes
(run r71); the 4 ps hold gap at the SRAM pins traced to the extraction
(run r73).

Open in release 3.0:

- Mutant 17 of the draw at 1,024, the queue-pointer bank's write enable
  stuck at 1, is neither caught nor proved equal. Sign-off catches 27 of
  30 (runs r63, r68, r72). Its other survivors are settled by proof:
  the sender's `load0_take` term (20) and the lost reset of
  `u_mirror.bus_confirm` (23) are equal to the RTL at every port of their
  unit at both sizes, by PDR on unit miters from a start of zeros with
  every input free (run r71, `runs/r71_mutant_pdr.rst`, `make
  mutant-pdr-20 mutant-pdr-23`), while two known killers fail the same
  set-up (`make mutant-pdr-bad`). The equivalence checker had given no
  verdict on all three (run r69). For 17, a bound of 12 cycles found no
  difference, and PDR on the mirror and walker together found differences
  only with a second walk and no clear between the walks, which the
  receiver does not produce and the miter's assumptions do not yet
  exclude. The argument of earlier releases (a pointer record is read once
  in a walk, which ends only with FAILOVER_END or a core reset, both of
  which clear its written bit) is therefore not proved. Run r71 also
  shows that with mutant 17 a core reset that meets a walk's pointer read
  corrupts that record, and only the written bit keeps it from a later
  read.
- The flow reads output-port hold 12 to 20 ps below sign-off, a difference
  of the two timers that is not compensated (specification 14). Sign-off
  reads hold 4 to 5 ps below the flow at the SRAM pins, where its worst
  hold ends lie (+11.8 ps against the flow's +15.2 ps). Run r73
  (`runs/r73_hold_correlation.rst`, `make hold-correlation`) traced the
  difference to the extraction: the router's timer on sign-off's
  parasitics reads +11.72 ps, sign-off's figure. The ECO stage can repair on
  sign-off's parasitics, but release 3.0 was not rebuilt that way.
- DRC is the deck's sample of windows in each run; with seeds 1 to 6 at
  least 460 of the derivative's 1,058 windows were checked (43.5%, run
  r66, `runs/r66_drc_seeds_1k.rst`), and 598 were not. The
  routed netlist was compared only by sign-off's equivalence with the
  synthesized netlist.
- The drain case of `range_drain` does not put a record past the size at
  the `peer_fail` edge or at the drain time-out, nor check whether such a
  record restarts the DRAIN_TIME count.
- The filter bank `g_way[0].g_half[1]` has 44.6 ps of clock slew at TT
  (limit 60 ps), against at most 25.3 ps for the other filter banks
  (run r63).
- The 768 block's layout in this checkout is not rebuilt with release
  3.0's flow (chains by clock leaf, hold at global route, delay cells):
  releases 1.1 to 2.0 are built from their own commits.

Closed in release 2.0: the base (release 1.2's function in the working
sources, specification 19 for the grade); the testbench at 909 ps (DR-17,
run r50), locked before the first change for timing; the fixes of the
timing work at their causes (run r51: clock trunks behind the gates, the
threshold plan, the repair margins, the ready inputs one gate from their
enables with the gates beside the pins (DR-18), the copies of
`fo_active`, the walker's group mask, the replay logic beside its banks
with each SRAM group's hold delay set beside its setup (DR-19), 93.0 um2
left below 52% (DR-20)); the spare islands beside each port group; the
routed database with its ECO stage and GDS; SIGNOFF PASS at 909 ps in full
with `--record` (run r52) and with `--release` (run r53); the flow's figures
beside sign-off's by class (`runs/r52_correlation.rst`); the hand-off views
in `views/shavano_mir_1100/` with pins and pin order equal to release
1.1's; the delivered constraints' output budgets; the clean rebuild of
releases 1.1, 1.2 and 2.0 (run r53).

Open in release 2.0:

- Hold at FF keeps +4.7 ps at the `lrx_flit` input registers in sign-off,
  where the flow kept its 15 ps margin: the flow and sign-off differ at
  the ports by up to 17 ps for hold (`runs/r52_correlation.rst`), and a
  flat top may read a few ps less. The cause was not traced.
- The bench at 909 ps runs on the RTL and in sign-off's gate-level check;
  no other gate-level simulation of the routed netlist was run, and the F7
  case of interface 5.2 (a key stored twice while its remove is pending)
  has no directed run.
- Mutant 20 of the draw on commit 534c866 (`load0_take` held at 1) only
  loads a skid entry that is empty after the edge; no port can differ, the
  bench can't catch it, and sign-off's draw on the final RTL proved that
  site equivalent. A formal comparison of the old and new RTL of the three
  timing changes gave no verdict in the time allowed; port behaviour rests
  on the locked bench and on random co-simulations of the old and new
  sender and walker, which are not in the repository (`runs/r51_grade_closure.rst`).
- The ready cone takes no SLVT by plan, since it keeps over 120 ps; the
  architecture asked for SLVT on it (DR-18).
- The open items of releases 1.1 and 1.2 below hold for release 2.0, but
  the scan of the two port registers of release 1.2, which release 2.0
  holds in its RTL and scans (13,273 of 13,273 scan flops shifted, run
  r51), and the spare-cell DRC sample of release 1.2's database.

Closed in release 1.2: the owner field of CPL_POSTED, CTX_RETIRE and
CPL_CONFIRM (specification 18.1, interface 2.4 and 3.1), which removes the
queue manager's first duty of release 1.1 (an own retire taken at the edge
where `peer_fail` is first high, finding R5-4, run `owner_edge`) and the
second for completions (DR-12 and DR-13, `owner_after_end`); REVISION at
0x08 (R5-5, `revision`); the metal-only change on 33 spare cells with only
the changed nets routed, the frozen table against release 1.1 and the
equivalence with the patched RTL's synthesis (run r44); the port
registers chosen by clock arrival with their hold delay from spare gates
(DR-16, `runs/r44_port_registers.rst`); the mask list
(`runs/r43_masks.rst`); the hand-off views in `views/shavano_mir_metal/`
(abstract and pin order equal to release 1.1's); the review of release
1.1's records (R5-1 clock power sources in specification 14, R5-2 port
skew growth in `runs/port_skew_1_0_to_1_1.rst`, R5-3 pin order in
specification 12.3).

Open in release 1.2, each written in the documents named:

- DR-14 rests on a duty of the queue manager: once it has written
  FAILOVER_END, it presents no update of a context that it took over
  before that write (specification 18.1). The two bits of the field leave
  no room for a failover tag. `owner_refail` keeps the duty;
  `owner_refail_broken`, which breaks it and loses a peer context, is a
  demonstration outside the run list.
- A first beat of a kind other than the three with bit 5 set is dropped
  outside failover; the interface asks for 0 there (interface 3.1).
- Scan does not reach the two new port registers, which are spare flops
  outside the chains (specification 18.5).
- Sign-off's mutant draw landed no mutant in the owner logic; the faults
  planted by hand there were caught but were not run through sign-off's
  mutant check (`runs/r44_release_1_2.rst`).
- The open items of release 1.1 below, but the queue manager's duties,
  hold for release 1.2 too.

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

Open in release 1.1, each written in the documents named:

- E-1 is accepted by the requirement: a posted, unconfirmed context whose
  entry predates a retrain can see its completion reach the host twice
  (specification 17.3, integration notes).
- What stays with the queue manager after the CTX_RETIRE change: no retire
  of its own contexts that capture can take at or after the edge where
  `peer_fail` is first high, and no retire of a taken-over context after
  it writes FAILOVER_END (specification 6.1; a beat does not say whose
  context it names). Release 1.2 closes both for a queue manager that
  names the owner.
- Hand-made faults in the update queue's tag compare survive the bench,
  because that compare only decides queries in the window that section 7.2
  leaves free.
- One mutant survives, in both releases: the queue-pointer bank's write
  enable stuck at 1. A pointer record is read only during a walk, which
  ends only with FAILOVER_END or a core reset, and both clear the record's
  written bit, so no port or register can differ.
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
| `.ci/run` (runs `make ci`) | on the 768 block of this checkout and on the derivative `shavano_mir_1k`, one lane each side by side: bench, coverage and mutants, synthesis, placement, equivalence, early sign-off, floorplan, SRAM supply vias, scan and reset checks |
| `make bench`, `make bench-ci`, `make bench-ci-1k` | sign-off lock, design and bench checks of the 768 block (with coverage and mutants for `bench-ci`), and the same with coverage and mutants for the derivative |
| `make sim`, `make sim DESIGN_FILE=designs/shavano_mir_1k.json` | every bench run in the simulator, for the 768 block or the derivative |
| `scripts/bench_seeds [--design designs/shavano_mir_1k.json]` | every bench run at core_clk's period and at 1.111 ns with Verilator seeds 1 to 10, built with sign-off's options; the table is in `build/bench_seeds/summary.txt` |
| `make sim-seeds` | the same sweep in the simulator (`SEEDS`, `PERIODS`), judged by `scripts/bench_seeds` |
| `make place`, `make route`, `make gds`, `make eco` (`LEVEL=shavano_mir_1k` for the derivative) | layout stages, each restarting from the last stage whose inputs changed, in `build/<level>/` |
| `make grade-record`, `make grade-correlation`, `make leakage-report`, `make sram-hold-report`, `make port-hold-report` | timing and area tables at global route, the routed figures beside sign-off's, leakage by corner and threshold, SRAM hold delay by bank group, and port hold of release 2.0's database re-timed in the old and new reading beside sign-off's (run r54); `grade-record`, `grade-correlation` and `port-hold-report` have `-bad` targets, and the leakage and SRAM hold reports were seen to fail on a missing database and on an SRAM of no known group, with no target of their own |
| `make handoff` | GDS, netlists, SPEF, SDC, abstract, Liberty and pin order of the working checkout's database in `build/handoff/<level>/` |
| `make signoff` | builds both levels of this checkout with their views (`make grade`, `make derivative`, each checking its routed DEF against the committed checksum), runs the full sign-off of both and each one's own checks, then `make filter-churn` |
| `make filter-churn`, `make filter-rate` | the drop-rate model's sustained churn over seeds 1 to 500 at both sizes, failing on any drop (the 768 block's listed miss), and its shorter table of gaps and query shares |
| `make churn-seeds` | the bench's `churn` run on the RTL over many seeds (`SEEDS`, `CHURN`) |
| `make release-2.0`, `make release-1.0`, `make release-1.1`, `make release-1.2` | releases 1.0 to 2.0 rebuilt from their commits (982ce61, 2c5d0f0, bba3681, 86fcf42) in `build/release_<N>` with their own make files and checked against their checksums; they run at commit e2e616d, since `views/shavano_mir_1100/` now holds release 3.1's views |
| `make cts`, `make global-route`, `make endpoint-report`, `make grade-record`, `make grade-picture` | layout stages and the timing record by class (`runs/r51_timing.rst` was release 2.0's, `GRADE_LAYOUT_RUN`) and placement picture |
| `make metal-drc-seeds`, `make metal-drc-windows` | release 1.2's DRC with further seeds and the windows its changed wires cross, read from `build/release_1.2` (at commit e2e616d) |
| `make metal-records`, `make picture-metal-eco`, `make picture-layout` | records of release 1.2 (spare cells, masks, port registers) and its pictures, read from `build/release_1.2` (at commit e2e616d), and the routed layout picture (`LAYOUT_PICTURE_DEF`, `LAYOUT_PICTURE`) |
| `make drc-seeds`, `make drc-windows` | sign-off's DRC with further seeds, and the windows checked in all |
| `make derivative-drc-seeds`, `make derivative-drc-windows` | the same for the derivative's database, counted with its full sign-off run |
| `make hold-census LEVEL=shavano_mir_1k` | hold cells of a level's layout by stage, end class and unit (`hold-census-bad` on a build without its routed stage) |
| `make decap-cells` | capacitance and leakage of the kit's decap cells |
| `make measure-targets`, `make scan-sim`, `make xcheck`, `make check-floorplan`, `make macro-vias`, `make check-views`, `make decap-cells`, `make drc-windows` | the project's own checks; each has a `-bad` twin on a planted fault, but for `macro-vias`, which was seen to fail on an earlier floorplan |
| `make timing-excerpt`, `make picture-units`, `make picture-clock-tree`, `make clock-tree-report` | run records: timing by endpoint class, placement by unit, the clock nets and the clock tree figures |
| `make model` | Murphi models of the link (about 8 minutes) |

The RTL is in `rtl/`, the testbench in `tb/`, the reference and protocol
models in `model/`, constraints in `constraints/`, layout scripts in
`flow/`, the project's own checks in `scripts/` and `tests/`, committed
hand-off views in `views/` and run records in `runs/`.
