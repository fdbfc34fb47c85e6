=================================
Shavano-MIR protocol models
=================================

1 Design
========

The link protocol and the sender's replay pipeline are checked by exhaustive
search in two Murphi models, translated by rumur and compiled as C. The
message model holds both engines of the link at the level of flits and
acknowledgements (specification 3.2, 4.1 to 4.3 and 6.1). The pipeline model
follows the registers of ``mir_sender`` cycle by cycle, from the update stage
through the replay banks to ``ltx_flit``. Both models keep the design's rules
and scale only the sizes.

``make model`` translates each configuration with four verifier threads,
compiles it with ``cc -O2 -mcx16`` and runs it under a 300 s limit. A
configuration fails when rumur or the compiler fails, when the search reports
an error, when the limit is reached, or, for a planted fault, when the
expected message is missing. Builds are placed in ``build/model``.

2 Message model
===============

2.1 Contents
------------

Each engine holds a sender, a receiver and a failover state. Every flit and
acknowledgement is a message in a queue, so any timing of the two engines
relative to each other is covered. The table lists the state.

=================== ===========================================================
Part                State
=================== ===========================================================
Sender              ``next``, ``base``, ``resend``, exchanging, exchange id,
                    reset flag, pending SYNC_ACK reply (``seq`` and id), one
                    ownership bit per replay entry
Receiver            E, synced since reset, adopt at next SYNC, partial update,
                    NAK sent in this gap
Link, per direction flit queue (data, SYNC, SYNC_ACK), acknowledgement queue,
                    ``link_up`` as seen by each engine
Engine              failover state (NORMAL, DRAIN, STOPPED), failed, held in
                    core reset
Checker             the mirror's last applied update and the sender life it
                    came from, the update in progress, a flag for a stream just
                    adopted
=================== ===========================================================

The queue manager's stream repeats every four flits: a two-slice update and
two one-slice updates. The update of a flit therefore follows from its
sequence number, so flits carry only the number and the sender's life (a bit
that toggles at each core reset). WAIT_FILTER, WALK and DONE are one state
(STOPPED), because the link sees no difference between them.

2.2 Sizes
---------

The sizes are the smallest at which a two-slice update, a resend and an
exchange collide. The table gives them with the design's values.

=========================== ========= ==========
Size                        Model     Design
=========================== ========= ==========
sequence numbers            mod 4     mod 1,024
window                      2         512
flits in flight, each way   2         latency
acknowledgements in flight  1         latency
exchange id                 mod 2     mod 16
updates in the stream       3         any
=========================== ========= ==========

Sequence numbers modulo 8 with a window of 4 were tried first and passed 60
million states with the queues still growing, so they do not fit the time
limit. Engine 1 sends SYNC and SYNC_ACK flits but no data, because the two
data directions meet only through the exchange, the resets and the
SYNC_ACKs, all of which are kept. ``BOTH_WAYS`` turns its data on.

2.3 Faults and events
---------------------

Faults can occur in any state until the rule that stops them fires. The
table lists the events of the model.

=============================== ============================================================
Event                           Model
=============================== ============================================================
loss or CRC error               the flit at the head of a queue is dropped
duplication                     the flit at the head is repeated behind itself
acknowledgement parity error    the acknowledgement at the head is dropped
retransmit time-out             any time while ``base != next``
SYNC repeat                     whenever no SYNC of the exchange is still queued
retrain                         both ``link_up`` fall and both queues empty; each side
                                rises on its own
core reset                      either engine, at any time
``peer_fail``                   the peer stops at once; its queued flits stay on the link
drain end                       a SYNC or SYNC_ACK arrives, the link falls, or the queue
                                toward the survivor is empty (``DRAIN_TIME``)
FAILOVER_END                    any time in failover, after which the failed engine restarts
=============================== ============================================================

2.4 Checks
----------

Every check is an assertion in the model, and the verifier stops at the
first one that fails. The table gives the message of each.

=========== ==================================================================== ===========================================
Property    Rule                                                                 Message
=========== ==================================================================== ===========================================
ownership   a replay entry is released only after the peer took it, or after     replay entry released before the peer
            the peer's mirror was lost (its core reset, FAILOVER_END)             applied it
data        each applied update follows the last one of the same sender life     update skipped, repeated or reordered
invalid     after a one-sided reset no update of the new life reaches a mirror   updates of two sender lives in one mirror
            that still holds the old one
