.. ============================================================================
.. r62_hold_repair.rst : hold repair of the 1,024-context block, run r62
.. ============================================================================

==================================================
Run r62: hold repair of the 1,024-context block
==================================================

1 Result
========

Run r57 added 7,396 hold buffers and 2,428 scan-input buffers to
``shavano_mir_1k``, 12% of its 79,108 instances, although the routed repair
found only 92 ends under the 15 ps hold margin. Run r62 traces the cells to
three causes and removes each in the flow. The database of run r62 carries
1,613 hold cells in 122.2 um2, a sixth of run r57's count and area, with the
flow's worst hold at FF at +15.2 ps, ports included, and its worst setup at
SS at +105.7 ps. Sign-off of the new database (run r63) reads +120.8 ps of
setup at SS and +11.8 ps of hold at FF, against +85.3 ps and +12.1 ps for
run r57's (run r59). The table compares the two databases. The cell counts come
from ``make hold-census LEVEL=shavano_mir_1k`` (``scripts/hold_census``,
instances without taps, fillers and decap, the 28 macros included), the
leakage from ``make leakage-report`` and the power and sign-off slacks from
the sign-off runs named.

======================================== ================= =================
Figure                                   Run r57           Run r62
======================================== ================= =================
Instances after the ECO stage            79,108            70,646
Standard-cell area (um2)                 11,961.2          11,259.5
Hold buffers                             7,396             1,314
Scan-input buffers                       2,428             299
Area of both (um2)                       792.3             122.2
Hold cells added at the tree stage       4,602             52
Hold cells added at global route         2,738             1,427
Hold cells added on routed wires         2,484             134
Standard-cell leakage at TT (mW)         0.0729            0.0769
Standard-cell leakage at SS (mW)         0.5675            0.5884
SLVT and LVT cells                       2.32%, 3.19%      3.36%, 4.95%
Flow hold at FF after the ECO stage      +15.1 ps          +15.2 ps
Flow setup at SS after the ECO stage     +66.7 ps          +105.7 ps
Sign-off hold at FF                      +12.1 ps (r59)    +11.8 ps (r63)
Sign-off setup at SS                     +85.3 ps (r59)    +120.8 ps (r63)
Total power at TT, sign-off workload     141.74 mW (pwr1k) 141.49 mW (r63)
Leakage in sign-off's power at TT (mW)   3.698 (pwr1k)     3.703 (r63)
======================================== ================= =================

Standard-cell leakage rose by 4 uW at TT although 8,462 cells fewer
remain, and total power fell by 0.25 mW, mostly in internal and switching
power. The tree stage's setup repair ended at +109.6 ps against +78.4 ps
in run r57 and took 665 more SLVT and 994 more LVT cells on the way, where
the margin asks for 56 ps. The rise is 0.003% of the block's power at TT.

2 Causes
========

2.1 Padding beyond the margin
-----------------------------

The router's hold repair pads ends that meet the margin narrowly as well as
those that miss it. In run r57 its routed repair found 92 ends under 15 ps
and added 2,484 buffers; at the tree stage it found 689 and added 2,118, at
global route 1,312 and 2,632. On run r57's global-route database, where 3
ends missed the margin, it added 321 buffers by default and 3 when told to
pad only the ends that miss. The flow now gives it that option
(``tools/layout_options.mk``). On its own this took the hold cells of the
whole flow from 9,824 to 6,137 (step 1 of section 3).

2.2 Shift paths between clock leaves
------------------------------------

The chains were stitched by location before the tree. The tree then put
neighbours on different leaves, and on a path between two leaves the early
and late clock derates of the constraints apply from the branch point on.
Timed by the flow with sign-off's parasitics of run r59, the shift paths of
run r57 had this hold at FF before any hold cell (the hold cells' delay
taken off):

=========================== ======= ======== ============== ===========
Shift path                  Paths   Median   Tenth lowest   Under 15 ps
=========================== ======= ======== ============== ===========
Both flops on one leaf      5,739   32.8 ps  22.2 ps        0
Flops on different leaves   8,999   17.7 ps  8.1 ps         3,275
=========================== ======= ======== ============== ===========

