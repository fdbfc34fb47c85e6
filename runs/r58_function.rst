.. ============================================================================
.. r58_function.rst : bench, coverage and mutants at both sizes
.. ============================================================================

=====================================================
Run r58: bench, coverage and mutants at both sizes
=====================================================

1 Result
========

The RTL, reference model and testbench of both sizes, built from one set of
sources by the defines of each design description, pass the twelve runs at
768 contexts (0.909 and 1.111 ns) and at 1,024 (1.111 ns) with Verilator
seeds 1 to 10, and sign-off's function checks at both sizes. The table gives
the figures of commit 676e499.

============================== ====================== ======================
Check                          768 block              1,024 block
============================== ====================== ======================
``scripts/bench_seeds``        240 of 240 runs        120 of 120 runs
Sign-off bench                 16 of 16 items         16 of 16 items
Lines covered                  99.31% (1,433 of       99.31% (1,432 of
                               1,443)                 1,442)
Branches covered               98.64% (508 of 515)    98.64% (508 of 515)
Mutants, all                   28 of 30               28 of 30
Mutants, control               20 of 20               20 of 20
============================== ====================== ======================

The 768 block's checks ran through the configuration of release 2.0 with
``-D release=. -D src=.`` (``make bench-ci``), and the derivative's through
``signoff/shavano_mir_1k.toml`` (``make bench-ci-1k``), each with ``--only
lock,design,bench,coverage,mutants -j 6``.

2 Survivors
===========

Both draws leave the same two survivors, each known from an earlier release.

- ``u_mirror.bus_qp_write`` held at 1 at the queue-pointer bank's write
  enable. A pointer record is read only during a walk, which ends only with
  FAILOVER_END or a core reset, and both clear the record's written bit, so
  no port or register can differ (release 1.1's open item).
- ``skid_valid_q[1] || pipe_push_base`` held at 1 in ``u_sender.load0_take``.
  It only loads a skid entry that is empty after the edge, so no port can
  differ. The bench can't catch it, and sign-off's draw on release 2.0's
  final RTL proved that site equivalent (release 2.0's open item).

Release 2.0's draw caught 29 of 30 (run r52); the draw moves with the RTL's
text, and no new survivor lies in the code that this work changed.

3 The first draw at 1,024
=========================

The first run of the derivative's checks caught 0 of 30 mutants. The top
module took its name from the define ``MIR_TOP``, and sign-off's mutant
check finds the top's file by its literal declaration. It therefore
compiled the unmutated top from ``rtl/shavano_mir.sv`` ahead of the
mutated netlist, and every run passed with each mutant on. The top is now
declared by its literal name for each level, selected by
``MIR_LEVEL_1K`` (commit 676e499), and the draw caught 28 of 30. The
synthesized netlist of the derivative is byte-identical before and after
the change.

4 Checks seen to fail
=====================

The new checks of the bench were run once on bad inputs, in scratch copies
that were not committed, with Verilator at seed 1:

- a wrong CAPACITY expectation fails run 12 at both sizes (``CAPACITY read
  answered status 0 with 00000300, expected status 0 with 00000400``);
- the model's range rule one context early fails run 2 with 15 errors at
  768 and 13 at 1,024;
- release 2.0's RTL with this bench fails run 2 in ``peer_range`` (the
  RTL's own index assertion, and in the simulator COUNT[8] reading 0 where 7
  is expected) and runs 4 and 12 on REVISION and CAPACITY.

5 Not run
=========

Gate-level simulation of either netlist beyond sign-off's own, the
simulator's seed sweep beyond seed 1, and the peer_range cases of an
out-of-range record in DRAIN, an out-of-range slice 0 while another update
is in progress, and reservation slices between the slices of an
out-of-range update.