partial     the two slices of an update come from the same update and life        slices of two updates joined
protocol    a protocol error occurs only on a stream just adopted mid-update     protocol error on a stream that was not
                                                                                 adopted
failover    no mirror clear, adopt or write after the receiver stopped           mirror cleared during failover, mirror
                                                                                 written after the receiver stopped
range       a matching SYNC_ACK lies from ``base`` to ``next``                   matching SYNC_ACK outside base to next
window      ``next - base`` is at most the window and ``resend`` lies between    window bounds (invariant)
progress    from every state, once faults stop, engine 0 applies another update  liveness, ``PROGRESS`` configurations only
            and engine 1 completes its exchange
=========== ==================================================================== ===========================================

A message that a state does not expect stops the search, so every
combination of flit kind and state is handled on purpose.

2.5 Results
-----------

The fault classes run separately, because all of them together passed 40
million states within the limit. Progress is proved in the loss
configuration only, because rumur's liveness proof takes longer than the
search itself. The table gives the runs of ``make model`` (four threads).

============== ============================================= ============ ======= ======
Configuration  Faults                                        States       Time    Result
============== ============================================= ============ ======= ======
link_retrain   loss, duplication, parity, retrain            4,893,885    42 s    pass
link_reset     core resets, parity                           6,778,712    56 s    pass
link_failover  ``peer_fail``, restart, FAILOVER_END, parity   4,456,277    34 s    pass
link_progress  loss, parity, with the progress proof          3,714,986    124 s   pass
============== ============================================= ============ ======= ======

2.6 Decisions
-------------

The specification leaves the points below open, and the model fixes them as
follows. Each is a proposed addition to the specification (section 6).

- A sender that is already exchanging keeps its exchange and its id when its
  receiver takes a SYNC with the reset flag (finding 2).
- A core reset lasts until nothing sent before it is left on the link
  (finding 1).
- An acknowledgement never falls behind a flit sent after it in the same
  direction (finding 3).
- FAILOVER_END always starts a new exchange with a new id, because it moves
  ``base``.
- FAILOVER_END comes after the failed engine's last flit has arrived. With
  two exchange ids, a stale SYNC_ACK otherwise matches after repeated
  failovers, which the design's 16 ids rule out.
- A receiver between its core reset and its first SYNC sends no
  acknowledgement.
- At FAILOVER_END the receiver also drops data flits until the SYNC that it
  adopts.
- In failover a SYNC starts no exchange of the local sender, and SYNC_ACKs
  are ignored.
- A flit that is not the next slice of the update in progress (a first
  slice, or a one-flit update) is a protocol error as well, and is dropped
  with the partial update.
- The 64th-drop NAK repeat is free: a NAK can be repeated on any later drop
  in the gap.

2.7 Left out
------------

The model has no timers, counters, CRC or data bits. The retransmit and SYNC
timers may fire at any time, which covers every setting of
``RETX_TIMEOUT``. ``FILTER_UPDATE_GAP``, the epoch and the filter are not
modelled. Only one engine carries data, exchange ids have two values, the
acknowledgement queue holds one entry, and the fault classes are checked one
at a time, so a combination such as a retrain during failover is not
covered. Progress is proved only with loss and parity errors. The walk is not
modelled beyond the receiver's stop.

3 Pipeline model
================

3.1 Contents
------------

The model takes the equations of ``mir_sender`` one to one, including the
redundant ``outstanding_q`` and ``resend_left_q``. The table lists the
registers that it holds.

=================== ===========================================================
Group               Registers
=================== ===========================================================
sequence            ``base_q``, ``next_q``, ``resend_q``, ``outstanding_q``,
                    ``resend_left_q``
exchange            ``exchanging_q``, ``sync_sent_q``, SYNC timer at zero,
                    ``reply_pending_q``
update stage        ``stage_valid_q``, posted or retire kind, slices left
replay banks        one word per slot (sequence number and filter kind), the
                    read word of the previous cycle
pipe                ``pipe_valid_q``, ``pipe_resend_q``, ``pipe_filter_q``,
                    ``pipe_flit_q``, ``rewind_q``
skid                two entries with valid, stale and flit
output              ``ltx_valid_q``, ``ltx_flit``, ``gap_q``
=================== ===========================================================

