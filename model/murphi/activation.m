const
  -- injected fault, 0 for none (values below)
  FAULT: 0;

  -- size
  RAYS: 2;
  SLOTS: 1;
  ENTRIES: 1;
  PIN_MAX: 2;
  WAITERS: 6;
  RESULTS: 2;
  QUEUE: 2;
  SPILL_TRIES: 1;
  LOW_WATER: 1;
  SPILL_BEATS: 4;
  PROVE_ANSWERS: true;
  LIVE_PORT: 0;

  -- faults
  FAULT_NO_TABLE_BYPASS: 1;
  FAULT_NO_MERGE_BYPASS: 2;
  FAULT_NO_CLAIM_BLOCK: 3;
  FAULT_OWN_PIN_KEPT: 4;

type
  ray_t: scalarset(RAYS);
  slot_t: 0..SLOTS-1;
  port_t: 0..1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..PIN_MAX;
  waiters_t: 0..WAITERS;
  queue_count_t: 0..QUEUE;
  result_count_t: 0..RESULTS;

  kind_t: enum { KIND_ACTIVATE, KIND_FREE, KIND_PIN_RESULT, KIND_SPILL_TAKEN, KIND_SPILL_DONE, KIND_SPILL_LOST,
                 KIND_REFILL_DONE, KIND_ENTRY };
  ray_state_t: enum { RAY_FREE, RAY_RESIDENT, RAY_SPILLING, RAY_SPILLED, RAY_LOST };
  phase_t: enum { PHASE_WAIT_SPILL, PHASE_WAIT_SLOT, PHASE_REFILL, PHASE_PIN, PHASE_DRAIN };
  status_t: enum { STATUS_OK, STATUS_RETRY, STATUS_ERROR, STATUS_LOST };
  code_t: enum { CODE_GRANT, CODE_FULL, CODE_SPILLING, CODE_GONE };
  pin_op_t: enum { PIN_PIN, PIN_UNPIN, PIN_DROP };
  busy_t: enum { BUSY_NONE, BUSY_SPILL, BUSY_REFILL };
  agent_phase_t: enum { AGENT_IDLE, AGENT_ACTIVATING, AGENT_HOLDING, AGENT_CLOSING };
  action_t: enum { ACTION_NONE, ACTION_ACTIVATE, ACTION_DEACTIVATE, ACTION_RELEASE };
  event_t: enum { EVENT_NONE, EVENT_GRANT, EVENT_B_OKAY, EVENT_B_ERROR, EVENT_R_OKAY, EVENT_R_ERROR };
  line_phase_t: enum { LINE_IDLE, LINE_BEATS, LINE_WAIT_B };
  refill_phase_t: enum { REFILL_NONE, REFILL_READ, REFILL_READY, REFILL_SENT };

  command_r: record
    valid: boolean;
    kind: kind_t;
    port: port_t;
    ray: ray_t;
    entry: entry_t;
    code: code_t;
    slot: slot_t;
    from_entry: boolean;
    credit: boolean;
  end;

  table_r: record
    state: ray_state_t;
    slot: slot_t;
  end;

  write_r: record
    valid: boolean;
    ray: ray_t;
    value: table_r;
  end;

  entry_r: record
    valid: boolean;
    busy: boolean;
    phase: phase_t;
    refill: boolean;
    status: status_t;
    ray: ray_t;
    slot: slot_t;
    trv: waiters_t;
    shd: waiters_t;
  end;

  result_r: record
    port: port_t;
    ray: ray_t;
    code: code_t;
    slot: slot_t;
    from_entry: boolean;
    entry: entry_t;
  end;

  track_r: record
    valid: boolean;
    port: port_t;
    ray: ray_t;
    slot: slot_t;
    from_entry: boolean;
    entry: entry_t;
  end;

  pin_request_r: record
    valid: boolean;
    op: pin_op_t;
    slot: slot_t;
    ray: ray_t;
  end;

  answer_r: record
    valid: boolean;
    status: status_t;
    slot: slot_t;
    ray: ray_t;
  end;

  slot_r: record
    valid: boolean;
    ray: ray_t;
    count: count_t;
    busy: busy_t;
    data: ray_t;
  end;

  request_r: record
    valid: boolean;
    op: action_t;
  end;

  response_r: record
    valid: boolean;
    ok: boolean;
    freed: boolean;
  end;

  agent_r: record
    phase: agent_phase_t;
    ray: ray_t;
    slot: slot_t;
    closing: action_t;
  end;

  line_r: record
    phase: line_phase_t;
    ray: ray_t;
    data: ray_t;
    beats: 0..SPILL_BEATS;
    tries: 0..SPILL_TRIES;
  end;

  refill_r: record
    phase: refill_phase_t;
    data: ray_t;
  end;

  port_request_r: record
    valid: boolean;
    ray: ray_t;
  end;

  queue_t: array [0..QUEUE-1] of ray_t;

var
  -- requesters, one on each port
  agent: array [port_t] of agent_r;
  port_act: array [port_t] of port_request_r;

  -- activation unit
  act_queue: array [port_t] of queue_t;
  act_count: array [port_t] of queue_count_t;
  free_queue: array [port_t] of queue_t;
  free_count: array [port_t] of queue_count_t;
  results: array [0..RESULTS-1] of result_r;
  result_count: result_count_t;
  credits: result_count_t;
  port_pointer: 0..4;
  result_turn: boolean;
  schedule_valid: boolean;
  schedule_entry: entry_t;
  schedule_ray: ray_t;
  schedule_pointer: 0..ENTRIES;

  p0: command_r;
  p1: command_r;
  p2: command_r;
  ray_table: array [ray_t] of table_r;
  table_read: table_r;
  write: write_r;
  older: write_r;
  p2_value: table_r;
  p2_match: array [entry_t] of boolean;
  p2_same: boolean;
  last_allocate: boolean;
  last_release: boolean;
  last_vector: entry_t;
  entry: array [entry_t] of entry_r;

  alloc_valid_q: boolean;
  alloc_slot_q: slot_t;
  exhausted_q: boolean;
  claim_block: boolean;
  offer_age: 0..3;
  offer_expected: boolean;
  claim_valid: boolean;
  claim_ray: ray_t;
  claim_refill: boolean;
  claim_slot: slot_t;
  alloc_wait: boolean;
  pin_request: pin_request_r;
  track: array [0..2] of track_r;
  refill_start: boolean;
  refill_start_entry: entry_t;
  answer: answer_r;
  answer_port: port_t;
  port_answer: array [port_t] of answer_r;
  port_out: array [port_t] of answer_r;

  -- spill and refill engine, L2
  line: line_r;
  result_valid: boolean;
  result_lost: boolean;
  result_ray: ray_t;
  refill: array [entry_t] of refill_r;
  refill_error: boolean;
  refill_error_entry: entry_t;
  done_valid: boolean;
  done_entry: entry_t;
  done_ray: ray_t;
  l2: array [ray_t] of ray_t;

  -- bank
  slot: array [slot_t] of slot_r;
  alloc_valid: boolean;
  alloc_slot: slot_t;
  claim_in: boolean;
  claim_in_ray: ray_t;
  claim_in_refill: boolean;
  claim_in_slot: slot_t;
  pin_in: pin_request_r;
  pin_answer_valid: boolean;
  pin_answer_code: code_t;
  alloc_wait_in: boolean;
  victim: slot_t;
  victim_granted: boolean;
  exhausted: boolean;
  refill_buffer_valid: boolean;
  refill_buffer_slot: slot_t;
  refill_buffer_data: ray_t;
  refill_buffer_entry: entry_t;
  refill_done_valid: boolean;
  refill_done_entry: entry_t;
  request: array [port_t] of array [0..1] of request_r;
  response: array [port_t] of array [0..1] of response_r;

