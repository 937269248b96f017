import heapq
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from rpc_model import (  # noqa: E402
    ACTIVATE, AXI_DECERR, AXI_OKAY, AXI_SLVERR, BANKS, CONFIG, DEACTIVATE, OK, READ, RELEASE,
    WRITE, RpcModel,
)

PORT_NAMES = ("trv", "shd")


class TraceSimulator:
    """Random traffic on both ports through the reference model, printed as a bench trace.

    Every request takes effect in the model at a random cycle between its
    handshake and its response, and spills and refills run with random L2
    latencies and errors, so the trace has the freedom that the RTL has.
    """

    def __init__(self, seed, rays=48, error_rate=0.0, stale_rate=0.0, low_water=255):
        self.random = random.Random(seed)
        self.model = RpcModel()
        self.rays = rays
        self.error_rate = error_rate
        self.stale_rate = stale_rate
        self.low_water = low_water
        self.lines = []
        self.events = []
        self.sequence = 0
        self.held = ({}, {})
        self.stale = set()
        self.busy_cycles = (set(), set())
        self.last_in_order = [0, 0]
        self.last_effect = [0, 0]
        self.outstanding = [0, 0]
        self.spills = {}
        self.refills = set()
        self.configured = False

    def emit(self, cycle, text):
        self.lines.append((cycle, len(self.lines), "TRACE %d %s" % (cycle, text)))

    def schedule(self, cycle, action):
        heapq.heappush(self.events, (cycle, self.sequence, action))
        self.sequence += 1

    def response_cycle(self, port, earliest, in_order):
        cycle = earliest
        if in_order:
            cycle = max(cycle, self.last_in_order[port] + 1)
        while cycle in self.busy_cycles[port]:
            cycle += 1
        self.busy_cycles[port].add(cycle)
        if in_order:
            self.last_in_order[port] = cycle
        return cycle

    def respond(self, cycle, port, response, tag):
        data = response.data
        if data is None:
            data = self.random.getrandbits(128)
        self.emit(cycle, "%s RSP op=%d status=%d handle=%03x data=%032x"
                  % (PORT_NAMES[port], response.op, response.status, response.handle, data))
        self.outstanding[port] -= 1
        if response.op == ACTIVATE and response.status == OK:
            ray = response.data
            self.held[port].setdefault(ray, [response.handle, 0])[1] += 1
            self.held[port][ray][0] = response.handle

    def deliver_answers(self, cycle):
        for port, tag, response in self.model.take_answers():
            at = self.response_cycle(port, cycle + self.random.randint(1, 4), False)
            self.schedule(at, lambda now, port=port, response=response, tag=tag:
                          self.respond(now, port, response, tag))

    def request(self, cycle, port, op, handle=0, word=0, data=0):
        self.emit(cycle, "%s REQ op=%d handle=%03x word=%d data=%032x"
                  % (PORT_NAMES[port], op, handle, word, data))
        self.outstanding[port] += 1
        effect = cycle + self.random.randint(1, 4)
        if op != ACTIVATE:
            effect = max(effect, self.last_effect[port])
            self.last_effect[port] = effect

        def take_effect(now):
            self.model.cycle = now
            response = self.model.request(op, handle, word, data, port=port, tag=cycle)
            if op == ACTIVATE:
                if response is not None:
                    at = self.response_cycle(port, now + self.random.randint(1, 4), False)
                    self.schedule(at, lambda later: self.respond(later, port, response, cycle))
                self.deliver_answers(now)
                return
            at = self.response_cycle(port, now + self.random.randint(1, 5), True)
            self.schedule(at, lambda later: self.respond(later, port, response, cycle))
            self.deliver_answers(now)

        self.schedule(effect, take_effect)

    def choose_request(self, cycle, port):
        rnd = self.random.random()
        held = self.held[port]
        if port == 1 and not self.configured:
            self.configured = True
            data = (0x40_0000_0000 | 3 << 40 | self.low_water << 52 | 1 << 60 | 0x31 << 64)
            self.request(cycle, port, CONFIG, data=data)
            return
        if port == 1 and rnd < 0.02:
            choice = self.random.randrange(4)
            if choice == 0:
                mark = self.random.choice([0, 1, 8, self.low_water])
                data = (mark << 52) | (0x10 << 64)
            elif choice == 1:
                data = (0x40_0000_0000 + (self.random.randrange(16) << 20)) | (0x01 << 64)
            else:
                data = (int(choice == 2) << 60) | (0x20 << 64)
            self.request(cycle, port, CONFIG, data=data)
            return
        if self.stale and self.random.random() < self.stale_rate:
            handle = self.random.choice(sorted(self.stale))
            self.request(cycle, port, self.random.choice([READ, WRITE, DEACTIVATE]), handle,
                         self.random.randrange(4), self.random.getrandbits(128))
            return
        if not held or rnd < 0.25:
            self.request(cycle, port, ACTIVATE, data=self.random.randrange(self.rays))
            return
        ray = self.random.choice(sorted(held))
        handle, pins = held[ray]
        if rnd < 0.55:
            self.request(cycle, port, READ, handle, self.random.randrange(4))
        elif rnd < 0.8:
            self.request(cycle, port, WRITE, handle, self.random.randrange(4),
                         self.random.getrandbits(128))
        elif rnd < 0.95 or pins > 1:
            held[ray][1] -= 1
            if held[ray][1] == 0:
                del held[ray]
                self.stale.add(handle)
            self.request(cycle, port, DEACTIVATE, handle)
        else:
            del held[ray]
            self.stale.add(handle)
            self.request(cycle, port, RELEASE, handle)

    def axi_response(self):
        if self.random.random() < self.error_rate:
            return self.random.choice([AXI_SLVERR, AXI_DECERR])
        return AXI_OKAY

    def internal(self, cycle):
        model = self.model
        model.cycle = cycle
        for bank in range(BANKS):
            if self.random.random() < 0.3:
                model.sweep(bank)
            if model.staged[bank] is not None and self.random.random() < 0.3:
                axi_id = model.spill_grant(bank)
                if axi_id is not None:
                    self.schedule(cycle + self.random.randint(4, 40),
                                  lambda now, axi_id=axi_id: self.write_response(now, axi_id))
        for axi_id, _ in list(model.axi_reads):
            if axi_id not in self.refills:
                self.refills.add(axi_id)
                self.schedule(cycle + self.random.randint(4, 40),
                              lambda now, axi_id=axi_id: self.read_response(now, axi_id))
        self.deliver_answers(cycle)

    def write_response(self, cycle, axi_id):
        resp = self.axi_response()
        self.emit(cycle, "AXI B id=%02x resp=%d" % (axi_id, resp))
        self.model.cycle = cycle
        self.model.write_response(axi_id, resp)
        if axi_id in self.model.spill_lines:
            self.schedule(cycle + self.random.randint(4, 20),
                          lambda now: self.write_response(now, axi_id))
        self.deliver_answers(cycle)

    def read_response(self, cycle, axi_id):
        first = self.axi_response()
        second = self.axi_response()
        self.emit(cycle, "AXI R id=%02x resp=%d last=0" % (axi_id, first))
        self.emit(cycle + 1, "AXI R id=%02x resp=%d last=1" % (axi_id, second))
        self.model.cycle = cycle + 1
        self.refills.discard(axi_id)
        self.model.read_response(axi_id, max(first, second))
        self.deliver_answers(cycle + 1)

    def run(self, cycles):
        self.emit(0, "RESET core")
        for cycle in range(1, cycles + 1):
            while self.events and self.events[0][0] <= cycle:
                _, _, action = heapq.heappop(self.events)
                action(cycle)
            self.internal(cycle)
            if cycle > 10 and cycle < cycles - 200:
                for port in (0, 1):
                    if self.outstanding[port] < 8 and self.random.random() < 0.5:
                        self.choose_request(cycle, port)
        while self.events:
            cycle, _, action = heapq.heappop(self.events)
            action(cycle)
        self.lines.sort()
        return [text for _, _, text in self.lines]