The bank word reads back one cycle after its access and is unknown after an
idle cycle, as the macro model does. Sequence numbers are stored relative to
``base_q``, and the bank slots rotate with them, so that states that differ
only by the numbering are one state.

3.2 Inputs
----------

Every cycle the environment chooses one value of each input. The table lists
them.

================ ==================================================================
Input            Values
================ ==================================================================
``ltx_ready``    low, high, or high with the flit then lost on the link
acknowledgement  none, ack or NAK of any number from ``base - 1`` to the last one
                 the peer received in order, or a retransmit time-out
update           none, a posted (filter) update of one flit, a two-slice update
exchange         none, start, SYNC_ACK with the peer's E (after a SYNC has left),
                 SYNC_ACK reply to send, SYNC timer expired
================ ==================================================================

3.3 Checks
----------

The checks watch the wire and the banks. The table gives them.

=========== =================================================================== =================================================
Property    Rule                                                                Message
=========== =================================================================== =================================================
order       a data flit on the wire follows the previous one, or is the resend  data flit skipped or repeated, data flit sent
            point of the last rewind, or is the flit that was already in the    ahead of the resend point
            output register at that rewind
ownership   a bank write never hits a word from ``base`` to ``next - 1``        replay entry overwritten before it was
                                                                                acknowledged
read        a resend uses read data of the previous cycle's access              resend read data is not valid
skid        a flit pushed into the skid entries always finds room               skid entries overrun
exchange    no data flit enters the output register while exchanging            data flit loaded during an exchange
filter      posted and retire flits leave at least four cycles apart            posted or retire flits closer than the filter gap
registers   ``outstanding_q`` is ``next_q - base_q`` and ``resend_left_q`` is   invariants
            ``next_q - resend_q``
=========== =================================================================== =================================================

3.4 Results
-----------

The search uses sequence numbers modulo 4 and a window of 2. A window of 4
passed 1.2 million states in ten minutes without an end. No check failed on
the sender as read, which the table records.

============= ========= ======= ======
Configuration States    Time    Result
============= ========= ======= ======
pipeline      584,007   170 s   pass
============= ========= ======= ======

3.5 Left out
------------

Failover (``fo_active``, ``fo_end``), ``link_up`` falling, the flit format
and CRC, update kinds other than posted and context, and acknowledgements
with bad parity are not modelled. The retransmit and SYNC timers expire at
any time. The acknowledgement port register is folded into the input. The
progress property is written but not proved in ``make model``, because the
proof did not finish within the limit.

4 Findings
==========

4.1 Finding 1: a short core reset completes the new exchange early
------------------------------------------------------------------

A core reset clears the exchange id, so the first exchange after it reuses
id 0. A SYNC_ACK and an acknowledgement sent before the reset and still on
the link then complete the new exchange and release a new flit. The run
``short_reset`` shows it with ``LONG_RESET`` off.

1. A sends SYNC (reset flag, id 0, ``seq`` 0) twice.
2. B adopts E = 0 on the first and answers SYNC_ACK (0, id 0). A completes
   its exchange and sends data flit 0 (first slice).
3. B answers the second SYNC with another SYNC_ACK (0, id 0), which stays on
   the link.
4. B applies flit 0 and acknowledges 0.
5. A is reset: ``next = base = 0``, exchange id 0.
6. The second SYNC_ACK (0, id 0) arrives and completes A's exchange, although
   B never took a SYNC with the reset flag. A sends its new flit 0.
7. The acknowledgement of the old flit 0 arrives and releases the new flit 0,
   which B drops as a duplicate. B's mirror keeps A's old state, valid.

A second form needs no repeated SYNC. It was found in ``link_reset`` while
the reset still ended with B's last acknowledgement on the link.

1. A completes its first exchange and sends flit 0. B's first SYNC (reset
   flag) reaches A, which starts a second exchange (id 1).
2. B applies flit 0 and acknowledges 0. The acknowledgement stays on the
   link.
3. B is reset, and its reset ends before that acknowledgement arrives.
4. A sends SYNC (``seq`` = ``base`` = 0, id 1).
5. The old acknowledgement arrives: ``base = 1``.
6. B adopts E = 0 and answers SYNC_ACK (0, id 1), which lies below ``base``.
   The exchange then fails as in finding 3.

The model assumes a reset that lasts until nothing of the engine's previous
life is left on the link, acknowledgements included.

