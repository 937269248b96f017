#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rpc_model import (  # noqa: E402
    ACTIVATE, CONFIG, DEACTIVATE, ERROR, LOST, OK, OP_NAMES, PIN_MAX, RAY_FREE, RAY_LOST,
    RAY_MASK, RAY_RESIDENT, RAY_SPILLED, READ, RELEASE, RETRY, SPILL_ATTEMPTS, SPILL_ID_BASE,
    STATUS_NAMES, WORD_MASK, WRITE, MERGE_ENTRIES, MERGE_WAITERS, Ray, RpcModel, Slot,
    apply_config, axi_failed, config_touches_spill, config_value_refused,
)

PORTS = ("trv", "shd")
SHADER = 1

LINE_PATTERNS = [
    ("REQ", re.compile(r"TRACE (\d+) (trv|shd) REQ op=([0-7]) handle=([0-9a-f]{3}) "
                       r"word=([0-3]) data=([0-9a-f]{32})")),
    ("RSP", re.compile(r"TRACE (\d+) (trv|shd) RSP op=([0-7]) status=([0-3]) "
                       r"handle=([0-9a-f]{3}) data=([0-9a-f]{32})")),
    ("B", re.compile(r"TRACE (\d+) AXI B id=([0-9a-f]{2}) resp=([0-3])")),
    ("R", re.compile(r"TRACE (\d+) AXI R id=([0-9a-f]{2}) resp=([0-3]) last=([01])")),
    ("RESET", re.compile(r"TRACE (\d+) RESET (core|tap)")),
    ("QUIESCE", re.compile(r"TRACE (\d+) QUIESCE ([01])")),
]

# handling order of the lines of one cycle: a response handshake reflects
# only requests of earlier cycles, and a reset ends the cycle
LINE_ORDER = {"B": 0, "R": 0, "RSP": 1, "REQ": 2, "QUIESCE": 3, "RESET": 4}

ANY = None

# the activation unit's entries may outlive the last answer by a few cycles
MERGE_SLACK = 16
# a parked slot older than this has been seen by two passes of the hand
SWEEP_PASSES = 1024
QUIESCE_SYNC = 4
MAX_EARLY = 4


def parse_line(text, number):
    stripped = text.strip()
    for kind, pattern in LINE_PATTERNS:
        match = pattern.fullmatch(stripped)
        if match is None:
            continue
        fields = match.groups()
        cycle = int(fields[0])
        if kind == "REQ":
            handle = int(fields[3], 16)
            if handle > 0x3FF:
                return None
            return (cycle, kind, dict(port=PORTS.index(fields[1]), op=int(fields[2]), handle=handle,
                                      word=int(fields[4]), data=int(fields[5], 16), line=number))
        if kind == "RSP":
            handle = int(fields[4], 16)
            if handle > 0x3FF:
                return None
            return (cycle, kind, dict(port=PORTS.index(fields[1]), op=int(fields[2]),
                                      status=int(fields[3]), handle=handle,
                                      data=int(fields[5], 16), line=number))
        if kind == "B":
            return (cycle, kind, dict(id=int(fields[1], 16), resp=int(fields[2]), line=number))
        if kind == "R":
            return (cycle, kind, dict(id=int(fields[1], 16), resp=int(fields[2]),
                                      last=fields[3] == "1", line=number))
        if kind == "RESET":
            return (cycle, kind, dict(domain=fields[1], line=number))
        return (cycle, kind, dict(high=fields[1] == "1", line=number))
    return None


class Op:
    __slots__ = ("id", "port", "op", "handle", "word", "data", "req", "rsp", "line")

    def __init__(self, number, port, op, handle, word, data, req, line):
        self.id = number
        self.port = port
        self.op = op
        self.handle = handle
        self.word = word
        self.data = data
        self.req = req
        self.rsp = None
        self.line = line

    @property
    def ray(self):
        return self.data & RAY_MASK

    def describe(self):
        text = "%s %s" % (PORTS[self.port], OP_NAMES.get(self.op, str(self.op)))
        if self.op == ACTIVATE:
            return text + " ray=%d (req cycle %d)" % (self.ray, self.req)
        if self.op == CONFIG:
            return text + " data=%032x (req cycle %d)" % (self.data, self.req)
        text += " handle=%03x" % self.handle
        if self.op in (READ, WRITE):
            text += " word=%d" % self.word
        return text + " (req cycle %d)" % self.req


