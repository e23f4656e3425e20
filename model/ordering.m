-- Ordering between the front end, prefetch buffer, write-combining buffer, scheduler and DRAM

const
  LINES: 2;
  SECTORS: 2;
  PB_SLOTS: 2;
  WCB_SLOTS: 1;
  CMD_DEPTH: 2;
  WDAT_DEPTH: 2;
  RRET_DEPTH: 2;
  QUEUE_DEPTH: 2;
  TAGS: 2;
  TRANSACTIONS: 4;

  -- Data is kept for one location only. Two lines with next-line prefetch are symmetric,
  -- so the check holds for every location.
  WATCH_LINE: 1;
  WATCH_SECTOR: 0;

  -- Each rule below was added after a fault; setting one false shows the fault again.
  STALE_RULE: true;
  FLUSH_BEFORE_FILL: true;
  MAINT_WAKES_SCHED: true;
  STOP_ON_IDLE: true;

type
  line_t: 0..LINES-1;
  sector_t: 0..SECTORS-1;
  value_t: 0..1;
  tag_t: 0..TAGS-1;
  pb_slot_t: 0..PB_SLOTS-1;
  wcb_slot_t: 0..WCB_SLOTS-1;

  -- host and front end
  host_phase_t: enum { HOST_IDLE, HOST_READ, HOST_QUIET };

  command_t: record
    is_read: boolean;
    line: line_t;
    sector: sector_t;
    linear: boolean;
    tag: tag_t;
  end;

  write_entry_t: record
    line: line_t;
    sector: sector_t;
    value: value_t;
    tag: tag_t;
  end;

  -- line and sector of a read-return entry exist only for the order check
  return_entry_t: record
    tag: tag_t;
    line: line_t;
    sector: sector_t;
    value: value_t;
  end;

  -- prefetch buffer
  fill_stage_t: enum { FILL_NONE, FILL_QUEUED, FILL_FLUSH, FILL_REQUEST, FILL_ACTIVE };
  read_phase_t: enum { READ_IDLE, READ_LOOKUP, READ_STREAM };

  pb_slot_state_t: record
    used: boolean;
    line: line_t;
    valid: array [sector_t] of boolean;
    data: array [sector_t] of value_t;
    fill: fill_stage_t;
    first: sector_t;
    stale: boolean;
  end;

  pb_read_t: record
    phase: read_phase_t;
    line: line_t;
    sector: sector_t;
    linear: boolean;
    tag: tag_t;
    slot: pb_slot_t;
  end;

  -- write-combining buffer
  wcb_slot_state_t: record
    used: boolean;
    line: line_t;
    dirty: array [sector_t] of boolean;
    data: array [sector_t] of value_t;
  end;

  drain_register_t: record
    full: boolean;
    line: line_t;
    sector: sector_t;
    value: value_t;
  end;

  -- scheduler
  request_t: record
    is_fill: boolean;
    line: line_t;
    sector: sector_t;
    value: value_t;
  end;

  fill_word_t: record
    sector: sector_t;
    value: value_t;
    last: boolean;
  end;

var
  host_phase: host_phase_t;
  host_tag: tag_t;
  host_budget: 0..TRANSACTIONS;
  host_line: line_t;
  host_sector: sector_t;
  host_linear: boolean;
  latest: value_t;

  command_fifo: array [0..CMD_DEPTH-1] of command_t;
  command_count: 0..CMD_DEPTH;
  write_fifo: array [0..WDAT_DEPTH-1] of write_entry_t;
  write_count: 0..WDAT_DEPTH;
  return_fifo: array [0..RRET_DEPTH-1] of return_entry_t;
  return_count: 0..RRET_DEPTH;

  pb_slot: array [pb_slot_t] of pb_slot_state_t;
  pb_read: pb_read_t;
  prefetch_pending: boolean;
  prefetch_line: line_t;

  wcb_slot: array [wcb_slot_t] of wcb_slot_state_t;
  drain: drain_register_t;

  queue: array [0..QUEUE_DEPTH-1] of request_t;
  queue_count: 0..QUEUE_DEPTH;
  fill_words: array [0..SECTORS-1] of fill_word_t;
  fill_word_count: 0..SECTORS;
  refresh_due: boolean;

  dram: value_t;

function watched(l: line_t; s: sector_t): boolean;
begin
  return l = WATCH_LINE & s = WATCH_SECTOR;
end;

-- clock branches

function host_active(): boolean;
begin
  return host_phase = HOST_READ;
end;

