-- Read-enable pipeline of dsirx_top, one rule firing per core_clk edge:
-- partition head registers, AND of eb_avail, top input registers, registered
-- abort decision, flush.

const
  TRIOS: 3;
  DEPTH: 2;            -- words visible to the read side, head register included
  BURSTS: 2;
  LAST: 5;             -- word positions 0 to 4 carry S D S D D, position 5 the end word
  FAULTS: 1;
  MERGE_GATED: true;   -- the merge drops its input while the registered abort is high
  ARRIVALS: 8;         -- 2 to the power TRIOS

type
  trio_t: 0..TRIOS-1;
  burst_t: 0..BURSTS-1;
  position_t: 0..LAST;
  kind_t: enum {DATA, SYNC, FINISH};
  word_t: record
    kind: kind_t;
    start: boolean;
    burst: burst_t;        -- ghost
    position: position_t;  -- ghost
  end;
  eb_t: record
    count: 0..DEPTH;
    slot: array[0..DEPTH-1] of word_t;   -- slot 0 is the head register
  end;
  writer_t: record
    sending: boolean;
    burst: 0..BURSTS;
    position: position_t;
    first: boolean;
  end;
  input_t: record
    valid: boolean;
    word: word_t;
    late: boolean;         -- ghost: read in the cycle the abort was decided
  end;

var
  eb: array[trio_t] of eb_t;
  writer: array[trio_t] of writer_t;
  running: boolean;
  abort_registered: boolean;
  input: array[trio_t] of input_t;
  merged_valid: boolean;
  merged: word_t;
  faulty: array[burst_t] of boolean;   -- ghost
  faults: 0..FAULTS;

function kind_at(position: position_t): kind_t;
begin
  if position = LAST then return FINISH; endif;
  if position = 0 | position = 2 then return SYNC; endif;
  return DATA;
end;

function start_head(k: trio_t): boolean;
begin
  return eb[k].count > 0 & eb[k].slot[0].kind = SYNC & eb[k].slot[0].start;
end;

function all_start_heads(): boolean;
begin
  return forall k: trio_t do start_head(k) endforall;
end;

function bit(value: 0..255; k: trio_t): boolean;
var rest: 0..255;
begin
  rest := value;
  for i: trio_t do
    if i < k then rest := rest / 2; endif;
  endfor;
  return rest % 2 = 1;
end;

-- The next burst begins only when the top is idle and holds no word of the
-- previous one, which stands for the integration condition on burst spacing.
function may_begin(b: 0..BURSTS): boolean;
begin
  if b = 0 then return true; endif;
  if b = BURSTS | running | abort_registered | merged_valid then return false; endif;
  for j: trio_t do
    if writer[j].burst < b | input[j].valid then return false; endif;
    if eb[j].count > 0 then return false; endif;
  endfor;
  return true;
end;

-- PARTITION AND TRANSMITTER

ruleset k: trio_t do

  rule "begin burst"
    !writer[k].sending & may_begin(writer[k].burst)
  ==>
  begin
    writer[k].sending := true;
    writer[k].position := 0;
    writer[k].first := true;
  end;

  rule "begin burst, first sync missed"
    !writer[k].sending & may_begin(writer[k].burst) & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    faulty[writer[k].burst] := true;
    writer[k].sending := true;
    writer[k].position := 2;
    writer[k].first := true;
  end;

  rule "end early"
    writer[k].sending & !writer[k].first & writer[k].position < LAST & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    faulty[writer[k].burst] := true;
    writer[k].position := LAST;
  end;

endruleset;

-- CORE CYCLE

