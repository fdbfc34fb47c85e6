=====================================
Shavano-MIR interface specification
=====================================

1 Design
========

Shavano-MIR (``shavano_mir``) is the failover state mirror engine of one
controller die of a dual-controller NVMe SSD controller. It sends every change
of the local queue state to the peer die, keeps a mirror of the peer's state,
and when the peer fails it streams the peer's unfinished work to the local
controller and tells the completion engine which completions the peer has
already posted.

The block has two clocks, asynchronous to each other. ``core_clk`` runs at
1,100 MHz (909 ps) and times every port but the ring and scan ports.
Releases 1.0 to 1.2 run it at 900 MHz (1.111 ns).
``ring_clk`` runs at 200 MHz (5.0 ns) and times the register ring. Each clock
has an active-low reset, ``core_rst_n`` and ``ring_rst_n``, that asserts
asynchronously and is released through a two-flop synchronizer. In the scan
shift mode both clocks run at 10 ns with ``scan_en`` high.

The ports form the groups below, each facing one neighbour.

==============  ==============  =====  ======================================================================
Group           Ports           Clock  Neighbour
==============  ==============  =====  ======================================================================
Capture         ``cap_*``       core   local queue manager, which sends every update of the local queue state
Replay          ``rpl_*``       core   local controller, which takes over the peer's work after a failover
Filter          ``flt_*``       core   local completion engine, which asks whether the peer already posted a
                                       completion
Link transmit   ``ltx_*``       core   inter-controller link adapter, toward the peer's receiver (flits) and
                                       the peer's sender (acknowledgements)
Link receive    ``lrx_*``       core   inter-controller link adapter, from the peer's sender (flits) and the
                                       peer's receiver (acknowledgements)
Failure         ``peer_fail``   core   failure indication of the peer die
Register ring   ``ring_*``      ring   previous and next node of the register ring, which the ring master
                                       drives
Scan            ``scan_*``      both   tester, in the shift mode only
==============  ==============  =====  ======================================================================

Sections cited as "specification N" are those of the Shavano-MIR
specification (``doc/plan.rst``), which describes the design behind these
ports.

2 Ports
=======

2.1 Port list
-------------

Every input is captured, and every output launched, by a register placed
next to its pins. ``ltx_ready`` and ``rpl_ready`` also reach the enables of
the clock gates of their own output and skid registers, so that a word can
leave in every cycle (specification 19.3). Each ready and valid output is
that register ANDed with the reset gate of its domain (section 2.3). In
release 1.2 the registers of ``cap_data[5:4]`` were spare flops 17 um from
their pins (specification 18.4).

The external delays are given in specification 9. They are the neighbours'
own delays, and release 2.0 keeps them in picoseconds at its faster clock,
as it keeps every latency in edges. Release 2.0 also keeps the pins, their
order and the outline of releases 1.0 to 1.2 (specification 12.3), so it
replaces them at the chip top without a change. The table lists every port
of ``shavano_mir``.

===================  ====  ====  ======  ==================================================================
Port                 Dir   Bits  Clock   Description
===================  ====  ====  ======  ==================================================================
``core_clk``         in    1             core clock, 909 ps (1.111 ns in releases 1.0 to 1.2)
``core_rst_n``       in    1     async   core reset, active low, asynchronous assertion
``ring_clk``         in    1             register ring clock, 5.0 ns, asynchronous to ``core_clk``
``ring_rst_n``       in    1     async   ring reset, active low, asynchronous assertion
``cap_valid``        in    1     core    capture beat valid
``cap_ready``        out   1     core    the capture FIFO takes a beat
``cap_data``         in    256   core    capture beat (section 3.1)
``rpl_valid``        out   1     core    replay beat valid
``rpl_ready``        in    1     core    the local controller takes the replay beat
``rpl_data``         out   256   core    replay beat (section 3.3)
``rpl_last``         out   1     core    the beat is the END beat of the walk, valid with ``rpl_valid``
``flt_req_valid``    in    1     core    filter query valid
``flt_req_ready``    out   1     core    the filter takes a query
``flt_req_qid``      in    7     core    queue identifier of the queried completion
``flt_req_cid``      in    16    core    command identifier of the queried completion
``flt_rsp_valid``    out   1     core    filter answer valid, one cycle
``flt_rsp_dup``      out   1     core    the queried completion was posted by the peer, valid with
                                         ``flt_rsp_valid``
``ltx_valid``        out   1     core    transmit flit valid
``ltx_ready``        in    1     core    the link adapter takes the flit
``ltx_flit``         out   128   core    transmit flit (section 3.2)
``ltx_ack_valid``    out   1     core    acknowledgement to the peer's sender, one cycle
``ltx_ack_nak``      out   1     core    the acknowledgement is a NAK (section 3.4)
``ltx_ack_seq``      out   10    core    last sequence number received in order
``ltx_ack_par``      out   1     core    even parity over ``ltx_ack_nak`` and ``ltx_ack_seq``
``lrx_valid``        in    1     core    receive flit valid, with no ready
``lrx_flit``         in    128   core    receive flit (section 3.2)
``lrx_ack_valid``    in    1     core    acknowledgement from the peer's receiver
``lrx_ack_nak``      in    1     core    the acknowledgement is a NAK
``lrx_ack_seq``      in    10    core    last sequence number the peer received in order
``lrx_ack_par``      in    1     core    even parity over ``lrx_ack_nak`` and ``lrx_ack_seq``
``lrx_link_up``      in    1     core    the link is trained (level)
``peer_fail``        in    1     core    the peer die has failed (level, the rising edge in NORMAL acts)
``ring_in_valid``    in    1     ring    ring word valid
``ring_in_data``     in    16    ring    ring word (section 4.1)
``ring_out_valid``   out   1     ring    ring word valid
``ring_out_data``    out   16    ring    ring word
``scan_en``          in    1     static  scan shift enable and test enable of every clock gate, held at 0
                                         in the functional mode
