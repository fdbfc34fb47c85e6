.. ============================================================================
.. r80_release_3_1.rst : sign-off of release 3.1, runs r79 to r81
.. ============================================================================

=============================================
Runs r79 to r81: sign-off of release 3.1
=============================================

1 Result
========

Run r80 is ``make signoff`` in a fresh clone of commit 2680735 with an
empty build folder, beside the locked limits, at eight threads, from 13:37
to 14:47 UTC (1 h 10 min). ``make signoff`` now builds the two levels of
this checkout, the 768 block at 909 ps (``make grade``) and
``shavano_mir_1k`` (``make derivative``), signs both off in full, runs each
one's project checks and then ``make filter-churn``. Both routed DEFs
matched their committed checksums::

  shavano_mir/eco/shavano_mir.def: OK
  shavano_mir_1k/eco/shavano_mir_1k.def: OK

Both configurations gave SIGNOFF PASS, with lock, rebuilt and record
passing (record 19 of 19 against the figures that run r79 wrote)::

  SIGNOFF PASS shavano_mir_1100: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS shavano_mir_1k: 30 passed; not applicable: frozen, antenna, levels, faults

The table gives the main figures, read from each run's ``report.json``.

=========================== ============ ============ =========== ========= ========= =========
Configuration               Checks       Setup at SS  Hold at FF  Power     Drop      Mutants
=========================== ============ ============ =========== ========= ========= =========
``shavano_mir_1100``        31 passed    +70.8 ps     +11.5 ps    125.95 mW 1.57%     28 of 30
(768, 909 ps)
``shavano_mir_1k``          30 passed    +105.7 ps    +12.8 ps    141.57 mW 1.28%     28 of 30
(1.111 ns)
=========================== ============ ============ =========== ========= ========= =========

Every control mutant was caught (20 of 20 in both draws). The survivors are
mutant 17 of both draws (``u_mirror.bus_qp_write`` held at 1 at the
queue-pointer bank's ``we_in``, release 3.0's open item) and the
``load0_take`` term of ``mir_sender.sv:647`` held at 1 (mutant 21 of the
768 draw, 20 of the derivative's), which run r71 proved equal to the RTL at
every port of the sender at both sizes. The lost reset of
``u_mirror.bus_confirm`` was proved equivalent by sign-off in both draws.
The bench covers 99.45% of lines and 99.04% of branches at both sizes. Of
the new RTL, the walker's STOP state with a second beat still due
(``mir_walker.sv:132``, else) is not covered: no run ends failover between
a record's first beat and the push of its second.

2 Project checks
================

The project checks of both levels passed in the same call.

=============== ===========================================================================
Level           Checks
=============== ===========================================================================
768             floorplan and scan check, SRAM supply vias, measured targets (8 items,
                51.85% starting utilization, SLVT 4.00%, port skew 33.4 ps at SS and
                43.9 ps at FF against 45.5 ps), scan shift (17 chains of 819 to 820
                flops, ring chain 159, 13,274 flops shifted, 106 spare flops apart),
                four-state reset runs (three seeds and one random start)
1,024           as 768 (51.81%, SLVT 3.35%, port skew 16.6 ps at SS and 14.4 ps at FF
                against 55.6 ps, chains of 950 to 951 flops, 15,372 flops shifted, 116
                spare flops apart)
=============== ===========================================================================

The last step, ``make filter-churn``, did not run its model: the bench's
``churn-seeds`` target names its seed list ``CHURN_SEEDS`` too, so the
model got 24 numbers for ``--runs`` and stopped on its arguments::

  filter_rate.py: error: unrecognized arguments: 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24
  make[1]: *** [Makefile:61: filter-churn] Error 2

``make signoff`` therefore ended with exit 2. Commit 9c71afc gives the
target's variables names of their own. Run r81 is ``make filter-churn`` in
the same clone at that commit, which changes nothing else that the build or
the sign-off reads. It fails on the 768 block's listed miss, as specification
7.4 gives it, and passes at 1,024::

  FAIL block 768: 15 drops in 500 runs of 40000 churn inserts (rate 7.50e-07), stash peak 8 of 8
  PASS block 1024: 0 drops in 500 runs of 40000 churn inserts (rate 0.00e+00), stash peak 4 of 8

3 Recorded figures
==================

Run r79 renewed the recorded figures of both levels with ``signoff run
--record --only size,placement,routing,power,slack,sdc,constrained,exceptions``
on the databases of runs r75 and r76 in the working checkout, which the
fresh clone rebuilt to the same checksums. Run r80's record check compared
every figure with them and found each equal. Partial runs on the same
databases before run r79 (the timing, electrical and clock groups, and the
layout and logic groups) passed as well, but for the electrical check's
``port_buffers`` on the second pass of the 768 block (``runs/r75_layouts.rst``).

4 Release bars and what was not run
====================================

Runs r84 and r85 are ``signoff run --release`` of the derivative and the
768 block on run r80's build, after the runs above::

  SIGNOFF PASS shavano_mir_1k: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS shavano_mir_1100: 31 passed; not applicable: antenna, levels, faults

The pending row ``filter_churn`` (the 768 block's log overflow) is the
project's own, which sign-off does not judge, so it stays open and the 768
block is not signed off against that target. No further DRC seed was run on
either database, and the clone ran beside other work: CI and the SRAM
clock-slew report started after the sign-offs had ended.
