=====================================
Shavano-MIR integration notes
=====================================

1 Design
========

Shavano-MIR (``shavano_mir``) is delivered to the chip top as one hardened
ASAP7 block with an L-shaped outline. Releases 1.1 and 1.2 are clocked by
``core_clk`` at 900 MHz (1.111 ns) and by the register ring's ``ring_clk``
at 200 MHz (5.0 ns), which are asynchronous to each other, and the block
has two modes, ``func`` and ``shift``. The 1,100 MHz grade (release 2.0)
runs ``core_clk`` at 909 ps in the same outline, pins and pin order
(section 1.3). The block's ports and their behaviour are specified in
``doc/interface.rst``, and the design behind them in ``doc/plan.rst`` (the
specification).

Release 1.1 delivers one routed database, the repair stage of run r36, and
its full sign-off is run r37. The database is built from commit 2c5d0f0 in
the build folder (``build/release_1.1/build/shavano_mir/eco/shavano_mir.odb``,
section 12). It replaces release 1.0 at the top without a change to the
outline, the pins or the pin order. The epoch check, which release 1.0
carried as an ECO database of its own, is now part of the RTL. Section 13
lists what the top must redo for release 1.1 and what it can keep. Release
1.2 is a metal-only change of release 1.1 that adds the owner field of the
capture beats and a REVISION register, and it is built from commit bba3681.
Section 14 gives what it changes for the top and for the queue manager's
firmware. Sections 2 to 13 hold for both releases unless section 14 says
otherwise. Section 15 gives what release 2.0 changes against them, and
section 16 gives the derivative ``shavano_mir_1k`` with 1,024 contexts
(release 3.0) against release 2.0. Section 17 gives release 3.1, which
builds both blocks again with an RTL repair.

Every figure below names the run it comes from: r36 for the database and
its views, r37 for its sign-off. Figures of release 1.0 name its runs r23
(the ECO database and its views) and r24 (its sign-off), and those of
release 2.0 its runs r51 (the layout) and r52 (the views and the
sign-off). The tables of section 16 name the derivative's runs.

1.1 Views
---------

The ``make handoff`` of commit 2c5d0f0, which ``make release-1.1`` runs in
the release's tree, writes the views below to
``build/release_1.1/build/handoff/shavano_mir/`` and checks them with
``scripts/check_views``. The abstract, the pin order and the three timing
models are also committed in ``views/shavano_mir/`` (``views/README.rst``),
and the sign-off checks that they match the views built from the layout.
The other views are built from the database and are not committed.
Release 2.0 has the same set of views, written by ``make handoff`` in the
working checkout (section 12) and committed in ``views/shavano_mir_1100/``.

====================================== ========================================================== =========
File                                   Contents                                                   Committed
====================================== ========================================================== =========
``shavano_mir.gds``                    layout, a copy of the routed stage's GDS                   no
``shavano_mir.v``                      netlist without taps, decap and fill                       no
``shavano_mir_phys.v``                 netlist with taps, decap and fill, and with supply         no
                                       connections
``shavano_mir.lef``                    abstract, ``MACRO shavano_mir``, ``CLASS BLOCK``           yes
``shavano_mir_pins.csv``               pin order: pin, direction, edge, order, layer, x, y        yes
``shavano_mir_<corner>.lib``           timing model of one corner (SS, TT, FF)                    yes
``shavano_mir_<corner>.spef``          parasitics of one corner (SS, TT, FF)                      no
``shavano_mir_<mode>.sdc``             constraints of one mode (func, shift), with the port       no
                                       budgets counted from the block's clock pins
``manifest.txt``                       run, database and its SHA-256                              no
====================================== ========================================================== =========

The physical netlist differs from the logical one by 4,001 taps, 44,893
decap cells (section 13.4) and the fill cells. The 658 spare cells
(section 13.3) are ordinary instances and stand in both netlists.

1.2 Sign-off status
-------------------

Sign-off run r37 of the database of run r36 ended with SIGNOFF PASS.
Every check passed or does not apply to the block, and none was left out.
The table gives the checks of run r37.

=============== ==================================================================
Result          Checks
=============== ==================================================================
Passed (30)     lock, design, bench (16 of 16 runs), coverage, mutants,
                gatesim (24 of 24), size, equiv, rtl, structure, crossings,
                frozen, placement, macros, grid, routing, power, ir, drc, lvs,
                corners, parasitics, slack, clocks, electrical, sdc,
                constrained, exceptions, rebuilt, goals
Not applicable  antenna, levels, faults, record
=============== ==================================================================

The worst slack at sign-off is +120.3 ps for setup (functional mode, SS)
and +11.0 ps for hold (functional mode, FF). Run r37 was not a release run.
The runs that sign off the released checkout, ``make signoff`` from a clean
checkout and ``signoff run --release``, are named in ``README.md``.

Release 1.2's database (run r43) was signed off by run r44 with the same
checks passed (30; record written), with +113.4 ps of setup at SS and
+10.8 ps of hold at FF, and frozen against release 1.1's routed DEF with no
cell added, removed, resized or moved and 64 nets routed again.

The latest clean rebuild is run r49, which supersedes run r45. It ran
``make signoff`` in a fresh clone of commit c9a5dad with an empty build
folder beside the locked limits, so both releases were built from their
commits (section 12). Both configurations ended with SIGNOFF PASS, each
with 31 checks passed and with the lock, the record, the frozen check and
the rebuilt views compared. Release 1.1's routed DEF was bit-identical to
that of run r36 in both release trees, and release 1.2's to that of run
r43. The checks of each release's make files passed in its tree. The run
took 69 minutes at 8 threads, and the committed views are unchanged.

1.3 Release 2.0
---------------

Release 2.0 is the 1,100 MHz grade (specification 19). It has the function
of release 1.2, the owner field and REVISION 0x0102 included, so a read of
REVISION does not tell it from release 1.2. It was synthesized, placed and
routed again at 909 ps in release 1.1's floorplan, with the outline, pins
and pin order of sections 2 and 3. Its database is the ECO stage of run
r51, built from the working sources in ``build/shavano_mir/eco`` (section
12). The views of run r52 are written from it, and the abstract, the pin
order and the three timing models are committed in
``views/shavano_mir_1100/`` with the checksum of the routed DEF. Section 15
gives what the release changes for the top.

Run r52 is the full sign-off of that database
(``signoff/shavano_mir_1100.toml``). The table gives its checks.

=============== ==================================================================
Result          Checks
=============== ==================================================================
Passed (29)     lock, design, bench (16 of 16 runs), coverage, mutants,
                gatesim (24 of 24), size, equiv, rtl, structure, crossings,
                frozen, placement, macros, grid, routing, power, ir, drc, lvs,
                corners, parasitics, slack, clocks, electrical, sdc,
                constrained, exceptions, goals
Failed          record
Not applicable  antenna, rebuilt, levels, faults
=============== ==================================================================

The worst slack is +68.8 ps for setup (functional mode, SS) and +4.7 ps
for hold (functional mode, FF, at ``lrx_flit[105]``). The mutants caught
29 of 30 and 20 of 20, and the bench covered 99.30% of the lines and
98.64% of the branches. The record check failed because
``runs/signoff.csv`` holds no figures of this configuration yet, so the
run ended with SIGNOFF FAIL and is not a release run. The rebuilt check did
not apply because the configuration listed no views when the run was made.
The checks that ``make signoff`` runs on the working checkout after its
sign-off (``check-floorplan``, ``macro-vias``, ``measure-targets``,
``scan-sim`` and ``xcheck``) are not part of run r52.

2 Outline and keep-outs
=======================

The die is a 403.92 x 201.96 um box whose north-east quarter is left free
for the inter-controller link adapter. The L covers 61,181.8 um2. The
coordinates below are in um, with the origin at the south-west corner of
the die.

=============================== ================================================
Item                            Coordinates (um)
=============================== ================================================
Die box                         (0, 0) to (403.92, 201.96)
Notch                           (201.96, 100.98) to (403.92, 201.96)
Lower arm of the L              (0, 0) to (403.92, 100.98)
Upper arm of the L              (0, 100.98) to (201.96, 201.96)
=============================== ================================================

The outline is that of release 1.0. The sign-off's frozen check compares
the ports, pins, pin order and outline of the database with the frame of
the release 1.0 ECO database (``views/release_1.0/shavano_mir_eco_frame.def``),
and it passed in run r37. The abstract of run r36 is identical, byte for
byte, to the committed abstract of release 1.0.

The notch holds no cell, wire, grid shape or pin on any layer of the
block. The abstract obstructs M1 to M7 over the L only, and never over the
notch. On M4 and M5 each signal pin keeps a window free of obstruction from
the pin out to the outline, one spacing wider than the pin on each side, so
that the top's router can reach the pin on its own layer. On M8 only the
block's supply straps are obstructed (2 um wide, each rail every 10.8 um,
none over the notch), and M9 carries the supply pins and nothing else. The
top may therefore route over the block on M8 between the straps and on M9
between the supply pins.

The placement blockages and pin channels inside the block, between its
SRAM banks, are covered by the M1 to M7 obstructions and need no action
at the top.

3 Pins
======

Signal pins are 0.384 um long and one track wide (0.024 um) on M4 for the
west and east-facing edges and on M5 for the south and north-facing edges.
Pins on the two notch edges stop 0.1 um short of the notch edge. The table
gives the pins of each group, counted along each edge from its south or
west end, from the pin order file of run r36. The file is identical to
that of release 1.0, and the position of every pin is in it.

========================== ===== =================== ===== ========= =====================
Group                      Pins  Edge                Layer Order     Along the edge (um)
========================== ===== =================== ===== ========= =====================
Replay ``rpl_*``           259   south               M5    1-259     x 186.972-253.980
Core clock and reset       2     south               M5    260-261   x 256.620-257.580
Filter ``flt_*``           27    south               M5    262-288   x 258.540-283.596
Capture ``cap_*``          258   south               M5    289-546   x 286.236-353.292
Link transmit ``ltx_*``    143   north-facing notch  M5    1-143     x 206.172-281.724
Link receive ``lrx_*``     143   east-facing notch   M4    1-143     y 105.324-196.524
``peer_fail``              1     west                M4    1         y 89.244
Ring ``ring_in/out_*``     34    west                M4    3-36      y 89.916-100.812
Ring clock and reset       2     west                M4    2, 37     y 89.580, 101.148
Scan ``scan_*``            35    west                M4    38-72     y 101.484-112.716
========================== ===== =================== ===== ========= =====================

