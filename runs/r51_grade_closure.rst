.. ============================================================================
.. r51_grade_closure.rst : fixes of the 1,100 MHz grade by class, run r51
.. ============================================================================

=====================================================
Run r51: fixes of the 1,100 MHz grade at their causes
=====================================================

1 Result
========

Run r51 lays out release 2.0 at 909 ps with the fixes that run r48 proposed
(``runs/r48_grade_layout.rst``, section 8) and those that its own
measurements called for, on commit 66b8af1 and the flow commits that follow
it up to the record. Every stage ran at eight threads with
``make synth floorplan place cts global-route endpoint-report route finish eco``
in 3 min 13 s. The flow's own timer reads the figures below. They are not
sign-off figures; sign-off of the same database is run r52.

=============================== ============ ============
Figure                          Run r48      Run r51
=============================== ============ ============
Setup at SS, global route       +38.6 ps     +59.9 ps
Setup, re-read session          +36.5 ps     +57.1 ps
Hold at FF, global route        +15.0 ps     +15.0 ps
Ready gates, worst enable       +43.2 ps     +124.4 ps
Replay pair write pins          +60.1 ps     +66.2 ps
Setup at SS, routed             not run      +54.3 ps
Setup and hold, ECO stage       not run      +54.3 / +15.0 ps
Router violations               not run      0
Synthesized cells, area         7,646.2 um2  7,673.7 um2
Starting utilization            51.80%       51.85%
Room below 52%                  123.0 um2    93.0 um2
SLVT cells, global route        3.4%         3.8%
=============================== ============ ============

``runs/r51_timing.rst`` holds the endpoint classes, the ready gates, the SRAM
write pins by bank group, the 50 worst endpoints with their causes and the
area tables (``make grade-record``, with ``GRADE_SIGNOFF_1_2`` set to a sign-off of release 1.2). ``runs/r51_placement.png``
shows the placement by unit (``make grade-picture``).

2 Gain by fix
=============

Each fix was measured at global route against the stage before it, at eight
threads, and each is its own commit. The table gives the stage's own worst
setup slack at SS; hold at FF stayed at +15.0 ps throughout.

=========================== ========== =====================================================
Fix (commit)                Setup      Cause and remark
=========================== ========== =====================================================
Run r48 (835acfe)           +38.6 ps   starting point
Clock trunks behind the     +46.0 ps   the double rule stopped at each clock gate, so the
gates (4430bee)                        gated trees' upper nets stayed single width
Threshold plan (d356f4b)    +50.6 ps   deep RVT cones of five classes; swaps ahead of the
                                       repair were undone by it (+41.7 ps, not kept)
Repair margin 45 ps         +56.0 ps   repair sizes met paths back to its margin for area
(1906632)
Spare islands (4704512,     +59.6 ps   placement changed; insertion at SS 270 to 293 ps
5a34fb5)                               (247 to 272 ps before)
``fo_active`` copies        +60.0 ps   the flop that fed three units; its worst path now
(efbbc52)                              keeps +90.7 ps (was +63.6 ps in r48)
Ready inputs one gate       +60.1 ps   enables now +137.6 to +170.3 ps among their registers
(534c866)
Ready gates beside the      +58.3 ps   enables +133.6 to +175.4 ps; chosen as the design
pins (d1ac056)                         places them (DR-18)
Walker group mask           +59.9 ps   longest cone into ``select_*`` 20 to 17 cells
(d0269ef), all together
=========================== ========== =====================================================

The three RTL changes add 36 flops less 5 and 27.5 um2 of synthesized cells.
Most of that (+19.4 um2) appeared with the three copies of ``fo_active``,
whose flops take 0.9 um2, because synthesis mapped the whole netlist
differently. The ports' cycles are unchanged (section 5).

3 Clock tree
============

The register arrivals at SS were read by unit and by clock gate at the tree
and global-route stages (``reports/clock_groups.txt``). In run r48 the gated
groups of the walker's entries (525 registers each) and of the context words
arrived up to 33 ps after the mean at global route, although the tree had
balanced them within 4.5 ps, and the groups of ``u_regs`` arrived up to 15
ps before it. Two causes were found.

- The double-width rule for trunks was followed from the clock ports through
  buffers only. Behind each gate the upper nets of its own tree stayed
  single width, and they came 10 to 13 ps later at global route. The rule
  now follows every gate into its tree, which gave +7.4 ps of setup.
