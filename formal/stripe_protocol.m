-- Stripe buffer and frame protocol

const
  BUFFERS : 2;
  STRIPES : 3;
  FRAMES : 3;
  WIRE_DEPTH : 1;
  CROSS_DEPTH : 1;
  COMMIT_DEPTH : 1;

  -- rule switches, false gives the rule as first written
  FIX_TAKE : true;
  FIX_DRAIN : true;
  FIX_OPEN_RESUME : true;
  FIX_FLUSH : true;
  FIX_OUTAGE_CLOSE : true;

  -- mutation for the negative run
  MUT_RESUME_ON_ACCEPT : false;

type
  stripe_t : 0..STRIPES-1;
  frame_t : 0..FRAMES-1;
  seq_t : 0..FRAMES;
  buf_t : 0..BUFFERS-1;
  wire_n_t : 0..WIRE_DEPTH;
  cross_n_t : 0..CROSS_DEPTH;
  commit_n_t : 0..COMMIT_DEPTH;

  state_t : enum { FREE, RECEIVING, GAP, COMPLETE, BAD, PRIMING, ARMED,
                   EXPOSING };
  phase_t : enum { PRIME, WAIT, RUN };

  frame_msg : record
    stripe : stripe_t;
    seq : frame_t;
  end;

  buffer_t : record
    state : state_t;
    stripe : stripe_t;
    slot : array [frame_t] of stripe_t;
  end;

var
  -- buffers and ctrl side
  buf : array [buf_t] of buffer_t;
  rbuf : buf_t;
  resume : seq_t;
  a_done : boolean;
  b_done : boolean;
  closing : boolean;
  pend_open : stripe_t;

  -- wire and link A rx
  wire : array [0..WIRE_DEPTH-1] of frame_msg;
  wire_n : wire_n_t;
  rx_open : boolean;
  rx_stripe : stripe_t;
  expect : seq_t;
  max_ahead : frame_t;

  -- crossing, DMA and commits
  cross : array [0..CROSS_DEPTH-1] of frame_msg;
  cross_n : cross_n_t;
  dma_busy : boolean;
  dma_frame : frame_msg;
  dma_buf : buf_t;
  dma_base : buf_t;
  commit : array [0..COMMIT_DEPTH-1] of frame_t;
  commit_n : commit_n_t;

  -- core and sequencer
  core_run : boolean;
  sq_buf : buf_t;
  sq_phase : phase_t;

  -- host
  h_active : boolean;
  h_stripe : stripe_t;
  h_seq : seq_t;

  -- ghosts
  done : array [stripe_t] of boolean;
  closed_short : boolean;


-- Helpers

function receiving(b : buf_t) : boolean;
begin
  return buf[b].state = RECEIVING | buf[b].state = GAP;
end;

function holds_stripe(b : buf_t) : boolean;
begin
  return !isundefined(buf[b].stripe) &
         forall i : frame_t do
           !isundefined(buf[b].slot[i]) & buf[b].slot[i] = buf[b].stripe
         endforall;
end;

function takeable(b : buf_t) : boolean;
begin
  if FIX_TAKE then
    return buf[b].state = FREE | buf[b].state = BAD;
  else
    return buf[b].state != ARMED & buf[b].state != EXPOSING &
           buf[b].state != COMPLETE;
  endif;
end;

function free_after_close(b : buf_t) : boolean;
begin
  return (!isundefined(rbuf) & rbuf = b) | takeable(b);
end;

function held(s : stripe_t) : boolean;
begin
  return exists c : buf_t do
    !isundefined(buf[c].stripe) & buf[c].stripe = s &
    buf[c].state != RECEIVING & buf[c].state != GAP & buf[c].state != BAD
  endexists;
end;

function in_gap() : boolean;
begin
  return !isundefined(max_ahead) & resume <= max_ahead;
end;

procedure clear_buffer(b : buf_t);
begin
  buf[b].state := FREE;
  undefine buf[b].stripe;
  undefine buf[b].slot;
end;

procedure flush_core_path();
begin
  undefine cross;
  cross_n := 0;
  if dma_busy then
    -- a frame cut mid-write leaves its slot unusable
    undefine buf[dma_buf].slot[dma_frame.seq];
  endif;
  dma_busy := false;
  undefine dma_frame;
  undefine dma_buf;