function wcb_holds_dirty(l: line_t): boolean;
begin
  for w: wcb_slot_t do
    if wcb_slot[w].used & wcb_slot[w].line = l then
      for s: sector_t do
        if wcb_slot[w].dirty[s] then
          return true;
        end;
      end;
    end;
  end;
  return drain.full & drain.line = l;
end;

function flush_waiting(): boolean;
begin
  for p: pb_slot_t do
    if pb_slot[p].fill = FILL_FLUSH then
      return true;
    end;
  end;
  return false;
end;

function pb_busy(): boolean;
begin
  if pb_read.phase != READ_IDLE | prefetch_pending then
    return true;
  end;
  for p: pb_slot_t do
    if pb_slot[p].fill != FILL_NONE then
      return true;
    end;
  end;
  return false;
end;

function wcb_busy(): boolean;
begin
  if drain.full | flush_waiting() then
    return true;
  end;
  for w: wcb_slot_t do
    if wcb_slot[w].used then
      for s: sector_t do
        if wcb_slot[w].dirty[s] then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function dispatch_busy(): boolean;
begin
  return pb_read.phase != READ_IDLE | command_count > 0;
end;

function core_work(): boolean;
begin
  return host_active() | dispatch_busy() | pb_busy() | wcb_busy();
end;

function sched_busy(): boolean;
begin
  return queue_count > 0 | fill_word_count > 0;
end;

function sched_enabled(): boolean;
begin
  if MAINT_WAKES_SCHED then
    return core_work() | sched_busy() | refresh_due;
  else
    return core_work() | sched_busy();
  end;
end;

-- burst order

function next_line(l: line_t): line_t;
begin
  return (l + 1) % LINES;
end;

function read_stop(): boolean;
begin
  if STOP_ON_IDLE then
    return pb_read.phase != READ_IDLE & (command_count > 0 | !host_active());
  else
    return pb_read.phase != READ_IDLE & command_count > 0;
  end;
end;

-- a tag may be reused only once nothing of its earlier transaction is left on the return path
function tag_in_use(t: tag_t): boolean;
begin
  for i: 0..RRET_DEPTH-1 do
    if i < return_count & return_fifo[i].tag = t then
      return true;
    end;
  end;
  return pb_read.phase != READ_IDLE & pb_read.tag = t;
end;

function pb_present(l: line_t): boolean;
begin
  for p: pb_slot_t do
    if pb_slot[p].used & pb_slot[p].line = l & !pb_slot[p].stale then
      return true;
    end;
  end;
  return false;
end;

function fill_outstanding(): boolean;
begin
  for p: pb_slot_t do
    if pb_slot[p].fill = FILL_FLUSH | pb_slot[p].fill = FILL_REQUEST | pb_slot[p].fill = FILL_ACTIVE then
      return true;
    end;
  end;
  return false;
end;

function fill_queued(): boolean;
begin
  for p: pb_slot_t do
    if pb_slot[p].fill = FILL_QUEUED then
      return true;
    end;
  end;
  return false;
end;

function slot_free_for_allocation(p: pb_slot_t): boolean;
begin
  return pb_slot[p].fill = FILL_NONE & !(pb_read.phase = READ_STREAM & pb_read.slot = p);
end;

procedure free_pb_slot(p: pb_slot_t);
begin
  undefine pb_slot[p];
  pb_slot[p].used := false;
  pb_slot[p].fill := FILL_NONE;
end;

procedure allocate_pb_slot(p: pb_slot_t; l: line_t; first: sector_t);
begin
  pb_slot[p].used := true;
  pb_slot[p].line := l;
  for s: sector_t do
    pb_slot[p].valid[s] := false;
  end;
  undefine pb_slot[p].data;
  pb_slot[p].fill := FILL_QUEUED;
  pb_slot[p].first := first;
  pb_slot[p].stale := false;
end;

procedure lookup();
var found: boolean;
begin
  found := false;
  for p: pb_slot_t do
    if pb_slot[p].used & pb_slot[p].line = pb_read.line & !pb_slot[p].stale then
      pb_read.slot := p;
      found := true;
    end;
  end;
  if !found then
    for p: pb_slot_t do
      if !found & slot_free_for_allocation(p) then
        allocate_pb_slot(p, pb_read.line, pb_read.sector);
        pb_read.slot := p;
        found := true;
      end;
    end;
  end;
  if found then
    pb_read.phase := READ_STREAM;
    if pb_read.linear then
      prefetch_pending := true;
      prefetch_line := next_line(pb_read.line);
    end;
  end;
end;

procedure pop_command();
begin
  for i: 0..CMD_DEPTH-1 do
    if i < CMD_DEPTH-1 then
      command_fifo[i] := command_fifo[i + 1];
    end;
  end;
  undefine command_fifo[CMD_DEPTH-1];
  command_count := command_count - 1;
