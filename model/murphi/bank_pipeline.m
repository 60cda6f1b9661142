-- Mantelet bank pipeline model

const
  LINE_COUNT: 3;
  SET_COUNT: 2;
  THREAD_COUNT: 2;
  VERSION_COUNT: 4;
  QUEUE_DEPTH: 4;
  VICTIM_DEPTH: 2;
  ARRIVAL_LIMIT: 3;
  FORWARD_FAR: true;
  ORDERING_RULE: true;
  SNOOP_PRIORITY: true;
  MISS_RETRIES: true;
  TAG_AT_VICTIM: true;
  FILL_AT_VICTIM: true;
  PIN_BLOCKS_VICTIM: true;
  WAITING_TURNS_BACK_ALL: true;
  WAITING_BLOCKS_REQUEST: true;
  HELD_WRITE_PASSES_WAITING: false;
  VICTIM_KEEPS_SET: true;
  RESERVE_VICTIMS: true;
  START_HELD: false;
  CURRENT_OPS: false;
  CURRENT_FROM_TAG: true;
  CURRENT_OWED_IN_ORDER: true;
  DEVICE_BIAS_HIT: false;
  HOST_WAITS_FOR_DATA: true;

type
  Line: 0..LINE_COUNT-1;
  Set: 0..SET_COUNT-1;
  Thread: 0..THREAD_COUNT-1;
  Version: 0..VERSION_COUNT-1;
  QueueIndex: 0..QUEUE_DEPTH + SET_COUNT - 1;
  VictimIndex: 0..VICTIM_DEPTH-1;

  DeviceState: enum { DEV_I, DEV_S, DEV_M };
  Word: record
    dev: DeviceState;
    busy: boolean;
    version: Version;
  end;

  Operation: enum { OP_SNOOP, OP_SNOOP_CURRENT, OP_GO, OP_MEM_RD, OP_MEM_WR, OP_READ, OP_WRITE,
                    OP_CURRENT, OP_VICTIM };

  Pass: record
    valid: boolean;
    op: Operation;
    line: Line;
    thread: Thread;
    word: Word;
    retry: boolean;
    request: boolean;
  end;

  History: record
    valid: boolean;
    line: Line;
    word: Word;
  end;

  Tag: record
    valid: boolean;
    line: Line;
    dirty: boolean;
    pinned: boolean;
    waiting: boolean;
    waiting_line: Line;
    kept: boolean;
    deferred: boolean;
    deferred_op: Operation;
  end;

  AccessKind: enum { ACCESS_READ, ACCESS_WRITE, ACCESS_OWED, ACCESS_WRITEBACK,
                     ACCESS_FILL, ACCESS_MEMORY_READ, ACCESS_MEMORY_WRITE };
  Access: record
    kind: AccessKind;
    line: Line;
    version: Version;
  end;

  Entry: record
    valid: boolean;
    line: Line;
    current: boolean;
  end;

  RequestEntry: record
    valid: boolean;
    op: Operation;
    line: Line;
  end;

  ResponseEntry: record
    valid: boolean;
    line: Line;
    thread: Thread;
  end;

  -- A thread offers one operation at a time. After RETRY it offers the same
  -- operation again at any later cycle, and after a request it waits for GO.
  ThreadStep: enum { T_IDLE, T_READY, T_PIPE, T_RETRY, T_REQUEST, T_GRANTED };
  ThreadEntry: record
    step: ThreadStep;
    op: Operation;
    line: Line;
    device_bias: boolean;
  end;

var
  ram: array [Line] of Word;
  reference: array [Line] of Word;

  stage_r: Pass;
  stage_f: Pass;
  stage_m: Pass;
  stage_w: Pass;
  history_1: History;
  history_2: History;

  tag: array [Set] of Tag;
  victims: array [VictimIndex] of Line;
  victim_count: 0..VICTIM_DEPTH;

  snoop_queue: Entry;
  response_queue: ResponseEntry;
  request_queue: RequestEntry;
  thread: array [Thread] of ThreadEntry;
  arrivals: 0..ARRIVAL_LIMIT;
  reserved: 0..QUEUE_DEPTH;

  access: array [QueueIndex] of Access;
  access_count: 0..QUEUE_DEPTH + SET_COUNT;
  data: array [Set] of Version;
  memory: array [Line] of Version;