end;

procedure drop_commits();
begin
  undefine commit;
  commit_n := 0;
end;

procedure check_complete();
begin
  if !isundefined(rbuf) & a_done & b_done & !closing then
    assert "complete only from receiving" buf[rbuf].state = RECEIVING;
    buf[rbuf].state := COMPLETE;
    undefine rbuf;
    rx_open := false;
    undefine rx_stripe;
    a_done := false;
    b_done := false;
    undefine max_ahead;
  endif;
end;

procedure open_buffer(b : buf_t; s : stripe_t);
begin
  assert "opened buffer is takeable" takeable(b);
  assert "sequencer does not own the opened buffer"
    isundefined(sq_buf) | sq_buf != b;
  buf[b].state := RECEIVING;
  buf[b].stripe := s;
  undefine buf[b].slot;
  rbuf := b;
  dma_base := b;
  rx_open := true;
  rx_stripe := s;
  expect := 0;
  if FIX_OPEN_RESUME then
    resume := 0;
  endif;
  undefine max_ahead;
  a_done := false;
  b_done := false;
end;

procedure finish_close();
begin
  buf[rbuf].state := BAD;
  undefine rbuf;
  rx_open := false;
  undefine rx_stripe;
  expect := 0;
  if FIX_OPEN_RESUME then
    resume := 0;
  endif;
  undefine max_ahead;
  a_done := false;
  b_done := false;
  closing := false;
end;

procedure start_close();
begin
  if expect = FRAMES - 1 then
    closed_short := true;
  endif;
  if FIX_DRAIN then
    rx_open := false;
    undefine rx_stripe;
    closing := true;
  else
    finish_close();
  endif;
end;


-- Start

startstate
begin
  for b : buf_t do
    clear_buffer(b);
  endfor;
  undefine rbuf;
  resume := 0;
  a_done := false;
  b_done := false;
  closing := false;
  undefine pend_open;

  undefine wire;
  wire_n := 0;
  rx_open := false;
  undefine rx_stripe;
  expect := 0;
  undefine max_ahead;

  undefine cross;
  cross_n := 0;
  dma_busy := false;
  undefine dma_frame;
  undefine dma_buf;
  undefine dma_base;
  undefine commit;
  commit_n := 0;

  core_run := true;
  undefine sq_buf;
  undefine sq_phase;

  h_active := false;
  undefine h_stripe;
  undefine h_seq;

  for s : stripe_t do
    done[s] := false;
  endfor;
  closed_short := false;
end;


-- Host

rule "host sends next frame"
  h_active & h_seq < FRAMES & wire_n < WIRE_DEPTH
==>
begin
  wire[wire_n].stripe := h_stripe;
  wire[wire_n].seq := h_seq;
  wire_n := wire_n + 1;
  h_seq := h_seq + 1;
end;

rule "host resends from RESUME"
  h_active & h_seq != resume
==>
begin
  h_seq := resume;
end;

ruleset s : stripe_t; b : buf_t do
  rule "host OPEN"
    !done[s] & core_run & !closing & !held(s) &
    (forall t : stripe_t do t >= s | done[t] | held(t) endforall) &
    (free_after_close(b) | !(exists c : buf_t do free_after_close(c) endexists))
  ==>
  begin
    h_active := true;
    h_stripe := s;
    h_seq := 0;

    -- close the receiving stripe first
    if FIX_DRAIN & !isundefined(rbuf) then
      start_close();
      pend_open := s;
    else
      if !isundefined(rbuf) then
        start_close();
      endif;

      -- engine picks buffer b, or refuses when none is takeable
      if takeable(b) then
        open_buffer(b, s);
      else
        h_active := false;
        undefine h_stripe;
        undefine h_seq;
      endif;
    endif;
  end;
endruleset;

rule "host CLOSE"
  !isundefined(rbuf) & !closing
==>
begin
  h_active := false;
  undefine h_stripe;
  undefine h_seq;
  start_close();
end;

ruleset s : stripe_t do
  rule "host ARM"
    core_run & isundefined(sq_buf) &
    exists b : buf_t do
      buf[b].state = COMPLETE & buf[b].stripe = s
    endexists
  ==>
  begin
    for b : buf_t do
      if isundefined(sq_buf) & buf[b].state = COMPLETE & buf[b].stripe = s then
        buf[b].state := PRIMING;
        sq_buf := b;
        sq_phase := PRIME;
      endif;
    endfor;
  end;
