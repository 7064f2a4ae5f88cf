-- ============================================================================
-- sram_pipeline.m -- SRAM controller pipeline, cycle by cycle
-- ============================================================================

-- One rule firing is one sram_clk cycle. The corr side acts on set phases
-- of a slot group of PERIOD cycles, and both directions of the crossing take
-- two or three cycles to become visible. Words are named by how many groups
-- ago they were written ("back"), as in the message model. One reader on
-- beam 0 is modelled, and beam 1 exists only as the second write beat of
-- every group, so only beam 0's ring is stored.

-- With SCAN = 1 the group is 12 cycles of four slots, as on the corr side,
-- and the reader's asks pass through its request buffer and the request
-- scan. A second reader, visited by the scan in the cycle before the first,
-- has a request waiting at every visit, so the push register is always
-- held when the first reader's turn comes. Its reads take bus cycles and
-- response entries, and its words are not checked.

-- ---------------------------------------------------------------- broken variants
const
  FAULT              : 0;

  F_NO_TURNAROUND    : 1;   -- no idle cycle after a read
  F_EMPTY_FLAG       : 2;   -- read FIFO empty flag registered
  F_WRITE_FLAG       : 3;   -- write-visible flag registered
  F_SAME_CYCLE       : 4;   -- reads pushed in the write's cycle
  F_FLOW_SRAM        : 5;   -- SRAM model reads at the command edge
  F_SHORT_PREFETCH   : 6;   -- prefetch of three groups
  F_LONG_AGE         : 7;   -- read queued one ring lap late
  F_NO_REALIGN       : 8;   -- no realignment when the path is ready
  F_KEEP_READ        : 9;   -- launched reads survive a corr reset
  F_SHORT_BUFFER     : 10;  -- request buffer of two

-- ---------------------------------------------------------------- sizes
  BEATS      : 2;
  RING       : 4;
  TAGS       : 3 * RING;
  GARBAGE    : TAGS;
  SCAN       : 0;
  PERIOD     : (SCAN = 1 ? 12 : 6);
  PREFETCH   : 4 - (FAULT = F_SHORT_PREFETCH ? 1 : 0);
  AGE_MIN    : PREFETCH + 1;
  AGE_MAX    : RING + PREFETCH - 1 - SCAN + (FAULT = F_LONG_AGE ? 1 : 0);
  WQ_DEPTH   : 2;
  RQ_DEPTH   : 4;
  SQ_DEPTH   : 4;
  STAGES     : 5;
  LIST_DEPTH : 2 * PREFETCH;
  RESETS     : 0;
  READY_WAIT : 2;

-- Request path of the SCAN runs. Phase 0 is the cycle in which the group's
-- write entry is pushed, and a reader's allocation for a slot falls at
-- phase 2, 5, 8 or 11. A reader asks at most once per slot, and at most
-- k + 2 times in k groups, which a bucket of three asks refilled once a
-- group gives.
  SLOT       : 3;
  TURNS      : 4;
  BUFFER     : 4 - (FAULT = F_SHORT_BUFFER ? 2 : 0);
  ASK_BURST  : 3;

-- Crossing latencies in sram_clk cycles. The reset runs fix them at the
-- tightest skew, a write seen late and a read seen early.
  WRITE_LATENCY_MIN : 2;
  WRITE_LATENCY_MAX : 3;
  READ_LATENCY_MIN  : 2;
  READ_LATENCY_MAX  : 3;

-- Phases of the corr side within a group. The first read of a group is
-- queued at READ_FIRST or READ_LAST, the second one in the cycle after it.
  PHASE_WRITE  : 0;
  READ_FIRST   : (FAULT = F_SAME_CYCLE ? 0 : 1);
  READ_LAST    : (FAULT = F_SAME_CYCLE | SCAN = 1 ? READ_FIRST : PERIOD - 2);

