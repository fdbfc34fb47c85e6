-- ============================================================================
-- sender_pipeline.m : sender replay buffer and output pipeline
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SEQ_MOD    : 4;
  WINDOW     : 2;
  GAP_READY  : 2;
  GAP_CYCLES : 4;

  -- Progress is proved only where this is set, because the proof takes
  -- far longer than the search.
  PROGRESS   : false;

-- ============================================================================
-- Types
-- ============================================================================

type
  Seq      : 0..SEQ_MOD-1;
  Slot     : 0..WINDOW-1;
  Gap      : 0..GAP_READY;
  Spacing  : 0..GAP_CYCLES;

  FlitKind : enum { DATA, SYNC, SYNC_ACK };
  UpdKind  : enum { NO_UPDATE, POSTED, CONTEXT };
  AckKind  : enum { NO_ACK, ACK, NAK, TIME_OUT };
  LinkKind : enum { STALL, TAKE, TAKE_LOST };
  SyncKind : enum { NO_SYNC, START, DONE, REPLY, TIMER };

  -- acknowledgement input with its offset from base folded in
  AckChoice  : 0..2*WINDOW+3;

  Flit : record
    kind   : FlitKind;
    seq    : Seq;
    filter : boolean;
  end;

  Word : record
    seq    : Seq;
    filter : boolean;
  end;

  SkidEntry : record
    valid : boolean;
    stale : boolean;
    flit  : Flit;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- sequence registers
  base_q        : Seq;
  next_q        : Seq;
  resend_q      : Seq;
  outstanding_q : Seq;
  resend_left_q : Seq;

  -- exchange
  exchanging_q    : boolean;
  sync_sent_q     : boolean;
  sync_timer_zero : boolean;
  reply_pending_q : boolean;

  -- update stage
  stage_valid_q  : boolean;
  stage_filter_q : boolean;
  stage_left_q   : 0..1;

  -- replay buffer and its read port
  bank      : array [Slot] of Word;
  read_word : Word;

  -- pipe stage
  pipe_valid_q  : boolean;
  pipe_resend_q : boolean;
  pipe_filter_q : boolean;
  pipe_flit_q   : Flit;
  rewind_q      : boolean;

  -- skid entries, 0 is the head
  skid : array [0..1] of SkidEntry;

  -- output register
  ltx_valid_q  : boolean;
  ltx_flit     : Flit;
  gap_q        : Gap;

  -- checker
  wire_next     : Seq;
  target_valid  : boolean;
  target        : Seq;
  grace         : boolean;
  grace_seq  : Seq;
  peer_expected : Seq;
  sync_on_wire  : boolean;
  filter_age    : Spacing;
  moved         : boolean;

-- ============================================================================
-- Arithmetic
-- ============================================================================

function Dist(first : Seq; second : Seq) : Seq;
begin
  return (second + SEQ_MOD - first) % SEQ_MOD;
end;


function AckOf(c : AckChoice) : AckKind;
begin
  if c = 0 then
    return NO_ACK;
  elsif c = 1 then
    return TIME_OUT;
  elsif c <= WINDOW + 2 then
    return ACK;
  else
    return NAK;
  end;
end;

function AckOffset(c : AckChoice) : 0..WINDOW;
begin
  if c < 2 then
    return 0;
  elsif c <= WINDOW + 2 then
    return c - 2;
  else
    return c - WINDOW - 3;
  end;
end;

-- Sequence numbers are kept relative to base, which removes states that
-- differ only by a rotation of the numbering. Bank slots rotate with them.
function Shift(s : Seq; d : Seq) : Seq;
begin
  return (s + SEQ_MOD - d) % SEQ_MOD;
end;

procedure ShiftFlit(var f : Flit; d : Seq);
begin
  if !isundefined(f.seq) then
    f.seq := Shift(f.seq, d);
  end;
end;

procedure Rotate(d : Seq);
var
  old : array [Slot] of Word;
