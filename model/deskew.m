-- Deskew protocol of dsirx_top at the level of EB words: start on burst-start
-- heads, lockstep reads, end of burst, abort and flush.

const
  TRIOS: 3;
  DEPTH: 2;        -- EB words
  BURSTS: 2;
  LAST: 5;         -- word positions 0 to 4 carry S H S H P, position 5 the end word
  FAULTS: 1;       -- faults injected per run
  OVERFLOW_EDGE: true; -- abort once on the rising edge of the overflow status, not on its level

type
  trio_t: 0..TRIOS-1;
  burst_t: 0..BURSTS-1;
  position_t: 0..LAST;
  kind_t: enum {DATA, SYNC, FINISH};
  word_t: record
    kind: kind_t;
    start: boolean;   -- tag[1]
    burst: burst_t;   -- ghost
    position: position_t; -- ghost
  end;
  eb_t: record
    count: 0..DEPTH;
    slot: array[0..DEPTH-1] of word_t;
  end;
  phase_t: enum {GAP, SEND, DROP, HELD};
  writer_t: record
    phase: phase_t;
    burst: 0..BURSTS;   -- burst being sent, or the next one
    position: position_t;
    first: boolean;     -- next sync word is the burst start
    skip: boolean;      -- held in reset during a burst, which it then skips
  end;
  parse_t: enum {P_START, P_COPY1, P_SYNC2, P_COPY2, P_PAYLOAD};

var
  eb: array[trio_t] of eb_t;
  writer: array[trio_t] of writer_t;
  eb_reset: array[trio_t] of boolean;      -- read side held in reset
  reset_seen: array[trio_t] of boolean;
  overflow: array[trio_t] of boolean;      -- write side
  overflow_seen: array[trio_t] of boolean; -- after its synchroniser
  running: boolean;
  parse: parse_t;
  polluted: boolean;                       -- ghost: a read of this packet was misaligned
  faulty: array[burst_t] of boolean;       -- ghost: a fault or a skew beyond the band hit it
  current: burst_t;                        -- ghost: burst being read
  faults: 0..FAULTS;

-- WORDS AND BUFFERS

function kind_at(position: position_t): kind_t;
begin
  if position = LAST then return FINISH; endif;
  if position = 0 | position = 2 then return SYNC; endif;
  return DATA;
end;

procedure empty(k: trio_t);
begin
  eb[k].count := 0;
  for i: 0..DEPTH-1 do undefine eb[k].slot[i]; endfor;
end;

procedure push(k: trio_t; kind: kind_t; start: boolean; burst: burst_t; position: position_t);
begin
  assert eb[k].count < DEPTH "write into a full EB";
  eb[k].slot[eb[k].count].kind := kind;
  eb[k].slot[eb[k].count].start := start;
  eb[k].slot[eb[k].count].burst := burst;
  eb[k].slot[eb[k].count].position := position;
  eb[k].count := eb[k].count + 1;
end;

procedure pop(k: trio_t);
begin
  assert eb[k].count > 0 "read from an empty EB";
  for i: 0..DEPTH-2 do
    if i + 1 < eb[k].count then eb[k].slot[i] := eb[k].slot[i + 1]; endif;
  endfor;
  eb[k].count := eb[k].count - 1;
  undefine eb[k].slot[eb[k].count];
end;

procedure discard(k: trio_t);
begin
  assert faulty[eb[k].slot[0].burst] "a word of a burst without fault was discarded";
  pop(k);
end;

function start_head(k: trio_t): boolean;
begin
  return eb[k].count > 0 & eb[k].slot[0].kind = SYNC & eb[k].slot[0].start;
end;

procedure finish_burst(k: trio_t);
begin
  writer[k].phase := GAP;
  writer[k].burst := writer[k].burst + 1;
  undefine writer[k].position;
  undefine writer[k].first;
end;

procedure use_fault(b: burst_t);
begin
  faults := faults + 1;
  faulty[b] := true;
end;

-- The next burst begins only when the top is idle and holds no word of the
-- previous one. This stands for the integration condition on burst spacing.
function may_begin(b: 0..BURSTS): boolean;
begin
  if b = 0 then return true; endif;
  if b = BURSTS then return false; endif;
  if running then return false; endif;
  for j: trio_t do
    if overflow_seen[j] != overflow[j] then return false; endif;
    if writer[j].burst < b & writer[j].phase != HELD then return false; endif;
    for i: 0..DEPTH-1 do
      if i < eb[j].count then
        if eb[j].slot[i].burst = b - 1 then return false; endif;
      endif;
    endfor;
  endfor;
  return true;
end;

-- Trio j can still deliver the burst start of burst b.
function start_pending(j: trio_t; b: burst_t): boolean;
begin
  if writer[j].burst < b then return true; endif;
  if writer[j].burst > b then return exists i: 0..DEPTH-1 do
    i < eb[j].count & eb[j].slot[i].start & eb[j].slot[i].burst = b endexists; endif;
  if exists i: 0..DEPTH-1 do i < eb[j].count & eb[j].slot[i].start endexists then return true; endif;
  return writer[j].phase = GAP | (writer[j].phase = SEND & writer[j].first)
         | (writer[j].phase = HELD & !writer[j].skip);