-- ---------------------------------------------------------------- types
type
  back_t    : 0..TAGS - 1;
  data_t    : 0..TAGS;
  addr_t    : 0..RING - 1;
  sync_t    : 0..3;
  phase_t   : 0..PERIOD - 1;
  since_t   : 0..AGE_MAX;
  list_t    : 0..LIST_DEPTH;
  kind_t    : enum { IDLE, WRITE, READ };
  quality_t : enum { GOOD, WRONG, STALE };

  word_t : record
    data : data_t;
    pre  : boolean;
  end;

  -- expect is the last write command to the word when the read was
  -- selected, which is what the read must return.
  command_t : record
    kind   : kind_t;
    beat   : 0..BEATS - 1;
    back   : back_t;
    data   : data_t;
    pre    : boolean;
    expect : data_t;
    orphan : boolean;
    own    : boolean;
  end;

  read_t : record
    back : back_t;
    sync : sync_t;
    own  : boolean;
  end;

  response_t : record
    back   : back_t;
    data   : data_t;
    pre    : boolean;
    sync   : sync_t;
    orphan : boolean;
    own    : boolean;
  end;

  entry_state_t : enum { AWAIT, FILLED };

  entry_t : record
    state   : entry_state_t;
    back    : back_t;
    due     : 0..PREFETCH;
    quality : quality_t;
  end;

-- ---------------------------------------------------------------- state
var
  -- SRAM ring of beam 0, and the last write command launched to each word
  sram        : array [addr_t] of word_t;
  last_write  : array [addr_t] of data_t;

  -- dual-clock FIFOs
  wq          : array [0..WQ_DEPTH - 1] of back_t;
  wq_count    : 0..WQ_DEPTH;
  wq_sync     : sync_t;
  rq          : array [0..RQ_DEPTH - 1] of read_t;
  rq_count    : 0..RQ_DEPTH;
  sq          : array [0..SQ_DEPTH - 1] of response_t;
  sq_count    : 0..SQ_DEPTH;

  -- controller
  stage       : array [0..STAGES - 1] of command_t;
  beats_left  : 0..BEATS - 1;
  entry_back  : back_t;
  last_kind   : kind_t;
  credit_back : array [0..1] of 0..1;
  write_flag  : boolean;
  read_flag   : boolean;

  -- corr side
  phase       : phase_t;
  read_phase  : phase_t;
  second      : 0..AGE_MAX;
  list        : array [0..LIST_DEPTH - 1] of entry_t;
  count       : list_t;
  skip        : list_t;
  since       : since_t;

  -- request buffers, scan and push register
  buffer       : array [0..BUFFER - 1] of back_t;
  buffered     : 0..BUFFER;
  tokens       : 0..ASK_BURST;
  push_held    : boolean;
  push_own     : boolean;
  push_back    : back_t;
  push_open    : boolean;
  scan_offset  : 0..TURNS - 1;

  -- resets
  corr_reset  : boolean;
  sram_reset  : boolean;
  ready       : boolean;
  ready_wait  : 0..READY_WAIT;
  resets_left : 0..RESETS;

-- ---------------------------------------------------------------- functions
function older(a : back_t) : back_t;
begin
  return (a + 1) % TAGS;
end;

function age_data(d : data_t) : data_t;
begin
  return (d = GARBAGE ? GARBAGE : older(d));
end;

function write_queued(t : back_t) : boolean;
begin
  return exists i : 0..WQ_DEPTH - 1 do i < wq_count & wq[i] = t endexists;
end;

function writes_seen() : 0..WQ_DEPTH;
begin
  return wq_count - (wq_sync > 0 ? 1 : 0);
end;

function reads_seen() : 0..RQ_DEPTH;
var n : 0..RQ_DEPTH;
begin
  n := 0;
  while n < rq_count & rq[n].sync = 0 do
    n := n + 1;
  end;
  return n;
end;

function reads_launched() : 0..STAGES;
var n : 0..STAGES;
begin
  n := 0;
  for s : 0..STAGES - 1 do
    if stage[s].kind = READ then n := n + 1; endif;
  endfor;
  return n;
end;

procedure idle_command(var c : command_t);
begin
  c.kind := IDLE;
  undefine c.beat;
  undefine c.back;
  undefine c.data;
  undefine c.pre;
  undefine c.expect;
  undefine c.orphan;
  undefine c.own;