``scan_in``          in    17    both    scan chain inputs, chains 0 to 15 on ``core_clk`` and chain 16 on
                                         ``ring_clk``
``scan_out``         out   17    both    scan chain outputs, tied low in the RTL because the chains are
                                         stitched after placement
===================  ====  ====  ======  ==================================================================

2.2 Handshakes
--------------

A valid/ready pair transfers a word at each rising edge at which both are
high. A source never withdraws a valid word and never changes it until it is
taken. The engine keeps this rule on ``rpl_*`` and ``ltx_*`` in every state
and breaks it only when its core reset asserts, which drops ``rpl_valid`` and
``ltx_valid`` at once. ``cap_ready`` and ``flt_req_ready`` come from
registers, so they never answer a valid in the same cycle and can fall while
a word waits. ``lrx_valid``, ``lrx_ack_valid`` and ``ltx_ack_valid`` have no
ready and transfer at every edge at which they are high.

The link adapter keeps order in each direction, between flits and
acknowledgements as well, so an acknowledgement never arrives after a flit
that the same engine sent later. The table gives the rules of each
interface.

==========  ============================================================================================
Interface   Rule
==========  ============================================================================================
Capture     A beat is taken at each edge with ``cap_valid`` and ``cap_ready`` high. The two beats of a
            CTX_WRITE or RSV_WRITE are taken as consecutive transfers, and no other beat goes between
            them. After a core reset the next beat taken is a first beat, so a first beat taken before
            the reset is lost. ``cap_ready`` falls when the 4-beat FIFO fills, which happens while the
            sender holds updates back (link down, SYNC exchange, full window) and in failover behind a
            held CTX_RETIRE (section 2.4).
Replay      ``rpl_data`` and ``rpl_last`` are held while ``rpl_valid`` is high and ``rpl_ready`` low. A
            beat can leave at every edge while ``rpl_ready`` is high. ``rpl_last`` is high only on the
            END beat.
Filter      One query can be accepted at each edge at which ``flt_req_ready`` is high. Each is answered
            once, by ``flt_rsp_valid`` high for exactly one cycle with ``flt_rsp_dup``, at the time
            section 2.5 gives. Answers come in the order of acceptance.
Transmit    ``ltx_flit`` is held while ``ltx_valid`` is high and ``ltx_ready`` low. A flit can leave at
            every edge while ``ltx_ready`` is high. Data flits follow specification 4.1, and SYNC and
            SYNC_ACK flits specification 4.3. While ``lrx_link_up`` is low no new flit is presented,
            SYNC and SYNC_ACK included. The SYNC schedule runs on, so the first SYNC after the link
            rises can follow the one before by less than 32 cycles.
Acks out    ``ltx_ack_valid`` is high for one cycle per acknowledgement, at most one per cycle, and
            ``ltx_ack_nak``, ``ltx_ack_seq`` and ``ltx_ack_par`` are valid with it. Each leaves at the
            time section 2.5 gives.
Receive     A flit is taken at every edge at which ``lrx_valid`` and ``lrx_link_up`` are both high, and
            ignored when ``lrx_link_up`` is low. The engine takes a flit per cycle in every state,
            because the link has no back-pressure.
Acks in     An acknowledgement is taken at every edge at which ``lrx_ack_valid`` is high, also while the
            link is down and in failover. One with odd parity is ignored and counted (COUNT[7]).
Ring        Frames of three consecutive valid words with no back-pressure (section 4.1).
==========  ============================================================================================

2.3 Resets
----------

A reset synchronizer releases at the second rising edge of its clock after
the reset input rises, and the domain's logic leaves reset at the third
(specification 9). The table counts edges from the rise of the reset input
and gives what the ports of that domain do. The ports of the other domain are
not affected (section 5.5).

============================  ======================================  ==================  ==================================
Ports                         Reset asserted                          Edges 1 to 3        From edge 4
============================  ======================================  ==================  ==================================
Core ready and valid outputs  low from the moment the reset input     low                 working. ``cap_ready`` and
                              falls, so no handshake completes                            ``flt_req_ready`` can be high at
                              between assertion and the next edge                         edge 4.
Other core outputs            carry no meaning. ``ltx_ack_nak``,      as in reset         valid with their valid output
                              ``ltx_ack_seq`` and ``ltx_ack_par``
                              are 0 from the first edge in reset.
``lrx_*``, ``peer_fail``      ignored                                 ignored at edges 1  taken. A ``peer_fail`` level
                                                                      and 2, taken from   already high at edge 3 is no
                                                                      edge 3              rising edge.
``cap_*``, ``flt_req_*``      ignored, ready is low                   ignored             taken by the handshake
``ring_out_valid``            low from the moment the reset input     low                 working
                              falls
``ring_in_*``                 ignored                                 ignored at edges 1  taken once an idle cycle was seen
                                                                      and 2, taken from   at edge 2 or later, so a frame
                                                                      edge 3              whose header was ignored is
                                                                                          dropped whole
============================  ======================================  ==================  ==================================

After a core reset every register holds its reset value (section 4.2), the
epoch and the exchange id are 0, the mirror and the completion log are empty,
and failover has ended. The first flit on ``ltx_flit`` is a SYNC with the
reset flag, ``seq`` 0 and exchange id 0, unless a SYNC from the peer arrived
first, whose SYNC_ACK then leaves ahead of it. Until the receiver adopts a
SYNC it drops every data flit without an acknowledgement or a count.

2.4 Failover
------------