The clock pins are ``core_clk`` at (256.620, 0.192) and ``ring_clk`` at
(0.192, 89.580). Within a bus the bits run in ascending order along the
edge.

4 Supply
========

The block's ``VDD`` and ``VSS`` pins are its M9 straps, 2 um wide, under
the supply bumps. The bumps are 16 um pads on a 50 um grid for each rail,
``VDD`` centred at (25 + 50i, 25 + 50j) um and ``VSS`` at
(50 + 50i, 50 + 50j) um, with no pad over the notch or off the die, which
leaves 24 ``VDD`` and 18 ``VSS`` pads (specification 13). Each bump column
has three straps of its rail, 5 um apart. The table gives the pins of run
r36, which are those of release 1.0.

====== ====== ================================ =======================================
Pin    Straps Strap centres, x (um)            Extent in y (um)
====== ====== ================================ =======================================
VDD    24     19 to 379, columns at 25 + 50i   1.07 to 201.48, or to 99.98 under the
                                               notch
VSS    23     44 to 399, columns at 50 + 50i   1.07 to 200.89, or to 99.98 under the
                                               notch
====== ====== ================================ =======================================

Static drop was computed with the workload's activity and these bumps as
the only feeds. Sign-off run r37 gave 1.29% of the supply (9.0 mV),
within the block's limit of 3% and the same as release 1.0 (run r24). The
block is one level, so this is its whole share, and the top's own grid and
bumps come on top of it. Section 15.1 gives the drop of release 2.0.

5 Clocks
========

The clock trees are built from the two clock pins with SLVT BUFx12 cells,
and the clock gates use the same threshold voltage. Each SRAM clock pin is
driven by one buffer of its own, which the tree builder balances with the
flops, so the SRAMs are clocked one stage after the registers. The trunks,
the clock nets that reach no register or macro pin, are routed on M5 to M7
(specification 14).

The table gives the insertion delay and the skew at the port registers,
the flops that take an input port's data or launch an output port's. The
figures are measured on the routed database with extracted parasitics and
with the BUFx2 driver of the constraints on the clock port. The mean is
over every flop of the clock, the 94 spare flops included, and "off mean"
is the largest distance of a port register from it. The rows of run r23
are those of release 1.0.

========== ===== ====== ====== ========== ========= ========= ========= ========= ==========
Clock      Run   Corner Flops  Mean (ps)  Port regs Min (ps)  Max (ps)  Skew (ps) Off mean
========== ===== ====== ====== ========== ========= ========= ========= ========= ==========
core_clk   r36   SS     13,174 251.4      984       237.1     279.8     42.7      28.4
core_clk   r23   SS     13,076 264.6      983       252.4     282.4     30.0      17.8
core_clk   r36   FF     13,174 164.3      984       154.5     187.4     32.9      23.0
core_clk   r23   FF     13,076 171.5      983       165.1     183.5     18.4      12.0
ring_clk   r36   SS     161    157.6      37        155.8     163.8     8.0       6.2
ring_clk   r23   SS     161    163.6      36        163.0     172.2     9.2       8.6
ring_clk   r36   FF     161    104.7      37        103.6     108.1     4.4       3.4
ring_clk   r23   FF     161    110.2      36        109.2     116.9     7.7       6.6
========== ===== ====== ====== ========== ========= ========= ========= ========= ==========

The specification allows port registers 5% of the period or 30 ps from the
mean, whichever is more (55.6 ps for ``core_clk`` at 1.111 ns and 45.5 ps
at 909 ps). The timing models count their clock tree delay from an ideal
edge at the clock pin. In run r36 that makes the ``core_clk`` mean 7.9 ps
shorter at SS (243.5 ps) and 3.7 ps shorter at FF (160.6 ps), and the
``ring_clk`` mean 20.6 ps shorter at SS (137.0 ps) and 8.6 ps shorter at FF
(96.1 ps). The ``ring_clk`` pin now presents 3.88 fF to its driver, against
1.30 fF in release 1.0. Sign-off of run r37 put the ``core_clk`` arrival at
254.5 ps (SS) and 167.3 ps (FF), and the ``ring_clk`` arrival at 160.3 ps
and 107.5 ps (release 1.0, run r24: 266.7 ps and 174.2 ps, 166.4 ps and
113.3 ps). Section 15.1 gives the arrivals of release 2.0.

6 Port budgets
==============

Every input is captured, and every output launched, by a register beside
its pins. The external delays below are the top's share of each path,
counted from the mean clock arrival at the block's registers. They come
from ``signoff/shavano_mir.limits.toml``, and the scan budgets from the
sign-off configuration. They are those of release 1.0, and the grade keeps
them in picoseconds at 909 ps (specification 9).

====================== ====== ================ ================
Ports                  Mode   Input (ns)       Output (ns)
====================== ====== ================ ================
``cap_*``              func   0 to 0.40        0 to 0.40
``rpl_*``              func   0 to 0.40        0 to 0.40
``flt_*``              func   0 to 0.40        0 to 0.40
``ltx_*``              func   0 to 0.45        0 to 0.45
``lrx_*``              func   0 to 0.45
``peer_fail``          func   0 to 0.55
``ring_in_*``          func   0 to 2.25
``ring_out_*``         func                    0 to 2.25
``scan_*``             func   0 to 0.10        0 to 0.10
every port             shift  0 to 2.0         0 to 2.0
====================== ====== ================ ================

In the delivered constraints each budget is counted from the clock edge
at the block's clock pin instead. The mean arrival of section 5 is added
to it, at SS for the maximum and at FF for the minimum, so that
``cap_data`` must arrive within 651.5 ps of the ``core_clk`` edge at the
pin at SS in the constraints of run r36 (664.6 ps in release 1.0). The
table gives the added arrivals, which are the same in both modes.

========== ===== ========== ==========
Clock      Run   SS (ps)    FF (ps)
========== ===== ========== ==========
core_clk   r36   251.5      164.3
core_clk   r23   264.6      171.5
ring_clk   r36   157.6      104.7
ring_clk   r23   163.6      110.2
========== ===== ========== ==========

The ``core_clk`` mean at SS of run r36 is 251.45 ps in the constraints and
251.44 ps in section 5, so the two figures round to different tenths.

The constraints keep the BUFx2 driver and the 10 fF load of every port,
and their times are in ps, the unit of the ASAP7 libraries.

The delivered constraints of releases 1.1 and 1.2, written by the script of
their own commits, add the mean arrival to the output budgets as well. An
output's budget counts back from the capturing edge, which the constraints
take at the mean arrival, so there the arrival must be subtracted. Their
maximum output delays are therefore too tight by twice the SS mean (502.9
ps in run r36), and the minimum ones too loose by twice the FF mean. A top
that times releases 1.1 or 1.2 with these constraints must take its output
budgets from the table above, counted from the mean arrival. The input
delays are right. Release 2.0's constraints subtract the arrival from the
output budgets (section 15).

Capture bits 5:4 (``cap_data[4]``, ``cap_data[5]``) belong to no field
of any update kind and reach no cell. They have a pin and a budget but
no timing arc.

7 Resets
========

``core_rst_n`` and ``ring_rst_n`` are active low. Each asserts
asynchronously and is released through a two-flop synchronizer of its own
clock (specification 9). The two resets are independent, and the top may
release them in either order.

- A synchronizer releases at the second rising edge of its clock after the
  reset input rises, and the domain's logic leaves reset at the third.
- While a reset is asserted, and up to the third edge after its release,
  every ready and valid output of that domain is low. Inputs without a
  ready (``lrx_*``, ``peer_fail``, ``ring_in_*``) are taken from the third
  edge on, and the ready outputs can rise from the fourth
  (``doc/interface.rst``, section 2.3).
- A core reset must last until every flit, acknowledgement and SYNC_ACK
  that was on the link when it asserted has arrived.
- A ring reset clears the ring node only, so mirroring goes on, and a core
  reset makes the node answer accesses to core registers with status 1.

Each reset wire is bounded to one period of its own clock without clock
insertion and has no hold check. The bound is 1.111 ns for ``core_rst_n``
in releases 1.1 and 1.2 (909 ps in the grade) and 5.0 ns for
``ring_rst_n``. The timing models give each reset a setup arc to its clock
and no hold arc.

8 Scan and the shift mode
=========================

The block has 17 scan chains. Chains 0 to 15 (``scan_in[15:0]``,
``scan_out[15:0]``) are clocked by ``core_clk`` and hold 817 or 818 flops
each, and chain 16 (``scan_in[16]``, ``scan_out[16]``) is clocked by
``ring_clk`` and holds 159, 13,237 scan flops in all (run r36). Chains
never mix clocks, so the block needs no lockup latches. Every chain
inverts at each flop, because the scan flops have only an inverted output.
A shift of the netlist of run r36 in the simulator (``make scan-sim``)
passed every chain.

The four reset-synchronizer flops and the 94 spare flops are outside the
chains. The spare flops have D, SI and SE tied low, so that a metal-only
change can use one without restitching a chain (section 13.3), and the
scan shift of run r36 counts them apart.

In the shift mode both clocks run at 10 ns and ``scan_en`` is held at 1,
which also opens the test enable of every clock gate. The tester drives
and strobes every port with a 2.0 ns budget, as in section 6. In the
functional mode ``scan_en`` must be held at 0. The functional timing
models therefore carry no arc on ``scan_en``, and a top that shifts must
time the shift mode from ``shavano_mir_shift.sdc`` or flat.

9 Timing models against the block's timing
==========================================

The table compares, for each port group, the timing model of run r36 with
the block's own timing of the same ports at sign-off (run r37). For inputs
it gives the setup time at the pin, the time before the clock edge at the
clock pin by which data must arrive (negative when after it). For outputs
it gives the late clock-to-output time from that edge. Each figure is the
largest of its group. The models are read at zero input slew and a 10 fF
load. The block's figure is derived from the port's sign-off slack, its
budget, the clock uncertainty and the clock arrival at the budget's
reference register.

