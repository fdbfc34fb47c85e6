Run r50: the testbench at 909 ps
================================

Run r50 takes the testbench of release 1.2, folded into the working
sources, to ``core_clk`` at 909 ps before it is locked (design review,
DR-17). It is a set of bench runs, not a layout: the sign-off bench,
coverage and mutant checks on ``signoff/shavano_mir_1100.toml``, and
``scripts/bench_seeds``, which builds the bench with sign-off's simulator
options and runs the 12 runs of ``design.json`` at 0.909 and 1.111 ns with
simulator seeds 1 to 10 (240 runs). The final bench is that of commit
262d04a.

Failure and cause
-----------------

On the bench of release 1.2, sign-off's bench check failed one run at
0.909 ns:

::

  FAIL  bench        15 of 16 items passed, 147 s
          fail run/test=reset_edge+reset_access: BENCH FAIL 1 errors, after: BENCH ERROR
          bench cycle 6428: STATUS answered status 0 reads 000000 after peer_fail was high
          at release, expected NORMAL and synced

The ring trace shows the block answering STATUS with 0x7. A read of 0x07,
pushed during the core reset, completed after ``ring_access`` had counted
the ring results, so the task took that read's result as its own:

::

  trace 6428 ring  read 07 status 0 data 00000000   taken as the STATUS result
  trace 6494 ring  read 02 status 0 data 00000007   the STATUS answer

At 0.909 ns the steps after the push take fewer nanoseconds, so the STATUS
access started before the earlier read's result came back. The same
mistake was present at 1.111 ns in ``reset_edge``, where a read after the
ring reset returned one of four earlier reads, which only the reference
model checked.

Fix
---

Every ring request carries a tag, and every result, answered, timed out or
abandoned, returns it; ``ring_access`` waits for its own tag. The other
bookkeeping that depended on the ratio of the two clocks was changed as the
table gives. No check was removed or loosened.

======================================= =============================================== ==============================================
Place                                   What it assumed                                 Now
======================================= =============================================== ==============================================
``ring_access``                         the next result is its own                      waits for its own tag
``run_ring``, busy and abandoned        the next results are its requests               waits for each tag; a lost answer fails
requests
``regs_dropped_request``,               the next results are the COUNT read, the        each result checked by tag
``regs_counting``, ``end_stream``,      clear, the FAILOVER_END write
``inject_race``
``wait_request_sent``                   the oldest request in flight, 400 core cycles,  this tag's frame, 80 ring cycles, a time-out
                                        a silent time-out                               fails
REGS collision sweep (R3)               0 to 15 core edges after the write              3.5 ring cycles of core edges (0 to 19 at
                                                                                        0.909 ns)
ERR_INJECT collision sweep (R2)         2 to 11 core edges                              2.2 ring cycles (2 to 14 at 0.909 ns), and a
                                                                                        check that both ends of the sweep were seen
======================================= =============================================== ==============================================

Mutants
-------

On the fixed bench, sign-off's draw left three survivors of 30 at 0.909 ns
(``build/signoff/bench_new``). Mutant 17, the queue-pointer bank's write
enable stuck at 1, survives in every release and is argued in the README.
Mutants 2 (``u_filter.occupant_hash_q[57]`` stuck at 0) and 18
(``side_allow_q``'s condition stuck at 1) had been caught in release 1.2's
sign-off only by the random stimulus: with the mutated RTL, 2 and 3 of 8
seeds caught them at 1.111 ns, 1 and 4 of 8 at 0.909 ns. Two directed runs
were added to run group 8:

- ``remove_pending`` retires 12 posted keys while each is queried every
  cycle, and checks that every query accepted 8 or more edges after the
  retire flit answers not duplicate (interface 5.2, F1). Mutant 18 lets a
  query see the key's bank entry while its remove waits in the queue.
- ``relocation_move`` fills every slot and builds 4 inserts whose only
  relocation moves a way-2 occupant into way 1 at an address with bit 1
  set, then checks that every key is found (F3). Mutant 2 writes the move
  two slots low and loses two keys.

Each run fails on a mutated copy of the RTL at both periods and every seed
1 to 10 (40 of 40 runs for each mutant) and passes on the design.

Results
-------

The table gives the runs of the bench before and after the fix.

=============================================== ========================= =========================
Run                                             Bench of release 1.2      Bench of commit 262d04a
=============================================== ========================= =========================
Sign-off bench check at 0.909 ns                15 of 16                  16 of 16
``scripts/bench_seeds`` at 0.909 ns             119 of 120                120 of 120
``scripts/bench_seeds`` at 1.111 ns             120 of 120                120 of 120
``make sim-seeds`` (team simulator), 0.909 ns   117 of 120                120 of 120 (1728c46)
``make sim-seeds``, 1.111 ns                    120 of 120                120 of 120 (1728c46)
Mutants, all / control (sign-off draw)          not run                   29 of 30 / 20 of 20
Coverage, lines / branches                      not run                   99.28% / 98.59%
All 12 runs, simulated time                     about 8 s per period      6.8 s wall in sign-off
=============================================== ========================= =========================

The bench's seed sweep also passed at 0.85, 0.9, 0.93 and 1.05 ns with seeds
1 to 5 (240 runs, on the DR-17 fix before the two directed runs were
added), and the team simulator's sweep ran on that commit (1728c46), not
on the final bench. ``scripts/bench_seeds`` was seen to fail on a deleted log, a log
without its last BENCH line and a log cut short.

Not run: gate-level simulation at 909 ps and every sign-off check outside
lock, design, bench, coverage and mutants. The F7 case of interface 5.2 (a
key stored twice while its remove is pending) has no port-level model and
no directed run.
