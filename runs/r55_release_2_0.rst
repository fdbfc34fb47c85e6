.. ============================================================================
.. r55_release_2_0.rst : release 2.0 rebuilt from its commit
.. ============================================================================

=============================================
Run r55: release 2.0 rebuilt from its commit
=============================================

The working sources now carry the derivative's function (REVISION 0x0103,
CAPACITY and the receiver's range check), so release 2.0 is built from its
own commit, 86fcf42, as releases 1.1 and 1.2 are. ``make release-2.0`` takes
the commit's files into ``build/release_2.0/src`` and runs the release's own
``make grade`` there, which builds the database through the ECO stage with its
hand-off views, checks the routed DEF against the release's checksum and the
pin list and abstract pins against release 1.1's. The checksum is then
checked once more against this checkout's ``views/shavano_mir_1100``.
``signoff/shavano_mir_1100.toml`` reads that tree.

In a clean clone of this checkout (commit d0db9d6) with an empty build
folder, ``make release-2.0`` built the release from synthesis to its views in
about ten minutes at eight threads, and the routed DEF matched:

::

    release-2.0: the routed DEF matches the release
    cd build/release_2.0/build && sha256sum -c .../views/shavano_mir_1100/def.sha256
    shavano_mir/eco/shavano_mir.def: OK

The full sign-off of that tree, ``signoff run signoff/shavano_mir_1100.toml
-j 6``, passed with the figures of run r52:

::

    PASS  frozen       4 of 4 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    figures: ... synth_cells=50881 ... power_mw=126.18 period_ns=0.909
             setup_slack_ns=0.068847 hold_slack_ns=0.004685 ...
    SIGNOFF PASS shavano_mir_1100: 31 passed; not applicable: antenna, levels, faults

The sign-off run read the tree that ``make release-2.0`` left in the main
build folder, whose stages were up to date by their content stamps, and not
the clean clone's. Both hold the same DEF by the checksum above. ``make
signoff`` in a clean clone, which rebuilds releases 1.1 to 2.0 and the
derivative and signs off all four, was not run in this work.