=============== ================ ====== ========== ========== ===========
Group           Figure           Corner Model (ps) Block (ps) Block-model
=============== ================ ====== ========== ========== ===========
capture         setup            SS     -47.2      -26.0      +21.2
capture         clock-to-output  SS     555.7      583.8      +28.1
replay          setup            SS     105.4      155.0      +49.6
replay          clock-to-output  SS     672.9      703.3      +30.4
filter          setup            SS     -67.2      -55.1      +12.1
filter          clock-to-output  SS     655.3      677.6      +22.3
link transmit   setup            SS     152.1      162.7      +10.6
link transmit   clock-to-output  SS     625.7      659.4      +33.7
link receive    setup            SS     -1.2       27.0       +28.2
failure         setup            SS     -7.1       85.3       +92.4
ring            setup            SS     277.2      265.8      -11.4
ring            clock-to-output  SS     519.1      558.2      +39.2
scan            setup            SS     318.7      301.4      -17.3
scan            clock-to-output  SS     812.5      843.9      +31.3
capture         setup            FF     -65.5      -54.9      +10.5
capture         clock-to-output  FF     327.7      343.2      +15.5
replay          setup            FF     33.4       58.9       +25.5
replay          clock-to-output  FF     356.2      373.5      +17.2
filter          setup            FF     -73.8      -66.9      +6.9
filter          clock-to-output  FF     369.1      380.8      +11.7
link transmit   setup            FF     54.7       61.6       +6.9
link transmit   clock-to-output  FF     355.9      380.6      +24.8
link receive    setup            FF     -39.6      -25.6      +14.0
failure         setup            FF     -13.4      17.5       +30.9
ring            setup            FF     89.9       86.6       -3.3
ring            clock-to-output  FF     293.4      313.9      +20.5
scan            setup            FF     107.6      110.7      +3.0
scan            clock-to-output  FF     470.1      491.3      +21.2
=============== ================ ====== ========== ========== ===========

For the ``core_clk`` groups the models are faster than the block's own
figures, by up to 92 ps at SS and 31 ps at FF. Most of the difference is
the BUFx2 driver on the data pins at sign-off, which the models leave to
the top's own drivers, so the largest gap is on ``peer_fail``, which now
presents 15.5 fF. For the ``ring_clk`` inputs (``ring_in_*``, and
``scan_in[16]`` in the scan group) the models are slower than the block by
up to 17 ps at SS. The BUFx2 on ``ring_clk`` delays the clock at sign-off
by 20.6 ps at SS (section 5), which is more than the data drivers delay the
data. Note that the models are read at zero slew here, so a top that times
with its real drivers will see figures nearer the block's.

The clock tree delay to the rising edge in the models of run r36 is 222.5
to 277.1 ps at SS, 173.1 to 218.6 ps at TT and 145.9 to 187.1 ps at FF for
``core_clk``, and 132.7 to 146.0 ps, 107.3 to 117.2 ps and 93.3 to 101.2
ps for ``ring_clk``.

9.1 Models against release 1.0
------------------------------

The models of run r36 were compared with those of release 1.0 (run r23)
port by port, read in the same way. Both sets have the same 906 pins and
1,804 timing arcs in each corner. The table gives, for each group, the
largest figure of the group in each set and the largest change of one
port's figure (r36 less r23, in ps).

=============== ================ ======== ======== ======== ======== ===============
Group           Figure           SS r23   SS r36   FF r23   FF r36   One port, SS
=============== ================ ======== ======== ======== ======== ===============
capture         setup            -40.9    -47.2    -59.8    -65.5    -51.3
capture         clock-to-output  599.7    555.7    363.4    327.7    -44.0
replay          setup            101.8    105.4    33.5     33.4     +3.6
replay          clock-to-output  676.6    672.9    368.2    356.2    -192.9
filter          setup            -46.5    -67.2    -64.3    -73.8    -57.8
filter          clock-to-output  629.8    655.3    377.3    369.1    +83.3
link transmit   setup            192.7    152.1    91.0     54.7     -40.6
link transmit   clock-to-output  606.5    625.7    374.2    355.9    -133.7
link receive    setup            44.0     -1.2     -21.2    -39.6    +123.5
failure         setup            -39.5    -7.1     -39.7    -13.4    +32.4
ring            setup            134.8    277.2    34.9     89.9     +197.5
ring            clock-to-output  626.3    519.1    340.3    293.4    +194.3
scan            setup            310.4    318.7    101.7    107.6    +306.6
scan            clock-to-output  806.0    812.5    446.1    470.1    +289.3
core reset      setup            -97.2    -111.7   -85.3    -92.3    -14.4
ring reset      setup            182.6    164.6    63.8     56.5     -18.0
=============== ================ ======== ======== ======== ======== ===============

Single ports move by up to 307 ps, because the block was synthesized and
placed again and its scan chains were stitched again. The largest
figure of a ``core_clk`` group grows by up to 32.4 ps at SS (``peer_fail``
setup, now -7.1 ps) and 25.6 ps for an output (``flt_req_ready``, now
655.3 ps), and that of the ring inputs by 142.4 ps against their 2.25 ns
budget. At SS the ``core_clk`` tree delay of the models is 12.6 ps shorter
at its minimum and 6.5 ps at its maximum, and the ``ring_clk`` tree delay
is 19.0 to 19.8 ps shorter. The largest input pin capacitance falls from
22.1 fF (``lrx_ack_par``) to 16.0 fF (``scan_in[6]``). ``peer_fail`` rises
from 11.4 to 15.5 fF and ``ring_clk`` from 1.30 to 3.88 fF.

10 Epoch check
==============

The completion filter answers a query from keys of the current link epoch
only (specification 17.1 to 17.3). In release 1.1 the check is part of the
RTL and was synthesized with the rest of the filter. Its behaviour at the
ports is that of the release 1.0 ECO database, and the query is still
answered at the fourth edge after it is accepted.

A key logged before a link retrain no longer makes a query answer
duplicate, wherever the key sits in the filter. For a query accepted at the
edge just before the first edge that samples ``lrx_link_up`` high again,
the answer for a key tagged before the retrain is free (specification
17.2). The epoch does not change in failover, and a ``CTX_RETIRE`` removes
its key whatever the key's tag.

The queue manager must accept a repeated completion for an unconfirmed
context after a retrain (specification 17.3, review finding E-1). A context
that was posted before a retrain and not confirmed is replayed with
``unconfirmed`` 1 after ``peer_fail``, and its query answers not duplicate,
so its completion can reach the host a second time. The replay record does
not tell such a context from one posted after the retrain.

The epoch has 10 bits, so a tag repeats after 1,024 retrains without a core
reset, and an entry still in the log then answers duplicate again
(specification 17.1, review finding E-2). This needs a context that stays
posted and unretired over 1,024 retrains. The testbench run ``epoch_wrap``
covers the case with one key never retired, which answers duplicate again
after the 1,024th retrain, and it passed in sign-off run r37.

11 What the views leave out
===========================

The views describe the block at its pins. The following is not in them
and stays the block's own sign-off.

- Paths inside the block. The models carry only the port arcs, and the top
  is timed with them as given.
- Clock insertion as signed off. The models count their clock tree delay
  from an ideal edge at the clock pin, without the BUFx2 driver of the
  constraints. The ``core_clk`` mean of the models at SS is 243.5 ps in
  run r36 against the 254.5 ps arrival of sign-off run r37, and the
  ``ring_clk`` mean 137.0 ps against 160.3 ps (section 5). Section 15.1
  gives those of release 2.0, and section 16.3 those of the derivative.
- Timing exceptions with through or to points. The models drop them, so
  the reset wires and the ``ring_clk`` to ``core_clk`` crossings are timed
  tighter in the models than at sign-off.
- The SRAMs' corners. The SRAMs have one typical view, which every corner
  reads with 10% derating instead of 5%.
- Wire corners. The kit gives one set of extraction rules, so the three
  parasitic files carry the same resistance and capacitance. The corners
  differ only in their cell libraries (SS, TT and FF of the ASAP7 cells).
- Signal integrity. No crosstalk delay or noise is in the models. The
  parasitic files keep the coupling capacitance between the block's own
  wires, but none to the top's wires over the block.
- Power. The models carry no leakage or internal power, and the block's
  drop share is given in sections 4, 15.1 and 16.2 only.
- Decap. The kit has no Liberty view of its decap cells, so their
  capacitance and leakage are in section 13.4 and in no view but the
  physical netlist and the GDS.
- Scan shifting. The models are those of the functional mode (section 8).

12 Rebuilding the views and figures
===================================

Releases 1.1 and 1.2 are no longer built from the working sources. Each
make target below takes its release's commit into ``src`` under its
folder in ``build/``, builds it there with that commit's own make files
into the folder's ``build/``, and checks the routed DEF against the
committed checksum. Release 1.2's make files build release 1.1's database
again before they make the metal-only change, and their ``make handoff``
writes the views of both databases. A second call rebuilds nothing while
the sources and the built files are unchanged. The table gives what each
target builds, with the folders in ``build/``.

=========== =============== ======= ============================================= ================================================
Database    Target          Commit  Stage folder                                  Views folder
=========== =============== ======= ============================================= ================================================
release 1.1 ``release-1.1`` 2c5d0f0 ``release_1.1/build/shavano_mir/eco``         ``release_1.1/build/handoff/shavano_mir/``
release 1.1 ``release-1.2`` bba3681 ``release_1.2/build/shavano_mir/eco``         ``release_1.2/build/handoff/shavano_mir/``
release 1.2 ``release-1.2`` bba3681 ``release_1.2/build/shavano_mir_metal/final`` ``release_1.2/build/handoff/shavano_mir_metal/``
=========== =============== ======= ============================================= ================================================

``make release-1.1`` checks its DEF against ``views/shavano_mir/def.sha256``,
and ``make release-1.2`` checks both of its DEFs, against that file and
``views/shavano_mir_metal/def.sha256``. Each release's ``make handoff``
checks its views with ``scripts/check_views`` as it writes them.

