-- Prefetch buffer lookup and fill pipeline, one rule firing per core clock edge

const
  SLOTS: 2;
  LINES: 2;
  SECTORS: 2;
  WORDS: 4;
  RETURN_DEPTH: 2;

  -- First read-return push of a hit, in edges after rd_start: four nominal, one more behind a fill word.
  -- The bound holds for a lookup that finds the read-return FIFO empty.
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

  -- 0 idle, 1 read issued at the last edge (macro clock must stay off), 2 dout held for capture
  bank_state_t: record
    stage: 0..2;
    data: content_t;
  end;

  skid_t: record
    full: boolean;
    word: word_t;
  end;

  read_phase_t: enum { READ_IDLE, READ_STREAM, READ_DRAIN };
  fill_phase_t: enum { FILL_NONE, FILL_WAIT, FILL_DATA };

  event_t: enum { EV_NONE, EV_START, EV_STOP, EV_INVALIDATE };

var
  -- tag table
  used: array [slot_t] of boolean;
  tag: array [slot_t] of line_t;
  valid: array [slot_t] of array [sector_t] of boolean;
  stale: array [slot_t] of boolean;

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
  read_phase: read_phase_t;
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

function present(l: line_t): boolean;
begin
  return exists s: slot_t do used[s] & tag[s] = l & !stale[s] endexists;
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

procedure stop_read();
begin
  if in_flight() = 0 then
    read_phase := READ_IDLE;
    undefine read_slot;
    undefine read_line;
    undefine read_word;
    undefine read_hit;
    undefine read_age;
    undefine read_pushed;
  else
    read_phase := READ_DRAIN;
  end;
end;

startstate "reset"
  for s: slot_t do
    free_slot(s);
  end;
  for b: bank_t do
    bank[b].stage := 0;
    undefine bank[b].data;
    skid[b].full := false;
    undefine skid[b].word;
  end;
  fill_phase := FILL_NONE;
  undefine fill_slot;
  undefine fill_gen;
  undefine fill_first;
  undefine fill_arrived;
  undefine fill_written;
  read_phase := READ_IDLE;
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

-- One edge. The event comes from the dispatcher; fill_go says whether the scheduler starts the fill data
-- at this edge (once started, a word arrives at every edge); pop says whether the front end takes an entry.
ruleset event: event_t; line: line_t; start_word: word_t; fill_go: boolean; pop: boolean do
  rule "edge"
    (event != EV_START | read_phase = READ_IDLE)
    & (event != EV_STOP | read_phase = READ_STREAM)
    & (event != EV_INVALIDATE | read_phase = READ_IDLE)
    & (event = EV_START | event = EV_INVALIDATE | (line = 0 & start_word = 0))
    & (event = EV_START | start_word = 0)
    & (!fill_go | fill_phase = FILL_WAIT)
    & (!pop | return_count > 0)
  ==>
    var granted_read: boolean;
    var arriving: boolean;
    var w: word_t;
    var skid_written: boolean;
    var slot_found: boolean;
  begin
    if read_phase != READ_IDLE & read_age < HIT_LIMIT + 1 then
      read_age := read_age + 1;
    end;

    -- capture at the second edge after a read
    for b: bank_t do
      if bank[b].stage = 2 then
        assert return_count < RETURN_DEPTH "read return pushed into a full FIFO";
        assert bank[b].data.line = read_line & bank[b].data.gen = generation[read_line]
          "captured word is not the line's latest data";
        if !read_pushed & read_hit then
          assert read_age <= HIT_LIMIT "hit first word later than the budget";
        end;
        read_pushed := true;
        return_count := return_count + 1;
        bank[b].stage := 0;
        undefine bank[b].data;
      end;
    end;
    if pop then
      return_count := return_count - 1;
    end;

    -- arbitration, bank by bank: skid register, then the arriving fill word, then the read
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
        elsif read_phase = READ_STREAM & word_bank(read_word) = b
              & valid[read_slot][word_sector(read_word)]
              & return_count + in_flight() < RETURN_DEPTH then
          assert bank[b].stage = 0 "macro clock edge between a read and its capture";
          bank[b].stage := 1;
          bank[b].data := memory[read_slot][read_word];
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

    -- read stream
    if granted_read then
      read_word := (read_word + 1) % WORDS;
    end;
    if read_phase = READ_DRAIN & in_flight() = 0 then
      stop_read();
    end;
    if event = EV_STOP then
      stop_read();
    end;

    -- lookup, registered at this edge
    if event = EV_START then
      read_line := line;
      read_word := start_word;
      read_age := 1;
      read_pushed := false;
      read_hit := false;
      slot_found := false;
      for s: slot_t do
        if used[s] & tag[s] = line & !stale[s] then
          read_slot := s;
          slot_found := true;
          read_hit := valid[s][word_sector(start_word)] & return_count = 0;
        end;
      end;
      if !slot_found & fill_phase = FILL_NONE then
        for s: slot_t do
          if !slot_found & !used[s] then
            read_slot := s;
            slot_found := true;
          end;
        end;
        for s: slot_t do
          if !slot_found then
            read_slot := s;
            slot_found := true;
          end;
        end;
        free_slot(read_slot);
        used[read_slot] := true;
        tag[read_slot] := line;
        stale[read_slot] := false;
        for c: sector_t do
          valid[read_slot][c] := false;
        end;
        fill_phase := FILL_WAIT;
        fill_slot := read_slot;
        fill_gen := generation[line];
        fill_first := word_sector(start_word);
        for v: word_t do
          fill_written[v] := false;
        end;
      end;
      if slot_found then
        read_phase := READ_STREAM;
      else
        -- the one fill is busy; the dispatcher retries the read later
        undefine read_line;
        undefine read_word;
        undefine read_age;
        undefine read_pushed;
        undefine read_hit;
      end;
    end;

    -- a write accepted by the write-combining buffer
    if event = EV_INVALIDATE then
      generation[line] := 1 - generation[line];
      for s: slot_t do
        if used[s] & tag[s] = line & !stale[s] then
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
  endrule;
endruleset;

invariant "valid sector holds current data"
  forall s: slot_t do
    forall w: word_t do
      !(used[s] & !stale[s] & valid[s][word_sector(w)])
      | memory[s][w].line = tag[s] & memory[s][w].gen = generation[tag[s]]
    endforall
  endforall;

invariant "stale slot only while its fill runs"
  forall s: slot_t do
    !(used[s] & stale[s]) | (fill_phase != FILL_NONE & fill_slot = s)
  endforall;

liveness "read completes"
  read_phase = READ_IDLE;

liveness "fill completes"
  fill_phase = FILL_NONE;