- A gate that the builder hangs early in the tree shares a long upper net
  with buffers. Such a net reaches a clock pin, so the router keeps it on
  M2 to M4, and one context word's gate came 18 ps later there than the
  builder had it. A buffer of its own at each gate's clock pin cured that
  group but added 26 ps of insertion, and the walker's paths lost 1.2 ps,
  so it was not kept.

Three other attempts changed nothing: pricing the leaf wires by M2 and M3
(the builder ignores ``set_wire_rc -clock``), copies of the clock gates
(none were made), and useful skew of 20 ps, for which the 30 ps skew limit
leaves no room once the builder keeps 34 ps back for routing. A repair of
the tree on global routes left ``core_clk`` as it was.

The table gives the register arrivals of run r51 at global route by unit,
gated and ungated, in ps against the mean of 278.7 ps at SS over all
register sinks (``global_route/reports/clock_groups.txt``).

================ ======== ====== ======== ======== ========
Unit             Kind     Sinks  Mean     Least    Most    
================ ======== ====== ======== ======== ========
top              ungated  104    -1.8     -13.1    +11.5
``u_capture``    gated    1270   +2.5     -2.9     +7.9
``u_capture``    ungated  18     -4.0     -5.7     -2.7
``u_core_rst``   ungated  2      -11.1    -12.0    -10.2
``u_filter``     gated    859    -2.7     -9.1     +8.7
``u_filter``     ungated  1349   -6.1     -16.7    +4.1
``u_mirror``     gated    4096   +1.4     -13.6    +19.9
``u_mirror``     ungated  37     +1.4     -12.7    +16.0
``u_receiver``   gated    1028   +0.4     -5.5     +6.0
``u_receiver``   ungated  324    -4.1     -13.1    +7.8
``u_regs``       gated    635    -4.0     -8.7     -0.9
``u_regs``       ungated  74     +0.7     -12.0    +7.3
``u_sender``     gated    1012   +5.9     +1.5     +13.2
``u_sender``     ungated  141    +1.9     -12.8    +11.7
``u_walker``     gated    2087   +0.1     -18.3    +9.6
``u_walker``     ungated  204    -6.0     -13.0    +11.8
================ ======== ====== ======== ======== ========

About half of the launch-to-capture difference on the worst paths is no
skew. The report's skew column takes the launch clock late and the capture
clock early, 5% each way on about 280 ps of insertion, which makes some 27
ps before the common path is credited. In run r51 the walker's entry groups
arrive 3.0 to 5.3 ps after the mean, and the output registers behind
``u_walker.u_out_gate`` 15.8 ps before it, since that gate now stands at
``rpl_ready`` and its tree starts there; with the gate among its
registers they came 7.2 ps after the mean. Repair made up most of the
difference: the block kept +58.3 ps at global route with the gate beside
the pin and +60.1 ps with it among its registers (section 2).

4 Threshold plan and leakage
============================

The plan of specification 19.8 puts SLVT on five classes after the
global-route repair, on their paths under 60 ps. In run r51 it swapped 91
cells, since the repair with 45 ps in hand left few paths under 60 ps
(``global_route/reports/vt_plan.txt``). Leakage of the standard cells was
read with ``make leakage-report`` on the global-route databases.

==================== ========= ========= =========
Database             SS (mW)   TT (mW)   FF (mW)
==================== ========= ========= =========
Run r48              0.5226    0.0681    0.0419
Run r51              0.5341    0.0699    0.0430
Run r51, ECO stage   0.5352    0.0700    0.0431
==================== ========= ========= =========

Leakage rises by 2.2% at SS. 3.8% of the cells are SLVT at global route,
against the limit of 35%.

5 RTL changes and the bench
===========================

The three RTL changes keep every port's cycles. Each passed the locked
bench at 0.909 and 1.111 ns with simulator seeds 1 to 10 (``scripts/bench_seeds``,
240 of 240), synthesis-to-RTL equivalence and lint. Sign-off's bench,
coverage and mutant checks gave the following on each commit.

