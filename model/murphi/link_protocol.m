-- ============================================================================
-- link_protocol.m : go-back-N link, SYNC, resets and failover
-- ============================================================================

-- ============================================================================
-- Sizes and options
-- ============================================================================

const
  SEQ_MOD            : 4;
  WINDOW             : 2;
  FLIT_SLOTS         : 2;
  ACK_SLOTS          : 1;
  ID_MOD             : 2;
  UPD_MOD            : 3;
  GEN_MOD            : 2;

  -- An acknowledgement has no ready, so it can overtake a flit but never
  -- fall behind one sent later in the same direction.
  ACK_ORDERED        : true;

  -- Acknowledgements move base during an exchange unless this is set.
  IGNORE_ACK_IN_EXCH : true;

  -- A core reset lasts until no flit or acknowledgement of the engine's
  -- previous life is left on the link.
  LONG_RESET         : true;

  -- Engine 1 carries data only when set; its SYNC traffic always runs.
  BOTH_WAYS          : false;

  LOSS               : true;
  RESETS             : true;
  RETRAIN            : true;
  DUPLICATES         : true;
  FAILOVER           : true;

  -- Progress is proved only where this is set, because the proof takes
  -- far longer than the search.
  PROGRESS           : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  Engine   : 0..1;
  Seq      : 0..SEQ_MOD-1;
  Distance : 0..SEQ_MOD-1;
  Slot     : 0..WINDOW-1;
  XId      : 0..ID_MOD-1;
  Upd      : 0..UPD_MOD-1;
  Gen      : 0..GEN_MOD-1;
  FlitFill : 0..FLIT_SLOTS;
  AckFill  : 0..ACK_SLOTS;

  FlitKind : enum { DATA, SYNC, SYNC_ACK };
  FoState  : enum { NORMAL, DRAIN, STOPPED };

  Flit : record
    kind  : FlitKind;
    seq   : Seq;
    xid   : XId;
    reset : boolean;
    gen   : Gen;
    ahead : AckFill;
  end;

  Ack : record
    nak : boolean;
    seq : Seq;
  end;

  FlitQueue : record
    fill  : FlitFill;
    entry : array [0..FLIT_SLOTS-1] of Flit;
  end;

  AckQueue : record
    fill  : AckFill;
    entry : array [0..ACK_SLOTS-1] of Ack;
  end;

  Sender : record
    exchanging   : boolean;
    xid          : XId;
    reset_flag   : boolean;
    next         : Seq;
    base         : Seq;
    resend       : Seq;
    taken        : array [Slot] of boolean;
    gen          : Gen;
    reply_valid  : boolean;
    reply_seq    : Seq;
    reply_xid    : XId;
  end;

  Receiver : record
    expected    : Seq;
    synced      : boolean;
    adopt_next  : boolean;
    partial     : boolean;
    partial_upd : Upd;
    partial_gen : Gen;
    gap_nak     : boolean;
    fresh       : boolean;
    mirror_ok   : boolean;
    mirror_last : Upd;
    mirror_gen  : Gen;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  tx      : array [Engine] of Sender;
  rx      : array [Engine] of Receiver;
  link    : array [Engine] of FlitQueue;
  acks    : array [Engine] of AckQueue;
  link_up : array [Engine] of boolean;
  fo      : array [Engine] of FoState;
  dead    : array [Engine] of boolean;
  held    : array [Engine] of boolean;
  applied : array [Engine] of boolean;
  quiet   : boolean;

-- ============================================================================
-- Arithmetic
-- ============================================================================

function Peer(e : Engine) : Engine;
begin
  return 1 - e;
end;

function Active(e : Engine) : boolean;
begin
  return !dead[e] & !held[e];
end;

function Dist(first : Seq; second : Seq) : Distance;
begin
  return (second + SEQ_MOD - first) % SEQ_MOD;
end;

function Inc(s : Seq) : Seq;
begin
  return (s + 1) % SEQ_MOD;
end;

function Dec(s : Seq) : Seq;
begin
  return (s + SEQ_MOD - 1) % SEQ_MOD;
end;

-- The queue manager's stream repeats every four flits: a two-slice update
-- and two one-slice updates. Each flit's update follows from its number.
function UpdOf(s : Seq) : Upd;
begin
  return ((s / 4) * 3 + (s % 4 = 0 ? 0 : s % 4 - 1)) % UPD_MOD;
end;

function FirstOfTwo(s : Seq) : boolean;
begin
  return s % 4 = 0;
end;

function SecondOfTwo(s : Seq) : boolean;
begin
  return s % 4 = 1;
end;