class State:
    """One explanation of the trace so far: the model plus what is not yet known."""

    __slots__ = ("m", "digest", "applied", "own_pin", "maybe_away", "lost_used", "error_used",
                 "lost_after", "error_after")

    def __init__(self):
        self.m = RpcModel()
        self.digest = 0
        self.applied = {}
        self.own_pin = {}
        self.maybe_away = frozenset()
        self.lost_used = 0
        self.error_used = 0
        self.lost_after = {}
        self.error_after = {}

    def clone(self):
        other = State.__new__(State)
        model = RpcModel.__new__(RpcModel)
        model.slots = list(self.m.slots)
        model.rays = list(self.m.rays)
        model.l2 = dict(self.m.l2)
        model.config = self.m.config
        model.cycle = self.m.cycle
        other.m = model
        other.digest = self.digest
        other.applied = dict(self.applied)
        other.own_pin = dict(self.own_pin)
        other.maybe_away = self.maybe_away
        other.lost_used = self.lost_used
        other.error_used = self.error_used
        other.lost_after = dict(self.lost_after)
        other.error_after = dict(self.error_after)
        return other

    def put_slot(self, handle, slot):
        # the digest follows every change of slots, rays and L2, so that two
        # explanations are told apart without comparing whole tables
        self.digest ^= hash(("s", handle, self.m.slots[handle])) ^ hash(("s", handle, slot))
        self.m.slots[handle] = slot

    def put_ray(self, ray, entry):
        self.digest ^= hash(("r", ray, self.m.rays[ray])) ^ hash(("r", ray, entry))
        self.m.rays[ray] = entry

    def put_line(self, ray, words):
        self.digest ^= hash(("l", ray, self.m.l2.get(ray))) ^ hash(("l", ray, words))
        if words is None:
            self.m.l2.pop(ray, None)
        else:
            self.m.l2[ray] = words

    def same(self, other):
        return (self.digest == other.digest
                and self.applied == other.applied
                and self.own_pin == other.own_pin
                and self.maybe_away == other.maybe_away
                and self.lost_used == other.lost_used
                and self.error_used == other.error_used
                and self.lost_after == other.lost_after
                and self.error_after == other.error_after
                and self.m.config == other.m.config
                and self.m.slots == other.m.slots
                and self.m.rays == other.m.rays
                and self.m.l2 == other.m.l2)


