-- Mantelet message model

const
  LINE_COUNT: 1;
  THREAD_COUNT: 2;
  VERSION_COUNT: 4;
  DEVICE_CREDITS: 2;
  INBOUND_DEPTH: 2 * LINE_COUNT;
  OUTBOUND_DEPTH: DEVICE_CREDITS + LINE_COUNT;
  ORDERING_RULE: true;
  READ_KEEPS_OWNERSHIP: true;
  DIRTY_BIT: true;
  CURRENT_READ_FROM_TAG: true;
  CURRENT_WRITE_BACK: true;

type
  Line: 0..LINE_COUNT-1;
  Thread: 0..THREAD_COUNT-1;
  Version: 0..VERSION_COUNT-1;
  InboundIndex: 0..INBOUND_DEPTH-1;
  OutboundIndex: 0..OUTBOUND_DEPTH-1;

  DeviceState: enum { DEV_I, DEV_S, DEV_E, DEV_M };
  HostTrack: enum { TRACK_I, TRACK_S, TRACK_A };
  Bias: enum { BIAS_HOST_SIDE, BIAS_DEVICE_SIDE };

  InboundOp: enum { SNP_DATA, SNP_INV, SNP_CUR, GO_S, GO_E, GO_I, GO_FLIP,
                    MEM_RD_I, MEM_RD_S, MEM_WR_I, MEM_WR_S };
  InboundChannel: enum { CHANNEL_SNOOP, CHANNEL_RESPONSE, CHANNEL_REQUEST };
  OutboundOp: enum { RSP_I, RSP_S, RSP_I_FWD_M, RSP_S_FWD_M,
                     RSP_CUR, RSP_CUR_FWD_M,
                     RD_SHARED, RD_OWN, FLIP_REQ, RD_CUR, BIAS_HOST,
                     MEM_DATA, CMP };
  OutboundChannel: enum { CHANNEL_ANSWER, CHANNEL_DEVICE, CHANNEL_COMPLETION };

  Inbound: record
    op: InboundOp;
    line: Line;
    tag: Thread;
    version: Version;
    fresh: boolean;
  end;

  Outbound: record
    op: OutboundOp;
    line: Line;
    tag: Thread;
    version: Version;
    fresh: boolean;
  end;

  Word: record
    dev: DeviceState;
    host: HostTrack;
    bias: Bias;
    busy: boolean;
    version: Version;
  end;

  CacheLine: record
    valid: boolean;
    dirty: boolean;
    version: Version;
    fresh: boolean;
  end;

  Memory: record
    version: Version;
    fresh: boolean;
  end;

  RequestKind: enum { KIND_SHARED, KIND_OWN, KIND_FLIP, KIND_CURRENT };
  OpenRequest: record
    valid: boolean;
    kind: RequestKind;
    line: Line;
  end;

  ThreadOp: enum { OP_READ, OP_WRITE, OP_FLIP, OP_CURRENT };
  ThreadState: record
    waiting: boolean;
    op: ThreadOp;
    line: Line;
  end;

  Transaction: enum { TXN_NONE, TXN_SNOOP_SHARED, TXN_SNOOP_OWN, TXN_SNOOP_CURRENT, TXN_READ,
                      TXN_READ_UNCACHED, TXN_WRITE, TXN_SERVE_WRITE };
  HostLine: record
    hold: HostTrack;
    version: Version;
    fresh: boolean;
    written: boolean;
    bias: Bias;
    txn: Transaction;
    target: HostTrack;
    serving: RequestKind;
    serving_tag: Thread;
    keep_shared: boolean;
  end;

var
  inbound: array [InboundIndex] of Inbound;
  inbound_count: 0..INBOUND_DEPTH;
  outbound: array [OutboundIndex] of Outbound;
  outbound_count: 0..OUTBOUND_DEPTH;

  word: array [Line] of Word;
  cache: array [Line] of CacheLine;
  memory: array [Line] of Memory;
  open: array [Thread] of OpenRequest;
  thread: array [Thread] of ThreadState;
  logged: boolean;

  host: array [Line] of HostLine;


-- Channel functions

function inbound_channel(op: InboundOp): InboundChannel;
begin
  switch op
    case SNP_DATA, SNP_INV, SNP_CUR: return CHANNEL_SNOOP;
    case GO_S, GO_E, GO_I, GO_FLIP: return CHANNEL_RESPONSE;
  else
    return CHANNEL_REQUEST;
  endswitch;