function set_of(line: Line): Set;
begin
  return line % SET_COUNT;
end;

function needs_entries(op: Operation): 0..2;
begin
  switch op
    case OP_SNOOP, OP_SNOOP_CURRENT: return 0;
    case OP_GO, OP_MEM_RD, OP_MEM_WR: return 1;
  else
    return 2;
  endswitch;
end;

-- Queue a data access in pass order. Owed reads use the spare room that the
-- data-owed bits stand for, so a snoop never waits for the cache.
procedure push_access(kind: AccessKind; line: Line; version: Version);
var owed_open: boolean;
begin
  assert access_count < QUEUE_DEPTH + SET_COUNT "cache queue overflow";

  -- an owed read needs a write of its set after the last owed read queued
  if kind = ACCESS_OWED then
    owed_open := false;
    for i: QueueIndex do
      if i < access_count then
        if set_of(access[i].line) = set_of(line) then
          if access[i].kind = ACCESS_OWED then
            owed_open := true;
          elsif access[i].kind = ACCESS_WRITE then
            owed_open := false;
          endif;
        endif;
      endif;
    endfor;
    assert !owed_open "two owed reads of one set with no write between";
  endif;
  access[access_count].kind := kind;
  access[access_count].line := line;
  access[access_count].version := version;
  access_count := access_count + 1;
end;

procedure push_fill(line: Line);
begin
  assert access_count < QUEUE_DEPTH + SET_COUNT "cache queue overflow";
  access[access_count].kind := ACCESS_FILL;
  access[access_count].line := line;
  access_count := access_count + 1;
end;

procedure cache_write(line: Line; version: Version);
var set: Set;
begin
  set := set_of(line);
  if tag[set].valid & tag[set].line = line then
    push_access(ACCESS_WRITE, line, version);
    tag[set].dirty := true;
  else
    push_access(ACCESS_MEMORY_WRITE, line, version);
  endif;
end;

procedure cache_read(line: Line; version: Version);
var set: Set;
begin
  set := set_of(line);
  if tag[set].valid & tag[set].line = line then
    push_access(ACCESS_READ, line, version);
  else
    push_access(ACCESS_MEMORY_READ, line, version);
  endif;
end;

-- A current read that misses in DEV goes where the tag finds the line
procedure current_read(line: Line; version: Version);
begin
  if CURRENT_FROM_TAG then
    cache_read(line, version);
  else
    push_access(ACCESS_MEMORY_READ, line, version);
  endif;
end;

procedure clear_tag(set: Set);
begin
  undefine tag[set].waiting_line;
  undefine tag[set].deferred_op;
  tag[set].dirty := false;
  tag[set].pinned := false;
  tag[set].waiting := false;
  tag[set].kept := false;
  tag[set].deferred := false;
end;

-- Schedule the victim pass on the line that the set holds
procedure schedule_victim(set: Set; line: Line);
begin
  assert victim_count < VICTIM_DEPTH "victim queue overflow";
  victims[victim_count] := tag[set].line;
  victim_count := victim_count + 1;
  tag[set].waiting := true;
  tag[set].waiting_line := line;
  if !FILL_AT_VICTIM then
    push_fill(line);
  endif;
  if !TAG_AT_VICTIM then
    tag[set].line := line;
  endif;
end;


-- Thread read or write of the held line that a waiting set lets take effect: none, or with the
-- narrower rule those that send no request
function waiting_lets_through(pass: Pass; set: Set; sends: boolean): boolean;
begin
  if tag[set].line != pass.line then
    return false;
  elsif HELD_WRITE_PASSES_WAITING & pass.op = OP_WRITE then
    return true;
  elsif WAITING_TURNS_BACK_ALL then
    return false;
  endif;
  return !(WAITING_BLOCKS_REQUEST & sends);
end;

