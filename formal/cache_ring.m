-- Tile-cache ring pipeline

const
  RING : 8;
  HALF : 2;
  WORDS : 2;
  CYCLES : 8;
  LANES : 3;
  STAGGER : 2;
  MAX_LINES : 11;
  STALL_BUDGET : 2;

  -- mutations for the negative runs
  MUT_LEAD_PLUS_ONE : false;
  MUT_LANE0_OLDEST : false;

type
  line_t : 0..MAX_LINES-1;
  count_t : 0..MAX_LINES;
  slot_t : 0..RING-1;
  word_t : 0..WORDS;
  cycle_t : 0..CYCLES-1;
  lane_t : 0..LANES-1;
  pipe_t : 1..STAGGER*(LANES-1);
  phase_t : enum { PRIMING, ARMED, EXPOSING, FINISHED, UNDERRUN };

  ring_entry : record
    line : line_t;
    words : word_t;
  end;

  lane_state : record
    line : line_t;
    cycle : cycle_t;
  end;

var
  lines : count_t;
  phase : phase_t;

  -- fill
  fill : count_t;
  filling : boolean;
  fill_words : word_t;
  stalls : 0..STALL_BUDGET+1;
  ring : array [slot_t] of ring_entry;

  -- lanes and line timing
  lane : array [lane_t] of lane_state;
  go : array [pipe_t] of line_t;
  next_line : count_t;
  last_done : count_t;
  sent : count_t;
  tick : cycle_t;

  -- ghost
  over_budget : boolean;


-- Helpers

function line_ready(j : line_t) : boolean;
begin
  return !isundefined(ring[j % RING].line) & ring[j % RING].line = j &
         ring[j % RING].words = WORDS;
end;

function window_missing(y : line_t) : boolean;
begin
  return exists j : line_t do
    j + HALF >= y & j <= y + HALF & j < lines & !line_ready(j)
  endexists;
end;

function compute_gate(y : line_t) : boolean;
begin
  if y + HALF + 1 < lines then
    return fill >= y + HALF + 1;
  else
    return fill >= lines;
  endif;
end;

function oldest() : count_t;
begin
  if MUT_LANE0_OLDEST then
    if !isundefined(lane[0].line) then
      return lane[0].line;
    else
      return next_line;
    endif;
  else
    return last_done;
  endif;
end;

function fill_gate() : boolean;
begin
  if MUT_LEAD_PLUS_ONE then
    return fill < oldest() + RING - HALF + 1;
  else
    return fill < oldest() + RING - HALF;
  endif;
end;


-- Start, one per stripe length

ruleset n : 1..MAX_LINES do
  startstate
  begin
    lines := n;
    phase := PRIMING;
    fill := 0;
    filling := false;
    fill_words := 0;
    stalls := 0;
    undefine ring;
    undefine lane;
    undefine go;
    next_line := 0;
    last_done := 0;
    sent := 0;
    tick := 0;
    over_budget := false;
  end;
endruleset;


-- One core cycle

ruleset stall : boolean; trigger : boolean do
  rule "core cycle"
    phase = PRIMING | phase = ARMED | phase = EXPOSING
  ==>
  var go_new : line_t;
      missing : boolean;
      slot : slot_t;
  begin
    -- check every read of this cycle
    for k : lane_t do
      if !isundefined(lane[k].line) then
        for j : line_t do
          if j + HALF >= lane[k].line & j <= lane[k].line + HALF & j < lines then
            assert "lane reads only whole lines of its window" line_ready(j);
          endif;
        endfor;
      endif;
    endfor;

    -- advance the lanes
    for k : lane_t do
      if !isundefined(lane[k].line) then
        if lane[k].cycle = CYCLES - 1 then
          undefine lane[k];
          if k = LANES - 1 then
            last_done := last_done + 1;
          endif;
        else
          lane[k].cycle := lane[k].cycle + 1;
        endif;
      endif;
    endfor;

    -- start the staggered lanes
    for k : lane_t do
      if k > 0 then
        if !isundefined(go[STAGGER * k]) then
          assert "lane idle at its line start" isundefined(lane[k].line);
          lane[k].line := go[STAGGER * k];
          lane[k].cycle := 0;
        endif;
      endif;
    endfor;

    -- sequencer
    undefine go_new;
    if phase = PRIMING then
      if next_line = 0 & compute_gate(0) then
        go_new := 0;
        next_line := 1;
      elsif last_done = 1 then
        phase := ARMED;
      endif;
    elsif phase = ARMED then
      if trigger then
        phase := EXPOSING;
        tick := 0;
        sent := 0;
        if next_line < lines then
          missing := window_missing(next_line);
          if compute_gate(next_line) then
            assert "gate passes only with the window in the ring" !missing;
            go_new := next_line;
            next_line := next_line + 1;
          else
            assert "underrun only when the window is missing" missing;
            phase := UNDERRUN;
          endif;
        endif;
      endif;
    else
      if tick = CYCLES - 1 then
        tick := 0;
        sent := sent + 1;
        if sent = lines then
          phase := FINISHED;
        elsif next_line < lines then
          missing := window_missing(next_line);
          if compute_gate(next_line) then
            assert "gate passes only with the window in the ring" !missing;
            go_new := next_line;
            next_line := next_line + 1;
          else
            assert "underrun only when the window is missing" missing;
            phase := UNDERRUN;
          endif;
        endif;
      else
        tick := tick + 1;
      endif;
    endif;

    -- lane 0 and the line_go pipeline
    if !isundefined(go_new) then
      assert "lane 0 idle at its line start" isundefined(lane[0].line);
      lane[0].line := go_new;
      lane[0].cycle := 0;
    endif;
    for i : pipe_t do
      if STAGGER * (LANES - 1) + 1 - i > 1 then
        if isundefined(go[STAGGER * (LANES - 1) - i]) then
          undefine go[STAGGER * (LANES - 1) + 1 - i];
        else
          go[STAGGER * (LANES - 1) + 1 - i] := go[STAGGER * (LANES - 1) - i];
        endif;
      endif;
    endfor;
    if isundefined(go_new) then
      undefine go[1];
    else
      go[1] := go_new;
    endif;

    -- fill, one word a cycle unless the SDRAM stalls
    if filling then
      slot := fill % RING;
      if stall then
        if stalls <= STALL_BUDGET then
          stalls := stalls + 1;
        endif;
        if stalls > STALL_BUDGET then
          over_budget := true;
        endif;
      else
        fill_words := fill_words + 1;
        ring[slot].words := fill_words;
        if fill_words = WORDS then
          fill := fill + 1;
          filling := false;
          fill_words := 0;
          stalls := 0;
        endif;
      endif;
    elsif fill < lines & (phase = PRIMING | phase = ARMED | phase = EXPOSING) &
          fill_gate() then
      slot := fill % RING;
      assert "fill never overwrites a line the slowest lane still needs"
        isundefined(ring[slot].line) | ring[slot].line + HALF < last_done;
      ring[slot].line := fill;
      ring[slot].words := 0;
      filling := true;
    endif;
  end;
endruleset;


-- Properties

invariant "fill lead within the ring"
  fill <= last_done + RING - HALF;

invariant "no underrun while the fill keeps its rate"
  phase != UNDERRUN | over_budget;

liveness "the stripe ends"
  phase = FINISHED | phase = UNDERRUN;

cover "underrun reached" phase = UNDERRUN;
cover "stripe finished" phase = FINISHED;
