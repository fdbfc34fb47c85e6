===========================
Shavano-MIR design review
===========================

1 Scope
=======

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second reading of the plan added the
cases R2-1 to R2-6; the Murphi models of the link added M-1 to M-3, and the
testbench's questions R3-1. Every finding up to R3-1 was fixed in the
specification before the RTL was written. The late change (specification
section 17) was reviewed in the same way, against the requirements, the
specification and the change alone, by working retrains through each stage
of an insert, a relocation, a query and failover; its findings are E-1 to
E-5, and the specification was fixed before the ECO. Release 1.0 added
R4-1 to R4-3: two failover windows that the specification had left to the
queue manager, and a mutant that survived a full sign-off run. The
metal-only change of release 1.2 (specification 18) was reviewed against
release 1.1's spare cells and routed database; its findings are DR-12 to
DR-16 and R5-4 to R5-5, and R5-1 to R5-3 come from the review of release
1.1's records. The 1,100 MHz grade (specification 19) was reviewed against
the budgets and the timing records of release 1.2, and the testbench was run
at the grade's period before it is locked; its findings are DR-17 to DR-20.
The derivative with 1,024 contexts (specification 20) was reviewed against
the requirements, the specification and the records of releases 1.2 and
2.0, for what breaks when the block grows to 1,024 contexts and 28 macros;
its findings are DR-21 to DR-23. DR-24 to DR-26 are cases of the receiver's
range check that the derivative's bench did not reach in run r58, with the
outcome that the interface specification gives each of them. DR-27 to DR-29
are defects of release 3.0's RTL at both sizes, each against the rule of
the specification that it breaks, and DR-30 is the log's target under the
sustained churn of specification 7.4, which the checks of earlier releases
did not run. Release 3.1 mends DR-27 to DR-29, and DR-30 stays a listed
miss. The last
column names the testbench run (``+test=NAME``), model or flow run that
covers it.

2 Findings
==========

The table lists each finding with its failing case, its severity and its fix.

======= ========= ================================================ ================================================ ==========================================
Finding Severity  Failing case                                     Fix                                              Covered by
======= ========= ================================================ ================================================ ==========================================
DR-1    serious   A core reset of one die restarts its sequence    SYNC exchange after any core reset and retrain,  Murphi message model (one-sided reset);
                  numbers while the peer keeps its own: one        carrying the oldest unacknowledged number and a  ``core_reset``
                  direction NAKs outside the window, the other     reset flag; the receiver adopts only after a
                  acknowledges about 50 deltas it never applied.   reset, and a one-sided reset marks both mirrors
                                                                   invalid (specification 4.3).
DR-2    serious   An update on the link when ``peer_fail`` rises   The receiver drains in-order flits until the     ``failover``
                  is dropped, and the log never overlaps the       link drops, a drain time passes or a SYNC
                  replay set, so nothing is suppressed.            arrives; posted leaves the context valid
                                                                   (specification 3.1, 6.1).
DR-3    serious   Queries every cycle starve the filter's insert   Ready falls at three queued updates, an update   ``contention``; assertion on the queue in
                  queue, the fourth insert is lost, and queued     that waited four cycles takes the next bank      ``mir_filter``
                  keys answer "not a duplicate".                   cycle, queries compare against queue and stash
                                                                   (specification 7.3).
DR-4    serious   First-free placement in four ways evicts live    Relocation in idle bank cycles, an 8-entry       ``fill``; drop-rate simulation
                  entries on 2 to 15% of inserts at 768 live.      stash, drop only on a full stash, counted        (``make filter-rate``)
                                                                   (specification 7.2).
DR-5    serious   A reset that asserts between edges leaves a      Every ready and valid output is ANDed with the   ``reset_edge``; ``core_reset``; ``reset_access``
                  registered ready high until the next edge, so a  synchronizer output, which the reset clears
                  beat is counted that is never stored.            asynchronously (specification 9).
DR-6    moderate  A core reset between the core's acknowledge and  Core handshake flops clear only while the        ``ring``; ``reset_access``
                  the ring's sample returns cleared data as good   synchronized request is low; a synchronized
                  or repeats the access.                           core-in-reset flag answers status 1
                                                                   (specification 8.2).