-- Apply a pass in M, where the tables are read and written
procedure apply(var pass: Pass);
var word: Word;
    set: Set;
    retry: boolean;
    request: boolean;
    sends: boolean;
    taken: boolean;
    deferred: boolean;
    fill: Line;
begin
  word := pass.word;
  set := set_of(pass.line);
  retry := false;
  request := false;
  switch pass.op
    case OP_SNOOP:
      if word.dev = DEV_M then
        assert tag[set].valid & tag[set].line = pass.line "modified line not in the cache";
        push_access(ACCESS_OWED, pass.line, word.version);
      endif;
      word.dev := DEV_I;

    -- A forwarding current answer keeps the line modified and dirty
    case OP_SNOOP_CURRENT:
      if word.dev = DEV_M then
        assert tag[set].valid & tag[set].line = pass.line "modified line not in the cache";
        push_access(ACCESS_OWED, pass.line, word.version);
        if !CURRENT_OWED_IN_ORDER then
          -- the owed read jumps every queued access
          for i: QueueIndex do
            if i + 1 < access_count then
              access[access_count - 1 - i] := access[access_count - 2 - i];
            endif;
          endfor;
          access[0].kind := ACCESS_OWED;
          access[0].line := pass.line;
          access[0].version := word.version;
        endif;
      endif;

    -- The grant completes the operation that sent the request, in its pinned set. GO I ends a
    -- current read, which pinned nothing and reads where the tag finds the line.
    case OP_GO:
      word.busy := false;
      if thread[pass.thread].op = OP_CURRENT then
        current_read(pass.line, word.version);
      else
        assert tag[set].valid & tag[set].line = pass.line "GO finds its line out of the cache";
        tag[set].pinned := false;
        if thread[pass.thread].op = OP_WRITE then
          word.dev := DEV_M;
          word.version := (word.version + 1) % VERSION_COUNT;
          cache_write(pass.line, word.version);
        else
          word.dev := DEV_S;
          cache_read(pass.line, word.version);
        endif;
      endif;

    case OP_MEM_WR:
      word.dev := DEV_I;
      word.version := (word.version + 1) % VERSION_COUNT;
      cache_write(pass.line, word.version);

    case OP_MEM_RD:
      cache_read(pass.line, word.version);

    -- A current read takes no place in its set
    case OP_CURRENT:
      if word.busy then
        retry := true;
      elsif word.dev != DEV_I then
        assert tag[set].valid & tag[set].line = pass.line "device copy not in the cache";
        cache_read(pass.line, word.version);
      elsif thread[pass.thread].device_bias & DEVICE_BIAS_HIT then
        push_access(ACCESS_READ, pass.line, word.version);
      elsif thread[pass.thread].device_bias then
        current_read(pass.line, word.version);
      else
        word.busy := true;
        request := true;
      endif;

    case OP_READ, OP_WRITE:
      sends := word.dev = DEV_I | pass.op = OP_WRITE & word.dev = DEV_S;
      taken := false;
      deferred := false;
      if word.busy then
        retry := true;
      elsif tag[set].valid & tag[set].waiting & !waiting_lets_through(pass, set, sends) then
        retry := true;
      elsif tag[set].valid & tag[set].line != pass.line & VICTIM_KEEPS_SET & tag[set].kept then
        retry := true;
      elsif !tag[set].valid then
        clear_tag(set);
        tag[set].valid := true;
        tag[set].line := pass.line;
        taken := true;
      elsif tag[set].line = pass.line then
        tag[set].kept := false;
      else
        -- miss on a set that holds another line
        if !tag[set].waiting & !(PIN_BLOCKS_VICTIM & tag[set].pinned)
           & !(VICTIM_KEEPS_SET & tag[set].kept) then
          schedule_victim(set, pass.line);
          if !MISS_RETRIES then
            deferred := true;
            if sends then
              word.busy := true;
              request := true;
            else
              tag[set].deferred := true;
              tag[set].deferred_op := pass.op;
              if pass.op = OP_WRITE then
                word.dev := DEV_M;
                word.version := (word.version + 1) % VERSION_COUNT;
              endif;
            endif;
          endif;
        endif;
        retry := !deferred;
      endif;

      if !retry & !deferred then
        -- a taken set is filled, so a host read before the GO finds the SDRAM's data there
        if taken then
          push_fill(pass.line);
        endif;
        if sends then
          word.busy := true;
          tag[set].pinned := true;
          request := true;
        elsif pass.op = OP_WRITE then
          word.dev := DEV_M;
          word.version := (word.version + 1) % VERSION_COUNT;
          cache_write(pass.line, word.version);
        else
          cache_read(pass.line, word.version);
        endif;
      endif;

    case OP_VICTIM:
      assert tag[set].valid & tag[set].waiting
             & (tag[set].line = pass.line | !TAG_AT_VICTIM) "victim pass finds its set not waiting";
      assert !tag[set].pinned "victim pass on a pinned set";
      word.dev := DEV_I;
      if tag[set].dirty then
        push_access(ACCESS_WRITEBACK, pass.line, word.version);
      endif;
      fill := tag[set].waiting_line;
      if tag[set].deferred & tag[set].deferred_op = OP_WRITE then
        clear_tag(set);
        push_access(ACCESS_WRITE, fill, reference[fill].version);
        tag[set].dirty := true;
      else
        if FILL_AT_VICTIM then
          push_fill(fill);
        endif;
        if tag[set].deferred then
          push_access(ACCESS_READ, fill, reference[fill].version);
        endif;
        clear_tag(set);
        tag[set].kept := VICTIM_KEEPS_SET;
      endif;
      tag[set].line := fill;
  endswitch;
  pass.word := word;
  pass.retry := retry;
  pass.request := request;
