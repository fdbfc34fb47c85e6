.. ============================================================================
.. r77_filter_churn.rst : log overflow under sustained churn, runs r77, r78
.. ============================================================================

=====================================================
Runs r77 and r78: log overflow under sustained churn
=====================================================

1 Result
========

Specification 7.4 gives no overflow at 768 live entries, a gap of 4
between filter updates and queries on 30% of cycles. Earlier releases
showed that figure with the bench's ``fill`` run and with the drop-rate
model at seed 1 only. Run r77 runs the model's sustained churn once for
each of seeds 1 to 500 (``make filter-churn``): a fill to the live count,
then 40,000 churn inserts of random keys, each a CTX_RETIRE of a live key
followed by a CPL_POSTED of a new one, at the stated gap and query share.
The 768 block misses the target, and the derivative meets it::

  FAIL block 768: 15 drops in 500 runs of 40000 churn inserts (rate 7.50e-07), stash peak 8 of 8
  PASS block 1024: 0 drops in 500 runs of 40000 churn inserts (rate 0.00e+00), stash peak 4 of 8

The drops fall in 12 runs (seeds 17, 92, 99, 160, 231, 234, 341, 348, 391,
434, 483 and 487), each with the stash and the relocation register full.
The model's moves agree with the RTL's relocation counter (about 13,600
moves for 40,000 churn inserts). Run r78 is the bench's ``churn`` run on the
RTL of release 3.1, 40,000 churn inserts a seed (``make churn-seeds``
``CHURN=40000``). Seeds 1 to 24 pass at both levels with COUNT[12] at 0.
Further seeds 25 to 224 at 768 fail on six, each on a counted overflow and
no other error, and seeds 25 to 124 at 1,024 pass:

==== ======== ==========
Seed Level    COUNT[12]
==== ======== ==========
31   768      2
59   768      1
112  768      1
116  768      1
117  768      1
193  768      1
==== ======== ==========

The RTL drops 7 of 8,960,000 churn inserts (7.8e-7) in 224 runs, as the
model's rate gives.

2 Cause
=======

An insert whose four candidate slots are full goes to the stash. At 75%
load about a third of inserts do, and relocation moves them one at a time,
about seven cycles a move when it gets its two bank cycles. Relocation has
no bank cycle of its own: queries take the banks first and updates next.
A burst of full-slot inserts therefore fills the stash faster than it
drains, and the ninth key in a row is dropped and counted in COUNT[12]. At
1,024 live entries over 2,048 slots an insert finds a free slot far more
often, and the stash holds at most four keys.

3 Alternatives measured
=======================

The table gives the same 500 runs at 768 live entries with two changes
that the design does not take (``filter_rate.py --sustained --stash N`` and
``--query-hold N``). The area of the larger stashes is that of synthesis of
a copy of the RTL with ``STASH_ENTRIES`` changed, against the 93.6 um2 that
the 768 block's frozen outline leaves below 52% starting utilization (run
r75).

================================================ ========= ========== ===============
Design                                           Drops     Peak       Cells added
================================================ ========= ========== ===============
Release 3.1, 8 entries with the relocation key   15 in 12  8 of 8     none
                                                 runs
10 entries                                       1         10 of 10   about 65 um2
12 entries                                       0         11 of 12   131.0 um2
16 entries                                       0         11 of 16   271.6 um2
8 entries, ``flt_req_ready`` low at 5 or more    0         8 of 8     a few gates
================================================ ========= ========== ===============

A 12-entry stash would meet the target in these runs but does not fit the
outline at 52% starting utilization, and 10 entries fit but still drop.
Holding queries while the stash backs up gives relocation the banks, but
it holds them for as long as relocation finds no free slot, which with a
full log (interface 5.2 F5 and F6) never ends, so queries would stop.
Both therefore stay out of the design, and the target stays a listed miss.

4 Not checked
=============

Every row of the table comes from the committed model on seeds 1 to 500
(``make filter-churn`` for release 3.1's rows, the options named above for
the others). The areas come from synthesis of copies of the RTL with
``STASH_ENTRIES`` at 12 and 16, which are not committed, and the 10-entry
area is half the 12-entry one. No alternative was laid out or run in the
bench.