``make signoff`` runs both targets and ``make grade``, then the full
sign-off of the three configurations. ``signoff/shavano_mir.toml`` and
``signoff/shavano_mir_metal_eco.toml`` read their sources and databases
from ``build/release_1.1`` and ``build/release_1.2``, and
``signoff/shavano_mir_1100.toml`` reads those of the working checkout.
Last, it runs the checks of each release with that release's make files in
its tree (``check-floorplan``, ``macro-vias``, ``measure-targets``,
``scan-sim`` and ``xcheck`` for release 1.1, ``metal-checks`` and
``release-1.1-check`` for release 1.2, and the same five as release 1.1 for
release 2.0 in the working checkout). The last two, ``metal-eco``, the
patches in ``eco/`` and the change's scripts are no longer in the working
sources and are taken from commit bba3681 with the rest of release 1.2. The
rebuilt check of each configuration compares the committed views with those
built in the release's tree, so the committed views of releases 1.1 and 1.2
are never copied from the working checkout.

In the working checkout, ``make handoff`` brings this checkout's database
up to date through the repair stage (``make eco``) and writes release 2.0's
views to ``build/handoff/shavano_mir/``. Their manifest names the run given
by ``GRADE_RUN`` in ``scripts/grade_record.mk``, which is r52, the run of
the committed views. ``make grade`` runs ``make handoff``, then checks the
routed DEF against ``views/shavano_mir_1100/def.sha256`` and checks that
the pin order file and the pin part of the abstract are identical to
release 1.1's committed ones. The rebuilt check of
``signoff/shavano_mir_1100.toml`` compares the committed views of release
2.0 with the built ones. Note that ``build/handoff/shavano_mir/`` of the
working checkout holds release 2.0's views and not release 1.1's. ``make
handoff-views HANDOFF_STAGE=<stage folder> HANDOFF_RUN=<run>`` builds the
views of any routed stage, under the name of the stage's design folder.
``make check-views`` checks a built set, and ``make check-views-bad`` shows
the check failing on a copy with planted faults. The tools that run each
step are listed in ``tools/README.rst``.

``scripts/integration_figures`` prints the measured figures of this
document with the run that it came from, and ends with status 1 when an
input is missing. It takes the views' folder, the sign-off folder
(``--signoff``), the views of release 1.0 (``--previous``,
``views/release_1.0`` by default) and the run names (``--run``,
``--signoff-run`` and ``--previous-run``, by default the manifest's run,
r37 and r23). For releases 1.1 and 1.2 the views' folder must be given,
because the default (``build/handoff/shavano_mir/``) holds release 2.0's
views in the working checkout. The decap figures need ``make decap-cells``
first. The figures of release 1.1 were printed with ``python3
scripts/integration_figures <views> --signoff <sign-off folder> --run r36
--signoff-run r37``. The manifest of the views that they were read from
names run r36 and the SHA-256 of its database, which is
``4888c4d19ec0936df4714d3d780603ba222bcbc7b6943cb5685377ad4fb546a5``. The
views that run r49 rebuilt in both release trees name the same run and
SHA-256. Run on release 1.1's views and sign-off folder of run r49
(``--signoff-run r49``), the script prints the same figures as those given
here.

The script gives the outline, the notch and the pin groups of sections 2
and 3, the supply straps of section 4, the clock arrival and skew of
section 5, the added arrivals and budgets of section 6, the models' clock
tree delays and both comparisons of section 9, the decap and spare cells
of section 13 and the sign-off drop, clock arrival and power. The bump
grid and the reset rules come from the specification, the sign-off slacks
of section 1.2 from the report of run r37, the figures of sign-off run r24
from that run's report, and the scan chain lengths from the scan shift of
section 8. The decap counts were also checked against the routed DEF of
run r36.

The figures of release 2.0 in section 15 were printed with ``python3
scripts/integration_figures build/handoff/shavano_mir --signoff
build/signoff/shavano_mir_1100 --signoff-run r52 --previous
views/shavano_mir --previous-run r36``, with ``--decap-cells`` naming the
output of ``make decap-cells``. The built folder is given rather than
``views/shavano_mir_1100/`` because the script also reads the layout
sessions' files in its ``work/`` folder, and its models are identical to
the committed ones. Its manifest names run r52 and the database SHA-256
``737b78ca56e987fd5b6b0967e6b48b00d520c40b8c4f2f1864515bce499fa486``. The
script does not print the hold times, the earliest outputs, the minimum
period and the pin capacitances of section 15.1, which were read from the
committed models in the same way, at zero input slew and a 10 fF load. The
arrivals at TT, the power split and the drop of each rail come from the
sign-off report of run r52 and its ``power/instances.tsv``, and the leakage
of the standard cells from ``make leakage-report
LEAKAGE_STAGE=build/shavano_mir/eco`` in run r51.

The tables of the derivative in section 16 are written into this document
by one command in the checkout's root, once ``make handoff
LEVEL=shavano_mir_1k`` has written the derivative's views and its sign-off
run has ended (run r63 for the tables above):

::

    python3 scripts/integration_figures --design shavano_mir_1k --signoff-run r63 \
        --update doc/integration.rst

``--design`` names the level, and ``shavano_mir`` by default gives the
figures above. The script reads the derivative's views from
``build/handoff/shavano_mir_1k/``, with the run of their manifest, and its
sign-off from ``build/signoff/shavano_mir_1k``, whose run ``--signoff-run``
names. Power and drop come from the folder and run that ``--power`` and
``--power-run`` name, whose power and ir checks must have passed on the
sign-off's routed DEF, or from the sign-off folder when ``--power`` is left
out. Release 2.0 is read from the tree that ``make release-2.0`` builds
(its views of run r52 in ``build/release_2.0/build/handoff/shavano_mir/``
and its sources in ``build/release_2.0/src``) and from its sign-off in
``build/signoff/shavano_mir_1100`` (run r52), and ``--base-signoff`` and
``--base-signoff-run`` name another sign-off of it. Each table stands after
a comment line ``.. figures: shavano_mir_1k <table>`` and a blank line, and
the command replaces it in place. Without ``--update`` the script prints
the tables, and ``make integration-figures LEVEL=shavano_mir_1k
FIGURES_FLAGS="..."`` runs it with the same options. It ends with status 1
and leaves the document unchanged when an input, a marker or a passed power
check is missing, or when the power run read another routed DEF than the
sign-off.

When the derivative's layout is redone, its views, its sign-off and its
power run are made again, ``views/shavano_mir_1k/`` and its ``def.sha256``
are renewed, and the command is run with the new run names. The figures of
the outline, the pins, the bumps, the clock periods, the budgets and the
registers follow from the frozen floorplan, the limits and the sources, and
only the run names in those tables may change. The tables of the runs, the
power, the drop, the insertion, the port registers, the minimum period, the
closure, the delivered constraints, the models and the pin capacitance
follow the layout. The prose of section 16 gives none of their figures.

13 Changes from release 1.0
===========================

Release 1.1 replaces release 1.0 at the top as a drop-in. The changes
inside the block are:

- the epoch check in the RTL instead of an ECO (section 10)
- capture closes the two ``CTX_RETIRE`` windows of failover (specification
  6.1, ``doc/interface.rst`` section 2.4)
- the four context banks of group 0 are turned so that their clock pins
  face the rows below them (specification 12.2)
- 47 spare-cell islands of 14 cells each (specification 12.4)
- 140 pF of decap placed before routing (specification 13.1)
- clock trunks routed on M5 to M7 (specification 14)

13.1 What the top must redo
---------------------------

The timing models must be replaced and the top timed again. Their pins and
arcs are the same, but every port figure has moved (section 9.1). The
clock arrival at the block's registers is 13.2 ps earlier at SS and 7.2 ps
earlier at FF for ``core_clk``, and 6.0 ps and 5.5 ps earlier for
``ring_clk`` (section 5). A top that balances its clock tree against the
block's insertion must take the new model tree delays, and the larger
``ring_clk`` pin capacitance (3.88 fF), into its own tree.

The top's power budget must take the figures of run r37. The block draws
103.53 mW at TT on the sign-off workload, against 103.31 mW in release 1.0
(run r24), and leaks 2.65 mW (2.66 mW in run r24). The decap adds 0.43
uW of leakage at TT (section 13.4).

The queue manager must keep the ``CTX_RETIRE`` rule of release 1.1
(``doc/interface.rst`` section 2.4). Capture now tells a retire of a
taken-over context from one of the local controller's own contexts by the
edge at which it takes the beat. The queue manager must therefore present
no retire of its own contexts that can be taken at the first edge that
samples ``peer_fail`` high or later, and no retire of a taken-over context
after it has written FAILOVER_END. A retire of its own context taken
before that edge is sent to the peer if the sender takes it by the next
edge and is dropped otherwise. A retire of a taken-over context still held
when failover ends is dropped, because the end of failover empties the log.
In release 1.0 the rule asked for no retire of the queue manager's own
contexts once it had seen ``peer_fail`` rise, and none of taken-over
contexts after FAILOVER_END, until ``cap_ready`` had been high for four
cycles. Even so, a retire that capture had taken but not sent when
``peer_fail`` rose was applied to the mirror, and one still held when
FAILOVER_END acted was sent to the peer (review findings R4-1 and R4-2).
Both windows are closed in release 1.1, and the queue manager must be
checked against the new rule, which has no four-cycle wait.

13.2 What the top can keep
--------------------------

The floorplan of the top, the block's place and orientation, the pins, the
pin order, the bumps and the routing over the block are unchanged. The
abstract and the pin order file of run r36 are identical to those of
release 1.0, and the frozen check of run r37 compared the ports, pins,
pin order and outline of the database with the frame of release 1.0
(section 2). The port budgets and the reset rules are also unchanged.

13.3 Spare cells
----------------

Spare cells carry a later metal-only change of the block. One island is
placed on every point of a 24 um grid, centred on the core, that no SRAM
with its halo, pin channel or the notch covers. Run r36 has 47 islands and
658 cells, and no logic cell lies farther than 37.8 um from the centre of
its nearest island, as in run r31 (specification 12.4). The
table gives the cells of one island.

=================== ===== ==================================================
Cell                Count Use
=================== ===== ==================================================
INVx2               2     inversion, or a buffer as a pair
NAND2x1, NOR2x1     2, 2  gates, and with an inverter AND and OR
AOI21x1, OAI21x1    1, 1  and-or and or-and terms
AO22x1              1     2:1 multiplexer, with one inverter for the select
XOR2x1              1     compare and parity
SDFHx1              2     registers on ``core_clk``
TIELOx1             2     input ties, one for the gates and one for the flops
=================== ===== ==================================================

