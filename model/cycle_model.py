import argparse
import random
from dataclasses import dataclass

from texture_cache import FrontEnd, Quad, SETS, WAYS, block_hash, line_index, partial_tag, set_index

L1_QUEUE_ENTRIES = 8
RETRY_ENTRIES = 4
OUTPUT_PLACES = 8
TAG_BUFFER_ENTRIES = 2
HOLD_AGE = 16
PIPELINE_STAGES = 7


@dataclass
class Config:
    line_buffers: int = 4
    wait_entries: int = 32
    l1_latency: int = 24
    decode_latency: int = 3
    sort_entries: int = 64


@dataclass
class Slot:
    kind: str
    quad: Quad = None
    line: int = None
    free: bool = False
    replay: object = None


@dataclass
class Waiter:
    quad: Quad
    line: int
    entered: int
    ready: int = None


@dataclass
class LineBuffer:
    line: int
    address: int
    complete: int
    written: bool = False


@dataclass
class Counters:
    accepted: int = 0
    output: int = 0
    holds: int = 0
    idle_slots: int = 0
    misses: int = 0
    pending: int = 0
    hits: int = 0
    retries: int = 0
    wait_peak: int = 0
    buffer_peak: int = 0


class CycleModel:
    def __init__(self, config, workload, hold_age=HOLD_AGE):
        self.config = config
        self.workload = workload
        self.front = FrontEnd(config.sort_entries)
        self.pipeline = [None] * PIPELINE_STAGES
        self.cycle = 0

        lines = SETS * WAYS
        self.state = ["invalid"] * lines
        self.line_address = [None] * lines
        self.store = [None] * lines
        self.round_robin = [WAYS - 1] * SETS
        self.tag_buffer = [0] * WAYS

        self.waiters = []
        self.retry = []
        self.l1_queue = []
        self.l1_inflight = []
        self.buffers = []
        self.decoder_busy = False
        self.hold_age = hold_age

        self.drain_allow = True
        self.inject_retry = None
        self.offered = None
        self.counters = Counters()

    # cache state

    def lookup(self, address):
        base = line_index(set_index(address), 0)
        for way in range(WAYS):
            line = base + way
            if self.state[line] != "invalid" and self.line_address[line] == address:
                return line
        return None

    def locked_lines(self):
        locked = {waiter.line for waiter in self.waiters}
        for slot in self.pipeline[2:]:
            if slot is None:
                continue
            if slot.line is not None and not slot.free:
                locked.add(slot.line)
            if slot.replay is not None:
                locked.add(slot.replay.line)
        return locked

    def usable_ways(self, set_number, locked):
        ways = []
        for way in range(WAYS):
            line = line_index(set_number, way)
            if line in locked or self.state[line] == "flight":
                continue
            if self.tag_buffer[way] >= TAG_BUFFER_ENTRIES:
                continue
            ways.append(way)
        return ways

    def victim(self, set_number):
        usable = self.usable_ways(set_number, self.locked_lines())
        if not usable:
            return None
        for way in usable:
            if self.state[line_index(set_number, way)] == "invalid":
                return way
        for step in range(1, WAYS + 1):
            way = (self.round_robin[set_number] + step) % WAYS
            if way in usable:
                return way
        return None

    def buffer_for(self, line):
        for buffer in self.buffers:
            if buffer.line == line and buffer.complete <= self.cycle:
                return buffer
        return None

    def data_ready(self, line):
        return self.buffer_for(line) is not None or self.state[line] == "resident"

    # stages

    def pop(self):
        offered = self.workload.next_quad() if self.offered is None else self.offered
        accepted, popped = self.front.edge(offered, drain_allow=self.drain_allow)
        self.offered = None if accepted is not None else offered
        if accepted is not None:
            self.counters.accepted += 1

        if self.inject_retry is not None:
            quad = self.inject_retry
            self.inject_retry = None
            return Slot("retry", quad)
        if popped is None:
            return Slot("empty" if self.drain_allow else "hold", free=True)
        return Slot("lookup", popped)

    def complete_fills(self):
        for buffer in self.buffers:
            if buffer.complete == self.cycle:
                for waiter in self.waiters:
                    if waiter.line == buffer.line and waiter.ready is None:
                        waiter.ready = self.cycle

    def use_free_slot(self, slot):
        port_busy = False
        replay = None
        ready = [waiter for waiter in self.waiters if waiter.ready is not None]
        ready.sort(key=lambda waiter: waiter.ready)
        from_buffer = [waiter for waiter in ready if self.buffer_for(waiter.line) is not None]
        from_store = [waiter for waiter in ready if self.buffer_for(waiter.line) is None]
        unwritten = [b for b in self.buffers if not b.written and b.complete <= self.cycle]

        # a starving line store replay takes the port ahead of the write
        if from_store and (self.cycle - from_store[0].ready >= self.hold_age or not from_buffer and not unwritten):
            replay = from_store[0]
            port_busy = True
        elif from_buffer:
            replay = from_buffer[0]

        if unwritten and not port_busy:
            buffer = min(unwritten, key=lambda b: b.complete)
            self.store[buffer.line] = buffer.address
            self.state[buffer.line] = "resident"
            buffer.written = True
            port_busy = True
        if replay is None and from_store and not port_busy:
            replay = from_store[0]

        if replay is None:
            self.counters.idle_slots += 1
            return
        source = self.buffer_for(replay.line)
        data = source.address if source is not None else self.store[replay.line]
        assert data == replay.quad.address, f"cycle {self.cycle}: line {replay.line} holds the wrong block"
        self.waiters.remove(replay)
        slot.replay = replay
        self.release_buffers()

    def release_buffers(self):
        named = {waiter.line for waiter in self.waiters}
        self.buffers = [b for b in self.buffers if not (b.written and b.line not in named)]

    def stage3(self):
        slot = self.pipeline[3]
        if slot is None:
            return
        if slot.free:
            self.use_free_slot(slot)
            return
        data = self.store[slot.line]
        assert data == slot.quad.address, f"cycle {self.cycle}: hit on line {slot.line} reads the wrong block"

    def stage2(self):
        slot = self.pipeline[2]
        if slot is None or slot.kind in ("empty", "hold"):
            return
        quad = slot.quad
        line = self.lookup(quad.address)
        if line is not None and self.state[line] == "resident":
            slot.line = line
            self.counters.hits += 1
            return

        slot.free = True
        if line is not None:
            self.counters.pending += 1
        else:
            set_number = set_index(quad.address)
            way = self.victim(set_number)
            if way is None:
                self.retry.append(quad)
                self.counters.retries += 1
                return
            line = line_index(set_number, way)
            self.round_robin[set_number] = way
            self.tag_buffer[way] += 1
            self.state[line] = "flight"
            self.line_address[line] = quad.address
            self.l1_queue.append((line, quad.address, self.cycle))
            self.counters.misses += 1

        waiter = Waiter(quad, line, self.cycle)
        if self.data_ready(line):
            waiter.ready = self.cycle
        self.waiters.append(waiter)
        self.counters.wait_peak = max(self.counters.wait_peak, len(self.waiters))

    def drain_tag_buffers(self):
        slot = self.pipeline[1]
        read = set()
        if slot is not None and slot.quad is not None:
            address = slot.quad.address
            set_number = set_index(address)
            for way in range(WAYS):
                line = line_index(set_number, way)
                if self.state[line] != "invalid" and partial_tag(self.line_address[line]) == partial_tag(address):
                    read.add(way)
        for way in range(WAYS):
            if way not in read and self.tag_buffer[way]:
                self.tag_buffer[way] -= 1

    def l1(self):
        if self.l1_queue and self.l1_queue[0][2] < self.cycle:
            line, address, _ = self.l1_queue.pop(0)
            self.l1_inflight.append((self.cycle + self.config.l1_latency, line, address))

    def decoder(self):
        if self.decoder_busy:
            self.decoder_busy = False
            return
        if not self.l1_inflight or self.l1_inflight[0][0] > self.cycle:
            return
        if len(self.buffers) >= self.config.line_buffers:
            written = [b for b in self.buffers if b.written]
            if not written:
                return
            # waiters of a released line replay from the line store instead
            self.buffers.remove(written[0])
        _, line, address = self.l1_inflight.pop(0)
        if self.state[line] != "flight" or self.line_address[line] != address:
            return
        self.buffers.append(LineBuffer(line, address, self.cycle + self.config.decode_latency + 2))
        self.counters.buffer_peak = max(self.counters.buffer_peak, len(self.buffers))
        self.decoder_busy = True

    def output(self):
        slot = self.pipeline[6]
        if slot is None:
            return
        if (slot.quad is not None and not slot.free) or slot.replay is not None:
            self.counters.output += 1

    # drain control for the next cycle, decided from registered state

    def plan_drain(self):
        reserve = 1 + sum(1 for slot in self.pipeline[:2] if slot is not None and slot.quad is not None)
        room = (len(self.waiters) + reserve <= self.config.wait_entries
                and len(self.l1_queue) + reserve <= L1_QUEUE_ENTRIES)

        # texel_ready is held high, so the output queue itself stays empty
        in_flight = sum(1 for slot in self.pipeline[:6] if slot is not None and slot.kind != "empty")
        room &= in_flight + 1 <= OUTPUT_PLACES

        # a retry frees its own entry, so only a pop needs room in the retry buffer
        if room and self.retry:
            locked = self.locked_lines()
            for quad in self.retry:
                if self.usable_ways(set_index(quad.address), locked):
                    self.retry.remove(quad)
                    self.inject_retry = quad
                    self.drain_allow = False
                    self.counters.holds += 1
                    return

        complete = [b.complete for b in self.buffers if not b.written and b.complete <= self.cycle]
        ready = [w.ready for w in self.waiters if w.ready is not None]
        starving = any(self.cycle - time >= self.hold_age for time in complete + ready)
        full = complete and len(self.buffers) >= self.config.line_buffers and not any(b.written for b in self.buffers)

        # one hold already on its way makes the slot that is needed
        coming = any(slot is not None and slot.kind in ("empty", "hold") for slot in self.pipeline[:3])
        if (starving or full) and not coming:
            self.drain_allow = False
            self.counters.holds += 1
            return
        self.drain_allow = room and len(self.retry) + reserve <= RETRY_ENTRIES

    def step(self):
        self.pipeline = [self.pop()] + self.pipeline[:-1]
        self.complete_fills()
        self.output()
        self.stage3()
        self.stage2()
        self.drain_tag_buffers()
        self.l1()
        self.decoder()
        self.plan_drain()
        self.cycle += 1