DR-7    moderate  The only NAK of a gap is lost to a parity        The receiver repeats the NAK after every 64      ``link_errors``
                  error; the sender waits for the 1,024-cycle      flits dropped in one gap (specification 4.2).
                  timer with capture stalled.
DR-8    moderate  The north-west bank row does not fit a 202 um    Banks face each other in pairs across shared     Floorplan check in CI; first placed run
                  quadrant when banks are placed back to back.     12 um channels, the westmost flush with the
                                                                   west edge: 181.8 um (specification 12).
DR-9    moderate  Repair buffers legalized in 8 um rows between    Pin channels carry wires only, under hard        ``signoff run --early`` taps; floorplan
                  macros get no taps.                              placement blockages; SRAM hold delay sits on     check in CI
                                                                   the shared write bus.
DR-10   moderate  Near-equal chains are impossible without mixing  16 balanced core chains and one ring chain of    Floorplan and scan check in CI; shift
                  the two clocks.                                  its own length.                                  simulation (planned with the scan flow)
DR-11   moderate  The filter query group was counted as 28 bits.   27 bits (specification 2).                       Pin-side check in CI
R2-1    serious   After takeover, a stale log entry suppresses     In failover, capture applies CTX_RETIRE to the   ``failover``
                  every new command that reuses its cid.           local mirror and log (specification 6.1).
R2-2    serious   A completion posted to the mirror but not yet    CPL_CONFIRM after the host write; an unconfirmed ``failover``
                  to the host is suppressed after failover.        context is re-issued with the ``unconfirmed``
                                                                   flag (specification 3.1, 3.3).
R2-3    serious   A restarting peer's SYNC during drain clears     In failover a SYNC ends the drain and never      ``failover_restart``; Murphi message model
                  the mirror that the walker reads, and repeated   adopts, clears or changes the epoch; the sender
                  flits restart the drain indefinitely.            answers nothing until failover ends (6.1).
R2-4    serious   The walker re-issues a completed command, which  Confirmed contexts are never re-issued           ``failover``
                  can overwrite newer data.                        (specification 6.2).
R2-5    serious   SYNC after a retrain moves the receiver back, so The receiver adopts only after a reset of        ``retrain``; Murphi message model
                  flits are applied twice or a delta starts        either engine; otherwise it keeps its number and
                  mid-way.                                         partial update (specification 4.3).
R2-6    serious   Back-to-back completion flits overflow the       Posted and retire flits at least four cycles     ``contention``; assertions in the sender
                  four-entry queue while an insert relocates.      apart at every sender; inserts that find no      and filter
                                                                   slot go to the stash at once, so relocation
                                                                   never holds the queue (specification 4.1, 7.2).
M-1     serious   A core reset shorter than the link's flight time A core reset lasts until nothing of the          Murphi ``short_reset`` (expected failure)
                  lets a SYNC_ACK of the old life complete the new engine's previous life is on the link
                  exchange; the peer keeps a stale mirror.         (specification 9).
M-2     serious   Two engines reset within one link latency        A running exchange is kept, id and all, except   Murphi message model; ``link_collide``
                  restart each other's SYNC exchange forever.      at the end of failover (specification 4.3).
M-3     serious   An acknowledgement sent before the peer's reset  The adapter keeps acknowledgements in order, and Murphi ``link_reset``; ``link_collide``
                  moves ``base`` past the number the peer adopts.  a sender ignores acknowledgements while it
                                                                   exchanges (specification 2.1, 4.3).
R3-1    serious   A peer reset or the end of failover leaves the   Marking the mirror invalid empties the log       ``directed``; reference model
                  peer's keys in the log, which can suppress       (specification 7.2).
                  later completions.
E-1     serious   A context posted at epoch 4 and unconfirmed when No fix in the design: the requirement's rule (an ``epoch_failover``
                  the link retrains and the peer fails is replayed entry written before a retrain can't suppress a
                  with ``unconfirmed`` 1; its query answers not    new completion) is kept. Sections 1 and 17.3
                  duplicate, so the completion can reach the host  state the case, and the integration notes give
                  twice, and the record does not tell it from one  the queue manager's duty.
                  posted after the retrain.