begin
  old := bank;
  for i : Slot do
    bank[i] := old[(i + d) % WINDOW];
    if !isundefined(bank[i].seq) then
      bank[i].seq := Shift(bank[i].seq, d);
    end;
  end;
  if !isundefined(read_word.seq) then
    read_word.seq := Shift(read_word.seq, d);
  end;
  ShiftFlit(pipe_flit_q, d);
  ShiftFlit(skid[0].flit, d);
  ShiftFlit(skid[1].flit, d);
  ShiftFlit(ltx_flit, d);

  base_q := Shift(base_q, d);
  next_q := Shift(next_q, d);
  resend_q := Shift(resend_q, d);
  wire_next := Shift(wire_next, d);
  peer_expected := Shift(peer_expected, d);
  if target_valid then
    target := Shift(target, d);
  end;
  if grace then
    grace_seq := Shift(grace_seq, d);
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after core reset, link trained"
begin
  base_q := 0;
  next_q := 0;
  resend_q := 0;
  outstanding_q := 0;
  resend_left_q := 0;

  exchanging_q := true;
  sync_sent_q := false;
  sync_timer_zero := true;
  reply_pending_q := false;

  stage_valid_q := false;
  undefine stage_filter_q;
  undefine stage_left_q;

  undefine bank;
  undefine read_word;

  pipe_valid_q := false;
  pipe_resend_q := false;
  pipe_filter_q := false;
  undefine pipe_flit_q;
  rewind_q := false;

  for k : 0..1 do
    skid[k].valid := false;
    skid[k].stale := false;
    undefine skid[k].flit;
  end;

  ltx_valid_q := false;
  undefine ltx_flit;
  gap_q := GAP_READY;

  wire_next := 0;
  target_valid := false;
  undefine target;
  grace := false;
  undefine grace_seq;
  peer_expected := 0;
  sync_on_wire := false;
  filter_age := GAP_CYCLES;
  moved := false;
end;

-- ============================================================================
-- One core_clk cycle
-- ============================================================================

ruleset
  link_in     : LinkKind;
  ack_choice  : AckChoice;
  upd_in      : UpdKind;
  sync_in     : SyncKind