The table gives what each port group does in the failover states
(specification 6.1). In NORMAL every group works as section 2.2 gives. In the
table a taken-over CTX_RETIRE is one taken in failover, from the first edge
that samples ``peer_fail`` high (edge n) on, with its owner field at 0, 2 or
3 (section 3.1).

=========  ============================  ====================  ==========================  ==============================
Group      DRAIN                         WAIT_FILTER           WALK and DONE               After FAILOVER_END
=========  ============================  ====================  ==========================  ==============================
Capture    Every beat is taken. Updates  as WALK and DONE      A taken-over CTX_RETIRE is  A taken-over CTX_RETIRE is
           other than a taken-over                             applied to the local        dropped. Other updates go to
           CTX_RETIRE are discarded                            mirror and log, at most     the peer again once the SYNC
           (section 5.4). A taken-over                         one every 4 cycles. Other   exchange completes.
           CTX_RETIRE at the head of                           updates are discarded.
           the FIFO is held, and
           ``cap_ready`` falls once the
           FIFO is full behind it.
Replay     ``rpl_valid`` low             ``rpl_valid`` low     Records stream in WALK,     A record whose first beat was
                                                               ending with the END beat.   presented (on ``rpl_data``
                                                               Nothing more in DONE.       with ``rpl_valid`` high) is
                                                                                           completed, and a presented END
                                                                                           beat is still sent. A record
                                                                                           or END beat not yet presented
                                                                                           is dropped, and ``rpl_valid``
                                                                                           then stays low.
Filter     ``flt_req_ready`` falls one   ``flt_req_ready``     Queries are accepted and    Queries are answered from the
           cycle after DRAIN starts      low                   answered.                   emptied log.
           (section 2.5). Accepted
           queries are answered.
Transmit   No new flit. A flit already   as DRAIN              as DRAIN                    SYNC exchange with the reset
           presented stays until taken.                                                    flag. Unacknowledged flits are
                                                                                           dropped.
Acks out   Acknowledgements and NAKs     none                  none                        none until a SYNC is adopted
           for the flits taken in DRAIN
Receive    In-order data flits are       Flits are ignored.    as WAIT_FILTER              Data flits are dropped until a
           applied. A SYNC or SYNC_ACK   CRC errors are still                              SYNC is adopted.
           ends the drain and is not     counted.
           answered.
Acks in    taken as in NORMAL, the       as DRAIN              as DRAIN                    as NORMAL
           retransmit timer runs
Failure    further rising edges are      ignored               ignored                     A new failover needs
           ignored                                                                         ``peer_fail`` to fall and rise
                                                                                           again.
Ring       working                       working               working                     working
=========  ============================  ====================  ==========================  ==============================

Capture tells whose context a CPL_POSTED, CTX_RETIRE or CPL_CONFIRM names
by its owner field (section 3.1, specification 6.1). With the owner named,
at every edge and in every state:

- An update of an own context is never applied to the local mirror or log.
  It goes to the peer outside failover and is dropped in failover, as an
  update of another kind.
- A CTX_RETIRE of a taken-over context is never sent. Taken in failover, it
  is applied in WAIT_FILTER, WALK and DONE as the table gives, and held at
  the head in DRAIN. One taken before edge n and still held then is
  discarded in failover. At the head outside failover, as after
  FAILOVER_END, it is dropped without a count.
- A CPL_POSTED or CPL_CONFIRM of a taken-over context is never sent or
  applied. It is dropped without a count in every state.

With the field at 0, capture tells a retire of a taken-over context from
one of the local controller's own contexts only by the edge at which it is
taken. The queue manager must then present no CTX_RETIRE of its own
contexts that can be taken at edge n or later, because such a retire is
applied to the local mirror by its index. A queue manager that sees
``peer_fail`` on the same wire can't keep this rule and must name the
owner.

Every queue manager keeps one duty: once it has written FAILOVER_END, it
presents no update of a context that it took over before that write. With
the field at 0 such an update, taken after failover has ended, is sent to
the peer as an update of the local controller's own context. With the owner
named it is dropped, but a taken-over CTX_RETIRE held back until
``peer_fail`` rises again would be taken as one of the new failover and
clear the peer's new context with that index. The queue manager keeps this
duty from its own actions alone, because it knows which commands it took
over and when it wrote FAILOVER_END. The drops above guard against a late
update and do not lift the duty.

Releases 1.0 and 1.1 ignore the owner field and tell retires apart only by the
edge at which they are taken. A REVISION read (section 4.2) tells firmware
which rule holds.

2.5 Timing
----------

The latencies below are counted in rising edges of ``core_clk`` (of
``ring_clk`` for the ring), from the edge at which the request is sampled at
the port. The times at which updates become visible to queries are given with
the collisions in section 5.2.

====================================  ==========================================================  ==============
Request                               Response                                                    Edges
====================================  ==========================================================  ==============
flit on ``lrx_*`` at edge n           its acknowledgement or NAK on ``ltx_ack_*``                 n + 3
query accepted at edge n              ``flt_rsp_valid`` and ``flt_rsp_dup``                       n + 4
``peer_fail`` first high at edge n    last query accepted before ``flt_req_ready`` falls          n + 2
last word of a request at edge m      response header on ``ring_out_*``, quiet ring, core         m + 6
                                      running, ``ring_clk`` at 5.0 ns. At other clock ratios
                                      the response time is free.
passing ring word at edge m           the same word on ``ring_out_*``                             m + 2 to m + 5
====================================  ==========================================================  ==============

3 Formats
=========

3.1 Capture beats
-----------------

Every capture beat carries its update kind in bits 3:0. The table gives the
fields of each beat. Bits not named are sent as 0 and are ignored. Bits 5:4
of CPL_POSTED, CTX_RETIRE and CPL_CONFIRM are the owner field (section 2.4).
The value 0 names no owner, 1 an own context of the local controller and 2
a context taken over from the peer, and 3 is handled as 2. Bits 5:4 of every
other beat must be 0, because a first beat of another kind with bit 5 set is
dropped outside failover. Releases 1.0 and 1.1 ignore the field.