endruleset;


-- Close drain and pending open

ruleset b : buf_t do
  rule "close drained"
    closing & core_run & resume = expect & cross_n = 0 & !dma_busy &
    commit_n = 0 & (isundefined(pend_open) | free_after_close(b))
  ==>
  begin
    finish_close();
    if !isundefined(pend_open) then
      open_buffer(b, pend_open);
      undefine pend_open;
    endif;
  end;
endruleset;


-- Wire

ruleset i : 0..WIRE_DEPTH-1 do
  rule "wire loses a frame"
    i < wire_n
  ==>
  var j : 0..WIRE_DEPTH;
  begin
    j := i;
    while j + 1 < wire_n do
      wire[j] := wire[j + 1];
      j := j + 1;
    endwhile;
    undefine wire[wire_n - 1];
    wire_n := wire_n - 1;
  end;
endruleset;


-- Link A rx sequence check

rule "rx takes a frame"
  wire_n > 0 & (cross_n < CROSS_DEPTH | !core_run)
==>
var f : frame_msg;
    j : 0..WIRE_DEPTH;
begin
  f := wire[0];
  j := 0;
  while j + 1 < wire_n do
    wire[j] := wire[j + 1];
    j := j + 1;
  endwhile;
  undefine wire[wire_n - 1];
  wire_n := wire_n - 1;

  if !core_run then
    -- cut, the crossing is in reset
  elsif !rx_open | rx_stripe != f.stripe then
    -- no open stripe or wrong stripe
  elsif f.seq > expect then
    if isundefined(max_ahead) | f.seq > max_ahead then
      max_ahead := f.seq;
    endif;
    if !isundefined(rbuf) & buf[rbuf].state = RECEIVING & resume <= f.seq then
      buf[rbuf].state := GAP;
    endif;
  elsif f.seq < expect then
    -- duplicate
  else
    cross[cross_n] := f;
    cross_n := cross_n + 1;
    expect := expect + 1;
    if MUT_RESUME_ON_ACCEPT then
      resume := f.seq + 1;
    endif;
  endif;
end;

rule "rx domain reset"
  true
==>
begin
  if FIX_FLUSH then
    flush_core_path();
    drop_commits();
  endif;
  expect := resume;
end;


-- Core DMA

rule "DMA takes a frame"
  core_run & cross_n > 0 & !dma_busy
==>
var f : frame_msg;
    b : buf_t;
    j : 0..CROSS_DEPTH;
begin
  f := cross[0];
  j := 0;
  while j + 1 < cross_n do
    cross[j] := cross[j + 1];
    j := j + 1;
  endwhile;
  undefine cross[cross_n - 1];
  cross_n := cross_n - 1;

  if FIX_DRAIN then
    assert "DMA frame has a receiving buffer" !isundefined(rbuf);
    b := rbuf;
  else
    assert "DMA frame has a buffer base" !isundefined(dma_base);
    b := dma_base;
  endif;

  -- ownership and order
  assert "DMA writes only a receiving buffer" receiving(b);
  assert "DMA never writes a sequencer buffer" isundefined(sq_buf) | sq_buf != b;
  assert "frames written in order"
    forall i : frame_t do
      i >= f.seq |
      (!isundefined(buf[b].slot[i]) & buf[b].slot[i] = f.stripe)
    endforall;

  undefine buf[b].slot[f.seq];
  dma_busy := true;
  dma_frame := f;
  dma_buf := b;
end;

rule "DMA writes the last word"
  core_run & dma_busy & commit_n < COMMIT_DEPTH
==>
begin
  buf[dma_buf].slot[dma_frame.seq] := dma_frame.stripe;
  commit[commit_n] := dma_frame.seq;
  commit_n := commit_n + 1;
  dma_busy := false;
  undefine dma_frame;
  undefine dma_buf;
end;


-- Ctrl takes a commit

rule "ctrl takes a commit"
  commit_n > 0
==>
var n : frame_t;
    j : 0..COMMIT_DEPTH;
