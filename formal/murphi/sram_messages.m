-- ============================================================================
-- sram_messages.m -- SRAM delay line queues, responses and resets
-- ============================================================================

-- One tick is one slot group of the corr domain. Every word is named by how
-- many groups ago it was written ("back"), and every stored back advances at
-- each tick, so the model needs no group counter. A word's data is the back
-- of the write that produced it, so a word from the wrong lap cannot pass
-- for the right one. A group's write covers every beam, so one array stands
-- for the rings of all beams.

-- ---------------------------------------------------------------- broken variants
const
  FAULT         : 0;

  F_ANY_ORDER   : 1;   -- reads and writes served in any order
  F_SHORT_AGE   : 2;   -- read queued in the group after its word's write
  F_LONG_AGE    : 3;   -- word older than the ring allows
  F_NO_REALIGN  : 4;   -- no realignment when the path becomes ready
  F_UNTAGGED    : 5;   -- reader takes any response
  F_TAG_ONLY    : 6;   -- address compare without skip count
  F_SILENT      : 7;   -- write FIFO overflow drops the write
  F_KEEP_READ   : 8;   -- launched read survives a path reset
  F_NO_CREDIT   : 9;   -- read launched without response room
  F_KEEP_SKIP   : 10;  -- skip count kept over a realignment
  F_CREDIT_LEAK : 11;  -- credit not cleared by a path reset
  F_PULSE       : 12;  -- ready sent as a pulse
  F_DROP_READ   : 13;  -- read discarded when credit runs out

-- ---------------------------------------------------------------- sizes
  BEAMS      : 2;
  RING       : 4;
  TAGS       : 2 * RING;
  AGE_MIN    : 3 - (FAULT = F_SHORT_AGE ? 1 : 0);
  AGE_MAX    : RING + 1 + (FAULT = F_LONG_AGE ? 1 : 0);
  WQ_DEPTH   : 2;
  RQ_DEPTH   : 2;
  ASKS       : 2;
  SQ_DEPTH   : 2;
  LIST_DEPTH : 7;
  RESETS     : 3;
  LATE       : 3;
  CHECK_LIVE : 1;
  GARBAGE    : TAGS;

-- ---------------------------------------------------------------- types
type
  beam_t    : scalarset(BEAMS);
  addr_t    : 0..RING - 1;
  back_t    : 0..TAGS - 1;
  data_t    : 0..TAGS;
  age_t     : AGE_MIN..AGE_MAX;
  since_t   : 0..AGE_MAX;
  list_t    : 0..LIST_DEPTH;
  quality_t : enum { GOOD, WRONG, STALE };

  word_t : record
    data : data_t;
    pre  : boolean;
  end;

  read_t : record
    beam    : beam_t;
    back    : back_t;
  end;

  response_t : record
    beam   : beam_t;
    back   : back_t;
    data   : data_t;
    pre    : boolean;
    orphan : boolean;
  end;

  -- FORGOTTEN is a request still in flight that the reader gave up at its
  -- slot. The reader only counts those (skip), the model keeps them listed.
  entry_state_t : enum { AWAIT, FILLED, FORGOTTEN };

  entry_t : record
    state   : entry_state_t;
    back    : back_t;
    quality : quality_t;
  end;

  reader_t : record
    list   : array [0..LIST_DEPTH - 1] of entry_t;
    count  : list_t;
    skip   : list_t;
    issued : boolean;
  end;

-- ---------------------------------------------------------------- state
var
  sram        : array [addr_t] of word_t;
  since       : since_t;

  wq          : array [0..WQ_DEPTH - 1] of back_t;
  wq_count    : 0..WQ_DEPTH;
  wq_seen     : 0..WQ_DEPTH;
  rq          : array [0..RQ_DEPTH - 1] of read_t;
  rq_count    : 0..RQ_DEPTH;
  launched    : response_t;
  in_flight   : boolean;
  credit      : 0..SQ_DEPTH + 1;
  sq          : array [0..SQ_DEPTH - 1] of response_t;
  sq_count    : 0..SQ_DEPTH;

  reader      : array [beam_t] of reader_t;

  corr_reset  : boolean;
  sram_reset  : boolean;
  ready       : boolean;
  ready_pulse : boolean;
  resets_left : 0..RESETS;