end;

-- A write whose data edge has not passed leaves the word undefined.
procedure clear_controller();
begin
  for s : 0..STAGES - 1 do
    if stage[s].kind = WRITE & stage[s].beat = 0 & s <= 2 then
      sram[stage[s].back % RING].data := GARBAGE;
      last_write[stage[s].back % RING] := GARBAGE;
    endif;
    if FAULT = F_KEEP_READ & stage[s].kind = READ then
      stage[s].orphan := true;
    else
      idle_command(stage[s]);
    endif;
  endfor;
  beats_left := 0;
  undefine entry_back;
  last_kind := IDLE;
  credit_back[0] := 0;
  credit_back[1] := 0;
  write_flag := false;
  read_flag := false;
end;

-- Both FIFO ends are cleared together.
procedure clear_fifos();
begin
  undefine wq;
  wq_count := 0;
  wq_sync := 0;
  undefine rq;
  rq_count := 0;
  undefine sq;
  sq_count := 0;
end;

procedure clear_reader();
begin
  undefine list;
  count := 0;
  skip := 0;
  second := 0;
end;

-- The request buffers and the push register are held empty while the path
-- is not ready.
procedure clear_requests();
begin
  undefine buffer;
  buffered := 0;
  push_held := false;
  push_own := false;
  undefine push_back;
  push_open := false;
end;

procedure list_request(age : 0..AGE_MAX);
var e : entry_t;
begin
  e.state := AWAIT;
  e.back := age - PREFETCH;
  e.due := PREFETCH;
  undefine e.quality;
  assert count < LIST_DEPTH "reader list too short for the model";
  list[count] := e;
  count := count + 1;
end;

procedure push_read(age : 0..AGE_MAX; latency : sync_t);
begin
  if ready & rq_count < RQ_DEPTH then
    rq[rq_count].back := age - PREFETCH;
    rq[rq_count].sync := latency;
    rq[rq_count].own := true;
    rq_count := rq_count + 1;
    list_request(age);
  else
    assert resets_left < RESETS "read missed its slot in normal operation";
  endif;
end;

procedure remove_entry(k : 0..LIST_DEPTH - 1);
begin
  for i : 0..LIST_DEPTH - 2 do
    if i >= k & i + 1 < count then list[i] := list[i + 1]; endif;
  endfor;
  undefine list[count - 1];
  count := count - 1;
end;

-- ---------------------------------------------------------------- request scan
-- The scan visits one reader a cycle. A visited request moves into the push
-- register when it is empty or moves on in this cycle. The push register is
-- closed in the two cycles from the group's write entry, and when the read
-- FIFO's room, registered a cycle earlier, is below two. The full test of
-- an ask uses the fill before this cycle's visit, as the RTL does.
procedure scan(ask : 0..AGE_MAX; latency : sync_t);
var full  : boolean;
    moved : boolean;
    room  : 0..RQ_DEPTH;
    turn  : 0..TURNS - 1;
    r     : read_t;
begin
  full := buffered = BUFFER;
  room := RQ_DEPTH - rq_count;
  turn := (phase + scan_offset) % TURNS;

  -- push register into the read FIFO
  moved := push_held & push_open;
  if moved then
    assert rq_count < RQ_DEPTH "read FIFO overflow";
    r.sync := latency;
    r.own := push_own;
    if push_own then
      r.back := push_back;
    else
      undefine r.back;
    endif;
    rq[rq_count] := r;
    rq_count := rq_count + 1;
  endif;

  -- reader visits
  if turn = 0 & buffered > 0 & (!push_held | push_open) then
    push_own := true;
    push_back := buffer[0];
    for i : 0..BUFFER - 2 do
      if i + 1 < buffered then buffer[i] := buffer[i + 1]; endif;
    endfor;
    undefine buffer[buffered - 1];
    buffered := buffered - 1;
    push_held := true;
  elsif turn = TURNS - 1 & ready & (!push_held | push_open) then
    push_own := false;
    undefine push_back;
    push_held := true;
  elsif moved then
    push_held := false;
    push_own := false;
    undefine push_back;
  endif;

  -- asks of this slot
  if ask != 0 then
    if !ready then
      -- refused, the samples are invalid anyway
    elsif full then
      assert resets_left < RESETS "word lost to a full request buffer";
    else
      buffer[buffered] := ask - PREFETCH;
      buffered := buffered + 1;
      list_request(ask);
    endif;
    tokens := tokens - 1;
  endif;

  push_open := ready & room > 1 & (phase + 1) % PERIOD > 1;
