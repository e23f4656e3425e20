-- Prefetch buffer lookup and fill pipeline, one rule firing per core clock edge

const
  SLOTS: 2;
  LINES: 2;
  SECTORS: 2;
  WORDS: 4;
  RETURN_DEPTH: 3;

  -- First read-return push of a hit, in edges after rd_start: four nominal, one more behind a fill word.
  -- The bound holds for a lookup that leaves room in the read-return FIFO for every word in flight and one more.
  HIT_NOMINAL: 4;
  HIT_LIMIT: 5;

type
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  sector_t: 0..SECTORS-1;
  word_t: 0..WORDS-1;
  bank_t: 0..1;
  gen_t: 0..1;
  age_t: 0..HIT_LIMIT+1;

  -- contents of one macro word: the line and write generation it was filled from
  content_t: record
    line: line_t;
    gen: gen_t;
  end;

  -- Stage 0 idle, 1 read issued at the last edge (macro clock must stay off), 2 dout held for capture.
  -- A word of a read that has been stopped or replaced is no longer current and carries the old tag.
  bank_state_t: record
    stage: 0..2;
    data: content_t;
    current: boolean;
  end;

  skid_t: record
    full: boolean;
    word: word_t;
  end;

  fill_phase_t: enum { FILL_NONE, FILL_WAIT, FILL_DATA };

  event_t: enum { EV_NONE, EV_START, EV_STOP, EV_INVALIDATE };

var
  -- tag table
  used: array [slot_t] of boolean;
  tag: array [slot_t] of line_t;
  valid: array [slot_t] of array [sector_t] of boolean;
  stale: array [slot_t] of boolean;

  -- missed lookup, applied at the next edge
  miss_valid: boolean;
  miss_line: line_t;
  miss_slot: slot_t;
  miss_first: sector_t;
  miss_gen: gen_t;

  -- invalidation, applied at the next edge
  inv_valid: boolean;
  inv_line: line_t;

  -- macros and their pipeline
  memory: array [slot_t] of array [word_t] of content_t;
  bank: array [bank_t] of bank_state_t;
  skid: array [bank_t] of skid_t;

  -- fill
  fill_phase: fill_phase_t;
  fill_slot: slot_t;
  fill_gen: gen_t;
  fill_first: sector_t;
  fill_arrived: 0..WORDS;
  fill_written: array [word_t] of boolean;

  -- read stream
  stream_active: boolean;
  read_slot: slot_t;
  read_line: line_t;
  read_word: word_t;
  read_hit: boolean;
  read_age: age_t;
  read_pushed: boolean;

  return_count: 0..RETURN_DEPTH;
  generation: array [line_t] of gen_t;

function word_bank(w: word_t): bank_t;
begin
  return w % 2;
end;

function word_sector(w: word_t): sector_t;
begin
  return w / 2;
end;

function in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  for b: bank_t do
    if bank[b].stage != 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A slot that a lookup can hit. The victim of a pending miss still holds its old line and is masked.
function usable(s: slot_t): boolean;
begin
  return used[s] & !stale[s] & !(miss_valid & miss_slot = s);
end;

-- fill word arriving at this edge, critical sector first
function arriving_word(): word_t;
begin
  return ((fill_first * 2) + fill_arrived) % WORDS;
end;

procedure free_slot(s: slot_t);
begin
  used[s] := false;
  undefine tag[s];
  undefine valid[s];
  undefine stale[s];
  undefine memory[s];
end;

procedure end_fill();
begin
  if stale[fill_slot] then
    free_slot(fill_slot);
  end;
  fill_phase := FILL_NONE;
  undefine fill_slot;
  undefine fill_gen;
  undefine fill_first;
  undefine fill_arrived;
  undefine fill_written;
end;

procedure write_fill_word(w: word_t);
var s: sector_t;
begin
  memory[fill_slot][w].line := tag[fill_slot];
  memory[fill_slot][w].gen := fill_gen;
  fill_written[w] := true;
  s := word_sector(w);
  if !stale[fill_slot] & fill_written[2 * s] & fill_written[2 * s + 1] then
    valid[fill_slot][s] := true;
  end;
end;

-- Words in flight keep their old tag, and the front end drops them.
procedure end_stream();
begin
  for b: bank_t do
    if bank[b].stage != 0 then
      bank[b].current := false;
    end;
  end;
  stream_active := false;
  undefine read_slot;
  undefine read_line;
  undefine read_word;
  undefine read_hit;
  undefine read_age;
  undefine read_pushed;
end;

procedure clear_miss();
begin
  miss_valid := false;
  undefine miss_line;
  undefine miss_slot;
  undefine miss_first;
  undefine miss_gen;
end;