-- ---------------------------------------------------------------- functions
function older(a : back_t) : back_t;
begin
  return (a + 1) % TAGS;
end;

function write_queued(t : back_t) : boolean;
begin
  return exists i : 0..WQ_DEPTH - 1 do i < wq_count & wq[i] = t endexists;
end;

function read_queued(b : beam_t; t : back_t) : boolean;
begin
  return exists i : 0..RQ_DEPTH - 1 do
    i < rq_count & rq[i].beam = b & rq[i].back = t
  endexists;
end;

-- Reads of beam b that are queued, launched or waiting in the response FIFO.
function pending(b : beam_t) : list_t;
var n : list_t;
begin
  n := 0;
  for i : 0..RQ_DEPTH - 1 do
    if i < rq_count & rq[i].beam = b then n := n + 1; endif;
  endfor;
  if in_flight & !launched.orphan & launched.beam = b then n := n + 1; endif;
  for i : 0..SQ_DEPTH - 1 do
    if i < sq_count & !sq[i].orphan & sq[i].beam = b then n := n + 1; endif;
  endfor;
  return n;
end;

procedure list_remove(b : beam_t; k : 0..LIST_DEPTH - 1);
begin
  for i : 0..LIST_DEPTH - 2 do
    if i >= k & i + 1 < reader[b].count then
      reader[b].list[i] := reader[b].list[i + 1];
    endif;
  endfor;
  undefine reader[b].list[reader[b].count - 1];
  reader[b].count := reader[b].count - 1;
end;

procedure clear_reader(b : beam_t);
begin
  undefine reader[b].list;
  reader[b].count := 0;
  reader[b].skip := 0;
end;

procedure clear_queues();
begin
  undefine wq;
  wq_count := 0;
  wq_seen := 0;
  undefine rq;
  rq_count := 0;
  undefine sq;
  sq_count := 0;
end;

-- Both FIFO ends and the controller pipeline are cleared together.
procedure path_reset();
var k : list_t;
begin
  clear_queues();
  if FAULT = F_KEEP_READ & in_flight then
    launched.orphan := true;
  else
    in_flight := false;
    undefine launched;
  endif;
  if FAULT != F_CREDIT_LEAK then
    credit := (in_flight ? 1 : 0);
  endif;
  ready := false;

  for b : beam_t do
    k := 0;
    while k < reader[b].count do
      if reader[b].list[k].state = FORGOTTEN then
        list_remove(b, k);
      else
        k := k + 1;
      endif;
    end;
  endfor;
end;

-- ---------------------------------------------------------------- start
-- The model starts in steady state, every ring word written in its current
-- lap and the readers long past their realignment. The cold start is the
-- state after any reset, in which every word predates the realignment.
startstate "steady state"
begin
  for a : addr_t do
    sram[a].data := (a = 0 ? RING : a);
    sram[a].pre := false;
  endfor;
  since := AGE_MAX;
  for b : beam_t do
    clear_reader(b);
    reader[b].issued := false;
  endfor;
  clear_queues();
  in_flight := false;
  undefine launched;
  credit := 0;
  corr_reset := false;
  sram_reset := false;
  ready := true;
  ready_pulse := false;
  resets_left := RESETS;
end;

-- ---------------------------------------------------------------- corr side
-- A word consumed at age a is requested in the group before, when it is
-- a - 1 groups old. A reader asks for a second word, next to the first,
-- only in a group where its window steps. With ASKS = 3 it can then ask
-- for the first word once more, as a step of 4m + 2 slots does.
procedure request(b : beam_t; age : age_t);
var e : entry_t;
    r : read_t;