E-2     moderate  A 10-bit tag repeats after 1,024 retrains, so an No fix: an entry stays only until its retire.    ``epoch_wrap`` (1,024 retrains with one key
                  entry never retired answers again.               The limit is stated in section 17.1 and the      never retired: duplicate again after the
                                                                   integration notes.                               1,024th)
E-3     moderate  Section 7.2's port rule (n + 8) no longer holds  Section 7.2 points to section 17; the outcome    ``epoch_edge``, ``epoch_stash``
                  for a key tagged before a retrain, and at edge p for a query accepted at edge p - 1 is free for
                  - 1 the answer depends on where the key sits.    keys tagged before the retrain (17.2).
E-4     moderate  A key stored twice across a retrain can keep its Section 17.1 states both outcomes of the retire; ``epoch_retire`` (both outcomes: the newer
                  new copy after its retire, which answers         the remove stays key-only.                       copy left, and the older one when the retire
                  duplicate.                                                                                        cancels the queued insert)
E-5     minor     The tag argument assumed the adapter holds the   Section 17.1 gives the exact tag cycle (after    ``epoch_queue``; no run has a retrain shorter
                  link down for longer than the receiver's         edge n + 2 for a flit taken at edge n), which    than 8 cycles
                  pipeline.                                        tags correctly for any retrain.
R4-1    serious   A local context's CTX_RETIRE that capture took   Each capture entry is marked with the failover   ``retire_windows`` (fails on release 1.0),
                  but had not sent when ``peer_fail`` rose was     state that starts as it is written; a retire     ``failover_edges``
                  applied to the mirror by its index, so the walk  taken before failover is never applied, and is
                  left out the peer's context with that index and  dropped unless sent by edge n + 1 (6.1).
                  a taken-over command was never re-issued.
R4-2    serious   A taken-over context's CTX_RETIRE still held     A retire taken in failover is never sent; held   ``retire_windows`` (fails on release 1.0),
                  when FAILOVER_END acted was sent to the peer,    at the end it is dropped, because the end marks  ``failover_edges``
                  which removed its copy of the local controller's the mirror invalid and empties the log (6.1).
                  context with that index.                         What stays with the queue manager is in 6.1.
R4-3    minor     The lost reset of ``u_mirror.bus_confirm`` (the  No design change. The core reset clears every    ``confirm_reset`` (kills the lost resets of
                  write command register) survived a full sign-off context bitmap for two edges or more, so the     ``bus_ctx_write``, ``bus_qp_write`` and
                  run of release 1.0, 28 of 30 killed.             stale confirm acts only on a bit already clear;  ``bus_rsv_write``; ``bus_confirm`` stays
                                                                   the other write commands now have a run.         equivalent at the ports, proved
                                                                                                                    by PDR at both sizes in run r71)
DR-12   serious   Taken-over completions after FAILOVER_END went   The owner field is read on CPL_POSTED and        ``owner_after_end`` (fails on release
                  to the restarted peer and marked the local       CPL_CONFIRM too; a taken-over update of any kind 1.1), ``owner_field``
                  controller's own context of that index posted    is never sent (specification 18.1).
                  and confirmed.
DR-13   moderate  Taken-over retires still queued one to four      They are dropped without a count, as in release  ``owner_after_end`` reads COUNT[9];
                  cycles after the FAILOVER_END write would move   1.1 (18.1).                                      ``owner_field``
                  COUNT[9].
DR-14   serious   A retire taken over in one failover and          The two bits leave no room for a tag: the queue  ``owner_refail``; ``owner_refail_broken``
                  presented after a second ``peer_fail`` clears    manager presents no update of a context taken    shows the loss when the duty is broken
                  the peer's new context of that index.            over before its FAILOVER_END write, a duty it    (not in the run list)
                                                                   keeps from its own actions (18.1, interface
                                                                   2.4).
DR-15   moderate  Carrying bits 5:4 to the head of the queue needs The field is resolved into the entry mark as a   Spare cells by island in
                  more spare flops than lie near capture.          beat enters the queue; the change is a list of   ``runs/r41_spare_cells.rst``; equivalence
                                                                   pin moves proved by the equivalence check        in run r42
                                                                   (18.3).
DR-16   moderate  The two new port registers are spare flops 17 um Spare flops chosen by FF clock arrival; hold     Run r42 sign-off;
                  from their pins beside the worst hold endpoints, delay from spare gates to the 15 ps margin; only ``runs/r42_port_registers.rst`` against
                  and their clock can't move.                      changed nets routed (18.4).                      run r38
R5-1    minor     Section 14 gave the clock network at 6.69 and    Section 14 names both sources; a power budget    Clock report of run r36 repeated with each
                  6.77 mW and the release record 3.18 mW, without  takes sign-off's 3.18 mW (run r37).              mix of parasitics and activity
                  the source of either.
R5-2    minor     The core port-register skew grew from 11.9 to    Caused by the flipped group-0 banks, whose read  Arrivals of 1.0 (run r23) and 1.1 (run
                  24.2 ps at SS in release 1.1 with no stated      registers followed their pins north              r36)
                  cause.                                           (``runs/port_skew_1_0_to_1_1.rst``).
R5-3    minor     Section 12.3 placed ``core_clk`` and             Section 12.3 now gives the layout's order:       Pin table of the r36 DEF
                  ``core_rst_n`` between ``flt`` and ``cap`` pins. between ``rpl_valid`` and ``flt_req_cid[0]``.
R5-4    serious   A queue manager that sees ``peer_fail`` on the   The owner field names the retire as own, and an  ``owner_edge`` (fails on release 1.1)
                  same wire can't keep release 1.1's first duty:   own update is never applied (specification
                  an own retire presented in the cycle in which    18.1).
                  ``peer_fail`` rises is taken at edge n and
                  applied to the mirror, and the peer's context of
                  that index is left out of the walk.
R5-5    moderate  Releases 1.0 and 1.1 both read ID 0x4D495201, so REVISION at 0x08 reads 0x0102 in release 1.2;    ``revision`` (fails on release 1.1)
                  firmware can't tell which retire rule applies.   older releases answer status 3 (18.2).
DR-17   moderate  The testbench failed ``reset_edge+reset_access`` Every ring request carries a tag and each access Run r50: fails on the old bench at 0.909
                  at 0.909 ns on a correct design: a ring access   waits for its own result; the other ring         ns (seed 1); all 12 runs pass at 0.909 and
                  took the result of an earlier read that          bookkeeping and the two collision sweeps are     1.111 ns with seeds 1 to 10
                  completed after it pushed its own.               matched by tag or span ring cycles               (``scripts/bench_seeds``); the locked
                                                                   (specification 19.7).                            bench passes in r52 at 909 ps
DR-18   moderate  ``ltx_ready`` and ``rpl_ready`` end at           Their own endpoint group, budgeted at the gate's Runs r51 and r52: one gate from each
                  clock-gate enables and can't be registered       clock pin; one gate from registered pre-enables, of the 4 enables; gates 4.5 to 4.8 um
                  without changing the ports' cycles.              the gates beside the pins, SLVT on the cone      from their pins, clocked 85 and 173 ps
                                                                   (19.3).                                          before the mean; +124.4 ps at global
                                                                                                                    route, so no SLVT was needed (19.3);
                                                                                                                    sign-off passes at 909 ps
DR-19   moderate  Most SRAM inputs come through logic, not from    No register stage in front of an SRAM; the logic Runs r51 and r52 by bank group and
                  registers, and lose 202 ps at 909 ps.            beside its banks, SLVT where needed, hold delay  driver (replay pair +66.2 ps at global
                                                                   counted against setup at SS (19.3).              route) and ``make sram-hold-report``;
                                                                                                                    sign-off passes at 909 ps
DR-20   moderate  The outline holds about 128 um2 of cells more    The first synthesis at 909 ps is measured before Runs r48 and r51: 7,673.7 um2
                  than release 1.2 at 52% starting utilization.    any RTL method; threshold swaps first; no        synthesized, 51.85% starting
                                                                   per-channel register copies (19.5).              utilization, 93.0 um2 left
DR-21   serious   The directed log runs fill a way with the 256    Each nine-bit hash maps ``cid[8:0]`` one to one  Run r58: ``relocation_move`` and
                  keys of one qid and one ``cid[15:8]``; at 512    (20.4); the directed key sets are built from the ``directed`` pass at 768 (0.909 and 1.111
                  slots a way they fill half of it, the relocation way count and depth, the 2^n keys of one qid and ns) and 1,024 (1.111 ns), seeds 1 to 10;
                  move is forced in about 1 case of 16 and the     one ``cid[15:n]``, as the bench's own reviewed   mutants drawn at 1,024; ``make
                  stash never fills.                               change (20.5).                                   filter-rate`` at 1,024: no drop at 30% or
                                                                                                                    60% queries
DR-22   moderate  Group 1's SRAM clock pins face the north core    All eight north-row banks are turned (MX and     Run r57: SRAM clock slew by bank group in
                  edge: the plan turned only group 0, and release  R180) so that every clock pin faces the rows     the clock-tree report at TT and SS, and
                  1.0 saw 47 to 181 ps of slew on such pins.       below (20.8).                                    sign-off's clocks check