end;

procedure pop_write();
begin
  for i: 0..WDAT_DEPTH-1 do
    if i < WDAT_DEPTH-1 then
      write_fifo[i] := write_fifo[i + 1];
    end;
  end;
  undefine write_fifo[WDAT_DEPTH-1];
  write_count := write_count - 1;
end;

procedure pop_return();
begin
  for i: 0..RRET_DEPTH-1 do
    if i < RRET_DEPTH-1 then
      return_fifo[i] := return_fifo[i + 1];
    end;
  end;
  undefine return_fifo[RRET_DEPTH-1];
  return_count := return_count - 1;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < QUEUE_DEPTH-1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure pop_fill_word();
begin
  for i: 0..SECTORS-1 do
    if i < SECTORS-1 then
      fill_words[i] := fill_words[i + 1];
    end;
  end;
  undefine fill_words[SECTORS-1];
  fill_word_count := fill_word_count - 1;
end;

-- initial state

startstate "reset"
  host_phase := HOST_IDLE;
  host_tag := 0;
  host_budget := TRANSACTIONS;
  undefine host_line;
  undefine host_sector;
  undefine host_linear;
  latest := 0;
  dram := 0;

  undefine command_fifo;
  command_count := 0;
  undefine write_fifo;
  write_count := 0;
  undefine return_fifo;
  return_count := 0;

  for p: pb_slot_t do
    free_pb_slot(p);
  end;
  undefine pb_read;
  pb_read.phase := READ_IDLE;
  prefetch_pending := false;
  undefine prefetch_line;

  for w: wcb_slot_t do
    undefine wcb_slot[w];
    wcb_slot[w].used := false;
  end;
  undefine drain;
  drain.full := false;

  undefine queue;
  queue_count := 0;
  undefine fill_words;
  fill_word_count := 0;
  refresh_due := false;
endstartstate;

-- host transactions

ruleset l: line_t; s: sector_t; linear: boolean do
  rule "host read"
    host_phase = HOST_IDLE & host_budget > 0 & command_count < CMD_DEPTH & !tag_in_use((host_tag + 1) % TAGS)
  ==>
    host_budget := host_budget - 1;
    host_tag := (host_tag + 1) % TAGS;
    command_fifo[command_count].is_read := true;
    command_fifo[command_count].line := l;
    command_fifo[command_count].sector := s;
    command_fifo[command_count].linear := linear;
    command_fifo[command_count].tag := host_tag;
    command_count := command_count + 1;
    host_phase := HOST_READ;
    host_line := l;
    host_sector := s;
    host_linear := linear;
  endrule;
endruleset;

-- A write of one sector is a whole transaction here. The host keeps within the write allowance,
-- so the front end never finds the write FIFO full.
ruleset l: line_t; s: sector_t do
  rule "host write"
    host_phase = HOST_IDLE & host_budget > 0 & command_count < CMD_DEPTH & write_count < WDAT_DEPTH
    & !tag_in_use((host_tag + 1) % TAGS)
  ==>
    host_budget := host_budget - 1;
    host_tag := (host_tag + 1) % TAGS;
    if watched(l, s) then
      latest := 1 - latest;
      write_fifo[write_count].value := latest;
    else
      undefine write_fifo[write_count].value;
    end;
    command_fifo[command_count].is_read := false;
    command_fifo[command_count].line := l;
    command_fifo[command_count].sector := s;
    undefine command_fifo[command_count].linear;
    command_fifo[command_count].tag := host_tag;
    command_count := command_count + 1;
    write_fifo[write_count].line := l;
    write_fifo[write_count].sector := s;
    write_fifo[write_count].tag := host_tag;
    write_count := write_count + 1;
  endrule;
endruleset;

rule "host ends read"
  host_phase = HOST_READ
==>
  host_phase := HOST_IDLE;
  undefine host_line;
  undefine host_sector;
  undefine host_linear;
endrule;

-- From here on the host leaves the bus alone, and the core must settle by itself.
rule "host goes quiet"
  host_phase = HOST_IDLE
==>
  host_phase := HOST_QUIET;
endrule;

rule "front end takes a word"
  return_count > 0
==>
  if host_phase = HOST_READ & return_fifo[0].tag = host_tag then
    assert return_fifo[0].line = host_line & return_fifo[0].sector = host_sector
      "read word out of burst order";
    if watched(host_line, host_sector) then
      assert return_fifo[0].value = latest "read returned data older than the latest write";
    end;
    if host_sector = SECTORS - 1 & host_linear then
      host_line := next_line(host_line);
    end;
    host_sector := (host_sector + 1) % SECTORS;
  end;
  pop_return();