begin
  if ready & rq_count < RQ_DEPTH then
    r.beam := b;
    r.back := age - 1;
    rq[rq_count] := r;
    rq_count := rq_count + 1;

    e.state := AWAIT;
    e.back := r.back;
    undefine e.quality;
    assert reader[b].count < LIST_DEPTH "reader list too short for the model";
    reader[b].list[reader[b].count] := e;
    reader[b].count := reader[b].count + 1;
  endif;
end;

-- again is always 0 unless ASKS = 3, so the main run keeps its rule count.
ruleset b : beam_t; first : age_t; second : 0..AGE_MAX; again : 0..ASKS - 2 do
  rule "reader queues its reads"
    !corr_reset & !reader[b].issued
    & (second = 0 | second >= AGE_MIN & (second = first + 1 | second + 1 = first))
    & (again = 0 | second != 0)
  ==>
  begin
    request(b, first);
    if second != 0 then
      request(b, second);
    endif;
    if again = 1 then
      request(b, first);
    endif;
    reader[b].issued := true;
  end;
endruleset;

-- The pointer synchronizers take a few sram_clk cycles against 13.33 per
-- group, so every entry pushed during a group is visible before it ends.
-- A read is answered at most LATE group ends after its slot.
rule "slot group ends"
  !corr_reset & wq_seen = wq_count
  & forall b : beam_t do reader[b].issued endforall
  & forall i : 0..RQ_DEPTH - 1 do i >= rq_count | rq[i].back < AGE_MAX + LATE - 1 endforall
  & (!in_flight | launched.back < AGE_MAX + LATE - 1)
  & forall i : 0..SQ_DEPTH - 1 do i >= sq_count | sq[i].back < AGE_MAX + LATE - 1 endforall
==>
var k : list_t;
    p : list_t;
    moved : array [addr_t] of word_t;
begin
  -- consume the group's words
  for b : beam_t do
    p := pending(b);
    k := 0;
    while k < reader[b].count do
      if reader[b].list[k].state = FILLED & since >= reader[b].list[k].back then
        assert reader[b].list[k].quality != STALE
          "word from before the realignment consumed as valid";
        assert reader[b].list[k].quality != WRONG
          "wrong word consumed as valid";
      endif;
      if reader[b].list[k].state = FORGOTTEN then
        k := k + 1;
      elsif k + p >= reader[b].count then
        if reader[b].list[k].state = AWAIT
           & FAULT != F_UNTAGGED & FAULT != F_TAG_ONLY then
          reader[b].skip := reader[b].skip + 1;
        endif;
        reader[b].list[k].state := FORGOTTEN;
        undefine reader[b].list[k].quality;
        k := k + 1;
      else
        list_remove(b, k);
      endif;
    end;
  endfor;

  -- queue the group's write
  if ready then
    if wq_count < WQ_DEPTH then
      wq[wq_count] := 0;
      wq_count := wq_count + 1;
    elsif FAULT != F_SILENT then
      path_reset();
    endif;
  endif;

  -- every stored back grows by one
  for i : 0..WQ_DEPTH - 1 do
    if i < wq_count then wq[i] := older(wq[i]); endif;
  endfor;
  for i : 0..RQ_DEPTH - 1 do
    if i < rq_count then rq[i].back := older(rq[i].back); endif;
  endfor;
  if in_flight then
    launched.back := older(launched.back);
    if launched.data != GARBAGE then launched.data := older(launched.data); endif;
  endif;
  for i : 0..SQ_DEPTH - 1 do
    if i < sq_count then
      sq[i].back := older(sq[i].back);
      if sq[i].data != GARBAGE then sq[i].data := older(sq[i].data); endif;
    endif;
  endfor;
  for a : addr_t do
    moved[(a + 1) % RING] := sram[a];
    if moved[(a + 1) % RING].data != GARBAGE then
      moved[(a + 1) % RING].data := older(moved[(a + 1) % RING].data);
    endif;
  endfor;
  sram := moved;
  if since < AGE_MAX then
    since := since + 1;
  endif;
  for b : beam_t do
    for i : 0..LIST_DEPTH - 1 do
      if i < reader[b].count then
        reader[b].list[i].back := older(reader[b].list[i].back);
      endif;
    endfor;
    reader[b].issued := false;
  endfor;