startstate "reset"
  for s: slot_t do
    free_slot(s);
  end;
  clear_miss();
  inv_valid := false;
  undefine inv_line;
  for b: bank_t do
    bank[b].stage := 0;
    undefine bank[b].data;
    undefine bank[b].current;
    skid[b].full := false;
    undefine skid[b].word;
  end;
  fill_phase := FILL_NONE;
  undefine fill_slot;
  undefine fill_gen;
  undefine fill_first;
  undefine fill_arrived;
  undefine fill_written;
  stream_active := false;
  undefine read_slot;
  undefine read_line;
  undefine read_word;
  undefine read_hit;
  undefine read_age;
  undefine read_pushed;
  return_count := 0;
  for l: line_t do
    generation[l] := 0;
  end;
endstartstate;

-- One edge. The event comes from the dispatcher. A start while a read streams or has words in flight is
-- rd_start with rd_stop. prefetch is a next-line lookup of prefetch_line, which the fill engine makes only
-- while it is idle and no miss is pending. fill_go says whether the scheduler starts the fill data at this
-- edge (once started, a word arrives at every edge), and pop whether the front end takes an entry.
ruleset event: event_t; line: line_t; start_word: word_t; prefetch: boolean; prefetch_line: line_t;
        fill_go: boolean; pop: boolean do
  rule "edge"
    (event != EV_STOP | stream_active)
    & (event != EV_INVALIDATE | (!stream_active & in_flight() = 0))
    & (event = EV_START | event = EV_INVALIDATE | line = 0)
    & (event = EV_START | start_word = 0)
    & (!prefetch | (event != EV_START & fill_phase = FILL_NONE & !miss_valid))
    & (prefetch | prefetch_line = 0)
    & (!fill_go | fill_phase = FILL_WAIT)
    & (!pop | return_count > 0)
  ==>
    var lookup: boolean;
    var key: line_t;
    var found: boolean;
    var found_slot: slot_t;
    var pending_hit: boolean;
    var pending_slot: slot_t;
    var lookup_gen: gen_t;
    var hit: boolean;
    var can_allocate: boolean;
    var victim: slot_t;
    var victim_found: boolean;
    var apply_miss: boolean;
    var apply_inv: boolean;
    var cancel: boolean;
    var granted_read: boolean;
    var arriving: boolean;
    var skid_written: boolean;
  begin
    -- lookup against the tags as they stand before this edge
    lookup := event = EV_START | prefetch;
    if event = EV_START then
      key := line;
    else
      key := prefetch_line;
    end;
    found := false;
    pending_hit := false;
    hit := false;
    can_allocate := false;
    victim_found := false;
    if lookup then
      for s: slot_t do
        if usable(s) & tag[s] = key then
          found := true;
          found_slot := s;
        end;
      end;
      -- A write accepted at this edge is newer than the fill of a miss looked up at it.
      lookup_gen := generation[key];
      pending_hit := miss_valid & miss_line = key;
      if pending_hit then
        pending_slot := miss_slot;
      end;
      -- a lookup of a line with an invalidation pending is a miss
      hit := (found | pending_hit) & !(inv_valid & inv_line = key);
      -- One fill and no demand queue: a miss is taken only while the fill engine is idle and no miss waits.
      can_allocate := !hit & fill_phase = FILL_NONE & !miss_valid;
      if can_allocate then
        -- Victim: neither the streamed line nor a line being filled; a free slot first.
        for s: slot_t do
          if !victim_found & !used[s] & !(stream_active & read_slot = s) then
            victim := s;
            victim_found := true;
          end;
        end;
        for s: slot_t do
          if !victim_found & !(stream_active & read_slot = s) then
            victim := s;
            victim_found := true;
          end;
        end;
        assert victim_found "no victim for a miss";
      end;
    end;
    apply_miss := miss_valid;
    apply_inv := inv_valid;

    if stream_active & read_age < HIT_LIMIT + 1 then
      read_age := read_age + 1;
    end;

    -- capture at the second edge after a read
    for b: bank_t do
      if bank[b].stage = 2 then
        assert return_count < RETURN_DEPTH "read return pushed into a full FIFO";
        if bank[b].current then
          assert bank[b].data.line = read_line & bank[b].data.gen = generation[read_line]
            "captured word is not the line's latest data";
          if !read_pushed & read_hit then
            assert read_age <= HIT_LIMIT "hit first word later than the budget";
          end;
          read_pushed := true;
        end;
        return_count := return_count + 1;
        bank[b].stage := 0;
        undefine bank[b].data;
        undefine bank[b].current;
      end;
    end;
    if pop then
      return_count := return_count - 1;
    end;

    -- A start cancels the old stream's read in its hold cycle. The word is never captured, and
    -- its bank is free at this edge.
    if event = EV_START then
      for b: bank_t do
        if bank[b].stage = 1 then
          bank[b].stage := 0;
          undefine bank[b].data;
          undefine bank[b].current;
        end;
      end;
    end;

    -- Arbitration, bank by bank: skid register, then the arriving fill word, then the read.
    -- No read is issued at an edge that stops or replaces the stream.
    arriving := fill_phase = FILL_DATA & fill_arrived < WORDS;
    granted_read := false;
    for b: bank_t do
      skid_written := false;
      if bank[b].stage = 1 then
        bank[b].stage := 2;
      else
        if skid[b].full then
          write_fill_word(skid[b].word);
          skid[b].full := false;
          undefine skid[b].word;
          skid_written := true;
        elsif arriving & word_bank(arriving_word()) = b then
          write_fill_word(arriving_word());
          arriving := false;
        elsif stream_active & event = EV_NONE & word_bank(read_word) = b
              & used[read_slot] & !(miss_valid & miss_slot = read_slot)
              & valid[read_slot][word_sector(read_word)]
              & return_count + in_flight() < RETURN_DEPTH then
          assert bank[b].stage = 0 "macro clock edge between a read and its capture";
          bank[b].stage := 1;
          bank[b].data := memory[read_slot][read_word];
          bank[b].current := true;
          granted_read := true;
        end;
      end;
      if arriving & word_bank(arriving_word()) = b then
        if skid[b].full then
          error "fill word lost: skid register full";
        end;
        skid[b].full := true;
        skid[b].word := arriving_word();
        arriving := false;
      end;
    end;

    -- fill progress
    if fill_phase = FILL_DATA & fill_arrived < WORDS then
      fill_arrived := fill_arrived + 1;
    end;
    if fill_go then
      fill_phase := FILL_DATA;
      fill_arrived := 0;
    end;
    if fill_phase = FILL_DATA & fill_arrived = WORDS
       & forall v: word_t do fill_written[v] endforall then
      end_fill();
    end;

    -- An invalidation registered at the last edge frees the line, or marks a line being filled stale.
    -- It is compared with the tags before this edge, and the victim of a pending miss takes the miss instead.
    if apply_inv then
      for s: slot_t do
        if !(apply_miss & miss_slot = s) & used[s] & !stale[s] & tag[s] = inv_line then
          if fill_phase != FILL_NONE & fill_slot = s then
            stale[s] := true;
            for c: sector_t do
              valid[s][c] := false;
            end;
          else
            free_slot(s);
          end;
        end;
      end;
    end;

    -- The missed line takes its victim one edge after the lookup. An invalidation of that line in
    -- between frees the victim and drops the fill.
    if apply_miss then
      cancel := apply_inv & inv_line = miss_line;
      free_slot(miss_slot);
      if !cancel then
        used[miss_slot] := true;
        tag[miss_slot] := miss_line;
        stale[miss_slot] := false;
        for c: sector_t do
          valid[miss_slot][c] := false;
        end;
        fill_phase := FILL_WAIT;
        fill_slot := miss_slot;
        fill_gen := miss_gen;
        fill_first := miss_first;
        for v: word_t do
          fill_written[v] := false;
        end;
      end;
      clear_miss();
    end;
    if apply_inv then
      inv_valid := false;
      undefine inv_line;
    end;

    -- a write accepted by the write-combining buffer at this edge
    if event = EV_INVALIDATE then
      inv_valid := true;
      inv_line := line;
      generation[line] := 1 - generation[line];
    end;

    -- read stream
    if granted_read then
      read_word := (read_word + 1) % WORDS;
    end;
    if event = EV_STOP then
      end_stream();
    end;

    -- A start replaces the running stream at once. A read whose miss cannot be taken is not started,
    -- which in the block would be a queued demand fill.
    if event = EV_START then
      end_stream();
      if hit | can_allocate then
        stream_active := true;
        read_line := line;
        read_word := start_word;
        read_age := 1;
        read_pushed := false;
        read_hit := false;
        if hit & !pending_hit then
          read_slot := found_slot;
          read_hit := valid[found_slot][word_sector(start_word)]
                      & return_count + in_flight() + 1 <= RETURN_DEPTH;
        elsif hit then
          read_slot := pending_slot;
        else
          read_slot := victim;
        end;
      end;
    end;

    -- register a miss
    if lookup & can_allocate then
      miss_valid := true;
      miss_line := key;
      miss_slot := victim;
      miss_gen := lookup_gen;
      if event = EV_START then
        miss_first := word_sector(start_word);
      else
        miss_first := 0;
      end;
    end;
  endrule;
endruleset;

-- A line with an invalidation pending is already older than the write, and no lookup hits it.
invariant "valid sector holds current data"
  forall s: slot_t do
    forall w: word_t do
      !(used[s] & !stale[s] & valid[s][word_sector(w)] & !(inv_valid & inv_line = tag[s]))
      | memory[s][w].line = tag[s] & memory[s][w].gen = generation[tag[s]]
    endforall
  endforall;

invariant "stale slot only while its fill runs"
  forall s: slot_t do
    !(used[s] & stale[s]) | (fill_phase != FILL_NONE & fill_slot = s)
  endforall;

invariant "a line is held by one slot at most"
  forall s: slot_t do
    forall t: slot_t do
      s = t | !(used[s] & !stale[s] & used[t] & !stale[t] & tag[s] = tag[t])
    endforall
  endforall;

invariant "a pending miss line is not held"
  !miss_valid | forall s: slot_t do !(usable(s) & tag[s] = miss_line) endforall;

liveness "read completes"
  !stream_active & in_flight() = 0;

liveness "fill completes"
  fill_phase = FILL_NONE & !miss_valid;
