from typing import NamedTuple, Optional

BANKS = 4
SLOTS = 256
HANDLES = BANKS * SLOTS
WORDS = 4
RAYS = 2048
PIN_MAX = 7
MERGE_ENTRIES = 32
MERGE_WAITERS = 6
SPILL_LINES = 32
SPILL_ATTEMPTS = 4
REFILL_ID_BASE = 0
SPILL_ID_BASE = 32

WORD_MASK = (1 << 128) - 1
RAY_MASK = (1 << 11) - 1

READ = 0
WRITE = 1
ACTIVATE = 2
DEACTIVATE = 3
RELEASE = 4
CONFIG = 5

OK = 0
RETRY = 1
ERROR = 2
LOST = 3

GRANT = 0
FULL = 1
SPILLING = 2
GONE = 3

RAY_FREE = 0
RAY_RESIDENT = 1
RAY_SPILLING = 2
RAY_SPILLED = 3
RAY_REFILLING = 4
RAY_LOST = 5

AXI_OKAY = 0
AXI_EXOKAY = 1
AXI_SLVERR = 2
AXI_DECERR = 3

OP_NAMES = {READ: "READ", WRITE: "WRITE", ACTIVATE: "ACTIVATE", DEACTIVATE: "DEACTIVATE",
            RELEASE: "RELEASE", CONFIG: "CONFIG", 6: "RESERVED6", 7: "RESERVED7"}
STATUS_NAMES = {OK: "OK", RETRY: "RETRY", ERROR: "ERROR", LOST: "LOST"}

# configuration word fields
CFG_BASE_MASK = (1 << 40) - 1
CFG_BASE_ALIGN = ~0x3F & CFG_BASE_MASK
CFG_MASK_BASE = 1 << 0
CFG_MASK_CACHE = 1 << 1
CFG_MASK_PROT = 1 << 2
CFG_MASK_QOS = 1 << 3
CFG_MASK_LOW_WATER = 1 << 4
CFG_MASK_ENABLE = 1 << 5
CFG_MASK_MAX_WRITES = 1 << 6
CFG_MASK_MAX_READS = 1 << 7

# outstanding AXI limits, largest values and reset values
MAX_WRITES = 56
MAX_READS = 32


def bank_of(handle):
    return handle >> 8


def axi_failed(resp):
    return resp in (AXI_SLVERR, AXI_DECERR)


class Slot(NamedTuple):
    valid: bool = False
    ray: int = 0
    count: int = 0
    busy: bool = False
    ref: bool = False
    words: tuple = (None, None, None, None)
    since: int = 0


class Ray(NamedTuple):
    state: int = RAY_FREE
    handle: int = 0


class Response(NamedTuple):
    op: int
    status: int
    handle: int
    data: Optional[int]


class Config(NamedTuple):
    base: int = 0
    cache: int = 0b0011
    prot: int = 0
    qos: int = 0
    low_water: int = 4
    enable: bool = False
    max_writes: int = MAX_WRITES
    max_reads: int = MAX_READS

    def word(self):
        return (self.base
                | self.cache << 40
                | self.prot << 44
                | self.qos << 48
                | self.low_water << 52
                | int(self.enable) << 60
                | self.max_writes << 72
                | self.max_reads << 80)


def decode_config(data):
    return {
        "base": data & CFG_BASE_ALIGN,
        "cache": (data >> 40) & 0xF,
        "prot": (data >> 44) & 0x7,
        "qos": (data >> 48) & 0xF,
        "low_water": (data >> 52) & 0xFF,
        "enable": bool((data >> 60) & 1),
        "mask": (data >> 64) & 0xFF,
        "max_writes": (data >> 72) & 0x3F,
        "max_reads": (data >> 80) & 0x3F,
    }


def config_value_refused(data):
    """True when the packet writes a value that is never accepted: a low-water mark of 0, or a
    limit of 0 or above its largest value."""
    fields = decode_config(data)
    mask = fields["mask"]
    if mask & CFG_MASK_LOW_WATER and fields["low_water"] == 0:
        return True
    if mask & CFG_MASK_MAX_WRITES and not 1 <= fields["max_writes"] <= MAX_WRITES:
        return True
    return bool(mask & CFG_MASK_MAX_READS and not 1 <= fields["max_reads"] <= MAX_READS)


def config_touches_spill(data):
    """True when the packet writes the base, or writes enable with 0."""
    fields = decode_config(data)
    mask = fields["mask"]
    return bool(mask & CFG_MASK_BASE) or bool(mask & CFG_MASK_ENABLE and not fields["enable"])


