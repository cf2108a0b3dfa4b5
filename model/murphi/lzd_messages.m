-- -----------------------------------------------------------------------------
-- lzd_messages.m   Link messages: flits, credits, acks, replays
-- -----------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  FIFO_ENTRIES : 2;     -- flit FIFO, port register included
  WINDOW       : 2;     -- decoded flits that may stay unacknowledged
  SEQ_MOD      : 8;     -- sequence numbers modulo this
  PIPE_FLITS   : 3;     -- decoded flits held before the history write
  PEND_BYTES   : 6;     -- acknowledged bytes not yet written by the block

type
  seq_t     : 0..SEQ_MOD-1;
  count_t   : 0..FIFO_ENTRIES;
  byte_t    : 1..2;
  content_t : 0..2;     -- 0 for an empty flit, else its one byte
  kind_t    : enum { FLIT, ACK, REPLAY };

  message_t : record
    kind      : kind_t;
    seq       : seq_t;
    replay    : boolean;
    bytes     : content_t;
    with_flit : boolean;
  end;

  entry_t : record
    seq   : seq_t;
    bytes : content_t;
    acked : boolean;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- link layer and retry logic
  link_credits    : count_t;
  link_acked      : seq_t;
  link_next       : seq_t;
  link_top        : seq_t;
  link_replay     : boolean;
  link_last_good  : seq_t;
  link_bytes      : array [seq_t] of content_t;
  link_history    : array [0..1] of byte_t;
  link_history_count: 0..2;

  -- acknowledged bytes the block has not yet written, oldest first
  pend_count      : 0..PEND_BYTES;
  pend            : array [0..PEND_BYTES-1] of byte_t;

  -- transfer on the port, taken by the block before the next one
  link_busy       : boolean;
  link_message    : message_t;

  -- credit_return pulses not yet counted by the link
  credit_wire     : count_t;

  -- block
  enable          : boolean;
  running         : boolean;
  credits_out     : count_t;
  expected        : seq_t;
  acked           : seq_t;
  replay_pending  : boolean;
  fifo_count      : count_t;
  fifo            : array [0..FIFO_ENTRIES-1] of entry_t;
  pipe_count      : 0..PIPE_FLITS;
  pipe            : array [0..PIPE_FLITS-1] of entry_t;
  last_decoded    : seq_t;
  history         : array [0..1] of byte_t;
  history_count   : 0..2;

  -- once set, the link sends no new flit, and no replay or enable change happens
  calm            : boolean;

-- ---------------------------------------------------------------------------
-- Sequence arithmetic
-- ---------------------------------------------------------------------------

