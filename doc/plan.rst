=====================================
Shavano-MIR specification
=====================================

1 Design
========

Shavano-MIR is the failover state mirror engine of one controller die of a
dual-controller NVMe SSD controller. It copies the queue state of the local
controller to the peer die, keeps a mirror of the peer's state, and when the
peer fails hands the peer's outstanding work to the local controller. The
block is ``shavano_mir``, one flat ASAP7 block clocked by ``core_clk`` at
1,100 MHz (909 ps) and by the register ring's ``ring_clk`` at 200 MHz.
Releases 1.0 to 1.2 run ``core_clk`` at 900 MHz (1.111 ns). Release 2.0 is
the 1,100 MHz grade of release 1.2's function, in the same outline and pins
(section 19). The derivative ``shavano_mir_1k`` mirrors 1,024 contexts at
900 MHz in an outline of its own, built from the same sources (section 20).

Local updates arrive from the queue manager on a 256-bit capture bus. The
sender packs each update into 128-bit flits with a sequence number and a
CRC-32, keeps every flit in a replay buffer until the peer acknowledges it, and
resends go-back-N after a NAK or a time-out. The receiver checks the peer's
flits and writes the peer's state into local mirrors: 768 contexts of 480 data
bits protected by SEC-DED, 128 queue-pointer records, 64 reservations and a
completion log. When ``peer_fail`` rises, the receiver drains the link, the
replay walker streams the peer's unfinished contexts to the local controller,
and the completion filter answers the completion engine's queries so that no
completion reaches the host twice (section 17.3 gives the one case that the
epoch check leaves to the queue manager).

1.1 Units
---------

The top level instantiates the units below, one module per file.

=============== ================ ======================================================== ====================
Instance        Module           Function                                                 Macros
=============== ================ ======================================================== ====================
``u_capture``   ``mir_capture``  4-entry by 256-bit input FIFO, update decode
``u_sender``    ``mir_sender``   flit packer, sequence, CRC-32, replay buffer, go-back-N  2 fakeram_256x128
``u_receiver``  ``mir_receiver`` CRC and sequence check, ack and NAK, SYNC, drain, update
                                 assembly, SEC-DED encode, epoch, failover
``u_mirror``    ``mir_mirror``   context banks, pointer and reservation mirrors, bitmaps  12 fakeram_256x128 (16
                                                                                          in the derivative),
                                                                                          fakeram7_128x64,
                                                                                          fakeram7_64x256
``u_walker``    ``mir_walker``   pending search, SEC-DED check and correct, replay out
``u_filter``    ``mir_filter``   completion log, four hashes, insert, remove, query       4 fakeram7_256x34 (8 in
                                                                                          the derivative)
``u_regs``      ``mir_regs``     ring node, crossing to core, registers and counters
=============== ================ ======================================================== ====================

SRAMs stand behind the wrappers ``mir_sram_256x128``, ``mir_sram_128x64``,
``mir_sram_64x256`` and ``mir_sram_256x34`` (macro instance ``u_ram``), clock
gates behind ``mir_clock_gate`` (ICGx1 with its test enable on ``scan_en``),
and synchronizers behind ``mir_sync`` and ``mir_reset_sync``. Bank instances
are named as follows, so that the floorplan scripts find them by query.

===================== ================================================
Bank                  Wrapper instance
===================== ================================================
context group g, word w ``u_mirror.g_group[g].g_word[w].u_bank``
queue pointers        ``u_mirror.u_qp_bank``
reservations          ``u_mirror.u_rsv_bank``
replay buffer b       ``u_sender.g_replay[b].u_bank``
completion log way k  ``u_filter.g_way[k].u_bank``, and in the
                      derivative ``u_filter.g_way[k].g_half[1].u_bank``
                      for the slots whose ninth hash bit is 1
===================== ================================================

2 Ports
=======

The ports and their timing are specified in ``doc/interface.rst``, section 2.

2.1 Handshakes
--------------

The handshake rules are given in ``doc/interface.rst``, section 2.2.

3 Formats
=========

The formats of beats, flits, records and acknowledgements are given in
``doc/interface.rst``, section 3.

3.1 Capture beats
-----------------

Capture beats are given in ``doc/interface.rst``, section 3.1.

3.2 Flits
---------

Flits and their CRC are given in ``doc/interface.rst``, section 3.2.

3.3 Replay records
------------------

Replay records are given in ``doc/interface.rst``, section 3.3.

4 Link protocol
===============

4.1 Sender
----------

The sender numbers data flits modulo 1024 from 0 after reset. It keeps
``next`` (the number of the next new flit), ``base`` (the oldest
unacknowledged flit) and ``resend`` (the next flit to send again). It numbers
each new flit and writes it at ``seq[8:0]`` of the 512-entry replay buffer as
the flit enters the output path (the output register and its two skid
entries), and may send new flits while ``next - base < 512`` (mod 1024).

An acknowledgement with good parity and ``seq`` = ``a`` in the range ``base -
1`` to ``next - 1`` sets ``base`` to ``a + 1``; one outside that range is
ignored. A NAK does the same and also sets ``resend`` to ``a + 1``: the sender
stops new flits and sends again, one flit per cycle from the buffer, every
flit from ``resend`` to ``next - 1`` in order, then goes on with new flits.
An acknowledgement that moves ``base`` past ``resend`` moves ``resend`` with
it. Flits already in the output register or its two skid entries leave even
when an acknowledgement moves ``base`` past them, and the peer takes them as
duplicates.

The retransmit timer counts cycles while ``base != next``. It restarts when
``base`` moves, and when it reaches ``RETX_TIMEOUT`` (default 1,024 cycles) it
sets ``resend`` to ``base`` and counts a time-out. A flit can enter the output
path well before it is presented, when a stall, a link fall or an exchange
holds it there, so a time-out can follow its first presentation by less than
``RETX_TIMEOUT``.

The replay buffer is two 256-entry banks interleaved by ``seq[0]`` and
addressed by ``seq[8:1]``, so a burst of consecutive flits alternates between
the macros. An acknowledgement is taken only outside a SYNC exchange and a
SYNC_ACK only during one, so the two never act in the same cycle. The time-out counts whenever
``base != next``, also while the link is down, in failover and during an
exchange; it reloads when ``base`` moves or nothing is outstanding, and 0
stands for 65,536 cycles. Every NAK with good parity is counted, also one
outside the range.

Posted and retire flits go to the peer's completion log, whose update queue
can take one update every few cycles (section 7.3). The sender therefore
starts two CPL_POSTED or CTX_RETIRE flits at least ``FILTER_UPDATE_GAP`` = 4
cycles apart, first sends and resends alike, measured where the flit is
presented on ``ltx_valid``. Context, reservation, pointer and confirm flits
keep the full rate. When failover starts, an update that is partly sent is
dropped, and a flit already presented on ``ltx_valid`` stays until it is
taken.

4.2 Receiver
------------

The receiver ignores ``lrx_valid`` while ``lrx_link_up`` is low. It keeps
``expected`` (E), the sequence number of the next flit that it will apply.
For a flit with a bad CRC it drops the flit and counts a CRC error. For a
data flit with a good CRC:

================================== =============================================
Sequence number                    Action
================================== =============================================
equal to E                         apply; E = E + 1; acknowledge E - 1
E - 512 to E - 1 (a duplicate)     drop; acknowledge E - 1
any other (a gap)                  drop; count a sequence drop; NAK E - 1 if it
                                   is the first flit dropped in this gap or the
                                   64th since the last NAK of this gap
================================== =============================================

A gap ends when the flit numbered E arrives. Acknowledgements are cumulative
and at most one leaves per cycle. A flit is taken into the port register at
edge n, its CRC checked at edge n + 1 and its action launched at edge n + 2,
acknowledgement and mirror write alike. CRC errors are counted in every state;
the other receive events count only in NORMAL and DRAIN.

Context and reservation slices must arrive in order. A slice whose kind does
not follow the previous slice of the update in progress, a first slice while
an update is in progress, or a middle slice with no update in progress, is
dropped with the partial update and counted as a protocol error; E still
advances and the flit counts as accepted. Flits of other kinds between two
slices leave the partial update alone.

A peer record whose context index is at or above ``CTX_ENTRIES`` is dropped
and counted once as a protocol error. The index is that of a CTX slice 0,
CPL_POSTED, CTX_RETIRE or CPL_CONFIRM. A context update with such an index
is dropped whole and counted when slice 0 is taken, and its later slices
follow the slice-order rule as for any update in progress. The record
changes no mirror, bitmap, completion log or failover state; E advances and
the flit is acknowledged and counts as accepted. Only a peer of another size
sends such a record (section 20), so the 1,024-context block, whose index is
10 bits, never drops one.

4.3 SYNC exchange
-----------------

A sender starts a SYNC exchange after its own core reset, when
``lrx_link_up`` rises, when its own receiver takes a SYNC whose reset flag is
set, and when failover ends. A sender that is already exchanging keeps its
exchange and its id when another start comes, except at the end of failover,
which always begins a new exchange with a new id; otherwise two engines reset
together would restart each other's exchange forever. While a sender
exchanges it ignores acknowledgements, because one sent before the peer's
reset can arrive after the peer's SYNC and move ``base`` past the number that
the peer adopts. While it exchanges, no data flit enters its output register; a flit already
held there is sent, because a valid word is never withdrawn. A data flit can
still be presented up to three edges after the edge that samples the start of
an exchange (``lrx_link_up`` high, or the SYNC with the reset flag taken), and
up to four when the previous exchange completed in the edges just before. It
sends a SYNC flit (``seq`` = ``base``, a new exchange id, and the reset flag
if its engine was reset or left failover since its last completed exchange)
at the start of the exchange and then every 32 cycles until a SYNC_ACK with
the same id arrives. The 32 cycles run while ``ltx_ready`` is low, so a SYNC
that falls due during a stall waits in the output path and can leave right
behind the one before. The id is 0 after reset and increments with each
exchange. A SYNC_ACK whose ``seq`` = S lies from ``base`` to ``next`` sets
``base`` to S; one outside that range leaves ``base`` alone. Either way the
exchange completes: the sender clears its reset flag, sets ``resend`` to
``base`` and resumes. Flits not yet presented when an exchange starts or ends
are dropped, SYNC_ACKs aside, and sent again from ``base``. A request to send
a SYNC_ACK while the link is down or in failover is discarded.

A SYNC that was already presented when its exchange completed still leaves.
The link keeps order, so it reaches the peer ahead of every data flit of the
new exchange, and taking it a second time changes neither E nor the mirror.

A receiver that takes a SYNC first decides whether to adopt its number. It
adopts when the SYNC's reset flag is set or its own engine was reset (or left
failover) since its last SYNC: E is set to the SYNC's ``seq``, any partial
update is dropped, and the receiver takes data flits from then on. Otherwise it
keeps E and its partial update, so that a retrain never applies a flit twice
and flits sent again after the exchange are acknowledged as duplicates. A SYNC
with the reset flag set also marks the local mirror invalid (every valid
bitmap cleared) and starts a SYNC exchange of the local sender. Every SYNC is
answered by a SYNC_ACK with E and the SYNC's id, and a SYNC that arrives before
the answer to an earlier one has been sent replaces that answer. An answer is
sent once it enters the output path, so a SYNC taken after that gets an
answer of its own. After its own reset and after failover ends, until it
adopts a SYNC, a receiver drops every data flit without an acknowledgement or
a count.

A retrain (``lrx_link_up`` falls and rises) in NORMAL also increments the
10-bit epoch, which is 0 after core reset; the first rise after reset is no
retrain.

5 Mirrors
=========

