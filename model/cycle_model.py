"""Cycle model of the sampler's hit path.

Cycles are clk_core cycles, and cycle 0 is the request handshake. The model is
exact, for the planned pipeline at TAPS = 2 or 4, on:

* the request link: the two-entry skid buffer whose head is the stage 1
  register, req_ready registered from its occupancy, and one entry a cycle;
* stages 2 to 4 as a pipeline that moves whenever the next stage is free,
  and stage 5 as the issue queue head with one entry;
* issue in order, one pass a cycle, on tag hits, on the absence of a beat 0 at
  the fill FIFO head for a slot that the pass needs, and on a pixel credit
  from every partition that it sends to;
* pixel credits (3 a partition) taken at issue and usable again two cycles
  after the row sequencer takes the pixel, which it does in stage 9;
* result credits (6 a partition) taken when the sequencer takes a pixel and
  usable again two cycles after the result is moved into the result register,
  which makes a loop of 16 / TAPS + 13 cycles, 21 at TAPS = 2;
* one row read a cycle at the macros, 16 / TAPS reads a pixel, the output
  register ten cycles after the last read, the spine return register one
  cycle later, and quad assembly into the result register in that cycle;
* result back-pressure through the result register, the result queues and both
  credit loops, with res_ready also held low from the handshake of a request
  entry marked hold until a fill entry marked release is taken;
* descriptor packets, which retire in stage 1 once stages 2 to 4 are empty,
  and table packets, which retire at stage 5 once every issued pixel has
  reported rd_done, seen by the top two cycles after its last row read;
* the invalidate packet, which retires at stage 5 with the marker at the fill
  FIFO head when no slot is busy.

It models these fill effects at the stated cycle granularity, with the arrival
of each beat at the FIFO head only approximated:

* a tap write reaches the macros of all four partitions four cycles after its
  beat leaves the FIFO head (a delay that the specification does not fix),
  and a row read in the same depth half in that cycle waits one cycle;
* a guide beat takes two write cycles on the two banks of its row parity, and
  a cycle in which a pass reads either bank does not count;
* a beat 0 waits while its slot is busy, a tap slot being busy until every
  partition of each pass that reads it has reported rd_done and a guide slot
  for the cycle of issue and the next;
* valid bits change at the end of the cycle that sets or clears them.

It does not model, so its fill and reset timing is an estimate only:

* the exact synchronizer timing of the fill FIFO (a beat becomes visible two
  core edges after the fill edge that writes it, and fill_ready sees reads two
  fill edges late) and the exact phase of clk_fill;
* the prefetch head register: the model frees one of its eight entries at
  the pop, where the RTL frees it at the copy into the head register a
  cycle or more earlier, so its fill_ready is the more cautious;
* when the testbench's fill side sees a req_issued pulse, taken as two core
  cycles after the issue;
* reset, the reset synchronizers and the start-up of req_ready and fill_ready;
* packets to unused addresses, which it retires in stage 1 at once;
* row reads of masked rows, which it counts like every other read.
"""

import random
from collections import deque
from dataclasses import dataclass, field

from sampler_model import (ModelError, ModelHang, Result, Sampler, packet_kind,
                           unpack_packet, unpack_request)

CORE_PERIOD = 1000
FILL_PERIOD = 1250
FIFO_DEPTH = 8
PIXEL_CREDITS = 3
RESULT_CREDITS = 6
ISSUE_TO_PARTITION = 4
READ_TO_RETURN = 11
CREDIT_DELAY = 2
TAP_WRITE_DELAY = 4
STALL_LIMIT = 5000


@dataclass
class Item:
    index: int
    kind: str
    data: int
    passes: list = None
    next_pass: int = 0


@dataclass
class Issued:
    item: object
    request: int
    cycle: int
    pending: set


@dataclass
class Partition:
    queue: deque = field(default_factory=deque)
    current: tuple = None
    reads_done: int = 0
    reads_left: int = 0
    result_credits: int = RESULT_CREDITS


@dataclass
class Timeline:
    request_handshakes: dict
    result_handshakes: dict
    results: list
    issues: list
    fill_accepts: list
    fill_done: int
    cycles: int
    stalls: dict

    def latency(self, index):
        return self.result_handshakes[index] - self.request_handshakes[index]

    def throughput(self, first, last):
        cycles = self.result_handshakes[last] - self.result_handshakes[first]
        return 4 * (last - first) * 1000 // cycles