Every spare input is tied low and every output is left unconnected, so the
spare cells have no timing arc at the ports. The flops are sinks of the
``core_clk`` tree and stay outside the scan chains (section 8). A metal-only
change maps its logic onto the nearest island. It cuts each input that it
uses from the tie net and wires it to its new driver, and it wires each
used output to its loads. The cells and their places stay, so only the
metal and via masks of the block change, and a new register comes with its
clock already routed. Such a change keeps the outline, pins and pin order,
so the top would take a new GDS and new timing models and keep its
floorplan.

13.4 Decap
----------

Decap cells of the RVT library are placed after global routing and before
detailed routing, in the rows of the largest static drop at SS. The
target is the charge that the clock nets draw at each rising edge, 140 pF
at 35 mV of ripple (specification 13.1). The table gives the cells of run
r36, with the capacitance and leakage of each cell taken from the kit's
netlists (``make decap-cells``).

===================== ======= ============ =========== =========== ==============
Cell                  Count   Area (um2)   C TT (pF)   C SS (pF)   Leakage TT (uW)
===================== ======= ============ =========== =========== ==============
DECAPx10_ASAP7_75t_R  17,881  5,735.5      95.82       83.09       0.294
DECAPx6_ASAP7_75t_R   5,761   1,175.9      18.71       16.25       0.057
DECAPx4_ASAP7_75t_R   5,082   741.0        11.13       9.69        0.033
DECAPx2_ASAP7_75t_R   9,189   803.9        10.42       9.11        0.030
DECAPx1_ASAP7_75t_R   6,980   407.1        3.91        3.41        0.011
Total                 44,893  8,863.3      140.00      121.55      0.426
===================== ======= ============ =========== =========== ==============

The decap takes 14.5% of the area of the L, and its leakage is a
negligible share of the block's 2.65 mW (run r37). The top sees it only as
capacitance between the block's ``VDD`` and ``VSS`` pins. Release 1.0 had
no decap.

14 Changes in release 1.2
=========================

Release 1.2 is a metal-only change of release 1.1 (specification 18): the
same cells in the same places, decap and fill included, with only metal and
via masks changed. ``make release-1.2`` builds its database from commit
bba3681 in ``build/release_1.2/build/shavano_mir_metal/final`` (run r43)
and its views in ``build/release_1.2/build/handoff/shavano_mir_metal/``
(section 12). The abstract, pin order and timing models are committed in
``views/shavano_mir_metal/``.

14.1 What the top must redo
---------------------------

The top takes a new GDS. Its mask layers that differ from release 1.1 are
M1 to M7 and V1 to V6; M8, M9, V7 and V8 and every cell layer are unchanged
(``runs/r43_masks.rst``), so the change costs the metal and via masks up
to M7.

The timing models must be replaced. ``cap_data[5:4]``, which release 1.1
leaves unread, now have setup and hold arcs to ``core_clk``, and their pin
capacitance rises from the stub of release 1.1 to that of the wire to the
spare inverters 17 um and 30 um away. Every other arc moves only where a
changed net passes (``runs/r44_port_registers.rst`` gives the hold and
clock arrival of every port register against release 1.1).

Firmware tells the releases apart by a read of REVISION at ring address
0x08: release 1.2 answers 0x00000102 with status good, releases 1.0 and 1.1
answer status 3 and data 0. ID reads 0x4D495201 in every release.

The queue manager may name the owner in bits 5:4 of CPL_POSTED, CTX_RETIRE
and CPL_CONFIRM (``doc/interface.rst`` 2.4 and 3.1): 1 for an own context,
2 for a taken-over one. With the field at 0 the block follows the rule of
release 1.1 and its duties stay. With the owner named they reduce to one:
once it has written FAILOVER_END, the queue manager presents no update of a
context that it took over before that write. Bits 5:4 of every other beat
must be 0, because a first beat of another kind with bit 5 set is dropped
outside failover.

14.2 What the top can keep
--------------------------

The outline, pins, pin order, bumps, supply pins and the routing over the
block are those of release 1.1: the abstract and the pin order file of run
r43 are byte-identical to release 1.1's, and sign-off's frozen check
compared ports, pins, pin order, outline, the base layers and the clock tree
of the database with release 1.1's routed DEF, and every shape on M8, M9,
V7 and V8. The clock tree, and so the block's clock insertion, is
unchanged. 625 spare cells stay for a later change (``runs/r43_spare_cells.rst``).

15 Changes in release 2.0
=========================

Release 2.0 runs ``core_clk`` at 909 ps (1,100 MHz) with the function of
release 1.2 (specification 19). It is not a metal-only change. The block
was synthesized, placed and routed again in release 1.1's floorplan (run
r51), so its GDS, netlists, parasitics, constraints and timing models are
all new. ``ring_clk`` stays at 5.0 ns, and both clocks run at 10 ns in
the shift mode. The database and its sign-off are described in section
1.3.

15.1 What the top must redo
---------------------------

The top takes the new GDS, netlists and parasitics and times the block at
909 ps with the models of ``views/shavano_mir_1100/``. The ``core_rst_n``
wire is bounded to 909 ps (section 7).

The clock reaches the block's registers at other times than in release
1.1. The table gives the mean arrival in ps. The views' figure is the mean
over every flop, the spare flops included, on extracted parasitics as in
section 5. Sign-off and the views take the BUFx2 driver of the
constraints on the clock port, and the models count from an ideal edge at
the pin. Only sign-off gives a TT mean.

========== ====== ============ ========== =========== ========== ===========
Clock      Corner Sign-off r52 Views r52  Models r52  Views r36  Models r36
========== ====== ============ ========== =========== ========== ===========
core_clk   SS     264.4        264.7      256.8       251.4      243.5
core_clk   TT     204.3
core_clk   FF     171.5        171.1      167.4       164.3      160.6
ring_clk   SS     151.5        151.2      143.5       157.6      137.0
ring_clk   TT     119.3
ring_clk   FF     101.6        100.1      96.5        104.7      96.1
========== ====== ============ ========== =========== ========== ===========

The ``core_clk`` mean of the views is 13.3 ps later than in release 1.1 at
SS and 6.8 ps later at FF, and the ``ring_clk`` mean 6.4 ps and 4.6 ps
earlier. The 858 ``core_clk`` port registers of run r52 lie from 248.6 to
283.3 ps at SS (34.8 ps of skew, at most 18.6 ps off the mean) and from
159.0 to 188.2 ps at FF (29.2 ps, 17.1 ps), within the 45.5 ps of section
5. The 37 ``ring_clk`` port registers lie within 2.3 ps of each other. The
clock tree delay to the rising edge in the models is 236.1 to 284.6 ps at
SS, 181.9 to 222.9 ps at TT and 152.7 to 190.4 ps at FF for ``core_clk``,
and 140.1 to 147.5 ps, 109.2 to 116.5 ps and 92.7 to 101.0 ps for
``ring_clk``. A top that balances its clock tree against the block's
insertion must take these delays into its own tree.

The port budgets of section 6 stay the same in picoseconds and still
count from the mean arrival at the block's registers, so the block's own
share of every ``core_clk`` port path is 202 ps shorter. The delivered
constraints of run r52 (``build/handoff/shavano_mir/shavano_mir_func.sdc``)
add 264.7 ps (SS) and 171.1 ps (FF) for ``core_clk`` and 151.2 ps and
100.1 ps for ``ring_clk``, so that ``cap_data`` must arrive within
664.7 ps of the ``core_clk`` edge at the pin at SS (651.5 ps in release
1.1), and subtract the same arrivals from the output budgets. On the ECO
database of run r51 with the delivered parasitics, ``rpl_data[199]`` reads
+109.6 ps of setup with them and +117.7 ps with the block's own
constraints (+109.6 against -419.8 ps with the constraints that the
script wrote before the correction). The delivered input budgets read
up to 39 ps more setup than the block's own (``cap_data[0]``, +266.3
against +227.3 ps), and 32 ps less hold (+20.2 against +52.4 ps); the
cause of that difference was not traced.

Every model has 906 pins and 1,808 timing arcs in each corner. These are
the 1,804 arcs of release 1.1 and the setup and hold arcs of
``cap_data[5:4]``, as in release 1.2 (section 14.1). The table compares
the models of run r52 with those of release 1.1 (run r36), read as in
section 9.1 at zero input slew and a 10 fF load. It gives the largest
setup and hold time of each group of inputs and the largest late
clock-to-output time of each group of outputs, in ps.

=============== ================ ======== ======== ======== ========
Group           Figure           SS r36   SS r52   FF r36   FF r52
=============== ================ ======== ======== ======== ========
capture         setup            -47.2    -55.1    -65.5    -66.4
replay          setup            105.4    37.8     33.4     9.6
filter          setup            -67.2    -87.3    -73.8    -82.1
link transmit   setup            152.1    16.2     54.7     -25.0
link receive    setup            -1.2     -50.5    -39.6    -55.0
failure         setup            -7.1     -94.1    -13.4    -69.3
ring            setup            277.2    145.4    89.9     52.4
scan            setup            318.7    177.9    107.6    109.7
core reset      setup            -111.7   -91.7    -92.3    -84.3
ring reset      setup            164.6    179.9    56.5     64.0
capture         hold             170.2    193.7    133.4    136.6
replay          hold             158.4    139.1    115.5    103.5
filter          hold             183.8    201.8    135.7    145.0
link transmit   hold             160.7    153.8    121.1    119.5
link receive    hold             195.5    218.3    141.4    153.5
failure         hold             111.1    183.2    74.2     114.6
ring            hold             31.7     28.1     37.0     37.3
scan            hold             167.8    189.0    133.5    143.9
capture         clock-to-output  555.7    506.0    327.7    310.0
replay          clock-to-output  672.9    568.1    356.2    320.5
filter          clock-to-output  655.3    528.4    369.1    316.4
link transmit   clock-to-output  625.7    491.4    355.9    287.4
ring            clock-to-output  519.1    477.5    293.4    244.2
scan            clock-to-output  812.5    801.1    470.1    440.9
=============== ================ ======== ======== ======== ========