Contexts are stored as four 128-bit words. Word w holds data bits 120w+119 to
120w in bits 119:0 and an 8-bit Hsiao SEC-DED code in bits 127:120. Bank
``(g, w)`` holds word w of entries 256g to 256g+255, so one context occupies
one address in the four banks of group g, a bank row. A completed delta is
encoded and written to its four banks in one cycle. Queue pointers (128
records of 64 bits) and reservations (64 records of 256 bits) are written
whole. Flops hold, for each context, valid, posted and confirmed, and a written
bit for each pointer and reservation record. SRAM contents are never cleared;
the bits make stale words unreachable. The mirror keeps one pending bit (valid
and not confirmed) and one posted bit per context. The error-injection
register (section 8.3) flips chosen bits of the next context row written after
it is armed; with double set and A equal to B nothing is flipped.

The SEC-DED code is an odd-weight-column (Hsiao) code. Check bit j (word bit
120 + j) has the column with only bit j set. Data bit i has the i-th 8-bit
value of weight 3, 5 or 7 in ascending order, so data bit 0 is 0x07 and data
bit 119 is 0xFE. These are exactly the 120 such values, so every row covers
63 data bits. A nonzero syndrome of even weight is uncorrectable and an odd
syndrome names one bit, so a triple error is miscorrected.

6 Failover
==========

6.1 Sequence
------------

The state is reported in STATUS as ``fo_state``.

===== ============= ==========================================================
Code  State         Behaviour
===== ============= ==========================================================
0     NORMAL        mirroring in both directions
1     DRAIN         the receiver applies good in-order flits; the sender sends
                    nothing; capture discards every update but a taken-over
                    CTX_RETIRE
2     WAIT_FILTER   the receiver has stopped and applies taken-over retires;
                    waits for the filter's update queue to empty
3     WALK          the walker streams records
4     DONE          the walk is complete; ``rpl_last`` was sent
===== ============= ==========================================================

The first rising edge of ``peer_fail`` in NORMAL enters DRAIN; a level
already high when reset releases is no edge. Flits that the
peer sent before it failed are still on the link, so the receiver keeps
applying in-order flits until ``lrx_link_up`` is low, ``DRAIN_TIME`` idle
cycles on ``lrx_valid`` (default 256), counted from the start of DRAIN, have
passed, or a SYNC or SYNC_ACK flit with a good CRC arrives; flits behind that
SYNC are dropped, and flits taken while the link was still up are applied. A
``DRAIN_TIME`` of 0 ends the drain at once. WAIT_FILTER moves to WALK once the
filter's update queue is empty, three cycles have passed with no mirror or
filter update, and no local retire is taken in that cycle.
In failover a SYNC never adopts, clears the mirror or changes the epoch, and
the sender answers nothing, so a restarting peer can't erase the mirror that
the walker reads. ``flt_req_ready`` is low from DRAIN until the walk starts.
Failover ends only by a write of CTRL.FAILOVER_END or a core reset. On
FAILOVER_END, in any failover state, failover ends one to four cycles later
(after a local retire in progress), the walk stops and the replay port sends
only what was presented (a record whose first beat was on ``rpl_data`` with
``rpl_valid`` high is completed, and a presented END beat is still sent),
the local mirror is marked invalid, the sender drops its
unacknowledged flits and starts a SYNC exchange with the reset flag, and the
receiver adopts the next SYNC.

While in failover, capture takes every beat unless a held CTX_RETIRE has
filled its four-beat queue, which drops ``cap_ready``. It discards all updates
except a taken-over CTX_RETIRE (a marked one, below), which the receiver
applies to the local mirror and log once it has stopped (WAIT_FILTER, WALK
or DONE), at most one every four cycles and four cycles or more from any
other filter update. In DRAIN capture holds it. A retire held in DRAIN, or
at the head of the queue in WAIT_FILTER, therefore reaches the log and the
context's flags before ``flt_req_ready`` rises and before the walk's search
starts, so its context is not replayed. Queries taken 16 or more edges after
the beat is taken at ``cap_*`` see the removal: the context's flags are
cleared and ``{qid, cid}`` is removed from the log. The queue manager sends
that retire for a taken-over command before it reuses its ``cid``, so a
stale log entry can't suppress a new command's completion.

Capture tells an update of a taken-over context from one of the local
controller's own contexts by a mark, one flop per queue entry, which it sets
as the beat enters its queue. The owner field in bits 5:4 of CPL_POSTED,
CTX_RETIRE and CPL_CONFIRM (interface 3.1) decides the mark: 0 names no
owner, 1 an own context and 2 a taken-over one, and 3 is handled as 2. The
table gives the mark of each beat and its handling at the head of the queue.

=========================== =================== =============================================
Beat                        Mark                Handling at the head of the queue
=========================== =================== =============================================
CTX_RETIRE, owner 0         set when taken in   as the list below gives
                            failover
any of the three, owner 1   clear               sent outside failover, discarded in failover
CTX_RETIRE, owner 2 or 3    set                 applied in WAIT_FILTER, WALK and DONE, held
                                                in DRAIN, dropped outside failover
CPL_POSTED or CPL_CONFIRM,  set                 dropped in every state
owner 2 or 3
other beats                 clear               sent outside failover, discarded in failover
=========================== =================== =============================================

A marked CTX_RETIRE is a taken-over retire. The head takes a marked entry as
taken over when it is a CTX_RETIRE or when failover is not active, so a
marked completion is dropped outside failover and discarded as any other
update in failover. None of these drops is an update error, so COUNT[9]
keeps its meaning. A first beat of another kind must carry 0 in bits 5:4,
because one with bit 5 set is marked and then dropped outside failover.

A beat taken at edge m is taken in failover when ``fo_state`` is not NORMAL
after edge m + 1. With ``peer_fail`` first sampled high at edge n, the beats
taken at edge n and later are taken in failover, up to the one taken two
edges before the edge at which ``fo_state`` returns to NORMAL. The marks of
the beats already held are cleared when failover starts, so a beat marked
before failover is discarded in it. A CTX_RETIRE with the owner field at 0
is handled by its mark:

- A retire taken before edge n names one of the local controller's own
  contexts and is never applied to the local mirror or log. It reaches the
  sender only if the sender takes it at edge n + 1 or earlier (section 4.1
  gives what the sender does with it), and one still held after that is
  dropped. The peer has failed, and at the end of failover the sender drops
  its unacknowledged flits and restarts the link with the reset flag, so the
  peer's copy is rebuilt in any case.
- A retire taken in failover names a taken-over context and never reaches
  the sender. One still held when failover ends is dropped at the head of
  the queue. The end of failover marks the mirror invalid and empties the
  log, which removes its context and its key just as applying it would, so
  failover still ends one to four cycles after the FAILOVER_END write
  reaches the core. Queries see that removal as the log clear gives (section
  7.2), and the 16-edge bound above does not apply to it.
- A retire held over from one failover is never applied in the next, also
  when ``peer_fail`` rises again in the cycle after failover ends.

Other unmarked updates are discarded in failover, and one held behind a
retire when failover ends goes to the sender.

With the field at 0, capture tells an own retire from a taken-over one only
by the edge at which it is taken. The queue manager must then present no
retire of its own contexts that can be taken at edge n or later, because
capture takes such a retire as one of a taken-over context and applies it to
the mirror by its index, which leaves the peer's context with that index out
of the walk. A queue manager that learns of the failure from the same
``peer_fail`` wire can't keep this rule (design review, R5-4) and must name
the owner.

Every queue manager keeps one duty: once it has written FAILOVER_END, it
presents no update of a context that it took over before that write. It
knows which commands it took over and when it wrote, so it can keep the
duty from its own actions alone. With the field at 0, such an update taken
after failover has ended is sent to the peer as an update of the local
controller's own context with that index. With the owner named it is
dropped, but a taken-over retire held back until ``peer_fail`` rises again
would be taken as one of the new failover and clear the peer's new context
with that index (design review, DR-14). The two bits leave no room for a
failover tag.

6.2 Walk
--------

The walker sends, in this order, a QP record for every written queue-pointer
record in queue order, a RESERVATION record for every written reservation in
index order, and a CONTEXT record for every context that is valid and not
confirmed, in index order. A confirmed context is never re-issued, because the
host has seen its completion and may have reused its data. The walk ends with
one END beat (code 0, every other bit 0), the only beat on which
``rpl_last`` is high, so an empty walk is that beat alone. A context is
sent as two consecutive beats, one context every two cycles while
``rpl_ready`` is high. The ``unconfirmed`` flag is the posted bit when the
search finds the context. A context retired before the search reaches its
32-entry group is not sent; one retired within two cycles of its group being
selected, or after its read, is sent (the order is free). Each word is checked and a single-bit error corrected;
a double-bit error sets ``uncorrectable``. Each context record with a corrected
word, and each with an uncorrectable word, is counted once.

7 Completion filter
===================

7.1 Log
-------

The log has four ways, one per bank, of 256 entries. A bank word holds qid in
bits 32:26, cid in 25:10 and the tag in 9:0; bit 33 is written 0 and never
read. The valid bit of each of the 1,024 slots is held in flops. The tag is
the epoch at insert, and the epoch check of section 17 compares it. An 8-entry
stash in flops holds keys that find no free slot, and the key held by the
relocation register counts as one of its entries.

Way k indexes its bank with its own hash ``h_k`` of the 23-bit key
``{qid[6:0], cid[15:0]}``. Bit b of ``h_k`` is the XOR of the key bits that
mask b of the table below selects. Each hash maps ``cid[7:0]`` and
``cid[15:8]`` one to one, every pair of hashes is one to one over the 16 cid
bits of one queue, and no two keys share three candidate slots.

==== ======== ======== ======== ======== ======== ======== ======== ========
Hash bit 0    bit 1    bit 2    bit 3    bit 4    bit 5    bit 6    bit 7
==== ======== ======== ======== ======== ======== ======== ======== ========
h0   0x681028 0x11A422 0x0950B0 0x006A58 0x07C082 0x068B01 0x340C03 0x0214C5
h1   0x002D19 0x0AE110 0x0C1204 0x106846 0x61C003 0x4E0501 0x368880 0x40062E
h2   0x1082B2 0x096044 0x484040 0x232520 0x540242 0x007AA0 0x07048A 0x2C0C09
h3   0x19C005 0x301216 0x5C0841 0x02A88A 0x002B91 0x611048 0x222650 0x0A50A8
==== ======== ======== ======== ======== ======== ======== ======== ========

7.2 Rules
---------

- Insert: the key is written to the first free way of its four candidate
  slots, without a read. When all four are full, it goes to the stash. When
  the stash is full too, it is dropped and counted as an overflow. An insert
  whose bank cycle comes four cycles after a table remove's still finds the
  slot that the remove frees full.
- Relocation: the filter takes the oldest stash entry into the relocation
  register and reads its four candidate slots in a bank cycle that no query or
  update uses. If one is free, the key is written there. Otherwise the other
  candidate slots of the four occupants are looked up in the occupancy flops,
  one way in each of three cycles that need no bank cycle, and the occupant of
  the lowest way that has a free slot moves to its lowest free way while the
  key takes the vacated slot, both in one write cycle. If none has one, the
  filter displaces the occupant of a way chosen by a rotating pointer and goes
  on with that key, up to 8 moves. A key that still finds no slot returns to
  the end of the stash. Each move is counted and costs two bank cycles. A read
  waits for the cycle after a table remove; a write, a load from the stash and
  a return to the stash wait while a remove heads the update queue. A table
  remove whose candidate slots meet the slots that were read, or a remove of
  the held key, abandons the attempt. When an insert writes one of the
  candidate slots in the cycle that the relocation read is captured, the
  candidates are read again, so that a move never takes a word read before
  that write as the slot's occupant.