def apply_config(config, data, away):
    """Result of one CONFIG packet: (status, new configuration).

    away tells whether any ray is spilling, spilled or refilling.
    """
    fields = decode_config(data)
    mask = fields["mask"]
    if config_value_refused(data):
        return ERROR, config
    if away and config_touches_spill(data):
        return ERROR, config
    updates = {}
    if mask & CFG_MASK_BASE:
        updates["base"] = fields["base"]
    if mask & CFG_MASK_CACHE:
        updates["cache"] = fields["cache"]
    if mask & CFG_MASK_PROT:
        updates["prot"] = fields["prot"]
    if mask & CFG_MASK_QOS:
        updates["qos"] = fields["qos"]
    if mask & CFG_MASK_LOW_WATER:
        updates["low_water"] = fields["low_water"]
    if mask & CFG_MASK_ENABLE:
        updates["enable"] = fields["enable"]
    if mask & CFG_MASK_MAX_WRITES:
        updates["max_writes"] = fields["max_writes"]
    if mask & CFG_MASK_MAX_READS:
        updates["max_reads"] = fields["max_reads"]
    return OK, config._replace(**updates)


class Entry:
    """One refill-merge entry."""

    def __init__(self, ray, phase):
        self.ray = ray
        self.phase = phase
        self.waiters = []
        self.slot = None

    def copy(self):
        entry = Entry(self.ray, self.phase)
        entry.waiters = list(self.waiters)
        entry.slot = self.slot
        return entry


class SpillLine:

    def __init__(self, ray, words, address):
        self.ray = ray
        self.words = words
        self.address = address
        self.failures = 0


