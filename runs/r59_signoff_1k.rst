.. ============================================================================
.. r59_signoff_1k.rst : first full sign-off run of shavano_mir_1k
.. ============================================================================

==================================================
Run r59: first full sign-off of shavano_mir_1k
==================================================

1 Result
========

Run r59 is ``signoff run signoff/shavano_mir_1k.toml --record -j 8`` on the
derivative's ECO database of run r57, rebuilt in this checkout from
synthesis after the RTL freeze (commit 676e499) by ``make derivative``. The
routed DEF and the hand-off views equal those of run r57
(``views/shavano_mir_1k/def.sha256``, five views byte-identical). The run
ends in SIGNOFF FAIL: 27 checks pass, and power and ir stop before judging
anything.

::

    PASS  rebuilt      5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    ERROR power        0 of 1 items passed
            error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: ... synth_cells=59609 die_area_um2=1.0386e+05 ... period_ns=1.111
             setup_slack_ns=0.085269 hold_slack_ns=0.012061 timed_endpoints=68896
    SIGNOFF FAIL shavano_mir_1k (not signed off): 27 passed; failed: power, ir;
             not applicable: frozen, antenna, levels, faults, record

The table gives the main figures.

================================ ===============================================
Figure                           Run r59
================================ ===============================================
Setup at SS, 5% OCV, 33 ps       +85.3 ps (walker beat), filter +125.7 ps
Hold at FF, 8 ps                 +12.1 ps (sender scan input), input ports
                                 +14.0 ps, output ports +66.8 ps
Scan shift setup at SS           +724.1 ps
Clock skew, slew at TT           37.9 ps, 28.6 ps (limit 60 ps)
Port register skew at SS         16.5 ps core_clk (limit 55.6 ps), 1.7 ps ring_clk
Cells                            59,609 synthesized, 79,080 placed
Equivalence                      15,375 registers and 421 outputs equal to the
                                 synthesized netlist
Gate-level simulation            every run from three random starts and all ones
Mutants                          28 of 30, 20 of 20
Coverage                         99.31% of lines, 98.64% of branches
DRC                              0 violations in the windows drawn
Power and IR drop                not judged (section 2)
================================ ===============================================

The timing by endpoint class, ports included, is ``runs/r57_timing.rst``,
made from a ``--only timing`` run of the same database with the same
figures.

2 Power and IR drop
===================

The locked limits (``signoff/shavano_mir_1k.limits.toml``) give macro powers
for seven macro types, three of which (``fakeram7_256x32``,
``fakeram7_256x256`` and ``fakeram_256x64``) are not among the derivative's
28 macros (specification 20.2). Sign-off refuses a power for a macro that
the layout lacks, so both checks stop before any analysis. The limits file
can't be changed in this project, and the rows stand in ``signoff/pending``.

As a stand-in, the same checks ran once through a scratch configuration
(``build/scratch/shavano_mir_1k_drop.toml``, not committed) that includes a
copy of the limits without the three unused entries and everything else of
``signoff/shavano_mir_1k.toml``: the requirement's 2.5 mW for each
``fakeram_256x128`` and 1.2 mW for each other macro, the 1k's bump list, and
the workload run's activity. That run is not a sign-off.

::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    drop/VDD  0.82386 % (at most 3), 5.77 mV at u_mirror.u_qp_bank.u_ram
    drop/VSS  1.2744 % (at most 3), 8.92 mV at u_sender.g_replay[1].u_bank.u_ram
    total     141.7 mW on the run test=workload, mode func, corner TT (128.8 mW in macros)

3 Not checked
=============

DRC ran on the windows that the deck draws in one run, not on the whole
die. Sign-off's clock slew check leaves out the SRAM clock pins; their
slew by bank group is in ``runs/r57_route_1k.rst`` section 4. The output
ports' hold is read 12 to 20 ps lower by the flow than by sign-off
(specification 14). No gate-level simulation of the routed netlist was
made beyond sign-off's own.
