.. ============================================================================
.. r52_signoff.rst : sign-off of release 2.0 at 909 ps, run r52
.. ============================================================================

==========================================
Run r52: sign-off of release 2.0 at 909 ps
==========================================

1 Result
========

Run r52 signs off the ECO database of run r51 (commit 66b8af1 with the flow
of the commits after it, ``views/shavano_mir_1100/def.sha256``) with
``signoff run signoff/shavano_mir_1100.toml -j 8 --record``, which renewed
``runs/signoff.csv``:

::

  SIGNOFF PASS shavano_mir_1100: 30 passed; not applicable: antenna, levels, faults, record

A run of the same database without ``--record`` and before the views were
committed passed the same checks but record, which then held no row of the
grade. The run with ``--release`` is given in section 5, and the clean
rebuild of all three releases is run r53 (``runs/r53_releases.rst``).

=================================== ======================================
Figure                              Run r52
=================================== ======================================
Setup at SS, func                   +68.8 ps (TT +166.2, FF +198.9)
Hold at FF, func and shift          +4.7 ps (``lrx_flit[105]`` to
                                    ``u_receiver.port_flit[105]``)
Scan shift setup at SS              +706.0 ps
Mean ``core_clk`` arrival           264.4 ps SS, 204.3 ps TT, 171.5 ps FF
Port register skew                  18.3 ps from the mean (limit 45.5)
Clock skew, clock slew              38.2 ps, 27.6 ps
Power at TT (workload)              126.18 mW, SRAMs 113.82, clock 4.02
Leakage at TT                       2.67 mW, SRAMs 2.58
Static drop                         1.57% (11.0 mV)
Router violations, DRC markers      0, 0
Frozen against release 1.0          4 of 4 (ports, pins, pin order,
                                    outline)
Rebuilt views                       5 of 5
Mutants, coverage                   29 of 30 and 20 of 20; 99.30% of
                                    lines, 98.64% of branches
Cells                               50,881 synthesized, 13,277
                                    registers, 64,288 placed
=================================== ======================================

``runs/r52_timing.rst`` gives the worst paths and the endpoints by class
(``make timing-excerpt TIMING_RUN=r52 TIMING_FLAGS=--no-reserve``).
The filter's SRAM-to-register cycle keeps 112.6 ps and is only recorded,
since the grade keeps no reserve on it (specification 19.5).
``runs/r52_layout.png`` shows the routed layout
(``make picture-layout``).

``runs/r52_worst.rst`` lists the 50 worst setup endpoints of sign-off with
their causes (``make signoff-worst``, ``scripts/signoff_worst``, which
re-times them from the run's own netlist and parasitics). 49 of them run
from the walker's entry 0 ``stored`` words through the SEC-DED decode and
the beat assembly into ``rpl_data`` (+68.8 to +80.9 ps, 14 to 15 cells),
and one from ``u_receiver.link_up`` to ``u_sender.resend_q``. Every one
lists skew as a cause, about 60 ps in the walker's group. Some 27 ps of it
is the 5% derate each way on the insertion, and most of the rest is the
capture side: the registers behind ``u_walker.u_out_gate`` come 15.8 ps
before the mean at global route, because that gate stands at ``rpl_ready``
(DR-18) and its tree starts there, while the entry groups come 3.0 to 5.3
ps after it (``global_route/reports/clock_groups.txt`` of run r51).

2 Flow against sign-off
=======================

``runs/r52_correlation.rst`` sets the flow's figures of the ECO stage on
its own extraction beside sign-off's, class by class
(``make grade-correlation``, ``scripts/grade_correlation``). Sign-off reads
setup 1 to 16 ps better than the flow in every class and 14.5 ps better for
the block (+68.8 against +54.3 ps). Hold agrees within 1.5 ps in every
register-to-register class and at the SRAMs, but not at the ports: input
ports read +4.7 ps in sign-off against +21.3 ps in the flow, and output
ports +55.3 against +23.4 ps. The port budgets count from the mean
arrival, which the flow's session and sign-off take each in their own way
at FF, and the cause was not traced further. 72 setup and 74 hold endpoints
fall in different classes on the two sides, because the two timers found
different worst paths to them.

Run r48's two hold buffers over the 320 ps slew limit at global route
belonged to that run's database. Run r51's global route left one
(``hold15303``, 348.5 ps), which the routed repair mended: the ECO stage's
design-rule report is empty, and sign-off's electrical check passed.

3 What the grade changes at the top
===================================

The views in ``views/shavano_mir_1100/`` hold the same pins and pin order as
release 1.1's (``make grade`` compares them). The period is 909 ps, the
mean ``core_clk`` arrival at SS is 264.4 ps (254.5 ps in release 1.1), the
power at TT under the workload 126.18 mW (103.53 mW) and the drop 1.57%
(1.29%). ``doc/integration.rst`` section 15 gives the changes for the top.
The constraints that ``make handoff`` delivers now subtract the mean
arrival from output budgets; the script that releases 1.1 and 1.2 used
added it (integration notes, section 6).

4 Open
======

- Hold at FF keeps +4.7 ps at the ``lrx_flit`` input registers in sign-off,
  where the flow kept its 15 ps margin. A flat top may read a few ps less
  (section 2).
- The ready enables were budgeted at the gates' clock pins and pass, but
  sign-off's tables were not split into that group; the flow's group is in
  ``runs/r51_timing.rst``.
- No gate-level simulation of the routed netlist at 909 ps outside
  sign-off's own gate-level check.

5 Release bars
==============

``signoff run signoff/shavano_mir_1100.toml -j 6 --release`` on the same
database and record is given in ``runs/r53_releases.rst``, section 2.