-- ============================================================================
-- Queues
-- ============================================================================

procedure PushFlit(e : Engine; f : Flit);
var
  g : Flit;
begin
  assert link[e].fill < FLIT_SLOTS "flit queue overflow";
  g := f;
  if ACK_ORDERED then
    g.ahead := acks[e].fill;
  else
    g.ahead := 0;
  end;
  link[e].entry[link[e].fill] := g;
  link[e].fill := link[e].fill + 1;
end;

procedure PopFlit(e : Engine);
begin
  for i : 0..FLIT_SLOTS-1 do
    if i + 1 < link[e].fill then
      link[e].entry[i] := link[e].entry[i + 1];
    end;
  end;
  link[e].fill := link[e].fill - 1;
  undefine link[e].entry[link[e].fill];
end;

procedure PushAck(e : Engine; nak : boolean; s : Seq);
begin
  assert acks[e].fill < ACK_SLOTS "ack queue overflow";
  acks[e].entry[acks[e].fill].nak := nak;
  acks[e].entry[acks[e].fill].seq := s;
  acks[e].fill := acks[e].fill + 1;
end;

procedure PopAck(e : Engine);
begin
  for i : 0..ACK_SLOTS-1 do
    if i + 1 < acks[e].fill then
      acks[e].entry[i] := acks[e].entry[i + 1];
    end;
  end;
  acks[e].fill := acks[e].fill - 1;
  undefine acks[e].entry[acks[e].fill];

  for i : 0..FLIT_SLOTS-1 do
    if i < link[e].fill then
      if link[e].entry[i].ahead > 0 then
        link[e].entry[i].ahead := link[e].entry[i].ahead - 1;
      end;
    end;
  end;
end;

procedure FlushLinks();
begin
  for e : Engine do
    undefine link[e];
    link[e].fill := 0;
    undefine acks[e];
    acks[e].fill := 0;
  end;
end;

-- ============================================================================
-- Sender
-- ============================================================================

procedure StepBegin();
begin
  applied[0] := false;
  applied[1] := false;
end;

-- Entries leave the replay buffer only here, so ownership is checked here.
procedure Release(e : Engine; new_base : Seq);
var
  s : Seq;
begin
  s := tx[e].base;
  while s != new_base do
    assert tx[e].taken[s % WINDOW] "replay entry released before the peer applied it";
    undefine tx[e].taken[s % WINDOW];
    s := Inc(s);
  end;
  tx[e].base := new_base;
end;

-- A SYNC is repeated only after the previous one has left the queue.
function SyncQueued(e : Engine) : boolean;
begin
  return exists i : 0..FLIT_SLOTS-1 do
    i < link[e].fill & link[e].entry[i].kind = SYNC & link[e].entry[i].xid = tx[e].xid
  end;
end;

-- An exchange in progress is kept, so that two engines whose SYNCs carry
-- the reset flag can't restart each other's exchange indefinitely.
procedure StartExchange(e : Engine);
begin
  if !tx[e].exchanging then
    tx[e].exchanging := true;
    tx[e].xid := (tx[e].xid + 1) % ID_MOD;
  end;
end;

procedure TakeAck(e : Engine; a : Ack);
var
  new_base : Seq;
begin
  if IGNORE_ACK_IN_EXCH & tx[e].exchanging then
    return;
  end;

  -- range base - 1 to next - 1
  if Dist(Dec(tx[e].base), a.seq) > Dist(Dec(tx[e].base), Dec(tx[e].next)) then
    return;
  end;

  new_base := Inc(a.seq);
  if a.nak | Dist(tx[e].base, tx[e].resend) < Dist(tx[e].base, new_base) then
    tx[e].resend := new_base;
  end;
  Release(e, new_base);
end;

procedure TakeSyncAck(e : Engine; s : Seq; id : XId);
begin
  if fo[e] != NORMAL | !tx[e].exchanging | id != tx[e].xid then
    return;
  end;

  -- The specification does not say what a matching SYNC_ACK outside base
  -- to next does, so the model requires that none arrives.
  assert Dist(tx[e].base, s) <= Dist(tx[e].base, tx[e].next)
    "matching SYNC_ACK outside base to next";

  Release(e, s);
  tx[e].reset_flag := false;
  tx[e].resend := tx[e].base;
  tx[e].exchanging := false;
end;

-- ============================================================================
-- Receiver
-- ============================================================================

procedure ClearMirror(e : Engine);
begin
  assert fo[e] = NORMAL "mirror cleared during failover";
  rx[e].mirror_ok := false;
  undefine rx[e].mirror_last;
  undefine rx[e].mirror_gen;
end;