endrule;

-- dispatcher

rule "dispatch read"
  core_work() & pb_read.phase = READ_IDLE & command_count > 0 & command_fifo[0].is_read
==>
  pb_read.phase := READ_LOOKUP;
  pb_read.line := command_fifo[0].line;
  pb_read.sector := command_fifo[0].sector;
  pb_read.linear := command_fifo[0].linear;
  pb_read.tag := command_fifo[0].tag;
  pop_command();
  lookup();
endrule;

-- The write-combining buffer takes the entry and the prefetch buffer sees the invalidation in the same cycle.
ruleset w: wcb_slot_t do
  rule "dispatch write"
    core_work() & pb_read.phase = READ_IDLE & command_count > 0 & !command_fifo[0].is_read
    & write_count > 0
    & (wcb_slot[w].used & wcb_slot[w].line = write_fifo[0].line
       | !exists v: wcb_slot_t do wcb_slot[v].used & wcb_slot[v].line = write_fifo[0].line endexists
         & !(wcb_slot[w].used & (exists s: sector_t do wcb_slot[w].dirty[s] endexists
                                 | drain.full & drain.line = wcb_slot[w].line)))
  ==>
    var l: line_t;
  begin
    l := write_fifo[0].line;
    assert write_fifo[0].tag = command_fifo[0].tag "write data paired with another command";
    if !(wcb_slot[w].used & wcb_slot[w].line = l) then
      wcb_slot[w].used := true;
      wcb_slot[w].line := l;
      for s: sector_t do
        wcb_slot[w].dirty[s] := false;
      end;
      undefine wcb_slot[w].data;
    end;
    if watched(l, write_fifo[0].sector) then
      wcb_slot[w].data[write_fifo[0].sector] := write_fifo[0].value;
    end;
    wcb_slot[w].dirty[write_fifo[0].sector] := true;
    pop_write();
    pop_command();

    for p: pb_slot_t do
      if pb_slot[p].used & pb_slot[p].line = l & !pb_slot[p].stale then
        switch pb_slot[p].fill
        case FILL_NONE, FILL_QUEUED, FILL_FLUSH, FILL_REQUEST:
          free_pb_slot(p);
        case FILL_ACTIVE:
          if STALE_RULE then
            pb_slot[p].stale := true;
          end;
          for s: sector_t do
            pb_slot[p].valid[s] := false;
          end;
        endswitch;
      end;
    end;
  endrule;
endruleset;

-- prefetch buffer

rule "lookup retries"
  core_work() & pb_read.phase = READ_LOOKUP & !read_stop()
  & (pb_present(pb_read.line) | exists p: pb_slot_t do slot_free_for_allocation(p) endexists)
==>
  lookup();
endrule;

rule "stream a word"
  core_work() & pb_read.phase = READ_STREAM & !read_stop() & return_count < RRET_DEPTH
  & pb_slot[pb_read.slot].valid[pb_read.sector]
==>
  assert pb_slot[pb_read.slot].used & pb_slot[pb_read.slot].line = pb_read.line "streamed slot was reallocated";
  return_fifo[return_count].tag := pb_read.tag;
  return_fifo[return_count].line := pb_read.line;
  return_fifo[return_count].sector := pb_read.sector;
  if watched(pb_read.line, pb_read.sector) then
    return_fifo[return_count].value := pb_slot[pb_read.slot].data[pb_read.sector];
  else
    undefine return_fifo[return_count].value;
  end;
  return_count := return_count + 1;
  if pb_read.sector = SECTORS - 1 & pb_read.linear then
    pb_read.line := next_line(pb_read.line);
    pb_read.sector := 0;
    undefine pb_read.slot;
    pb_read.phase := READ_LOOKUP;
    lookup();
  else
    pb_read.sector := (pb_read.sector + 1) % SECTORS;
  end;
endrule;

rule "read stops"
  core_work() & pb_read.phase != READ_IDLE & read_stop()
==>
  undefine pb_read;
  pb_read.phase := READ_IDLE;
endrule;

rule "prefetch allocates"
  core_work() & prefetch_pending & !fill_outstanding() & !fill_queued()
==>
  if !pb_present(prefetch_line) then
    for p: pb_slot_t do
      if slot_free_for_allocation(p) & prefetch_pending then
        allocate_pb_slot(p, prefetch_line, 0);
        prefetch_pending := false;
      end;
    end;
  else
    prefetch_pending := false;
  end;
  if !prefetch_pending then
    undefine prefetch_line;
  end;
endrule;

