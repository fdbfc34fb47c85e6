.. ============================================================================
.. r57_route_1k.rst : routed pass of the 1,024-context block, run r57
.. ============================================================================

==================================================
Run r57: routed pass of the 1,024-context block
==================================================

1 Result
========

Run r57 takes ``shavano_mir_1k`` from the first placement (run r56, formerly
called k1) through the clock tree, global and detailed routing, fill and the
ECO stage to GDS with ``make eco LEVEL=shavano_mir_1k``. The ECO database is
``build/shavano_mir_1k/eco/shavano_mir_1k.def``, whose hash is kept in
``views/shavano_mir_1k/def.sha256``. Two layout runs were made. The first
stopped once at global route and then routed with 4 router violations. The
second carries both fixes of section 2 and is the database of this record.
After main was merged (the top declared by literal name, MIR_LEVEL_1K), the
flow was run again from synthesis and gave the same ECO DEF, hash for hash,
so every figure here holds for the merged tree.

The figures of the sign-off checks are given in Table 1. Each ran with
``--only`` and an output folder of its own.

================================  ================================================  ==================
Figure                            Run r57                                           Sign-off folder
================================  ================================================  ==================
Setup at SS, func                 +85.3 ps (``u_walker.rpl_data[72]``)              ``k_timing``
Hold at FF, func and shift        +12.1 ps (``u_sender.skid_head_flit_q[76]/SI``)   ``k_timing``
Scan shift setup at SS            +724.1 ps                                         ``k_timing``
Clock skew, clock slew at TT      37.9 ps, 28.6 ps (limit 60 ps)                    ``k_timing``
Port register skew at SS          16.5 ps from the mean (limit 55.6 ps)             ``k_timing``
Timing, clocks, electrical        all 8 checks pass                                 ``k_timing``
Routing, LVS                      pass, 0 router violations, 0 opens and shorts     ``k_route``
DRC                               pass on 212 of 1,058 windows                      ``k_route``
Antenna                           not applicable (no antenna rules in the kit)      ``k_route``
Rebuilt views                     5 of 5                                            ``k_rebuilt``
Power, IR drop                    stopped on the limits (section 5)                 ``k_power``
Signal wire                       1,167,150 um, 902,030 vias                        ``k_route``
================================  ================================================  ==================

The sign-off folders lie under ``build/signoff/``. ``runs/r57_timing.rst``
gives the worst paths and the setup and hold of every endpoint class, ports
included (``make timing-excerpt TIMING_RUN=r57
TIMING_SIGNOFF=build/signoff/k_timing``). The worst hold by class is 12.1 ps
in the sender, 14.0 ps at input ports and 66.8 ps at output ports, and the
worst setup outside the walker is 125.7 ps in the filter.
``runs/r57_layout_1k.png`` shows the ECO database (``make picture-layout``
with ``LAYOUT_PICTURE_DEF`` set to it).

2 Causes and fixes
==================

2.1 Port reference of ring_clk
------------------------------

The first global route stopped in its reports on the port reference check:

::

  ring_clk  slow       191.10    191.74   -0.63  u_regs.u_ring.in_data[10]$_DFF_P_/CLK
  ring_clk  fast       124.69    126.21   -1.52  u_regs.u_ring.in_data[10]$_DFF_P_/CLK
  FAULT ring_clk counts its ports from u_regs.u_ring.in_data[10]$_DFF_P_/CLK, -1.5 ps from the mean at fast

The mean arrival of the 163 ring_clk registers did not move between the
reading of the constraints and the reports, so no repair caused this. The
tree arrives in two groups, 128 registers 2 to 5 ps before the mean and the
32 ``access_data`` registers behind their clock gate 11 to 13 ps after it,
and no register lies within 1 ps of the mean at both corners. Sign-off picks
its reference by the same rule, and the ring ports have budgets of 2.25 ns,
so the 1k's ``PORT_REFERENCE_LIMIT`` is 2 ps. The 768 block keeps 1 ps.

2.2 Router violations at the notch edge
---------------------------------------

The first detailed route ended with 4 M4 spacing violations, each between
the ``rd_out[0]`` pin of an upper log bank and the notch obstruction:

::

  violation type: Metal Spacing
        srcs: net:_018068_ obstruction:
        bbox = (318.5280, 113.8800) - (318.6290, 113.9400) on Layer M4