end;


-- Arbiter

function thread_passes_in_flight(): 0..2;
var count: 0..2;
begin
  count := 0;
  if stage_r.valid & (stage_r.op = OP_READ | stage_r.op = OP_WRITE) then count := count + 1; endif;
  if stage_f.valid & (stage_f.op = OP_READ | stage_f.op = OP_WRITE) then count := count + 1; endif;
  return count;
end;

-- A thread operation is picked only while the victim queue has room for a
-- miss of every thread pass that has not yet reached M
function victim_room(): boolean;
begin
  return !RESERVE_VICTIMS | victim_count + thread_passes_in_flight() + 1 <= VICTIM_DEPTH;
end;

function ready_thread(): boolean;
begin
  return exists t: Thread do thread[t].step = T_READY end;
end;

function thread_eligible(): boolean;
begin
  return ready_thread() & access_count + reserved + 2 <= QUEUE_DEPTH & victim_room();
end;

function victim_eligible(): boolean;
begin
  return victim_count > 0 & access_count + reserved + 2 <= QUEUE_DEPTH;
end;

function pick(): Operation;
begin
  if ORDERING_RULE & snoop_queue.valid & response_queue.valid
     & response_queue.line = snoop_queue.line then
    return OP_GO;
  elsif SNOOP_PRIORITY & snoop_queue.valid then
    return OP_SNOOP;
  elsif response_queue.valid then
    return OP_GO;
  elsif request_queue.valid
        & access_count + reserved + needs_entries(request_queue.op) <= QUEUE_DEPTH then
    return request_queue.op;
  elsif victim_eligible() then
    return OP_VICTIM;
  elsif thread_eligible() then
    return OP_READ;
  elsif snoop_queue.valid then
    return OP_SNOOP;
  endif;
  return OP_VICTIM;
end;

function anything_to_pick(): boolean;
begin
  return snoop_queue.valid | response_queue.valid
       | request_queue.valid & access_count + reserved + needs_entries(request_queue.op) <= QUEUE_DEPTH
       | victim_eligible() | thread_eligible();
end;


-- One engine clock edge
rule "clock"
  true
==>
var next_r: Pass;
    next_f: Pass;
    next_m: Pass;
    next_w: Pass;
    op: Operation;
    seen: Word;
    chosen: Thread;