The clock arrivals of the two flops differed by a median of 0 ps in both
groups, so the loss is the derates' and not skew. ``flow/scan_restitch.tcl``
now orders each chain again after the tree, leaf by leaf, keeping its flops
and ports. The 17 chains change leaf 1,332 times. The scan inputs that got a
buffer of their own fell from 2,633 to 299 at global route, and the shift
flush (``make scan-sim``) passes on the new order: 17 chains, 15,371 of
15,371 scan flops shifted.

2.3 Estimates before the wires
------------------------------

The tree stage repaired hold on placement estimates. Global route then put
1,318 ends that the tree stage had padded to 15 ps under the margin again,
the worst at -11.9 ps, so the clock arrivals had moved by up to 27 ps. Each
stage padded what it saw, and no stage takes padding out. Hold is now
repaired first at global route, where the clock nets have routes, and on
extracted wires after detailed routing and in the ECO stage.

2.4 Ports and SRAM inputs
-------------------------

The inputs of the capture queue and the link receiver miss hold by up to
50 ps at FF before repair, because an input's minimum delay of 0 counts from
the reference register's early clock and the capture register's clock is
late by the derates. A BUFx2 gives about 13 ps at FF, so each of these ends
took four to six. The kit's delay cells HB1xp67 to HB4xp67 give 12 to 34 ps
at FF in 0.8 to 1.4 times a BUFx2's area, and the platform's list of barred
cells holds them with every other xp cell. They are now freed for hold
repair alone. The capture inputs went from 4.61 to 2.02 cells an end and the
filter's SRAM write data from 2.34 to 1.25.

The delay cells' weak drive made the routed wires differ more from the
repair's estimates: after the routed repair the worst hold was +4.9 ps, and
one ECO round left +13.4 ps. The ECO stage now runs again on its own result
while hold misses its margin, at most three rounds, and a second round of 2
cells reached +15.2 ps.

3 Steps
=======

Each step was run from the tree stage to the ECO stage on run r57's
placement, at eight threads, and keeps the steps before it. Sign-off's slack
check ran on the ECO databases of steps 1, 3 and 4 (``--only slack``) and
not on that of step 2.

==== ================================= ======= ========== ===== ========= ========
Step Change                            Hold    Scan-input Area  Sign-off  Sign-off
                                       buffers buffers    (um2) setup SS  hold FF
==== ================================= ======= ========== ===== ========= ========
r57  as released in the first pass     7,396   2,428      792.3 +85.3 ps  +12.1 ps
1    pad only the ends that miss (2.1) 3,709   2,428      467.9 +97.2 ps  +12.3 ps
2    hold first at global route (2.3)  3,409   2,633      469.9 not run   not run
3    chains by clock leaf (2.2)        2,487   299        236.4 +121.5 ps +10.9 ps
4    delay cells for hold (2.4)        1,312   299        122.1 +120.8 ps +10.7 ps
r62  step 4 with a second ECO round    1,314   299        122.2 +120.8 ps +11.8 ps
==== ================================= ======= ========== ===== ========= ========

Step 2 alone gained 95 cells, because more scan inputs read under the
margin at global route than at the tree stage (2,633 against 2,428). It
pays off with step 3, whose leaf order left 299.

4 What remains
==============

The remaining hold cells sit on ends that miss by more than the margin
before any repair: the capture queue's inputs (520 cells on 257 ends), the
filter's SRAM write data (271 on 217), the link receiver's inputs (236 on
135) and the scan inputs between leaves (299 buffers of their own and about
90 further cells). Sign-off reads hold 4 to 5 ps below the flow at the
SRAM write-data pins, where its worst ends lie, as in run r59.

The 768 block's layout in this tree is not rebuilt with the new flow:
releases 1.1 to 2.0 are built from their own commits, and the flow change
applies to both levels only from release 3.0 on.