end;

function outbound_channel(op: OutboundOp): OutboundChannel;
begin
  switch op
    case RSP_I, RSP_S, RSP_I_FWD_M, RSP_S_FWD_M, RSP_CUR, RSP_CUR_FWD_M: return CHANNEL_ANSWER;
    case RD_SHARED, RD_OWN, FLIP_REQ, RD_CUR, BIAS_HOST: return CHANNEL_DEVICE;
  else
    return CHANNEL_COMPLETION;
  endswitch;
end;

function device_requests_queued(): 0..OUTBOUND_DEPTH;
var count: 0..OUTBOUND_DEPTH;
begin
  count := 0;
  for i: OutboundIndex do
    if i < outbound_count then
      if outbound_channel(outbound[i].op) = CHANNEL_DEVICE then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function inbound_head(i: InboundIndex): boolean;
begin
  for j: InboundIndex do
    if j < i then
      if inbound[j].line = inbound[i].line
         & inbound_channel(inbound[j].op) = inbound_channel(inbound[i].op) then
        return false;
      endif;
      if ORDERING_RULE
         & inbound_channel(inbound[i].op) = CHANNEL_SNOOP
         & inbound_channel(inbound[j].op) = CHANNEL_RESPONSE
         & inbound[j].line = inbound[i].line then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function outbound_head(i: OutboundIndex): boolean;
begin
  for j: OutboundIndex do
    if j < i then
      if outbound[j].line = outbound[i].line
         & outbound_channel(outbound[j].op) = outbound_channel(outbound[i].op) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure send_inbound(op: InboundOp; line: Line);
begin
  assert inbound_count < INBOUND_DEPTH "inbound link full";
  inbound[inbound_count].op := op;
  inbound[inbound_count].line := line;
  inbound_count := inbound_count + 1;
end;

procedure send_grant(op: InboundOp; line: Line; tag: Thread);
begin
  send_inbound(op, line);
  inbound[inbound_count - 1].tag := tag;
end;

procedure send_write(op: InboundOp; line: Line);
begin
  send_inbound(op, line);
  inbound[inbound_count - 1].version := host[line].version;
  inbound[inbound_count - 1].fresh := host[line].fresh;
end;

procedure drop_inbound(i: InboundIndex);
begin
  for j: InboundIndex do
    if j >= i & j + 1 < inbound_count then
      inbound[j] := inbound[j + 1];
    endif;
  endfor;
  inbound_count := inbound_count - 1;
  undefine inbound[inbound_count];
end;

procedure send_outbound(op: OutboundOp; line: Line);
begin
  assert outbound_count < OUTBOUND_DEPTH "outbound link full";
  outbound[outbound_count].op := op;
  outbound[outbound_count].line := line;
  outbound_count := outbound_count + 1;
end;

procedure send_request(op: OutboundOp; line: Line; tag: Thread);
begin
  send_outbound(op, line);
  outbound[outbound_count - 1].tag := tag;
end;

procedure send_data(op: OutboundOp; line: Line; version: Version; fresh: boolean);
begin
  send_outbound(op, line);
  outbound[outbound_count - 1].version := version;
  outbound[outbound_count - 1].fresh := fresh;
end;

procedure drop_outbound(i: OutboundIndex);
begin
  for j: OutboundIndex do
    if j >= i & j + 1 < outbound_count then
      outbound[j] := outbound[j + 1];
    endif;
  endfor;
  outbound_count := outbound_count - 1;
  undefine outbound[outbound_count];
end;


-- Data copies

-- Mark every copy of a line stale except the one just written. The fresh
-- flags are exact, so a stale read is caught even where versions alias.
procedure supersede(line: Line);
begin
  memory[line].fresh := false;
  if cache[line].valid then cache[line].fresh := false; endif;
  if host[line].hold != TRACK_I & !isundefined(host[line].fresh) then
    host[line].fresh := false;
  endif;
  for i: OutboundIndex do
    if i < outbound_count then
      if outbound[i].line = line & !isundefined(outbound[i].fresh) then
        outbound[i].fresh := false;
      endif;
    endif;
  endfor;
  for i: InboundIndex do
    if i < inbound_count then
      if inbound[i].line = line & !isundefined(inbound[i].fresh) then
        inbound[i].fresh := false;
      endif;
    endif;
  endfor;