function next_seq(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function distance(low : seq_t; high : seq_t) : 0..SEQ_MOD-1;
begin
  return (high + SEQ_MOD - low) % SEQ_MOD;
end;

-- s lies in (low, high]
function within(s : seq_t; low : seq_t; high : seq_t) : boolean;
begin
  return distance(low, s) >= 1 & distance(low, s) <= distance(low, high);
end;

-- flits sent and not yet acknowledged
function outstanding() : 0..SEQ_MOD-1;
begin
  return (distance(link_acked, link_top) + SEQ_MOD - 1) % SEQ_MOD;
end;

function is_acked(s : seq_t) : boolean;
begin
  return !within(s, acked, (expected + SEQ_MOD - 1) % SEQ_MOD);
end;

function pipe_unacked() : 0..PIPE_FLITS;
var n : 0..PIPE_FLITS;
begin
  n := 0;
  for i : 0..PIPE_FLITS-1 do
    if i < pipe_count then
      if !pipe[i].acked then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- flit sent under a credit and not yet counted by the block
function flit_on_link() : 0..1;
begin
  if link_busy then
    if link_message.kind = FLIT then
      return 1;
    elsif link_message.kind = REPLAY then
      if link_message.with_flit then
        return 1;
      end;
    end;
  end;
  return 0;
end;

-- ---------------------------------------------------------------------------
-- Queue operations
-- ---------------------------------------------------------------------------

procedure link_push(m : message_t);
begin
  link_message := m;
  link_busy := true;
end;

procedure fifo_pop();
begin
  for i : 0..FIFO_ENTRIES-2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
end;

procedure pipe_pop();
begin
  for i : 0..PIPE_FLITS-2 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  undefine pipe[pipe_count - 1];
  pipe_count := pipe_count - 1;
end;

procedure pend_pop();
begin
  for i : 0..PEND_BYTES-2 do
    if i + 1 < pend_count then
      pend[i] := pend[i + 1];
    end;
  end;
  undefine pend[pend_count - 1];
  pend_count := pend_count - 1;
end;

-- ---------------------------------------------------------------------------
-- Block side of one transfer
-- ---------------------------------------------------------------------------

procedure receive_flit(m : message_t);
begin
  assert credits_out > 0 "NO_CREDIT: flit without an outstanding credit";
  credits_out := credits_out - 1;
  assert m.seq = expected & m.replay = replay_pending "BAD_SEQ: flit out of sequence";
  assert fifo_count < FIFO_ENTRIES "flit FIFO overflow";
  fifo[fifo_count].seq := m.seq;
  fifo[fifo_count].bytes := m.bytes;
  fifo[fifo_count].acked := false;
  fifo_count := fifo_count + 1;
  expected := next_seq(expected);
  replay_pending := false;
end;

procedure receive_ack(s : seq_t);
begin
  assert within(s, acked, (expected + SEQ_MOD - 1) % SEQ_MOD) "BAD_ACK: acknowledgement out of range";
  acked := s;
  for i : 0..PIPE_FLITS-1 do
    if i < pipe_count then
      if !pipe[i].acked & is_acked(pipe[i].seq) then
        pipe[i].acked := true;
      end;
    end;
  end;
end;

procedure receive_replay(with_flit : boolean);
var kept : 0..FIFO_ENTRIES;
var kept_pipe : 0..PIPE_FLITS;
begin
  -- squash FIFO entries after the acknowledged flit
  kept := 0;
  for i : 0..FIFO_ENTRIES-1 do
    if i < fifo_count then
      if is_acked(fifo[i].seq) then
        fifo[kept] := fifo[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i : 0..FIFO_ENTRIES-1 do
    if i >= kept then
      undefine fifo[i];
    end;
  end;
  fifo_count := kept;

  -- squash decoded flits after it
  kept_pipe := 0;
  for i : 0..PIPE_FLITS-1 do
    if i < pipe_count then
      if pipe[i].acked then
        pipe[kept_pipe] := pipe[i];
        kept_pipe := kept_pipe + 1;
      end;
    end;
  end;
  for i : 0..PIPE_FLITS-1 do
    if i >= kept_pipe then
      undefine pipe[i];
    end;
  end;
  pipe_count := kept_pipe;

  -- decode resumes after the last acknowledged flit
  if fifo_count = 0 then
    last_decoded := acked;
  end;

  -- a flit on the port in the replay cycle is dropped silently
  if with_flit then
    assert credits_out > 0 "NO_CREDIT: flit without an outstanding credit";
    credits_out := credits_out - 1;
  end;

  expected := next_seq(acked);
  replay_pending := true;
end;

-- ---------------------------------------------------------------------------
-- Rotation to a canonical sequence
-- ---------------------------------------------------------------------------

-- Every comparison above is modulo SEQ_MOD, so a state and its rotation by a
-- constant behave alike. The acknowledgement rule, the only one that moves
-- link_acked, ends by rotating it to SEQ_MOD-1. This keeps the 7 to 0 wrap in
-- every state and divides the state count by SEQ_MOD.
function rotated(s : seq_t; k : seq_t) : seq_t;
begin
  return (s + SEQ_MOD - k) % SEQ_MOD;
end;

procedure normalise();
var k : seq_t;
var bytes : array [seq_t] of content_t;
begin
  k := (link_acked + 1) % SEQ_MOD;
  if k != 0 then
    bytes := link_bytes;
    undefine link_bytes;
    for i : seq_t do
      if !isundefined(bytes[i]) then
        link_bytes[rotated(i, k)] := bytes[i];
      end;
    end;
    link_acked := rotated(link_acked, k);
    link_next := rotated(link_next, k);
    link_top := rotated(link_top, k);
    link_last_good := rotated(link_last_good, k);
    if link_busy then
      if link_message.kind != REPLAY then
        link_message.seq := rotated(link_message.seq, k);
      end;
    end;
    expected := rotated(expected, k);
    acked := rotated(acked, k);
    last_decoded := rotated(last_decoded, k);
    for i : 0..FIFO_ENTRIES-1 do
      if i < fifo_count then
        fifo[i].seq := rotated(fifo[i].seq, k);
      end;
    end;
    for i : 0..PIPE_FLITS-1 do
      if i < pipe_count then
        pipe[i].seq := rotated(pipe[i].seq, k);
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  link_credits := 0;
  link_acked := SEQ_MOD - 1;
  link_next := 0;
  link_top := 0;
  link_replay := false;
  link_last_good := SEQ_MOD - 1;
  undefine link_bytes;
  undefine link_history;
  link_history_count := 0;
  pend_count := 0;
  undefine pend;
  link_busy := false;
  undefine link_message;
  credit_wire := 0;
  enable := true;
  running := false;
  credits_out := 0;
  expected := 0;
  acked := SEQ_MOD - 1;
  replay_pending := false;
  fifo_count := 0;
  undefine fifo;
  pipe_count := 0;
  undefine pipe;
  last_decoded := SEQ_MOD - 1;
  history_count := 0;
  undefine history;
  calm := false;
end;

-- ---------------------------------------------------------------------------
-- Link layer
-- ---------------------------------------------------------------------------

-- new flits carry no byte or one byte; a resent flit repeats its bytes
ruleset b : content_t do
  rule "link sends flit"
    link_credits > 0 & !link_busy
    & (link_next != link_top | (!calm & outstanding() < SEQ_MOD / 2))
  ==>
  var m : message_t;
  begin
    if link_next = link_top then
      link_bytes[link_top] := b;
      link_top := next_seq(link_top);
    end;
    m.kind := FLIT;
    m.seq := link_next;
    m.replay := link_replay;
    m.bytes := link_bytes[link_next];
    undefine m.with_flit;
    link_push(m);
    link_credits := link_credits - 1;
    link_last_good := link_next;
    link_next := next_seq(link_next);
    link_replay := false;
  end;
end;

rule "link counts credit"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  assert link_credits < FIFO_ENTRIES "link holds more credits than FIFO entries";
  link_credits := link_credits + 1;
end;

-- ---------------------------------------------------------------------------
-- Retry logic
-- ---------------------------------------------------------------------------

ruleset s : seq_t do
  rule "retry logic acknowledges"
    within(s, link_acked, link_last_good) & !link_busy
  ==>
  var m : message_t;
  var walk : seq_t;
  begin
    walk := link_acked;
    while walk != s do
      walk := next_seq(walk);
      if link_bytes[walk] != 0 then
        assert pend_count < PEND_BYTES "pending byte bound too small";
        pend[pend_count] := link_bytes[walk];
        pend_count := pend_count + 1;
        if link_history_count >= 1 then
          link_history[0] := link_history[1];
        end;
        link_history[1] := link_bytes[walk];
        if link_history_count < 2 then
          link_history_count := link_history_count + 1;
        end;
      end;
      undefine link_bytes[walk];
    end;
    link_acked := s;
    m.kind := ACK;
    m.seq := s;
    undefine m.replay;
    undefine m.bytes;
    undefine m.with_flit;
    link_push(m);
    normalise();
  end;
end;

-- the flit sent in the replay cycle is lost, so the link resends from acked + 1
ruleset with_flit : boolean do
  rule "retry logic replays"
    !calm & !link_busy & (!with_flit | link_credits > 0)
  ==>
  var m : message_t;
  begin
    if with_flit then
      link_credits := link_credits - 1;
    end;
    link_next := next_seq(link_acked);
    link_last_good := link_acked;
    link_replay := true;
    m.kind := REPLAY;
    undefine m.seq;
    undefine m.replay;
    undefine m.bytes;
    m.with_flit := with_flit;
    link_push(m);
  end;
end;

-- ---------------------------------------------------------------------------
-- Block
-- ---------------------------------------------------------------------------

rule "block takes transfer"
  link_busy
==>
var m : message_t;
begin
  m := link_message;
  link_busy := false;
  undefine link_message;
  switch m.kind
  case FLIT:
    receive_flit(m);
  case ACK:
    receive_ack(m.seq);
  case REPLAY:
    receive_replay(m.with_flit);
  end;
end;

rule "block returns credit"
  running & FIFO_ENTRIES - fifo_count > credits_out
  & pipe_unacked() < WINDOW & credit_wire = 0
==>
begin
  credits_out := credits_out + 1;
  credit_wire := credit_wire + 1;
end;

rule "block decodes flit"
  fifo_count > 0 & pipe_unacked() < WINDOW & pipe_count < PIPE_FLITS
==>
begin
  assert fifo[0].seq = next_seq(last_decoded) "flits decoded out of order";
  last_decoded := fifo[0].seq;
  pipe[pipe_count].seq := fifo[0].seq;
  pipe[pipe_count].bytes := fifo[0].bytes;
  pipe[pipe_count].acked := is_acked(fifo[0].seq);
  pipe_count := pipe_count + 1;
  fifo_pop();
end;

rule "block writes history"
  pipe_count > 0 & pipe[0].acked
==>
begin
  if pipe[0].bytes != 0 then
    assert pend_count > 0 "block writes a byte the link has not acknowledged";
    assert pend[0] = pipe[0].bytes "history differs from the link";
    pend_pop();
    if history_count >= 1 then
      history[0] := history[1];
    end;
    history[1] := pipe[0].bytes;
    if history_count < 2 then
      history_count := history_count + 1;
    end;
  end;
  pipe_pop();
end;

-- ---------------------------------------------------------------------------
-- Enable
-- ---------------------------------------------------------------------------

rule "enable falls"
  !calm & enable
==>
begin
  enable := false;
  running := false;
end;

rule "enable rises"
  !calm & !enable
==>
begin
  enable := true;
end;

rule "core starts running when empty"
  enable & !running & fifo_count = 0 & pipe_count = 0
==>
begin
  running := true;
end;

rule "traffic settles"
  !calm
==>
begin
  calm := true;
  enable := true;
end;

-- the settled link has nothing left to do
rule "settled link idles"
  calm & !link_busy & credit_wire = 0 & link_next = link_top
  & link_top = next_seq(link_acked) & fifo_count = 0 & pipe_count = 0
==>
begin
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "credits never exceed free entries"
  credits_out + fifo_count <= FIFO_ENTRIES;

invariant "link credits match the block count"
  link_credits + credit_wire + flit_on_link() = credits_out;

invariant "decoded unacknowledged flits within the window"
  pipe_unacked() <= WINDOW;

invariant "unacknowledged flits at the block within the window and FIFO"
  distance(acked, expected) <= WINDOW + FIFO_ENTRIES + 1;

invariant "histories agree once every acknowledged byte is written"
  pend_count > 0
  | (history_count = link_history_count
     & (history_count < 1 | history[1] = link_history[1])
     & (history_count < 2 | history[0] = link_history[0]));

liveness "traffic drains with all credits back"
  calm & running & !link_busy & credit_wire = 0
  & fifo_count = 0 & pipe_count = 0 & pend_count = 0
  & link_top = next_seq(link_acked) & link_next = link_top
  & link_credits = FIFO_ENTRIES;