end;

rule "response reaches its reader"
  !corr_reset & sq_count > 0
==>
var s : response_t;
    b : beam_t;
    j : list_t;
    k : list_t;
begin
  s := sq[0];
  for i : 0..SQ_DEPTH - 2 do
    if i + 1 < sq_count then sq[i] := sq[i + 1]; endif;
  endfor;
  undefine sq[sq_count - 1];
  sq_count := sq_count - 1;
  if credit > 0 then credit := credit - 1; endif;
  b := s.beam;

  assert !s.orphan "response from before a path reset reached a reader";

  -- the reader's own decision
  j := 0;
  while j < reader[b].count & reader[b].list[j].state != AWAIT do
    j := j + 1;
  end;
  if reader[b].skip > 0 then
    reader[b].skip := reader[b].skip - 1;
  elsif FAULT = F_UNTAGGED | FAULT = F_TAG_ONLY then
    if j < reader[b].count
       & (FAULT = F_UNTAGGED | reader[b].list[j].back % RING = s.back % RING) then
      reader[b].list[j].state := FILLED;
    endif;
  else
    assert j < reader[b].count & reader[b].list[j].back % RING = s.back % RING
      "response matches no expected request";
    reader[b].list[j].state := FILLED;
  endif;
  if j < reader[b].count & reader[b].list[j].state = FILLED then
    reader[b].list[j].quality :=
      s.pre ? STALE : (s.data = reader[b].list[j].back ? GOOD : WRONG);
  endif;

  -- a forgotten request is listed until its response has passed
  if reader[b].count > pending(b) then
    k := reader[b].count - pending(b) - 1;
    if reader[b].list[k].state = FORGOTTEN then
      list_remove(b, k);
    endif;
  endif;
end;

-- ---------------------------------------------------------------- pointer synchronizers
-- Only the write pointer's delay matters: a read that the controller sees
-- late is the same as a read it chooses to serve late.
rule "write pointer seen"
  wq_seen < wq_count
==>
begin
  wq_seen := wq_seen + 1;
end;

-- ---------------------------------------------------------------- controller
rule "controller writes a group"
  !sram_reset & wq_seen > 0
==>
var w : back_t;
    a : addr_t;
begin
  w := wq[0];
  for i : 0..WQ_DEPTH - 2 do
    if i + 1 < wq_count then wq[i] := wq[i + 1]; endif;
  endfor;
  undefine wq[wq_count - 1];
  wq_count := wq_count - 1;
  wq_seen := wq_seen - 1;
  a := w % RING;

  for b : beam_t do
    assert !(read_queued(b, (w + RING) % TAGS)
             & exists k : 0..LIST_DEPTH - 1 do
                 k < reader[b].count & reader[b].list[k].state = AWAIT
                 & reader[b].list[k].back = (w + RING) % TAGS
               endexists)
      "ring word overwritten before its last read";
  endfor;
  sram[a].data := w;
  sram[a].pre := false;

end;

rule "controller launches a read"
  !sram_reset & rq_count > 0 & !in_flight
  & (FAULT = F_ANY_ORDER | wq_seen = 0)
  & (FAULT = F_NO_CREDIT | FAULT = F_DROP_READ | credit < SQ_DEPTH)