begin
  n := commit[0];
  j := 0;
  while j + 1 < commit_n do
    commit[j] := commit[j + 1];
    j := j + 1;
  endwhile;
  undefine commit[commit_n - 1];
  commit_n := commit_n - 1;

  assert "commit has a receiving stripe" !isundefined(rbuf) & receiving(rbuf);
  assert "commit never skips ahead of RESUME" n <= resume;

  if n = resume then
    resume := n + 1;
  endif;
  if n = FRAMES - 1 then
    a_done := true;
  endif;
  if buf[rbuf].state = GAP & !in_gap() then
    buf[rbuf].state := RECEIVING;
  endif;
  check_complete();
end;


-- Link B, abstracted

rule "link B commits its last frame"
  !isundefined(rbuf) & !closing & !b_done & core_run
==>
begin
  b_done := true;
  check_complete();
end;


-- Sequencer

rule "priming done"
  core_run & !isundefined(sq_phase) & sq_phase = PRIME
==>
begin
  assert "primed buffer still PRIMING" buf[sq_buf].state = PRIMING;
  buf[sq_buf].state := ARMED;
  sq_phase := WAIT;
end;

rule "trigger"
  core_run & !isundefined(sq_phase) & sq_phase = WAIT
==>
begin
  assert "armed buffer still ARMED" buf[sq_buf].state = ARMED;
  assert "exposed buffer holds its stripe" holds_stripe(sq_buf);
  buf[sq_buf].state := EXPOSING;
  sq_phase := RUN;
end;

rule "exposure ends, last line or underrun"
  core_run & !isundefined(sq_phase) & sq_phase = RUN
==>
begin
  assert "exposing buffer still EXPOSING" buf[sq_buf].state = EXPOSING;
  done[buf[sq_buf].stripe] := true;
  clear_buffer(sq_buf);
  undefine sq_buf;
  undefine sq_phase;
end;


-- Core lock loss and relock

rule "core lock lost"
  core_run
==>
begin
  core_run := false;
  flush_core_path();
  if FIX_FLUSH then
    drop_commits();
  endif;

  -- stop the sequencer
  if !isundefined(sq_buf) then
    if sq_phase = RUN then
      done[buf[sq_buf].stripe] := true;
      clear_buffer(sq_buf);
    else
      buf[sq_buf].state := COMPLETE;
    endif;
    undefine sq_buf;
    undefine sq_phase;
  endif;
end;

rule "core relock within 30 ms"
  !core_run
==>
begin
  core_run := true;
  expect := resume;
end;

rule "core relock after more than 30 ms"
  !core_run
==>
begin
  core_run := true;
  for b : buf_t do
    clear_buffer(b);
  endfor;
  undefine rbuf;
  closing := false;
  undefine pend_open;
  a_done := false;
  b_done := false;
  undefine max_ahead;
  resume := 0;
  expect := 0;
  if FIX_OUTAGE_CLOSE then
    rx_open := false;
    undefine rx_stripe;
  endif;
end;


-- Properties

invariant "complete, armed or exposed buffers hold their stripe"
  forall b : buf_t do
    (buf[b].state != COMPLETE & buf[b].state != PRIMING &
     buf[b].state != ARMED & buf[b].state != EXPOSING) | holds_stripe(b)
  endforall;

invariant "sequencer buffer is never receiving"
  isundefined(sq_buf) | !receiving(sq_buf);

invariant "DMA target is never owned by the sequencer"
  !dma_busy | isundefined(sq_buf) | dma_buf != sq_buf;

invariant "GAP holds exactly while RESUME has not passed the highest drop"
  isundefined(rbuf) | closing |
  (buf[rbuf].state = GAP) = in_gap();

invariant "at most one buffer receiving"
  forall b : buf_t do
    forall c : buf_t do
      b = c | !receiving(b) | !receiving(c)
    endforall
  endforall;

invariant "RESUME never passes EXPECT"
  resume <= expect;

liveness "every stripe can still be exposed"
  forall s : stripe_t do done[s] endforall;

cover "a stripe completes after a close that waited for its last frame"
  closed_short & exists b : buf_t do buf[b].state = COMPLETE endexists;

cover "both buffers busy"
  forall b : buf_t do buf[b].state != FREE & buf[b].state != BAD endforall;