end;

-- Trio j can still deliver words of the burst being read.
function words_pending(j: trio_t): boolean;
begin
  return eb[j].count > 0 | (writer[j].burst = current & writer[j].phase = SEND);
end;

-- TOP

procedure abort();
begin
  for k: trio_t do
    if start_head(k) then discard(k); endif;
  endfor;
  running := false;
  undefine current;
  undefine parse;
  polluted := false;
end;

procedure commit();
begin
  assert !polluted "a packet whose reads mixed word positions or bursts was committed";
end;

-- PARTITION AND TRANSMITTER RULES

ruleset k: trio_t do

  rule "begin burst"
    writer[k].phase = GAP & may_begin(writer[k].burst)
  ==>
  begin
    if exists j: trio_t do writer[j].phase = HELD endexists then
      faulty[writer[k].burst] := true;
    endif;
    writer[k].phase := SEND;
    writer[k].position := 0;
    writer[k].first := true;
  end;

  rule "begin burst, first sync missed"
    writer[k].phase = GAP & may_begin(writer[k].burst) & faults < FAULTS
  ==>
  begin
    use_fault(writer[k].burst);
    writer[k].phase := SEND;
    writer[k].position := 2;
    writer[k].first := true;
  end;

  rule "write word"
    writer[k].phase = SEND & eb[k].count < DEPTH
  ==>
  var kind: kind_t;
  begin
    kind := kind_at(writer[k].position);
    push(k, kind, kind = SYNC & writer[k].first, writer[k].burst, writer[k].position);
    if kind = SYNC & writer[k].first then
      writer[k].first := false;
      overflow[k] := false;
    endif;
    if kind = FINISH then
      finish_burst(k);
    else
      writer[k].position := writer[k].position + 1;
    endif;
  end;

  rule "end early"
    writer[k].phase = SEND & writer[k].position < LAST & eb[k].count < DEPTH & faults < FAULTS
  ==>
  begin
    use_fault(writer[k].burst);
    if !writer[k].first then
      push(k, FINISH, false, writer[k].burst, writer[k].position);
    endif;
    finish_burst(k);
  end;

  -- The status is an rclk level and the core samples it faster, so it never
  -- falls and rises again unseen.
  rule "overflow"
    writer[k].phase = SEND & eb[k].count = DEPTH & faults < FAULTS
    & overflow_seen[k] = overflow[k]
  ==>
  begin
    use_fault(writer[k].burst);
    overflow[k] := true;
    writer[k].phase := DROP;
  end;

  rule "fe_active falls after a dropped burst"
    writer[k].phase = DROP
  ==>
  begin
    finish_burst(k);
  end;

  rule "trio reset"
    writer[k].phase != HELD & faults < FAULTS & writer[k].burst < BURSTS
  ==>
  begin
    use_fault(writer[k].burst);
    for i: 0..DEPTH-1 do
      if i < eb[k].count then faulty[eb[k].slot[i].burst] := true; endif;
    endfor;
    if running then faulty[current] := true; endif;
    for j: trio_t do
      if writer[j].phase = SEND | writer[j].phase = DROP then faulty[writer[j].burst] := true; endif;
    endfor;
    empty(k);
    writer[k].skip := writer[k].phase = SEND | writer[k].phase = DROP;
    writer[k].phase := HELD;
    undefine writer[k].position;
    undefine writer[k].first;
    eb_reset[k] := true;
    reset_seen[k] := false;
    overflow[k] := false;
  end;

  rule "overflow status synchronised"
    overflow_seen[k] != overflow[k]
  ==>
  begin
    if OVERFLOW_EDGE & overflow[k] then abort(); endif;
    overflow_seen[k] := overflow[k];
  end;

-- TOP RULES

  rule "idle discard"
    !running & eb[k].count > 0 & !start_head(k)
  ==>
  begin
    discard(k);
  end;

  rule "abort on reset or overflow"
    (eb_reset[k] | (overflow_seen[k] & !OVERFLOW_EDGE))
    & (running | exists j: trio_t do start_head(j) endexists)
  ==>
  begin
    if eb_reset[k] then reset_seen[k] := true; endif;
    abort();
  end;

  rule "reset seen while idle"
    eb_reset[k] & !reset_seen[k] & !running
  ==>
  begin
    reset_seen[k] := true;
  end;

endruleset;

-- A trio released from reset waits for its next fe_active rise, so it joins the
-- earliest burst that another trio has not finished, or the one after it.
function open_burst(k: trio_t): 0..BURSTS;
var least: 0..BURSTS;
begin
  least := BURSTS;
  for j: trio_t do
    if j != k & writer[j].phase != HELD & writer[j].burst < least then least := writer[j].burst; endif;
  endfor;
  if least < writer[k].burst + (writer[k].skip ? 1 : 0) then
    least := writer[k].burst + (writer[k].skip ? 1 : 0);
  endif;
  return least;
