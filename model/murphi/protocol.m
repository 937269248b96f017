const
  -- injected fault, 0 for none (values below)
  FAULT: 0;

  -- size
  RAYS: 2;
  SLOTS: 1;
  AGENTS: 2;
  PORTS: 2;
  ENTRIES: 1;
  LINES: 1;
  RESERVE: 0;
  PIN_MAX: 2;
  WAITERS: 2;
  SPILL_TRIES: 2;
  LOW_WATER: 1;
  VERSIONS: 2;
  WRITES: true;
  QUIESCE: false;
  CONFIG: false;

  -- outstanding bursts, at reset and after a CONFIG that lowers the limit
  MAX_WRITES: LINES - RESERVE;
  MAX_READS: ENTRIES;
  LOWERED_WRITES: MAX_WRITES;
  LOWERED_READS: MAX_READS;

  PORT_DEPTH: 2;
  PIN_DEPTH: 3;
  NOTICE_DEPTH: 1;

  -- faults
  FAULT_PIN_IGNORED: 1;
  FAULT_EARLY_REFILL: 2;
  FAULT_UNPIN_BYPASS: 3;
  FAULT_PORT_BLOCKS: 4;
  FAULT_QUIESCE_SWEEP: 5;
  FAULT_SHARED_PIN: 6;
  FAULT_GONE_WAITS: 7;
  FAULT_NO_FULL: 8;
  FAULT_OWN_PIN_KEPT: 9;
  FAULT_DISABLE_RACE: 10;
  FAULT_EARLY_HANDOVER: 11;
  FAULT_NO_RESERVE: 12;
  FAULT_HANDSHAKE_COUNT: 13;
  FAULT_READ_HANDSHAKE_COUNT: 14;

type
  ray_t: scalarset(RAYS);
  agent_t: scalarset(AGENTS);
  slot_t: 0..SLOTS-1;
  port_t: 0..PORTS-1;
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  count_t: 0..PIN_MAX;
  version_t: 0..VERSIONS-1;
  tries_t: 0..SPILL_TRIES;
  writes_t: 0..LINES;
  reads_t: 0..ENTRIES;

  op_t: enum { OP_ACTIVATE, OP_WRITE, OP_DEACTIVATE, OP_RELEASE };
  status_t: enum { STATUS_OK, STATUS_RETRY, STATUS_ERROR, STATUS_LOST };
  ray_state_t: enum { RAY_FREE, RAY_RESIDENT, RAY_SPILLING, RAY_SPILLED, RAY_REFILLING, RAY_LOST };
  busy_t: enum { BUSY_NONE, BUSY_SPILL, BUSY_REFILL };
  pin_op_t: enum { PIN_PIN, PIN_UNPIN, PIN_DROP };
  pin_code_t: enum { CODE_GRANT, CODE_FULL, CODE_SPILLING, CODE_GONE };

  agent_phase_t: enum { AGENT_IDLE, AGENT_ACTIVATING, AGENT_HOLDING };
  ending_t: enum { ENDING_NONE, ENDING_DEACTIVATE, ENDING_RELEASE };
  context_phase_t: enum { CONTEXT_NONE, CONTEXT_REPLAY, CONTEXT_PIN_WAIT, CONTEXT_WAITER, CONTEXT_WAITER_PIN };
  entry_phase_t: enum { ENTRY_IDLE, ENTRY_WAIT_SPILL, ENTRY_WAIT_SLOT, ENTRY_READ_PENDING, ENTRY_READ_RAISED, ENTRY_READ_OUT,
                        ENTRY_FILL_PENDING, ENTRY_FILL_OUT, ENTRY_PINNING };
  line_phase_t: enum { LINE_IDLE, LINE_HELD, LINE_RAISED, LINE_OUT, LINE_REFILL };

  -- data is a ray tag and a version, undefined where the contents are
  data_t: record
    ray: ray_t;
    version: version_t;
  end;

  agent_r: record
    port: port_t;
    phase: agent_phase_t;
    ray: ray_t;
    slot: slot_t;
    writing: boolean;
    ending: ending_t;
  end;

  request_r: record
    agent: agent_t;
    op: op_t;
  end;

  context_r: record
    phase: context_phase_t;
    slot: slot_t;
    entry: entry_t;
  end;

  ray_r: record
    state: ray_state_t;
    slot: slot_t;
  end;

  entry_r: record
    phase: entry_phase_t;
    ray: ray_t;
    slot: slot_t;
    refill: boolean;
    line: line_t;
    limit: reads_t;
  end;

  slot_r: record
    valid: boolean;
    ray: ray_t;
    count: count_t;
    busy: busy_t;
    data: data_t;
  end;

  pin_request_r: record
    op: pin_op_t;
    slot: slot_t;
    ray: ray_t;
    agent: agent_t;
  end;

  pin_answer_r: record
    agent: agent_t;
    code: pin_code_t;
  end;

  line_r: record
    phase: line_phase_t;
    ray: ray_t;
    data: data_t;
    tries: tries_t;
    limit: writes_t;
  end;

