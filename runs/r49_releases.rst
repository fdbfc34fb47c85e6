Run r49: releases 1.1 and 1.2 rebuilt from their commits
=========================================================

The working sources became the base of release 2.0, so releases 1.1 and 1.2
are no longer built from them. ``make release-1.1`` takes commit 2c5d0f0
into ``build/release_1.1/src`` and builds it there with its own make files,
and ``make release-1.2`` does the same with commit bba3681 in
``build/release_1.2``, whose make files build release 1.1's database again
and make the metal-only change on it. The sign-off configurations of both
releases stay in ``signoff/`` and read their sources, databases and views
from those folders (``[vars] src``), so the locked limits, the record in
``runs/signoff.csv`` and the committed views are compared as before.

Run r49 is ``make signoff THREADS=8`` in a fresh clone of commit c9a5dad
with an empty build folder, beside the locked limits. It took 69 minutes.

Results
-------

The table gives each step of the run and its result.

=========================================== ======================================================
Step                                        Result
=========================================== ======================================================
``make release-1.1``, routed DEF            ``shavano_mir/eco/shavano_mir.def: OK`` (run r36)
``make release-1.2``, routed DEFs           1.1's DEF OK (r36), ``shavano_mir_metal/final`` OK
                                            (r43)
Hand-off views                              ``check_views`` passed on both releases' views
Sign-off of ``signoff/shavano_mir.toml``    ``SIGNOFF PASS shavano_mir: 31 passed``
Sign-off of                                 ``SIGNOFF PASS shavano_mir_metal_eco: 31 passed``
``signoff/shavano_mir_metal_eco.toml``
Release 1.1's own checks (its tree)         floorplan 0 failed, macro vias 0 faults,
                                            measure_targets 8 items, scan_sim 17 chains,
                                            xcheck 3 four-state runs and one random start
Release 1.2's own checks (its tree)         measure_targets 8 items, scan_sim 17 chains, xcheck,
                                            and release 1.1's DEF against run r36 again
=========================================== ======================================================

Both sign-off runs compared lock, record, frozen and rebuilt views, and
their figures lie within the record's bounds, so the figures of runs r37
(release 1.1) and r44 (release 1.2) stand. The checksums of the routed
DEFs are committed in ``views/shavano_mir/def.sha256`` and
``views/shavano_mir_metal/def.sha256``.

The commits after c9a5dad change the grade's sources, bench, constraints
and records. The release targets, the two configurations and every file
that they read are unchanged since. The grade itself is not signed off by this target,
because it is not routed yet (run r48).