procedure Apply(e : Engine; u : Upd; g : Gen);
begin
  assert fo[e] != STOPPED "mirror written after the receiver stopped";
  if rx[e].mirror_ok then
    assert rx[e].mirror_gen = g "updates of two sender lives in one mirror";
    assert u = (rx[e].mirror_last + 1) % UPD_MOD "update skipped, repeated or reordered";
  end;
  rx[e].mirror_ok := true;
  rx[e].mirror_last := u;
  rx[e].mirror_gen := g;
  rx[e].fresh := false;
  applied[Peer(e)] := PROGRESS;
end;

procedure ProtocolError(e : Engine);
begin
  assert rx[e].fresh "protocol error on a stream that was not adopted";
  rx[e].partial := false;
  undefine rx[e].partial_upd;
  undefine rx[e].partial_gen;
end;

procedure MarkTaken(p : Engine; f : Flit);
begin
  if Dist(tx[p].base, f.seq) < Dist(tx[p].base, tx[p].next) & tx[p].gen = f.gen then
    tx[p].taken[f.seq % WINDOW] := true;
  end;
end;

procedure InOrder(e : Engine; f : Flit);
begin
  if FirstOfTwo(f.seq) then
    if rx[e].partial then
      ProtocolError(e);
    else
      rx[e].partial := true;
      rx[e].partial_upd := UpdOf(f.seq);
      rx[e].partial_gen := f.gen;
      rx[e].fresh := false;
    end;
  elsif SecondOfTwo(f.seq) then
    if !rx[e].partial then
      ProtocolError(e);
    else
      assert rx[e].partial_upd = UpdOf(f.seq) & rx[e].partial_gen = f.gen
        "slices of two updates joined";
      rx[e].partial := false;
      undefine rx[e].partial_upd;
      undefine rx[e].partial_gen;
      Apply(e, UpdOf(f.seq), f.gen);
    end;
  else
    if rx[e].partial then
      ProtocolError(e);
    else
      Apply(e, UpdOf(f.seq), f.gen);
    end;
  end;

  MarkTaken(Peer(e), f);
  rx[e].expected := Inc(rx[e].expected);
end;

procedure TakeData(e : Engine; f : Flit; nak_again : boolean);
var
  d : Distance;
begin
  if fo[e] = STOPPED | !rx[e].synced then
    return;
  end;

  d := Dist(rx[e].expected, f.seq);
  if d = 0 then
    InOrder(e, f);
    rx[e].gap_nak := false;
    PushAck(e, false, Dec(rx[e].expected));
  elsif d >= SEQ_MOD - WINDOW then
    PushAck(e, false, Dec(rx[e].expected));
  else
    if !rx[e].gap_nak | nak_again then
      PushAck(e, true, Dec(rx[e].expected));
      rx[e].gap_nak := true;
    end;
  end;
end;

procedure TakeSync(e : Engine; f : Flit);
begin
  if fo[e] = DRAIN then
    fo[e] := STOPPED;
  end;
  if fo[e] != NORMAL then
    return;
  end;

  if f.reset | rx[e].adopt_next then
    rx[e].expected := f.seq;
    rx[e].synced := true;
    rx[e].adopt_next := false;
    rx[e].partial := false;
    undefine rx[e].partial_upd;
    undefine rx[e].partial_gen;
    rx[e].gap_nak := false;
    rx[e].fresh := true;
  end;

  if f.reset then
    ClearMirror(e);
    StartExchange(e);
  end;

  tx[e].reply_valid := true;
  tx[e].reply_seq := rx[e].expected;
  tx[e].reply_xid := f.xid;
end;

-- ============================================================================
-- Resets and failover
-- ============================================================================

procedure CoreReset(e : Engine);
begin
  undefine tx[e].taken;
  tx[e].exchanging := true;
  tx[e].xid := 0;
  tx[e].reset_flag := true;
  tx[e].next := 0;
  tx[e].base := 0;
  tx[e].resend := 0;
  tx[e].gen := (tx[e].gen + 1) % GEN_MOD;
  tx[e].reply_valid := false;
  undefine tx[e].reply_seq;
  undefine tx[e].reply_xid;

  rx[e].expected := 0;
  rx[e].synced := false;
  rx[e].adopt_next := true;
  rx[e].partial := false;
  undefine rx[e].partial_upd;
  undefine rx[e].partial_gen;
  rx[e].gap_nak := false;
  rx[e].fresh := false;
  rx[e].mirror_ok := false;
  undefine rx[e].mirror_last;
  undefine rx[e].mirror_gen;

  fo[e] := NORMAL;
  dead[e] := false;
  held[e] := LONG_RESET;

  -- The peer's copies of this engine's flits died with the mirror.
  for i : Slot do
    if !isundefined(tx[Peer(e)].taken[i]) then
      tx[Peer(e)].taken[i] := true;
    end;
  end;