end;

-- ---------------------------------------------------------------- sram_clk cycle
procedure cycle(write_latency : sync_t; read_latency : sync_t;
                response_latency : sync_t; read_at : phase_t;
                first : 0..AGE_MAX; step : 0..AGE_MAX;
                ask : 0..AGE_MAX);
var c         : command_t;
    a         : addr_t;
    k         : list_t;
    used      : 0..SQ_DEPTH + STAGES + 2;
    writes    : 0..WQ_DEPTH;
    reads     : 0..RQ_DEPTH;
    moved     : array [addr_t] of word_t;
    moved_ghost : array [addr_t] of data_t;
    r         : response_t;
begin
  -- SRAM: write data edge, then read data (a pipelined NoBL part forwards
  -- every earlier write, whether or not its data have arrived)
  if !sram_reset then
    if FAULT = F_FLOW_SRAM & stage[0].kind = READ & stage[0].own then
      stage[0].data := sram[stage[0].back % RING].data;
      stage[0].pre := sram[stage[0].back % RING].pre;
    endif;

    if stage[2].kind = WRITE & stage[2].beat = 0 then
      a := stage[2].back % RING;
      assert !(exists i : 0..LIST_DEPTH - 1 do
                 i < count & list[i].state = AWAIT
                 & list[i].back = (stage[2].back + RING) % TAGS
                 & (exists j : 0..RQ_DEPTH - 1 do
                      j < rq_count & rq[j].own & rq[j].back = list[i].back endexists
                    | exists s : 0..1 do
                        stage[s].kind = READ & stage[s].own
                        & stage[s].back = list[i].back endexists
                    | exists j : 0..BUFFER - 1 do
                        j < buffered & buffer[j] = list[i].back endexists
                    | push_held & push_own & push_back = list[i].back)
               endexists)
        "ring word overwritten before its last read";
      sram[a].data := stage[2].back;
      sram[a].pre := false;
    endif;

    if stage[2].kind = READ & stage[2].own then
      a := stage[2].back % RING;
      if FAULT != F_FLOW_SRAM then
        stage[2].data := sram[a].data;
        stage[2].pre := sram[a].pre;
      endif;
      assert stage[2].orphan | stage[2].data = stage[2].expect
        "read after write across the pipeline returned old data";
    endif;

    -- DQ ownership by half cycle: a write drives from e + 2 to just past
    -- e + 3, the SRAM drives a read from e + 2.5 to just past e + 3.5
    assert !((stage[2].kind = WRITE | stage[3].kind = WRITE) & stage[3].kind = READ)
      "DQ driven by the FPGA and the SRAM at once";
  endif;

  -- capture at e + 4, response FIFO write at e + 5
  if stage[STAGES - 1].kind = READ & !sram_reset & !corr_reset then
    assert sq_count < SQ_DEPTH "response FIFO overflow";
    r.own := stage[STAGES - 1].own;
    if r.own then
      r.back := stage[STAGES - 1].back;
      r.data := stage[STAGES - 1].data;
      r.pre := stage[STAGES - 1].pre;
    else
      undefine r.back;
      undefine r.data;
      undefine r.pre;
    endif;
    r.sync := response_latency;
    r.orphan := stage[STAGES - 1].orphan;
    sq[sq_count] := r;
    sq_count := sq_count + 1;
  endif;

  -- select stage
  idle_command(c);
  if !sram_reset then
    writes := (FAULT = F_WRITE_FLAG ? (write_flag ? 1 : 0) : writes_seen());
    reads := (FAULT = F_EMPTY_FLAG ? (read_flag ? 1 : 0) : reads_seen());
    used := sq_count + credit_back[0] + credit_back[1];
    used := used + reads_launched();

    if beats_left > 0 then
      c.kind := WRITE;
      c.beat := BEATS - beats_left;
      c.back := entry_back;
      beats_left := beats_left - 1;
    elsif writes > 0 then
      if last_kind != READ | FAULT = F_NO_TURNAROUND then
        assert wq_count > 0 "FIFO popped while empty";
        c.kind := WRITE;
        c.beat := 0;
        c.back := wq[0];
        entry_back := wq[0];
        beats_left := BEATS - 1;
        for i : 0..WQ_DEPTH - 2 do
          if i + 1 < wq_count then wq[i] := wq[i + 1]; endif;
        endfor;
        undefine wq[wq_count - 1];
        wq_count := wq_count - 1;
      endif;
    elsif reads > 0 & used < SQ_DEPTH then
      assert rq_count > 0 "FIFO popped while empty";
      c.kind := READ;
      c.orphan := false;
      c.own := rq[0].own;
      if c.own then
        assert !write_queued(rq[0].back) "read executed before the write of its word";
        c.back := rq[0].back;
        c.expect := last_write[c.back % RING];
      endif;
      for i : 0..RQ_DEPTH - 2 do
        if i + 1 < rq_count then rq[i] := rq[i + 1]; endif;
      endfor;
      undefine rq[rq_count - 1];
      rq_count := rq_count - 1;
    endif;
    if c.kind = WRITE & c.beat = 0 then
      last_write[c.back % RING] := c.back;
    endif;

    -- registered flags of variants 2 and 3, which miss this cycle's pop
    write_flag := writes_seen() + (c.kind = WRITE & c.beat = 0 ? 1 : 0) > 0;
    read_flag := reads_seen() + (c.kind = READ ? 1 : 0) > 0;
    last_kind := c.kind;
  endif;

  for s := STAGES - 1 to 1 by -1 do
    stage[s] := stage[s - 1];
  endfor;
  stage[0] := c;
  credit_back[1] := credit_back[0];
  credit_back[0] := 0;

  -- crossing delays
  if wq_sync > 0 then wq_sync := wq_sync - 1; endif;
  for i : 0..RQ_DEPTH - 1 do
    if i < rq_count & rq[i].sync > 0 then rq[i].sync := rq[i].sync - 1; endif;
  endfor;
  for i : 0..SQ_DEPTH - 1 do
    if i < sq_count & sq[i].sync > 0 then sq[i].sync := sq[i].sync - 1; endif;
  endfor;

  if !corr_reset then
    -- reader takes one visible response per cycle
    if sq_count > 0 & sq[0].sync = 0 then
      r := sq[0];
      for i : 0..SQ_DEPTH - 2 do
        if i + 1 < sq_count then sq[i] := sq[i + 1]; endif;
      endfor;
      undefine sq[sq_count - 1];
      sq_count := sq_count - 1;
      credit_back[0] := 1;

      assert !r.orphan "response from before a path reset reached a reader";
      if !r.own then
        -- the other reader's word
      elsif skip > 0 then
        skip := skip - 1;
      else
        k := 0;
        while k < count & list[k].state != AWAIT do
          k := k + 1;
        end;
        assert k < count & list[k].back % RING = r.back % RING
          "response matches no expected request";
        list[k].state := FILLED;
        list[k].quality := r.pre ? STALE : (r.data = list[k].back ? GOOD : WRONG);
      endif;
    endif;

    -- slot group boundary: words due now, then the group's write
    if phase = PHASE_WRITE then
      k := 0;
      while k < count do
        if list[k].due = 1 then
          if list[k].state = FILLED & since >= list[k].back then
            assert list[k].quality != STALE
              "word from before the realignment consumed as valid";
            assert list[k].quality != WRONG "wrong word consumed as valid";
          endif;
          assert list[k].state = FILLED | resets_left < RESETS
            "read missed its slot in normal operation";
          if list[k].state = AWAIT then
            skip := skip + 1;
          endif;
          remove_entry(k);
        else
          list[k].due := list[k].due - 1;
          k := k + 1;
        endif;
      end;

      read_phase := read_at;
      if tokens < ASK_BURST then tokens := tokens + 1; endif;
      if ready then
        if wq_count < WQ_DEPTH then
          wq[wq_count] := 0;
          wq_count := wq_count + 1;
          wq_sync := write_latency;
        else
          assert resets_left < RESETS "write FIFO overflow in normal operation";
        endif;
      endif;
    endif;

    -- every stored back grows by one at the group boundary
    if phase = PHASE_WRITE then
      for i : 0..WQ_DEPTH - 1 do
        if i < wq_count then wq[i] := older(wq[i]); endif;
      endfor;
      for i : 0..RQ_DEPTH - 1 do
        if i < rq_count & rq[i].own then rq[i].back := older(rq[i].back); endif;
      endfor;
      for i : 0..BUFFER - 1 do
        if i < buffered then buffer[i] := older(buffer[i]); endif;
      endfor;
      if push_held & push_own then push_back := older(push_back); endif;
      for s : 0..STAGES - 1 do
        if stage[s].kind = WRITE | stage[s].kind = READ & stage[s].own then
          stage[s].back := older(stage[s].back);
          if stage[s].kind = READ then
            stage[s].expect := age_data(stage[s].expect);
            if !isundefined(stage[s].data) then
              stage[s].data := age_data(stage[s].data);
            endif;
          endif;
        endif;
      endfor;
      if beats_left > 0 then entry_back := older(entry_back); endif;
      for i : 0..SQ_DEPTH - 1 do
        if i < sq_count & sq[i].own then
          sq[i].back := older(sq[i].back);
          sq[i].data := age_data(sq[i].data);
        endif;
      endfor;
      for i : 0..LIST_DEPTH - 1 do
        if i < count then list[i].back := older(list[i].back); endif;
      endfor;
      for j : addr_t do
        moved[(j + 1) % RING].data := age_data(sram[j].data);
        moved[(j + 1) % RING].pre := sram[j].pre;
        moved_ghost[(j + 1) % RING] := age_data(last_write[j]);
      endfor;
      sram := moved;
      last_write := moved_ghost;
      if since < AGE_MAX then since := since + 1; endif;
    endif;

    if SCAN = 1 then
      scan(ask, read_latency);
    elsif phase = read_phase then
      push_read(first, read_latency);
      second := step;
    elsif phase = read_phase + 1 & second != 0 then
      push_read(second, read_latency);
      second := 0;
    endif;

    phase := (phase + 1) % PERIOD;
  endif;

  -- path ready, seen in the corr domain a few cycles after the controller runs
  if !ready & !sram_reset & !corr_reset then
    if ready_wait > 0 then
      ready_wait := ready_wait - 1;
    else
      ready := true;
      for j : addr_t do
        sram[j].pre := true;
      endfor;
      if FAULT != F_NO_REALIGN then since := 0; endif;
      clear_reader();
    endif;
  endif;