ruleset p: pb_slot_t do
  rule "fill starts flush"
    core_work() & pb_slot[p].fill = FILL_QUEUED & !fill_outstanding()
  ==>
    if FLUSH_BEFORE_FILL then
      pb_slot[p].fill := FILL_FLUSH;
    else
      pb_slot[p].fill := FILL_REQUEST;
    end;
  endrule;

  rule "flush done"
    core_work() & pb_slot[p].fill = FILL_FLUSH & !wcb_holds_dirty(pb_slot[p].line)
  ==>
    pb_slot[p].fill := FILL_REQUEST;
  endrule;

  rule "fill request accepted"
    sched_enabled() & pb_slot[p].fill = FILL_REQUEST & queue_count < QUEUE_DEPTH
  ==>
    queue[queue_count].is_fill := true;
    queue[queue_count].line := pb_slot[p].line;
    queue[queue_count].sector := pb_slot[p].first;
    undefine queue[queue_count].value;
    queue_count := queue_count + 1;
    pb_slot[p].fill := FILL_ACTIVE;
  endrule;
endruleset;

rule "fill word arrives"
  core_work() & fill_word_count > 0
==>
  var f: fill_word_t;
  var found: boolean;
begin
  f := fill_words[0];
  pop_fill_word();
  found := false;
  for p: pb_slot_t do
    if pb_slot[p].fill = FILL_ACTIVE then
      found := true;
      if watched(pb_slot[p].line, f.sector) then
        pb_slot[p].data[f.sector] := f.value;
      end;
      if !pb_slot[p].stale then
        pb_slot[p].valid[f.sector] := true;
      end;
      if f.last then
        if pb_slot[p].stale then
          free_pb_slot(p);
        else
          pb_slot[p].fill := FILL_NONE;
        end;
      end;
    end;
  end;
  if !found then
    error "fill word with no fill in flight";
  end;
endrule;

-- write-combining buffer

ruleset w: wcb_slot_t; s: sector_t do
  rule "drain reads a sector"
    core_work() & !drain.full & wcb_slot[w].used & wcb_slot[w].dirty[s]
  ==>
    drain.full := true;
    drain.line := wcb_slot[w].line;
    drain.sector := s;
    if watched(drain.line, s) then
      drain.value := wcb_slot[w].data[s];
    else
      undefine drain.value;
    end;
    wcb_slot[w].dirty[s] := false;
  endrule;
endruleset;

rule "drain accepted"
  sched_enabled() & drain.full & queue_count < QUEUE_DEPTH
==>
  queue[queue_count].is_fill := false;
  queue[queue_count].line := drain.line;
  queue[queue_count].sector := drain.sector;
  if watched(drain.line, drain.sector) then
    queue[queue_count].value := drain.value;
  else
    undefine queue[queue_count].value;
  end;
  queue_count := queue_count + 1;
  undefine drain;
  drain.full := false;
endrule;

-- scheduler and DRAM

rule "refresh timer"
  !refresh_due
==>
  refresh_due := true;
endrule;

rule "refresh"
  sched_enabled() & refresh_due
==>
  refresh_due := false;
endrule;

-- The eight reads of a fill go out back to back, so the DRAM is read in one step.
rule "scheduler runs a request"
  sched_enabled() & queue_count > 0 & fill_word_count = 0
==>
  var s: sector_t;
begin
  if queue[0].is_fill then
    s := queue[0].sector;
    for i: 0..SECTORS-1 do
      fill_words[i].sector := s;
      if watched(queue[0].line, s) then
        fill_words[i].value := dram;
      else
        undefine fill_words[i].value;
      end;
      fill_words[i].last := i = SECTORS - 1;
      s := (s + 1) % SECTORS;
    end;
    fill_word_count := SECTORS;
  else
    if watched(queue[0].line, queue[0].sector) then
      dram := queue[0].value;
    end;
  end;
  pop_queue();
endrule;

-- properties

invariant "one fill in flight"
  forall p: pb_slot_t do
    forall q: pb_slot_t do
      p = q | !(pb_slot[p].fill = FILL_ACTIVE & pb_slot[q].fill = FILL_ACTIVE)
    endforall
  endforall;

invariant "valid sector holds the latest data"
  forall p: pb_slot_t do
    !(pb_slot[p].used & !pb_slot[p].stale & pb_slot[p].line = WATCH_LINE & pb_slot[p].valid[WATCH_SECTOR])
    | command_count > 0
    | pb_slot[p].data[WATCH_SECTOR] = latest
  endforall;

liveness "core settles with the host quiet"
  !core_work() & !sched_busy() & !refresh_due;