end;

procedure EndFailover(e : Engine);
begin
  fo[e] := NORMAL;
  ClearMirror(e);

  for i : Slot do
    if !isundefined(tx[e].taken[i]) then
      tx[e].taken[i] := true;
    end;
  end;
  Release(e, tx[e].next);
  tx[e].resend := tx[e].next;
  tx[e].reset_flag := true;

  -- Base has moved, so a SYNC_ACK to the old id must no longer match.
  tx[e].exchanging := false;
  StartExchange(e);

  rx[e].adopt_next := true;
  rx[e].synced := false;
  rx[e].partial := false;
  undefine rx[e].partial_upd;
  undefine rx[e].partial_gen;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "both engines out of reset, link trained"
begin
  for e : Engine do
    tx[e].gen := 0;
    CoreReset(e);
    tx[e].gen := 0;
    held[e] := false;
    link_up[e] := true;
    applied[e] := false;
  end;
  FlushLinks();
  quiet := false;
end;

-- ============================================================================
-- Sender rules
-- ============================================================================

ruleset e : Engine do

  rule "send new flit"
    (BOTH_WAYS | e = 0) & Active(e) & fo[e] = NORMAL & link_up[e] & !tx[e].exchanging
    & tx[e].resend = tx[e].next
    & Dist(tx[e].base, tx[e].next) < WINDOW
    & link[e].fill < FLIT_SLOTS
  ==>
  var
    f : Flit;
  begin
    StepBegin();
    undefine f;
    f.kind := DATA;
    f.seq := tx[e].next;
    f.gen := tx[e].gen;
    tx[e].taken[tx[e].next % WINDOW] := false;
    tx[e].next := Inc(tx[e].next);
    tx[e].resend := tx[e].next;
    PushFlit(e, f);
  end;

  rule "send flit again"
    Active(e) & fo[e] = NORMAL & link_up[e] & !tx[e].exchanging
    & tx[e].resend != tx[e].next
    & link[e].fill < FLIT_SLOTS
  ==>
  var
    f : Flit;
  begin
    StepBegin();
    undefine f;
    f.kind := DATA;
    f.seq := tx[e].resend;
    f.gen := tx[e].gen;
    tx[e].resend := Inc(tx[e].resend);
    PushFlit(e, f);
  end;

  rule "retransmit time-out"
    Active(e) & fo[e] = NORMAL & !tx[e].exchanging
    & tx[e].base != tx[e].next & tx[e].resend != tx[e].base
  ==>
  begin
    StepBegin();
    tx[e].resend := tx[e].base;
  end;

  rule "send SYNC"
    Active(e) & fo[e] = NORMAL & link_up[e] & tx[e].exchanging
    & link[e].fill < FLIT_SLOTS & !SyncQueued(e)
  ==>
  var
    f : Flit;
  begin
    StepBegin();
    undefine f;
    f.kind := SYNC;
    f.seq := tx[e].base;
    f.xid := tx[e].xid;
    f.reset := tx[e].reset_flag;
    PushFlit(e, f);
  end;

  rule "send SYNC_ACK"
    Active(e) & fo[e] = NORMAL & link_up[e] & tx[e].reply_valid
    & link[e].fill < FLIT_SLOTS
  ==>
  var
    f : Flit;
  begin
    StepBegin();
    undefine f;
    f.kind := SYNC_ACK;
    f.seq := tx[e].reply_seq;
    f.xid := tx[e].reply_xid;
    tx[e].reply_valid := false;
    undefine tx[e].reply_seq;
    undefine tx[e].reply_xid;
    PushFlit(e, f);
  end;

  rule "sender takes acknowledgement"
    Active(e) & link_up[e] & acks[Peer(e)].fill > 0
  ==>
  var
    a : Ack;
  begin
    StepBegin();
    a := acks[Peer(e)].entry[0];
    PopAck(Peer(e));
    TakeAck(e, a);
  end;

end;

-- ============================================================================
-- Receiver rules
-- ============================================================================