class RpcModel:
    """Transaction-level model of the cache as the specification states it.

    Port operations return their response at once, except an ACTIVATE that
    has to wait. Its answer is appended to answers as (port, tag, Response)
    when the internal events that the caller drives (sweep, spill grant,
    write response, read response) complete it.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.slots = [Slot()] * HANDLES
        self.rays = [Ray()] * RAYS
        self.l2 = {}
        self.config = Config()
        self.hands = [0] * BANKS
        self.staged = [None] * BANKS
        self.entries = {}
        self.spill_lines = {}
        self.answers = []
        self.axi_reads = []
        self.quiesce = False
        self.cycle = 0

    def copy(self):
        other = RpcModel.__new__(RpcModel)
        other.slots = list(self.slots)
        other.rays = list(self.rays)
        other.l2 = dict(self.l2)
        other.config = self.config
        other.hands = list(self.hands)
        other.staged = list(self.staged)
        other.entries = {index: entry.copy() for index, entry in self.entries.items()}
        other.spill_lines = dict(self.spill_lines)
        other.answers = list(self.answers)
        other.axi_reads = list(self.axi_reads)
        other.quiesce = self.quiesce
        other.cycle = self.cycle
        return other

    # slot helpers

    def usable(self, handle):
        slot = self.slots[handle]
        return slot.valid and not slot.busy and slot.count > 0

    def free_handles(self, bank=None):
        banks = range(BANKS) if bank is None else [bank]
        return [b * SLOTS + s for b in banks for s in range(SLOTS)
                if not self.slots[b * SLOTS + s].valid]

    def free_count(self, bank):
        base = bank * SLOTS
        return sum(1 for s in range(SLOTS) if not self.slots[base + s].valid)

    def claim(self, handle, ray, refill=False, words=(None, None, None, None)):
        slot = self.slots[handle]
        assert not slot.valid, "claim of a valid slot"
        self.slots[handle] = Slot(valid=True, ray=ray, count=1, busy=refill, ref=True,
                                  words=tuple(words), since=self.cycle)
        self.rays[ray] = Ray(RAY_REFILLING if refill else RAY_RESIDENT, handle)

    def free(self, handle):
        self.slots[handle] = Slot(since=self.cycle)

    def set_count(self, handle, count):
        self.slots[handle] = self.slots[handle]._replace(count=count, since=self.cycle)

    def offer(self):
        """The slot that allocation takes: the bank with the most free slots, lowest slot first."""
        best = None
        for bank in range(BANKS):
            free = self.free_handles(bank)
            if free and (best is None or len(free) > best[0]):
                best = (len(free), free[0])
        return None if best is None else best[1]

    def away(self):
        return any(ray.state in (RAY_SPILLING, RAY_SPILLED, RAY_REFILLING) for ray in self.rays)

    # in-order operations

    def read(self, handle, word):
        if not self.usable(handle):
            return Response(READ, ERROR, handle, 0)
        slot = self.slots[handle]
        self.slots[handle] = slot._replace(ref=True)
        return Response(READ, OK, handle, slot.words[word])

    def write(self, handle, word, data):
        if not self.usable(handle):
            return Response(WRITE, ERROR, handle, 0)
        slot = self.slots[handle]
        words = list(slot.words)
        words[word] = data & WORD_MASK
        self.slots[handle] = slot._replace(words=tuple(words), ref=True)
        return Response(WRITE, OK, handle, 0)

    def deactivate(self, handle):
        if not self.usable(handle):
            return Response(DEACTIVATE, ERROR, handle, 0)
        self.set_count(handle, self.slots[handle].count - 1)
        return Response(DEACTIVATE, OK, handle, 0)

    def release(self, handle):
        slot = self.slots[handle]
        if not (slot.valid and not slot.busy and slot.count == 1):
            return Response(RELEASE, ERROR, handle, 0)
        self.free(handle)
        self.rays[slot.ray] = Ray()
        self._serve_allocations()
        return Response(RELEASE, OK, handle, 0)

    def configure(self, data, handle=0, shader=True):
        if not shader:
            return Response(CONFIG, ERROR, handle, 0)
        status, self.config = apply_config(self.config, data, self.away())
        return Response(CONFIG, status, handle, self.config.word())

    def request(self, op, handle=0, word=0, data=0, port=0, tag=None):
        if op == READ:
            return self.read(handle, word)
        if op == WRITE:
            return self.write(handle, word, data)
        if op == DEACTIVATE:
            return self.deactivate(handle)
        if op == RELEASE:
            return self.release(handle)
        if op == CONFIG:
            return self.configure(data, handle, shader=(port == 1))
        if op == ACTIVATE:
            return self.activate(data & RAY_MASK, port, tag)
        return Response(op, ERROR, handle, 0)

    # activation

    def pin_code(self, handle, ray):
        slot = self.slots[handle]
        if not slot.valid or slot.ray != ray:
            return GONE
        if slot.busy:
            return SPILLING
        if slot.count >= PIN_MAX:
            return FULL
        return GRANT

    def _answer(self, ray, status, handle=0):
        return Response(ACTIVATE, status, handle if status == OK else 0, ray)

    def _entry_of(self, ray):
        for index, entry in self.entries.items():
            if entry.ray == ray:
                return index
        return None

    def _free_entry_index(self):
        for index in range(MERGE_ENTRIES):
            if index not in self.entries:
                return index
        return None

    def all_sweeps_exhausted(self):
        for bank in range(BANKS):
            if self.staged[bank] is not None:
                return False
            base = bank * SLOTS
            for s in range(SLOTS):
                slot = self.slots[base + s]
                if slot.valid and not slot.busy and slot.count == 0:
                    return False
        return True

    def allocation_refused(self):
        """A waiting allocation is answered RETRY."""
        return not self.config.enable or self.quiesce or self.all_sweeps_exhausted()

    def activate(self, ray, port=0, tag=None):
        state = self.rays[ray]
        if state.state == RAY_LOST:
            self.rays[ray] = Ray()
            return self._answer(ray, LOST)

        index = self._entry_of(ray)
        if index is not None:
            entry = self.entries[index]
            if len(entry.waiters) >= MERGE_WAITERS:
                return self._answer(ray, RETRY)
            entry.waiters.append((port, tag))
            return None

        if state.state == RAY_RESIDENT:
            handle = state.handle
            code = self.pin_code(handle, ray)
            if code == GRANT:
                slot = self.slots[handle]
                self.slots[handle] = slot._replace(count=slot.count + 1, since=self.cycle)
                return self._answer(ray, OK, handle)
            if code == FULL:
                return self._answer(ray, RETRY)
            phase = "spill"
        elif state.state == RAY_SPILLING:
            phase = "spill"
        else:
            phase = "alloc"

        if phase == "alloc" and self.offer() is None and self.allocation_refused():
            return self._answer(ray, RETRY)
        index = self._free_entry_index()
        if index is None:
            return self._answer(ray, RETRY)
        entry = Entry(ray, phase)
        entry.waiters.append((port, tag))
        self.entries[index] = entry
        if phase == "alloc":
            mark = len(self.answers)
            self._allocate(index)
            if len(self.answers) > mark:
                return self.answers.pop(mark)[2]
        return None

    def _allocate(self, index):
        entry = self.entries[index]
        handle = self.offer()
        if handle is None:
            if self.allocation_refused():
                self._finish_all(index, RETRY)
            return
        refill = self.rays[entry.ray].state == RAY_SPILLED
        self.claim(handle, entry.ray, refill=refill)
        entry.slot = handle
        if refill:
            entry.phase = "refill"
            self.axi_reads.append((REFILL_ID_BASE + index, self.config.base + 64 * entry.ray))
        else:
            self._distribute_pins(index)

    def _serve_allocations(self):
        for index in sorted(self.entries):
            entry = self.entries.get(index)
            if entry is not None and entry.phase == "alloc":
                self._allocate(index)

    def _finish_all(self, index, status):
        entry = self.entries.pop(index)
        for port, tag in entry.waiters:
            self.answers.append((port, tag, self._answer(entry.ray, status)))

    def _distribute_pins(self, index):
        # every waiter gets its own pin while the unit's pin from the claim
        # still holds the slot, and the unit's pin goes last
        entry = self.entries.pop(index)
        handle = entry.slot
        granted = []
        for port, tag in entry.waiters:
            if self.pin_code(handle, entry.ray) == GRANT:
                slot = self.slots[handle]
                self.slots[handle] = slot._replace(count=slot.count + 1, since=self.cycle)
                granted.append((port, tag, self._answer(entry.ray, OK, handle)))
            else:
                granted.append((port, tag, self._answer(entry.ray, RETRY)))
        slot = self.slots[handle]
        self.slots[handle] = slot._replace(count=slot.count - 1, since=self.cycle)
        self.answers.extend(granted)

    def waiting_allocation(self):
        return any(entry.phase == "alloc" for entry in self.entries.values())

    def set_quiesce(self, high):
        self.quiesce = high
        if high:
            for index in sorted(self.entries):
                entry = self.entries.get(index)
                if entry is not None and entry.phase == "alloc" and self.offer() is None:
                    self._finish_all(index, RETRY)

    # sweep and spill

    def sweep_runs(self, bank):
        if not self.config.enable or self.staged[bank] is not None:
            return False
        alloc_wait = self.waiting_allocation() and self.offer() is None
        if self.quiesce:
            return alloc_wait
        return self.free_count(bank) < self.config.low_water or alloc_wait

    def sweep(self, bank, force=False):
        """Run the hand until it chooses a victim or has passed every slot twice.

        force runs it whatever the free count, as a test that places the hand does.
        """
        if self.staged[bank] is not None or not (force or self.sweep_runs(bank)):
            return None
        base = bank * SLOTS
        for _ in range(2 * SLOTS):
            handle = base + self.hands[bank]
            self.hands[bank] = (self.hands[bank] + 1) % SLOTS
            slot = self.slots[handle]
            if not slot.valid or slot.busy or slot.count != 0:
                continue
            if slot.ref:
                self.slots[handle] = slot._replace(ref=False)
                continue
            self.slots[handle] = slot._replace(busy=True)
            self.staged[bank] = handle
            return handle
        return None

    def spill_grant(self, bank):
        """The engine takes the staged line; returns its AXI write ID."""
        handle = self.staged[bank]
        if handle is None:
            return None
        line = None
        for index in range(SPILL_LINES):
            if SPILL_ID_BASE + index not in self.spill_lines:
                line = SPILL_ID_BASE + index
                break
        if line is None:
            return None
        slot = self.slots[handle]
        self.staged[bank] = None
        self.spill_lines[line] = SpillLine(slot.ray, slot.words, self.config.base + 64 * slot.ray)
        self.rays[slot.ray] = Ray(RAY_SPILLING, 0)
        self.free(handle)
        self._serve_allocations()
        return line

    def write_response(self, axi_id, resp):
        line = self.spill_lines[axi_id]
        index = self._entry_of(line.ray)
        if not axi_failed(resp):
            del self.spill_lines[axi_id]
            self.l2[line.ray] = line.words
            self.rays[line.ray] = Ray(RAY_SPILLED, 0)
            if index is not None:
                self.entries[index].phase = "alloc"
                self._allocate(index)
            return
        line.failures += 1
        if line.failures < SPILL_ATTEMPTS:
            return
        del self.spill_lines[axi_id]
        self.l2.pop(line.ray, None)
        if index is not None:
            self.rays[line.ray] = Ray()
            self._finish_all(index, LOST)
        else:
            self.rays[line.ray] = Ray(RAY_LOST, 0)
        self._serve_allocations()

    def read_response(self, axi_id, resp):
        """Both beats of a refill burst; resp is the worse of the two."""
        index = axi_id - REFILL_ID_BASE
        entry = self.entries[index]
        self.axi_reads = [read for read in self.axi_reads if read[0] != axi_id]
        if axi_failed(resp):
            self.free(entry.slot)
            self.rays[entry.ray] = Ray(RAY_SPILLED, 0)
            self._finish_all(index, ERROR)
            self._serve_allocations()
            return
        slot = self.slots[entry.slot]
        self.slots[entry.slot] = slot._replace(words=tuple(self.l2[entry.ray]), busy=False)
        self.rays[entry.ray] = Ray(RAY_RESIDENT, entry.slot)
        self._distribute_pins(index)

    def take_answers(self):
        answers = self.answers
        self.answers = []
        return answers
