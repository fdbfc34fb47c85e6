.. ============================================================================
.. r53_releases.rst : clean rebuild and sign-off of releases 1.1, 1.2, 2.0
.. ============================================================================

==================================================================
Run r53: releases 1.1, 1.2 and 2.0 rebuilt and signed off, clean
==================================================================

1 Result
========

Run r53 is ``make signoff`` in a fresh clone of the project beside the
locked limits, with an empty build folder, at eight threads. The clone was
taken at commit 48f1106 and every database was built there
(``make release-1.1 release-1.2 grade``, 15 minutes). It was then
fast-forwarded to commit 86fcf42, which adds the sign-off record of run
r52 (``runs/signoff.csv``), records and documents and a correction of the
hand-off constraints' script; no input of a layout stage changed, so
``make signoff`` found every database up to date and rewrote only the
grade's delivered constraints before the three sign-off runs.

========================= ============================================= =========================
Release                   Database                                      Sign-off
========================= ============================================= =========================
1.1 (2c5d0f0)             ECO DEF equal to ``views/shavano_mir``        SIGNOFF PASS, 31 passed
                          (run r36)
1.2 (bba3681)             both DEFs equal to the committed checksums    SIGNOFF PASS, 31 passed
                          (runs r36 and r43)
2.0 (86fcf42)             ECO DEF equal to ``views/shavano_mir_1100``   SIGNOFF PASS, 31 passed
                          (runs r51 and r52)
========================= ============================================= =========================

Each release's own checks then ran in its tree and passed: in release
1.1's, the floorplan check, SRAM supply vias, the measured targets (8 of 8),
scan shift (17 chains, 13,237 flops) and the reset checks; in release
1.2's, its metal-only checks and the check that its release 1.1 DEF
matches; in the grade's, the floorplan check (0 failed), SRAM supply vias,
the measured targets (8 of 8), scan shift (17 chains, longest 820 flops,
13,273 of 13,273 scan flops shifted) and the reset checks (3 four-state runs and one
random start). ``make signoff`` ended with status 0 after 86 minutes, of
which the release run of section 2 shared the machine for the first 43.

2 Release bars
==============

``signoff run signoff/shavano_mir_1100.toml -j 6 --release`` on the
database of run r51 with the record of run r52 gave:

::

  SIGNOFF PASS shavano_mir_1100: 31 passed; not applicable: antenna, levels, faults

Its figures equal those of run r52 (setup +68.8 ps at SS, hold +4.7 ps at
FF, 126.18 mW, drop 1.57%, mutants 29 of 30), and its record check passed
19 of 19 items against ``runs/signoff.csv``.

3 CI
====

``.ci/run`` in a fresh clone of commit 6a749dc away from the locked
limits, with an empty build folder and an empty HOME, passed its 10 steps
in 596 s (bench with coverage and mutants, synthesis, placement,
equivalence, early sign-off, floorplan, SRAM supply vias, scan, reset
checks, decap). The commits after 6a749dc change records and documents
only.