end;

-- ---------------------------------------------------------------- start
-- The scan's turn against the slots is fixed from reset, and any of the
-- four can occur.
ruleset offset : 0..TURNS - 1 do
startstate "power-up"
begin
  for j : addr_t do
    sram[j].data := GARBAGE;
    sram[j].pre := true;
    last_write[j] := GARBAGE;
  endfor;
  clear_fifos();
  for s : 0..STAGES - 1 do
    idle_command(stage[s]);
  endfor;
  clear_controller();
  phase := 0;
  read_phase := READ_FIRST;
  clear_reader();
  since := 0;
  corr_reset := false;
  sram_reset := false;
  ready := true;
  ready_wait := 0;
  resets_left := RESETS;
  clear_requests();
  tokens := ASK_BURST;
  scan_offset := (SCAN = 1 ? offset : 0);
end;
endruleset;

-- ---------------------------------------------------------------- rules
-- A second read is for the word next to the first, in a group where the
-- window steps. Latency choices that do not apply in a cycle give the same
-- successor and cost nothing.
-- The response crossing is fixed at two cycles. It moves the reader's view
-- and the credit return, never the order.
ruleset write_latency : WRITE_LATENCY_MIN..WRITE_LATENCY_MAX;
        read_latency : READ_LATENCY_MIN..READ_LATENCY_MAX;
        read_at : READ_FIRST..READ_LAST;
        first : AGE_MIN..AGE_MAX; step : 0..AGE_MAX do
  rule "sram_clk cycle"
    SCAN = 0
    & (step = 0 | step >= AGE_MIN & (step = first + 1 | step + 1 = first))
    & (phase = read_phase | first = AGE_MIN & step = 0)
    & (phase = PHASE_WRITE & (read_at = READ_FIRST | read_at = READ_LAST)
       | read_at = READ_FIRST & write_latency = WRITE_LATENCY_MIN)
    & (phase = read_phase | phase = read_phase + 1 & second != 0
       | read_latency = READ_LATENCY_MIN)
  ==>
  begin
    cycle(write_latency, read_latency, 2, read_at, first, step, 0);
  end;