begin
  -- shift the stage registers
  next_f := stage_r;
  next_m := stage_f;
  next_w := stage_m;

  -- take the word of the pass one ahead in M, check it, apply the pass
  if stage_m.valid then
    seen := stage_m.word;
    if stage_w.valid & stage_w.line = stage_m.line then
      seen := stage_w.word;
    endif;
    assert seen = reference[stage_m.line] "pass saw a word other than the one earlier passes left";
    next_w.word := seen;
    apply(next_w);
    reference[stage_m.line] := next_w.word;
  endif;

  -- forward passes two, three and four ahead into F, newest first
  if stage_f.valid then
    if stage_w.valid & stage_w.line = stage_f.line then
      next_m.word := stage_w.word;
    elsif history_1.valid & history_1.line = stage_f.line then
      next_m.word := history_1.word;
    elsif FORWARD_FAR & history_2.valid & history_2.line = stage_f.line then
      next_m.word := history_2.word;
    endif;
  endif;

  -- pick in A and read with the address registered at this edge
  undefine next_r;
  next_r.valid := false;
  if anything_to_pick() then
    op := pick();
    if snoop_queue.valid & op != OP_SNOOP then
      assert op = OP_GO & response_queue.line = snoop_queue.line
        "snoop waited behind another operation";
    endif;
    if op = OP_SNOOP & response_queue.valid then
      assert response_queue.line != snoop_queue.line
        "snoop overtook a grant of the same line";
    endif;
    next_r.valid := true;
    next_r.op := op;
    switch op
      case OP_SNOOP:
        next_r.line := snoop_queue.line;
        if snoop_queue.current then
          next_r.op := OP_SNOOP_CURRENT;
        endif;
        undefine snoop_queue;
        snoop_queue.valid := false;
      case OP_GO:
        next_r.line := response_queue.line;
        next_r.thread := response_queue.thread;
        undefine response_queue;
        response_queue.valid := false;
      case OP_MEM_RD, OP_MEM_WR:
        next_r.line := request_queue.line;
        undefine request_queue;
        request_queue.valid := false;
      case OP_VICTIM:
        next_r.line := victims[0];
        for v: VictimIndex do
          if v + 1 < victim_count then
            victims[v] := victims[v + 1];
          endif;
        endfor;
        victim_count := victim_count - 1;
        undefine victims[victim_count];
      case OP_READ:
        -- the lowest ready thread, as the threads' own arbiter gives it
        chosen := 0;
        for t: Thread do
          if thread[t].step = T_READY & !(thread[chosen].step = T_READY & chosen < t) then
            chosen := t;
          endif;
        endfor;
        next_r.op := thread[chosen].op;
        next_r.line := thread[chosen].line;
        next_r.thread := chosen;
        thread[chosen].step := T_PIPE;
    endswitch;
    if op != OP_GO then
      reserved := reserved + needs_entries(next_r.op);
    endif;
    next_r.word := ram[next_r.line];
  endif;

  -- write the RAM at the end of W, shift the history, free reservations, return results
  if stage_w.valid then
    ram[stage_w.line] := stage_w.word;
    reserved := reserved - needs_entries(stage_w.op);
    switch stage_w.op
      case OP_READ, OP_WRITE, OP_CURRENT:
        if stage_w.retry then
          thread[stage_w.thread].step := T_RETRY;
        elsif stage_w.request then
          thread[stage_w.thread].step := T_REQUEST;
        else
          thread[stage_w.thread].step := T_IDLE;
          undefine thread[stage_w.thread].op;
          undefine thread[stage_w.thread].line;
          undefine thread[stage_w.thread].device_bias;
        endif;
      case OP_GO:
        thread[stage_w.thread].step := T_IDLE;
        undefine thread[stage_w.thread].op;
        undefine thread[stage_w.thread].line;
        undefine thread[stage_w.thread].device_bias;
    else
    endswitch;
    history_2 := history_1;
    history_1.valid := true;
    history_1.line := stage_w.line;
    history_1.word := stage_w.word;
  else
    history_2 := history_1;
    undefine history_1;
    history_1.valid := false;
  endif;
  if !history_2.valid then undefine history_2; history_2.valid := false; endif;

  stage_r := next_r;
  stage_f := next_f;
  stage_m := next_m;
  stage_w := next_w;
  if !stage_w.valid then undefine stage_w; stage_w.valid := false; endif;
  if !stage_m.valid then undefine stage_m; stage_m.valid := false; endif;
  if !stage_f.valid then undefine stage_f; stage_f.valid := false; endif;
  if stage_w.valid & stage_w.op != OP_READ & stage_w.op != OP_WRITE & stage_w.op != OP_CURRENT then
    undefine stage_w.retry;
    undefine stage_w.request;
  endif;
  if stage_w.valid & stage_w.op != OP_READ & stage_w.op != OP_WRITE & stage_w.op != OP_CURRENT
     & stage_w.op != OP_GO then
    undefine stage_w.thread;
  endif;