DR-23   minor     The log's cells were underestimated at 1,500;    The estimate is restated, and the first          Run r56: 59,609 cells and 10,152.9 um2
                  its valid flops, set and clear logic and wider   synthesis of the 4 x 512 log sets the plan's     with scan twins (u_filter +5,862 cells),
                  occupancy reads add about 5,000.                 figure before RTL freeze (20.6).                 against about 59,000 and 10,000
DR-24   minor     ``peer_range`` sent no record past the size in   Interface 4.3 states that such a record is       ``range_drain`` (run 2): COUNT[8],
                  DRAIN, so a receiver that applied, wrapped or    handled as in NORMAL and that the drain goes on. COUNT[1] and ``fo_state`` read in DRAIN,
                  left uncounted such a record there, or ended the ``range_drain`` sends a context update,          then the walk and the log, at 768 and
                  drain on it, passed the bench.                   CPL_POSTED, CPL_CONFIRM and CTX_RETIRE past the  1,024
                                                                   size in DRAIN, after the contexts 256, 512 and
                                                                   768 lower were written.
DR-25   minor     No run sent a slice 0 past the size while        Interface 4.3 counts the slice once. It starts   ``range_order`` (run 2): COUNT[8] steps of
                  another update was in progress. Both receive     no update, so each later slice of its update is  6, 4 and 8 and COUNT[1] at both sizes, and
                  rules of specification 4.2 apply to it, and its  counted. ``range_order`` sends it behind slice 2 neither update walked
                  count was not stated.                            of a context update in range, with its own
                                                                   slices or the rest of that update behind it, and
                                                                   inside a reservation.