-- helpers

function Candidate(s: slot_t): boolean;
begin
  return slot[s].valid & slot[s].busy = BUSY_NONE & slot[s].count = 0;
end;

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

function Waiters(e: entry_t): 0..2*WAITERS;
begin
  return entry[e].trv + entry[e].shd;
end;

function OwnsPin(e: entry_t): boolean;
begin
  return entry[e].valid &
         (entry[e].phase = PHASE_REFILL | entry[e].phase = PHASE_PIN |
          (entry[e].phase = PHASE_DRAIN & entry[e].status = STATUS_ERROR));
end;

function Holders(s: slot_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for p: port_t do
    if agent[p].phase = AGENT_HOLDING then
      if agent[p].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- granted pins and OK answers on their way to a requester
function Granted(s: slot_t): 0..RESULTS + 9;
var n: 0..RESULTS + 9;
begin
  n := 0;
  if pin_answer_valid & track[2].valid then
    if pin_answer_code = CODE_GRANT & track[2].slot = s then
      n := n + 1;
    end;
  end;
  for i: 0..RESULTS-1 do
    if i < result_count then
      if results[i].code = CODE_GRANT & results[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  if p0.valid & p0.kind = KIND_PIN_RESULT then
    if p0.code = CODE_GRANT & p0.slot = s then
      n := n + 1;
    end;
  end;
  if p1.valid & p1.kind = KIND_PIN_RESULT then
    if p1.code = CODE_GRANT & p1.slot = s then
      n := n + 1;
    end;
  end;
  if p2.valid & p2.kind = KIND_PIN_RESULT then
    if p2.code = CODE_GRANT & p2.slot = s then
      n := n + 1;
    end;
  end;
  if answer.valid & answer.status = STATUS_OK then
    if answer.slot = s then
      n := n + 1;
    end;
  end;
  for p: port_t do
    if port_answer[p].valid & port_answer[p].status = STATUS_OK then
      if port_answer[p].slot = s then
        n := n + 1;
      end;
    end;
    if port_out[p].valid & port_out[p].status = STATUS_OK then
      if port_out[p].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- pins of the activation unit itself, held by an entry or by an UNPIN or DROP in flight
function OwnPins(s: slot_t): 0..ENTRIES + 2;
var n: 0..ENTRIES + 2;
begin
  n := 0;
  for e: entry_t do
    if OwnsPin(e) then
      if entry[e].slot = s then
        n := n + 1;
      end;
    end;
  end;
  if pin_request.valid & pin_request.op != PIN_PIN then
    if pin_request.slot = s then
      n := n + 1;
    end;
  end;
  if pin_in.valid & pin_in.op != PIN_PIN then
    if pin_in.slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

-- own pins that an entry will still pass to one of its waiters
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

procedure ClearSlot(s: slot_t);
begin
  undefine slot[s];
  slot[s].valid := false;
  slot[s].count := 0;
  slot[s].busy := BUSY_NONE;
end;

procedure Pop(var queue: queue_t; var count: queue_count_t);
begin
  for i: 0..QUEUE-1 do
    if i + 1 < count then
      queue[i] := queue[i + 1];
    end;
  end;
  count := count - 1;
  undefine queue[count];
end;

procedure PopResult();
begin
  for i: 0..RESULTS-2 do
    results[i] := results[i + 1];
  end;
  result_count := result_count - 1;
  undefine results[result_count];
end;

-- one clock cycle of the unit, the engine, the bank and the requesters, with the cycle's inputs from
-- outside as arguments (one requester's action, one engine or L2 event and one step of the sweep)
procedure Cycle(actor: port_t; action: action_t; event: event_t; sweep: 0..SLOTS+1);
var
  -- registers as they were at the start of the cycle
  o_p0: command_r;
  o_p1: command_r;
  o_p2: command_r;
  o_write: write_r;
  o_older: write_r;
  o_table_read: table_r;
  o_p2_value: table_r;
  o_p2_match: array [entry_t] of boolean;
  o_p2_same: boolean;
  o_last_allocate: boolean;
  o_last_release: boolean;
  o_last_vector: entry_t;
  o_entry: array [entry_t] of entry_r;
  o_alloc_valid_q: boolean;
  o_alloc_slot_q: slot_t;
  o_exhausted_q: boolean;
  o_claim_block: boolean;
  o_offer_age: 0..3;
  o_offer_expected: boolean;
  o_claim_valid: boolean;
  o_claim_ray: ray_t;
  o_claim_refill: boolean;
  o_claim_slot: slot_t;
  o_alloc_wait: boolean;
  o_pin_request: pin_request_r;
  o_track: array [0..2] of track_r;
  o_refill_start: boolean;
  o_refill_start_entry: entry_t;
  o_answer: answer_r;
  o_answer_port: port_t;
  o_port_answer: array [port_t] of answer_r;
  o_port_out: array [port_t] of answer_r;
  o_refill_error: boolean;
  o_refill_error_entry: entry_t;
  o_pin_in: pin_request_r;
  o_pin_answer_valid: boolean;
  o_pin_answer_code: code_t;
  o_alloc_valid: boolean;
  o_alloc_slot: slot_t;
  o_claim_in: boolean;
  o_claim_in_ray: ray_t;
  o_claim_in_refill: boolean;
  o_claim_in_slot: slot_t;
  o_alloc_wait_in: boolean;
  o_exhausted: boolean;
  o_refill_buffer_valid: boolean;
  o_refill_done_valid: boolean;
  o_refill_done_entry: entry_t;
  o_request: array [port_t] of array [0..1] of request_r;
  o_response: array [port_t] of array [0..1] of response_r;
  o_act_count: array [port_t] of queue_count_t;
  o_port_act: array [port_t] of port_request_r;

  -- arbiter
  credit_ok: boolean;
  port_request: array [0..3] of boolean;
  port_any: boolean;
  port_grant: 0..4;
  grant_spill: boolean;
  pick_take: boolean;
  pick_done: boolean;
  pick_result: boolean;
  pick_schedule: boolean;
  pick_pin: boolean;
  pick_port: boolean;
  command: command_r;
  offer: boolean;
  slot_waiters: boolean;
  give_up: boolean;
  candidate: array [entry_t] of boolean;
  schedule_grant: 0..ENTRIES;

  -- p1 and p2
  p1_value: table_r;
  hit: boolean;
  hit_index: entry_t;
  selected: 0..ENTRIES;
  value: table_r;
  entry_command: boolean;
  free_index: 0..ENTRIES;
  merge_full: boolean;
  activate: boolean;
  write_next: boolean;
  write_state: ray_state_t;
  write_slot: slot_t;
  answer_next: boolean;
  answer_to: port_t;
  answer_status: status_t;
  answer_slot: slot_t;
  pin_next: boolean;
  pin_op: pin_op_t;
  pin_slot: slot_t;
  pin_port: port_t;
  pin_from_entry: boolean;
  claim_next: boolean;
  claim_for_refill: boolean;
  allocate: boolean;
  allocate_phase: phase_t;
  allocate_refill: boolean;
  join_waiter: boolean;
  take_waiter: boolean;
  set_phase: boolean;
  new_phase: phase_t;
  new_refill: boolean;
  new_status: status_t;
  place: boolean;
  release_entry: boolean;
  busy_set: boolean;
  busy_clear: boolean;
  start_next: boolean;
  start_entry: entry_t;
  pin_or_close: boolean;
  next_port: port_t;
  credit_take: boolean;
  credit_back: boolean;
  s_phase: phase_t;
  s_refill: boolean;
  s_status: status_t;
  s_slot: slot_t;
  s_trv: waiters_t;
  s_shd: waiters_t;
  s_waiters: 0..2*WAITERS;
  running: boolean;
  e: entry_t;
  r: ray_t;
  sl: slot_t;
  found: boolean;
  sole: array [port_t] of boolean;
  granted_now: boolean;
begin
  -- a RELEASE in its check cycle, and whether its requester is the only holder
  for p: port_t do
    sole[p] := false;
    if request[p][1].valid & agent[p].phase = AGENT_HOLDING then
      sole[p] := Holders(agent[p].slot) + Granted(agent[p].slot) + Promised(agent[p].slot) = 1;
    end;
  end;
  granted_now := false;

  o_p0 := p0;
  o_p1 := p1;
  o_p2 := p2;
  o_write := write;
  o_older := older;
  o_table_read := table_read;
  o_p2_value := p2_value;
  o_p2_match := p2_match;
  if !isundefined(p2_same) then
    o_p2_same := p2_same;
  end;
  if !isundefined(last_allocate) then
    o_last_allocate := last_allocate;
  end;
  if !isundefined(last_release) then
    o_last_release := last_release;
  end;
  if !isundefined(last_vector) then
    o_last_vector := last_vector;
  end;
  o_entry := entry;
  if !isundefined(alloc_valid_q) then
    o_alloc_valid_q := alloc_valid_q;
  end;
  if !isundefined(alloc_slot_q) then
    o_alloc_slot_q := alloc_slot_q;
  end;
  if !isundefined(exhausted_q) then
    o_exhausted_q := exhausted_q;
  end;
  if !isundefined(claim_block) then
    o_claim_block := claim_block;
  end;
  if !isundefined(offer_age) then
    o_offer_age := offer_age;
  end;
  if !isundefined(offer_expected) then
    o_offer_expected := offer_expected;
  end;
  if !isundefined(claim_valid) then
    o_claim_valid := claim_valid;
  end;
  if !isundefined(claim_ray) then
    o_claim_ray := claim_ray;
  end;
  if !isundefined(claim_refill) then
    o_claim_refill := claim_refill;
  end;
  if !isundefined(claim_slot) then
    o_claim_slot := claim_slot;
  end;
  if !isundefined(alloc_wait) then
    o_alloc_wait := alloc_wait;
  end;
  o_pin_request := pin_request;
  o_track := track;
  if !isundefined(refill_start) then
    o_refill_start := refill_start;
  end;
  if !isundefined(refill_start_entry) then
    o_refill_start_entry := refill_start_entry;
  end;
  o_answer := answer;
  if !isundefined(answer_port) then
    o_answer_port := answer_port;
  end;
  o_port_answer := port_answer;
  o_port_out := port_out;
  if !isundefined(refill_error) then
    o_refill_error := refill_error;
  end;
  if !isundefined(refill_error_entry) then
    o_refill_error_entry := refill_error_entry;
  end;
  o_pin_in := pin_in;
  if !isundefined(pin_answer_valid) then
    o_pin_answer_valid := pin_answer_valid;
  end;
  if !isundefined(pin_answer_code) then
    o_pin_answer_code := pin_answer_code;
  end;
  if !isundefined(alloc_valid) then
    o_alloc_valid := alloc_valid;
  end;
  if !isundefined(alloc_slot) then
    o_alloc_slot := alloc_slot;
  end;
  if !isundefined(claim_in) then
    o_claim_in := claim_in;
  end;
  if !isundefined(claim_in_ray) then
    o_claim_in_ray := claim_in_ray;
  end;
  if !isundefined(claim_in_refill) then
    o_claim_in_refill := claim_in_refill;
  end;
  if !isundefined(claim_in_slot) then
    o_claim_in_slot := claim_in_slot;
  end;
  if !isundefined(alloc_wait_in) then
    o_alloc_wait_in := alloc_wait_in;
  end;
  if !isundefined(exhausted) then
    o_exhausted := exhausted;
  end;
  if !isundefined(refill_buffer_valid) then
    o_refill_buffer_valid := refill_buffer_valid;
  end;
  if !isundefined(refill_done_valid) then
    o_refill_done_valid := refill_done_valid;
  end;
  if !isundefined(refill_done_entry) then
    o_refill_done_entry := refill_done_entry;
  end;
  o_request := request;
  o_response := response;
  o_act_count := act_count;
  o_port_act := port_act;

  -- offers, spilling is always enabled and quiesce is low
  offer := o_alloc_valid_q & !o_claim_block;
  give_up := o_exhausted_q;
  -- while an entry waits for a slot, only its entry command claims
  slot_waiters := exists i: entry_t do o_entry[i].valid & o_entry[i].phase = PHASE_WAIT_SLOT end;

  -- entry scheduler
  for i: entry_t do
    candidate[i] := o_entry[i].valid & !o_entry[i].busy &
                    ((o_entry[i].phase = PHASE_WAIT_SLOT & (offer | (give_up & !o_offer_expected))) |
                     o_entry[i].phase = PHASE_PIN | o_entry[i].phase = PHASE_DRAIN);
  end;
  schedule_grant := ENTRIES;
  for i: entry_t do
    if candidate[i] & i >= schedule_pointer & schedule_grant = ENTRIES then
      schedule_grant := i;
    end;
  end;
  for i: entry_t do
    if candidate[i] & schedule_grant = ENTRIES then
      schedule_grant := i;
    end;
  end;

  -- command arbiter, engine events first, then pin results and port requests in turn
  credit_ok := credits > 0;
  for p: port_t do
    port_request[p] := act_count[p] > 0 & credit_ok;
    port_request[p + 2] := free_count[p] > 0;
  end;
  port_any := port_request[0] | port_request[1] | port_request[2] | port_request[3];
  port_grant := 4;
  for q: 0..3 do
    if port_request[q] & q >= port_pointer & port_grant = 4 then
      port_grant := q;
    end;
  end;
  for q: 0..3 do
    if port_request[q] & port_grant = 4 then
      port_grant := q;
    end;
  end;

  grant_spill := event = EVENT_GRANT;
  pick_take := grant_spill;
  pick_done := !pick_take & done_valid & credit_ok;
  pick_result := !pick_take & !pick_done & result_valid;
  pick_schedule := !pick_take & !pick_done & !pick_result & schedule_valid & credit_ok;
  pick_pin := !pick_take & !pick_done & !pick_result & !pick_schedule & result_count > 0 &
              (!port_any | result_turn);
  pick_port := !pick_take & !pick_done & !pick_result & !pick_schedule & !pick_pin & port_any;

  undefine command;
  command.valid := true;
  command.port := 0;
  command.credit := false;
  command.from_entry := false;
  if pick_take then
    command.kind := KIND_SPILL_TAKEN;
    command.ray := slot[victim].ray;
  elsif pick_done then
    command.kind := KIND_REFILL_DONE;
    command.ray := done_ray;
    command.entry := done_entry;
    command.credit := true;
    done_valid := false;
    undefine done_entry;
    undefine done_ray;
  elsif pick_result then
    command.kind := result_lost ? KIND_SPILL_LOST : KIND_SPILL_DONE;
    command.ray := result_ray;
    result_valid := false;
    undefine result_lost;
    undefine result_ray;
  elsif pick_schedule then
    command.kind := KIND_ENTRY;
    command.ray := schedule_ray;
    command.entry := schedule_entry;
    command.credit := true;
    schedule_valid := false;
    undefine schedule_entry;
    undefine schedule_ray;
  elsif pick_pin then
    command.kind := KIND_PIN_RESULT;
    command.port := results[0].port;
    command.ray := results[0].ray;
    if results[0].from_entry then
      command.entry := results[0].entry;
    end;
    command.code := results[0].code;
    command.slot := results[0].slot;
    command.from_entry := results[0].from_entry;
    command.credit := true;
    PopResult();
  elsif pick_port then
    if port_grant < 2 then
      command.kind := KIND_ACTIVATE;
      command.port := port_grant;
      command.ray := act_queue[port_grant][0];
      command.credit := true;
      Pop(act_queue[port_grant], act_count[port_grant]);
    else
      command.kind := KIND_FREE;
      command.port := port_grant - 2;
      command.ray := free_queue[port_grant - 2][0];
      Pop(free_queue[port_grant - 2], free_count[port_grant - 2]);
    end;
  else
    undefine command;
    command.valid := false;
  end;

  if pick_pin & port_any then
    result_turn := false;
  elsif pick_port & result_count > 0 then
    result_turn := true;
  end;
  if pick_port then
    port_pointer := port_grant + 1;
  end;
  credit_take := pick_done | pick_schedule | (pick_port & port_grant < 2);

  if !schedule_valid then
    if schedule_grant < ENTRIES then
      schedule_valid := true;
      schedule_entry := schedule_grant;
      schedule_ray := o_entry[schedule_grant].ray;
      schedule_pointer := schedule_grant + 1;
    end;
  else
    schedule_grant := ENTRIES;
  end;

  -- pipeline registers and the ray table
  p0 := command;
  p1 := o_p0;
  p2 := o_p1;
  if o_p0.valid then
    table_read := ray_table[o_p0.ray];
  else
    undefine table_read;
  end;
  if o_write.valid then
    ray_table[o_write.ray] := o_write.value;
  end;

  -- p1 takes the two table writes that its read missed and compares the merge table
  undefine p1_value;
  if o_p1.valid then
    if o_write.valid & o_write.ray = o_p1.ray & FAULT != FAULT_NO_TABLE_BYPASS then
      p1_value := o_write.value;
    elsif o_older.valid & o_older.ray = o_p1.ray & FAULT != FAULT_NO_TABLE_BYPASS then
      p1_value := o_older.value;
    else
      p1_value := o_table_read;
    end;
    p2_value := p1_value;
    for i: entry_t do
      p2_match[i] := o_entry[i].valid & o_entry[i].ray = o_p1.ray;
    end;
    p2_same := o_p2.valid & o_p2.ray = o_p1.ray;
  else
    undefine p2_value;
    for i: entry_t do
      p2_match[i] := false;
    end;
    p2_same := false;
  end;

  -- in p2 the command ahead may have written the table or changed the merge table
  hit := false;
  undefine hit_index;
  if o_p2.valid then
    if o_p2_same & o_last_allocate & FAULT != FAULT_NO_MERGE_BYPASS then
      hit := true;
      hit_index := o_last_vector;
    elsif o_p2_same & o_last_release & FAULT != FAULT_NO_MERGE_BYPASS then
      hit := false;
    else
      for i: entry_t do
        if o_p2_match[i] & !hit then
          hit := true;
          hit_index := i;
        end;
      end;
    end;
  end;

  if hit then
    if !o_entry[hit_index].valid then
      error "merge compare found an entry that is no longer in use";
    end;
  end;

  entry_command := o_p2.valid &
                   (o_p2.kind = KIND_REFILL_DONE | o_p2.kind = KIND_ENTRY |
                    (o_p2.kind = KIND_PIN_RESULT & o_p2.from_entry));
  selected := ENTRIES;
  if entry_command then
    selected := o_p2.entry;
  elsif hit then
    selected := hit_index;
  end;

  if o_p2.valid then
    if o_p2_same & o_write.valid & FAULT != FAULT_NO_TABLE_BYPASS then
      value := o_write.value;
    else
      value := o_p2_value;
    end;
  else
    undefine value;
  end;

  undefine s_phase;
  undefine s_refill;
  undefine s_status;
  undefine s_slot;
  s_trv := 0;
  s_shd := 0;
  if selected < ENTRIES then
    if o_entry[selected].valid then
      s_phase := o_entry[selected].phase;
      s_refill := o_entry[selected].refill;
      s_status := o_entry[selected].status;
      if !isundefined(o_entry[selected].slot) then
        s_slot := o_entry[selected].slot;
      end;
      s_trv := o_entry[selected].trv;
      s_shd := o_entry[selected].shd;
    end;
  end;
  s_waiters := s_trv + s_shd;
  next_port := s_trv = 0 ? 1 : 0;

  free_index := ENTRIES;
  for i: entry_t do
    if !o_entry[i].valid & free_index = ENTRIES then
      free_index := i;
    end;
  end;
  merge_full := free_index = ENTRIES;

  activate := o_p2.valid &
              (o_p2.kind = KIND_ACTIVATE |
               (o_p2.kind = KIND_PIN_RESULT & !o_p2.from_entry &
                (o_p2.code = CODE_SPILLING | o_p2.code = CODE_GONE)));

  write_next := false;
  undefine write_state;
  undefine write_slot;
  answer_next := false;
  answer_to := o_p2.valid ? o_p2.port : 0;
  answer_status := STATUS_RETRY;
  undefine answer_slot;
  pin_next := false;
  pin_op := PIN_PIN;
  undefine pin_slot;
  pin_port := answer_to;
  pin_from_entry := false;
  claim_next := false;
  claim_for_refill := false;
  allocate := false;
  allocate_phase := PHASE_WAIT_SLOT;
  allocate_refill := false;
  join_waiter := false;
  take_waiter := false;
  set_phase := false;
  new_phase := PHASE_PIN;
  new_refill := false;
  new_status := STATUS_RETRY;
  place := false;
  release_entry := false;
  busy_set := false;
  busy_clear := false;
  start_next := false;
  start_entry := selected < ENTRIES ? selected : 0;
  pin_or_close := false;

  if activate then
    if hit & s_phase != PHASE_PIN then
      if s_waiters = WAITERS then
        answer_next := true;
      else
        join_waiter := true;
      end;
    else
      switch value.state
      case RAY_FREE:
        if hit then
          answer_next := true;
        elsif offer & !slot_waiters then
          claim_next := true;
          write_next := true;
          write_state := RAY_RESIDENT;
          write_slot := o_alloc_slot_q;
          answer_next := true;
          answer_status := STATUS_OK;
          answer_slot := o_alloc_slot_q;
        elsif (give_up & !o_offer_expected) | merge_full then
          answer_next := true;
        else
          allocate := true;
        end;
      case RAY_RESIDENT:
        pin_next := true;
        pin_slot := value.slot;
      case RAY_SPILLING:
        if hit | merge_full then
          answer_next := true;
        else
          allocate := true;
          allocate_phase := PHASE_WAIT_SPILL;
        end;
      case RAY_SPILLED:
        if hit | merge_full then
          answer_next := true;
        elsif offer & !slot_waiters then
          allocate := true;
          allocate_phase := PHASE_REFILL;
          claim_next := true;
          claim_for_refill := true;
          start_next := true;
          start_entry := free_index;
        elsif give_up & !o_offer_expected then
          answer_next := true;
        else
          allocate := true;
          allocate_refill := true;
        end;
      case RAY_LOST:
        answer_next := true;
        answer_status := STATUS_LOST;
        write_next := true;
        write_state := RAY_FREE;
      end;
    end;
  end;

  if o_p2.valid then
    switch o_p2.kind
    case KIND_PIN_RESULT:
      if o_p2.from_entry | (o_p2.code != CODE_SPILLING & o_p2.code != CODE_GONE) then
        answer_next := true;
        if o_p2.code = CODE_GRANT then
          answer_status := STATUS_OK;
          answer_slot := o_p2.slot;
        end;
      end;
      pin_or_close := o_p2.from_entry;
    case KIND_FREE:
      write_next := true;
      write_state := RAY_FREE;
    case KIND_SPILL_TAKEN:
      write_next := true;
      write_state := RAY_SPILLING;
    case KIND_SPILL_DONE:
      write_next := true;
      write_state := RAY_SPILLED;
      if hit & s_phase = PHASE_WAIT_SPILL then
        set_phase := true;
        if offer & !slot_waiters then
          new_phase := PHASE_REFILL;
          claim_next := true;
          claim_for_refill := true;
          place := true;
          start_next := true;
        elsif give_up & !o_offer_expected then
          new_phase := PHASE_DRAIN;
        else
          new_phase := PHASE_WAIT_SLOT;
          new_refill := true;
        end;
      end;
    case KIND_SPILL_LOST:
      write_next := true;
      if hit & s_phase = PHASE_WAIT_SPILL then
        write_state := RAY_FREE;
        set_phase := true;
        new_phase := PHASE_DRAIN;
        new_status := STATUS_LOST;
      else
        write_state := RAY_LOST;
      end;
    case KIND_REFILL_DONE:
      write_next := true;
      write_state := RAY_RESIDENT;
      write_slot := s_slot;
      set_phase := true;
      new_phase := PHASE_PIN;
      pin_or_close := true;
    case KIND_ENTRY:
      switch s_phase
      case PHASE_WAIT_SLOT:
        busy_clear := true;
        if offer then
          claim_next := true;
          claim_for_refill := s_refill;
          place := true;
          set_phase := true;
          if s_refill then
            new_phase := PHASE_REFILL;
            start_next := true;
          else
            new_phase := PHASE_PIN;
            write_next := true;
            write_state := RAY_RESIDENT;
            write_slot := o_alloc_slot_q;
          end;
        elsif give_up & !o_offer_expected then
          set_phase := true;
          new_phase := PHASE_DRAIN;
        end;
      case PHASE_PIN:
        pin_or_close := true;
      case PHASE_DRAIN:
        busy_clear := true;
        if s_waiters != 0 then
          answer_next := true;
          answer_to := next_port;
          answer_status := s_status;
          take_waiter := true;
        end;
        if s_waiters <= 1 then
          release_entry := true;
          if s_status = STATUS_ERROR then
            pin_next := true;
            pin_op := PIN_DROP;
            pin_slot := s_slot;
          end;
        end;
      else
        busy_clear := true;
      end;
    else
    end;
  end;

  -- one pin for each waiter but the last, which takes over the own pin. A pin result has
  -- answered its own waiter already, so the last one waits for the scheduler.
  if pin_or_close then
    if s_waiters = 1 & FAULT != FAULT_OWN_PIN_KEPT then
      if o_p2.kind = KIND_PIN_RESULT then
        busy_clear := true;
      else
        answer_next := true;
        answer_to := next_port;
        answer_status := STATUS_OK;
        answer_slot := s_slot;
        take_waiter := true;
        release_entry := true;
      end;
    elsif s_waiters != 0 then
      pin_next := true;
      pin_slot := s_slot;
      pin_op := PIN_PIN;
      pin_port := next_port;
      pin_from_entry := true;
      take_waiter := true;
      busy_set := true;
    else
      pin_next := true;
      pin_slot := s_slot;
      pin_op := PIN_UNPIN;
      release_entry := true;
    end;
  end;

  -- table write register
  if write_next then
    write.valid := true;
    write.ray := o_p2.ray;
    write.value.state := write_state;
    if write_state = RAY_RESIDENT then
      write.value.slot := write_slot;
    else
      undefine write.value.slot;
    end;
  else
    undefine write;
    write.valid := false;
  end;
  older := o_write;

  -- merge table
  last_allocate := allocate;
  last_release := release_entry;
  if allocate then
    last_vector := free_index;
  else
    undefine last_vector;
  end;
  for i: entry_t do
    if allocate & free_index = i then
      entry[i].valid := true;
      entry[i].busy := false;
      entry[i].phase := allocate_phase;
      entry[i].refill := allocate_refill;
      entry[i].status := STATUS_RETRY;
      entry[i].ray := o_p2.ray;
      entry[i].trv := o_p2.port = 0 ? 1 : 0;
      entry[i].shd := o_p2.port = 1 ? 1 : 0;
      if claim_next then
        entry[i].slot := o_alloc_slot_q;
      else
        undefine entry[i].slot;
      end;
    elsif o_p2.valid & selected = i then
      if release_entry then
        undefine entry[i];
        entry[i].valid := false;
        entry[i].busy := false;
        entry[i].trv := 0;
        entry[i].shd := 0;
      else
        if busy_set then
          entry[i].busy := true;
        elsif busy_clear then
          entry[i].busy := false;
        end;
        if set_phase then
          entry[i].phase := new_phase;
          entry[i].refill := new_refill;
          entry[i].status := new_status;
        elsif o_refill_error & o_refill_error_entry = i then
          entry[i].phase := PHASE_DRAIN;
          entry[i].status := STATUS_ERROR;
        end;
        if join_waiter & o_p2.port = 0 then
          entry[i].trv := entry[i].trv + 1;
        elsif take_waiter & next_port = 0 then
          entry[i].trv := entry[i].trv - 1;
        end;
        if join_waiter & o_p2.port = 1 then
          entry[i].shd := entry[i].shd + 1;
        elsif take_waiter & next_port = 1 then
          entry[i].shd := entry[i].shd - 1;
        end;
        if place then
          entry[i].slot := o_alloc_slot_q;
        end;
      end;
    elsif o_refill_error & o_refill_error_entry = i then
      entry[i].phase := PHASE_DRAIN;
      entry[i].status := STATUS_ERROR;
    end;
  end;

  -- a scheduled entry is busy until its command has passed p2
  if schedule_grant < ENTRIES then
    entry[schedule_grant].busy := true;
  end;
  if entry_command & selected < ENTRIES then
    if !o_entry[selected].valid then
      error "entry command for an entry that is not in use";
    end;
  end;

  -- refill start, claims, offers and the wait
  refill_start := start_next;
  if start_next then
    refill_start_entry := start_entry;
  else
    undefine refill_start_entry;
  end;
  claim_valid := claim_next;
  if claim_next then
    claim_ray := o_p2.ray;
    claim_refill := claim_for_refill;
    claim_slot := o_alloc_slot_q;
  else
    undefine claim_ray;
    undefine claim_refill;
    undefine claim_slot;
  end;
  alloc_wait := !o_offer_expected &
                exists i: entry_t do o_entry[i].valid & o_entry[i].phase = PHASE_WAIT_SLOT end;
  claim_block := ((o_claim_block & o_alloc_valid_q) | claim_next) & FAULT != FAULT_NO_CLAIM_BLOCK;
  if o_alloc_valid_q then
    offer_age := 3;
  elsif o_offer_age != 0 then
    offer_age := o_offer_age - 1;
  end;
  offer_expected := o_alloc_valid_q | o_offer_age > 1 | o_claim_block | claim_next;
  alloc_valid_q := o_alloc_valid;
  if o_alloc_valid then
    alloc_slot_q := o_alloc_slot;
  else
    undefine alloc_slot_q;
  end;
  exhausted_q := o_exhausted;

  -- pins and their tracking until the answer
  if pin_next then
    pin_request.valid := true;
    pin_request.op := pin_op;
    pin_request.slot := pin_slot;
    pin_request.ray := o_p2.ray;
  else
    undefine pin_request;
    pin_request.valid := false;
  end;
  if pin_next & pin_op = PIN_PIN then
    track[0].valid := true;
    track[0].port := pin_port;
    track[0].ray := o_p2.ray;
    track[0].slot := pin_slot;
    track[0].from_entry := pin_from_entry;
    if pin_from_entry then
      track[0].entry := selected;
    else
      undefine track[0].entry;
    end;
  else
    undefine track[0];
    track[0].valid := false;
  end;
  track[1] := o_track[0];
  track[2] := o_track[1];
  if o_track[2].valid then
    if !o_pin_answer_valid then
      error "pin answer missing two cycles after the request";
    end;
    assert result_count < RESULTS "pin result queue overflow";
    results[result_count].port := o_track[2].port;
    results[result_count].ray := o_track[2].ray;
    results[result_count].code := o_pin_answer_code;
    results[result_count].slot := o_track[2].slot;
    results[result_count].from_entry := o_track[2].from_entry;
    if o_track[2].from_entry then
      results[result_count].entry := o_track[2].entry;
    end;
    result_count := result_count + 1;
  end;

  credit_back := o_p2.valid & o_p2.credit & !(pin_next & pin_op = PIN_PIN);
  credits := credits - (credit_take ? 1 : 0) + (credit_back ? 1 : 0);

  -- answers reach the requester three cycles after p2
  if answer_next then
    answer.valid := true;
    answer.status := answer_status;
    answer.ray := o_p2.ray;
    if answer_status = STATUS_OK then
      answer.slot := answer_slot;
    else
      undefine answer.slot;
    end;
    answer_port := answer_to;
  else
    undefine answer;
    answer.valid := false;
    undefine answer_port;
  end;
  for p: port_t do
    if o_answer.valid & o_answer_port = p then
      port_answer[p] := o_answer;
    else
      undefine port_answer[p];
      port_answer[p].valid := false;
    end;
    port_out[p] := o_port_answer[p];
  end;

  -- bank, in the order claim, pins, port requests, refill write, sweep and spill
  if o_claim_in then
    if !o_alloc_valid then
      error "claim without an offer";
    elsif o_alloc_slot != o_claim_in_slot then
      error "claim of a slot that is not on offer";
    elsif slot[o_alloc_slot].valid then
      error "claim of a slot that is not free";
    end;
    slot[o_alloc_slot].valid := true;
    slot[o_alloc_slot].ray := o_claim_in_ray;
    slot[o_alloc_slot].count := 1;
    if o_claim_in_refill then
      slot[o_alloc_slot].busy := BUSY_REFILL;
    else
      slot[o_alloc_slot].busy := BUSY_NONE;
      slot[o_alloc_slot].data := o_claim_in_ray;
    end;
    alloc_valid := false;
    undefine alloc_slot;
  elsif !o_alloc_valid & FreeSlots() > 0 then
    found := false;
    for s: slot_t do
      if !slot[s].valid & !found then
        found := true;
        alloc_valid := true;
        alloc_slot := s;
      end;
    end;
  end;
  claim_in := o_claim_valid;
  if o_claim_valid then
    claim_in_ray := o_claim_ray;
    claim_in_refill := o_claim_refill;
    claim_in_slot := o_claim_slot;
  else
    undefine claim_in_ray;
    undefine claim_in_refill;
    undefine claim_in_slot;
  end;

  pin_answer_valid := false;
  undefine pin_answer_code;
  if o_pin_in.valid then
    sl := o_pin_in.slot;
    switch o_pin_in.op
    case PIN_PIN:
      pin_answer_valid := true;
      if !slot[sl].valid then
        pin_answer_code := CODE_GONE;
      elsif slot[sl].ray != o_pin_in.ray then
        pin_answer_code := CODE_GONE;
      elsif slot[sl].busy != BUSY_NONE then
        pin_answer_code := CODE_SPILLING;
      elsif slot[sl].count = PIN_MAX then
        pin_answer_code := CODE_FULL;
      else
        pin_answer_code := CODE_GRANT;
        slot[sl].count := slot[sl].count + 1;
        granted_now := true;
      end;
    case PIN_UNPIN:
      if !slot[sl].valid then
        error "UNPIN of a free slot";
      elsif slot[sl].ray != o_pin_in.ray | slot[sl].count = 0 then
        error "UNPIN of a slot that does not hold the ray pinned";
      end;
      slot[sl].count := slot[sl].count - 1;
      if slot[sl].count = 0 then
        exhausted := false;
      end;
    case PIN_DROP:
      if !slot[sl].valid then
        error "DROP of a free slot";
      elsif slot[sl].ray != o_pin_in.ray | slot[sl].busy != BUSY_REFILL then
        error "DROP of a slot that is not a claimed refill";
      end;
      ClearSlot(sl);
    end;
  end;
  pin_in := o_pin_request;

  for p: port_t do
    undefine response[p][0];
    response[p][0].valid := false;
    if o_request[p][1].valid then
      sl := agent[p].slot;
      if agent[p].phase != AGENT_HOLDING then
        error "bank request from a requester without a handle";
      end;
      if !(slot[sl].valid & slot[sl].busy = BUSY_NONE & slot[sl].count > 0) then
        error "request through a live handle refused";
      end;
      if slot[sl].ray != agent[p].ray then
        error "live handle names a slot that holds another ray";
      end;
      response[p][0].valid := true;
      response[p][0].ok := true;
      response[p][0].freed := false;
      if o_request[p][1].op = ACTION_DEACTIVATE then
        slot[sl].count := slot[sl].count - 1;
        if slot[sl].count = 0 then
          exhausted := false;
        end;
        agent[p].phase := AGENT_CLOSING;
      elsif slot[sl].count = 1 then
        response[p][0].freed := true;
        ClearSlot(sl);
        agent[p].phase := AGENT_CLOSING;
      else
        if sole[p] & !(granted_now & o_pin_in.slot = sl) then
          error "RELEASE of the only holder refused";
        end;
        response[p][0].ok := false;
      end;
    end;
    request[p][1] := o_request[p][0];
    undefine request[p][0];
    request[p][0].valid := false;
    response[p][1] := o_response[p][0];
  end;

  if o_refill_buffer_valid then
    sl := refill_buffer_slot;
    if !slot[sl].valid then
      error "refill line for a free slot";
    elsif slot[sl].busy != BUSY_REFILL then
      error "refill line for a slot that is not being refilled";
    elsif isundefined(refill_buffer_data) then
      error "refill brought data other than the ray's own";
    elsif refill_buffer_data != slot[sl].ray then
      error "refill brought data other than the ray's own";
    end;
    slot[sl].data := refill_buffer_data;
    slot[sl].busy := BUSY_NONE;
    exhausted := false;
    refill_done_valid := true;
    refill_done_entry := refill_buffer_entry;
    refill_buffer_valid := false;
    undefine refill_buffer_slot;
    undefine refill_buffer_data;
    undefine refill_buffer_entry;
  else
    refill_done_valid := false;
    undefine refill_done_entry;
  end;

  -- the sweep runs while an allocation waits or the free count is below the mark
  running := o_alloc_wait_in | FreeSlots() < LOW_WATER;
  if sweep < SLOTS then
    if isundefined(victim) & running & Candidate(sweep) then
      slot[sweep].busy := BUSY_SPILL;
      victim := sweep;
      victim_granted := false;
      exhausted := false;
    end;
  elsif sweep = SLOTS + 1 then
    if isundefined(victim) & running & forall s: slot_t do !Candidate(s) end then
      exhausted := true;
    end;
  end;
  alloc_wait_in := o_alloc_wait;

  -- spill engine
  if grant_spill then
    line.phase := LINE_BEATS;
    line.ray := slot[victim].ray;
    if !isundefined(slot[victim].data) then
      line.data := slot[victim].data;
    end;
    line.beats := SPILL_BEATS;
    line.tries := 0;
    victim_granted := true;
  elsif line.phase = LINE_BEATS then
    if line.beats = 1 then
      if slot[victim].count != 0 then
        error "spill of a pinned slot";
      end;
      ClearSlot(victim);
      undefine victim;
      undefine victim_granted;
      line.phase := LINE_WAIT_B;
      line.beats := 0;
    else
      line.beats := line.beats - 1;
    end;
  elsif line.phase = LINE_WAIT_B then
    if (event = EVENT_B_OKAY | event = EVENT_B_ERROR) & result_valid then
      error "write result while the last one waits";
    end;
    if event = EVENT_B_OKAY then
      undefine l2[line.ray];
      if !isundefined(line.data) then
        l2[line.ray] := line.data;
      end;
      result_valid := true;
      result_lost := false;
      result_ray := line.ray;
      undefine line;
      line.phase := LINE_IDLE;
    elsif event = EVENT_B_ERROR then
      line.tries := line.tries + 1;
      if line.tries = SPILL_TRIES then
        result_valid := true;
        result_lost := true;
        result_ray := line.ray;
        undefine l2[line.ray];
        undefine line;
        line.phase := LINE_IDLE;
      end;
    end;
  end;

  -- refill engine
  refill_error := false;
  undefine refill_error_entry;
  if o_refill_start then
    refill[o_refill_start_entry].phase := REFILL_READ;
    r := o_entry[o_refill_start_entry].ray;
    if line.phase != LINE_IDLE then
      if line.ray = r then
        error "refill read issued before the spill's write response";
      end;
    end;
  end;
  found := false;
  for i: entry_t do
    if !found & refill[i].phase = REFILL_READ & (event = EVENT_R_OKAY | event = EVENT_R_ERROR) then
      found := true;
      if event = EVENT_R_OKAY then
        refill[i].phase := REFILL_READY;
        if !isundefined(l2[o_entry[i].ray]) then
          refill[i].data := l2[o_entry[i].ray];
        end;
      else
        undefine refill[i];
        refill[i].phase := REFILL_NONE;
        refill_error := true;
        refill_error_entry := i;
      end;
    end;
  end;
  found := false;
  for i: entry_t do
    if !found & refill[i].phase = REFILL_READY & !o_refill_buffer_valid & !done_valid &
       !(exists j: entry_t do refill[j].phase = REFILL_SENT end) then
      found := true;
      refill[i].phase := REFILL_SENT;
      refill_buffer_valid := true;
      refill_buffer_slot := o_entry[i].slot;
      if !isundefined(refill[i].data) then
        refill_buffer_data := refill[i].data;
      end;
      refill_buffer_entry := i;
    end;
  end;
  if o_refill_done_valid then
    e := o_refill_done_entry;
    if refill[e].phase != REFILL_SENT then
      error "refill_done for no refill in flight";
    end;
    undefine refill[e];
    refill[e].phase := REFILL_NONE;
    done_valid := true;
    done_entry := e;
    done_ray := o_entry[e].ray;
  end;

  -- requesters
  for p: port_t do
    if o_port_out[p].valid then
      if agent[p].phase != AGENT_ACTIVATING then
        error "ACTIVATE answer without a request";
      elsif o_port_out[p].ray != agent[p].ray then
        error "ACTIVATE answer for another ray";
      end;
      if o_port_out[p].status = STATUS_OK then
        agent[p].phase := AGENT_HOLDING;
        agent[p].slot := o_port_out[p].slot;
        agent[p].closing := ACTION_NONE;
      else
        agent[p].phase := AGENT_IDLE;
        undefine agent[p].ray;
      end;
    end;
    if o_response[p][1].valid then
      if o_response[p][1].ok then
        if o_response[p][1].freed then
          assert free_count[p] < QUEUE "free notice overflow";
          free_queue[p][free_count[p]] := agent[p].ray;
          free_count[p] := free_count[p] + 1;
        end;
        undefine agent[p];
        agent[p].phase := AGENT_IDLE;
      else
        agent[p].phase := AGENT_HOLDING;
        agent[p].closing := ACTION_NONE;
      end;
    end;

    -- port input register, then the ACTIVATE queue while it has room
    if o_port_act[p].valid & o_act_count[p] < QUEUE then
      act_queue[p][act_count[p]] := o_port_act[p].ray;
      act_count[p] := act_count[p] + 1;
      undefine port_act[p];
      port_act[p].valid := false;
    end;
  end;
  switch action
  case ACTION_ACTIVATE:
    agent[actor].phase := AGENT_ACTIVATING;
    port_act[actor].valid := true;
    port_act[actor].ray := agent[actor].ray;
  case ACTION_DEACTIVATE, ACTION_RELEASE:
    request[actor][0].valid := true;
    request[actor][0].op := action;
    agent[actor].closing := action;
  else
  end;
end;

function EventAllowed(event: event_t): boolean;
begin
  switch event
  case EVENT_NONE:
    return true;
  case EVENT_GRANT:
    return !isundefined(victim) & line.phase = LINE_IDLE & !victim_granted;
  case EVENT_B_OKAY, EVENT_B_ERROR:
    return line.phase = LINE_WAIT_B;
  else
    return exists i: entry_t do refill[i].phase = REFILL_READ end;
  end;
end;

function SweepAllowed(sweep: 0..SLOTS+1): boolean;
begin
  if sweep < SLOTS then
    return isundefined(victim) & Candidate(sweep);
  elsif sweep = SLOTS + 1 then
    return isundefined(victim) & !exhausted & forall s: slot_t do !Candidate(s) end;
  else
    return true;
  end;
end;

startstate
begin
  for p: port_t do
    undefine agent[p];
    agent[p].phase := AGENT_IDLE;
    undefine port_act[p];
    port_act[p].valid := false;
    undefine act_queue[p];
    act_count[p] := 0;
    undefine free_queue[p];
    free_count[p] := 0;
    undefine port_answer[p];
    port_answer[p].valid := false;
    undefine port_out[p];
    port_out[p].valid := false;
    for i: 0..1 do
      undefine request[p][i];
      request[p][i].valid := false;
      undefine response[p][i];
      response[p][i].valid := false;
    end;
  end;
  undefine results;
  result_count := 0;
  credits := RESULTS;
  port_pointer := 0;
  result_turn := false;
  schedule_valid := false;
  undefine schedule_entry;
  undefine schedule_ray;
  schedule_pointer := 0;

  undefine p0;
  p0.valid := false;
  undefine p1;
  p1.valid := false;
  undefine p2;
  p2.valid := false;
  for r: ray_t do
    undefine ray_table[r];
    ray_table[r].state := RAY_FREE;
    undefine l2[r];
  end;
  undefine table_read;
  undefine write;
  write.valid := false;
  undefine older;
  older.valid := false;
  undefine p2_value;
  for i: entry_t do
    p2_match[i] := false;
    undefine entry[i];
    entry[i].valid := false;
    entry[i].busy := false;
    entry[i].trv := 0;
    entry[i].shd := 0;
    undefine refill[i];
    refill[i].phase := REFILL_NONE;
  end;
  p2_same := false;
  last_allocate := false;
  last_release := false;
  undefine last_vector;

  alloc_valid_q := false;
  undefine alloc_slot_q;
  exhausted_q := false;
  claim_block := false;
  offer_age := 0;
  offer_expected := false;
  claim_valid := false;
  undefine claim_ray;
  undefine claim_refill;
  undefine claim_slot;
  alloc_wait := false;
  undefine pin_request;
  pin_request.valid := false;
  for i: 0..2 do
    undefine track[i];
    track[i].valid := false;
  end;
  refill_start := false;
  undefine refill_start_entry;
  undefine answer;
  answer.valid := false;
  undefine answer_port;

  undefine line;
  line.phase := LINE_IDLE;
  result_valid := false;
  undefine result_lost;
  undefine result_ray;
  refill_error := false;
  undefine refill_error_entry;
  done_valid := false;
  undefine done_entry;
  undefine done_ray;

  for s: slot_t do
    ClearSlot(s);
  end;
  alloc_valid := false;
  undefine alloc_slot;
  claim_in := false;
  undefine claim_in_ray;
  undefine claim_in_refill;
  undefine claim_in_slot;
  undefine pin_in;
  pin_in.valid := false;
  pin_answer_valid := false;
  undefine pin_answer_code;
  alloc_wait_in := false;
  undefine victim;
  undefine victim_granted;
  exhausted := false;
  refill_buffer_valid := false;
  undefine refill_buffer_slot;
  undefine refill_buffer_data;
  undefine refill_buffer_entry;
  refill_done_valid := false;
  undefine refill_done_entry;
end;

-- one rule is one clock cycle

ruleset p: port_t; r: ray_t; event: event_t; sweep: 0..SLOTS+1 do
  rule "cycle in which a requester sends ACTIVATE"
    agent[p].phase = AGENT_IDLE & !port_act[p].valid & EventAllowed(event) & SweepAllowed(sweep)
  ==>
    agent[p].ray := r;
    Cycle(p, ACTION_ACTIVATE, event, sweep);
  end;
end;

ruleset p: port_t; action: action_t; event: event_t; sweep: 0..SLOTS+1 do
  rule "cycle"
    action != ACTION_ACTIVATE &
    (action = ACTION_NONE -> p = 0) &
    (action != ACTION_NONE -> (agent[p].phase = AGENT_HOLDING & agent[p].closing = ACTION_NONE)) &
    EventAllowed(event) & SweepAllowed(sweep)
  ==>
    Cycle(p, action, event, sweep);
  end;
end;

-- properties

invariant "a live handle names a valid, idle slot that holds its ray"
  forall p: port_t do
    agent[p].phase = AGENT_HOLDING ->
      (slot[agent[p].slot].valid & slot[agent[p].slot].busy = BUSY_NONE &
       slot[agent[p].slot].ray = agent[p].ray)
  end;

invariant "every slot's pin count equals its holders and pins in flight"
  forall s: slot_t do
    slot[s].valid -> slot[s].count = Holders(s) + Granted(s) + OwnPins(s)
  end;

invariant "no ray has two merge entries"
  forall i: entry_t do forall j: entry_t do
    (i != j & entry[i].valid & entry[j].valid) -> entry[i].ray != entry[j].ray
  end end;

invariant "the pin credits cover the pin results"
  credits + result_count <= RESULTS;

-- one requester a run, to keep each proof within the time limit
liveness "every request of the requester is answered"
  !PROVE_ANSWERS | agent[LIVE_PORT].phase = AGENT_IDLE |
  (agent[LIVE_PORT].phase = AGENT_HOLDING & agent[LIVE_PORT].closing = ACTION_NONE);