endruleset;

-- In the SCAN runs the reader may ask in the allocation cycle of every
-- slot, for any word in the age range.
ruleset write_latency : WRITE_LATENCY_MIN..WRITE_LATENCY_MAX;
        read_latency : READ_LATENCY_MIN..READ_LATENCY_MAX;
        ask : 0..AGE_MAX do
  rule "sram_clk cycle, request scan"
    SCAN = 1
    & (phase = PHASE_WRITE | write_latency = WRITE_LATENCY_MIN)
    & (push_held & push_open | read_latency = READ_LATENCY_MIN)
    & (ask = 0 | ask >= AGE_MIN & phase % SLOT = 2 & tokens > 0 & !corr_reset)
  ==>
  begin
    cycle(write_latency, read_latency, 2, READ_FIRST, AGE_MIN, 0, ask);
  end;
endruleset;

rule "sram reset asserted"
  !sram_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  sram_reset := true;
  clear_controller();
  for s : 0..STAGES - 1 do
    idle_command(stage[s]);
  endfor;
  clear_fifos();
  clear_requests();
  ready := false;
  ready_wait := READY_WAIT;
end;

rule "sram reset released"
  sram_reset
==>
begin
  sram_reset := false;
end;

rule "corr reset asserted"
  !corr_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  corr_reset := true;
  clear_controller();
  clear_fifos();
  clear_reader();
  clear_requests();
  since := 0;
  phase := 0;
  read_phase := READ_FIRST;
  ready := false;
  ready_wait := READY_WAIT;