============  =====  =====  ==================================================
Kind          Code   Beat   Fields
============  =====  =====  ==================================================
CTX_WRITE     1      0      [15:6] index, [255:16] data[239:0]
CTX_WRITE     1      1      [255:16] data[479:240]
RSV_WRITE     2      0      [11:6] index, [255:128] data[127:0]
RSV_WRITE     2      1      [255:128] data[255:128]
QP_WRITE      3      0      [12:6] queue, [255:192] pointers[63:0]
CPL_POSTED    4      0      [5:4] owner, [15:6] index, [22:16] qid, [47:32] cid
CTX_RETIRE    5      0      [5:4] owner, [15:6] index, [22:16] qid, [47:32] cid
CPL_CONFIRM   6      0      [5:4] owner, [15:6] index, [22:16] qid, [47:32] cid
============  =====  =====  ==================================================

The beat after the first beat of a two-beat update is always its second
beat, and its kind field is not read. A first beat of another code (0 or 7 to
15) is discarded and counted as an update error. Indexes at or above
``CTX_ENTRIES`` (768) are discarded with their update and counted as update
errors.

The queue manager sends CPL_POSTED before it writes the completion to the
host, CPL_CONFIRM once the host write is done, and CTX_RETIRE once the host
has consumed the completion. At the peer's mirror, CTX_WRITE sets the context
valid and clears its posted and confirmed flags. CPL_POSTED sets posted and
inserts ``{qid, cid}`` into the completion log, CPL_CONFIRM sets confirmed,
and CTX_RETIRE clears valid, posted and confirmed and removes ``{qid, cid}``
from the log.

3.2 Flits
---------

A flit is ``{crc[31:0], seq[9:0], kind[3:0], body[81:0]}``, with ``crc`` in
bits 127:96, ``seq`` in 95:86, ``kind`` in 85:82 and ``body`` in 81:0.

The CRC-32 uses the IEEE 802.3 polynomial 0x04C11DB7 over bits 95 to 0, taken
from bit 95 down, with the register preset to all ones and the result
inverted. The check values below fix the bit order.

============================  ============
Bits 95:0                     CRC
============================  ============
0                             0xF663ABDE
1                             0xF2A2B669
0x123456789ABCDEF012345678    0xF9049E90
============================  ============

The table gives the body of each flit kind. Unused body bits are 0.

============  ======  ==============================================================================
Kind          Code    Body
============  ======  ==============================================================================
SYNC          0       [3:0] exchange id, [4] reset flag. ``seq`` is the sender's oldest
                      unacknowledged sequence number.