DR-26   minor     No run placed reservation slices between the     Interface 4.3 lets the reservation meet the      ``range_order`` (run 2): COUNT[8] steps of
                  slices of a context update past the size.        dropped update as it would meet one in range.    9 and 10 at 768 (8 and 9 at 1,024),
                                                                   ``range_order`` sends a whole reservation        neither update walked, the whole updates
                                                                   between slices 1 and 2 of such an update, and    walked
                                                                   the slices of the two updates in turn, then
                                                                   whole updates.
DR-27   serious   An insert written into a relocation candidate    A write into any candidate slot in the capture   ``relocation_stale`` at 768 and 1,024
                  slot in the cycle that the relocation read is    cycle sends relocation back to its read          (fails on release 3.0's RTL); run r80
                  captured makes the slot full, while the occupant (specification 7.2). An insert writes only slots (sign-off bench, coverage and mutants)
                  registers take the word read before it. The move seen free, and a remove that meets the
                  writes that stale key elsewhere and the held key candidates or takes the held key ends the
                  over the insert: a posted key answers not        attempt, so no other path takes a stale
                  duplicate with COUNT[12] at 0, and a retired key occupant.
                  answers duplicate again.
DR-28   serious   Taken-over CTX_RETIRE beats held in DRAIN were   The receiver takes held retires in WAIT_FILTER,  ``drain_retires`` at 768 and 1,024 (fails
                  applied only from WALK on, one every four cycles and the walk starts only in a cycle in which no  on release 3.0's RTL); run r80
                  after ``flt_req_ready`` rose and after the       local retire is taken, once the filter's update
                  walk's search took their group: queries 16 edges queue has emptied (specification 6.1, interface
                  after the beats answered duplicate, and the      2.4 and 5.1 M2).
                  retired contexts were replayed.
DR-29   moderate  A first beat or END beat in the walker's skid    A first or END beat still in the skid register   ``replay_end_skid`` (reservation records,
                  register counted as presented: after             when failover ends is dropped with the rest of   and the last context record with END) at
                  FAILOVER_END the walker finished a record whose  its record. A second beat behind a presented     768 and 1,024 (fails on release 3.0's
                  first beat had not been on the port, or sent an  first beat is still sent (interface 2.4 and 5.4  RTL); run r80
                  END beat that had not been.                      O8).
