.. ============================================================================
.. r67_release_3_0.rst : make signoff of release 3.0, run r67
.. ============================================================================

==========================================
Run r67: make signoff of release 3.0
==========================================

1 Result
========

Run r67 is ``make signoff`` in a fresh clone of commit 82cd7db, an
earlier commit of this work that did not land, with an
empty build folder, beside the locked limits, at eight threads. It built
releases 1.1, 1.2 and 2.0 from their commits and the derivative
``shavano_mir_1k`` in the clone, and every routed DEF matched its committed
checksum (six DEFs: 1.1, both of 1.2, 2.0 twice, and the derivative). It
then ran the four full sign-offs one after another.

============================ ================================== ===================================
Configuration                Sign-off in ``make signoff``       Main figures
============================ ================================== ===================================
``shavano_mir`` (1.1)        SIGNOFF PASS, 30 passed            setup +120.3 ps, hold +11.0 ps,
                                                                103.53 mW, mutants 29 of 30
``shavano_mir_metal_eco``    SIGNOFF PASS, 30 passed            setup +113.4 ps, hold +10.8 ps,
(1.2)                                                           103.53 mW, mutants 29 of 30
``shavano_mir_1100`` (2.0)   SIGNOFF PASS, 30 passed            setup +68.8 ps, hold +4.7 ps,
                                                                126.18 mW, mutants 29 of 30
``shavano_mir_1k`` (3.0)     failed: slack, power, ir           timed at 0.909 ns, not 1.111 ns
============================ ================================== ===================================

The lock check had no ``../shared/lock`` beside the clone and was not
applicable; the record check of each passed against ``runs/signoff.csv``.

2 The derivative's failure
==========================

The derivative's sign-off read the core period from the 768 block's design
description. The make file includes the flow's settings, which export
``MIR_DESIGN_FILE`` for the default level (``design.json``), and the
constraints take the period from that variable when it is set. Runs r63 and
r64 were started from a shell without it, where the constraints fall back
to the linked top's description. In ``make signoff`` the derivative was
therefore timed at 0.909 ns: setup missed by 81.2 ps at SS on the path that
has +120.8 ps at 1.111 ns, and power refused a workload run at 1.111 ns for
a mode signed off at 0.909 ns, which left ir without a power. Its other
checks passed as far as they ran. The make was stopped during the
derivative's last checks, so the project checks that ``make signoff`` runs
after the four sign-offs did not run in that call.

Commit 109e221 (also not landed; the make file of the landed history
holds the same fix) gives every sign-off run of the derivative in the make file
its own description (``DERIVATIVE_SIGNOFF``): ``make signoff``,
``make derivative-drc-seeds`` and the CI step ``bench-ci-1k``.

3 The derivative after the fix
==============================

The clone was fast-forwarded to 109e221, which changes no input of a
layout stage, and the derivative's sign-off was run there as ``make
signoff`` now runs it, with the project checks of all four releases as
``make signoff`` runs them after the sign-offs.

::

  SIGNOFF PASS shavano_mir_1k: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Setup +120.8 ps at SS and hold +11.8 ps at FF at 1.111 ns, 141.49 mW and
1.27% drop, the record check passing against ``runs/signoff.csv`` (the
figures of run r63). Mutants were 28 of 30: sign-off proved the lost reset
of ``u_mirror.bus_confirm`` equivalent this time, as in run r59 and unlike
runs r63 and r64. The project checks all passed: in release 1.1's tree the
floorplan check, SRAM supply vias, the measured targets (8 items), scan
shift (17 chains, longest 818 flops) and the reset checks; in release
1.2's its metal-only checks and the check of its release 1.1 DEF; in
release 2.0's the same as 1.1 (longest chain 820 flops); and for the
derivative the same (longest chain 951 flops, 8 measured items, three
four-state runs and one random start).

4 What was not run
==================

``make signoff`` was not run again in one piece from a fresh clone of
109e221 in this work, because the four sign-offs take about two and a half
hours. Release 3.0's one-piece run therefore stands open, with the runs
above in its place.