class CycleModel:
    def __init__(self, taps=2, res_ready=0, seed=1, fill_phase=300):
        if taps not in (2, 4):
            raise ModelError("TAPS must be 2 or 4")
        self.reads = 16 // taps
        self.res_ready = res_ready
        self.random = random.Random(seed)
        self.fill_phase = fill_phase

    def ready_now(self):
        if self.holding:
            return False
        if self.res_ready == 0:
            return True
        return self.random.random() < (0.5 if self.res_ready == 1 else 0.9)

    def run(self, requests, fills, sampler=None, limit=200000):
        self.sampler = sampler or Sampler()
        self.requests = requests
        self.request_count = sum(1 for entry in requests if not entry.config)
        self.fills = fills
        self.events = {}
        self.request_handshakes = {}
        self.result_handshakes = {}
        self.results = []
        self.holding = False
        self.issues = []
        self.fill_accepts = []
        self.stalls = {"tile": 0, "beat zero": 0, "pixel credit": 0, "read after write": 0,
                       "write beside read": 0, "table drain": 0, "invalidate": 0, "busy slot": 0}

        # request side
        self.skid = deque()
        self.req_ready = True
        self.next_request = 0
        self.offer_cycle = requests[0].gap if requests else 0
        self.stages = {2: None, 3: None, 4: None, 5: None}
        self.pass_count = 0

        # issue and partitions
        self.pixel_credits = [PIXEL_CREDITS] * 4
        self.partitions = [Partition() for _ in range(4)]
        self.outstanding = [deque() for _ in range(4)]
        self.tap_busy = [0] * 8
        self.guide_reads = {}
        self.guide_busy = {}

        # results
        self.result_queues = [deque() for _ in range(4)]
        self.result_register = None

        # fill side
        self.fifo = deque()
        self.fifo_reads = []
        self.fifo_written = 0
        self.next_fill = 0
        self.port_register = None
        self.fill_ready = True
        self.fill_offer_edge = fills[0].gap if fills else 0
        self.fill_edge = 0
        self.issued_count = 0
        self.read_count = 0
        self.head_writes = 0
        self.guide_closing = False
        self.tap_writes = {}

        cycle = 0
        self.progress = 0
        while not self.finished():
            self.step(cycle)
            if cycle - self.progress > STALL_LIMIT:
                raise ModelHang("cycle model: no progress since cycle %d; %s" % (self.progress, self.state()))
            cycle += 1
            if cycle > limit:
                raise ModelHang("cycle model: run longer than %d cycles" % limit)

        ordered = sorted(self.results, key=lambda result: result.request)
        fill_done = self.fifo_reads[-1] if self.fifo_reads else 0
        return Timeline(self.request_handshakes, self.result_handshakes, ordered, self.issues,
                        self.fill_accepts, fill_done, cycle, self.stalls)

    def finished(self):
        return (len(self.result_handshakes) == self.request_count and self.next_request >= len(self.requests) and not self.skid
                and all(stage is None for stage in self.stages.values())
                and len(self.fifo_reads) == len(self.fills))

    def state(self):
        head = self.stages[5]
        parts = []
        if head is not None and head.kind == "request":
            item = head.passes[head.next_pass]
            blocker = self.sampler.pass_blocker(item)
            parts.append("%s waits (%s, credits %s)" % (item.describe(), blocker, self.pixel_credits))
        elif head is not None:
            parts.append("a %s packet waits at stage 5" % head.kind)
        parts.append("fill entries read %d of %d, offered up to %d"
                     % (len(self.fifo_reads), len(self.fills), self.next_fill))
        return "; ".join(parts)

    def schedule(self, cycle, event):
        self.events.setdefault(cycle, []).append(event)

    # CYCLE

    def step(self, cycle):
        for event in self.events.pop(cycle, []):
            self.deliver(cycle, event)

        self.result_link(cycle)
        for k in range(4):
            self.partition_step(cycle, k)
        blocked = self.beat_zero_block(cycle)
        self.issue_stage(cycle, blocked)
        self.fill_head(cycle)
        self.advance(cycle)
        self.request_port(cycle)
        while self.fill_edge * FILL_PERIOD + self.fill_phase < (cycle + 1) * CORE_PERIOD:
            self.fill_domain(self.fill_edge)
            self.fill_edge += 1

    def deliver(self, cycle, event):
        kind = event[0]
        if kind == "pixel_credit":
            self.pixel_credits[event[1]] += 1
        elif kind == "result_credit":
            self.partitions[event[1]].result_credits += 1
        elif kind == "rd_done":
            record = self.outstanding[event[1]].popleft()
            record.pending.discard(event[1])
            if not record.pending:
                for slot in record.item.tap_slots:
                    self.tap_busy[slot] -= 1
        elif kind == "result":
            self.result_queues[event[1]].append(event[2])
            if len(self.result_queues[event[1]]) > RESULT_CREDITS:
                raise ModelError("partition %d overflows its result queue" % event[1])
        elif kind == "fifo":
            self.fifo.append(event[1])

    # RESULTS

    def result_link(self, cycle):
        if self.result_register is not None and self.ready_now():
            self.result_handshakes[self.result_register.request] = cycle
            self.results.append(self.result_register)
            self.result_register = None
            self.progress = cycle

        if self.result_register is None and all(self.result_queues):
            heads = [queue.popleft() for queue in self.result_queues]
            if len({head[0] for head in heads}) != 1:
                raise ModelError("result queues out of step at cycle %d" % cycle)
            request = heads[0][0]
            _, ident = unpack_request(self.requests[request].data)
            self.result_register = Result(request, ident, tuple(head[1] for head in heads))
            for k in range(4):
                self.schedule(cycle + CREDIT_DELAY, ("result_credit", k))

    # PARTITIONS

    def partition_step(self, cycle, k):
        partition = self.partitions[k]

        # row read
        if partition.reads_left:
            pixel = partition.current
            row = partition.reads_done * 4 // self.reads
            half = ((pixel[1].origin_y + row) >> 4) & 1
            writes = self.tap_writes.get(cycle, ())
            if half in writes:
                self.stalls["read after write"] += 1
            else:
                if writes:
                    self.stalls["write beside read"] += 1
                partition.reads_done += 1
                partition.reads_left -= 1
                if not partition.reads_left:
                    self.schedule(cycle + CREDIT_DELAY, ("rd_done", k))
                    self.schedule(cycle + READ_TO_RETURN, ("result", k, (pixel[0], pixel[2])))

        # sequencer start
        if partition.reads_left == 0 and partition.queue and partition.queue[0][0] <= cycle:
            if partition.result_credits:
                _, request, setup, rgb = partition.queue.popleft()
                partition.result_credits -= 1
                partition.current = (request, setup, rgb)
                partition.reads_done = 0
                partition.reads_left = self.reads
                self.schedule(cycle + CREDIT_DELAY, ("pixel_credit", k))

    # ISSUE

    def beat_zero_block(self, cycle):
        if not self.fifo or self.head_writes:
            return None
        entry = self.fills[self.fifo[0]]
        if entry.flush or entry.beat != 0:
            return None
        return ("guide" if entry.guide else "tap", self.sampler.beat_target(entry)[1])

    def issue_stage(self, cycle, blocked):
        head = self.stages[5]
        if head is None:
            return

        if head.kind == "table":
            if any(self.outstanding):
                self.stalls["table drain"] += 1
                return
            self.sampler.write_register(*unpack_packet(head.data))
            self.stages[5] = None
            self.progress = cycle
            return

        if head.kind == "invalidate":
            marker = self.fifo and self.fills[self.fifo[0]].flush and not self.head_writes
            busy = any(self.tap_busy) or cycle - 1 in self.guide_busy
            if not marker or busy:
                self.stalls["invalidate"] += 1
                return
            self.sampler.invalidate()
            self.fifo_reads.append(cycle)
            self.fifo.popleft()
            self.stages[5] = None
            self.progress = cycle
            return

        item = head.passes[head.next_pass]
        if self.sampler.pass_blocker(item) is not None:
            self.stalls["tile"] += 1
            return
        if blocked and blocked[1] in (item.guide_slots if blocked[0] == "guide" else item.tap_slots):
            self.stalls["beat zero"] += 1
            return
        if not all(self.pixel_credits[k] for k in item.pixels):
            self.stalls["pixel credit"] += 1
            return

        self.sampler.issue(item)
        record = Issued(item, head.index, cycle, set(item.pixels))
        self.issues.append((cycle, item))
        self.progress = cycle
        for slot in item.tap_slots:
            self.tap_busy[slot] += 1
        if item.guide_slots:
            self.guide_busy[cycle] = item.guide_slots
            banks = self.guide_reads.setdefault(cycle + 1, set())
            for setup in item.setups:
                banks.add(2 * (setup.y & 1) + (setup.x & 1))
        for k, setup in zip(item.pixels, item.setups):
            self.pixel_credits[k] -= 1
            self.outstanding[k].append(record)
            self.partitions[k].queue.append((cycle + ISSUE_TO_PARTITION, head.index, setup, item.results[k]))
            if len(self.partitions[k].queue) > PIXEL_CREDITS:
                raise ModelError("partition %d overflows its pixel queue" % k)

        head.next_pass += 1
        if head.next_pass == len(head.passes):
            self.stages[5] = None

    # FILL FIFO HEAD

    def fill_head(self, cycle):
        if not self.fifo:
            return
        entry = self.fills[self.fifo[0]]
        if entry.flush:
            return

        if entry.guide and self.head_writes:
            rows = {2 * (entry.beat & 1), 2 * (entry.beat & 1) + 1}
            if rows & self.guide_reads.get(cycle, set()):
                return
            self.head_writes -= 1
            if self.head_writes:
                return
            if entry.beat == 31 and self.guide_closing:
                self.sampler.guides.valid[self.sampler.beat_target(entry)[1]] = True
            self.pop_fill(cycle)
            return

        cache, slot = self.sampler.beat_target(entry)
        if entry.beat == 0:
            if (slot in self.guide_busy.get(cycle - 1, ())) if entry.guide else self.tap_busy[slot]:
                self.stalls["busy slot"] += 1
                return

        outcome = self.sampler.apply_beat(entry, close=not entry.guide)
        if outcome == "dropped":
            self.pop_fill(cycle)
            return
        if entry.guide:
            self.guide_closing = outcome == "closed"
            self.head_writes = 2
            self.fill_head(cycle)
            return
        self.tap_writes.setdefault(cycle + TAP_WRITE_DELAY, set()).add(entry.tile_y & 1)
        self.pop_fill(cycle)

    def pop_fill(self, cycle):
        self.fifo.popleft()
        self.fifo_reads.append(cycle)
        self.progress = cycle

    # REQUEST PIPELINE

    def advance(self, cycle):
        pipe_empty = all(self.stages[n] is None for n in (2, 3, 4))
        for n in (5, 4, 3):
            if self.stages[n] is None:
                self.stages[n] = self.stages[n - 1]
                self.stages[n - 1] = None

        if not self.skid:
            return
        head = self.skid[0]
        if head.kind in ("descriptor", "ignored"):
            if head.kind == "ignored" or pipe_empty:
                self.sampler.write_register(*unpack_packet(head.data))
                self.skid.popleft()
                self.progress = cycle
            return
        if self.stages[2] is None:
            if head.kind == "request":
                head.passes = self.sampler.plan_request(head.index, head.data, self.pass_count)
                self.pass_count += len(head.passes)
            self.stages[2] = self.skid.popleft()

    def request_port(self, cycle):
        if self.next_request < len(self.requests) and cycle >= self.offer_cycle and self.req_ready:
            entry = self.requests[self.next_request]
            if entry.config:
                kind = packet_kind(unpack_packet(entry.data)[0])
            else:
                kind = "request"
            self.skid.append(Item(self.next_request, kind, entry.data))
            self.request_handshakes[self.next_request] = cycle
            self.holding = self.holding or entry.hold
            self.progress = cycle
            self.next_request += 1
            if self.next_request < len(self.requests):
                self.offer_cycle = cycle + 1 + self.requests[self.next_request].gap
        self.req_ready = len(self.skid) < 2

    # FILL DOMAIN

    def issued_seen(self, time):
        while self.issued_count < len(self.issues) and (self.issues[self.issued_count][0] + 2) * CORE_PERIOD <= time:
            self.issued_count += 1
        return self.issued_count

    def reads_seen(self, time):
        reads = self.fifo_reads
        while self.read_count < len(reads) and (reads[self.read_count] + 1) * CORE_PERIOD + 2 * FILL_PERIOD <= time:
            self.read_count += 1
        return self.read_count

    def fill_domain(self, edge):
        time = edge * FILL_PERIOD + self.fill_phase

        # FIFO write
        if self.port_register is not None:
            first_core_edge = time // CORE_PERIOD + 1
            self.schedule(first_core_edge + 1, ("fifo", self.port_register))
            self.fifo_written += 1
            self.port_register = None

        # port register
        if self.fill_ready and self.next_fill < len(self.fills) and edge >= self.fill_offer_edge:
            entry = self.fills[self.next_fill]
            if self.issued_seen(time) >= entry.after_issued:
                self.port_register = self.next_fill
                self.fill_accepts.append(edge)
                self.holding = self.holding and not entry.release
                self.progress = time // CORE_PERIOD
                self.next_fill += 1
                if self.next_fill < len(self.fills):
                    self.fill_offer_edge = edge + 1 + self.fills[self.next_fill].gap

        # registered ready
        occupancy = self.fifo_written - self.reads_seen(time) + (self.port_register is not None)
        self.fill_ready = occupancy < FIFO_DEPTH