============================== ============== =================
Commit                         Mutants        Coverage
============================== ============== =================
efbbc52, ``fo_active`` copies  29/30, 20/20   99.28% / 98.61%
534c866, ready inputs          28/30, 20/20   99.30% / 98.64%
d0269ef, walker group mask     29/30, 20/20   99.30% / 98.64%
============================== ============== =================

Mutant 17 (the pointer bank's write enable) survives as in every release. On
534c866 mutant 20 also survived: it holds ``load0_take`` at 1, which only
loads skid entry 0 while that entry is empty after the edge. No port can
differ, and a co-simulation of the mutated sender against the unmutated one
showed none in 40 million cycles. The design was not changed for it. On
d0269ef sign-off's draw proved the same site equivalent. A formal comparison
of the old and new RTL gave no verdict within 13 minutes for the block and
441 s for the sender, so port behaviour rests on the bench and on random
co-simulations of the old and new sender and walker (120 and 60 million
cycles, every output compared each cycle, no difference), which are not in
the repository.

6 Ready gates and SRAM hold delay
=================================

``flow/report_endpoints.tcl`` writes ``ready_gates.txt``, which gives each
gate that a ready input reaches. The gates stand 4.5 to 4.8 um from their
pins. What sets a gate's clock is its own tree: from the pin to its
registers it takes three or four buffer levels, so the gate takes its clock
85 ps (sender) and 173 ps (walker) before the mean register arrival of
278.7 ps at SS. The enables' budget counts that in, and they keep +124.4
to +165.5 ps at global route.

========================== ========= ====== ======== ====== ====== =======
Gate                       Port      Slack  Gate clk Early  Regs   Levels
========================== ========= ====== ======== ====== ====== =======
``u_walker.u_out_gate``    rpl_ready 124.4  105.5    173.2  256    4
``u_walker.u_skid_gate``   rpl_ready 142.5  105.5    173.2  256    4
``u_sender.u_skid0_gate``  ltx_ready 153.2  193.4    85.4   131    3
``u_sender.u_out_gate``    ltx_ready 165.5  193.4    85.3   130    3
========================== ========= ====== ======== ====== ====== =======

Each SRAM bank group's hold delay was set beside its setup at SS on the
extracted ECO stage (``make sram-hold-report``). Held pins are those with a
hold buffer between driver and pin, and the delay is the longest sum of
hold-buffer delays on one pin's path at SS.

============ ===== ========== ========= ====== ====== ==========
Group        Pins  Setup SS   Hold FF   Held   Cells  Delay SS
============ ===== ========== ========= ====== ====== ==========
context 0    552   163.4      24.3      38     40     113.0
context 1    552   273.3      19.8      77     99     129.1
context 2    552   177.0      29.7      9      9      103.3
filter       176   457.9      17.9      23     26     94.9
pointer      73    192.4      28.1      28     46     126.7
replay       276   82.8       23.9      2      4      93.1
reservation  264   355.6      29.6      117    199    153.0
============ ===== ========== ========= ====== ====== ==========

Each pin's setup slack at SS already carries its own hold delay, so every
group meets setup with its hold delay counted. In the replay pair the longest
hold delay (93.1 ps, on 2 of 276 pins) exceeds the group's worst setup slack
(82.8 ps), so the two lie on different pins. No register stage stands in
front of any SRAM.

7 Spare cells
=============

``flow/spares.tcl`` places 860 spare cells (1.4% of the cells) in 53
islands: 47 on the 24 um grid, each with two inverters, two NAND2, two
NOR2, an AOI21, an OAI21, an AO22, an XOR2, a BUFx2, an HB2xp67 delay cell,
two scan flops and two tie cells, and six port islands of 18 cells, each
with two inverters, two NAND2, a NOR2, an AO22, four BUFx2, two HB2xp67,
two HB4xp67, two scan flops and two tie cells. The port islands stand 8 um
inside the capture (319.8, 8.2 um), replay (220.5, 8.2), filter (271.1,
8.2), transmit (244.2, 92.7), receive (193.7, 151.0) and ring and peer-fail
(8.2, 95.2) pins; the ring island's flops take ``ring_clk``. The placement
report ``place/reports/spares.txt`` lists every island.

8 Not checked
=============

The correlation of these flow figures with sign-off's, the layout picture
and sign-off itself are in run r52. The scan chains and the measured targets
of this database are checked there too (``make scan-sim``,
``make measure-targets``).
