.. ============================================================================
.. r68_release_3_0.rst : make signoff of release 3.0 in one piece, run r68
.. ============================================================================

=====================================================
Run r68: make signoff of release 3.0 in one piece
=====================================================

1 Result
========

Run r68 is ``make signoff`` in a fresh clone of commit e2e616d with an
empty build folder, beside the locked limits, at eight threads. It is one
call of make, from 22:28 to 01:21 UTC (2 h 52 min), which ended with exit
0. It built releases 1.1, 1.2 and 2.0 from their commits and the derivative
``shavano_mir_1k`` in the clone, checked every routed DEF against its
committed checksum, ran the four full sign-offs one after another and then
the project checks of each release. Commit e2e616d is release 3.0.

The build matched all six checksums.

=============================================== =================================
DEF                                             Result
=============================================== =================================
release 1.1, ``shavano_mir/eco``                OK (``views/shavano_mir``)
release 1.2, 1.1's ``shavano_mir/eco`` again    OK
release 1.2, ``shavano_mir_metal/final``        OK (``views/shavano_mir_metal``)
release 2.0, ``make grade`` in its tree         OK, pins equal to release 1.1's
release 2.0, ``make release-2.0``               OK (``views/shavano_mir_1100``)
derivative, ``shavano_mir_1k/eco``              OK (``views/shavano_mir_1k``)
=============================================== =================================

Each configuration gave SIGNOFF PASS, with the lock, rebuilt and record
checks passing (record 19 of 19 against ``runs/signoff.csv``). The table
gives the main figures, read from each run's ``report.json``.

=========================== ============ ============ =========== ========= ========= =========
Configuration               Checks       Setup at SS  Hold at FF  Power     Drop      Mutants
=========================== ============ ============ =========== ========= ========= =========
``shavano_mir`` (1.1)       31 passed    +120.3 ps    +11.0 ps    103.53 mW 1.29%     29 of 30
``shavano_mir_metal_eco``   31 passed    +113.4 ps    +10.8 ps    103.53 mW 1.29%     29 of 30
(1.2)
``shavano_mir_1100`` (2.0)  31 passed    +68.8 ps     +4.7 ps     126.18 mW 1.57%     29 of 30
``shavano_mir_1k`` (3.0)    30 passed    +120.8 ps    +11.8 ps    141.49 mW 1.27%     27 of 30
=========================== ============ ============ =========== ========= ========= =========

Not applicable were antenna, levels and faults in every configuration, and
frozen for the derivative, which has no earlier frame. Every control
mutant of the four draws was caught (20 of 20). The derivative's survivors
are mutants 17 (``u_mirror.bus_qp_write`` held at 1 at the queue-pointer
bank's ``we_in``), 20 (``load0_take``) and 23 (lost reset of
``u_mirror.bus_confirm``), the figure of run r63. The three releases of the
768 block leave mutant 17 alone.

2 Project checks
================

The project checks ran after the four sign-offs in the same call, each in
its release's tree, and all passed.

=============== ===========================================================================
Release         Checks
=============== ===========================================================================
1.1             floorplan and scan check, SRAM supply vias, measured targets (8 items,
                SLVT 2.76%), scan shift (17 chains, longest 818 flops, 13,237 flops
                shifted), four-state reset runs (three seeds and one random start)
1.2             metal-only checks of release 1.2 and release 1.1's DEF checksum again
2.0             as 1.1 (SLVT 3.77%, chains of 819 to 820 flops, 13,273 flops stitched)
3.0             as 1.1 (SLVT 3.36%, 28 macros, chains of 950 to 951 flops, 15,371 flops
                stitched, 116 spare flops apart)
=============== ===========================================================================

3 Conditions
============

The clone lay in ``/work/rel3``, beside the locked limits, so the lock check
compared each configuration's limits with them. Run r67 had no lock beside
its clone. CI (run r70) ran in another clone in the first 15 minutes, and
the equivalence proofs of run r69 ran beside the whole call with up to four
cores. Neither shares a file with the clone, and the layouts repeat at a
fixed thread count, which the six checksums confirm.

4 Release bars
==============

Run r72 is ``signoff run --release`` of the derivative's configuration on
this build, in the same clone, after the call ended (01:25 to 02:05 UTC):
SIGNOFF PASS, 30 passed, not applicable frozen, antenna, levels and
faults, nothing pending, with the figures of section 1 and mutants 27 of
30. The release-bar runs of releases 1.1, 1.2 and 2.0 (runs r39, r46 and
r53) were not repeated on this build, whose DEFs equal theirs.