end;

procedure fill(line: Line);
begin
  if !cache[line].valid then
    cache[line].valid := true;
    cache[line].dirty := false;
    cache[line].version := memory[line].version;
    cache[line].fresh := memory[line].fresh;
  endif;
end;

procedure device_write(line: Line);
begin
  word[line].dev := DEV_M;
  word[line].version := (word[line].version + 1) % VERSION_COUNT;
  supersede(line);
  cache[line].valid := true;
  cache[line].dirty := true;
  cache[line].version := word[line].version;
  cache[line].fresh := true;
end;

procedure device_read(line: Line);
begin
  fill(line);
  if cache[line].version != word[line].version then
    logged := true;
  endif;
  assert cache[line].fresh "thread read returned an old version";
end;

-- Read the line where the tag finds it, without a fill
procedure current_read(line: Line);
var version: Version;
    fresh: boolean;
begin
  if word[line].dev != DEV_I | CURRENT_READ_FROM_TAG & cache[line].valid then
    version := cache[line].version;
    fresh := cache[line].fresh;
  else
    version := memory[line].version;
    fresh := memory[line].fresh;
  endif;
  if version != word[line].version then
    logged := true;
  endif;
  assert fresh "current read returned an old version";
end;


-- Agent passes

procedure agent_snoop(op: InboundOp; line: Line);
var answer: OutboundOp;
    forward: boolean;
begin
  -- log checks
  if word[line].bias = BIAS_HOST_SIDE & word[line].host = TRACK_A then
    logged := true;
  elsif word[line].bias = BIAS_DEVICE_SIDE then
    logged := true;
  endif;

  -- answer from the word
  forward := word[line].dev = DEV_M;
  if forward then
    assert cache[line].valid & cache[line].dirty "modified line not in the cache";
  endif;
  if op = SNP_CUR then
    if forward then
      answer := RSP_CUR_FWD_M;
      assert cache[line].fresh "forwarded current data is old";
    else
      answer := RSP_CUR;
    endif;
  elsif op = SNP_DATA then
    switch word[line].dev
      case DEV_I: answer := RSP_I;
      case DEV_S, DEV_E: answer := RSP_S; word[line].dev := DEV_S;
      case DEV_M: answer := RSP_S_FWD_M; word[line].dev := DEV_S;
    endswitch;
    word[line].host := TRACK_S;
  else
    if word[line].dev = DEV_M then
      answer := RSP_I_FWD_M;
    else
      answer := RSP_I;
    endif;
    word[line].dev := DEV_I;
    word[line].host := TRACK_A;
  endif;
  if forward then
    send_data(answer, line, cache[line].version, cache[line].fresh);
  else
    send_outbound(answer, line);
  endif;
end;

procedure agent_response(op: InboundOp; line: Line; tag: Thread);
var stray: boolean;
begin
  -- stray check
  stray := !open[tag].valid | open[tag].line != line;
  if !stray then
    switch op
      case GO_S: stray := open[tag].kind != KIND_SHARED;
      case GO_E: stray := open[tag].kind != KIND_SHARED & open[tag].kind != KIND_OWN;
      case GO_I: stray := open[tag].kind != KIND_CURRENT;
      case GO_FLIP: stray := open[tag].kind != KIND_FLIP;
    endswitch;
  endif;
  if stray then
    logged := true;
    return;
  endif;

  -- log checks
  if op = GO_E & word[line].host = TRACK_A then logged := true; endif;
  if op = GO_FLIP & word[line].host = TRACK_A then logged := true; endif;
  if op = GO_S & word[line].host = TRACK_A then logged := true; endif;
  if op = GO_I & word[line].host = TRACK_A then logged := true; endif;

  -- apply grant
  switch op
    case GO_S:
      word[line].dev := DEV_S;
      if word[line].host != TRACK_S then word[line].host := TRACK_I; endif;
    case GO_E:
      word[line].dev := DEV_E;
      word[line].host := TRACK_I;
    case GO_FLIP:
      word[line].bias := BIAS_DEVICE_SIDE;
      word[line].host := TRACK_I;
    case GO_I:
  endswitch;
  word[line].busy := false;
  undefine open[tag];

  -- finish waiting operation
  assert thread[tag].waiting & thread[tag].line = line "grant for an idle thread";
  switch thread[tag].op
    case OP_READ: device_read(line);
    case OP_WRITE:
      assert word[line].dev = DEV_E "write granted without ownership";
      device_write(line);
    case OP_FLIP:
    case OP_CURRENT: current_read(line);
  endswitch;
  undefine thread[tag];
  thread[tag].waiting := false;