class Workload:
    # resident blocks sit in 16 sets that never take a new block, so an eviction
    # never turns an intended hit into an extra miss
    HOT_SETS = 16

    def __init__(self, kind, seed=1, batch=64):
        self.kind = kind
        self.random = random.Random(seed)
        self.batch = batch
        self.queue = []
        self.started = False
        self.used = set()
        self.hot_sets = list(range(0, SETS, SETS // self.HOT_SETS))
        self.cold_sets = [s for s in range(SETS) if s not in self.hot_sets]
        self.hot = [self.address(self.random.randrange(16) << 6 | s) for s in self.hot_sets for _ in range(WAYS)]

    def address(self, hash_value):
        while True:
            upper = self.random.getrandbits(21) << 10
            low = hash_value ^ ((upper >> 10) & 0x3FF) ^ ((upper >> 20) & 0x3FF) ^ ((upper >> 30) & 1)
            address = upper | low
            if address not in self.used and block_hash(address) == hash_value:
                self.used.add(address)
                return address

    def new_block(self, high_half=None):
        partial = self.random.randrange(16) if high_half is None else self.random.randrange(8) + 8 * high_half
        return self.address(partial << 6 | self.random.choice(self.cold_sets))

    def hot_block(self, high_half=None):
        while True:
            address = self.random.choice(self.hot)
            if high_half is None or (block_hash(address) >> 9) == high_half:
                return address

    def make_batch(self):
        if self.kind == "stress":
            new = [self.new_block(0) for _ in range(self.batch // 2)]
            addresses = new + [self.hot_block(1) for _ in range(self.batch // 2)]
        else:
            counts = [1] * (self.batch // 2)
            if self.kind == "mixed":
                counts = [1 if self.random.random() < 0.5 else self.random.randint(2, 4) for _ in counts]
                while sum(counts) > self.batch:
                    index = self.random.randrange(len(counts))
                    counts[index] = max(1, counts[index] - 1)
            addresses = []
            for count in counts:
                addresses += [self.new_block()] * count
            addresses += [self.hot_block() for _ in range(self.batch - len(addresses))]
        self.random.shuffle(addresses)
        return addresses

    def next_quad(self):
        if not self.queue:
            if self.started:
                addresses = self.make_batch()
            else:
                addresses = list(self.hot)
                self.started = True
            self.queue = [Quad(address, 0) for address in addresses]
            self.queue[-1].end_of_batch = True
        return self.queue.pop(0)


def measure(config, kind, warm_cycles=4096, cycles=8192, seed=1, hold_age=HOLD_AGE):
    model = CycleModel(config, Workload(kind, seed), hold_age)
    for _ in range(warm_cycles):
        model.step()
    start = Counters(**vars(model.counters))
    for _ in range(cycles):
        model.step()
    end = model.counters
    accepted = end.accepted - start.accepted
    output = end.output - start.output
    quads = end.hits + end.misses + end.pending - start.hits - start.misses - start.pending
    return {
        "rate": 1000.0 * min(accepted, output) / cycles,
        "accepted": accepted,
        "output": output,
        "holds": end.holds - start.holds,
        "idle_slots": end.idle_slots - start.idle_slots,
        "new_per_quad": (end.misses - start.misses) / max(1, quads),
        "retries": end.retries - start.retries,
        "wait_peak": end.wait_peak,
        "buffer_peak": end.buffer_peak,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--decode-latency", type=int, default=Config.decode_latency)
    parser.add_argument("--hold-age", type=int, default=HOLD_AGE)
    arguments = parser.parse_args()

    kinds = ("single", "mixed", "stress")
    print(f"quads per 1,000 cycles, lower of in and out, over {arguments.cycles} cycles after 4096")
    print(f"L1 latency 24, decode latency {arguments.decode_latency}, drain hold after {arguments.hold_age} cycles")
    print()
    print(f"{'line buffers':>12} {'wait entries':>12} " + " ".join(f"{kind:>8}" for kind in kinds))
    for wait_entries in (32, 64):
        for line_buffers in (2, 4, 8, 16, 32):
            config = Config(line_buffers, wait_entries, decode_latency=arguments.decode_latency)
            rates = [measure(config, kind, cycles=arguments.cycles, seed=arguments.seed,
                             hold_age=arguments.hold_age)["rate"] for kind in kinds]
            print(f"{line_buffers:>12} {wait_entries:>12} " + " ".join(f"{rate:8.1f}" for rate in rates))


if __name__ == "__main__":
    main()