var
  agent: array [agent_t] of agent_r;
  port_queue: array [port_t] of array [0..PORT_DEPTH-1] of request_r;
  port_count: array [port_t] of 0..PORT_DEPTH;
  notice: array [port_t] of array [0..NOTICE_DEPTH-1] of ray_t;
  notice_count: array [port_t] of 0..NOTICE_DEPTH;

  context: array [agent_t] of context_r;
  ray_table: array [ray_t] of ray_r;
  entry: array [entry_t] of entry_r;

  slot: array [slot_t] of slot_r;
  victim: slot_t;
  pin_queue: array [0..PIN_DEPTH-1] of pin_request_r;
  pin_count: 0..PIN_DEPTH;
  pin_answer: array [0..PIN_DEPTH-1] of pin_answer_r;
  answer_count: 0..PIN_DEPTH;
  refill_buffer_valid: boolean;
  refill_buffer_slot: slot_t;
  refill_buffer_data: data_t;
  refill_done_valid: boolean;
  refill_done_slot: slot_t;

  line: array [line_t] of line_r;
  l2: array [ray_t] of data_t;

  -- bursts counted from the raise to the response, and the limits in force
  writes_out: writes_t;
  reads_out: reads_t;
  write_limit: writes_t;
  read_limit: reads_t;

  spill_enable: boolean;
  quiesce_req: boolean;
  quiesce_ack: boolean;

  -- last data written to each ray
  ray_data: array [ray_t] of data_t;

-- queues

procedure Push(p: port_t; a: agent_t; op: op_t);
begin
  assert port_count[p] < PORT_DEPTH "port queue overflow";
  port_queue[p][port_count[p]].agent := a;
  port_queue[p][port_count[p]].op := op;
  port_count[p] := port_count[p] + 1;
end;

procedure RemoveRequest(p: port_t; i: 0..PORT_DEPTH-1);
begin
  for j: 0..PORT_DEPTH-2 do
    if j >= i & j + 1 < port_count[p] then
      port_queue[p][j] := port_queue[p][j + 1];
    end;
  end;
  port_count[p] := port_count[p] - 1;
  undefine port_queue[p][port_count[p]];
end;

procedure SendPin(a: agent_t; s: slot_t; r: ray_t);
begin
  assert pin_count < PIN_DEPTH "pin queue overflow";
  pin_queue[pin_count].op := PIN_PIN;
  pin_queue[pin_count].slot := s;
  pin_queue[pin_count].ray := r;
  pin_queue[pin_count].agent := a;
  pin_count := pin_count + 1;
end;

procedure SendUnpin(op: pin_op_t; s: slot_t; r: ray_t);
begin
  assert pin_count < PIN_DEPTH "pin queue overflow";
  pin_queue[pin_count].op := op;
  pin_queue[pin_count].slot := s;
  pin_queue[pin_count].ray := r;
  pin_count := pin_count + 1;
end;

-- bank state