end;

procedure agent_memory_read(op: InboundOp; line: Line);
var version: Version;
    fresh: boolean;
begin
  -- log checks
  if op = MEM_RD_S & word[line].bias = BIAS_DEVICE_SIDE then
    logged := true;
  elsif op = MEM_RD_S & (word[line].dev = DEV_E | word[line].dev = DEV_M) then
    logged := true;
  endif;

  -- read cache or memory
  if cache[line].valid then
    version := cache[line].version;
    fresh := cache[line].fresh;
  else
    version := memory[line].version;
    fresh := memory[line].fresh;
  endif;
  if op = MEM_RD_I then
    assert fresh "uncached host read returned an old version";
  endif;
  if op = MEM_RD_S then
    if !(READ_KEEPS_OWNERSHIP & word[line].host = TRACK_A) then
      word[line].host := TRACK_S;
    endif;
  endif;
  send_data(MEM_DATA, line, version, fresh);
end;

procedure agent_memory_write(op: InboundOp; line: Line; version: Version; fresh: boolean);
begin
  -- log checks
  if word[line].dev = DEV_M then
    logged := true;
  elsif word[line].bias = BIAS_DEVICE_SIDE then
    logged := true;
  elsif version != (word[line].version + 1) % VERSION_COUNT then
    logged := true;
  elsif word[line].host != TRACK_A then
    logged := true;
  endif;

  -- write cache or memory
  if cache[line].valid then
    cache[line].dirty := true;
    cache[line].version := version;
    cache[line].fresh := fresh;
  else
    memory[line].version := version;
    memory[line].fresh := fresh;
  endif;
  word[line].version := version;
  word[line].dev := DEV_I;
  if op = MEM_WR_S then
    word[line].host := TRACK_S;
  else
    word[line].host := TRACK_I;
  endif;
  send_outbound(CMP, line);
end;

ruleset i: InboundIndex do
  rule "agent takes inbound message"
    i < inbound_count & inbound_head(i) & outbound_count < OUTBOUND_DEPTH
  ==>
  var message: Inbound;
  begin
    message := inbound[i];
    drop_inbound(i);
    switch message.op
      case SNP_DATA, SNP_INV, SNP_CUR: agent_snoop(message.op, message.line);
      case GO_S, GO_E, GO_I, GO_FLIP: agent_response(message.op, message.line, message.tag);
      case MEM_RD_I, MEM_RD_S: agent_memory_read(message.op, message.line);
      case MEM_WR_I, MEM_WR_S: agent_memory_write(message.op, message.line, message.version, message.fresh);
    endswitch;
  end;
end;


-- Thread operations