- Clear: marking the mirror invalid (a SYNC with the reset flag outside
  failover, and the end of failover) also empties the log, the stash, the
  relocation register and the update queue, because the keys belong to the
  peer's state that was lost. Queries taken 8 or more edges after the SYNC
  flit is taken, or taken after the ring response to the write of
  FAILOVER_END, answer not duplicate.
- Remove: one copy is removed. A remove cancels the newest queued insert of
  its key; otherwise it takes the key from the relocation register, then the
  oldest stash match, then the first matching way. Removing an absent key does
  nothing.
- Query: ``flt_rsp_dup`` is 1 when the key is in the table, the stash, the
  relocation path or the update queue, after every update that the filter
  received up to the edge at which the query was accepted. At the ports, an
  update carried by a flit taken at edge n is seen by every query accepted at
  edge n + 10 or later; for a query accepted earlier the outcome is free.
  A key answers only with the current epoch's tag (section 17).

7.3 Timing
----------

A query is accepted at edge n and answered at edge n + 4: ``flt_rsp_valid`` is
high for exactly that one cycle. Queries take the banks ahead of updates,
with two limits. ``flt_req_ready`` falls while the update queue holds three
of its four entries, because an accepted query already owns the next bank
cycle, and an update that has waited four cycles takes the next bank cycle,
with ``flt_req_ready`` low for that cycle. A query held back by ready counts
as contention, which the 5-cycle bound of the requirements excludes; no
counter keeps it. With posted and retire flits at least four cycles apart
(section 4.1) the queue never overflows. Every update takes one bank cycle,
also one that ends in the stash, and reaches the banks three edges after the
filter samples it at the earliest. An insert checks its free slots again
against the relocation write of the bank cycle before it. ``flt_req_ready`` is a register, so it
falls one cycle after ``fo_hold_queries`` rises. A key stored twice answers
not duplicate while a remove of it is pending; a key is stored twice only if
it is posted twice without a retire.

7.4 Drop rate
-------------

The drop-rate simulation (``make filter-rate``, seed 1) models the bank
cycles, with updates every ``FILTER_UPDATE_GAP`` cycles, queries on 30% or 60%
of cycles and relocation as section 7.2 gives it. Its sustained load is a fill
to the live count and then 40,000 churn inserts of random keys, each a
CTX_RETIRE of a live key followed by a CPL_POSTED of a new one, at a gap of 4
with queries on 30% of cycles. ``make filter-churn`` runs that load once for
each of seeds 1 to 500 and fails on any drop. The target is no overflow.

At 768 live entries the log misses that target. The model drops 15 of the
20,000,000 churn inserts (7.5e-7) in 12 of the 500 runs, each time with the
stash and the relocation register full (run r77), and the testbench's
``churn`` run on the RTL drops 7 inserts in 6 of 224 seeds (run r78). A
dropped insert lets that completion reach the host a second time after a
failover. At 1,024 live entries neither drops, and the model's stash holds
at most 4 entries.

The drops come from bursts of inserts whose four slots are all full, which
fill the stash faster than relocation empties it, because relocation has no
bank cycle of its own. At 60% queries the model drops about 2% of churn
inserts. In the model a 12-entry stash drops none in the same 500 runs, but
its 131 um2 exceeds the 93.6 um2 that the 768 block's frozen outline leaves
under 52% starting utilization, and 10 entries (about 65 um2) still drop once.
Holding ``flt_req_ready`` low while the stash holds five or more entries also
drops none, but it holds queries for as long as relocation finds no slot,
which with a full log never ends. Queries come for taken-over queues, which
exist only after a failover, when the receiver has stopped and the log takes
no inserts, so heavy queries and heavy inserts meet only if queues are taken
over while the peer runs again.

8 Register ring
===============

8.1 Frames
----------

Ring frames and the node's responses are given in ``doc/interface.rst``,
section 4.1.

8.2 Crossing and resets
-----------------------

An access crosses to the core by a four-phase request and acknowledge through
two-flop synchronizers, with address, data and operation held until the
acknowledge returns. A core reset makes the node complete the access with
status 1 (core in reset), and the core's handshake flops clear only while the
synchronized request is low, with no core reset of their own, so a reset of either domain never returns stale
data as good or repeats an access. A ring reset clears only the node and its
access registers: configuration is in the core domain and is kept, and an
access in flight is abandoned with no response (a write may have taken
effect). A write that meets a core reset may also take effect and still be
answered with status 1. After completing an access with status 1 the node
waits five ring cycles before it takes a new request, because the core's late
acknowledge must fall first; this holds while ``ring_clk`` is no faster than
``core_clk``.

8.3 Registers
-------------

The register map and the event counters are given in ``doc/interface.rst``,
sections 4.2 and 4.3.

9 Clocks, resets and modes
==========================

There are two clocks and two modes. In mode ``func``, ``core_clk`` runs at
909 ps and ``ring_clk`` at 5.0 ns, asynchronous to each other. Releases 1.0
to 1.2 run ``core_clk`` at 1.111 ns. In mode ``shift`` both run at 10 ns
with ``scan_en`` held at 1. Chains never mix clocks, so no lockup latches
are needed.

Each domain has an active-low reset that asserts asynchronously and releases
through a two-flop synchronizer. These four flops and the spare flops of
section 12.4 are the only ones outside the scan chains. All other flops have a
synchronous reset or none.

- A core reset alone clears every core register, ends failover and resets the
  link state. SRAM contents are kept and made unreachable. The ring node
  completes accesses to core registers with status 1 during the reset.
- A ring reset alone clears only the ring node; mirroring goes on.
- A core reset must last until every flit, acknowledgement and SYNC_ACK that
  was on the link when it asserted has arrived, and inputs that arrive during
  the reset are discarded. Exchange ids restart at 0 after reset, so a shorter
  reset could let an old SYNC_ACK complete the new exchange.
- While a domain's reset is asserted, and in the first cycle after its
  synchronizer releases, every ready and valid output of that domain is low.
  Each is gated after its register by the synchronizer output, which the
  reset clears asynchronously, so no handshake completes between reset
  assertion and the next edge. The raw reset reaches only the synchronizer's
  two flops. The first transfer after release is taken normally.
- A synchronizer releases at the second rising edge of its clock after the
  reset input rises, and the domain's logic leaves reset at the third. Inputs
  without a ready (``lrx_*``, ``lrx_ack_*``, ``peer_fail``, ``ring_in_*``)
  are taken from the third edge on, and words present at earlier edges are
  ignored. The ring node takes a word from the third edge on only once it has
  seen an idle cycle at the second edge or later, so a ring frame whose
  header was ignored is dropped whole, and so is a frame that follows it
  with no idle cycle. Ready outputs rise after the third edge at the
  earliest.

The external delays, against the mean clock arrival at the port registers,
are 400 ps on the capture, replay and filter ports, 450 ps on the link ports,
550 ps on ``peer_fail`` and 2.25 ns on the ring ports. They are the
neighbours' own delays, so every release keeps them in picoseconds whatever
its period. Section 16 derives what they leave inside the block.

10 Performance
==============

The link carries one flit per cycle in each direction, so a context delta is
sent and applied every six cycles. The walker sends one context every two
cycles and the filter answers four cycles after a query is accepted. The
sustained workload prints these as ``FIGURE tx_delta_cycles``, ``FIGURE
rx_delta_cycles``, ``FIGURE replay_context_cycles`` and ``FIGURE
filter_latency_cycles``; the limits are 6, 6, 2 and 5 cycles in every release.
At 909 ps a context delta takes 5.45 ns each way and a query is answered in
3.64 ns, against 6.67 ns and 4.44 ns at 1.111 ns.

11 Unit interfaces
==================

The nets between units are named in ``shavano_mir.sv``. All are in the
``core_clk`` domain, and a pulse is high for one cycle. "Cycle c" is the clock
period that starts at an edge.

============================== ===============================================================
Nets                           Rule
============================== ===============================================================
``upd_*`` capture to sender    valid/ready; ``upd_data[255:0]`` is beat 0 and ``[511:256]``
                               beat 1 (0 for one-beat kinds); only kinds 1 to 6, never in
                               failover and never a marked entry (section 6.1)
``loc_retire_*``               valid/ready, capture to receiver, only in failover and only for
                               a taken-over CTX_RETIRE marked in that failover
``link_up``                    ``lrx_link_up`` after its port register
``peer_sync_reset``            pulse: the receiver took a SYNC with the reset flag
``sync_reply_*``               pulse: send one SYNC_ACK with this ``seq`` and id; a newer
                               request replaces one not yet sent
``sync_ack_*``                 pulse: a SYNC_ACK with a good CRC arrived
``ctx_wr_*``                   pulse: four encoded words, word w in bits 128w+127:128w,
                               after error injection
``qp_wr_*``, ``rsv_wr_*``      pulse: one whole record
``ctx_post/confirm/retire``    pulse with ``ctx_mark_index``
``mirror_clear``               pulse: clear every valid, posted, confirmed and written bit,
                               and empty the completion log
``flt_upd_*``                  pulse: one insert (``remove`` 0) or remove; at least
                               ``FILTER_UPDATE_GAP`` cycles apart
``rd_*``                       ``rd_valid`` in cycle c gives ``rd_data_valid`` and
                               ``rd_data`` in cycle c + 2; kind 0 context (512 bits),
                               1 pointers (bits 63:0), 2 reservation (bits 255:0)
``ctx_pending``                flops: valid and not confirmed, per context
``ctx_posted``                 flops: posted, per context
``qp_written``,                 flops: the record was written since the last clear
``rsv_written``
``walk_start``, ``walk_done``  pulses; done follows the transfer of the END beat
``fo_active_next``             level: the value that ``fo_active`` (``fo_state`` is not
                               NORMAL) takes at the next edge. The receiver, capture, the
                               sender and the walker each load their own ``fo_active``
                               register from it, with the core reset.
``fo_hold_queries``            level: ``fo_state`` is DRAIN or WAIT_FILTER
``fo_end``                     pulse: failover ended by CTRL.FAILOVER_END
``flt_queue_empty``            level: the filter's update queue is empty
``cfg_*``                      levels from the registers; ``cfg_failover_end`` is a pulse,
                               and ``cfg_err_arm`` clears after ``err_inject_done``
``events``                     pulses, one count each
============================== ===============================================================

At most one of the receiver's mirror pulses is high in a cycle, and the
mirror applies their effect on the bitmaps in the cycle after each, in order.
A bank write may lag its bitmap update by up to two cycles. The walker reads
only while the receiver has stopped, so a bank read never meets a write; the
mirror asserts this.

Every ready and valid output port is the AND of its register and the domain's
``out_enable``. A ready input may drive the enable of the output registers of
its own handshake directly, so that a port can move one word per cycle; every
other input goes first into a register.

12 Floorplan
============

12.1 Outline
------------