function FreeSlots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if !slot[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function FirstFree(): 0..SLOTS;
begin
  for s: slot_t do
    if !slot[s].valid then
      return s;
    end;
  end;
  return SLOTS;
end;

function Candidate(s: slot_t): boolean;
begin
  return slot[s].valid & slot[s].busy = BUSY_NONE & slot[s].count = 0;
end;

-- the sweep has passed every slot without finding a victim
function Exhausted(): boolean;
begin
  return isundefined(victim) & forall s: slot_t do !Candidate(s) end;
end;

function AllocWait(): boolean;
begin
  return FreeSlots() = 0 & exists e: entry_t do entry[e].phase = ENTRY_WAIT_SLOT end;
end;

function NoSlotRetry(): boolean;
begin
  return !spill_enable | Exhausted() | quiesce_req;
end;

procedure ClearSlot(s: slot_t);
begin
  undefine slot[s];
  slot[s].valid := false;
  slot[s].count := 0;
  slot[s].busy := BUSY_NONE;
end;

procedure Claim(s: slot_t; r: ray_t; refill: boolean);
begin
  assert !slot[s].valid "claim of a slot that is not free";
  slot[s].valid := true;
  slot[s].ray := r;
  slot[s].count := 1;
  if refill then
    slot[s].busy := BUSY_REFILL;
  end;
end;

-- data checks

procedure CheckData(r: ray_t; d: data_t; where: 0..3);
begin
  if !isundefined(ray_data[r].ray) then
    if isundefined(d.ray) | d != ray_data[r] then
      switch where
      case 0: error "READ returned data other than the ray's own";
      case 1: error "spill carried data other than the ray's own";
      case 2: error "refill brought data other than the ray's own";
      else error "data other than the ray's own";
      end;
    end;
  end;
end;

procedure WriteNext(r: ray_t; s: slot_t);
begin
  if isundefined(ray_data[r].ray) then
    ray_data[r].ray := r;
    ray_data[r].version := 0;
  else
    ray_data[r].version := (ray_data[r].version + 1) % VERSIONS;
  end;
  slot[s].data := ray_data[r];
end;

-- merge table

function FindEntry(r: ray_t): 0..ENTRIES;
begin
  for e: entry_t do
    if entry[e].phase != ENTRY_IDLE then
      if entry[e].ray = r then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function FreeEntry(): 0..ENTRIES;
begin
  for e: entry_t do
    if entry[e].phase = ENTRY_IDLE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function Waiters(e: entry_t): 0..AGENTS;
var n: 0..AGENTS;
begin
  n := 0;
  for a: agent_t do
    if context[a].phase = CONTEXT_WAITER & context[a].entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function Unpinned(e: entry_t): 0..AGENTS;
var n: 0..AGENTS;
begin
  n := 0;
  for a: agent_t do
    if context[a].phase = CONTEXT_WAITER & context[a].entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function OwnsPin(e: entry_t): boolean;
begin
  return entry[e].phase = ENTRY_READ_PENDING | entry[e].phase = ENTRY_READ_RAISED |
         entry[e].phase = ENTRY_READ_OUT |
         entry[e].phase = ENTRY_FILL_PENDING | entry[e].phase = ENTRY_FILL_OUT |
         entry[e].phase = ENTRY_PINNING;
end;

procedure ClearEntry(e: entry_t);
begin
  undefine entry[e];
  entry[e].phase := ENTRY_IDLE;
end;

-- pins

function Holders(s: slot_t): 0..AGENTS;
var n: 0..AGENTS;
begin
  n := 0;
  for a: agent_t do
    if agent[a].phase = AGENT_HOLDING then
      if agent[a].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- granted pins whose ACTIVATE has not been answered yet
function Granted(s: slot_t): 0..PIN_DEPTH;
var n: 0..PIN_DEPTH;
begin
  n := 0;
  for i: 0..PIN_DEPTH-1 do
    if i < answer_count then
      if pin_answer[i].code = CODE_GRANT & context[pin_answer[i].agent].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- pins held by the activation unit itself
function OwnPins(s: slot_t): 0..ENTRIES + PIN_DEPTH;
var n: 0..ENTRIES + PIN_DEPTH;
begin
  n := 0;
  for e: entry_t do
    if OwnsPin(e) then
      if entry[e].slot = s then
        n := n + 1;
      end;
    end;
  end;
  for i: 0..PIN_DEPTH-1 do
    if i < pin_count then
      if pin_queue[i].op != PIN_PIN & pin_queue[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- own pins that an entry will hand to a waiter
function Promised(s: slot_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if OwnsPin(e) then
      if entry[e].slot = s & Waiters(e) > 0 then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- a PIN of the slot still on its way to the bank
function PinQueued(s: slot_t): boolean;
begin
  for i: 0..PIN_DEPTH-1 do
    if i < pin_count then
      if pin_queue[i].op = PIN_PIN & pin_queue[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- line pool

function FreeLines(): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: line_t do
    if line[l].phase = LINE_IDLE then
      n := n + 1;
    end;
  end;
  return n;
end;

function FreeLine(): 0..LINES;
begin
  for l: line_t do
    if line[l].phase = LINE_IDLE then
      return l;
    end;
  end;
  return LINES;
end;

function RefillLines(): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: line_t do
    if line[l].phase = LINE_REFILL then
      n := n + 1;
    end;
  end;
  return n;
end;

-- bursts that L2 holds

function WritesHeld(): writes_t;
var n: writes_t;
begin
  n := 0;
  for l: line_t do
    if line[l].phase = LINE_OUT then
      n := n + 1;
    end;
  end;
  return n;
end;

function ReadsHeld(): reads_t;
var n: reads_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].phase = ENTRY_READ_OUT then
      n := n + 1;
    end;
  end;
  return n;
end;

-- answers

procedure Answer(a: agent_t; status: status_t; s: slot_t);
begin
  assert agent[a].phase = AGENT_ACTIVATING "ACTIVATE answer without a request";
  if status = STATUS_OK then
    agent[a].phase := AGENT_HOLDING;
    agent[a].slot := s;
    agent[a].writing := false;
    agent[a].ending := ENDING_NONE;
  else
    agent[a].phase := AGENT_IDLE;
    undefine agent[a].ray;
  end;
  undefine context[a];
  context[a].phase := CONTEXT_NONE;
end;

procedure Refuse(a: agent_t; status: status_t);
var unused: slot_t;
begin
  undefine unused;
  Answer(a, status, unused);
end;

procedure AnswerWaiters(e: entry_t; status: status_t);
begin
  for a: agent_t do
    if context[a].phase = CONTEXT_WAITER & context[a].entry = e then
      if status = STATUS_OK then
        Answer(a, status, entry[e].slot);
      else
        Refuse(a, status);
      end;
    end;
  end;
end;

procedure EndRay(r: ray_t);
begin
  undefine ray_table[r];
  ray_table[r].state := RAY_FREE;
  undefine ray_data[r];
  undefine l2[r];
end;

-- activation unit

procedure Wait(a: agent_t; r: ray_t; phase: entry_phase_t; refill: boolean);
var e: 0..ENTRIES;
begin
  e := FindEntry(r);
  if e < ENTRIES then
    if entry[e].phase = ENTRY_PINNING then
      error "merge entry still pinning a ray that the table does not show resident";
    end;
    if Waiters(e) < WAITERS then
      context[a].phase := CONTEXT_WAITER;
      context[a].entry := e;
    else
      Refuse(a, STATUS_RETRY);
    end;
  else
    e := FreeEntry();
    if e < ENTRIES then
      entry[e].phase := phase;
      entry[e].ray := r;
      entry[e].refill := refill;
      context[a].phase := CONTEXT_WAITER;
      context[a].entry := e;
    else
      Refuse(a, STATUS_RETRY);
    end;
  end;
end;

procedure Lookup(a: agent_t);
var r: ray_t;
    s: 0..SLOTS;
begin
  r := agent[a].ray;
  switch ray_table[r].state
  case RAY_FREE:
    s := FirstFree();
    if FindEntry(r) < ENTRIES then
      Wait(a, r, ENTRY_WAIT_SLOT, false);
    elsif s < SLOTS then
      Claim(s, r, false);
      ray_table[r].state := RAY_RESIDENT;
      ray_table[r].slot := s;
      Answer(a, STATUS_OK, s);
    elsif NoSlotRetry() & FAULT != FAULT_PORT_BLOCKS then
      Refuse(a, STATUS_RETRY);
    else
      Wait(a, r, ENTRY_WAIT_SLOT, false);
    end;
  case RAY_RESIDENT:
    SendPin(a, ray_table[r].slot, r);
    context[a].phase := CONTEXT_PIN_WAIT;
    context[a].slot := ray_table[r].slot;
  case RAY_SPILLING:
    Wait(a, r, ENTRY_WAIT_SPILL, true);
  case RAY_SPILLED:
    if FindEntry(r) = ENTRIES & FirstFree() = SLOTS & NoSlotRetry() & FAULT != FAULT_PORT_BLOCKS then
      Refuse(a, STATUS_RETRY);
    else
      Wait(a, r, ENTRY_WAIT_SLOT, true);
    end;
  case RAY_REFILLING:
    if FindEntry(r) = ENTRIES then
      error "refilling ray without a merge entry";
    end;
    Wait(a, r, ENTRY_WAIT_SLOT, true);
  case RAY_LOST:
    Refuse(a, STATUS_LOST);
    EndRay(r);
  end;
end;

-- an ACTIVATE that needs a new merge entry when none is free
function Stalls(a: agent_t): boolean;
var r: ray_t;
begin
  r := agent[a].ray;
  return FindEntry(r) = ENTRIES & FreeEntry() = ENTRIES &
         (ray_table[r].state = RAY_SPILLING | ray_table[r].state = RAY_SPILLED |
          (ray_table[r].state = RAY_FREE & FirstFree() = SLOTS));
end;

function FirstActivate(p: port_t): 0..PORT_DEPTH;
begin
  for i: 0..PORT_DEPTH-1 do
    if i < port_count[p] then
      if port_queue[p][i].op = OP_ACTIVATE then
        return i;
      end;
    end;
  end;
  return PORT_DEPTH;
end;

-- bank request queues

procedure Execute(p: port_t; i: 0..PORT_DEPTH-1);
var a: agent_t;
    s: slot_t;
begin
  a := port_queue[p][i].agent;
  if agent[a].phase != AGENT_HOLDING then
    error "bank request from a requester without a handle";
  end;
  s := agent[a].slot;
  if !(slot[s].valid & slot[s].busy = BUSY_NONE & slot[s].count > 0) then
    error "request through a live handle refused";
  end;
  if slot[s].ray != agent[a].ray then
    error "live handle names a slot that holds another ray";
  end;

  switch port_queue[p][i].op
  -- a WRITE is also checked as a READ of the word that it replaces
  case OP_WRITE:
    CheckData(agent[a].ray, slot[s].data, 0);
    WriteNext(agent[a].ray, s);
    agent[a].writing := false;
  case OP_DEACTIVATE:
    if agent[a].writing then
      error "DEACTIVATE took effect before an earlier WRITE of its port";
    end;
    slot[s].count := slot[s].count - 1;
    agent[a].phase := AGENT_IDLE;
    undefine agent[a].ray;
    undefine agent[a].slot;
    undefine agent[a].writing;
    undefine agent[a].ending;
  case OP_RELEASE:
    if agent[a].writing then
      error "RELEASE took effect before an earlier WRITE of its port";
    end;
    if slot[s].count = 1 then
      notice[p][notice_count[p]] := agent[a].ray;
      notice_count[p] := notice_count[p] + 1;
      undefine ray_data[agent[a].ray];
      ClearSlot(s);
      agent[a].phase := AGENT_IDLE;
      undefine agent[a].ray;
      undefine agent[a].slot;
      undefine agent[a].writing;
      undefine agent[a].ending;
    else
      if Holders(s) + Granted(s) + Promised(s) = 1 then
        error "RELEASE of the only holder refused";
      end;
      agent[a].ending := ENDING_NONE;
    end;
  else
    error "ACTIVATE in a bank queue";
  end;
  RemoveRequest(p, i);
end;

-- quiesce

function Idle(): boolean;
begin
  return (forall p: port_t do port_count[p] = 0 & notice_count[p] = 0 end) &
         (forall a: agent_t do context[a].phase = CONTEXT_NONE end) &
         (forall e: entry_t do entry[e].phase = ENTRY_IDLE end) &
         (forall l: line_t do line[l].phase = LINE_IDLE end) &
         pin_count = 0 & answer_count = 0 & isundefined(victim) &
         !refill_buffer_valid & !refill_done_valid &
         writes_out = 0 & reads_out = 0;
end;

function SpillActive(): boolean;
begin
  return exists r: ray_t do
           ray_table[r].state = RAY_SPILLING | ray_table[r].state = RAY_SPILLED |
           ray_table[r].state = RAY_REFILLING
         end;
end;

startstate
var n: 0..AGENTS;
begin
  n := 0;
  for a: agent_t do
    undefine agent[a];
    agent[a].port := n % PORTS;
    agent[a].phase := AGENT_IDLE;
    n := n + 1;
    undefine context[a];
    context[a].phase := CONTEXT_NONE;
  end;
  for p: port_t do
    undefine port_queue[p];
    port_count[p] := 0;
    undefine notice[p];
    notice_count[p] := 0;
  end;
  for r: ray_t do
    undefine ray_table[r];
    ray_table[r].state := RAY_FREE;
    undefine l2[r];
    undefine ray_data[r];
  end;
  for e: entry_t do
    ClearEntry(e);
  end;
  for s: slot_t do
    ClearSlot(s);
  end;
  undefine victim;
  undefine pin_queue;
  pin_count := 0;
  undefine pin_answer;
  answer_count := 0;
  refill_buffer_valid := false;
  undefine refill_buffer_slot;
  undefine refill_buffer_data;
  refill_done_valid := false;
  undefine refill_done_slot;
  for l: line_t do
    undefine line[l];
    line[l].phase := LINE_IDLE;
  end;
  writes_out := 0;
  reads_out := 0;
  write_limit := MAX_WRITES;
  read_limit := MAX_READS;
  spill_enable := true;
  quiesce_req := false;
  quiesce_ack := false;
end;

-- requesters

ruleset a: agent_t; r: ray_t do
  rule "requester sends ACTIVATE"
    agent[a].phase = AGENT_IDLE & !quiesce_req & port_count[agent[a].port] < PORT_DEPTH
  ==>
    agent[a].phase := AGENT_ACTIVATING;
    agent[a].ray := r;
    Push(agent[a].port, a, OP_ACTIVATE);
  end;
end;

ruleset a: agent_t do
  rule "requester sends WRITE"
    WRITES & agent[a].phase = AGENT_HOLDING & !agent[a].writing & agent[a].ending = ENDING_NONE &
    !quiesce_req & port_count[agent[a].port] < PORT_DEPTH
  ==>
    agent[a].writing := true;
    Push(agent[a].port, a, OP_WRITE);
  end;

  -- DEACTIVATE and RELEASE may follow a WRITE before its response
  rule "requester sends DEACTIVATE"
    agent[a].phase = AGENT_HOLDING & agent[a].ending = ENDING_NONE &
    !quiesce_req & port_count[agent[a].port] < PORT_DEPTH
  ==>
    agent[a].ending := ENDING_DEACTIVATE;
    Push(agent[a].port, a, OP_DEACTIVATE);
  end;

  rule "requester sends RELEASE"
    agent[a].phase = AGENT_HOLDING & agent[a].ending = ENDING_NONE &
    !quiesce_req & port_count[agent[a].port] < PORT_DEPTH
  ==>
    agent[a].ending := ENDING_RELEASE;
    Push(agent[a].port, a, OP_RELEASE);
  end;
end;

-- bank request queues

ruleset p: port_t do
  -- a RELEASE needs a response buffer entry, which also carries its free notice
  rule "bank executes the head of a port queue"
    port_count[p] > 0 & port_queue[p][0].op != OP_ACTIVATE &
    (port_queue[p][0].op != OP_RELEASE | notice_count[p] < NOTICE_DEPTH)
  ==>
    Execute(p, 0);
  end;

  rule "faulty bank lets DEACTIVATE or RELEASE overtake a WRITE"
    FAULT = FAULT_UNPIN_BYPASS & port_count[p] > 1 & port_queue[p][0].op = OP_WRITE &
    (port_queue[p][1].op = OP_DEACTIVATE | (port_queue[p][1].op = OP_RELEASE & notice_count[p] < NOTICE_DEPTH))
  ==>
    Execute(p, 1);
  end;
end;

-- activation unit

ruleset p: port_t do
  rule "activation unit takes an ACTIVATE"
    FirstActivate(p) < PORT_DEPTH &
    !(FAULT = FAULT_PORT_BLOCKS & Stalls(port_queue[p][FirstActivate(p)].agent))
  ==>
  var a: agent_t;
  begin
    a := port_queue[p][FirstActivate(p)].agent;
    RemoveRequest(p, FirstActivate(p));
    Lookup(a);
  end;
end;

ruleset a: agent_t do
  rule "activation unit replays an ACTIVATE"
    context[a].phase = CONTEXT_REPLAY
  ==>
    Lookup(a);
  end;
end;

rule "activation unit takes a pin answer"
  answer_count > 0
==>
var a: agent_t;
    code: pin_code_t;
    e: entry_t;
begin
  a := pin_answer[0].agent;
  code := pin_answer[0].code;
  for i: 0..PIN_DEPTH-2 do
    pin_answer[i] := pin_answer[i + 1];
  end;
  answer_count := answer_count - 1;
  undefine pin_answer[answer_count];

  switch context[a].phase
  case CONTEXT_PIN_WAIT:
    if code = CODE_GRANT | FAULT = FAULT_PIN_IGNORED then
      Answer(a, STATUS_OK, context[a].slot);
    elsif code = CODE_FULL then
      Refuse(a, STATUS_RETRY);
    elsif FAULT = FAULT_GONE_WAITS then
      undefine context[a].slot;
      Wait(a, agent[a].ray, ENTRY_WAIT_SPILL, true);
    else
      undefine context[a];
      context[a].phase := CONTEXT_REPLAY;
    end;
  case CONTEXT_WAITER_PIN:
    if code = CODE_GRANT then
      Answer(a, STATUS_OK, context[a].slot);
    elsif code = CODE_FULL then
      Refuse(a, STATUS_RETRY);
    else
      error "waiter pin refused after its entry handed over the own pin";
    end;
  else
    error "pin answer for no pin request";
  end;
end;

ruleset p: port_t do
  rule "activation unit takes a free notice"
    notice_count[p] > 0
  ==>
  var r: ray_t;
  begin
    r := notice[p][0];
    for i: 0..NOTICE_DEPTH-1 do
      if i + 1 < notice_count[p] then
        notice[p][i] := notice[p][i + 1];
      end;
    end;
    notice_count[p] := notice_count[p] - 1;
    undefine notice[p][notice_count[p]];
    if ray_table[r].state != RAY_RESIDENT then
      error "free notice for a ray that is not resident";
    end;
    EndRay(r);
  end;
end;

-- merge entries

ruleset e: entry_t do
  rule "merge entry claims a slot"
    entry[e].phase = ENTRY_WAIT_SLOT & FirstFree() < SLOTS
  ==>
  var s: slot_t;
      r: ray_t;
  begin
    s := FirstFree();
    r := entry[e].ray;
    Claim(s, r, entry[e].refill);
    entry[e].slot := s;
    ray_table[r].slot := s;
    if entry[e].refill then
      if ray_table[r].state != RAY_SPILLED & FAULT != FAULT_EARLY_REFILL then
        error "refill claim for a ray that is not spilled";
      end;
      ray_table[r].state := RAY_REFILLING;
      entry[e].phase := ENTRY_READ_PENDING;
    else
      ray_table[r].state := RAY_RESIDENT;
      entry[e].phase := ENTRY_PINNING;
    end;
  end;

  rule "merge entry gives up waiting for a slot"
    entry[e].phase = ENTRY_WAIT_SLOT & FirstFree() = SLOTS & NoSlotRetry() & FAULT != FAULT_PORT_BLOCKS
  ==>
    AnswerWaiters(e, STATUS_RETRY);
    ClearEntry(e);
  end;

  rule "faulty merge entry starts its refill during the spill"
    FAULT = FAULT_EARLY_REFILL & entry[e].phase = ENTRY_WAIT_SPILL
  ==>
    entry[e].phase := ENTRY_WAIT_SLOT;
  end;

  rule "merge entry raises its read"
    entry[e].phase = ENTRY_READ_PENDING & reads_out < read_limit
  ==>
    for l: line_t do
      if line[l].phase = LINE_HELD | line[l].phase = LINE_RAISED | line[l].phase = LINE_OUT then
        if line[l].ray = entry[e].ray then
          error "refill read issued before the spill's write response";
        end;
      end;
    end;
    entry[e].phase := ENTRY_READ_RAISED;
    entry[e].limit := read_limit;
    if FAULT != FAULT_READ_HANDSHAKE_COUNT then
      reads_out := reads_out + 1;
    end;
  end;

  rule "L2 accepts the read"
    entry[e].phase = ENTRY_READ_RAISED
  ==>
    entry[e].phase := ENTRY_READ_OUT;
    if FAULT = FAULT_READ_HANDSHAKE_COUNT then
      reads_out := reads_out + 1;
    end;
  end;

  -- a refill takes a line only when its data arrives
  rule "L2 answers the read with OKAY"
    entry[e].phase = ENTRY_READ_OUT & FreeLine() < LINES
  ==>
  var l: line_t;
  begin
    l := FreeLine();
    line[l].phase := LINE_REFILL;
    line[l].ray := entry[e].ray;
    line[l].data := l2[entry[e].ray];
    entry[e].line := l;
    entry[e].phase := ENTRY_FILL_PENDING;
    undefine entry[e].limit;
    reads_out := reads_out - 1;
  end;

  rule "L2 answers the read with an error"
    entry[e].phase = ENTRY_READ_OUT
  ==>
    reads_out := reads_out - 1;
    AnswerWaiters(e, STATUS_ERROR);
    SendUnpin(PIN_DROP, entry[e].slot, entry[e].ray);
    undefine ray_table[entry[e].ray].slot;
    ray_table[entry[e].ray].state := RAY_SPILLED;
    ClearEntry(e);
  end;

  rule "merge entry sends its line to the bank"
    entry[e].phase = ENTRY_FILL_PENDING & !refill_buffer_valid & !refill_done_valid &
    !exists f: entry_t do entry[f].phase = ENTRY_FILL_OUT end
  ==>
    refill_buffer_valid := true;
    refill_buffer_slot := entry[e].slot;
    refill_buffer_data := line[entry[e].line].data;
    undefine line[entry[e].line];
    line[entry[e].line].phase := LINE_IDLE;
    undefine entry[e].line;
    entry[e].phase := ENTRY_FILL_OUT;
  end;

  -- the last waiter takes over the entry's own pin, so no UNPIN follows it
  rule "merge entry pins a waiter"
    entry[e].phase = ENTRY_PINNING & FAULT != FAULT_SHARED_PIN &
    (Unpinned(e) > 1 | (Unpinned(e) = 1 & FAULT = FAULT_OWN_PIN_KEPT))
  ==>
  var done: boolean;
  begin
    done := false;
    for a: agent_t do
      if !done & context[a].phase = CONTEXT_WAITER & context[a].entry = e then
        SendPin(a, entry[e].slot, entry[e].ray);
        context[a].phase := CONTEXT_WAITER_PIN;
        context[a].slot := entry[e].slot;
        undefine context[a].entry;
        done := true;
      end;
    end;
  end;

  -- the entry is freed at once, with the other waiters' pins still to be answered, but only
  -- after those pins have reached the bank, which its fixed latency gives in the design
  rule "merge entry hands its own pin to the last waiter"
    entry[e].phase = ENTRY_PINNING & FAULT != FAULT_SHARED_PIN & FAULT != FAULT_OWN_PIN_KEPT &
    Unpinned(e) = 1 & (!PinQueued(entry[e].slot) | FAULT = FAULT_EARLY_HANDOVER)
  ==>
    AnswerWaiters(e, STATUS_OK);
    ClearEntry(e);
  end;

  rule "merge entry drops its own pin"
    FAULT = FAULT_OWN_PIN_KEPT & entry[e].phase = ENTRY_PINNING & Waiters(e) = 0 &
    !PinQueued(entry[e].slot)
  ==>
    SendUnpin(PIN_UNPIN, entry[e].slot, entry[e].ray);
    ClearEntry(e);
  end;

  rule "faulty merge entry answers its waiters on its own pin"
    FAULT = FAULT_SHARED_PIN & entry[e].phase = ENTRY_PINNING
  ==>
    AnswerWaiters(e, STATUS_OK);
    ClearEntry(e);
  end;
end;

rule "activation unit takes refill_done"
  refill_done_valid
==>
var found: boolean;
    r: ray_t;
begin
  found := false;
  for e: entry_t do
    if entry[e].phase = ENTRY_FILL_OUT then
      if entry[e].slot = refill_done_slot then
        found := true;
        r := entry[e].ray;
        if ray_table[r].state != RAY_REFILLING | ray_table[r].slot != refill_done_slot then
          error "refill_done for a ray that the table does not show refilling";
        end;
        ray_table[r].state := RAY_RESIDENT;
        entry[e].phase := ENTRY_PINNING;
      end;
    end;
  end;
  if !found then
    error "refill_done for no refill in flight";
  end;
  refill_done_valid := false;
  undefine refill_done_slot;
end;

-- bank

rule "bank answers a pin request"
  pin_count > 0
==>
var request: pin_request_r;
begin
  request := pin_queue[0];
  for i: 0..PIN_DEPTH-2 do
    pin_queue[i] := pin_queue[i + 1];
  end;
  pin_count := pin_count - 1;
  undefine pin_queue[pin_count];

  alias s: slot[request.slot] do
    switch request.op
    case PIN_PIN:
      pin_answer[answer_count].agent := request.agent;
      if !s.valid then
        pin_answer[answer_count].code := CODE_GONE;
      elsif s.ray != request.ray then
        pin_answer[answer_count].code := CODE_GONE;
      elsif s.busy != BUSY_NONE then
        pin_answer[answer_count].code := CODE_SPILLING;
      elsif s.count < PIN_MAX | FAULT = FAULT_NO_FULL then
        s.count := s.count + 1;
        pin_answer[answer_count].code := CODE_GRANT;
      else
        pin_answer[answer_count].code := CODE_FULL;
      end;
      answer_count := answer_count + 1;
    case PIN_UNPIN:
      if !s.valid then
        error "UNPIN of a free slot";
      elsif !(s.ray = request.ray & s.busy = BUSY_NONE & s.count > 0) then
        error "UNPIN of a slot that does not hold the ray pinned";
      end;
      s.count := s.count - 1;
    case PIN_DROP:
      if !s.valid then
        error "DROP of a free slot";
      elsif !(s.ray = request.ray & s.busy = BUSY_REFILL & s.count = 1) then
        error "DROP of a slot that is not a claimed refill";
      end;
      ClearSlot(request.slot);
    end;
  end;
end;

ruleset s: slot_t do
  rule "bank sweep chooses a victim"
    isundefined(victim) & spill_enable & Candidate(s) &
    (FreeSlots() < LOW_WATER | AllocWait()) &
    (!quiesce_req | AllocWait() | FAULT = FAULT_QUIESCE_SWEEP)
  ==>
    slot[s].busy := BUSY_SPILL;
    victim := s;
  end;
end;

rule "bank writes a refill line"
  refill_buffer_valid
==>
  alias s: slot[refill_buffer_slot] do
    if !s.valid then
      error "refill line for a free slot";
    elsif s.busy != BUSY_REFILL then
      error "refill line for a slot that is not being refilled";
    end;
    CheckData(s.ray, refill_buffer_data, 2);
    s.data := refill_buffer_data;
    s.busy := BUSY_NONE;
  end;
  refill_done_valid := true;
  refill_done_slot := refill_buffer_slot;
  refill_buffer_valid := false;
  undefine refill_buffer_slot;
  undefine refill_buffer_data;
end;

-- spill engine and L2

ruleset l: line_t do
  rule "spill engine takes the victim's line"
    !isundefined(victim) & line[l].phase = LINE_IDLE &
    (FreeLines() > RESERVE | FAULT = FAULT_NO_RESERVE)
  ==>
  var r: ray_t;
  begin
    r := slot[victim].ray;
    if slot[victim].count != 0 | slot[victim].busy != BUSY_SPILL then
      error "spill of a pinned slot";
    end;
    if ray_table[r].state != RAY_RESIDENT then
      error "spill of a ray that the table does not show resident";
    elsif ray_table[r].slot != victim then
      error "spill of a ray that the table places in another slot";
    end;
    CheckData(r, slot[victim].data, 1);
    line[l].phase := LINE_HELD;
    line[l].ray := r;
    line[l].data := slot[victim].data;
    line[l].tries := 0;
    undefine ray_table[r].slot;
    ray_table[r].state := RAY_SPILLING;
    ClearSlot(victim);
    undefine victim;
  end;

  -- the write leaves its address queue, and counts from here
  rule "spill engine raises the write"
    line[l].phase = LINE_HELD & writes_out < write_limit
  ==>
    line[l].phase := LINE_RAISED;
    line[l].tries := line[l].tries + 1;
    line[l].limit := write_limit;
    if FAULT != FAULT_HANDSHAKE_COUNT then
      writes_out := writes_out + 1;
    end;
  end;

  rule "L2 accepts the write"
    line[l].phase = LINE_RAISED
  ==>
    line[l].phase := LINE_OUT;
    if FAULT = FAULT_HANDSHAKE_COUNT then
      writes_out := writes_out + 1;
    end;
  end;

  rule "L2 answers the write with OKAY"
    line[l].phase = LINE_OUT
  ==>
  var r: ray_t;
      e: 0..ENTRIES;
  begin
    writes_out := writes_out - 1;
    r := line[l].ray;
    if ray_table[r].state != RAY_SPILLING & FAULT != FAULT_EARLY_REFILL then
      error "write response for a ray that is not spilling";
    end;
    l2[r] := line[l].data;
    if ray_table[r].state = RAY_SPILLING then
      ray_table[r].state := RAY_SPILLED;
    end;
    e := FindEntry(r);
    if e < ENTRIES then
      if entry[e].phase = ENTRY_WAIT_SPILL then
        entry[e].phase := ENTRY_WAIT_SLOT;
      end;
    end;
    undefine line[l];
    line[l].phase := LINE_IDLE;
  end;

  rule "L2 answers the write with an error"
    line[l].phase = LINE_OUT
  ==>
  var r: ray_t;
      e: 0..ENTRIES;
  begin
    writes_out := writes_out - 1;
    r := line[l].ray;
    if line[l].tries < SPILL_TRIES then
      line[l].phase := LINE_HELD;
      undefine line[l].limit;
    else
      e := FindEntry(r);
      if e < ENTRIES then
        if entry[e].phase != ENTRY_WAIT_SPILL & FAULT != FAULT_EARLY_REFILL then
          error "lost spill with a merge entry past its wait";
        end;
        AnswerWaiters(e, STATUS_LOST);
        ClearEntry(e);
        EndRay(r);
      else
        ray_table[r].state := RAY_LOST;
        undefine ray_data[r];
        undefine l2[r];
      end;
      undefine line[l];
      line[l].phase := LINE_IDLE;
    end;
  end;
end;

-- quiesce and configuration

rule "quiesce_req rises"
  QUIESCE & !quiesce_req
==>
  quiesce_req := true;
end;

rule "quiesce_ack rises"
  quiesce_req & !quiesce_ack & Idle()
==>
  quiesce_ack := true;
end;

rule "quiesce_req falls after quiesce_ack"
  quiesce_req & quiesce_ack
==>
  quiesce_req := false;
  quiesce_ack := false;
end;

-- a chosen victim counts as spilling, or it would be spilled after the disable
rule "CONFIG disables spilling"
  CONFIG & spill_enable & !SpillActive() &
  (isundefined(victim) | FAULT = FAULT_DISABLE_RACE)
==>
  spill_enable := false;
end;

rule "CONFIG enables spilling"
  CONFIG & !spill_enable
==>
  spill_enable := true;
end;

-- lowering a limit cancels nothing
rule "CONFIG lowers the write limit"
  write_limit != LOWERED_WRITES
==>
  write_limit := LOWERED_WRITES;
end;

rule "CONFIG lowers the read limit"
  read_limit != LOWERED_READS
==>
  read_limit := LOWERED_READS;
end;

-- properties

invariant "a live handle names a valid, idle slot that holds its ray"
  forall a: agent_t do
    agent[a].phase = AGENT_HOLDING ->
      (slot[agent[a].slot].valid & slot[agent[a].slot].busy = BUSY_NONE &
       slot[agent[a].slot].ray = agent[a].ray)
  end;

invariant "no two live handles of different rays share a slot"
  forall a: agent_t do forall b: agent_t do
    (agent[a].phase = AGENT_HOLDING & agent[b].phase = AGENT_HOLDING) ->
      (agent[a].slot = agent[b].slot -> agent[a].ray = agent[b].ray)
  end end;

invariant "every slot's pin count equals its holders and pins in flight"
  forall s: slot_t do
    slot[s].valid -> slot[s].count = Holders(s) + Granted(s) + OwnPins(s)
  end;

invariant "spill lines leave the reserve to refill data"
  LINES - FreeLines() - RefillLines() <= LINES - RESERVE;

invariant "nothing moves after quiesce_ack"
  quiesce_ack -> Idle();

invariant "no ray is spilled while spilling is disabled"
  !spill_enable -> !SpillActive();

invariant "L2 holds no more writes than the limit in force when each was raised"
  forall l: line_t do
    line[l].phase = LINE_OUT -> WritesHeld() <= line[l].limit
  end;

invariant "L2 holds no more reads than the limit in force when each was raised"
  forall e: entry_t do
    entry[e].phase = ENTRY_READ_OUT -> ReadsHeld() <= entry[e].limit
  end;

invariant "both counts are zero when no burst is out"
  ((forall l: line_t do line[l].phase != LINE_RAISED & line[l].phase != LINE_OUT end) -> writes_out = 0) &
  ((forall e: entry_t do entry[e].phase != ENTRY_READ_RAISED & entry[e].phase != ENTRY_READ_OUT end) -> reads_out = 0);

-- a lowered limit must be reached below the present count, or the run proves nothing about it
cover "the write limit is lowered below the present count"
  LOWERED_WRITES = MAX_WRITES | writes_out > write_limit;

cover "the read limit is lowered below the present count"
  LOWERED_READS = MAX_READS | reads_out > read_limit;

ruleset a: agent_t do
  liveness "every request of a requester is answered"
    agent[a].phase = AGENT_IDLE |
    (agent[a].phase = AGENT_HOLDING & !agent[a].writing & agent[a].ending = ENDING_NONE);
end;

liveness "quiesce completes"
  !quiesce_req;