ruleset t: Thread; l: Line do
  rule "thread reads"
    !thread[t].waiting & !word[l].busy
    & (word[l].bias = BIAS_DEVICE_SIDE | word[l].dev != DEV_I
       | device_requests_queued() < DEVICE_CREDITS & outbound_count < OUTBOUND_DEPTH)
  ==>
  begin
    if word[l].bias = BIAS_DEVICE_SIDE then
      if word[l].dev = DEV_I then word[l].dev := DEV_E; endif;
      device_read(l);
    elsif word[l].dev != DEV_I then
      device_read(l);
    else
      word[l].busy := true;
      open[t].valid := true;
      open[t].kind := KIND_SHARED;
      open[t].line := l;
      thread[t].waiting := true;
      thread[t].op := OP_READ;
      thread[t].line := l;
      send_request(RD_SHARED, l, t);
    endif;
  end;

  rule "thread writes"
    !thread[t].waiting & !word[l].busy
    & (word[l].bias = BIAS_DEVICE_SIDE | word[l].dev = DEV_E | word[l].dev = DEV_M
       | device_requests_queued() < DEVICE_CREDITS & outbound_count < OUTBOUND_DEPTH)
  ==>
  begin
    if word[l].bias = BIAS_DEVICE_SIDE | word[l].dev = DEV_E | word[l].dev = DEV_M then
      device_write(l);
    else
      word[l].busy := true;
      open[t].valid := true;
      open[t].kind := KIND_OWN;
      open[t].line := l;
      thread[t].waiting := true;
      thread[t].op := OP_WRITE;
      thread[t].line := l;
      send_request(RD_OWN, l, t);
    endif;
  end;

  rule "thread reads current data"
    !thread[t].waiting & !word[l].busy
    & (word[l].bias = BIAS_DEVICE_SIDE | word[l].dev != DEV_I
       | device_requests_queued() < DEVICE_CREDITS & outbound_count < OUTBOUND_DEPTH)
  ==>
  begin
    if word[l].bias = BIAS_DEVICE_SIDE | word[l].dev != DEV_I then
      current_read(l);
    else
      word[l].busy := true;
      open[t].valid := true;
      open[t].kind := KIND_CURRENT;
      open[t].line := l;
      thread[t].waiting := true;
      thread[t].op := OP_CURRENT;
      thread[t].line := l;
      send_request(RD_CUR, l, t);
    endif;
  end;

  rule "thread flips bias"
    !thread[t].waiting & !word[l].busy
    & device_requests_queued() < DEVICE_CREDITS & outbound_count < OUTBOUND_DEPTH
  ==>
  begin
    if word[l].bias = BIAS_DEVICE_SIDE then
      word[l].bias := BIAS_HOST_SIDE;
      send_outbound(BIAS_HOST, l);
    else
      word[l].busy := true;
      open[t].valid := true;
      open[t].kind := KIND_FLIP;
      open[t].line := l;
      thread[t].waiting := true;
      thread[t].op := OP_FLIP;
      thread[t].line := l;
      send_request(FLIP_REQ, l, t);
    endif;
  end;
end;

-- A victim pass may run at any time, because any other line of the set can
-- displace this one.
ruleset l: Line do
  rule "victim pass evicts line"
    cache[l].valid
  ==>
  begin
    if DIRTY_BIT & cache[l].dirty | !DIRTY_BIT & word[l].dev = DEV_M then
      memory[l].version := cache[l].version;
      memory[l].fresh := cache[l].fresh;
    endif;
    word[l].dev := DEV_I;
    undefine cache[l];
    cache[l].valid := false;
  end;
end;


-- Host

procedure host_gets_data(line: Line; hold: HostTrack; version: Version; fresh: boolean);
begin
  host[line].hold := hold;
  host[line].version := version;
  host[line].fresh := fresh;
  host[line].written := false;
  host[line].txn := TXN_NONE;
  undefine host[line].target;
end;

procedure host_drops(line: Line);
begin
  host[line].hold := TRACK_I;
  undefine host[line].version;
  undefine host[line].fresh;
  undefine host[line].written;
end;

procedure host_grants(line: Line);
begin
  switch host[line].serving
    case KIND_SHARED:
      if host[line].keep_shared then
        send_grant(GO_S, line, host[line].serving_tag);
      else
        host_drops(line);
        send_grant(GO_E, line, host[line].serving_tag);
      endif;
    case KIND_OWN:
      host_drops(line);
      send_grant(GO_E, line, host[line].serving_tag);
    case KIND_FLIP:
      host_drops(line);
      host[line].bias := BIAS_DEVICE_SIDE;
      send_grant(GO_FLIP, line, host[line].serving_tag);
    case KIND_CURRENT:
      send_grant(GO_I, line, host[line].serving_tag);
  endswitch;
  host[line].txn := TXN_NONE;
  undefine host[line].serving;
  undefine host[line].serving_tag;
  undefine host[line].keep_shared;
end;

