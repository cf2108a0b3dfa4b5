-- -----------------------------------------------------------------------------
-- lzd_rollback.m   Rollback pipeline, one rule per core_clk cycle
-- -----------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  ENTRIES   : 2;        -- port register and flit FIFO together
  WINDOW    : 2;        -- checkpoint entries, decoded flits unacknowledged
  SEQ_MOD   : 16;       -- sequence numbers modulo this
  POS_MOD   : 64;       -- output positions modulo this
  MAX_LEN   : 3;        -- output bytes of one flit
  WIN_BYTES : 2;        -- output bytes of one window
  PIECES    : 2;        -- decoded pieces waiting for the window scheduler
  LINK_AHEAD: 4;        -- flits the link sends ahead of its acknowledgements

type
  seq_t    : 0..SEQ_MOD-1;
  pos_t    : 0..POS_MOD-1;
  len_t    : 0..MAX_LEN;
  step_t   : 0..LINK_AHEAD;

  flit_t : record
    seq    : seq_t;
    replay : boolean;
    len    : len_t;
  end;

  entry_t : record
    seq : seq_t;
    len : len_t;
  end;

  piece_t : record
    seq : seq_t;
    pos : pos_t;
    len : 1..MAX_LEN;
  end;

  window_t : record
    valid : boolean;
    pos   : pos_t;
    count : 1..WIN_BYTES;
    seq_a : seq_t;
    seq_b : seq_t;
    split : 1..WIN_BYTES;
  end;

  checkpoint_t : record
    valid : boolean;
    pos   : pos_t;
    owner : seq_t;      -- model only, the flit that wrote the entry
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- link layer and retry logic
  link_credits   : 0..ENTRIES;
  link_acked     : seq_t;
  link_next      : seq_t;
  link_top       : seq_t;
  link_last_good : seq_t;
  link_replay    : boolean;
  link_len       : array [seq_t] of len_t;

  -- end position of each flit in the output stream, model only
  ghost_end      : array [seq_t] of pos_t;

  -- port registers
  in_valid       : boolean;
  in_flit        : flit_t;
  ack_valid      : boolean;
  ack_seq        : seq_t;
  replay_now     : boolean;

  -- ingress
  credit_return  : boolean;
  credits_out    : 0..ENTRIES;
  expected       : seq_t;
  replay_pending : boolean;
  fifo_count     : 0..ENTRIES;
  fifo           : array [0..ENTRIES-1] of entry_t;

  -- rollback unit
  acked          : seq_t;
  committed      : pos_t;
  checkpoint     : array [0..WINDOW-1] of checkpoint_t;

  -- decode stage
  dec_seq        : seq_t;
  dec_pos        : pos_t;

  -- window scheduler and back end (AGEN to FWD merged into one stage)
  piece_count    : 0..PIECES;
  pieces         : array [0..PIECES-1] of piece_t;
  win            : window_t;
  mid            : window_t;
  out            : window_t;

  -- once set, the link sends no new flit and no replay or reset happens
  calm           : boolean;

-- ---------------------------------------------------------------------------
-- Sequence and position arithmetic
-- ---------------------------------------------------------------------------