Every late clock-to-output time falls, and so does every setup time of the
data inputs except the scan inputs at FF (+2.1 ps). The setup times of the
resets rise by up to 20.0 ps. The hold times rise in five of the eight
groups, most of all at ``peer_fail`` (+72.1 ps at SS, +40.4 ps at FF). The
largest at FF, 153.5 ps at ``lrx_flit[122]``, stays 17.6 ps below the 171.1
ps at which the minimum budget of the constraints starts. The earliest
output change of a ``core_clk`` group moves from 371.5 to 347.8 ps at SS
and from 218.7 to 216.2 ps at FF (``ltx_flit``). The models give
``core_clk`` a minimum period of 854.8 ps at SS, 639.0 ps at TT and 548.8
ps at FF (1,015.2, 706.5 and 549.8 ps in release 1.1). Section 9 compares
the models with the block's own sign-off timing for release 1.1 only.

The table gives the pin capacitance of each group at SS in the models, in
fF, as a range where the group has more than one pin. The other corners
differ from SS by less than 1 fF.

=============== ========= ================ ================
Group           Direction Run r36          Run r52
=============== ========= ================ ================
capture         input     0.04 to 5.66     0.63 to 8.25
capture         output    3.07             11.29
replay          input     7.66             0.63
replay          output    0.16 to 21.07    0.18 to 23.99
filter          input     0.61 to 3.60     0.64 to 8.17
filter          output    0.28 to 7.49     5.42 to 6.25
link transmit   input     0.63             0.62
link transmit   output    0.68 to 25.10    1.03 to 24.63
link receive    input     0.56 to 11.80    0.57 to 12.15
failure         input     15.55            8.11
ring            input     2.16 to 14.17    5.71 to 14.67
ring            output    6.51 to 33.04    21.34 to 36.40
scan            input     1.13 to 15.96    1.26 to 12.87
scan            output    0.37 to 7.18     0.95 to 16.86
``core_clk``    input     1.37             1.34
``core_rst_n``  input     3.03             0.69
``ring_clk``    input     3.88             1.31
``ring_rst_n``  input     0.71             2.24
=============== ========= ================ ================

The smallest capture input of release 1.1 is the stub of ``cap_data[5:4]``,
which releases 1.2 and 2.0 connect (section 14.1). The models index their
clock-to-output tables by the total load on the pin, its own capacitance
included, so the top's load comes on top of up to 36.40 fF
(``ring_out_data[10]``). The 10 fF readings above serve only to compare the
releases.

The top's power budget must take the figures of run r52. The table gives
them at TT on the sign-off workload, with both clocks at their functional
periods, beside those of release 1.1 (run r37), in mW.

==================== ================ ================
Figure               Release 1.1 r37  Release 2.0 r52
==================== ================ ================
Total                103.53           126.18
SRAM macros          93.52            113.82
Clock network        3.18             4.02
Leakage              2.65             2.67
==================== ================ ================

The SRAMs are counted with the powers of the grade's limits file, those of
release 1.1 scaled by 1,100 / 900 (specification 19.6), and sign-off notes
that their power, and so the totals and the drop, are estimates. The SRAMs
leak 2.58 mW of the 2.67 mW. The standard cells alone leak 0.5352 mW at SS,
0.0700 mW at TT and 0.0431 mW at FF, as ``make leakage-report`` reads them
on the ECO stage of run r51 without the workload's activity. Under the
workload sign-off reads 0.087 mW for them at TT.

Static drop at sign-off is 1.57% of the supply (11.0 mV) on ``VSS``, at
the replay bank ``u_sender.g_replay[1].u_bank.u_ram``, and 1.04% (7.3 mV)
on ``VDD``, within the limit of 3% (run r52). Release 1.1 had 1.29%
(9.0 mV, run r37).

The physical netlist of run r52 holds 4,001 taps, 44,552 decap cells and
the fill. The decap gives 140.00 pF between ``VDD`` and ``VSS`` at TT and
121.54 pF at SS, takes 8,854.3 um2 and leaks 0.426 uW at TT (``make
decap-cells``), which meets the target of section 13.4. The 860 spare
cells stand in 53 islands, 47 on the grid of section 13.3 and six beside
the pin groups (``runs/r51_grade_closure.rst``, section 7).

15.2 What the top can keep
--------------------------

The floorplan of the top, the block's place and orientation, the bumps,
the supply pins and the routing over the block are those of release 1.1.
The abstract and the pin order file of run r52 are byte-identical to
release 1.1's, obstructions included, and the frozen check of run r52
found no change of the ports, pins, pin order or outline against the
frame of release 1.0 (section 2). The port budgets in picoseconds and the
reset rules stay. Firmware sees release 1.2 (section 14.1), so REVISION
reads 0x00000102 and the owner field applies. The scan chain lengths of
section 8 have not been measured on this database.

16 Derivative with 1,024 contexts
=================================

``shavano_mir_1k`` mirrors 1,024 contexts, where ``shavano_mir`` mirrors
768 (specification 20). Both blocks are built from the sources of release
3.0, which keep the function of release 1.2 and add the CAPACITY register
and the receiver's range check. The derivative is a level of its own, with
its own outline, floorplan, bumps and views, and is placed at the chip top
beside the same link adapter. Its ports, clocks, modes and resets are those
of the 768 block, and sections 2 to 11 hold for it except where this
section differs. It is compared here with release 2.0 (section 15), whose
views are committed in ``views/shavano_mir_1100/``.

The tables of this section are written by ``scripts/integration_figures``
from the views and sign-off folders named in section 12. Every table names
the run of each figure in a column or a heading. The table gives the runs,
their folders and their results.

.. figures: shavano_mir_1k sources

======================= === =========================================== =========================================== ===========================================
Source                  Run Folder                                      Result                                      Database
======================= === =========================================== =========================================== ===========================================
shavano_mir_1k views    r62 build/handoff/shavano_mir_1k                five views equal to views/shavano_mir_1k/   odb 1571bc7ad664
shavano_mir_1k sign-off r63 build/signoff/shavano_mir_1k                PASS                                        DEF as in views/shavano_mir_1k/def.sha256
shavano_mir views       r52 build/release_2.0/build/handoff/shavano_mir five views equal to views/shavano_mir_1100/ odb 737b78ca56e9
shavano_mir sign-off    r52 build/signoff/shavano_mir_1100              PASS                                        DEF as in views/shavano_mir_1100/def.sha256
======================= === =========================================== =========================================== ===========================================

The views are those of the ECO stage in ``build/shavano_mir_1k/eco``,
written by ``make handoff LEVEL=shavano_mir_1k``. The abstract, the pin
order file and the three timing models are committed in
``views/shavano_mir_1k/`` (``views/README.rst``). The database is that of
run r62, whose hold repair replaced the first pass of run r57, and run r63
is its full sign-off.

16.1 Outline and pins
---------------------

The derivative keeps the shape of section 2 at a larger size: an L with
the north-east quarter notched for the link adapter and a width of twice
the height (specification 20.7). The outline was frozen with the RTL and
does not change in closure. The table compares the abstracts and the pin
order files of the two blocks.

.. figures: shavano_mir_1k outline

=========================================== ==================================== ====================================
Item                                        shavano_mir r52                      shavano_mir_1k r62
=========================================== ==================================== ====================================
Cell                                        ``shavano_mir``                      ``shavano_mir_1k``
Die (um)                                    403.92 x 201.96                      455.76 x 227.88
Notch (um)                                  (201.96, 100.98) to (403.92, 201.96) (227.88, 113.94) to (455.76, 227.88)
Area of the L (um2)                         61,181.8                             77,893.9
Signal pins                                 904                                  904
Pin or obstruction shapes over the notch    0                                    0
Pins on the south edge                      546                                  546
Pins on the north-facing notch edge         143                                  143
Pins on the east-facing notch edge          143                                  143
Pins on the west edge                       72                                   72
Pin names, layers and order along each edge                                      as in shavano_mir
=========================================== ==================================== ====================================

Every pin keeps its group, edge, layer and place in the order along its
edge, so the two pin order files list the same pins edge by edge at other
positions. The pins are spread over the longer edges, and their shapes are
those of section 3. The table gives the place of each group, counted along
its edge from the south or west end.

.. figures: shavano_mir_1k pins

==================== ==== ================== ===== ======= ==================================== =======================================
Group                Pins Edge               Layer Order   Along the edge, shavano_mir r52 (um) Along the edge, shavano_mir_1k r62 (um)
==================== ==== ================== ===== ======= ==================================== =======================================
replay               259  south              M5    1-259   x 186.972-253.980                    x 220.236-307.356
core clock and reset 2    south              M5    260-261 x 256.620-257.580                    x 310.044-311.100
filter               27   south              M5    262-288 x 258.540-283.596                    x 312.108-338.892
capture              258  south              M5    289-546 x 286.236-353.292                    x 341.484-405.132
link transmit        143  north-facing notch M5    1-143   x 206.172-281.724                    x 232.092-305.292
link receive         143  east-facing notch  M4    1-143   y 105.324-196.524                    y 118.284-222.444
failure              1    west               M4    1       y 89.244-89.244                      y 89.436-89.436
ring clock and reset 2    west               M4    2, 37   y 89.580-101.148                     y 90.108-114.300
ring                 34   west               M4    3-36    y 89.916-100.812                     y 90.780-113.580
scan                 35   west               M4    38-72   y 101.484-112.716                    y 114.972-138.444
==================== ==== ================== ===== ======= ==================================== =======================================

16.2 Supply and power
---------------------

The bumps follow the grid of section 4 over the derivative's outline. A pad
that overhangs the notch edge is kept where straps of its own rail run
under it, and it feeds only those, so some pads have fewer feed points
(specification 20.8). The table gives the pads of the bump lists of the
two sign-off configurations (``signoff/shavano_mir_power.toml`` and
``signoff/shavano_mir_1k_power.toml``) and the M9 supply pins of the
abstracts.

.. figures: shavano_mir_1k bumps

==== ================== ==== ====================== =========== ========= ===================== ==================
Rail Block              Pads Pads with fewer points Feed points M9 straps Strap centres, x (um) Strap tops, y (um)
==== ================== ==== ====================== =========== ========= ===================== ==================
VDD  shavano_mir r52    24   0                      360         24        19 to 379             201.48 or 99.98
VDD  shavano_mir_1k r62 28   2                      410         27        19 to 429             226.81 or 112.94
VSS  shavano_mir r52    18   5                      235         23        44 to 399             200.89 or 99.98
VSS  shavano_mir_1k r62 24   0                      360         27        44 to 454             226.81 or 112.94
==== ================== ==== ====================== =========== ========= ===================== ==================