ruleset l: Line do
  rule "host snoops for a shared copy"
    host[l].txn = TXN_NONE & host[l].bias = BIAS_HOST_SIDE & host[l].hold = TRACK_I
    & inbound_count < INBOUND_DEPTH
  ==>
  begin
    host[l].txn := TXN_SNOOP_SHARED;
    send_inbound(SNP_DATA, l);
  end;

  rule "host snoops to own"
    host[l].txn = TXN_NONE & host[l].bias = BIAS_HOST_SIDE & host[l].hold != TRACK_A
    & inbound_count < INBOUND_DEPTH
  ==>
  begin
    host[l].txn := TXN_SNOOP_OWN;
    send_inbound(SNP_INV, l);
  end;

  rule "host snoops for current data"
    host[l].txn = TXN_NONE & host[l].bias = BIAS_HOST_SIDE & host[l].hold != TRACK_A
    & inbound_count < INBOUND_DEPTH
  ==>
  begin
    host[l].txn := TXN_SNOOP_CURRENT;
    send_inbound(SNP_CUR, l);
  end;

  rule "host reads uncached"
    host[l].txn = TXN_NONE & host[l].hold != TRACK_A & inbound_count < INBOUND_DEPTH
  ==>
  begin
    host[l].txn := TXN_READ_UNCACHED;
    send_inbound(MEM_RD_I, l);
  end;

  rule "host reads its copy"
    host[l].txn = TXN_NONE & host[l].hold != TRACK_I
  ==>
  begin
    assert host[l].fresh "host copy holds an old version";
  end;

  rule "host writes its copy"
    host[l].txn = TXN_NONE & host[l].hold = TRACK_A & !host[l].written
  ==>
  begin
    supersede(l);
    host[l].version := (host[l].version + 1) % VERSION_COUNT;
    host[l].fresh := true;
    host[l].written := true;
  end;

  rule "host drops a shared copy"
    host[l].txn = TXN_NONE & host[l].hold = TRACK_S
  ==>
  begin
    host_drops(l);
  end;

  ruleset keep: boolean do
    rule "host writes back"
      host[l].txn = TXN_NONE & host[l].hold = TRACK_A & host[l].written
      & inbound_count < INBOUND_DEPTH
    ==>
    begin
      host[l].txn := TXN_WRITE;
      if keep then
        send_write(MEM_WR_S, l);
        host[l].hold := TRACK_S;
        undefine host[l].written;
      else
        send_write(MEM_WR_I, l);
        host_drops(l);
      endif;
    end;
  end;
end;