The outline is a ``W x H`` box with ``W = 2H`` and its north-east quarter
removed for the inter-controller link adapter. The die is the whole box, with
placement blockages and routing obstructions on every routing and cut layer
over the notch, so that the notch holds no cells, wires, grid or pins; the
core stands 1.08 um inside the die. The L has three quarters of the box's
area, and at the starting utilization of 52% (the synthesized netlist with
each flop counted at its scan twin's area, plus the macros) it gives

    0.75 W H = (A_cells + A_macros) / 0.52,   H = sqrt(L / 1.5)

with H rounded up to four rows (1.08 um). The macros take 23,080.2 um2
(section 12.2).

The RTL was frozen at commit 158c05b for release 1.0, and the outline below
is fixed with it. Release 1.1 changes the RTL (the epoch check of section 17
and the retire rule of section 6.1) and keeps this outline, its pins and
their order, and releases 1.2 and 2.0 keep them too (sections 18 and 19).
The synthesis of the frozen RTL gives A_cells, so the formula asks for
H = 201.40 um, which rounds up to 201.96 um. The starting utilization is
therefore 51.71%, and ``make measure-targets`` checks it on the floorplan.
The table gives the frozen outline next to the first full synthesis.

============================= ==================== ====================
Quantity                      First synthesis      Frozen RTL
============================= ==================== ====================
A_cells (scan twins)          8,445.5 um2          8,557.7 um2
A_macros                      23,080.2 um2         23,080.2 um2
L area (0.75 W H)             61,181.8 um2         61,181.8 um2
Outline W x H                 403.92 x 201.96 um   403.92 x 201.96 um
Bounding box W H              81,575.7 um2         81,575.7 um2
Starting utilization          51.53%               51.71%
Quadrant                      201.96 x 100.98 um   201.96 x 100.98 um
============================= ==================== ====================

The bank rows of section 12.2 fit this outline with room to spare, which is
the check that the review's finding DR-8 asks for. The core is 401.76 um
wide and its north-west quadrant 200.88 um, measured from the core's west
edge to the notch. The north row holds two pairs and the reservation bank
(2 x 45.44 + 33.25 = 124.13 um) plus the 20 um edge gap, 144.13 um in all.
The south row holds four pairs (181.76 um), a 20 um gap, the filter's two
pairs with 20 um between them (2 x 29.86 + 20 = 79.72 um), another 20 um
gap and the replay pair (45.44 um), 346.92 um in all. Track alignment moves
each bank by less than 0.2 um (section 12.2).

12.2 Macros
-----------

The macros are the kit's fakeram views. Every pin lies on the west edge on
M4, so banks stand in facing pairs: the first bank of a pair is mirrored
(MY), the two share one 12 um pin channel, and neighbouring pairs abut on
their pinless edges. A pair is 2 x 16.72 + 12 = 45.44 um wide. The clock pin
of a context bank is at the top of its west edge. The banks of group 0,
along the north edge, are therefore turned upside down (MX and R180), so
that the pin faces the rows below the bank rather than the core edge. In
release 1.0 those four pins stood against the core edge, their buffers 54 to
89 um away, and saw up to 177 ps of slew at TT (run r22).

================ ================ ===== ================ ============
Use              Macro            Count Size (um)        Area (um2)
================ ================ ===== ================ ============
Context banks    fakeram_256x128  12    16.72 x 84.0     16,853.8
Replay buffer    fakeram_256x128  2     16.72 x 84.0     2,809.0
Queue pointers   fakeram7_128x64  1     16.72 x 21.6     361.2
Reservations     fakeram7_64x256  1     33.25 x 46.8     1,556.1
Completion log   fakeram7_256x34  4     8.93 x 42.0      1,500.2
================ ================ ===== ================ ============

The first plan put context groups 0 and 1 in one row along the north edge of
the north-west quadrant (181.76 um) and kept about 20 um east of it for the
link receive strip. At the outline of section 12.1 the quadrant is 199.8 um
wide inside the core margin, so that row and its strip need 201.8 um and do
not fit. The floorplan was therefore changed, as the plan requires, rather
than the utilization.

================================ ==============================================================
Region                           Contents
================================ ==============================================================
North edge, north-west quadrant  context group 0 (two pairs), then the reservation bank with the
                                 queue-pointer bank below it, flush with the north and west edges
South edge, from the west corner context groups 2 and 1 (four pairs, 181.76 um), flush with the
                                 south and west edges
South edge, centre               the four completion-log banks as two facing pairs, 20 um above
                                 the south edge, centred between group 1 and the replay pair
South-east corner                the two replay banks as one facing pair, flush with the south
                                 and east edges
Between the bank rows            the artery (about y = 84 to 118 um): the receiver's shared write
                                 bus out to the banks and the bank rows' read data back
Around the inner corner          receiver core, link pins, capture and sender
================================ ==============================================================

Each SRAM origin is moved onto the M4 track of its pins in y and the M5 track
in x, by less than 0.2 um, so that the router can reach every pin. A bank
whose pins face east also keeps 0.1 um from a west neighbour, because a
smaller gap between two banks' M4 blockages breaks the spacing rule.

Macros keep a 2 um halo and stand flush with a core edge or at least 20 um
from it, because ASAP7 rows shorter than 14 um get no taps. The replay pair
stands 15.4 um below the notch edge, but the rows beside it end at the core
edge and are not shortened. Pin channels carry wires only: they are under
hard placement blockages and their rows are removed before the taps go in.

12.3 Pins
---------

Pins are spread on free tracks of M4 (east and west edges) and M5 (north and
south edges), clear of the supply straps. They are frozen with the outline
(section 12.1). The table gives the order of the ports along each edge, as
the routed DEF and the committed pin table
(``views/shavano_mir/shavano_mir_pins.csv``) place them, and a bus runs from
bit 0 upwards.

======================= ============ =================================================== ===================
Edge                    Order        Ports                                               Span (um)
======================= ============ =================================================== ===================
South                   west to east ``rpl_data``, ``rpl_last``, ``rpl_ready``,          x 186.972 to 353.292
                                     ``rpl_valid``, ``core_clk``, ``core_rst_n``,
                                     ``flt_req_cid``, ``flt_req_qid``,
                                     ``flt_req_ready``, ``flt_req_valid``,
                                     ``flt_rsp_dup``, ``flt_rsp_valid``,
                                     ``cap_data``, ``cap_ready``, ``cap_valid``
North-facing notch edge west to east ``ltx_ack_nak``, ``ltx_ack_par``, ``ltx_ack_seq``,  x 206.172 to 281.724
                                     ``ltx_ack_valid``, ``ltx_flit``, ``ltx_ready``,
                                     ``ltx_valid``
East-facing notch edge  south to     ``lrx_ack_nak``, ``lrx_ack_par``, ``lrx_ack_seq``,  y 105.324 to 196.524
                        north        ``lrx_ack_valid``, ``lrx_flit``, ``lrx_link_up``,
                                     ``lrx_valid``
West                    south to     ``peer_fail``, ``ring_clk``, ``ring_in_data``,      y 89.244 to 112.716
                        north        ``ring_in_valid``, ``ring_out_data``,
                                     ``ring_out_valid``, ``ring_rst_n``, ``scan_en``,
                                     ``scan_in``, ``scan_out``
======================= ============ =================================================== ===================

The clock and reset pins of the core therefore stand between the replay and
filter ports, ``core_clk`` at x = 256.620 um and ``core_rst_n`` at 257.580 um.

12.4 Spare cells
----------------

Spare cells carry a later metal-only change. After timing-driven placement
an island goes on every point of a 24 um square grid, centred on the core,
that no SRAM with its halo, pin channel or the notch covers, and detailed
placement puts its cells on the nearest free sites (``flow/spares.tcl``). In
run r31 that gave 47 islands of 14 cells, 658 cells in all, which is 1.3% of
the synthesized cells. A logic cell lies 10.9 um from the centre of its
nearest island on average, 99% lie within 33.4 um, and the farthest, beside
the SRAM rows, 37.8 um. Each island holds the cells in the table.

=================== ===== ==================================================
Cell                Count Use
=================== ===== ==================================================
INVx2               2     inversion, or a buffer as a pair
NAND2x1, NOR2x1     2, 2  gates, and with an inverter AND and OR
AOI21x1, OAI21x1    1, 1  and-or and or-and terms
AO22x1              1     2:1 multiplexer, with one inverter for the select
                          (the kit has no multiplexer cell)
XOR2x1              1     compare and parity
SDFHx1              2     registers on ``core_clk``
TIELOx1             2     input ties, one for the gates and one for the flops
=================== ===== ==================================================

Every spare input is tied low by its island's tie cells and every output is
left unconnected. Gates and tie cells are marked dont_touch, so that timing
repair neither sizes nor removes them. The flops are not, because the tree
builder stops on a dont_touch sink. They are sinks of the ``core_clk`` tree
like any register, with D, SI and SE tied low, and they stay out of the scan
chains, so that a change can use one without restitching a chain.

A metal-only change maps its new logic onto the nearest island. Each input
that it uses is cut from the tie net and wired to its new driver, and each
used output is wired to its loads. Cells and their places stay, so only the
metal and via masks change, and a register comes with its clock already
routed. The sign-off configuration needs no entry for the spares. Release
1.2 used 33 of release 1.1's spares in six islands, and 625 stayed free
(section 18.3). Release 2.0 keeps the grid, the island contents and these
rules, and places its islands on its own placement (run r48).

13 Power grid
=============

The bumps and the grid below are those of release 1.1, and release 2.0 keeps
them. The supply bumps are 16 um pads on a 50 um grid for each rail, VDD
centred at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um in die
coordinates, so that the two rails form a checkerboard. A pad that does not
lie wholly on the die, or that would stand over the notch, is left out, which
leaves 24 VDD and 18 VSS pads.

The grid is built from the bumps down. Each bump column has three 2 um M9
straps of its rail, 5 um apart, so that every pad feeds three straps. The
block's VDD and VSS pins are these M9 straps. M8 straps of 2 um at a 10.8 um
pitch and M7 straps of 0.544 um at 10.8 um spread the current, and M6 at
5.4 um and M5 at 2.7 um carry it to the follow-pin rails on M1 and M2. M5 is
twice as dense as M6 because the densest logic drops most through the M2 to
M5 via stacks. Each macro's M4 supply pins are joined to M5 straps at a
2.16 um pitch over the macro. The M6 to M7 vias use a cut pitch of 0.078 um
and the M8 to M9 vias 0.114 um, because the default arrays break the V6 and
V8 spacing rules.

Static drop is judged with the workload's activity, fed at five points on
each strap under each pad, and must stay within 3% of the supply on each
rail. The SRAMs are counted at fixed powers, which scale with the clock:
each fakeram_256x128 at 3.06 mW and every other macro at 1.47 mW at 909 ps,
against 2.5 mW and 1.2 mW at 1.111 ns in releases 1.0 to 1.2. The block is
one level, so the limit is not shared with another level's drop.

13.1 Decap
----------

Decap cells of the RVT library (DECAPx10, with DECAPx6 to DECAPx1 for
shorter gaps) are placed after global routing and before detailed routing,
in the rows of the largest static drop at SS, which are those of the
densest switching (``flow/route.tcl``). The kit gives these cells no
Liberty view, so their capacitance and leakage come from its extracted
netlists and BSIM-CMG models (``scripts/decap_cells``): the small-signal
capacitance between VDD and VSS at 1 GHz and the sum of the device leakage
currents. The table gives them.

==================== ===== =========== ========== ========== ============
Cell                 Sites Area (um2)  C TT (fF)  C SS (fF)  Leakage TT
==================== ===== =========== ========== ========== ============
DECAPx10_ASAP7_75t_R 22    0.3208      5.359      4.647      16.4 pW
DECAPx6_ASAP7_75t_R  14    0.2041      3.248      2.820      9.9 pW
DECAPx4_ASAP7_75t_R  10    0.1458      2.191      1.906      6.6 pW
DECAPx2_ASAP7_75t_R  6     0.0875      1.134      0.991      3.3 pW
DECAPx1_ASAP7_75t_R  4     0.0583      0.560      0.489      1.6 pW
==================== ===== =========== ========== ========== ============

The block draws 103.2 mW at TT on the sign-off workload (run r22), which is
Q = P T / V = 163.8 pC in each 1.111 ns cycle. The ripple allowed across a
clock edge is 35 mV (5% of VDD): timing is signed off 70 mV below nominal,
of which the static drop may take 21 mV (3%) and the supply's own tolerance
14 mV. Holding a whole cycle's charge at that ripple would take 4.68 nF, or
280,100 um2 of DECAPx10, 4.6 times the L. Explicit decap can therefore hold
only a few per cent of a cycle's charge. The intrinsic capacitance of the
logic that does not switch in a cycle (an idle INVx1 holds 9.9 fF/um2), the
SRAMs and the package carry the rest.

The target is the charge that the clock nets draw at each rising edge,
which is the largest load that switches at one instant. Sign-off put the
clock nets at 3.03 mW at TT (run r22), 4.81 pC a cycle, which needs 137.4
pF at 35 mV, rounded up to 140 pF (``DECAP_TARGET_FF``). That is about
8,400 um2 of DECAPx10, about half of the rows left free at 60% utilization,
with a leakage of 0.43 uW at TT. A DECAPx10 has a series resistance of 345
ohm, so its time constant of 1.8 ps is far below the clock slew. The
placement command fills only gaps near the worst drop, so the stage reports
the capacitance that it placed: 44,893 cells, 8,863.3 um2 and 140.0 pF in
run r36. Sign-off counts decap apart from the placed cells and needs no
entry for it.

The power and charge figures of this section are release 1.1's at
1.111 ns. The charge that the clock nets draw at each edge does not depend
on the period, so release 2.0 keeps the 140 pF target and the placement
rule.

14 Clock trees
==============

There is one tree for ``core_clk`` from its south-edge pin and one for
``ring_clk`` from the west edge, built with SLVT BUFx12 cells and clusters
of at most 24 sinks. The clock gates take the tree's threshold voltage.
RVT tree cells gave ``core_clk`` about 500 ps of insertion at SS, mostly in
the repeaters of the 440 um path from the pin to the north-west banks (run
r19). Each SRAM clock pin is driven by one buffer of its own, whose input the
tree builder balances with the flops, so the SRAMs are clocked one stage
after the registers rather than on a macro tree of their own. The tree
builder's wire estimate does not follow a clock layer setting, so the tree
is judged on global-routed and extracted wires. Release 2.0 keeps these
trees, their cells and clusters, the SRAM clock buffers and the trunk layers
below. The figures of this section are release 1.1's at 1.111 ns. In the
clock tree stage of run r48 at 909 ps, ``core_clk`` reaches its registers
at 237.6 ps on average and at 273.7 ps at the latest at SS, and every port
register lies within 21.3 ps of the mean at FF and 20.8 ps at SS.

Clock nets that reach no register or macro pin (the trunks) are routed on
M5 to M7 from the tree stage on (``CLOCK_TRUNK_LAYERS``), where the
resistance is 12 to 19 ohm/um against 20 on M4. The leaves keep the signal
layers. Placement keeps the older M4 setting, because a higher one changed
its result. On one placement of release 1.1, trunks on M4 to M7 (run r32)
and on M5 to M7 (run r31) gave the insertion, skew and clock power in the
table, read on the routed database with global-route parasitics
(``make clock-tree-report``).

============================== =================== ===================
Figure                         M4 to M7 (r32)      M5 to M7 (r31)
============================== =================== ===================
``core_clk`` mean insertion SS 285.1 ps            267.4 ps
``core_clk`` skew SS           41.7 ps             38.6 ps
``core_clk`` mean insertion FF 187.5 ps            170.7 ps
``ring_clk`` mean insertion SS 180.1 ps            148.6 ps
``ring_clk`` skew SS           1.9 ps              4.9 ps
Clock power TT, gates open     6.77 mW             6.69 mW
Routed setup slack SS (flow)   57.0 ps             67.1 ps
============================== =================== ===================

Port registers must lie within 5% of the period or 30 ps of the mean clock
arrival, which is 45.5 ps at 909 ps and 55.6 ps at 1.111 ns. The block is
one level, so there is no flat timing across a hierarchy to check.

The clock power in this table is the flow's figure, which serves to compare
one tree with another. The clock tree report takes the ``Clock`` group of
the timer's power report at TT, on global-route parasitics and with the
timer's default activity. That activity switches every clock net at the
clock's rate, the nets behind the clock gates included. Sign-off puts the
clock network of release 1.1 at 3.18 mW (run r37), on the extracted
parasitics at TT and with the activity of the sign-off workload, in which
the gates are mostly closed. Both figures count the same 971 cells, those
whose outputs all carry a clock: the tree buffers, the 20 SRAM clock
buffers and the 89 clock gates. Each adds its internal power, its leakage
and the switching of the net that it drives, wire and sink clock pins
included. Neither holds the internal clock power of the registers, which
sign-off counts in its sequential power (4.11 mW), or that of the SRAMs,
nor the net from the clock port to the first buffer.

The table splits the clock power of the release 1.1 database (run r36) by
cells, read with each source of parasitics and activity in turn. The flow's
figure for this database is 6.59 mW, and the last column reproduces
sign-off's.

=============================== ===== ========== ========== ========== ==========
Cells                           Count Global     Extracted, Global     Extracted,
                                      route,     gates open route,     workload
                                      gates open            workload   (sign-off)
=============================== ===== ========== ========== ========== ==========
Tree buffers ahead of the gates 147   2.16 mW    2.05 mW    2.16 mW    2.05 mW
Tree buffers behind a gate      715   3.91 mW    3.76 mW    0.72 mW    0.69 mW
SRAM clock buffers              20    0.36 mW    0.36 mW    0.36 mW    0.36 mW
Clock gates                     89    0.16 mW    0.15 mW    0.08 mW    0.07 mW
Clock network                   971   6.59 mW    6.32 mW    3.32 mW    3.18 mW
=============================== ===== ========== ========== ========== ==========

For releases 1.1 and 1.2 a power budget must take sign-off's 3.18 mW, because
it is part of the signed-off 103.53 mW on the same workload, wires and corner,
from which the static drop and the decap target (section 13.1) are derived.
The flow's figure is the bound with every gate open and about twice the
workload's. Of the 3.41 mW between them, the activity behind the gates
accounts for 3.27 mW and the parasitics for the rest. A budget for traffic
that opens every gate at once would take the extracted bound of 6.32 mW.

Port budgets count from the clock arrival at one register, the one
nearest the mean register arrival, which the constraints measure as they
are read. Sign-off reads them once for each mode and corner with its own
parasitics loaded. From the clock tree on, the layout stages read them once
their own parasitics are in place and take one register for both corners,
which must lie within ``PORT_REFERENCE_LIMIT`` of the mean at each (1 ps,
2 ps in the derivative of section 20). An input's hold then counts from that
register's early arrival on both sides. Before this, the stages from global
routing on read the constraints ahead of the parasitics and took an SRAM
clock pin 18 ps late, so the flow read input hold up to 16.6 ps above
sign-off (run r54, ``runs/r54_port_hold.rst``). The router's timer counts
an output's hold from the register's late arrival less the reconvergence
credit, where sign-off counts from its early arrival, so the flow reads
output hold 12 to 20 ps below sign-off, on the safe side.

15 Scan and clock gating
========================

Every flop but the four reset-synchronizer flops is swapped to an SDFH scan
flop after the floorplan. SDFH has only an inverted output, so each chain
inverts at every flop. After the first global placement the flops are
stitched by location into 16 core chains of equal length within one flop and
one ``ring_clk`` chain; chains never mix clocks. At the first full synthesis
the core chains held 815 or 816 flops (8.2 us a load at 100 MHz) and the ring
chain 158. ``scan_en`` has its own buffer tree with at most 24 loads a net.
Register groups of 32 bits or more with a common enable use the clock-gate
wrapper, whose test enable is ``scan_en``.

From release 3.0 each chain is ordered again once the clock tree is built.
It keeps its flops and ports, and visits the flops of one clock leaf in a
row, leaves and flops each in nearest-neighbour order. A shift path within
one leaf shares its whole clock path, so the clock derates cost its hold
nothing. On the derivative's routed database of run r57, the 5,739 shift
paths within a leaf had at least 21 ps of hold at FF before any hold cell,
while the 8,999 between leaves had a median of 17.7 ps and 3,275 of them
missed the 15 ps margin. Ordered by leaf, the 17 chains change leaf 1,332
times (run r62).

16 Size and margins
===================

``CTX_ENTRIES`` sets the mirror size (512 to 1,024 in steps of 256, with
``4 x CTX_ENTRIES / 256`` context banks). At 768 the first full synthesis gave
48,690 cells and 13,212 flops with all 20 macros; at 1,024 the mirror and the
walker grow by about 3,100 cells and four banks. The setting stays at 768,
which holds the plan's 20 macros and comes nearest its 50,000 cells. The
derivative of section 20 sets it to 1,024.

Each timing class has the period less the 33 ps setup uncertainty, and an
input also loses its external delay (section 9). The table gives the budgets
of releases 1.0 to 1.2 and of release 2.0. Uncertainty and external delays
are fixed in picoseconds, so at 909 ps every ``core_clk`` class loses the
202 ps between the two periods.

================================== =================== ===================
Class                              Releases 1.0 to 1.2 Release 2.0
================================== =================== ===================
``core_clk`` period                1,111 ps            909 ps
Register to register               1,078 ps            876 ps
Capture, replay and filter inputs  678 ps              476 ps
Link inputs                        628 ps              426 ps
``peer_fail``                      528 ps              326 ps
Ring inputs (``ring_clk`` 5.0 ns)  2,717 ps            2,717 ps
Placed slack bar (5% of period)    56 ps               45 ps
================================== =================== ===================

After the 5% OCV, a register-to-register path at 909 ps keeps about 800 ps
for clock to output, logic and setup. Each input goes straight into a
register beside its pin, except the two ready inputs of section 19.3. An
SRAM read costs 218 ps plus 10%, so each read lands in a register beside its
bank or feeds one compare and merge. Placed slack at SS with scan flops,
clock gates, OCV and uncertainty must be within the bar of the table before
routing. In releases 1.0 to 1.2 the filter's SRAM-to-register cycle kept at
least 150 ps of setup slack for the next late change, with the epoch compare
of section 17 in it from release 1.1. Release 2.0 records that cycle's slack
and keeps no reserve in it.

Hold keeps a 15 ps margin at FF. From release 3.0 it is repaired first at
global route, where the clock nets have routes, since on placement
estimates the clock arrivals moved by up to 27 ps and 1,318 ends that the
tree stage had padded missed the margin again at global route (run r62).
The repair pads only the ends that miss the margin. Delay cells (HB1 to HB4
of the kit, 12 to 34 ps at FF) serve hold repair alone and stay barred for
every other repair. A scan input whose flop output also drives logic gets a
delay cell of its own first, so that its delay does not slow the logic.
The routed repair and the ECO stage repair hold again on extracted wires.

The last slew, load and timing misses are repaired on the routed database
by a scripted stage (``flow/eco.tcl``, ``make eco``), which keeps 5% of
each slew and load limit in hand, legalizes only new and resized cells and
routes again only what changed. It runs again on its own result, at most
three rounds, while hold misses its margin or setup fails. Sign-off reads
that stage's database. A
functional change after a release is made on that release's database with
the spare cells of section 12.4 and its own sign-off configuration. Each
release is rebuilt in the build folder from its own commit (release 1.0 from
982ce61, 1.1 from 2c5d0f0, 1.2 from bba3681 and 2.0 from 86fcf42), so the
working sources carry only the newest function.

17 Late change: epoch check
===========================

17.1 Rule
---------

A key in the completion log answers a query only when its tag equals the
current link epoch (section 4.3), so that an entry written before a link
retrain can't suppress a new completion. The check applies wherever a logged
key can answer a query: the four bank ways, the inserts waiting in the
update queue, the stash and the relocation register. Removes are not
checked: a CTX_RETIRE removes one copy of its key whatever the copy's tag,
and a queued or in-flight remove of the key still makes a query answer not
duplicate (section 7.3).

Each key is tagged with the epoch of the cycle in which the receiver hands
its update to the filter, the cycle after edge n + 2 for a flit taken at
edge n (section 4.2). A flit is taken only while ``lrx_link_up`` is sampled
high, and the epoch changes at edge p + 1, where edge p is the first to
sample the link high again (section 17.2). So every update of a flit taken
before the link fell carries the old epoch and every update of a later flit
the new one, however short the retrain.

An entry written before a retrain is kept. It holds its slot, relocation
moves it with its tag, and its CTX_RETIRE removes it, so the log's occupancy
and drop rate are those of section 7.4. A key posted once before and once
after a retrain without a retire between them is stored twice with two tags.
Its retire removes one copy, as section 7.2 orders, whatever its tag: the
copy left can be the older one, which then answers not duplicate, or the
newer one, which answers duplicate until a second retire.

The epoch has 10 bits, so a tag repeats after 1,024 retrains without a core
reset, and an entry still in the log then answers again. An entry stays only
until its retire, so this needs a context that stays posted and unretired
over 1,024 retrains; the integration notes state the limit.

17.2 Timing
-----------

The epoch register in the receiver changes at the edge after the edge at
which ``lrx_link_up`` is first sampled high after a fall in NORMAL (edge p).
A query accepted at edge n compares its update-queue, stash and relocation
entries against the epoch of the cycle after edge n + 1, and its bank entries
against the epoch of the cycle after edge n + 2, in the cycles in which
those compares stand today. So:

- a query accepted at edge p or later compares every key against the new
  epoch;
- a query accepted at edge p - 2 or earlier compares every key against the
  old epoch;
- a query accepted at edge p - 1 compares the update queue, stash and
  relocation register against the old epoch and the banks against the new
  one. Where a key sits can't be seen at the ports, so for a key tagged
  before the retrain the outcome of such a query is free.

The answer still comes at edge n + 4, and no register is added. The bank
compare gains a 10-bit compare of each way's tag with the epoch, in
parallel with the 23-bit key compare, and one AND per way ahead of the OR.
This is the filter's SRAM-to-register cycle, which kept 366.6 ps of setup
slack at SS in the flow's extracted timing of run r15's finish stage against the 150 ps reserved for
this change in section 16. The side compare gains the same 10-bit compare
for each of the 13 entries, in the slot cycle, which is not an SRAM cycle.

17.3 Failover
-------------

The epoch does not change in failover (section 6.1, finding R2-3): a link
that falls or rises in failover counts no retrain. Queries, which are
answered only once the walk has started, therefore all compare against the
epoch of the last retrain before ``peer_fail``. A link that fell in NORMAL and
rises only after FAILOVER_END counts as a retrain then, which changes no
answer, because FAILOVER_END has emptied the log. A context that was posted and
not confirmed, and whose log entry predates that retrain, is replayed with
``unconfirmed`` 1 (section 6.2), and the query for its completion answers
not duplicate, so the completion can reach the host a second time. The
replay record does not tell such a context from one posted after the
retrain, whose query answers duplicate: the requirement's rule (an entry
written before a retrain can't suppress a new completion) is kept, and the
queue manager must accept a repeated completion for an unconfirmed context
after a retrain. The integration notes state this. A CTX_RETIRE applied in
failover removes the key whatever its tag. FAILOVER_END empties the log as
before.

17.4 Implementation
-------------------

Release 1.0 made the change as an ECO on its signed-off routed database:
the two registers whose next state changed, ``u_filter.rsp_dup_q`` (bank
compare) and ``u_filter.side_force_q`` (side compare), took their fan-in
cones from a synthesis of the changed RTL, and the old compare's dead gates
were removed. Its filter cycle kept 142.9 ps, so the reserve of section 16
was spent. In release 1.1 the change is part of the RTL, reference model and
testbench, and synthesis maps the tag compare with the rest of the filter.
The outline, pins and the query's 4-cycle answer are those of release 1.0.

18 Release 1.2: metal-only change
=================================

Release 1.2 added the owner field of section 6.1 and the REVISION register
(interface 4.2) to release 1.1 as a change in the metal layers of release
1.1's routed database (run r36), and was signed off in run r44. Its database
is rebuilt in the build folder from its own commit (bba3681), which first
builds release 1.1's database and then applies the change. The working
sources hold the same function as ordinary RTL, and the figures below remain
those of release 1.2.

18.1 Owner field
----------------

The beats of release 1.1 name no owner, so it left to the queue manager
the two duties that section 6.1 gives for the field at 0. It presented no
own retire that could be taken at the ``peer_fail`` edge or later, and no
taken-over retire after its FAILOVER_END write. The first can't be kept by a
queue manager that learns of the failure from the same ``peer_fail`` wire
(design review, R5-4). The second also broke for completions: a CPL_POSTED
or CPL_CONFIRM of a taken-over command that completed after FAILOVER_END
went to the restarted peer and marked the local controller's own context of
that index posted and confirmed (design review, DR-12). Release 1.2 read
bits 5:4 as the owner field and resolved it into the entry mark, which
closed both cases. The duty of DR-14 stayed with the queue manager, and
section 6.1 gives it as the duty of every queue manager.

18.2 Release identifier
-----------------------

Releases 1.0 and 1.1 read ID 0x4D495201, although their retire rules differ
(sections 17.4 and 6.1). Release 1.2 kept that ID, so that firmware that
compares the whole word still accepts the block, and added REVISION at ring
address 0x08, reading 0x0102 (design review, R5-5).

18.3 Implementation
-------------------

The change was listed as pin moves on named spare cells and nets of release
1.1. Each listed pin left its net and joined the named one, and every net that
gained or lost a pin lost its wires. No cell was added, removed, resized or
moved. Every other net was held as special wiring with the same shapes while
the router routed the changed nets, and only their wiring was taken into the
rewired database. The change used 33 spare cells in six islands
(``runs/r43_spare_cells.rst``), routed 33 new nets and routed 31 nets of
release 1.1 again, as the table gives.

=============== ====================================================== ===========
Function        Cells                                                  Islands
=============== ====================================================== ===========
owner_q[1:0]    2 SDFHx1 and a hold chain of 15 gates (section 18.4)   03, 04, 05
entry mark      NAND2, NOR2, AO22 and INV; INV and NOR2 for entry 3    04, 09
queue head      NOR2 (``is_retire`` or not ``fo_active``)              09
REVISION        3 NAND2, 3 NOR2, INV, AO22 (status), 2 OAI21 (data)    35, 19
=============== ====================================================== ===========

Three gates of release 1.1 were left driving nothing, with their pins kept
and their wires removed. The masks that differ from release 1.1's stream
are M1 to M7 and V1 to V6, and M8, M9, V7, V8 and every cell layer are
unchanged (``runs/r43_masks.rst``).

18.4 Port registers
-------------------

The registers of ``cap_data[5:4]`` were the two spare flops of island
spare_04, 16.7 um from their pins, chosen by their clock arrival in release
1.1's tree: 171.0 ps at FF, against 177.1 ps at the ``beat_q`` registers of
the neighbouring bits. Each bit meets a spare inverter pair first, and
further spare gates bring its hold past the 15 ps of the routed repair.
Sign-off read +33.5 ps (bit 4) and +78.3 ps (bit 5) of hold at FF in run
r44. In release 2.0 these are ordinary port registers beside their pins.

18.5 Scan
---------

The two spare flops stayed outside the scan chains with SE and SI on their
tie net, as every spare flop does (section 12.4), so a scan test of release
1.2 neither loads nor observes ``owner_q[1:0]``. The other 13,237 scan flops
and their chains are those of release 1.1. In release 2.0 the two registers
are scan flops like any other (section 15).

18.6 Verification
-----------------

The runs ``owner_field``, ``owner_edge``, ``owner_after_end``,
``owner_refail`` and ``revision`` cover the owner field and REVISION, in the
last run group of the testbench. All but ``owner_refail`` fail on release
1.1's RTL. ``owner_refail`` raises ``peer_fail`` again while the queue
manager holds back a retire of the first failover, and passes on both
releases because the duty holds it back. Its variant
``owner_refail_broken``, not in the run list, shows the loss that the duty
prevents. Every earlier run passed in run r44 with the field at 0.

Run r44 signed the change off (``runs/r44_release_1_2.rst``). The frozen
check against release 1.1's routed database found no cell added, removed,
resized or moved and no shape changed on M8, M9, V7 or V8. Equivalence
proved all 13,243 registers equal to the synthesis of release 1.2's RTL.
The worst setup of the block, +113.4 ps at SS, runs through the rerouted
inverse of ``fo_active``.

19 Speed grade 1,100 MHz (release 2.0)
======================================

Release 2.0 runs ``core_clk`` at 909 ps (1,100 MHz) with the function of
release 1.2, the owner field and REVISION 0x0102 included. It replaces
releases 1.0 to 1.2 at the chip top without a change to the floorplan. Its
outline, pins and pin order are those of section 12, and sign-off compares
them with release 1.0's frame. The floorplan, macros, spare cells, power
grid, decap and clock trees of release 1.1 are kept as sections 12 to 14
give them.

19.1 Targets
------------

Against release 1.2 only the period changes. The table gives the other
targets, which are those of release 1.2.

=============================== ===========================================================
Target                          Value
=============================== ===========================================================
Setup                           SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty
Hold                            FF, 8 ps uncertainty
``ring_clk`` and scan shift     as section 9 gives
External delays                 as section 9 gives, in picoseconds
Starting utilization            52% over the L (section 12.1)
SLVT cells                      at most 35% of the cells
Routing layers                  M1 to M7 for signals, M8 and M9 for the grid only
Static drop                     3% of the supply on each rail (section 13)
Cycle counts                    those of section 10 and of every latency in the interface
=============================== ===========================================================

19.2 Budget
-----------

Section 16 gives the budget of each timing class at 909 ps beside that of
releases 1.0 to 1.2. Against release 1.2's sign-off every ``core_clk``
class loses 202 ps. Timed at 909 ps, release 1.2's netlist would miss setup
at SS by 88.6 ps (its +113.4 ps less 202 ps), and its filter
SRAM-to-register cycle (287.8 ps in run r44) would keep 85.8 ps. Hold at FF
does not depend on the period.

19.3 Endpoint groups
--------------------

The ready inputs end at clock-gate enables rather than at port registers,
and most SRAM inputs are driven through logic rather than by registers.
Each forms an endpoint group of its own (design review, DR-18 and DR-19), as
the table gives.

==================== ============================================ ========================================
Group                Endpoints                                    Driven by
==================== ============================================ ========================================
Ready inputs         enables of the clock gates of the sender's   the pin through one gate, with
                     output register and first skid entry         pre-enables from registers
                     (``ltx_ready``), and of the walker's output
                     and skid registers (``rpl_ready``)
Replay bank inputs   data and enables of                          data from the CRC and header select,
                     ``u_sender.g_replay[b].u_bank``              enables from the issue logic
Context bank inputs  address and enable of                        a multiplexer of the receiver's write
                     ``u_mirror.g_group[g].g_word[w].u_bank``     and the walker's read request
==================== ============================================ ========================================

A transfer at an edge must load the next word at that same edge, so each ready
reaches the enables of its own output registers in the cycle in which it is
high (section 11). ``ltx_ready`` and ``rpl_ready`` therefore can't be
registered without changing the cycles of their ports. Their budget is taken
at the clock pin of each gate, with that pin's insertion delay and 5% OCV,
instead of at a port register. The gates stand 4 to 5 um inside their pins
(``READY_GATES`` in ``flow/config.mk``). The cone from each pin to its gates
is one buffer and one gate, which keeps over 120 ps, so it takes no SLVT
cells by plan (section 19.8).

Each of the four enables is its load without a transfer, or the ready and its
load with one. The two parts are kept nets in synthesis, so that the ready
passes exactly one gate to each enable. They come from registers loaded from
the next state (the sender's head terms and the walker's ``beat_due_q``), and
in the sender also from the exchange's flush and ``link_up``, which the
receiver's registers give through a few gates. The sender's second skid entry
also loads while it stays empty, which nothing reads, so ``ltx_ready`` does not
reach its gate, and the first entry selects its data by the second entry's
valid bit alone. The registers that hold a handshake's state take the ready
through a few gates, with the full period of an input.

No register stage is put in front of an SRAM, because it would add a cycle to
every bank access. The logic that drives each bank group stands beside its
banks, with SLVT cells where needed. The SRAM inputs need hold delay at FF,
and the delay of each group's hold cells is counted against that group's setup
at SS (``make sram-hold-report``). In run r51 at global route, the four
enables that the ready inputs reach keep 124.4 ps at worst
(``u_walker.u_out_gate`` from ``rpl_ready``; 43.2 ps in run r48 through up to
nine cells). A gate beside its pin takes its clock 85 ps (sender) and 173 ps
(walker) before the mean register arrival, because its own tree runs from the
pin to its registers, and the enables' budget counts that in. The replay
pair's write pins keep 66.2 ps (60.1 ps in run r48) and every other bank
group 153.4 ps or more. These are flow figures with global-route parasitics;
run r52 gives sign-off's.

19.4 Fan-out
------------

Where a register feeds a decision across a whole unit, its fan-out is cut in
the RTL. ``fo_active`` is copied into each unit that reads it, and the
walker holds its search pointer's group as a mask of the 30 groups at or past
it (``pointer_ahead``) instead of a group number, so that the group select
starts at registers and needs no compare. The pointer's own group is the
lowest group of the mask. Each copy and the mask are loaded from the same next
state as the register that they serve, so they change at the same edge and no
port changes its cycle behaviour.

19.5 Area
---------

At 52% starting utilization the L of section 12.1 holds 8,734.3 um2 of cells
(0.52 x 61,181.8 um2 less 23,080.2 um2 of macros). Release 1.1's placement,
which release 1.2 keeps, starts at 51.79% (8,605.9 um2), so the grade has
about 128 um2 of cells more than release 1.2 (design review, DR-20). The first
synthesis at 909 ps is measured against that margin before any method of
sections 19.3 and 19.4 is chosen in the RTL. In run r48 it gives 7,646.2 um2
of cells, 10.9 um2 more than release 1.2's synthesis at 1.111 ns, and the
placement starts at 51.80%, so 123.0 um2 remain below 52%. Threshold swaps come
first, within the SLVT limit of section 19.1, because an SLVT cell has the
area of its RVT or LVT version. Registers are not copied for each channel. If
the grade still misses 52% or the period, the best figure and its cause are
listed, and the outline is not grown.

19.6 Static drop
----------------

The drop analysis counts the SRAMs at the powers of section 13, which are
those of releases 1.0 to 1.2 scaled by 1,100 / 900. The 3% limit on each
rail and the grid are unchanged.

19.7 Testbench
--------------

At 909 ps the testbench failed on a correct design, because a ring access took
the result of an earlier read (design review, DR-17). The bench is fixed, not
the design, and it is locked before the first change made for timing, so that
every later change of RTL, constraints or layout is checked by the same bench.
Its 12 runs, given in the table, are the grade's run list. Each run is one
simulation of the tests named.

=== ================================================================================
Run Tests (``+test=``)
=== ================================================================================
1   ``workload``
2   ``link_errors``, ``link_collide``, ``peer_range``, ``range_drain``, ``range_order``
    (the last three from release 3.0's sources)
3   ``core_reset``, ``confirm_reset``
4   ``ring``, ``regs_collide``
5   ``retrain``, ``epoch``, ``epoch_wrap``
6   ``failover``, ``failover_collide``, ``failover_edges``, ``drain_retires``
7   ``failover_restart``, ``retire_windows``, ``replay_end_skid``
8   ``contention``, ``filter_collide``, ``retire_races``, ``remove_pending``,
    ``relocation_move``, ``relocation_stale``
9   ``fill``, ``secded``, ``churn``
10  ``inject_rearm``
11  ``reset_edge``, ``reset_access``
12  ``directed``, ``owner_field``, ``owner_edge``, ``owner_after_end``, ``owner_refail``,
    ``revision``
=== ================================================================================

``drain_retires``, ``replay_end_skid``, ``relocation_stale`` and ``churn``
come from release 3.1's sources, with the RTL repair of design review
findings DR-27 to DR-29. ``churn`` runs 2,000 churn inserts at the load of
section 7.4 (``+churn=N``), and ``make churn-seeds`` runs 40,000 a seed.

19.8 Threshold plan
-------------------

Five endpoint classes take SLVT cells by plan, in addition to what repair
chooses. Each is a deep cone of muxes and compares, mostly RVT, in which
sizing gains little, so its cells on paths under 60 ps at global route move
to SLVT after the global-route repair (``VT_PLAN`` in ``flow/config.mk``).
The plan runs after that repair, because the repair sizes every cell for
slack and area together and hands met paths back towards its margin, which
undid swaps made ahead of it. The table gives the classes.

=================== ======================================== ============================================
Class               Launch                                   Capture
=================== ======================================== ============================================
Filter occupancy    ``bank_addr_q``, ``lookup_addr_q``,      filter registers
                    ``queue_key_q``, ``query_key_q``
Receiver compare    ``flit``, ``port_flit``                  receiver registers (mark index, CRC check)
Walker beat         entry ``stored`` words                   ``rpl_data``
Replay write        sender ``stage`` registers               replay bank inputs
Sender sequence     ``next_q``, ``base_q``                   sender registers
=================== ======================================== ============================================

Every other cell keeps the threshold that synthesis and repair give it. The
share of SLVT cells, counted as the project's measure counts it, stays at
most 35% of the cells, and leakage at SS, TT and FF is reported before and
after each change (``make leakage-report``).

19.9 Clock tree
---------------

The trunks of the clock tree take double width and spacing on M5 to M7,
from each clock port through every buffer and through each clock gate into
its own tree. The leaves to the registers keep the default rule. Behind a
gate the upper nets reach up to 525 registers (each walker entry), and they
came 10 to 13 ps later at global route than the tree builder had balanced
them while they were left at single width. Clock gates other than the ready
gates of section 19.3 are placed by the placer and the tree builder among
their registers. The
register arrivals at SS are reported by unit and by gate at the tree and
global-route stages (``reports/clock_groups.txt``).

19.10 Status
------------

Release 2.0 is signed off at 909 ps. Run r51 lays it out with the fixes of
sections 19.3 to 19.9 (``runs/r51_grade_closure.rst``): +59.9 ps of setup at
SS at global route and +54.3 ps after routing and the ECO stage in the
flow, hold +15.0 ps, 51.85% starting utilization. Run r52 signs the database
off with SIGNOFF PASS (setup +68.8 ps at SS, hold +4.7 ps at FF,
``runs/r52_signoff.rst``), and run r53 rebuilds releases 1.1, 1.2 and 2.0
from a clean checkout and signs all three off (``runs/r53_releases.rst``).

20 Derivative with 1,024 contexts (release 3.0)
===============================================

``shavano_mir_1k`` mirrors 1,024 contexts, the top of the range that the
requirements accept, for controllers that keep up to 1,024 commands for
each peer. It has the function of release 1.2 with the additions of section
20.3, runs ``core_clk`` at 1.111 ns (900 MHz) and meets the targets of the
requirements as written. It is its own level, with its own outline,
floorplan and hand-off views, for a chip top that places it beside the same
link adapter. Its clocks, modes, ports, widths and prefixes are those of
section 2, and throughput does not change with the size.

Both blocks are built from one set of sources. The design description of
each size gives three defines, which the RTL, the reference model and the
testbench read.

=================== ==================== ============================== ===========================
Define              768 block            1,024 block                    Use
=================== ==================== ============================== ===========================
``MIR_TOP``         ``shavano_mir``      ``shavano_mir_1k``             name of the top module
``MIR_CTX_ENTRIES`` 768                  1,024                          ``CTX_ENTRIES``
``MIR_LOG_SETS``    256                  512                            slots in each log way
=================== ==================== ============================== ===========================

The 768 block is described by ``design.json`` and the derivative by
``designs/shavano_mir_1k.json``; ``signoff/shavano_mir_1k.toml`` configures
its sign-off. Unit instance names are the same at both sizes.

20.1 Targets
------------

The table gives the derivative's targets. They are those of the
requirements, as for releases 1.0 to 1.2.

=============================== ===========================================================
Target                          Value
=============================== ===========================================================
``core_clk``                    1.111 ns (900 MHz), the budgets of section 16 for releases
                                1.0 to 1.2
Setup                           SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty
Hold                            FF, 8 ps uncertainty
``ring_clk`` and scan shift     as section 9 gives
External delays                 as section 9 gives
Starting utilization            52% over the L (section 20.6)
SLVT cells                      at most 35% of the cells
Routing layers                  M1 to M7 for signals, M8 and M9 for the grid only
Static drop                     3% of the supply on each rail, 2.5 mW for each
                                ``fakeram_256x128`` and 1.2 mW for each other macro
Cycle counts                    filter answer in at most 5 cycles, context deltas in 6,
                                replay context in 2
Placed slack bar                56 ps (5% of the period) before routing
=============================== ===========================================================

20.2 Memories
-------------

The derivative has 28 macros. The context banks grow to four groups of four,
one bank for each 128-bit word of a context row as section 5 gives, and the
completion log to eight banks, two for each way. The replay pair and the
queue-pointer and reservation banks are those of the 768 block.

================ ================ ===== ================ ============
Use              Macro            Count Size (um)        Area (um2)
================ ================ ===== ================ ============
Context banks    fakeram_256x128  16    16.72 x 84.0     22,472.0
Replay buffer    fakeram_256x128  2     16.72 x 84.0     2,809.0
Queue pointers   fakeram7_128x64  1     16.72 x 21.6     361.2
Reservations     fakeram7_64x256  1     33.25 x 46.8     1,556.1
Completion log   fakeram7_256x34  8     8.93 x 42.0      3,000.5
All macros                        28                     30,198.8
================ ================ ===== ================ ============

20.3 Function
-------------

The context index stays 10 bits. Capture drops an update whose index is at
or above ``CTX_ENTRIES`` and counts an update error, as at 768. The receiver
drops a peer record whose index is at or above ``CTX_ENTRIES`` and counts a
protocol error (section 4.2); only a peer of another size sends one, and at
1,024 none can be sent. The walk covers ``CTX_ENTRIES / 32`` groups of 32
contexts, 32 at 1,024.

CAPACITY, a read-only register at ring address 0x09, reads ``CTX_ENTRIES``
(``doc/interface.rst`` section 4.2), so that firmware can check that both
dies of a drive mirror the same number of contexts before it enables
mirroring. REVISION reads 0x0103 in every block built from these sources,
the 768 block included, which reads CAPACITY 768. Apart from these two
reads, the 768 block built from these sources keeps release 2.0's cycle
behaviour at every port.

20.4 Completion log
-------------------

The log has four ways of 512 slots. It holds the 1,024 live keys of a full
mirror at 50% load, where the 768 block holds 768 at 75%; four ways of 256
would run full. Way k reads slot ``h_k[8:0]`` in bank ``h_k[8]`` of its pair
at address ``h_k[7:0]``, so a query still reads one bank in each way and
answers at edge n + 4. The valid flops grow to 2,048, and the occupancy
reads, decoders and relocation probes of section 7.2 grow with them.

Bits 7:0 of each hash are those of section 7.1, so the 768 block hashes as
before. The table gives the ninth bit of each hash, in the form of section
7.1.

==== ========
Hash bit 8
==== ========
h0   0x084931
h1   0x0023CC
h2   0x6A0112
h3   0x0045CC
==== ========

With the other key bits fixed, each nine-bit hash maps ``cid[8:0]`` one to
one, as its bits 7:0 map ``cid[7:0]``. The 512 keys of one qid and one
``cid[15:9]`` therefore take 512 distinct slots in every way, which is the
key set that the directed log runs use to fill a way (design review,
DR-21). Adding a bit to each hash keeps the properties of section 7.1: every
pair of hashes is one to one over the 16 cid bits of one queue, and no two
keys share three candidate slots.

The drop-rate simulation of section 7.4 (``make filter-rate``, seed 1, a gap
of 4, 10 fills and 20,000 churn inserts for each line) gives the two blocks
side by side. The 1,024 block drops nothing at 30% or at 60% queries, with
at most 4 keys in the stash, because its log runs at 50% load; the 768 block
drops 1.7% to 1.9% of churn inserts at 60%, as section 7.4 gives.

===== ======= ============== ========== ============ ====== ==========
Block Queries Keys           Fill drops Churn drops  Moves  Peak stash
===== ======= ============== ========== ============ ====== ==========
768   30%     random         0          0            7,110  6
768   30%     counted cids   0          0            7,038  7
768   60%     random         2          380 (1.9%)   5,789  8
768   60%     counted cids   0          340 (1.7%)   5,853  8
1,024 30%     random         0          0            914    3
1,024 30%     counted cids   0          0            873    2
1,024 60%     random         0          0            903    3
1,024 60%     counted cids   0          0            894    4
===== ======= ============== ========== ============ ====== ==========

20.5 Testbench
--------------

The reference model and the testbench read ``MIR_CTX_ENTRIES`` and
``MIR_LOG_SETS`` with the 768 block's values as defaults and instantiate
``MIR_TOP``, so one bench checks both blocks with the twelve runs of section
19.7. Run 2 gains ``peer_range``, which sends peer records past the size and
checks the drop and count of section 4.2; at 1,024 the same records lie in
range and must be applied. ``range_drain`` and ``range_order`` join it for
the cases of interface 4.3: such records during DRAIN, a slice 0 past the
size while another update is in progress, and reservation slices between
the slices of an update past the size. ``fill`` fills every context of the size. The
table gives the change against the bench of release 2.0 (86fcf42) by kind.
At 768 every key set, index and expected value is that of release 2.0, except
REVISION and the address of the bad-address reads.

====================== ==================================================================
Kind                   Change
====================== ==================================================================
Parameters             ``CTX_ENTRIES`` and ``LOG_SETS`` from the defines, the design as
                       ``MIR_TOP``; the last context of the window and owner runs is
                       ``CTX_ENTRIES - 1`` rather than 767; each run prints its size
Register checks        REVISION reads 0x0103. CAPACITY is read in the ring and revision
                       runs, written twice for status 3, and read in core reset (status
                       1, data 0) and after it. The bad-address reads move from 0x09 to
                       0x0A
Out-of-range record    ``peer_range`` (run 2): two context updates, one split by a QP
                       flit, two CPL_POSTED, a CPL_CONFIRM and a CTX_RETIRE past the
                       size, each counted once, after aliases 256, 512 and 768 lower
                       were written and posted, so that a wrapped index shows in the
                       walk or the log; an update cut after slice 2; queries, in-range
                       traffic and a walk after them
Directed log key sets  The 2^n keys of one qid and one ``cid[15:n]`` fill way g in turn,
                       with n = log2(``LOG_SETS``), for the full-log, epoch stash,
                       filter-full, queued-remove and relocation cases; the bench's
                       copy of the hashes has nine bits (design review, DR-21). At 256
                       slots the keys are those of release 2.0, and runs 5, 8 and 12
                       keep their cycle counts at seed 1
====================== ==================================================================

20.6 Size
---------

The first synthesis of the derivative (run r56, at 1.111 ns) gave 59,609
cells, 15,375 flops and 9,032.3 um2, or 10,152.9 um2 with each flop at its
scan twin's area. The plan had estimated about 59,000 cells and 10,000 um2
(design review, DR-23), 1.0% fewer cells and 1.5% less area. The table
gives each unit beside the 768 block synthesized from the same sources at
the same period. A cell counts in the unit of its nearest named registers
(``scripts/synth_units``).

========== ========== ========== ========= ========== ========== ==================
Unit       768 cells  1k cells   Change    768 um2    1k um2     1k um2, scan twins
========== ========== ========== ========= ========== ========== ==================
u_capture  2,469      2,514      +45       520.3      524.8      618.7
u_sender   4,597      4,549      -48       699.5      692.4      776.3
u_receiver 5,800      5,830      +30       946.9      946.1      1,044.7
u_mirror   11,769     14,688     +2,919    1,852.0    2,341.7    2,716.7
u_walker   9,517      9,608      +91       1,343.5    1,352.5    1,520.8
u_filter   12,009     17,871     +5,862    1,747.6    2,594.7    2,832.3
u_regs     3,750      3,579      -171      513.0      506.1      569.4
top        891        970        +79       66.1       74.1       74.1
Total      50,802     59,609     +8,807    7,688.9    9,032.3    10,152.9
========== ========== ========== ========= ========== ========== ==================

The mirror and the walker add 3,010 cells, against the 3,100 of section 16,
and the log adds 5,862, against the review's estimate of about 5,000: its
1,024 further valid flops, their set and clear logic and the wider occupancy
reads. The plan's figure is therefore 59,600 cells and 10,150 um2 with scan
twins.

20.7 Outline
------------

The outline follows the method and shape of section 12.1 (``W = 2H``, the
north-east quarter notched for the link adapter, the core 1.08 um inside the
die, ``H`` rounded up to four rows). The macros take 30,198.4 um2, so at 52%

    L = (10,152.9 + 30,198.4) / 0.52 = 77,598.7 um2,   H = sqrt(L / 1.5) = 227.45 um,

which rounds up to ``H`` = 227.88 um and ``W`` = 455.76 um. The box is
103,858.6 um2 and the L 77,893.9 um2, so the starting utilization is 51.80%.

20.8 Floorplan
--------------

The floorplan follows plan 15 of the architecture and was settled at the
first placement (run r56). Every bank pin lies on the west edge on M4, so
banks stand in facing pairs with a 12 um pin channel as section 12.2 gives.
The table gives the regions.

================================ ==============================================================
Region                           Contents
================================ ==============================================================
North edge, north-west quadrant  context groups 0 and 1, four facing pairs (x = 1.21 to 182.80
                                 um, y = 142.78 to 226.78 um), all eight banks turned (MX and
                                 R180) so that their clock pins face the rows below (DR-22)
Receive strip                    45.1 um east of the north row, up to the notch
Between the bank rows            the artery, y = 85.10 to 142.78 um (57.7 um high), which
                                 carries write data to 16 banks and read data back to the walker
South edge, from the west corner context groups 2 and 3, four facing pairs (x = 1.21 to 182.80
                                 um), flush with the south and west edges
South edge, beside group 3       the reservation bank with the queue-pointer bank on it, both
                                 facing east to the receiver's writes and the walker's reads
                                 (x = 182.97 to 216.22 um, up to y = 69.65 um)
South edge, under the filter     the log's four ways as two facing pairs of two-bank stacks
                                 (x = 309.62 to 389.23 um, y = 29.78 to 113.93 um), all turned,
                                 the upper banks flush under the notch edge
South-east corner                the replay pair, flush with the south and east edges
                                 (x = 409.35 to 454.67 um)
================================ ==============================================================

The log stacks are 84 um high, which leaves 29 um between them and the south
edge or the notch edge. Macros stand flush with an edge or at least 20 um
from it (section 12.2), so the stacks stand flush under the notch edge,
28.7 um clear of the south edge, and 20.1 um west of the replay pair, so
that the transmit pins keep their place at the inner corner.

Pins keep the sides and the order along each edge of releases 1.0 to 2.0
(section 12.3), spread over the longer edges. The table gives each group's
place.

============================================ ======= ==========================================
Group                                        Pins    Place
============================================ ======= ==========================================
Ring, ``peer_fail`` and scan, west edge      72      y = 89.4 to 138.4 um
``rpl_*``, south edge                        259     x = 220.2 to 307.4 um
``flt_*``, ``core_clk``, ``core_rst_n``,     29      x = 310.0 to 338.9 um
south edge
``cap_*``, south edge                        258     x = 341.5 to 405.1 um
``ltx_*``, north-facing notch edge           143     x = 232.1 to 305.3 um
``lrx_*``, east-facing notch edge            143     y = 118.3 to 222.4 um
============================================ ======= ==========================================

The supply bumps follow section 13 over the new outline: 28 VDD pads and 24
VSS pads, each feeding the straps of its rail under it at five points. A pad
whose straps of its own net run under it is kept where it overhangs the
notch edge, as in the 768 block. Spare islands, decap, scan chains and the
clock trees follow sections 12.4, 13.1, 14 and 15, with the figures of
section 20.9.

20.9 Layout
-----------

Everything else follows sections 12 to 16 as they stand, with the 1k's own
settings in ``flow/shavano_mir_1k.mk`` beside the shared ones in
``flow/common.mk``. The table gives the figures of the first full pass
(run r57, ``runs/r57_route_1k.rst``).

=================================== ==============================================
Item                                Run r57
=================================== ==============================================
Placed slack at SS (ideal clocks)   +23.4 ps, every class met, 56 ps bar unused
Spare cells                         940 in 58 islands (1.2% of the routed
                                    cells), buffers and delay cells in each,
                                    one island beside each of six port groups
Scan                                16 core chains of 950 or 951 flops and the
                                    ring chain of 159
Decap                               170 pF target (the 768 block's 137.4 pF
                                    scaled by the clock nets' capacitance at
                                    placement, 12.87 against 10.70 pF), 49,297
                                    cells, 10,628.0 um2
Clock tree                          1,017 buffers, 300 trunk nets on the
                                    double rule behind the gates, SRAM clocks
                                    on the register tree
SRAM clock slew                     19.0 to 26.2 ps at TT, 25.7 to 32.7 ps at
                                    SS; north row 19.8 to 20.9 ps at TT
Cells, utilization after routing    79,080 cells, 54.90% of the L
SLVT share                          2.32% of the cell area
Router violations                   0
=================================== ==============================================

The port reference of section 14 must lie within 2 ps of the mean arrival
in the derivative rather than 1 ps, because its ``ring_clk`` tree arrives
in two groups (128 registers 2 to 5 ps before the mean, the 32 behind the
``access_data`` gate 11 to 13 ps after it) and no register lies within
1 ps at both corners. The ring ports have budgets of 2.25 ns.

The RTL was frozen at commit 676e499, and the outline of section 20.7
(455.76 x 227.88 um, die area 103,858.6 um2, 51.80% starting utilization) is
fixed with it. A later RTL change needs a reason from a report, a review or a
failing test.

20.10 Status
------------

The derivative's first pass, run r57, routed with 0 router violations
(``runs/r57_route_1k.rst``) and passed 27 checks of sign-off in run r59,
with power and drop pending on a macro list of the limits that the locked
limits of release 3.0 correct. Its hold cells were then traced to their
causes and the layout redone (run r62, ``runs/r62_hold_repair.rst``, and
sections 15 and 16): 1,613 hold cells in 122.2 um2 against 9,824 in
792.3 um2. The full sign-off of that database, run r63
(``runs/r63_signoff_1k.rst``), passes 29 checks with setup +120.8 ps at SS,
hold +11.8 ps at FF, 141.49 mW and 1.27% drop, and run r64 passes at the
release bars with nothing pending. The bench passes at both sizes with
``range_drain`` and ``range_order`` (section 19.7 and interface 4.3).
Release 3.0 is commit e2e616d: ``make signoff`` in a fresh clone of it
rebuilt the derivative and releases 1.1, 1.2 and 2.0 to their checksums and
gave SIGNOFF PASS for all four (run r68, ``runs/r68_release_3_0.rst``).