The top's bump map and its grid over the block must follow the
derivative's list, because the pads cover the larger die on the same grid.

The table gives the power at TT on the sign-off workload, with both clocks
at their functional periods, split as sign-off reports it. The SRAMs are
counted with the powers of each block's limits, which the table also
gives. Release 2.0 takes those of release 1.1 scaled by 1,100 / 900
(section 15.1), so the totals differ by period and SRAM power as well as by
size. Sign-off notes that the SRAM power, and with it the totals and the
drop, are estimates.

.. figures: shavano_mir_1k power

=========================================== =============== ==================
Figure                                      shavano_mir r52 shavano_mir_1k r63
=========================================== =============== ==================
``core_clk`` period (ns)                    0.909           1.111
Total (mW)                                  126.18          141.49
SRAM macros (mW)                            113.82          128.78
Clock network (mW)                          4.02            4.33
Registers (mW)                              5.10            5.44
Other logic (mW)                            3.24            2.94
Leakage, in the above (mW)                  2.67            3.70
Each ``fakeram7_128x64`` in the limits (mW) 1.47            1.2
Each ``fakeram7_256x34`` in the limits (mW) 1.47            1.2
Each ``fakeram7_64x256`` in the limits (mW) 1.47            1.2
Each ``fakeram_256x128`` in the limits (mW) 3.06            2.5
=========================================== =============== ==================

Static drop was computed as in section 4, with the workload's activity and
each block's bumps as the only feeds. The table gives the drop on each
rail.

.. figures: shavano_mir_1k drop

==== ================== ======== ========= ========= =====================================
Rail Block              Drop (%) Drop (mV) Limit (%) Largest at
==== ================== ======== ========= ========= =====================================
VDD  shavano_mir r52    1.04     7.27      3         ``u_mirror.u_qp_bank.u_ram``
VDD  shavano_mir_1k r63 0.82     5.77      3         ``u_mirror.u_qp_bank.u_ram``
VSS  shavano_mir r52    1.57     11.00     3         ``u_sender.g_replay[1].u_bank.u_ram``
VSS  shavano_mir_1k r63 1.27     8.91      3         ``u_sender.g_replay[1].u_bank.u_ram``
==== ================== ======== ========= ========= =====================================

16.3 Clocks
-----------

The table gives the clock periods of the two blocks' limits. Only
``core_clk`` in the functional mode differs.

.. figures: shavano_mir_1k periods

============ ===== ================ ===================
Clock        Mode  shavano_mir (ns) shavano_mir_1k (ns)
============ ===== ================ ===================
``core_clk`` func  0.909            1.111
``ring_clk`` func  5                5
``core_clk`` shift 10               10
``ring_clk`` shift 10               10
============ ===== ================ ===================

The clock trees are built as in section 5. The table gives the clock
insertion at each corner in ps, in three forms. Sign-off gives the mean
arrival at the registers with the BUFx2 driver of the constraints on the
clock port. The views give the same mean, measured as in section 5 at SS
and FF only. The timing models give the range of clock tree delays,
counted from an ideal edge at the pin.

.. figures: shavano_mir_1k insertion

============ ====== ============ ============ ========= ========= ============== ==============
Clock        Corner Sign-off r52 Sign-off r63 Views r52 Views r62 Models r52     Models r62
============ ====== ============ ============ ========= ========= ============== ==============
``core_clk`` SS     264.4        286.1        264.7     285.9     236.1 to 284.6 259.6 to 304.6
``core_clk`` TT     204.3        221.6                            181.9 to 222.9 201.3 to 239.6
``core_clk`` FF     171.5        186.5        171.1     185.8     152.7 to 190.4 168.0 to 204.4
``ring_clk`` SS     151.5        167.2        151.2     165.7     140.1 to 147.5 154.1 to 161.9
``ring_clk`` TT     119.3        134.2                            109.2 to 116.5 123.3 to 129.8
``ring_clk`` FF     101.6        116.1        100.1     114.0     92.7 to 101.0  106.4 to 113.2
============ ====== ============ ============ ========= ========= ============== ==============

A top that balances its clock tree against the block's insertion must take
the derivative's own delays into its tree. The table gives the arrival at
the port registers, read from the views as in section 5, with the limit of
section 5 for each block's period.

.. figures: shavano_mir_1k port-registers

============ ====== === ====== ========= ========= ======== ======== ========= ============= ==========
Clock        Corner Run Flops  Mean (ps) Port regs Min (ps) Max (ps) Skew (ps) Off mean (ps) Limit (ps)
============ ====== === ====== ========= ========= ======== ======== ========= ============= ==========
``core_clk`` SS     r62 15,328 285.9     856       274.9    303.4    28.5      17.5          55.6
``core_clk`` SS     r52 13,220 264.7     858       248.6    283.3    34.8      18.6          45.5
``core_clk`` FF     r62 15,328 185.8     856       174.5    198.5    24.1      12.8          55.6
``core_clk`` FF     r52 13,220 171.1     858       159.0    188.2    29.2      17.1          45.5
``ring_clk`` SS     r62 163    165.7     37        164.1    166.1    2.1       1.6           250.0
``ring_clk`` SS     r52 163    151.2     37        150.5    151.4    1.0       0.7           250.0
``ring_clk`` FF     r62 163    114.0     37        111.4    115.4    3.9       2.5           250.0
``ring_clk`` FF     r52 163    100.1     37        98.4     100.7    2.3       1.7           250.0
============ ====== === ====== ========= ========= ======== ======== ========= ============= ==========

The timing models give a minimum period for each clock. The table gives it
beside each block's period.

.. figures: shavano_mir_1k minimum-period

============ ====== ======================= =============== ========================== ===============
Clock        Corner Period shavano_mir (ps) Models r52 (ps) Period shavano_mir_1k (ps) Models r62 (ps)
============ ====== ======================= =============== ========================== ===============
``core_clk`` SS     909.0                   854.8           1,111.0                    1,005.3
``core_clk`` TT     909.0                   639.0           1,111.0                    700.7
``core_clk`` FF     909.0                   548.8           1,111.0                    588.8
``ring_clk`` SS     5,000.0                 797.6           5,000.0                    912.1
``ring_clk`` TT     5,000.0                 539.9           5,000.0                    614.7
``ring_clk`` FF     5,000.0                 403.1           5,000.0                    450.5
============ ====== ======================= =============== ========================== ===============

The table gives the slacks and skews of each block's sign-off at its own
period.

.. figures: shavano_mir_1k closure

=========================== =============== ==================
Figure                      shavano_mir r52 shavano_mir_1k r63
=========================== =============== ==================
``core_clk`` period (ns)    0.909           1.111
Setup slack, func, SS (ps)  +68.8           +120.8
Hold slack, func, FF (ps)   +4.7            +11.8
Setup slack, shift, SS (ps) +706.0          +760.1
Clock skew (ps)             38.2            34.2
Port register skew (ps)     18.3            17.3
Clock slew (ps)             27.6            28.7
=========================== =============== ==================

16.4 Port budgets
-----------------

The derivative has the port budgets of the 768 block in both modes, and
they count from the mean clock arrival at the block's registers, as
section 6 gives. The table gives them from the derivative's limits and
sign-off configuration, with a column that compares each with release
2.0's.

.. figures: shavano_mir_1k budgets

============== ===== ========== =========== ==============
Ports          Mode  Input (ns) Output (ns) In shavano_mir
============== ===== ========== =========== ==============
``cap_*``      func  0 to 0.4   0 to 0.4    same
``rpl_*``      func  0 to 0.4   0 to 0.4    same
``flt_*``      func  0 to 0.4   0 to 0.4    same
``ltx_*``      func  0 to 0.45  0 to 0.45   same
``lrx_*``      func  0 to 0.45              same
``peer_fail``  func  0 to 0.55              same
``ring_in_*``  func  0 to 2.25              same
``ring_out_*`` func             0 to 2.25   same
``scan_*``     func  0 to 0.1   0 to 0.1    same
every port     shift 0 to 2     0 to 2      same
============== ===== ========== =========== ==============

The delivered constraints (``shavano_mir_1k_func.sdc`` and
``shavano_mir_1k_shift.sdc`` in ``build/handoff/shavano_mir_1k/``) count
each budget from the clock edge at the block's clock pin, by the rule of
section 6 that release 2.0 follows. The mean arrival of the views is added
to an input budget and subtracted from an output budget, at SS for the
maximum and at FF for the minimum. The table gives the delivered delays of
the functional mode for each group, in ps. The last column tells whether
every port of the group follows the rule.

.. figures: shavano_mir_1k delivered

============== ============ === ============== ============== =============== =============== ==============
Ports          Clock        Run Input min (ps) Input max (ps) Output min (ps) Output max (ps) Section 6 rule
============== ============ === ============== ============== =============== =============== ==============
``cap_*``      ``core_clk`` r62 185.8          685.9          -185.8          114.1           met
``cap_*``      ``core_clk`` r52 171.1          664.7          -171.1          135.3           met
``rpl_*``      ``core_clk`` r62 185.8          685.9          -185.8          114.1           met
``rpl_*``      ``core_clk`` r52 171.1          664.7          -171.1          135.3           met
``flt_*``      ``core_clk`` r62 185.8          685.9          -185.8          114.1           met
``flt_*``      ``core_clk`` r52 171.1          664.7          -171.1          135.3           met
``ltx_*``      ``core_clk`` r62 185.8          735.9          -185.8          164.1           met
``ltx_*``      ``core_clk`` r52 171.1          714.7          -171.1          185.3           met
``lrx_*``      ``core_clk`` r62 185.8          735.9                                          met
``lrx_*``      ``core_clk`` r52 171.1          714.7                                          met
``peer_fail``  ``core_clk`` r62 185.8          835.9                                          met
``peer_fail``  ``core_clk`` r52 171.1          814.7                                          met
``ring_in_*``  ``ring_clk`` r62 114.0          2,415.7                                        met
``ring_in_*``  ``ring_clk`` r52 100.1          2,401.2                                        met
``ring_out_*`` ``ring_clk`` r62                               -114.0          2,084.3         met
``ring_out_*`` ``ring_clk`` r52                               -100.1          2,098.8         met
``scan_*``     ``core_clk`` r62 185.8          385.9          -185.8          -185.9          met
``scan_*``     ``core_clk`` r52 171.1          364.7          -171.1          -164.7          met
``scan_*``     ``ring_clk`` r62 114.0          265.7          -114.0          -65.7           met
``scan_*``     ``ring_clk`` r52 100.1          251.2          -100.1          -51.2           met
============== ============ === ============== ============== =============== =============== ==============