4.2 Finding 2: two resets close together can restart each other forever
-----------------------------------------------------------------------

Every SYNC with the reset flag starts an exchange of the receiving engine's
sender, and ``mir_sender`` restarts an exchange in progress with a new id
(``exchange_start`` on ``peer_sync_reset``). When both engines are reset
within one link latency L of each other, each one's SYNC restarts the other
before the SYNC_ACK to its previous id returns.

1. A and B leave reset together and send SYNC (reset flag, id 0).
2. Each takes the other's SYNC, restarts its exchange with id 1 and answers
   SYNC_ACK (id 0).
3. Each receives SYNC_ACK (id 0) while waiting for id 1, and ignores it.
4. Each takes the other's SYNC (reset flag, id 1), restarts with id 2 and
   answers SYNC_ACK (id 1). Steps 3 and 4 repeat.

This case depends on exact timing, which the untimed search can't hold, so
it comes from the step list above and the sender RTL rather than from a
trace. The model keeps an exchange in progress and passes.

4.3 Finding 3: late acknowledgements leave a SYNC_ACK below ``base``
---------------------------------------------------------------------

When an acknowledgement from the peer's receiver can arrive after a SYNC that
the peer sent later, ``base`` moves during the exchange past the point that
the peer adopts. The trace comes from ``ACK_ORDERED`` off.

1. A completes its exchange and sends flit 0. B applies it and acknowledges
   0. The acknowledgement stays on the link.
2. B is reset and sends SYNC (reset flag, id 0).
3. A takes it, marks its mirror invalid and starts its own exchange: SYNC
   (``seq`` = ``base`` = 0, id 1).
4. The old acknowledgement of 0 arrives: ``base = 1``.
5. B, just reset, adopts E = 0 and answers SYNC_ACK (0, id 1).
6. The SYNC_ACK matches with S = 0 below ``base`` = 1. As written, the
   exchange never ends. In ``mir_sender`` it ends without moving ``base``,
   A resends from 1, B NAKs E - 1 = 3 outside the window, and the sender
   times out forever.

With ``IGNORE_ACK_IN_EXCH`` set, the same configuration passes (5,035,868
states, 43 s, before the reset release also waited for the engine's own
acknowledgements), because a stale acknowledgement can no longer move
``base`` while the peer adopts. The same rule closes the second form of
finding 1. The model holds a single acknowledgement in flight,
so a stale one arriving after the exchange is not covered.

5 Runs
======

The planted faults show that the checks are reached. They are built from
copies in ``build/model`` and are not part of the models. The table lists
every run of ``make model`` with its time on four threads. The whole target
took 498 s.

================= ================================================ ================================================ =====
Run               Planted change                                   Reported as                                      Time
================= ================================================ ================================================ =====
link_retrain      none                                             pass                                             42 s
link_reset        none                                             pass                                             56 s
link_failover     none                                             pass                                             34 s
link_progress     none                                             pass                                             124 s
pipeline          none                                             pass                                             170 s
planted_duplicate the receiver takes the flit before E as in order protocol error on a stream that was not adopted  0 s
planted_rewind    pipe flits are not dropped after a rewind        data flit sent ahead of the resend point         1 s
short_reset       ``LONG_RESET`` off                               replay entry released before the peer applied it 0 s
================= ================================================ ================================================ =====

6 Outcome
=========

The specification took the findings as follows, and the models were run
again with the rules as written (``IGNORE_ACK_IN_EXCH`` is now on by
default).

================= =============================================================
Finding           Rule now in the specification
================= =============================================================
1 (short reset)   A core reset lasts until nothing of the engine's previous
                  life is left on the link (section 9). A receiver sends no
                  acknowledgement between its reset and its first SYNC
                  (section 4.3).
2 (restarts)      A sender keeps an exchange in progress, id and all, when
                  another start comes, except at the end of failover
                  (section 4.3); ``mir_sender`` was changed to match.
3 (late acks)     The adapter keeps acknowledgements in order with the flits
                  of the same engine (section 2.1), and a sender ignores
                  acknowledgements while it exchanges (section 4.3);
                  ``mir_sender`` was changed to match.
================= =============================================================

A SYNC_ACK with the current id whose ``seq`` lies outside ``base`` to
``next`` completes the exchange without moving ``base`` in the design. The
model requires that none arrives, and none does under these rules.