end;


-- Arrivals

function stage_holds(stage: Pass; l: Line; a: Operation; b: Operation): boolean;
begin
  return stage.valid & stage.line = l & (stage.op = a | stage.op = b);
end;

-- The host's snoop of a line is open until its answer has left and, when it forwards, until the
-- owed read has sent the line
function snoop_open(l: Line): boolean;
begin
  if stage_holds(stage_r, l, OP_SNOOP, OP_SNOOP_CURRENT) | stage_holds(stage_f, l, OP_SNOOP, OP_SNOOP_CURRENT)
     | stage_holds(stage_m, l, OP_SNOOP, OP_SNOOP_CURRENT) | stage_holds(stage_w, l, OP_SNOOP, OP_SNOOP_CURRENT) then
    return true;
  endif;
  for i: QueueIndex do
    if i < access_count then
      if access[i].kind = ACCESS_OWED & access[i].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A host write-back has its CMP once its pass has ended
function write_pending(l: Line): boolean;
begin
  return request_queue.valid & request_queue.op = OP_MEM_WR & request_queue.line = l
       | stage_holds(stage_r, l, OP_MEM_WR, OP_MEM_WR) | stage_holds(stage_f, l, OP_MEM_WR, OP_MEM_WR)
       | stage_holds(stage_m, l, OP_MEM_WR, OP_MEM_WR) | stage_holds(stage_w, l, OP_MEM_WR, OP_MEM_WR);
end;

ruleset l: Line do
  ruleset current: boolean do
    rule "snoop arrives"
      !snoop_queue.valid & arrivals < ARRIVAL_LIMIT & (current -> CURRENT_OPS)
      & !(CURRENT_OPS & HOST_WAITS_FOR_DATA & snoop_open(l))
    ==>
    begin
      snoop_queue.valid := true;
      snoop_queue.line := l;
      snoop_queue.current := current;
      arrivals := arrivals + 1;
    end;
  end;

  -- Host writes go to the line that is alone in its set, and only while no device request on it
  -- is open (host obligation 1), except the write-back that an open RD_CUR waits for before
  -- its GO I (host obligation 4).
  ruleset write: boolean do
    rule "host request arrives"
      !request_queue.valid & arrivals < ARRIVAL_LIMIT
      & (write -> l = 1 & forall t: Thread do
                            (thread[t].step = T_REQUEST & thread[t].op != OP_CURRENT
                             | thread[t].step = T_GRANTED) -> thread[t].line != l
                          end)
    ==>
    begin
      request_queue.valid := true;
      request_queue.op := write ? OP_MEM_WR : OP_MEM_RD;
      request_queue.line := l;
      arrivals := arrivals + 1;
    end;
  end;
end;

ruleset t: Thread do
  ruleset l: Line do
    ruleset kind: 0..3 do
      rule "thread operation arrives"
        thread[t].step = T_IDLE & arrivals < ARRIVAL_LIMIT & (kind >= 2 -> CURRENT_OPS)
      ==>
      begin
        thread[t].step := T_READY;
        switch kind
          case 0: thread[t].op := OP_READ;
          case 1: thread[t].op := OP_WRITE;
        else
          thread[t].op := OP_CURRENT;
          thread[t].device_bias := kind = 3;
        endswitch;
        thread[t].line := l;
        arrivals := arrivals + 1;
      end;
    end;
  end;

  rule "operation presented again"
    thread[t].step = T_RETRY
  ==>
  begin
    thread[t].step := T_READY;
  end;

  -- The grant keeps the cache-queue entry of the operation that sent the
  -- request, and never arrives while a snoop of its line is queued (P8).
  rule "grant arrives"
    thread[t].step = T_REQUEST & !response_queue.valid
    & !(snoop_queue.valid & snoop_queue.line = thread[t].line)
    & !(thread[t].op = OP_CURRENT & write_pending(thread[t].line))
    & access_count + reserved + 1 <= QUEUE_DEPTH
  ==>
  begin
    response_queue.valid := true;
    response_queue.line := thread[t].line;
    response_queue.thread := t;
    thread[t].step := T_GRANTED;
    reserved := reserved + 1;
  end;