do
  rule "cycle"
    -- acknowledgements cover only what the peer has received in order
    (AckOf(ack_choice) = ACK | AckOf(ack_choice) = NAK
      -> AckOffset(ack_choice) <= Dist(base_q, peer_expected))
    & (AckOf(ack_choice) = ACK -> AckOffset(ack_choice) > 0)
    & (AckOf(ack_choice) = TIME_OUT -> outstanding_q != 0)
    & (sync_in = DONE -> sync_on_wire & exchanging_q)
    & (sync_in = TIMER -> !sync_timer_zero)
    & (link_in != STALL -> ltx_valid_q)
    & (link_in = TAKE_LOST -> ltx_flit.kind = DATA)
    & (upd_in != NO_UPDATE -> !stage_valid_q | stage_left_q = 0)
  ==>
  var
    -- acknowledgement evaluation
    ack_seq          : Seq;
    ack_target       : Seq;
    ack_dist         : Seq;
    ack_left         : Seq;
    ack_ok           : boolean;
    nak_ok           : boolean;
    exchange_start   : boolean;
    sync_done        : boolean;
    sync_seq         : Seq;
    sync_dist        : Seq;
    sync_left        : Seq;
    sync_move        : boolean;
    take_sync        : boolean;
    base_new         : Seq;
    left_after       : Seq;
    base_moves       : boolean;
    timeout_fire     : boolean;
    resend_left_step : Seq;
    resend_lag       : boolean;
    resend_rewind    : boolean;

    -- issue
    credit_ok     : boolean;
    issue_ack     : boolean;
    issue_sync    : boolean;
    data_turn     : boolean;
    resend_active : boolean;
    window_open   : boolean;
    issue_resend  : boolean;
    issue_new     : boolean;
    built_flit    : Flit;
    stage_last    : boolean;
    upd_ready     : boolean;
    stage_load    : boolean;
    access_seq    : Seq;

    -- pipe, skid and output
    read_flit      : Flit;
    pipe_flit      : Flit;
    pipe_data      : boolean;
    pipe_ack       : boolean;
    flush          : boolean;
    pipe_stale     : boolean;
    skid_stale     : array [0..1] of boolean;
    head_from_skid : boolean;
    head_valid     : boolean;
    head_stale     : boolean;
    head_paced     : boolean;
    head_flit      : Flit;
    ltx_take       : boolean;
    filter_block   : boolean;
    head_go        : boolean;
    out_load       : boolean;
    head_pop       : boolean;
    skid_pop       : boolean;
    pipe_push      : boolean;
    kept0          : boolean;
    kept1          : boolean;
    load0          : boolean;
    load0_shift    : boolean;
    load1          : boolean;
    next_skid      : array [0..1] of SkidEntry;
    taken          : Flit;
    taken_valid    : boolean;
  begin
    -- ========================================================================
    -- Acknowledgement and SYNC_ACK evaluation
    -- ========================================================================

    ack_seq    := (base_q + SEQ_MOD - 1 + AckOffset(ack_choice)) % SEQ_MOD;
    ack_target := (ack_seq + 1) % SEQ_MOD;
    ack_dist   := Dist(base_q, ack_target);
    ack_left   := Dist(ack_target, next_q);
    ack_ok     := (AckOf(ack_choice) = ACK | AckOf(ack_choice) = NAK) & ack_dist <= outstanding_q;
    nak_ok     := ack_ok & AckOf(ack_choice) = NAK;

    exchange_start := sync_in = START;
    sync_done      := sync_in = DONE & exchanging_q & sync_sent_q & !exchange_start;
    sync_seq       := peer_expected;
    sync_dist      := Dist(base_q, sync_seq);
    sync_left      := Dist(sync_seq, next_q);
    sync_move      := sync_done & sync_dist <= outstanding_q;

    take_sync  := sync_move & !(ack_ok & ack_left < sync_left);
    base_new   := take_sync ? sync_seq : (ack_ok ? ack_target : base_q);
    left_after := take_sync ? sync_left : (ack_ok ? ack_left : outstanding_q);
    base_moves := (ack_ok & ack_target != base_q) | (sync_move & sync_seq != base_q);

    timeout_fire := outstanding_q != 0 & !base_moves & AckOf(ack_choice) = TIME_OUT;

    -- ========================================================================
    -- Issue
    -- ========================================================================

    credit_ok     := !skid[1].valid & !(skid[0].valid & pipe_valid_q);
    issue_ack     := credit_ok & reply_pending_q;
    issue_sync    := credit_ok & !reply_pending_q & exchanging_q & !exchange_start
                     & !sync_done & sync_timer_zero;
    data_turn     := credit_ok & !reply_pending_q & !exchanging_q & !exchange_start;
    resend_active := resend_left_q != 0;
    window_open   := outstanding_q < WINDOW;
    issue_resend  := data_turn & resend_active;
    issue_new     := data_turn & !resend_active & stage_valid_q & window_open;

    resend_left_step := (resend_left_q + SEQ_MOD - (issue_resend ? 1 : 0)) % SEQ_MOD;
    resend_lag       := ack_ok & resend_left_step > ack_left;
    resend_rewind    := sync_done | nak_ok | timeout_fire | resend_lag;

    undefine built_flit;
    if issue_ack then
      built_flit.kind := SYNC_ACK;
      built_flit.filter := false;
    elsif exchanging_q then
      built_flit.kind := SYNC;
      built_flit.filter := false;
    elsif issue_new then
      built_flit.kind := DATA;
      built_flit.seq := next_q;
      built_flit.filter := stage_filter_q;
    end;

    stage_last := stage_valid_q & stage_left_q = 0;
    upd_ready  := !stage_valid_q | (issue_new & stage_last);
    stage_load := upd_in != NO_UPDATE & upd_ready;

    -- ========================================================================
    -- Pipe head and skid
    -- ========================================================================

    read_flit.kind := DATA;
    if pipe_resend_q then
      assert !isundefined(read_word.seq) "resend read data is not valid";
      read_flit.seq := read_word.seq;
      read_flit.filter := read_word.filter;
    else
      undefine read_flit.seq;
      undefine read_flit.filter;
    end;

    pipe_flit := pipe_resend_q ? read_flit : pipe_flit_q;
    pipe_data := pipe_resend_q | (pipe_valid_q & pipe_flit_q.kind = DATA);
    pipe_ack  := !pipe_resend_q & pipe_valid_q & pipe_flit_q.kind = SYNC_ACK;

    flush      := exchange_start | sync_done;
    pipe_stale := (flush & !pipe_ack) | (rewind_q & pipe_data);

    for k : 0..1 do
      skid_stale[k] := skid[k].stale;
      if skid[k].valid then
        skid_stale[k] := skid[k].stale
                         | (flush & skid[k].flit.kind != SYNC_ACK)
                         | (rewind_q & skid[k].flit.kind = DATA);
      end;
    end;

    head_from_skid := skid[0].valid;
    head_valid     := skid[0].valid | pipe_valid_q;
    head_stale     := head_from_skid ? skid_stale[0] : pipe_stale;
    head_flit      := head_from_skid ? skid[0].flit : pipe_flit;
    head_paced     := head_from_skid ? skid[0].flit.filter : (pipe_resend_q | pipe_filter_q);

    ltx_take     := ltx_valid_q & link_in != STALL;
    filter_block := (ltx_valid_q & ltx_flit.filter) | gap_q < GAP_READY;
    head_go      := head_valid & !head_stale & !(head_paced & filter_block);
    out_load     := (!ltx_valid_q | ltx_take) & head_go;
    head_pop     := head_valid & (head_stale | out_load);

    skid_pop    := head_from_skid & head_pop;
    pipe_push   := pipe_valid_q & !pipe_stale & !(!head_from_skid & head_pop);
    kept0       := skid_pop ? skid[1].valid : skid[0].valid;
    kept1       := !skid_pop & skid[1].valid;
    load0_shift := skid_pop & skid[1].valid;
    load0       := load0_shift | (pipe_push & !kept0);
    load1       := pipe_push & kept0;

    assert !(pipe_push & kept1) "skid entries overrun";
    assert !(out_load & head_flit.kind = DATA) | (!exchanging_q & !exchange_start)
      "data flit loaded during an exchange";

    -- ========================================================================
    -- Wire checks
    -- ========================================================================

    taken_valid := ltx_take;
    taken := ltx_flit;

    if taken_valid & taken.kind = DATA then
      if target_valid then
        -- The flit held in the output register at the rewind still leaves
        -- first, and may itself be the resend point.
        if grace & taken.seq = grace_seq then
          grace := false;
          undefine grace_seq;
        else
          assert taken.seq = target "data flit sent ahead of the resend point";
          target_valid := false;
          undefine target;
          grace := false;
          undefine grace_seq;
        end;
      else
        assert taken.seq = wire_next "data flit skipped or repeated";
      end;
      wire_next := (taken.seq + 1) % SEQ_MOD;

      if link_in = TAKE & taken.seq = peer_expected then
        peer_expected := (peer_expected + 1) % SEQ_MOD;
      end;
    end;

    if taken_valid & taken.kind = SYNC then
      sync_on_wire := true;
    end;

    if taken_valid & taken.filter then
      assert filter_age = GAP_CYCLES "posted or retire flits closer than the filter gap";
      filter_age := 1;
    elsif filter_age < GAP_CYCLES then
      filter_age := filter_age + 1;
    end;

    -- ========================================================================
    -- Register updates
    -- ========================================================================

    -- skid entries
    next_skid[0].valid := kept0 | pipe_push;
    next_skid[1].valid := kept1 | (pipe_push & kept0);
    next_skid[0].stale := load0_shift ? skid_stale[1] : (load0 ? false : skid_stale[0]);
    next_skid[1].stale := load1 ? false : skid_stale[1];
    next_skid[0].flit := load0 ? (load0_shift ? skid[1].flit : pipe_flit) : skid[0].flit;
    next_skid[1].flit := load1 ? pipe_flit : skid[1].flit;
    for k : 0..1 do
      if !next_skid[k].valid then
        next_skid[k].stale := false;
        undefine next_skid[k].flit;
      end;
    end;

    -- output register
    if out_load then
      ltx_flit := head_flit;
    elsif ltx_take then
      undefine ltx_flit;
    end;
    ltx_valid_q := out_load | (ltx_valid_q & !ltx_take);
    if ltx_take & taken.filter then
      gap_q := 0;
    elsif gap_q != GAP_READY then
      gap_q := gap_q + 1;
    end;

    -- replay buffer read and write
    -- A write returns the old word, which nothing uses.
    access_seq := resend_active ? resend_q : next_q;
    if issue_resend then
      read_word := bank[access_seq % WINDOW];
    else
      undefine read_word;
    end;
    if issue_new then
      if !isundefined(bank[next_q % WINDOW].seq) then
        assert Dist(base_q, bank[next_q % WINDOW].seq)
               >= Dist(base_q, next_q)
          "replay entry overwritten before it was acknowledged";
      end;
      bank[next_q % WINDOW].seq := next_q;
      bank[next_q % WINDOW].filter := stage_filter_q;
    end;

    -- pipe stage
    pipe_valid_q := issue_ack | issue_sync | issue_new | issue_resend;
    pipe_resend_q := issue_resend;
    pipe_filter_q := issue_new & stage_filter_q;
    if issue_ack | issue_sync | issue_new then
      pipe_flit_q := built_flit;
    else
      undefine pipe_flit_q;
    end;
    rewind_q := resend_rewind;
    skid := next_skid;

    -- checker view of the rewind
    if resend_rewind then
      target_valid := true;
      target := base_new;
      grace := ltx_valid_q & ltx_flit.kind = DATA;
      if grace then
        grace_seq := ltx_flit.seq;
      else
        undefine grace_seq;
      end;
    end;

    -- Released words keep their contents in the macro. They are dropped
    -- here, so that a read of one fails the read check.
    while base_q != base_new do
      undefine bank[base_q % WINDOW];
      base_q := (base_q + 1) % SEQ_MOD;
    end;

    -- sequence registers
    base_q := base_new;
    next_q := (next_q + (issue_new ? 1 : 0)) % SEQ_MOD;
    if resend_rewind then
      resend_q := base_new;
      resend_left_q := (left_after + (issue_new ? 1 : 0)) % SEQ_MOD;
    else
      resend_q := (resend_q + (issue_resend | issue_new ? 1 : 0)) % SEQ_MOD;
      resend_left_q := resend_left_step;
    end;
    outstanding_q := (left_after + (issue_new ? 1 : 0)) % SEQ_MOD;

    -- exchange
    if exchange_start then
      exchanging_q := true;
      sync_sent_q := false;
      sync_timer_zero := true;
      sync_on_wire := false;
    else
      if sync_done then
        exchanging_q := false;
      end;
      if issue_sync then
        sync_sent_q := true;
        sync_timer_zero := false;
      elsif sync_in = TIMER then
        sync_timer_zero := true;
      end;
    end;
    if sync_in = REPLY then
      reply_pending_q := true;
    elsif issue_ack then
      reply_pending_q := false;
    end;

    moved := PROGRESS & base_q != 0;
    Rotate(base_q);

    -- update stage
    if stage_load then
      stage_valid_q := true;
      stage_filter_q := upd_in = POSTED;
      stage_left_q := upd_in = CONTEXT ? 1 : 0;
    elsif issue_new & stage_last then
      stage_valid_q := false;
      undefine stage_filter_q;
      undefine stage_left_q;
    elsif issue_new then
      stage_left_q := stage_left_q - 1;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "outstanding is next - base"
  outstanding_q = Dist(base_q, next_q) & outstanding_q <= WINDOW;

invariant "resend lies from base to next"
  resend_left_q = Dist(resend_q, next_q) & resend_left_q <= outstanding_q;

liveness "base moves or nothing is outstanding"
  !PROGRESS | moved | outstanding_q = 0 & !exchanging_q;