==>
var r : read_t;
begin
  r := rq[0];
  for i : 0..RQ_DEPTH - 2 do
    if i + 1 < rq_count then rq[i] := rq[i + 1]; endif;
  endfor;
  undefine rq[rq_count - 1];
  rq_count := rq_count - 1;

  if FAULT = F_DROP_READ & credit >= SQ_DEPTH then
    -- discarded without a response
  else
    assert !write_queued(r.back) "read executed before the write of its word";
    in_flight := true;
    launched.beam := r.beam;
    launched.back := r.back;
    launched.data := sram[r.back % RING].data;
    launched.pre := sram[r.back % RING].pre;
    launched.orphan := false;
    if credit <= SQ_DEPTH then credit := credit + 1; endif;
  endif;
end;

-- The response FIFO's write end is held in reset while the corr domain is.
rule "controller pushes a response"
  !sram_reset & in_flight
==>
begin
  if !corr_reset then
    assert sq_count < SQ_DEPTH "response FIFO overflow";
    sq[sq_count] := launched;
    sq_count := sq_count + 1;
  endif;
  in_flight := false;
  undefine launched;
end;

-- ---------------------------------------------------------------- resets
rule "sram reset asserted"
  !sram_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  sram_reset := true;
  path_reset();
  in_flight := false;
  undefine launched;
  credit := 0;
end;

rule "sram reset released"
  sram_reset
==>
begin
  sram_reset := false;
  if FAULT = F_PULSE & !corr_reset then
    ready_pulse := true;
  endif;
end;

rule "corr reset asserted"
  !corr_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  corr_reset := true;
  path_reset();
  since := 0;
  for b : beam_t do
    clear_reader(b);
    reader[b].issued := false;
  endfor;
  ready_pulse := false;
end;

rule "corr reset released"
  corr_reset
==>
begin
  corr_reset := false;
end;

-- Every word already in the SRAM predates the realignment.
rule "path ready"
  !ready & !corr_reset & !sram_reset & (FAULT != F_PULSE | ready_pulse)
==>
begin
  ready := true;
  ready_pulse := false;
  for a : addr_t do
    sram[a].pre := true;
  endfor;
  if FAULT != F_NO_REALIGN then
    since := 0;
  endif;
  for b : beam_t do
    if FAULT = F_KEEP_SKIP then
      undefine reader[b].list;
      reader[b].count := 0;
    else
      clear_reader(b);
    endif;
  endfor;
end;

-- ---------------------------------------------------------------- properties
-- A read that is never served stops the group ends through the LATE bound,
-- so the verifier reports it as a deadlock. CHECK_LIVE = 0 skips the
-- liveness pass, which costs more than the search in larger runs.
liveness "path returns to ready"
  CHECK_LIVE = 0 | ready;

cover "read and write of one word queued together"
  exists i : 0..RQ_DEPTH - 1 do i < rq_count & write_queued(rq[i].back) endexists;

cover "second read in a group"
  exists b : beam_t do reader[b].count >= 2 & reader[b].list[reader[b].count - 1].state = AWAIT
    & reader[b].list[reader[b].count - 2].state = AWAIT endexists;

cover "one word asked twice in a group"
  ASKS < 3 | exists b : beam_t do
    exists k : 0..LIST_DEPTH - 3 do
      k + 2 < reader[b].count & reader[b].list[k + 2].state = AWAIT
      & reader[b].list[k].back = reader[b].list[k + 2].back
    endexists
  endexists;

cover "both readers queued"
  rq_count = 2 & rq[0].beam != rq[1].beam;

cover "response FIFO full"
  sq_count = SQ_DEPTH;

cover "write FIFO full"
  wq_count = WQ_DEPTH;

cover "word filled for a valid slot"
  exists b : beam_t do
    exists k : 0..LIST_DEPTH - 1 do
      k < reader[b].count & reader[b].list[k].state = FILLED & since >= reader[b].list[k].back
    endexists
  endexists;

cover "late response on its way"
  exists b : beam_t do reader[b].skip > 0 endexists;

-- Needs two reset assertions.
cover "both domains in reset"
  RESETS < 2 | corr_reset & sram_reset;