end;


-- Cache and SDRAM

ruleset i: QueueIndex do
  rule "cache runs an access"
    i < access_count
    & forall j: QueueIndex do
        j >= i | set_of(access[j].line) != set_of(access[i].line)
      end
  ==>
  var entry: Access;
      set: Set;
  begin
    entry := access[i];
    set := set_of(entry.line);
    for j: QueueIndex do
      if j >= i & j + 1 < access_count then
        access[j] := access[j + 1];
      endif;
    endfor;
    access_count := access_count - 1;
    undefine access[access_count];

    switch entry.kind
      case ACCESS_READ:
        assert data[set] = entry.version "read returned another version than its pass saw";
      case ACCESS_OWED:
        assert data[set] = entry.version "owed data is not the version of the snoop";
      case ACCESS_WRITE:
        data[set] := entry.version;
      case ACCESS_WRITEBACK:
        assert data[set] = entry.version "victim data is not the version of its word";
        memory[entry.line] := data[set];
      case ACCESS_FILL:
        data[set] := memory[entry.line];
      case ACCESS_MEMORY_READ:
        assert memory[entry.line] = entry.version "memory read returned another version";
      case ACCESS_MEMORY_WRITE:
        memory[entry.line] := entry.version;
    endswitch;
  end;
end;


startstate
begin
  for l: Line do
    ram[l].dev := DEV_I;
    ram[l].busy := false;
    ram[l].version := 0;
    memory[l] := 0;
  endfor;
  reference := ram;
  undefine stage_r; stage_r.valid := false;
  undefine stage_f; stage_f.valid := false;
  undefine stage_m; stage_m.valid := false;
  undefine stage_w; stage_w.valid := false;
  undefine history_1; history_1.valid := false;
  undefine history_2; history_2.valid := false;
  -- every set empty, or holding line s shared when the run starts from a warm cache
  for s: Set do
    undefine tag[s];
    tag[s].valid := START_HELD;
    clear_tag(s);
    if START_HELD then
      tag[s].line := s;
      ram[s].dev := DEV_S;
    endif;
    data[s] := 0;
  endfor;
  reference := ram;
  undefine victims;
  victim_count := 0;
  undefine snoop_queue; snoop_queue.valid := false;
  undefine response_queue; response_queue.valid := false;
  undefine request_queue; request_queue.valid := false;
  for t: Thread do
    undefine thread[t];
    thread[t].step := T_IDLE;
  endfor;
  arrivals := 0;
  reserved := 0;
  undefine access;
  access_count := 0;
end;


-- Properties

invariant "modified line is held by its set"
  forall l: Line do
    reference[l].dev = DEV_M -> tag[set_of(l)].valid & tag[set_of(l)].line = l
  end;

invariant "open request is held by its pinned set"
  forall t: Thread do
    (thread[t].step = T_REQUEST
     | thread[t].step = T_GRANTED & !(stage_w.valid & stage_w.op = OP_GO & stage_w.thread = t))
    -> thread[t].op = OP_CURRENT
       | tag[set_of(thread[t].line)].valid & tag[set_of(thread[t].line)].line = thread[t].line
       & tag[set_of(thread[t].line)].pinned
  end;

liveness "every operation completes"
  !snoop_queue.valid & !response_queue.valid & !request_queue.valid
  & (forall t: Thread do thread[t].step = T_IDLE end)
  & victim_count = 0 & access_count = 0
  & !stage_r.valid & !stage_f.valid & !stage_m.valid & !stage_w.valid;