-- One firing is one core_clk edge. The arrival choice gives, per trio, whether
-- the synchronised write pointer shows one more word at this edge. The other
-- choices are an abort from outside the word stream (band, overflow, reset or
-- header), and the expiry of the wait timer.
ruleset arrival: 0..ARRIVALS-1; outside: boolean; expire: boolean do
  rule "core cycle"
    (!outside | running) & (!expire | (!running & !all_start_heads()
                                       & exists k: trio_t do start_head(k) endexists))
  ==>
  var
    read_enable: array[trio_t] of boolean;
    avail_all: boolean;
    abort_now: boolean;
    end_now: boolean;
    lockstep: boolean;
    next_input: array[trio_t] of input_t;
    aligned: boolean;
    blame: boolean;
  begin
    -- Decisions from the registers of this cycle
    avail_all := forall k: trio_t do eb[k].count > 0 endforall;
    abort_now := false;
    end_now := false;
    if running & !abort_registered & (forall k: trio_t do input[k].valid endforall) then
      for k: trio_t do
        if input[k].word.kind != input[0].word.kind then abort_now := true; endif;
      endfor;
      end_now := !abort_now & input[0].word.kind = FINISH;
    endif;
    if outside & !abort_registered then abort_now := true; endif;

    -- Read enables
    lockstep := running & !abort_registered;
    for k: trio_t do
      if lockstep then
        read_enable[k] := avail_all;
      elsif abort_registered | expire then
        read_enable[k] := eb[k].count > 0;
      else
        read_enable[k] := eb[k].count > 0 & !start_head(k);
      endif;
    endfor;

    -- Top input registers
    for k: trio_t do
      next_input[k].valid := lockstep & read_enable[k];
      if next_input[k].valid then
        next_input[k].word := eb[k].slot[0];
        next_input[k].late := abort_now;
      else
        undefine next_input[k].word;
        next_input[k].late := false;
      endif;
    endfor;

    -- Merge
    if (forall k: trio_t do input[k].valid endforall) & !abort_now
       & !(abort_registered & MERGE_GATED) & !end_now then
      aligned := true;
      blame := false;
      for k: trio_t do
        if input[k].word.burst != input[0].word.burst
           | input[k].word.position != input[0].word.position then
          aligned := false;
        endif;
        if faulty[input[k].word.burst] then blame := true; endif;
        assert !input[k].late "a word read after the abort decision reached the merged stream";
      endfor;
      assert aligned | blame "the merged stream mixed word positions of a fault-free burst";
      merged_valid := true;
      merged := input[0].word;
    else
      merged_valid := false;
      undefine merged;
    endif;

    -- Partition head registers and arrivals
    for k: trio_t do
      if read_enable[k] then
        for i: 0..DEPTH-2 do
          if i + 1 < eb[k].count then eb[k].slot[i] := eb[k].slot[i + 1]; endif;
        endfor;
        eb[k].count := eb[k].count - 1;
        undefine eb[k].slot[eb[k].count];
      endif;
      if bit(arrival, k) & writer[k].sending & eb[k].count < DEPTH then
        eb[k].slot[eb[k].count].kind := kind_at(writer[k].position);
        eb[k].slot[eb[k].count].start := writer[k].first & kind_at(writer[k].position) = SYNC;
        eb[k].slot[eb[k].count].burst := writer[k].burst;
        eb[k].slot[eb[k].count].position := writer[k].position;
        eb[k].count := eb[k].count + 1;
        if kind_at(writer[k].position) = SYNC then writer[k].first := false; endif;
        if writer[k].position = LAST then
          writer[k].sending := false;
          writer[k].burst := writer[k].burst + 1;
          undefine writer[k].position;
          undefine writer[k].first;
        else
          writer[k].position := writer[k].position + 1;
        endif;
      endif;
    endfor;

    -- Mode, registered abort and input registers
    if abort_registered | end_now then
      running := false;
    elsif !running & !expire & all_start_heads() then
      running := true;
    endif;
    abort_registered := abort_now;
    input := next_input;
  end;
endruleset;

-- Start again once every burst is through, so that a stuck state is a deadlock.
rule "next run"
  !running & !abort_registered & !merged_valid
  & (forall k: trio_t do
       !writer[k].sending & writer[k].burst = BURSTS & eb[k].count = 0 & !input[k].valid
     endforall)
==>
begin
  for k: trio_t do writer[k].burst := 0; endfor;
  for b: burst_t do faulty[b] := false; endfor;
  faults := 0;
end;

startstate
begin
  for k: trio_t do
    eb[k].count := 0;
    for i: 0..DEPTH-1 do undefine eb[k].slot[i]; endfor;
    writer[k].sending := false;
    writer[k].burst := 0;
    undefine writer[k].position;
    undefine writer[k].first;
    input[k].valid := false;
    undefine input[k].word;
    input[k].late := false;
  endfor;
  running := false;
  abort_registered := false;
  merged_valid := false;
  undefine merged;
  for b: burst_t do faulty[b] := false; endfor;
  faults := 0;
end;

invariant "input registers hold one word position in a fault-free burst"
  (forall k: trio_t do input[k].valid endforall)
  -> (forall k: trio_t do
        (input[k].word.burst = input[0].word.burst & input[k].word.position = input[0].word.position)
        | faulty[input[k].word.burst] | faulty[input[0].word.burst]
      endforall);

invariant "input registers fill together"
  (exists k: trio_t do input[k].valid endexists) -> (forall k: trio_t do input[k].valid endforall);

liveness "every buffer returns to idle"
  !running & forall k: trio_t do eb[k].count = 0 endforall;