function next_seq(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function prev_seq(s : seq_t) : seq_t;
begin
  return (s + SEQ_MOD - 1) % SEQ_MOD;
end;

function distance(low : seq_t; high : seq_t) : seq_t;
begin
  return (high + SEQ_MOD - low) % SEQ_MOD;
end;

-- s is later than a, compared as the hardware does within half the space
function after(s : seq_t; a : seq_t) : boolean;
begin
  return distance(a, s) >= 1 & distance(a, s) < SEQ_MOD / 2;
end;

-- s lies in (low, high]
function within(s : seq_t; low : seq_t; high : seq_t) : boolean;
begin
  return distance(low, s) >= 1 & distance(low, s) <= distance(low, high);
end;

function add_pos(p : pos_t; n : 0..MAX_LEN * 2) : pos_t;
begin
  return (p + n) % POS_MOD;
end;

-- positions are kept relative to the history write pointer, which is 0
function signed(p : pos_t) : -POS_MOD/2..POS_MOD/2-1;
begin
  if p >= POS_MOD / 2 then
    return p - POS_MOD;
  end;
  return p;
end;

function unacked_decoded() : 0..SEQ_MOD-1;
begin
  if after(dec_seq, acked) then
    return distance(acked, dec_seq);
  end;
  return 0;
end;

function link_outstanding() : seq_t;
begin
  return distance(link_acked, link_top) - 1;
end;

-- ---------------------------------------------------------------------------
-- Model-only housekeeping
-- ---------------------------------------------------------------------------

-- Keep ghost ends only from the oldest flit the block still refers to,
-- so that stale values do not multiply the states.
procedure trim_ghosts();
var oldest : seq_t;
var back : seq_t;
begin
  oldest := prev_seq(acked);
  back := distance(oldest, link_top);
  if distance(prev_seq(dec_seq), link_top) > back then
    oldest := prev_seq(dec_seq);
    back := distance(oldest, link_top);
  end;
  for i : 0..PIECES-1 do
    if i < piece_count then
      if distance(prev_seq(pieces[i].seq), link_top) > back then
        oldest := prev_seq(pieces[i].seq);
        back := distance(oldest, link_top);
      end;
    end;
  end;
  if win.valid then
    if distance(prev_seq(win.seq_a), link_top) > back then
      oldest := prev_seq(win.seq_a);
      back := distance(oldest, link_top);
    end;
  end;
  if mid.valid then
    if distance(prev_seq(mid.seq_a), link_top) > back then
      oldest := prev_seq(mid.seq_a);
      back := distance(oldest, link_top);
    end;
  end;
  if out.valid then
    if distance(prev_seq(out.seq_a), link_top) > back then
      oldest := prev_seq(out.seq_a);
      back := distance(oldest, link_top);
    end;
  end;
  for s : seq_t do
    if !within(s, prev_seq(oldest), prev_seq(link_top)) then
      undefine ghost_end[s];
    end;
  end;
end;

-- Every comparison is modulo SEQ_MOD and every position is relative, so a
-- state rotated by a constant behaves alike. The sequence rotation is a
-- multiple of WINDOW to keep the checkpoint index, and positions are
-- rotated so that the history write pointer is 0.
procedure rotate(k : seq_t; shift : pos_t);
var lengths : array [seq_t] of len_t;
var ends : array [seq_t] of pos_t;
begin
  lengths := link_len;
  ends := ghost_end;
  undefine link_len;
  undefine ghost_end;
  for s : seq_t do
    if !isundefined(lengths[s]) then
      link_len[(s + SEQ_MOD - k) % SEQ_MOD] := lengths[s];
    end;
    if !isundefined(ends[s]) then
      ghost_end[(s + SEQ_MOD - k) % SEQ_MOD] := (ends[s] + POS_MOD - shift) % POS_MOD;
    end;
  end;

  link_acked := (link_acked + SEQ_MOD - k) % SEQ_MOD;
  link_next := (link_next + SEQ_MOD - k) % SEQ_MOD;
  link_top := (link_top + SEQ_MOD - k) % SEQ_MOD;
  link_last_good := (link_last_good + SEQ_MOD - k) % SEQ_MOD;
  if in_valid then
    in_flit.seq := (in_flit.seq + SEQ_MOD - k) % SEQ_MOD;
  end;
  if ack_valid then
    ack_seq := (ack_seq + SEQ_MOD - k) % SEQ_MOD;
  end;
  expected := (expected + SEQ_MOD - k) % SEQ_MOD;
  for i : 0..ENTRIES-1 do
    if i < fifo_count then
      fifo[i].seq := (fifo[i].seq + SEQ_MOD - k) % SEQ_MOD;
    end;
  end;
  acked := (acked + SEQ_MOD - k) % SEQ_MOD;
  committed := (committed + POS_MOD - shift) % POS_MOD;
  for i : 0..WINDOW-1 do
    if checkpoint[i].valid then
      checkpoint[i].owner := (checkpoint[i].owner + SEQ_MOD - k) % SEQ_MOD;
      checkpoint[i].pos := (checkpoint[i].pos + POS_MOD - shift) % POS_MOD;
    end;
  end;
  dec_seq := (dec_seq + SEQ_MOD - k) % SEQ_MOD;
  dec_pos := (dec_pos + POS_MOD - shift) % POS_MOD;
  for i : 0..PIECES-1 do
    if i < piece_count then
      pieces[i].seq := (pieces[i].seq + SEQ_MOD - k) % SEQ_MOD;
      pieces[i].pos := (pieces[i].pos + POS_MOD - shift) % POS_MOD;
    end;
  end;
  if win.valid then
    win.seq_a := (win.seq_a + SEQ_MOD - k) % SEQ_MOD;
    win.seq_b := (win.seq_b + SEQ_MOD - k) % SEQ_MOD;
    win.pos := (win.pos + POS_MOD - shift) % POS_MOD;
  end;
  if mid.valid then
    mid.seq_a := (mid.seq_a + SEQ_MOD - k) % SEQ_MOD;
    mid.seq_b := (mid.seq_b + SEQ_MOD - k) % SEQ_MOD;
    mid.pos := (mid.pos + POS_MOD - shift) % POS_MOD;
  end;
  if out.valid then
    out.seq_a := (out.seq_a + SEQ_MOD - k) % SEQ_MOD;
    out.seq_b := (out.seq_b + SEQ_MOD - k) % SEQ_MOD;
    out.pos := (out.pos + POS_MOD - shift) % POS_MOD;
  end;
end;

procedure clear_window(var w : window_t);
begin
  undefine w;
  w.valid := false;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

-- The checkpoint data is not reset, so its positions start undefined and any
-- read of an entry that DEC has not written is an error of the checker.
procedure core_reset();
begin
  link_credits := 0;
  link_acked := SEQ_MOD - 1;
  link_next := 0;
  link_top := 0;
  link_last_good := SEQ_MOD - 1;
  link_replay := false;
  undefine link_len;
  undefine ghost_end;
  ghost_end[SEQ_MOD - 1] := 0;

  in_valid := false;
  undefine in_flit;
  ack_valid := false;
  undefine ack_seq;
  replay_now := false;

  credit_return := false;
  credits_out := 0;
  expected := 0;
  replay_pending := false;
  fifo_count := 0;
  undefine fifo;

  acked := SEQ_MOD - 1;
  committed := 0;
  for i : 0..WINDOW-1 do
    undefine checkpoint[i];
    checkpoint[i].valid := false;
  end;

  dec_seq := SEQ_MOD - 1;
  dec_pos := 0;

  piece_count := 0;
  undefine pieces;
  clear_window(win);
  clear_window(mid);
  clear_window(out);
end;

startstate "reset"
begin
  core_reset();
  calm := false;
end;

-- ---------------------------------------------------------------------------
-- One core_clk cycle
-- ---------------------------------------------------------------------------

-- The inputs of the link for the next edge are the rule parameters: a flit
-- (new ones with len output bytes), an acknowledgement of link_acked +
-- ack_step (none for 0), and retry_replay.
ruleset send : boolean; len : len_t; ack_step : step_t; replay : boolean do
  rule "cycle"
    (!send | (link_credits > 0
              & (link_next != link_top | (!calm & link_outstanding() < LINK_AHEAD))))
    & (!send | link_next = link_top | len = 0)
    & (ack_step = 0 | within((link_acked + ack_step) % SEQ_MOD, link_acked, link_last_good))
    & (!replay | !calm)
  ==>
  var acked_next    : seq_t;
  var committed_next: pos_t;
  var take          : boolean;
  var head          : entry_t;
  var head_end      : pos_t;
  var take_win      : boolean;
  var take_mid      : boolean;
  var take_out      : boolean;
  var written       : 0..WIN_BYTES;
  var grant         : boolean;
  var next_win      : window_t;
  var first         : piece_t;
  var kept          : 0..ENTRIES;
  var kept_pieces   : 0..PIECES;
  var new_flit      : flit_t;
  var seq_shift     : seq_t;
  var ack           : seq_t;
  begin
    ack := (link_acked + ack_step) % SEQ_MOD;

    -- rollback: the acknowledgement in the port register
    acked_next := acked;
    committed_next := committed;
    if ack_valid then
      assert within(ack_seq, acked, prev_seq(expected)) "BAD_ACK from a correct link";
      acked_next := ack_seq;
      if after(dec_seq, acked) & !after(ack_seq, dec_seq) then
        -- the acknowledged flit is decoded: read its checkpoint
        assert checkpoint[ack_seq % WINDOW].valid "checkpoint read without valid bit";
        assert checkpoint[ack_seq % WINDOW].owner = ack_seq "checkpoint overwritten before use";
        committed_next := checkpoint[ack_seq % WINDOW].pos;
      elsif after(dec_seq, acked) then
        -- newest decoded flit is older than the acknowledged one
        assert checkpoint[dec_seq % WINDOW].valid "checkpoint read without valid bit";
        assert checkpoint[dec_seq % WINDOW].owner = dec_seq "checkpoint overwritten before use";
        committed_next := checkpoint[dec_seq % WINDOW].pos;
      end;
    end;

    -- OUT: history write and egress only for acknowledged windows
    take_out := false;
    written := 0;
    if out.valid then
      if !after(out.seq_b, acked) then
        assert out.pos = 0 "history written out of order";
        assert signed(ghost_end[prev_seq(out.seq_a)]) <= 0 & signed(ghost_end[out.seq_a]) >= out.split
          "window bytes outside their flit";
        if out.split < out.count then
          assert ghost_end[out.seq_a] = out.split & ghost_end[prev_seq(out.seq_b)] = out.split
                 & signed(ghost_end[out.seq_b]) >= out.count
            "window bytes outside their flit";
        end;
        written := out.count;
        take_out := true;
      end;
    end;

    -- back end stages advance while the next one is free or moving
    take_mid := mid.valid & (!out.valid | take_out);
    take_win := win.valid & (!mid.valid | take_mid);

    -- window scheduler: up to WIN_BYTES bytes from at most two flits
    clear_window(next_win);
    if piece_count > 0 & (!win.valid | take_win) then
      first := pieces[0];
      next_win.valid := true;
      next_win.pos := first.pos;
      next_win.seq_a := first.seq;
      next_win.seq_b := first.seq;
      if first.len >= WIN_BYTES | piece_count = 1 then
        next_win.count := (first.len >= WIN_BYTES ? WIN_BYTES : first.len);
        next_win.split := next_win.count;
        if first.len > WIN_BYTES then
          pieces[0].len := first.len - WIN_BYTES;
          pieces[0].pos := add_pos(first.pos, WIN_BYTES);
        else
          for i : 1..PIECES-1 do
            if i < piece_count then
              pieces[i - 1] := pieces[i];
            end;
          end;
          undefine pieces[piece_count - 1];
          piece_count := piece_count - 1;
        end;
      else
        -- the first piece ends inside the window, the second fills it
        assert pieces[1].pos = add_pos(first.pos, first.len) "pieces not contiguous";
        next_win.split := first.len;
        next_win.count := WIN_BYTES;
        next_win.seq_b := pieces[1].seq;
        if pieces[1].len > WIN_BYTES - first.len then
          pieces[0] := pieces[1];
          pieces[0].len := pieces[1].len - (WIN_BYTES - first.len);
          pieces[0].pos := add_pos(pieces[1].pos, WIN_BYTES - first.len);
          undefine pieces[1];
          piece_count := 1;
        else
          undefine pieces;
          piece_count := 0;
        end;
      end;
    end;

    if take_out | !out.valid then
      if take_mid then
        out := mid;
      else
        clear_window(out);
      end;
    end;
    if take_mid | !mid.valid then
      if take_win then
        mid := win;
      else
        clear_window(mid);
      end;
    end;
    if take_win | !win.valid then
      win := next_win;
    end;

    -- credits: free entries must exceed the credits outstanding
    grant := ENTRIES - fifo_count - (in_valid ? 1 : 0) > credits_out
             & unacked_decoded() < WINDOW;

    -- decode stage: stalls while WINDOW decoded flits are unacknowledged
    take := fifo_count > 0 & unacked_decoded() < WINDOW & piece_count < PIECES;
    if take then
      head := fifo[0];
      for i : 1..ENTRIES-1 do
        if i < fifo_count then
          fifo[i - 1] := fifo[i];
        end;
      end;
      undefine fifo[fifo_count - 1];
      fifo_count := fifo_count - 1;

      assert head.seq = next_seq(dec_seq) "flits decoded out of order";
      head_end := add_pos(dec_pos, head.len);
      checkpoint[head.seq % WINDOW].valid := true;
      checkpoint[head.seq % WINDOW].pos := head_end;
      checkpoint[head.seq % WINDOW].owner := head.seq;
      if head.len > 0 then
        pieces[piece_count].seq := head.seq;
        pieces[piece_count].pos := dec_pos;
        pieces[piece_count].len := head.len;
        piece_count := piece_count + 1;
      end;
      dec_seq := head.seq;
      dec_pos := head_end;

      -- a flit acknowledged before decode loads the committed pointer
      if !after(head.seq, acked_next) then
        committed_next := head_end;
      end;
    end;

    -- port register into the FIFO, sequence check
    if in_valid & !replay_now then
      assert in_flit.seq = expected & in_flit.replay = replay_pending "BAD_SEQ from a correct link";
      assert fifo_count < ENTRIES "flit FIFO overflow";
      fifo[fifo_count].seq := in_flit.seq;
      fifo[fifo_count].len := in_flit.len;
      fifo_count := fifo_count + 1;
      expected := next_seq(expected);
      replay_pending := false;
    end;

    -- replay squash: everything after acked_next is dropped
    if replay_now then
      kept := 0;
      for i : 0..ENTRIES-1 do
        if i < fifo_count then
          if !after(fifo[i].seq, acked_next) then
            fifo[kept] := fifo[i];
            kept := kept + 1;
          end;
        end;
      end;
      for i : 0..ENTRIES-1 do
        if i >= kept then
          undefine fifo[i];
        end;
      end;
      fifo_count := kept;

      kept_pieces := 0;
      for i : 0..PIECES-1 do
        if i < piece_count then
          if !after(pieces[i].seq, acked_next) then
            pieces[kept_pieces] := pieces[i];
            kept_pieces := kept_pieces + 1;
          end;
        end;
      end;
      for i : 0..PIECES-1 do
        if i >= kept_pieces then
          undefine pieces[i];
        end;
      end;
      piece_count := kept_pieces;

      -- windows are cut at the flit boundary by their sequence tags
      if win.valid then
        if after(win.seq_a, acked_next) then
          clear_window(win);
        elsif after(win.seq_b, acked_next) then
          win.count := win.split;
          win.seq_b := win.seq_a;
        end;
      end;
      if mid.valid then
        if after(mid.seq_a, acked_next) then
          clear_window(mid);
        elsif after(mid.seq_b, acked_next) then
          mid.count := mid.split;
          mid.seq_b := mid.seq_a;
        end;
      end;
      if out.valid then
        if after(out.seq_a, acked_next) then
          clear_window(out);
        elsif after(out.seq_b, acked_next) then
          out.count := out.split;
          out.seq_b := out.seq_a;
        end;
      end;

      -- decode position returns to the committed pointer
      if after(dec_seq, acked_next) then
        dec_seq := acked_next;
        dec_pos := committed_next;
        assert dec_pos = ghost_end[acked_next] "decode position after replay is not the end of the acknowledged flit";
      end;

      expected := next_seq(acked_next);
      replay_pending := true;
    end;

    acked := acked_next;
    committed := committed_next;

    -- credit counted by the link at this edge, and the credit flop
    credits_out := credits_out + (grant ? 1 : 0) - (send ? 1 : 0);
    link_credits := link_credits - (send ? 1 : 0) + (credit_return ? 1 : 0);
    credit_return := grant;

    -- link: acknowledgement, the flit of this edge, then replay
    if ack_step != 0 then
      link_acked := ack;
      for s : seq_t do
        if !isundefined(link_len[s]) & !within(s, link_acked, prev_seq(link_top)) then
          undefine link_len[s];
        end;
      end;
    end;
    undefine new_flit;
    if send then
      if link_next = link_top then
        link_len[link_top] := len;
        ghost_end[link_top] := add_pos(ghost_end[prev_seq(link_top)], len);
        link_top := next_seq(link_top);
      end;
      new_flit.seq := link_next;
      new_flit.replay := link_replay;
      new_flit.len := link_len[link_next];
      link_last_good := link_next;
      link_next := next_seq(link_next);
      link_replay := false;
    end;
    if replay then
      -- a flit sent in the replay cycle is lost and sent again
      link_next := next_seq(link_acked);
      link_last_good := link_acked;
      link_replay := true;
    end;

    -- port registers for the next cycle
    in_valid := send;
    if send then
      in_flit := new_flit;
    else
      undefine in_flit;
    end;
    ack_valid := ack_step != 0;
    if ack_step != 0 then
      ack_seq := ack;
    else
      undefine ack_seq;
    end;
    replay_now := replay;

    -- canonical form
    trim_ghosts();
    seq_shift := ((link_acked + 1) % SEQ_MOD) - ((link_acked + 1) % WINDOW);
    if seq_shift != 0 | written != 0 then
      rotate(seq_shift, written);
    end;
  end;
end;

rule "core reset"
  !calm
==>
begin
  core_reset();
end;

rule "traffic settles"
  !calm
==>
begin
  calm := true;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "credits never exceed free entries"
  credits_out + fifo_count + (in_valid ? 1 : 0) <= ENTRIES;

invariant "link credits match the block count"
  link_credits + (credit_return ? 1 : 0) = credits_out;

invariant "decoded unacknowledged flits within the window"
  unacked_decoded() <= WINDOW;

invariant "decode position is the end of the last decoded flit"
  dec_pos = ghost_end[dec_seq];

invariant "committed pointer is the end of the newest flit acknowledged and decoded"
  committed = ghost_end[after(dec_seq, acked) ? acked : dec_seq];

invariant "no window holds a byte written already"
  (!out.valid | signed(out.pos) >= 0)
  & (!mid.valid | signed(mid.pos) >= 0)
  & (!win.valid | signed(win.pos) >= 0);

liveness "traffic drains with all credits back"
  calm & !in_valid & !ack_valid & !replay_now & fifo_count = 0
  & piece_count = 0 & !win.valid & !mid.valid & !out.valid
  & link_top = next_seq(link_acked) & link_next = link_top
  & acked = link_acked & dec_seq = acked
  & link_credits = ENTRIES;