end;

ruleset k: trio_t; target: 0..BURSTS do
  rule "trio reset released"
    writer[k].phase = HELD & reset_seen[k]
    & target >= open_burst(k) & target <= open_burst(k) + 1
  ==>
  begin
    for b: burst_t do
      if b >= writer[k].burst & b < target then faulty[b] := true; endif;
    endfor;
    eb_reset[k] := false;
    reset_seen[k] := false;
    writer[k].phase := GAP;
    writer[k].burst := target;
    writer[k].skip := false;
  end;
endruleset;

rule "start"
  !running & (forall k: trio_t do
    start_head(k) & !eb_reset[k] & (OVERFLOW_EDGE | !overflow_seen[k])
  endforall)
==>
begin
  running := true;
  current := eb[0].slot[0].burst;
  parse := P_START;
  polluted := false;
end;

-- The wait timer is free to expire at any time while some but not all heads are
-- burst starts, so every skew, inside the band or beyond it, is covered.
rule "wait timer expires"
  !running & (exists k: trio_t do start_head(k) endexists)
  & !(forall k: trio_t do start_head(k) endforall)
==>
begin
  for k: trio_t do
    if start_head(k) then
      if forall j: trio_t do start_pending(j, eb[k].slot[0].burst) endforall then
        faulty[eb[k].slot[0].burst] := true;
      endif;
    endif;
  endfor;
  abort();
end;

rule "empty EB while another is full"
  running & (exists k: trio_t do eb[k].count = 0 endexists)
  & (exists k: trio_t do eb[k].count = DEPTH endexists)
==>
begin
  if forall j: trio_t do words_pending(j) endforall then
    faulty[current] := true;
  endif;
  abort();
end;

rule "common read"
  running & (forall k: trio_t do eb[k].count > 0 endforall)
==>
var
  kind: kind_t;
  same_kind: boolean;
  aligned: boolean;
  blame: boolean;
begin
  kind := eb[0].slot[0].kind;
  same_kind := true;
  aligned := true;
  blame := false;
  for k: trio_t do
    if eb[k].slot[0].kind != kind then same_kind := false; endif;
    if eb[k].slot[0].burst != eb[0].slot[0].burst
       | eb[k].slot[0].position != eb[0].slot[0].position then
      aligned := false;
    endif;
    if faulty[eb[k].slot[0].burst] then blame := true; endif;
  endfor;
  assert aligned | blame "a fault-free burst gave a misaligned read";
  if !aligned then polluted := true; endif;
  for k: trio_t do pop(k); endfor;

  if !same_kind then
    abort();
  elsif kind = FINISH then
    if parse = P_PAYLOAD then commit(); endif;
    if parse = P_PAYLOAD | parse = P_START then
      running := false;
      undefine current;
      undefine parse;
      polluted := false;
    else
      abort();
    endif;
  elsif kind = SYNC then
    if parse = P_PAYLOAD then
      commit();
      parse := P_COPY1;
      polluted := !aligned;
    elsif parse = P_START then
      parse := P_COPY1;
    elsif parse = P_SYNC2 then
      parse := P_COPY2;
    else
      abort();
    endif;
  else
    if parse = P_COPY1 then
      parse := P_SYNC2;
    elsif parse = P_COPY2 | parse = P_PAYLOAD then
      parse := P_PAYLOAD;
    else
      abort();
    endif;
  endif;
end;

-- Start again once every burst is through, so that a stuck state is a deadlock.
rule "next run"
  !running & (forall k: trio_t do
    writer[k].burst = BURSTS & writer[k].phase = GAP & eb[k].count = 0
    & overflow_seen[k] = overflow[k]
  endforall)
==>
begin
  for k: trio_t do
    writer[k].burst := 0;
    overflow[k] := false;
    overflow_seen[k] := false;
  endfor;
  faults := 0;
  for b: burst_t do faulty[b] := false; endfor;
end;

startstate
begin
  for k: trio_t do
    empty(k);
    writer[k].phase := GAP;
    writer[k].burst := 0;
    undefine writer[k].position;
    undefine writer[k].first;
    writer[k].skip := false;
    eb_reset[k] := false;
    reset_seen[k] := false;
    overflow[k] := false;
    overflow_seen[k] := false;
  endfor;
  running := false;
  undefine current;
  undefine parse;
  polluted := false;
  for b: burst_t do faulty[b] := false; endfor;
  faults := 0;
end;

invariant "an EB never holds more than one burst start"
  forall k: trio_t do
    forall i: 0..DEPTH-1 do
      forall j: 0..DEPTH-1 do
        (i < j & j < eb[k].count & eb[k].slot[i].kind = SYNC & eb[k].slot[i].start
          & eb[k].slot[j].kind = SYNC & eb[k].slot[j].start) -> eb[k].slot[i].burst != eb[k].slot[j].burst
      endforall
    endforall
  endforall;

liveness "every buffer returns to idle"
  !running & forall k: trio_t do eb[k].count = 0 & writer[k].phase != HELD endforall;