DR-30   moderate  The log's target of no overflow at 768 live      None within the frozen outline. A 12-entry stash ``make filter-churn`` (run r77), the
                  entries rested on a fill and one seed. Under     needs 131 um2 against 93.6 um2 left under 52%    bench's ``churn`` run over 24 seeds (run
                  specification 7.4's sustained churn (gap 4, 30%  starting utilization, and holding queries while  r78); both fail at 768 and pass at 1,024
                  queries, 40,000 churn inserts) the model drops   the stash backs up stops them when the log is
                  15 inserts in 500 runs, each with the stash      full (specification 7.4). The target stays a
                  full.                                            listed miss.
======= ========= ================================================ ================================================ ==========================================

3 Bench changes since a5a24eb
=============================

The cases of DR-24 to DR-26 are additions to the testbench of a5a24eb, whose
runs and checks are all kept at both sizes. The table gives the difference
of ``tb/`` and ``model/ref/`` against that commit by kind
(``git diff a5a24eb -- tb model/ref``). It adds 242 lines and removes none.
The two new tests join run 2 through the plusargs of ``design.json`` and
``designs/shavano_mir_1k.json``, whose other runs are unchanged.

==================== ===== ================================================================================
Kind                 Lines Change
==================== ===== ================================================================================
Run selection        2     ``range_drain`` and ``range_order`` in the test list of ``tb/tb_shavano_mir.sv``
Drain case           105   ``range_drain`` in ``tb/tb_peer_range.svh`` (DR-24)
Slice-order cases    95    ``range_order`` in ``tb/tb_peer_range.svh``, five broken patterns and one whole
                           (DR-25, DR-26)
Helpers              40    waiting until the peer's flits are acknowledged, sending a list of slices with
                           its expected COUNT[8] and COUNT[1] steps, and finding a RESERVATION record in
                           the walk
Reference model      0     none, because its range and slice-order rules already give these outcomes
==================== ===== ================================================================================

Release 3.1 changes the bench against 5ccdfec (release 3.0's records) by
the kinds in the table (``git diff 5ccdfec -- tb model/ref``). It adds 549
lines and removes 9. Every earlier run and check is kept at both sizes. The
new runs join runs 6 to 9 of specification 19.7 through the plusargs of
both design descriptions.

==================== ===== ================================================================================
Kind                 Lines Change
==================== ===== ================================================================================
Run selection        11    the three directed runs and ``churn`` in the test list of
                           ``tb/tb_shavano_mir.sv``, and the watchdog's budget of ``churn`` by its length
                           (1 line removed)
Relocation case      149   ``relocation_stale`` in ``tb/tb_relocation_stale.svh`` (DR-27)
Failover cases       241   ``drain_retires`` and ``replay_end_skid`` in ``tb/tb_failover_holds.svh``
                           (DR-28, DR-29)
Sustained churn      73    ``churn`` in ``tb/tb_churn.svh`` (DR-30)
Probe                47    ``tb/probes/relocation_capture.sv``, bound only by ``make sim-one
                           SIM_PROBES=...``, which counts the cycles that ``relocation_stale`` aims at
Reference model      22    after FAILOVER_END only the beat on the port and the second beat of a started
                           record may leave (2 lines removed)
Comments             6     retires applied before the walk starts, in ``tb/tb_owner_tests.svh`` and
                           ``tb/tb_retire_windows.svh`` (6 lines removed)
==================== ===== ================================================================================