16.5 Resets
-----------

The resets behave as section 7 gives, at both sizes. Each reset wire is
bounded to one period of its own clock without clock insertion and has no
hold check, so the bound on ``core_rst_n`` is the derivative's
``core_clk`` period of section 16.3. The timing models give each reset a
setup arc to its clock and no hold arc (section 16.7).

16.6 CAPACITY and REVISION
--------------------------

Every block built from the sources of release 3.0 has a new REVISION and
the read-only CAPACITY register, which reads ``CTX_ENTRIES``, the number of
contexts that the block mirrors (``doc/interface.rst``, section 4.2).
Release 2.0 has no CAPACITY and answers a read of its address with status
3 and data 0. The table gives both registers as the RTL package and each
block's design description set them, for release 2.0, for the 768 block
built from these sources and for the derivative.

.. figures: shavano_mir_1k registers

======== ======= =========== =========== ==============
Register Address release 2.0 shavano_mir shavano_mir_1k
======== ======= =========== =========== ==============
REVISION 0x08    0x0102      0x0103      0x0103
CAPACITY 0x09    no register 768         1,024
======== ======= =========== =========== ==============

The ring software must read CAPACITY on both dies of a drive before it
enables mirroring and must not enable it when the two differ, because a
peer record past the local size is dropped and counted as a protocol error
(counter 8). A status 3 answer at CAPACITY's address comes from release 2.0
or an earlier release, each of which mirrors 768 contexts. Context indices
run from 0 to CAPACITY - 1, so software that serves both sizes must take
the size of its context tables from CAPACITY. The owner field keeps the
rules of section 14.1.

16.7 Timing models
------------------

The models of both blocks have the same pins and arcs. The table compares
them, read as in section 15.1 at zero input slew and a 10 fF load. It gives
the largest setup and hold time of each group of inputs and the largest
late clock-to-output time of each group of outputs, in ps.

.. figures: shavano_mir_1k models

============= =============== ====== ====== ====== ======
Group         Figure          SS r52 SS r62 FF r52 FF r62
============= =============== ====== ====== ====== ======
capture       setup           -55.1  -45.0  -66.4  -70.8
replay        setup           37.8   143.1  9.6    76.9
filter        setup           -87.3  -71.4  -82.1  -83.7
link transmit setup           16.2   127.3  -25.0  61.7
link receive  setup           -50.5  -19.8  -55.0  -38.9
failure       setup           -94.1  -16.8  -69.3  -29.6
ring          setup           145.4  140.2  52.4   42.1
scan          setup           177.9  257.1  109.7  112.4
core reset    setup           -91.7  -82.9  -84.3  -81.8
ring reset    setup           179.9  165.9  64.0   57.7
capture       hold            193.7  189.3  136.6  142.7
replay        hold            139.1  217.1  103.5  153.5
filter        hold            201.8  191.0  145.0  143.5
link transmit hold            153.8  136.0  119.5  111.2
link receive  hold            218.3  233.6  153.5  159.2
failure       hold            183.2  116.9  114.6  88.4
ring          hold            28.1   80.4   37.3   64.0
scan          hold            189.0  233.3  143.9  156.8
capture       clock-to-output 506.0  645.6  310.0  382.0
replay        clock-to-output 568.1  669.3  320.5  403.4
filter        clock-to-output 528.4  671.2  316.4  393.4
link transmit clock-to-output 491.4  655.7  287.4  361.3
ring          clock-to-output 477.5  579.8  244.2  306.7
scan          clock-to-output 801.1  776.7  440.9  450.1
every port    pins            906    906    906    906
every port    timing arcs     1,808  1,808  1,808  1,808
============= =============== ====== ====== ====== ======

The table gives the pin capacitance of each group at SS in the models, in
fF, as a range where the group has more than one pin. The top's load comes
on top of it, as section 15.1 gives.

.. figures: shavano_mir_1k capacitance

============== ========= =============== ==================
Group          Direction shavano_mir r52 shavano_mir_1k r62
============== ========= =============== ==================
capture        input     0.63 to 8.25    0.62 to 2.91
capture        output    11.29           8.35
replay         input     0.63            4.50
replay         output    0.18 to 23.99   0.15 to 27.83
filter         input     0.64 to 8.17    0.62 to 3.62
filter         output    5.42 to 6.25    0.13 to 12.07
link transmit  input     0.62            0.63
link transmit  output    1.03 to 24.63   0.13 to 32.82
link receive   input     0.57 to 12.15   0.56 to 21.03
failure        input     8.11            9.40
ring           input     5.71 to 14.67   5.65 to 18.35
ring           output    21.34 to 36.40  5.73 to 28.48
scan           input     1.26 to 12.87   3.37 to 12.51
scan           output    0.95 to 16.86   0.13 to 2.99
``core_clk``   input     1.34            1.38
``core_rst_n`` input     0.69            0.73
``ring_clk``   input     1.31            1.31
``ring_rst_n`` input     2.24            0.71
============== ========= =============== ==================

16.8 Swapping the blocks
------------------------

Either block can take the other's place at the chip top, with the changes
below in both directions. The table lists them.

================== ==========================================================================
Item               Change at the top
================== ==========================================================================
Cell and instance  The master changes between ``shavano_mir`` and ``shavano_mir_1k`` in the
                   netlist, the floorplan and the lists of abstracts, GDS and timing models.
                   The top may keep its instance name. A top that renames the instance must
                   also change every path through it in its constraints and scripts. Unit
                   instance names inside the block are the same at both sizes
                   (specification 20).
Outline            The derivative needs a larger place, and its notch moves with its size
                   (section 16.1). The top's floorplan, the link adapter's place in the notch
                   and the blockages around the block must be redone.
Pins               The pins keep their groups, edges, layers and order, so the top keeps its
                   bus order, but every route to a pin must be redone to the new positions.
Bumps and supply   The bump map, the top's grid to the block's M9 straps, its power budget
                   and its share of the drop follow the block that is placed (section 16.2).
Views              ``views/shavano_mir_1k/`` and ``build/handoff/shavano_mir_1k/`` (GDS,
                   netlists, parasitics, constraints and manifest) replace
                   ``views/shavano_mir_1100/`` and release 2.0's hand-off folder, or the
                   reverse. Every file name carries the cell name.
Constraints        The delivered constraints of the block that is placed replace the other's
                   (section 16.4). A top that writes its own must count the budgets of section
                   6 from that block's mean arrivals (section 16.3).
Timing closure     Each block is signed off at its own ``core_clk`` period only (section
                   16.3). A top that places the derivative must run ``core_clk`` at its
                   period or slower and time the ports with its models (section 16.7), and a
                   top that goes back to release 2.0 must close at the shorter period again.
                   The block's cycle counts are the same at both sizes, so the update and
                   link rates follow the clock.
Ring software      The software must take the size from CAPACITY and tell the releases apart
                   by REVISION (section 16.6).
Scan               The derivative has the 17 chains and the scan ports of section 8, and its
                   ``core_clk`` chains are longer (specification 20.9), so the test program
                   changes.
================== ==========================================================================

17 Changes in release 3.1
=========================

Release 3.1 builds both blocks from sources that mend three defects of
release 3.0's RTL at both sizes (design review, DR-27 to DR-29). Each block
was synthesized, placed and routed again in its own outline (runs r75 and
r76), so its GDS, netlists, parasitics, constraints and timing models are
new. The outlines, pins, pin order and abstracts are those of release 2.0
(``shavano_mir``, 909 ps) and release 3.0 (``shavano_mir_1k``, 1.111 ns),
and the committed views in ``views/shavano_mir_1100/`` and
``views/shavano_mir_1k/`` are release 3.1's. The tables of sections 15
and 16 were written from the databases of releases 2.0 and 3.0 and are not
written again for release 3.1.

17.1 What the top must redo
---------------------------

The top takes the new GDS, netlists, parasitics and delivered constraints
of the block that it places and times it with the new models. It keeps its
floorplan, pin routes, bumps and blockages. The table gives the block's
sign-off figures of release 3.1 (run r79 with ``--record`` for the slacks
and power, and the full runs of ``make signoff``, run r80, for the rest).

================================= ====================== ======================
Figure                            ``shavano_mir``        ``shavano_mir_1k``
================================= ====================== ======================
``core_clk`` period               909 ps                 1.111 ns
Setup slack at SS                 +70.8 ps               +105.7 ps
Hold slack at FF                  +11.5 ps               +12.8 ps
Port register skew, core, SS      15.2 ps                18.2 ps
Port register skew, ring, SS      2.0 ps                 4.7 ps
Clock slew at registers, TT       23.3 ps                22.0 ps
Power on the sign-off workload    125.95 mW              141.57 mW
Static drop, worst rail           1.57% (11.0 mV)        1.28% (8.9 mV)
================================= ====================== ======================

17.2 What the queue manager sees
--------------------------------

The block's ports, registers and REVISION values are unchanged, so
firmware can't tell release 3.1 from releases 2.0 and 3.0 by a register.
Three outcomes at the ports change, as ``doc/interface.rst`` gives them:

- Taken-over CTX_RETIRE beats that capture holds in DRAIN are applied in
  WAIT_FILTER, one every four cycles, and the walk starts after them, so
  none of those contexts is replayed. With four held retires the bench's
  ``drain_retires`` run sees ``flt_req_ready`` rise at edge n + 281 and the
  first replay beat at n + 288, against n + 261 and n + 268 on release
  3.0's RTL (interface 2.4, 5.1 M2).
- After FAILOVER_END the replay port sends only what was presented: a
  record whose first beat was on ``rpl_data`` with ``rpl_valid`` high is
  completed, and nothing else follows (interface 5.4 O8).
- The completion log no longer loses an insert or revives a removed key
  when an insert meets a relocation read (specification 7.2).

The log's overflow under sustained churn at 768 live entries is unchanged
from release 3.0 and is a listed miss (specification 7.4).