-- Take answers, completions and device requests
ruleset i: OutboundIndex do
  rule "host takes answer or completion"
    i < outbound_count & outbound_head(i)
    & outbound_channel(outbound[i].op) != CHANNEL_DEVICE
    & (inbound_count < INBOUND_DEPTH)
  ==>
  var message: Outbound;
      line: Line;
  begin
    message := outbound[i];
    line := message.line;
    drop_outbound(i);
    switch message.op
      case RSP_I:
        if host[line].txn = TXN_SNOOP_SHARED then
          host[line].txn := TXN_READ;
          host[line].target := TRACK_S;
        elsif host[line].txn = TXN_SNOOP_OWN then
          host[line].txn := TXN_READ;
          host[line].target := TRACK_A;
          host[line].hold := TRACK_A;
          undefine host[line].version;
          undefine host[line].fresh;
          undefine host[line].written;
        else
          error "RSP_I without a snoop";
        endif;
        send_inbound(MEM_RD_S, line);
      case RSP_S:
        if host[line].txn != TXN_SNOOP_SHARED then error "RSP_S without SNP_DATA"; endif;
        host[line].txn := TXN_READ;
        host[line].target := TRACK_S;
        send_inbound(MEM_RD_S, line);
      case RSP_S_FWD_M:
        if host[line].txn != TXN_SNOOP_SHARED then error "RSP_S_FWD_M without SNP_DATA"; endif;
        host_gets_data(line, TRACK_S, message.version, message.fresh);
      case RSP_I_FWD_M:
        if host[line].txn != TXN_SNOOP_OWN then error "RSP_I_FWD_M without SNP_INV"; endif;
        host_gets_data(line, TRACK_A, message.version, message.fresh);
      case RSP_CUR, RSP_CUR_FWD_M:
        if host[line].txn != TXN_SNOOP_CURRENT then error "current answer without SNP_CUR"; endif;
        host[line].txn := TXN_NONE;
      case MEM_DATA:
        if host[line].txn = TXN_READ then
          host_gets_data(line, host[line].target, message.version, message.fresh);
        elsif host[line].txn = TXN_READ_UNCACHED then
          host[line].txn := TXN_NONE;
        else
          error "MEM_DATA without MEM_RD";
        endif;
      case CMP:
        if host[line].txn = TXN_WRITE then
          host[line].txn := TXN_NONE;
        elsif host[line].txn = TXN_SERVE_WRITE then
          host_grants(line);
        else
          error "CMP without MEM_WR";
        endif;
    endswitch;
  end;

  ruleset keep: boolean do
    rule "host serves device request"
      i < outbound_count & outbound_head(i)
      & outbound_channel(outbound[i].op) = CHANNEL_DEVICE
      & (outbound[i].op = BIAS_HOST | host[outbound[i].line].txn = TXN_NONE)
      & inbound_count < INBOUND_DEPTH
      & (keep -> outbound[i].op = RD_SHARED | outbound[i].op = RD_CUR)
    ==>
    var message: Outbound;
        line: Line;
    begin
      message := outbound[i];
      line := message.line;
      drop_outbound(i);
      if message.op = BIAS_HOST then
        if host[line].bias != BIAS_DEVICE_SIDE then error "BIAS_HOST for a host-bias line"; endif;
        host[line].bias := BIAS_HOST_SIDE;
      else
        if host[line].bias != BIAS_HOST_SIDE then error "device request on a device-bias line"; endif;
        switch message.op
          case RD_SHARED: host[line].serving := KIND_SHARED;
          case RD_OWN: host[line].serving := KIND_OWN;
          case FLIP_REQ: host[line].serving := KIND_FLIP;
          case RD_CUR: host[line].serving := KIND_CURRENT;
        endswitch;
        host[line].serving_tag := message.tag;
        host[line].keep_shared := keep;
        if host[line].hold = TRACK_A & (CURRENT_WRITE_BACK | message.op != RD_CUR) then
          -- write back before the grant
          if !host[line].written then
            supersede(line);
            host[line].version := (host[line].version + 1) % VERSION_COUNT;
            host[line].fresh := true;
          endif;
          host[line].txn := TXN_SERVE_WRITE;
          if keep then
            send_write(MEM_WR_S, line);
            host[line].hold := TRACK_S;
            undefine host[line].written;
          else
            send_write(MEM_WR_I, line);
            host_drops(line);
          endif;
        else
          host_grants(line);
        endif;
      endif;
    end;
  end;
end;


startstate
begin
  undefine inbound;
  inbound_count := 0;
  undefine outbound;
  outbound_count := 0;
  for l: Line do
    word[l].dev := DEV_I;
    word[l].host := TRACK_I;
    word[l].bias := BIAS_HOST_SIDE;
    word[l].busy := false;
    word[l].version := 0;
    undefine cache[l];
    cache[l].valid := false;
    memory[l].version := 0;
    memory[l].fresh := true;
    undefine host[l];
    host[l].hold := TRACK_I;
    host[l].bias := BIAS_HOST_SIDE;
    host[l].txn := TXN_NONE;
  endfor;
  undefine open;
  for t: Thread do
    open[t].valid := false;
    undefine thread[t];
    thread[t].waiting := false;
  endfor;
  logged := false;
end;


-- Properties

invariant "no violation logged on clean host traffic"
  !logged;

invariant "never modified on both sides"
  forall l: Line do
    (word[l].dev = DEV_E | word[l].dev = DEV_M) -> host[l].hold = TRACK_I
  end;

invariant "no device-bias line cached by the host"
  forall l: Line do
    word[l].bias = BIAS_DEVICE_SIDE -> host[l].hold = TRACK_I
  end;

invariant "tracked host state covers what the host holds"
  forall l: Line do
    (host[l].hold = TRACK_A -> word[l].host = TRACK_A)
    & (host[l].hold = TRACK_S -> (word[l].host = TRACK_S | word[l].host = TRACK_A))
  end;

invariant "device copy present while the device holds the line"
  forall l: Line do
    word[l].dev != DEV_I -> cache[l].valid
  end;

invariant "modified line is the newest copy"
  forall l: Line do
    word[l].dev = DEV_M -> (cache[l].dirty & cache[l].fresh
                            & cache[l].version = word[l].version)
  end;

liveness "every transaction can complete"
  inbound_count = 0 & outbound_count = 0
  & forall l: Line do host[l].txn = TXN_NONE & !word[l].busy end;