The upper banks stood flush under the notch edge (top at 113.928 um against
113.940 um), and their turned ``rd_out[0]`` pins lay 0.060 um from the
obstruction, which counts as wide metal and needs 0.072 um. The macro plan
now places the upper banks 0.072 um lower before snapping to the M4 track
below, which puts their tops 0.108 um under the notch edge (within the
floorplan check's 0.2 um flush gap) and the pins 0.156 um away. The second
run routed with 0 violations. Placement moved from +26.1 to +23.4 ps with
the new bank positions.

3 Stages
========

Table 2 gives the flow's own slack at each stage of both runs, setup at SS
and hold at FF. Up to global route the parasitics are estimates, and from
detailed route on they are extracted.

========================  ==================  ==================
Stage                     First run (ps)      Second run (ps)
========================  ==================  ==================
Placement, ideal clocks   +26.1 / -6.5        +23.4 / -6.5
Clock tree                +121.4 / +15.0      +78.4 / +15.0
Global route              +101.2 / +15.0      +85.1 / +15.0
Detailed route, repaired  +114.2 / +15.0      +66.7 / +15.1
Final, ECO                not run             +66.7 / +15.1
Router violations         4                   0
========================  ==================  ==================

Global route of the second run ended without overflow after three extra
iterations. Its tightest spot was 121% of what detailed routing can fill at
(106.0, 161.9) um, in the north artery, and 4.5% of the die lay above 100%.
Detailed routing cleared all of it. The threshold plan swapped no cell,
because no path of its groups had less than 60 ps at global route.

Table 3 lists what the second run added. The ECO stage found nothing to
repair and added no cell.

====================================  ==================================
Item                                  Second run
====================================  ==================================
Clock buffers                         1,017, with 300 trunk nets on the
                                      double rule
Hold buffers, clock tree              2,174, and 2,428 scan inputs given
                                      a buffer of their own
Hold buffers, global route            2,738
Hold buffers, routed repair           2,484 (92 ends under the 15 ps
                                      margin at the start, +9.2 ps worst)
Decap                                 49,297 cells, 10,628.0 um2, 170 pF
Spare cells                           940 in 58 islands, 1.19% of cells
Cells, utilization                    79,080 cells, 54.90% of the L
SLVT share                            2.32% of the cell area
Static drop at SS (flow)              1.02% VDD, 1.05% VSS
====================================  ==================================

Utilization and the SLVT share come from ``make measure-targets
LEVEL=shavano_mir_1k``, which passed all 8 items (port skew 19.3 ps at both
corners against 55.6 ps). The drop is the finish stage's own estimate with
default activity, not a sign-off figure.

4 SRAM clock slew
=================

The eight banks of the north row are turned so that their clock pins face
the rows (DR-22). Sign-off's slew check leaves the 28 SRAM clock pins out,
so their slew was read from the sign-off run's own parasitics with ``make
sram-clock-slew LEVEL=shavano_mir_1k TIMING_SIGNOFF=build/signoff/k_timing``.
Table 4 gives the range in each bank group.

=====================================  =====  ============  ============
Bank group                             Banks  TT (ps)       SS (ps)
=====================================  =====  ============  ============
North row, groups 0 and 1 (turned)     8      19.8 to 20.9  26.3 to 27.3
South row, groups 2 and 3              8      19.5 to 21.7  26.0 to 28.4
Log, lower banks                       4      19.2 to 20.7  25.7 to 27.4
Log, upper banks                       4      23.3 to 26.2  30.0 to 32.7
Reservation and queue pointer          2      19.0 to 22.0  25.8 to 28.6
Replay                                 2      21.0 to 21.1  27.7 to 27.9
=====================================  =====  ============  ============

5 Open
======

- Power and IR drop were not judged. The first ``--only power,ir`` run
  stopped because the bench of that commit did not build on the 1k netlist
  (``tb/tb_shavano_mir.sv:76:15: Can't resolve module reference:
  'shavano_mir'``). With main merged, the bench follows ``MIR_TOP``, and the
  run in ``k_power`` now stops on the configuration instead:
  ``power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a
  power above zero``. ``signoff/shavano_mir_1k.limits.toml`` lists
  ``macro_mw`` for fakeram7_256x32, fakeram7_256x256 and fakeram_256x64,
  which the 1k does not hold. That file is locked, so it was left as it is.
- DRC ran on 212 of the die's 1,058 windows, as the deck draws them. The
  other windows were not checked.
- Equivalence was proven on the placed netlist. The routed netlist was not
  compared.
- The three repairs added about 7,400 hold buffers and 2,428 scan input
  buffers. The routed repair padded 2,363 ends while 92 missed the margin.
- The full sign-off run, with its size, grid, placement and record checks,
  was not made.