ruleset e : Engine; nak_again : boolean do

  rule "receiver takes flit"
    Active(e) & link_up[e] & link[Peer(e)].fill > 0
    & link[Peer(e)].entry[0].ahead = 0
    & acks[e].fill < ACK_SLOTS
    & (nak_again -> link[Peer(e)].entry[0].kind = DATA & rx[e].gap_nak)
  ==>
  var
    f : Flit;
  begin
    StepBegin();
    f := link[Peer(e)].entry[0];
    PopFlit(Peer(e));
    switch f.kind
    case DATA:
      TakeData(e, f, nak_again);
    case SYNC:
      TakeSync(e, f);
    case SYNC_ACK:
      if fo[e] = DRAIN then
        fo[e] := STOPPED;
      end;
      TakeSyncAck(e, f.seq, f.xid);
    else
      error "unexpected flit kind";
    end;
  end;

end;

-- ============================================================================
-- Link and engine events
-- ============================================================================

ruleset e : Engine do

  rule "flits and acknowledgements lost while link is down"
    (!link_up[e] | !Active(e)) & (link[Peer(e)].fill > 0 | acks[Peer(e)].fill > 0)
  ==>
  begin
    StepBegin();
    if link[Peer(e)].fill > 0 then
      PopFlit(Peer(e));
    else
      PopAck(Peer(e));
    end;
  end;

  rule "link up"
    !link_up[e]
  ==>
  begin
    StepBegin();
    link_up[e] := true;
    if !dead[e] then
      StartExchange(e);
    end;
  end;

  rule "core reset released"
    held[e] & link[e].fill = 0 & link[Peer(e)].fill = 0
    & acks[e].fill = 0 & acks[Peer(e)].fill = 0 & !tx[Peer(e)].reply_valid
  ==>
  begin
    StepBegin();
    held[e] := false;
  end;

  -- FAILOVER_END is written after the walk, long after the failed engine's
  -- last flit has arrived. Exchange ids would otherwise wrap within one
  -- link latency, which the small id range of the model makes possible.
  rule "failover end"
    FAILOVER & Active(e) & fo[e] != NORMAL
    & link[Peer(e)].fill = 0 & acks[Peer(e)].fill = 0
  ==>
  begin
    StepBegin();
    EndFailover(e);
  end;

  rule "drain time-out"
    FAILOVER & fo[e] = DRAIN & (link[Peer(e)].fill = 0 | !link_up[e])
  ==>
  begin
    StepBegin();
    fo[e] := STOPPED;
  end;

  rule "failed engine restarts"
    dead[e]
  ==>
  begin
    StepBegin();
    CoreReset(e);
  end;

end;

-- ============================================================================
-- Faults
-- ============================================================================

ruleset e : Engine do

  rule "flit lost or corrupted"
    !quiet & LOSS & link[e].fill > 0
  ==>
  begin
    StepBegin();
    PopFlit(e);
  end;

  rule "flit duplicated"
    !quiet & DUPLICATES & link[e].fill > 0 & link[e].fill < FLIT_SLOTS
  ==>
  var
    i : FlitFill;
  begin
    StepBegin();
    i := link[e].fill;
    while i > 1 do
      link[e].entry[i] := link[e].entry[i - 1];
      i := i - 1;
    end;
    link[e].entry[1] := link[e].entry[0];
    link[e].fill := link[e].fill + 1;
  end;

  rule "acknowledgement parity error"
    !quiet & acks[e].fill > 0
  ==>
  begin
    StepBegin();
    PopAck(e);
  end;

  rule "core reset"
    !quiet & RESETS & Active(e)
  ==>
  begin
    StepBegin();
    CoreReset(e);
  end;

  rule "peer fails"
    !quiet & FAILOVER & Active(e) & !dead[Peer(e)] & fo[e] = NORMAL
  ==>
  begin
    StepBegin();

    -- A failed engine's own state is never seen again, so it is cleared now
    -- to keep the search small. Its flits already on the link stay there.
    CoreReset(Peer(e));
    dead[Peer(e)] := true;
    held[Peer(e)] := false;
    fo[e] := DRAIN;
  end;

end;

rule "link down"
  !quiet & RETRAIN & (link_up[0] | link_up[1])
==>
begin
  StepBegin();
  link_up[0] := false;
  link_up[1] := false;
  FlushLinks();
end;

rule "faults stop"
  PROGRESS & !quiet
==>
begin
  StepBegin();
  quiet := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "window bounds"
  forall e : Engine do
    Dist(tx[e].base, tx[e].next) <= WINDOW
    & Dist(tx[e].base, tx[e].resend) <= Dist(tx[e].base, tx[e].next)
  end;

liveness "engine 0 to engine 1 makes progress"
  !PROGRESS | quiet & applied[0];

liveness "engine 1 to engine 0 makes progress"
  !PROGRESS | quiet & (BOTH_WAYS ? applied[1] : !tx[1].exchanging & fo[1] = NORMAL & Active(1));