end;

rule "corr reset released"
  corr_reset
==>
begin
  corr_reset := false;
end;

-- ---------------------------------------------------------------- properties
cover "write group interrupted by a reset"
  RESETS = 0 | resets_left = 0 & (sram_reset | corr_reset) & !ready;

-- The request path puts at least four cycles between a write entry and a
-- read queued after it, so the SCAN runs never reach this one.
cover "read two cycles after the write of its word"
  SCAN = 1 | stage[0].kind = READ & stage[0].own & stage[2].kind = WRITE & stage[2].beat = 0
  & stage[2].back = stage[0].back;

cover "turnaround idle"
  stage[0].kind = WRITE & stage[0].beat = 0 & stage[1].kind = IDLE & stage[2].kind = READ;

cover "second read in a group"
  rq_count >= 2;

cover "reader visit lost while the push register is closed"
  SCAN = 0 | (phase + scan_offset) % TURNS = 0 & buffered > 0 & push_held & !push_open;

cover "three requests in the request buffer"
  SCAN = 0 | buffered >= 3;

cover "both readers' reads in the read FIFO"
  SCAN = 0 | rq_count >= 2 & rq[0].own != rq[1].own;

-- The cover below applies to the runs with a reset.
cover "late response dropped after a reset"
  RESETS = 0 | skip > 0;