class Checker:

    def __init__(self, own_pin_window=64, quiesce="low", max_states=32, verbose=False):
        self.own_pin_window = own_pin_window
        self.quiesce_default = quiesce
        self.max_states = max_states
        self.verbose = verbose
        self.passed = 0
        self.failed = 0
        self.messages = []
        self.truncated = 0
        self.quiesce_seen = False
        self.quiesce_intervals = []
        self.quiesce_since = None
        self.next_id = 0
        self.reset(0)

    # bookkeeping

    def reset(self, cycle):
        self.states = [State()]
        self.pending = {}
        self.in_order = ([], [])
        self.waiting = {}
        self.activates = []
        self.lost_total = 0
        self.error_total = 0
        self.write_failures = {}
        self.read_error = {}
        self.now = cycle

    def fail(self, cycle, text):
        self.failed += 1
        self.messages.append("FAIL cycle %d: %s" % (cycle, text))

    def note(self, text):
        if self.verbose:
            self.messages.append(text)

    def quiesce_possible(self, start, end):
        if not self.quiesce_seen:
            return self.quiesce_default == "unknown"
        for low, high in self.quiesce_intervals:
            if low <= end and (high is None or high + QUIESCE_SYNC >= start):
                return True
        return self.quiesce_since is not None and self.quiesce_since <= end

    # conflicts

    def keys(self, state, op, handle=None):
        if op.op == READ:
            return {("c", op.handle), ("w", op.handle, op.word)}, set()
        if op.op == WRITE:
            return {("c", op.handle)}, {("w", op.handle, op.word)}
        if op.op == DEACTIVATE:
            return {("c", op.handle)}, {("c", op.handle)}
        if op.op == RELEASE:
            slot = state.m.slots[op.handle]
            return {("c", op.handle)}, {("c", op.handle), ("r", slot.ray)}
        if op.op == ACTIVATE:
            ray = state.m.rays[op.ray]
            if self.pin_only(state, op, handle):
                return {("r", op.ray), ("cfg",), ("c", ray.handle)}, {("c", ray.handle)}
            touched = {("r", op.ray)}
            if ray.state == RAY_RESIDENT:
                touched.add(("c", ray.handle))
            if handle is not None:
                touched.add(("c", handle))
            return touched | {("cfg",)}, touched | {("away",)}
        if op.op == CONFIG:
            return {("cfg",), ("away",)}, {("cfg",)}
        return set(), set()

    def pin_only(self, state, op, handle=None):
        ray = state.m.rays[op.ray]
        if ray.state != RAY_RESIDENT or handle not in (None, ray.handle):
            return False
        return state.m.slots[ray.handle].count > 0

    def count_step(self, state, op, handle=None):
        # (change of the pin count, test that decides the result) for requests
        # whose only effect on their slot is the count
        if op.op in (READ, WRITE):
            return 0, lambda count: count > 0
        if op.op == DEACTIVATE:
            return -1, lambda count: count > 0
        if op.op == ACTIVATE and self.pin_only(state, op, handle):
            return 1, lambda count: count < PIN_MAX
        return None

    def conflict(self, state, first, second, handle=None):
        reads_a, writes_a = self.keys(state, first, handle)
        reads_b, writes_b = self.keys(state, second)
        shared = (writes_a & (reads_b | writes_b)) | (writes_b & reads_a)
        if not shared:
            return False
        slots = {key[1] for key in shared if key[0] == "c"}
        if len(slots) != 1 or any(key[0] != "c" for key in shared):
            return True
        slot_handle = slots.pop()
        step_a = self.count_step(state, first, handle)
        step_b = self.count_step(state, second)
        if step_a is None or step_b is None:
            return True
        count = state.m.slots[slot_handle].count
        counts = [count, count + 1] if self.own_pin_maybe(state, slot_handle) else [count]
        # two count steps commute when neither can move the other across its limit
        return any(step_a[1](total) != step_a[1](total + step_b[0])
                   or step_b[1](total) != step_b[1](total + step_a[0]) for total in counts)

    # helpers on one state

    def own_pin_maybe(self, state, handle):
        deadline = state.own_pin.get(handle)
        return deadline is not None and deadline >= self.now

    def drop_own_pin(self, state, handle):
        if handle in state.own_pin:
            state.own_pin = dict(state.own_pin)
            del state.own_pin[handle]

    def set_count(self, state, handle, count):
        slot = state.m.slots[handle]
        state.put_slot(handle, slot._replace(count=count, since=self.now))
        if count == 0 and state.m.config.enable:
            state.maybe_away = state.maybe_away | {slot.ray}

    def free_slot(self, state, handle):
        state.put_slot(handle, Slot(since=self.now))
        self.drop_own_pin(state, handle)

    def evict(self, state, handle):
        """A parked ray whose slot was taken has been spilled."""
        slot = state.m.slots[handle]
        if slot.valid:
            state.put_line(slot.ray, slot.words)
            state.put_ray(slot.ray, Ray(RAY_SPILLED, 0))
            state.maybe_away = state.maybe_away - {slot.ray}
        self.free_slot(state, handle)

    def may_claim(self, state, handle):
        slot = state.m.slots[handle]
        if not slot.valid:
            return True
        return slot.count == 0 and slot.ray in state.maybe_away

    def claim(self, state, handle, ray, words):
        if state.m.slots[handle].valid:
            self.evict(state, handle)
        state.put_slot(handle, Slot(valid=True, ray=ray, count=1, ref=True, words=tuple(words),
                                    since=self.now))
        state.put_ray(ray, Ray(RAY_RESIDENT, handle))
        state.maybe_away = state.maybe_away - {ray}

    def definitely_away(self, state):
        spilled = sum(1 for ray in state.m.rays if ray.state == RAY_SPILLED)
        return spilled > self.lost_total - state.lost_used

    def possibly_away(self, state):
        if state.maybe_away:
            return True
        return any(ray.state == RAY_SPILLED for ray in state.m.rays)

    # RETRY of an ACTIVATE depends on resources that the trace does not show,
    # so it is allowed whenever the trace leaves room for the stated cause

    def overlapping(self, op):
        start = op.req
        for other in self.activates:
            if other is op or other.req > self.now:
                continue
            end = other.rsp if other.rsp is not None else self.now
            if end >= start - MERGE_SLACK:
                yield other, end

    def may_have_waited(self, state, op):
        # an allocation that waited, or that merged with another ACTIVATE of
        # its ray, is claimed with the activation unit's own pin
        if any(other.ray == op.ray for other, _ in self.overlapping(op)):
            return True
        free = sum(1 for slot in state.m.slots if not slot.valid and slot.since <= op.req)
        return free <= sum(1 for _ in self.overlapping(op))

    def retry_allowed(self, state, op):
        start = op.req
        rays = set()
        same_ray = 0
        for other in self.activates:
            if other is op:
                continue
            end = other.rsp if other.rsp is not None else self.now
            if end < start - MERGE_SLACK or other.req > self.now:
                continue
            rays.add(other.ray)
            if other.ray == op.ray and end >= start:
                same_ray += 1
        rays.discard(op.ray)
        if len(rays) >= MERGE_ENTRIES or same_ray >= MERGE_WAITERS:
            return True

        free = sum(1 for slot in state.m.slots if not slot.valid and slot.since <= start)
        claims = sum(1 for other in self.activates
                     if other is not op and other.req <= self.now
                     and (other.rsp is None or other.rsp >= start))
        if free > claims:
            return False
        if not state.m.config.enable or self.quiesce_possible(start, self.now):
            return True
        for slot in state.m.slots:
            if slot.valid and slot.count == 0 and slot.since < start - SWEEP_PASSES:
                return False
        return True

    # semantics of each operation: a list of (state, result), where result is
    # (status, handle, data) and data ANY stands for an undefined word

    def outcomes(self, state, op, actual=None):
        if op.op == READ:
            return self.do_read(state, op)
        if op.op == WRITE:
            return self.do_write(state, op)
        if op.op == DEACTIVATE:
            return self.do_deactivate(state, op)
        if op.op == RELEASE:
            return self.do_release(state, op)
        if op.op == CONFIG:
            return self.do_config(state, op)
        if op.op == ACTIVATE:
            return self.do_activate(state, op, actual)
        return [(state, (ERROR, op.handle, 0))]

    def do_read(self, state, op):
        slot = state.m.slots[op.handle]
        results = []
        if slot.valid and slot.count > 0:
            results.append((state, (OK, op.handle, slot.words[op.word])))
        else:
            if slot.valid and self.own_pin_maybe(state, op.handle):
                results.append((state, (OK, op.handle, slot.words[op.word])))
                gone = state.clone()
                self.drop_own_pin(gone, op.handle)
                results.append((gone, (ERROR, op.handle, 0)))
            else:
                results.append((state, (ERROR, op.handle, 0)))
        return results

    def do_write(self, state, op):
        slot = state.m.slots[op.handle]
        results = []
        held = slot.valid and slot.count > 0
        maybe = slot.valid and slot.count == 0 and self.own_pin_maybe(state, op.handle)
        if held or maybe:
            written = state.clone()
            words = list(slot.words)
            words[op.word] = op.data & WORD_MASK
            written.put_slot(op.handle, slot._replace(words=tuple(words), ref=True))
            results.append((written, (OK, op.handle, 0)))
        if not held:
            refused = state
            if maybe:
                refused = state.clone()
                self.drop_own_pin(refused, op.handle)
            results.append((refused, (ERROR, op.handle, 0)))
        return results

    def do_deactivate(self, state, op):
        slot = state.m.slots[op.handle]
        if slot.valid and slot.count > 0:
            lowered = state.clone()
            self.set_count(lowered, op.handle, slot.count - 1)
            return [(lowered, (OK, op.handle, 0))]
        if slot.valid and self.own_pin_maybe(state, op.handle):
            # a DEACTIVATE from a requester that holds no pin takes the unit's own
            taken = state.clone()
            self.drop_own_pin(taken, op.handle)
            return [(taken, (OK, op.handle, 0)), (taken, (ERROR, op.handle, 0))]
        return [(state, (ERROR, op.handle, 0))]

    def do_release(self, state, op):
        slot = state.m.slots[op.handle]
        maybe = slot.valid and self.own_pin_maybe(state, op.handle)
        results = []
        if slot.valid and (slot.count == 1 or (slot.count == 0 and maybe)):
            freed = state.clone()
            self.free_slot(freed, op.handle)
            freed.put_ray(slot.ray, Ray())
            freed.maybe_away = freed.maybe_away - {slot.ray}
            results.append((freed, (OK, op.handle, 0)))
        if not (slot.valid and slot.count == 1 and not maybe):
            refused = state
            if maybe and slot.count == 0:
                refused = state.clone()
                self.drop_own_pin(refused, op.handle)
            results.append((refused, (ERROR, op.handle, 0)))
        return results

    def do_config(self, state, op):
        if op.port != SHADER:
            return [(state, (ERROR, op.handle, 0))]
        results = []
        touches = config_touches_spill(op.data)
        if config_value_refused(op.data):
            return [(state, (ERROR, op.handle, state.m.config.word()))]

        status, config = apply_config(state.m.config, op.data, False)
        if not (touches and self.definitely_away(state)):
            accepted = state.clone()
            was_enabled = accepted.m.config.enable
            accepted.m.config = config
            if touches:
                # nothing was away, so a ray shown spilled must have been lost,
                # and parked rays stay in their slots unless spilling goes on
                for ray, entry in enumerate(accepted.m.rays):
                    if entry.state == RAY_SPILLED:
                        accepted.put_ray(ray, Ray(RAY_LOST, 0))
                        accepted.lost_used += 1
                if not config.enable:
                    accepted.maybe_away = frozenset()
            if config.enable and not was_enabled:
                parked = {slot.ray for slot in accepted.m.slots if slot.valid and slot.count == 0}
                accepted.maybe_away = accepted.maybe_away | parked
            results.append((accepted, (OK, op.handle, config.word())))
        if touches and self.possibly_away(state):
            results.append((state, (ERROR, op.handle, state.m.config.word())))
        return results

    def do_activate(self, state, op, actual):
        ray = op.ray
        entry = state.m.rays[ray]
        results = []
        want_status = None if actual is None else actual[0]
        want_handle = None if actual is None else actual[1]

        def answer(status, handle=0):
            return (status, handle if status == OK else 0, ray)

        def refill_into(base, handle, words):
            refilled = base.clone()
            if refilled.m.rays[ray].state == RAY_RESIDENT:
                self.evict(refilled, refilled.m.rays[ray].handle)
            refilled.put_line(ray, None)
            self.claim(refilled, handle, ray, words)
            refilled.own_pin = dict(refilled.own_pin)
            refilled.own_pin[handle] = self.now + self.own_pin_window
            return refilled

        if ray in state.lost_after and op.req <= state.lost_after[ray] and want_status in (None, LOST):
            results.append((state, answer(LOST)))
        if ray in state.error_after and op.req <= state.error_after[ray] \
                and want_status in (None, ERROR):
            results.append((state, answer(ERROR)))

        if entry.state == RAY_LOST:
            freed = state.clone()
            freed.put_ray(ray, Ray())
            freed.lost_after[ray] = self.now
            results.append((freed, answer(LOST)))
            return results

        if entry.state == RAY_FREE:
            if want_status == OK and want_handle is not None and self.may_claim(state, want_handle):
                claimed = state.clone()
                self.claim(claimed, want_handle, ray, (None, None, None, None))
                if self.may_have_waited(state, op):
                    claimed.own_pin = dict(claimed.own_pin)
                    claimed.own_pin[want_handle] = self.now + self.own_pin_window
                results.append((claimed, answer(OK, want_handle)))
            if want_status in (None, RETRY) and self.retry_allowed(state, op):
                results.append((state, answer(RETRY)))
            return results

        away = entry.state == RAY_SPILLED
        if entry.state == RAY_RESIDENT:
            handle = entry.handle
            slot = state.m.slots[handle]
            maybe_own = self.own_pin_maybe(state, handle)
            parked_away = slot.count == 0 and ray in state.maybe_away
            if want_status in (None, OK) and want_handle in (None, handle):
                if slot.count < PIN_MAX:
                    pinned = state.clone()
                    self.set_count(pinned, handle, slot.count + 1)
                    pinned.maybe_away = pinned.maybe_away - {ray}
                    if parked_away:
                        pinned.own_pin = dict(pinned.own_pin)
                        pinned.own_pin[handle] = self.now + self.own_pin_window
                    results.append((pinned, answer(OK, handle)))
            if want_status in (None, RETRY):
                if slot.count >= PIN_MAX or (maybe_own and slot.count + 1 >= PIN_MAX):
                    results.append((state, answer(RETRY)))
                elif parked_away and actual is not None and self.retry_allowed(state, op):
                    results.append((state, answer(RETRY)))
            if not parked_away or actual is None:
                return results
            away = True
            words = slot.words
        else:
            words = state.m.l2.get(ray, (None, None, None, None))

        if not away:
            return results

        if want_status == OK and want_handle is not None:
            own = state.m.rays[ray].state == RAY_RESIDENT and state.m.rays[ray].handle == want_handle
            if not own and self.may_claim(state, want_handle):
                results.append((refill_into(state, want_handle, words), answer(OK, want_handle)))
        if want_status == RETRY and entry.state != RAY_RESIDENT and self.retry_allowed(state, op):
            results.append((state, answer(RETRY)))
        if want_status == LOST and state.lost_used < self.lost_total:
            lost = state.clone()
            if lost.m.rays[ray].state == RAY_RESIDENT:
                self.free_slot(lost, lost.m.rays[ray].handle)
            lost.put_ray(ray, Ray())
            lost.put_line(ray, None)
            lost.maybe_away = lost.maybe_away - {ray}
            lost.lost_used += 1
            lost.lost_after[ray] = self.now
            results.append((lost, answer(LOST)))
        if want_status == ERROR and state.error_used < self.error_total:
            refused = state.clone()
            if refused.m.rays[ray].state == RAY_RESIDENT:
                self.evict(refused, refused.m.rays[ray].handle)
            refused.error_used += 1
            refused.error_after[ray] = self.now
            results.append((refused, answer(ERROR)))
        return results

    # early effects of requests that are still waiting for their response

    def early_candidates(self, state, op, handle):
        """Requests that may have taken effect before op, each with the
        response it is then known to get (None: any that the model allows)."""
        candidates = []
        claimable = op.op in (READ, WRITE, DEACTIVATE, RELEASE) and self.may_claim(state, op.handle)
        for other in self.pending.values():
            if other is op or other.id in state.applied or other.req >= self.now:
                continue
            if other.op != ACTIVATE and op.op != ACTIVATE and other.port == op.port:
                continue
            if other.op == ACTIVATE:
                entry = state.m.rays[other.ray]
                resident = entry.state == RAY_RESIDENT
                if resident and state.m.slots[entry.handle].count > 0:
                    if self.conflict(state, op, other, handle):
                        candidates.append((other, None))
                elif op.op in (READ, WRITE, DEACTIVATE, RELEASE) and (
                        claimable or (resident and entry.handle == op.handle)):
                    # an allocation that the trace has not answered yet may
                    # already hold the slot that op names
                    candidates.append((other, (OK, op.handle, other.ray)))
                continue
            if self.conflict(state, op, other, handle):
                candidates.append((other, None))
        candidates.sort(key=lambda item: item[0].id)
        return candidates[:MAX_EARLY]

    def chain(self, state, other):
        # an in-order request takes effect after every earlier one of its port
        # on its slot, so those come along when it is placed early
        if other.op == ACTIVATE:
            return [other]
        earlier = [before for before in self.pending.values()
                   if before.port == other.port and before.id < other.id and before.op != ACTIVATE
                   and before.handle == other.handle and before.id not in state.applied]
        earlier.sort(key=lambda before: before.id)
        return earlier + [other]

    def settle(self, state, op, actual):
        handle = actual[1] if op.op == ACTIVATE and actual[0] == OK else None
        results = []
        candidates = self.early_candidates(state, op, handle)

        def extend(current, chosen):
            for current_state, result in self.outcomes(current, op, actual):
                if self.matches(result, actual):
                    results.append(current_state)
            for other, guess in candidates:
                if other in chosen or other.id in current.applied:
                    continue
                placed = [current]
                for step in self.chain(current, other):
                    following = []
                    for base in placed:
                        for next_state, predicted in self.outcomes(base, step, guess):
                            if guess is not None and not self.matches(predicted, guess):
                                continue
                            next_state = next_state.clone()
                            next_state.applied[step.id] = predicted
                            following.append(next_state)
                    placed = following
                for next_state in placed:
                    extend(next_state, chosen + [other])

        extend(state, [])
        return results

    @staticmethod
    def matches(result, actual):
        status, handle, data = result
        if status != actual[0] or handle != actual[1]:
            return False
        return data is ANY or data == actual[2]

    def unique(self, states):
        kept = []
        for state in states:
            if not any(state is other or state.same(other) for other in kept):
                kept.append(state)
        if len(kept) > self.max_states:
            self.truncated += 1
            kept = kept[:self.max_states]
        return kept

    # trace events

    def request(self, cycle, fields):
        op = Op(self.next_id, fields["port"], fields["op"], fields["handle"], fields["word"],
                fields["data"], cycle, fields["line"])
        self.next_id += 1
        self.pending[op.id] = op
        if op.op == ACTIVATE:
            self.activates.append(op)
            self.waiting.setdefault((op.port, op.ray), []).append(op)
        else:
            self.in_order[op.port].append(op)

    def response(self, cycle, fields):
        port = fields["port"]
        actual_op = fields["op"]
        actual = (fields["status"], fields["handle"], fields["data"])
        if actual_op == ACTIVATE:
            ray = fields["data"] & RAY_MASK
            queue = self.waiting.get((port, ray))
            op = queue.pop(0) if queue else None
            if op is None:
                self.fail(cycle, "%s ACTIVATE response for ray %d with no ACTIVATE outstanding"
                          % (PORTS[port], ray))
                return
        else:
            queue = self.in_order[port]
            if not queue:
                self.fail(cycle, "%s response op=%d with no request outstanding"
                          % (PORTS[port], actual_op))
                return
            op = queue.pop(0)

        op.rsp = cycle
        del self.pending[op.id]
        problems = self.format_problems(op, fields)
        if op.op == ACTIVATE:
            actual = (fields["status"], fields["handle"], fields["data"] & RAY_MASK)
        elif op.op not in (READ, WRITE, DEACTIVATE, RELEASE, ACTIVATE):
            actual = (fields["status"], op.handle, fields["data"])

        survivors = []
        for state in self.states:
            if op.id in state.applied:
                if self.matches(state.applied[op.id], actual):
                    kept = state.clone()
                    del kept.applied[op.id]
                    survivors.append(kept)
                continue
            survivors.extend(self.settle(state, op, actual))

        if survivors and not problems:
            self.passed += 1
            self.states = self.unique(survivors)
        else:
            if not survivors:
                problems.append(self.expectation(op, actual))
            self.fail(cycle, "%s: %s" % (op.describe(), "; ".join(problems)))
            self.states = self.unique(survivors) if survivors else [self.force(op, actual)]
        self.prune()

    def format_problems(self, op, fields):
        problems = []
        if fields["op"] != op.op:
            problems.append("rsp_op %d, request op %d" % (fields["op"], op.op))
        if op.op == ACTIVATE:
            if fields["data"] >> 11:
                problems.append("rsp_data above bit 10 is %x" % (fields["data"] >> 11))
            if fields["status"] != OK and fields["handle"] != 0:
                problems.append("handle %03x with status %s"
                                % (fields["handle"], STATUS_NAMES[fields["status"]]))
        elif op.op in (READ, WRITE, DEACTIVATE, RELEASE):
            if fields["handle"] != op.handle:
                problems.append("rsp_handle %03x, request handle %03x" % (fields["handle"], op.handle))
        elif fields["handle"] not in (op.handle, 0):
            problems.append("rsp_handle %03x, request handle %03x" % (fields["handle"], op.handle))
        return problems

    def expectation(self, op, actual):
        allowed = set()
        tries = [actual]
        if op.op == ACTIVATE:
            tries = [(status, actual[1] if status == OK else 0, actual[2])
                     for status in (OK, RETRY, ERROR, LOST)]
        for state in self.states:
            for _, result in [item for attempt in tries
                              for item in self.outcomes(state, op, attempt)]:
                status, handle, data = result
                allowed.add("%s handle=%03x data=%s" % (STATUS_NAMES[status], handle,
                                                        "any" if data is ANY else "%x" % data))
        got = "%s handle=%03x data=%x" % (STATUS_NAMES.get(actual[0], str(actual[0])), actual[1],
                                          actual[2])
        return "got %s, allowed %s" % (got, " or ".join(sorted(allowed)) or "nothing")

    def force(self, op, actual):
        """Take the response as the truth to go on checking after a failure."""
        state = self.states[0].clone()
        state.applied.pop(op.id, None)
        status, handle, data = actual
        if op.op == ACTIVATE:
            ray = op.ray
            entry = state.m.rays[ray]
            if status == OK and 0 <= handle < len(state.m.slots):
                if entry.state == RAY_RESIDENT and entry.handle == handle:
                    slot = state.m.slots[handle]
                    self.set_count(state, handle, min(slot.count + 1, PIN_MAX))
                else:
                    words = state.m.l2.get(ray, (None, None, None, None))
                    if entry.state == RAY_RESIDENT:
                        words = state.m.slots[entry.handle].words
                        self.free_slot(state, entry.handle)
                    if state.m.slots[handle].valid:
                        self.evict(state, handle)
                    self.claim(state, handle, ray, (None, None, None, None) if words is None else words)
            elif status == LOST:
                if entry.state == RAY_RESIDENT:
                    self.free_slot(state, entry.handle)
                state.put_ray(ray, Ray())
            return state
        slot = state.m.slots[op.handle] if op.handle < len(state.m.slots) else None
        if status != OK or slot is None:
            return state
        if op.op == WRITE and slot.valid:
            words = list(slot.words)
            words[op.word] = op.data & WORD_MASK
            state.put_slot(op.handle, slot._replace(words=tuple(words)))
        elif op.op == DEACTIVATE and slot.valid and slot.count > 0:
            self.set_count(state, op.handle, slot.count - 1)
        elif op.op == RELEASE and slot.valid:
            state.put_ray(slot.ray, Ray())
            self.free_slot(state, op.handle)
        elif op.op == CONFIG:
            state.m.config = apply_config(state.m.config, op.data, False)[1]
        return state

    def prune(self):
        if not self.pending:
            self.activates = [op for op in self.activates if op.rsp >= self.now - MERGE_SLACK]
            return
        if len(self.activates) < 1024:
            return
        oldest = min(op.req for op in self.pending.values())
        self.activates = [op for op in self.activates
                          if op.rsp is None or op.rsp >= oldest - MERGE_SLACK]

    def write_response(self, cycle, fields):
        axi_id = fields["id"]
        if axi_id < SPILL_ID_BASE:
            self.fail(cycle, "write response with refill ID %d" % axi_id)
            return
        if axi_failed(fields["resp"]):
            count = self.write_failures.get(axi_id, 0) + 1
            if count == SPILL_ATTEMPTS:
                self.lost_total += 1
                count = 0
            self.write_failures[axi_id] = count
        else:
            self.write_failures[axi_id] = 0

    def read_response(self, cycle, fields):
        axi_id = fields["id"]
        if axi_id >= SPILL_ID_BASE:
            self.fail(cycle, "read data with spill ID %d" % axi_id)
            return
        if axi_failed(fields["resp"]):
            self.read_error[axi_id] = True
        if fields["last"]:
            if self.read_error.get(axi_id):
                self.error_total += 1
            self.read_error[axi_id] = False

    def quiesce(self, cycle, fields):
        self.quiesce_seen = True
        if fields["high"] and self.quiesce_since is None:
            self.quiesce_since = cycle
        elif not fields["high"] and self.quiesce_since is not None:
            self.quiesce_intervals.append((self.quiesce_since, cycle))
            self.quiesce_since = None

    def run(self, lines):
        events = []
        for number, text in enumerate(lines, 1):
            stripped = text.strip()
            if not stripped.startswith("TRACE"):
                continue
            parsed = parse_line(stripped, number)
            if parsed is None:
                self.failed += 1
                self.messages.append("FAIL line %d: cannot parse %r" % (number, stripped))
                continue
            events.append(parsed)
        events.sort(key=lambda event: (event[0], LINE_ORDER[event[1]]))

        for cycle, kind, fields in events:
            self.now = cycle
            for state in self.states:
                state.m.cycle = cycle
            if kind == "REQ":
                self.request(cycle, fields)
            elif kind == "RSP":
                self.response(cycle, fields)
            elif kind == "B":
                self.write_response(cycle, fields)
            elif kind == "R":
                self.read_response(cycle, fields)
            elif kind == "QUIESCE":
                self.quiesce(cycle, fields)
            elif fields["domain"] == "core":
                self.reset(cycle)
        return self.failed == 0


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Check the responses in a testbench log against the reference model.")
    parser.add_argument("log", help="testbench log with TRACE lines, or - for standard input")
    parser.add_argument("--own-pin-window", type=int, default=64,
                        help="cycles after a refill's answer during which the activation unit "
                             "may still hold its own pin (default 64)")
    parser.add_argument("--quiesce", choices=("low", "unknown"), default="low",
                        help="quiesce_req when the log has no QUIESCE lines (default low)")
    parser.add_argument("--max-states", type=int, default=32)
    parser.add_argument("--require-drain", action="store_true",
                        help="fail when a request has no response at the end of the log")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args(argv)

    if args.log == "-":
        lines = sys.stdin.read().splitlines()
    else:
        with open(args.log) as handle:
            lines = handle.read().splitlines()

    checker = Checker(args.own_pin_window, args.quiesce, args.max_states, args.verbose)
    checker.run(lines)
    if checker.pending:
        text = "%d requests have no response at the end of the log" % len(checker.pending)
        if args.require_drain:
            checker.failed += 1
            checker.messages.append("FAIL " + text)
        else:
            checker.messages.append("note: " + text)
    if checker.truncated:
        checker.messages.append("note: the search kept only %d explanations at %d responses"
                                % (args.max_states, checker.truncated))
    for message in checker.messages:
        print(message)
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 0 if checker.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