CTX slice k   1 + k   k = 0 to 5, bits 82k+81 to 82k of ``{2'b0, data[479:0], index[9:0]}``
RSV slice k   7 + k   k = 0 to 3, bits 82k+81 to 82k of ``{66'b0, data[255:0], index[5:0]}``
QP            11      [6:0] queue, [70:7] pointers
CPL_POSTED    12      [9:0] index, [16:10] qid, [32:17] cid
CTX_RETIRE    13      [9:0] index, [16:10] qid, [32:17] cid
CPL_CONFIRM   14      [9:0] index, [16:10] qid, [32:17] cid
SYNC_ACK      15      [3:0] exchange id echoed. ``seq`` is the receiver's expected sequence number.
============  ======  ==============================================================================

A context delta is exactly six flits with consecutive sequence numbers, a
reservation four, and every other update one. SYNC and SYNC_ACK flits take no
sequence number and are never stored in the replay buffer.

3.3 Replay records
------------------

The walker sends records in the capture format, so that the local
controller reads them with its own decoder. The table gives the fields of
each beat.

============  =====  =====  ================================================================================
Record        Code   Beat   Fields
============  =====  =====  ================================================================================
CONTEXT       1      0      [3:0] code, [4] unconfirmed, [5] uncorrectable, [15:6] index, [255:16]
                            data[239:0]
CONTEXT       1      1      [3:0] code, [4] unconfirmed, [5] uncorrectable, [15:6] index, [255:16]
                            data[479:240]
RESERVATION   2      0      [3:0] code, [11:6] index, [255:128] data[127:0]
RESERVATION   2      1      [3:0] code, [11:6] index, [255:128] data[255:128]
QP            3      0      [3:0] code, [12:6] queue, [255:192] pointers
END           0      0      all 0, with ``rpl_last`` high
============  =====  =====  ================================================================================

``unconfirmed`` is set on a context whose completion was posted but not
confirmed. The local controller must then check the host's completion queue
before it posts that completion. ``uncorrectable`` is set when any of the
four words had a double-bit error, and the data is then as read. The walk
order is given in specification 6.2.

3.4 Acknowledgements
--------------------

An acknowledgement is the word ``{nak, seq[9:0], par}`` on ``ltx_ack_*`` or
``lrx_ack_*``. ``seq`` is the last sequence number received in order and
``nak`` marks a NAK. The parity is even, so the XOR of ``par``, ``nak`` and
the ten ``seq`` bits is 0. An acknowledgement with odd parity is ignored.

4 Register ring
===============

4.1 Frames
----------

The ring carries 16-bit words, one register stage per node. A frame is
three consecutive valid words, a header followed by data bits 31:16 and data
bits 15:0. The ring master leaves at least one idle cycle between frames and
waits for the response to each request before it sends the next one to this
node. The table gives the header.

=========  ================================================================================
Bits       Header field
=========  ================================================================================
15:12      node address, 1 for this engine
11:10      operation, 0 read request, 1 write request, 2 read response, 3 write response
9:8        status in responses, 0 good, 1 core in reset, 2 busy, 3 bad address
7:0        register address
=========  ================================================================================

A frame for another node, and every response frame, passes through
unchanged two cycles later, through the input and output port registers. A
request to node 1 is taken off the ring. The node sends its response, with
node address 1, the same register address, and the read data or the written
data, in the first idle gap. On a quiet ring it is seen at the time
section 2.5 gives. Passing frames are never dropped, reordered or
interleaved with a response. They may be delayed behind it by up to three
cycles and may follow it with no idle cycle.

A request that arrives while an access is in flight is answered with status
busy and data 0 after the response in progress. A further request while that
busy answer waits is dropped with no response. A read answered with status 1
or 3 carries data 0. After a response with status 1 the ring master must wait
six ring cycles before its next request to this node, because a request
within five cycles may be dropped. The crossing into the core domain is
described in specification 8.2.

4.2 Registers
-------------

All registers are 32 bits wide, lie in the core domain and are cleared by
core reset. A ring reset keeps them. Reads have no side effects. The table
gives the register map, and bits not listed read 0 and ignore writes.

========  ============  =====  ==============  ======  ==========  ====================================================
Address   Name          Bits   Field           Access  Reset       Description
========  ============  =====  ==============  ======  ==========  ====================================================
0x00      ID            31:0   id              RO      0x4D495201  engine identifier
0x01      CTRL          0      FAILOVER_END    WO      0           Writing 1 ends failover (section 5.4). No effect in
                                                                   NORMAL.
0x01      CTRL          1      CLEAR_COUNTERS  WO      0           Writing 1 clears every event counter.
0x02      STATUS        0      tx synced       RO      0           The link is up and the sender has no SYNC exchange
                                                                   in progress, in failover too.
0x02      STATUS        1      rx synced       RO      0           The receiver has adopted a SYNC since core reset.
0x02      STATUS        2      link up         RO      0           ``lrx_link_up`` after its port register
0x02      STATUS        5:3    fo_state        RO      0           0 NORMAL, 1 DRAIN, 2 WAIT_FILTER, 3 WALK, 4 DONE
0x03      RETX_TIMEOUT  15:0   cycles          RW      1,024       Retransmit time-out in ``core_clk`` cycles, 0 stands
                                                                   for 65,536. 1 is not allowed.
0x04      DRAIN_TIME    15:0   cycles          RW      256         Idle cycles on ``lrx_valid``, counted from the start
                                                                   of DRAIN, that end the drain. 0 ends the drain at
                                                                   once.
0x05      EPOCH         9:0    epoch           RO      0           Retrain count in NORMAL, wraps.
0x06      ERR_INJECT    8:0    bit A           RW      0           First bit to flip, ``128 w + b`` for bit b of word w
                                                                   of the encoded bank row.
0x06      ERR_INJECT    24:16  bit B           RW      0           Second bit to flip, in the same form.
0x06      ERR_INJECT    30     double          RW      0           Flip bit B as well. With A equal to B nothing is
                                                                   flipped.
0x06      ERR_INJECT    31     arm             RW      0           The next context row written is flipped as it is
                                                                   stored, and arm then clears.
0x07      SCRATCH       31:0   value           RW      0           any value
0x08      REVISION      15:0   revision        RO      0x0103      Release of the function, major number in 15:8 and
                                                                   minor in 7:0.
0x09      CAPACITY      15:0   contexts        RO      the size    ``CTX_ENTRIES``, the contexts that the block
                                                                   mirrors: 768, or 1,024 in ``shavano_mir_1k``.
0x10+i    COUNT[i]      31:0   count           RO      0           event counter i (section 4.3), wraps
========  ============  =====  ==============  ======  ==========  ====================================================

CTRL reads 0 with status good. Every other address, and a write to a
read-only register, answers status 3 and has no effect.

REVISION names the rule set of the block, so that firmware can tell whether
the owner field is read. It reads 0x0102 in release 1.2 and in release 2.0,
which has release 1.2's function at a faster clock, and 0x0103 in every
block built from the sources of release 3.0, which add CAPACITY and the
receiver's range check (section 4.3, counter 8). Releases 1.0 and 1.1 have
no REVISION and answer a read of 0x08 with status 3 and data 0. ID reads
0x4D495201 in every release, so that firmware that compares the whole word
accepts each of them.

CAPACITY gives the number of contexts that the block mirrors. Both dies of
a drive must mirror the same number, and firmware compares the two CAPACITY
values before it enables mirroring, because a peer record whose index the
local block can't hold is dropped (section 4.3). Releases 1.0 to 2.0 have no
CAPACITY and answer a read of 0x09 with status 3 and data 0. Each of them
mirrors 768 contexts.

4.3 Event counters
------------------

Events are counted one cycle after they occur. The table gives the event of
each counter.

========  ========  ================================================================================
Address   Counter   Event
========  ========  ================================================================================
0x10      0         data flit sent on ``ltx_*``, new or resent, not SYNC or SYNC_ACK
0x11      1         data flit accepted, its sequence number equal to E
0x12      2         CRC error, in every state
0x13      3         sequence drop (a gap)
0x14      4         NAK sent
0x15      5         NAK received with good parity, also outside the range and during an exchange
0x16      6         retransmit time-out
0x17      7         acknowledgement parity error
0x18      8         protocol error (a slice out of order, or a peer record whose index is at or above
                    CTX_ENTRIES)
0x19      9         update error (a capture update discarded for its kind or index)
0x1A      10        context record with a corrected word
0x1B      11        context record with an uncorrectable word
0x1C      12        filter overflow (an insert dropped)
0x1D      13        duplicate answer (``flt_rsp_dup`` high)
0x1E      14        relocation move
0x1F      15        completed SYNC exchange
========  ========  ================================================================================

Counter 8 counts the two receive rules of specification 4.2, the slice order
and the range check. A slice 0 whose index is at or above ``CTX_ENTRIES``
and that arrives while another update is in progress breaks both rules and
is counted once. The table gives the outcome of a peer record past the size
where it meets the drain or another update. In every case E advances, and
the flit is acknowledged and counted in counter 1.

==================================  ==========================================================  ==========================
Case                                Outcome                                                     Counter 8
==================================  ==========================================================  ==========================
Record taken in DRAIN (context      As in NORMAL. The record is dropped and the drain goes on,  1 for each record
update, CPL_POSTED, CTX_RETIRE or   so in-order flits behind it are still applied.
CPL_CONFIRM)
Slice 0 while another update        The slice-order rule acts. The slice is dropped with the    1 for the slice, and 1 for
(context or reservation) is in      partial update and starts no update, so each later slice    each later slice of either
progress                            of its update is a middle slice with no update in           update
                                    progress.
Reservation slices between the      The reservation meets the dropped update as it would meet   1 for the context update's
slices of a context update past     one in range. Its slice 0 ends the dropped update and       slice 0, and 1 for each
the size                            starts none, and every later slice of either update is a    slice from the
                                    middle slice with no update in progress.                    reservation's slice 0 on
==================================  ==========================================================  ==========================

5 Collisions
============

This section lists every case in which two requests can meet on one address or
resource, in one cycle or in overlapping cycles, with the outcome or the
statement that the order is free. The Source column gives the section of the
specification that states the rule, "moved" for a rule that stood in a section
of the specification now held in this document, or RTL where the specification
is silent and the rule was read from the design. The last column names the
testbench run (``+test=NAME``) that checks the outcome. Every run named passed
at seed 1 in the sign-off of release 1.2 (run r44), and all of them belong to
the locked testbench of release 2.0 (specification 19.7), except
``drain_retires``, ``replay_end_skid`` and ``relocation_stale``, which
release 3.1 adds. Edges are rising
edges of ``core_clk`` at the ports, as in section 2.5.

5.1 Mirror and walk
-------------------

The table covers the context, pointer and reservation mirrors and the
replay walk.

====  ==============================  ========================================================  =========  ====================
No.   Requests                        Outcome                                                   Source     Bench run
====  ==============================  ========================================================  =========  ====================
M1    Capture update and receiver     They never meet. Capture updates go only to the sender    1, 11      workload,
      write on the same context       and reach the peer's mirror. The local mirror holds the              link_errors
      index or the same mirror bank   peer's state and is written only by the receiver, one
                                      update per cycle in sequence order.
M2    Local CTX_RETIRE in failover    They never meet. Local retires are applied only in        6.1        failover,
      and a receiver update of the    WAIT_FILTER, WALK and DONE, after the receiver has                   drain_retires
      same context                    stopped, and change only the context's flags and the
                                      log, never a bank.
M3    Walker read and the bank write  The write comes first. The walk starts only after the     6.1, 11    failover,
      of a late flit drained in       receiver has stopped, the filter's update queue is                   failover_restart
      DRAIN                           empty, three cycles have passed with no mirror or filter
                                      update and no local retire is taken in that cycle, so
                                      every flit applied in DRAIN is in its bank before the
                                      first read. Flits taken after the drain ends are
                                      dropped.
M4    Two updates of one context in   They are applied in sequence order and the later one      moved      failover
      a row, such as CTX_WRITE after  wins for each flag. CTX_WRITE after CPL_POSTED clears
      CPL_POSTED                      posted, and the key stays in the log until CTX_RETIRE,
                                      so the context is replayed with ``unconfirmed`` 0.
M5    CTX_RETIRE and CPL_CONFIRM for  Either order leaves the context neither pending nor       moved, 5   failover and
      the same context                posted, so it is not replayed. Only CTX_RETIRE removes               workload (confirm,
                                      ``{qid, cid}`` from the log. From the link they apply in             then retire),
                                      sequence order, and from capture in NORMAL they reach                failover_collide
                                      the peer in the order taken.                                         (retire, then
                                                                                                           confirm)
M6    Local CTX_RETIRE and the        A context retired before the search reaches its 32-entry  6.2        retire_races
      walker's search of the same     group is not sent. One retired within two cycles of its
      context                         group being selected, or after its read, is sent.
                                      Between these the order is free.
====  ==============================  ========================================================  =========  ====================

5.2 Completion filter
---------------------

The table covers the completion log, its update queue, the stash and the
relocation register. An update carried by a flit is received when that flit
is taken on ``lrx_*``.

====  ==============================  ========================================================  =========  ====================
No.   Requests                        Outcome                                                   Source     Bench run
====  ==============================  ========================================================  =========  ====================
F1    Query and insert or remove of   An update carried by a flit taken at edge n is seen by    7.2        contention, fill,
      the same key                    every query accepted at edge n + 10 or later. For a                  workload,
                                      query accepted earlier the answer is free.                           remove_pending
F2    Query and local CTX_RETIRE of   Queries accepted 16 or more edges after the beat is       6.1        failover,
      the same key in failover        taken at ``cap_*`` see the removal. For earlier queries              retire_windows,
                                      the answer is free. A retire dropped at the end of                   drain_retires
                                      failover leaves the log with the clear (F9).
F3    Query and relocation move of    The key is always found. Queries take the bank cycle      7.2, 7.3   fill,
      the same key                    first, and a key on the move is in the relocation                    relocation_move,
                                      register, the stash or a bank slot in every cycle.                   relocation_stale
F4    Query and update wanting the    The query wins. ``flt_req_ready`` falls while three       7.3        contention
      same bank cycle                 updates are queued, and an update that has waited four
                                      cycles takes the next bank cycle with ``flt_req_ready``
                                      low for one cycle.
F5    Insert while the stash is full  An insert whose four candidate slots are taken, while     7.2, RTL   filter_collide
                                      the stash and the relocation register hold 8 keys
                                      together, is dropped and counted in COUNT[12]. A
                                      relocation never returns a key to the stash in the cycle
                                      in which an insert acts.
F6    Remove of a key whose insert    The remove cancels the newest queued insert of its key,   7.2        retire_races
      is still queued                 and neither reaches the banks.
F7    Two inserts of the same key,    The key is stored twice and each remove takes one copy.   7.2, 7.3   filter_collide
      posted twice without a retire   While a remove of the key is pending a query answers not
                                      duplicate.
F8    Remove and a later insert of    They act in order and the key ends present. Queries see   7.2        filter_collide
      the same key, both queued       each update as F1 gives.
F9    Query and the log clear (SYNC   Queries accepted 8 or more edges after the SYNC flit is   7.2        filter_collide
      with the reset flag, or         taken, or after the ring response to the FAILOVER_END
      FAILOVER_END)                   write, answer not duplicate. For earlier queries the
                                      answer is free. Updates of flits after the SYNC are
                                      kept.
====  ==============================  ========================================================  =========  ====================

5.3 Link
--------

The table covers the sender's sequence state, its output register and the
receiver's acknowledgements.

====  ==============================  ========================================================  =========  ====================
No.   Requests                        Outcome                                                   Source     Bench run
====  ==============================  ========================================================  =========  ====================
L1    Acknowledgement and NAK in one  They can't meet. Each direction has one acknowledgement   4.2        every run, by the
      cycle                           port, and the receiver sends at most one acknowledgement             acknowledgement
                                      per cycle, an ack or a NAK for the flit it has just                  check
                                      decided on.
L2    Acknowledgement and SYNC_ACK    Only one acts. While the sender exchanges,                4.3        link_collide
      acting in one sender cycle      acknowledgements are ignored and the SYNC_ACK completes
      (ack at edge m, SYNC_ACK flit   the exchange as specification 4.3 gives. Outside an
      at edge m - 2)                  exchange the SYNC_ACK is ignored and the acknowledgement
                                      acts. A NAK is counted either way.
L3    Retransmit time-out while a     The time-out sets ``resend`` to ``base``, so the resend   4.1, RTL   link_collide
      NAK resend is running           starts again from ``base``. Data flits not yet presented
                                      are dropped, and a flit already on ``ltx_*`` stays until
                                      taken. A NAK that moves ``base`` in the same cycle
                                      reloads the timer, so no time-out happens then. A NAK of
                                      ``base - 1`` and a time-out in one cycle both rewind to
                                      ``base`` and both are counted.
L4    Acknowledgement that moves      ``resend`` moves with ``base`` and the resend goes on     4.1        link_errors
      ``base`` past ``resend``        from there. Flits already in the output register or its
      during a resend                 two skid entries leave even when an acknowledgement
                                      moves ``base`` past them, and the peer takes them as
                                      duplicates.
L5    SYNC_ACK, SYNC and data flit    A pending SYNC_ACK goes ahead of a SYNC or a data flit.   RTL        link_collide. Flits
      due in one cycle                                                                                     already in the two
                                                                                                           skid entries leave
                                                                                                           ahead of it
L6    Two SYNCs taken before the      The newer request replaces the older one, so only the     4.3, 11    link_collide
      first SYNC_ACK is sent          newer SYNC is answered. An answer is sent once it enters
                                      the output path (the output register and its two skid
                                      entries), so a SYNC taken after that gets an answer of
                                      its own. A request while the link is down or in failover
                                      is discarded.
L7    Exchange start (link rise,      The running exchange keeps its id. Only the end of        4.3        failover_restart
      SYNC with reset flag) while an  failover starts a new exchange with a new id. Whether a
      exchange runs                   link rise sampled within three edges after the SYNC_ACK
                                      that completes an exchange starts a new exchange is
                                      free.
====  ==============================  ========================================================  =========  ====================

5.4 Failover
------------

The table covers ``peer_fail``, the drain, local retires and
CTRL.FAILOVER_END. In it ``peer_fail`` is first sampled high at edge n.

====  ==============================  ========================================================  =========  ====================
No.   Requests                        Outcome                                                   Source     Bench run
====  ==============================  ========================================================  =========  ====================
O1    SYNC or SYNC_ACK arriving       It ends the drain, and flits behind it are dropped. It    6.1        failover_restart
      during the drain                is not answered and never adopts, clears the mirror or
                                      changes the epoch.
O2    SYNC taken around the           A SYNC taken at edge n - 1 or earlier acts as in NORMAL.  RTL        failover_edges
      ``peer_fail`` edge              It may adopt, clear the mirror and log, and request a
                                      SYNC_ACK, which failover then discards. A SYNC taken at
                                      edge n or later ends the drain as O1 gives.
O3    ``peer_fail`` rising during a   Failover starts as usual. The exchange stays open         RTL        failover_edges
      SYNC exchange                   through failover, because SYNC_ACKs are not taken in
                                      failover, so tx synced stays low. FAILOVER_END starts a
                                      new exchange with a new id and the reset flag.
O4    CTX_RETIRE at ``cap_*`` around  With the owner field at 0, a CTX_RETIRE taken at edge n   6.1        failover_edges,
      the ``peer_fail`` edge          or later is applied to the local mirror and log as a                 retire_windows,
                                      local retire once the receiver has stopped. One taken at             owner_edge
                                      edge n - 1 or earlier is never applied. It reaches the
                                      sender if the sender takes it at edge n + 1 or earlier
                                      and is dropped otherwise, so whether the peer sees it is
                                      free. With the owner named, section 2.4 gives the
                                      outcome at every edge.
O5    Capture beats while             A taken-over CTX_RETIRE (section 2.4) never reaches the   6.1        failover_edges,
      FAILOVER_END crosses            sender. It is applied if the receiver takes it before                retire_windows,
                                      failover ends and is dropped otherwise, and the clear at             owner_after_end
                                      the end removes its key either way. A CTX_RETIRE taken
                                      later is sent as a retire of the local controller's own
                                      context with the field at 0, and dropped with
                                      owner 2 or 3. Any other beat still in capture when
                                      failover ends goes to the sender and reaches the peer
                                      after the SYNC exchange, unless it names a taken-over
                                      context. A beat that reaches the head of the FIFO before
                                      the end is discarded, or applied if it is a taken-over
                                      CTX_RETIRE in WAIT_FILTER, WALK or DONE. The order is
                                      free.
O6    FAILOVER_END and a local        Failover ends after the retire, one to four cycles after  6.1        failover_edges
      retire in progress              the write reaches the core.
O7    FAILOVER_END in DRAIN or        No walk starts and ``rpl_valid`` stays low.               6.1        failover_restart
      WAIT_FILTER, as the walk would
      start
O8    FAILOVER_END during the walk    The walk stops, and only what was presented is sent. A    6.1        failover_restart,
                                      record whose first beat was presented is completed and a             replay_end_skid
                                      presented END beat is still sent. A record or END beat
                                      not yet presented (such as one waiting behind a
                                      presented beat in the walker's output stage) is dropped,
                                      and ``rpl_valid`` then stays low. The mirror and the log
                                      are cleared.
O9    FAILOVER_END reaching the core  It has no effect and is answered with status good. A      RTL        failover_collide
      in NORMAL, also just before     failover that starts after it runs normally.
      the ``peer_fail`` edge acts
O10   Other ring writes in failover   They act as in NORMAL. DRAIN_TIME written during the      RTL        failover_collide
                                      drain applies from the next edge at which ``lrx_valid``
                                      is high. ERR_INJECT armed after the drain stays armed
                                      until a context row is written after failover.
O11   ``peer_fail`` rising again, or  Only the first rising edge in NORMAL acts. A level still  6.1        failover_restart
      still high, in failover and     high after FAILOVER_END starts nothing.
      after it
====  ==============================  ========================================================  =========  ====================

5.5 Registers and resets
------------------------

The table covers ring accesses that meet hardware updates, and resets of
one domain while the other runs.

====  ==============================  ========================================================  =========  ====================
No.   Requests                        Outcome                                                   Source     Bench run
====  ==============================  ========================================================  =========  ====================
R1    CLEAR_COUNTERS and a counted    The clear wins and the event is not counted.              moved      regs_collide, within
      event in one cycle                                                                                   the access: the
                                                                                                           clear's own cycle is
                                                                                                           not seen at the ports
R2    ERR_INJECT write and the        The write wins and arm keeps the written value, except    moved,     inject_rearm (failed
      hardware clearing of arm in     where R3 gives the written arm as lost. The written arm   RTL        before f956af0)
      one cycle                       starts a new injection, so the next context row
                                      completed after the write is flipped as the written
                                      setting gives, and arm then clears.
R3    ERR_INJECT write and a context  A context row completed in the cycle after ERR_INJECT     RTL        regs_collide,
      row completing                  takes the written value, or later, uses the new setting.             inject_rearm
                                      When arm was already set, a row completed up to that
                                      cycle is flipped with the old setting and then clears
                                      arm, so the written arm is lost.
R4    Ring write to ID, STATUS,       Status 3, and the hardware value is kept.                 moved      ring, revision
      EPOCH, REVISION, CAPACITY or
      a counter
R5    Ring read of a counter, STATUS  The read returns the value at one core edge during the    RTL        regs_collide, within
      or EPOCH while hardware         access, with both halves of a counter from the same                  the access. Both
      updates it                      edge. The order against the update is free.                          halves of one edge:
                                                                                                           not checked, a carry
                                                                                                           needs 65,536 events
R6    RETX_TIMEOUT written while the  The new value is loaded at the next reload (``base``      RTL        regs_collide
      timer runs                      moves, nothing is outstanding, or a time-out), so a
                                      running count ends on the old value.
R7    Second and third ring requests  The second is answered busy with data 0 after the         moved      ring (busy),
      while an access is in flight    response in progress. The third, while the busy answer               regs_collide
                                      waits, is dropped with no response.                                  (dropped request)
R8    Response and passing frames on  Passing frames are never dropped, reordered or split.     moved      ring, reset_edge
      ``ring_out_*``                  They are delayed by up to three cycles behind a
                                      response.
R9    Core reset while the ring runs  Accesses to core registers complete with status 1 and     8.2, 9     core_reset,
                                      read data 0. A write that meets the reset may take                   reset_edge
                                      effect and still answer status 1. Passing frames are not
                                      affected.
R10   Ring reset while the core runs  The node is cleared and an access in flight is abandoned  8.2, 9,    ring, reset_edge
                                      with no response, although a write may have taken         RTL
                                      effect. Words inside the node are lost. Registers keep
                                      their values and mirroring goes on.
R11   Core reset while the peer runs  The link state is cleared and the sender starts an        4.3, 9     core_reset,
                                      exchange with the reset flag, which marks the peer's                 reset_edge
                                      mirror invalid. The reset must last until every flit,
                                      acknowledgement and SYNC_ACK on the link at assertion
                                      has arrived.
R12   Core reset during a walk        ``rpl_valid`` falls at once and the beat is withdrawn.    9          reset_edge
                                      The engine leaves reset in NORMAL.
R13   Core and ring reset together    Each domain behaves as in R9 to R11.                      9          reset_edge
====  ==============================  ========================================================  =========  ====================
