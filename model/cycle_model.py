import argparse
import random
from dataclasses import dataclass

from texture_cache import FrontEnd, Quad, SETS, WAYS, block_hash, line_index, partial_tag, set_index

L1_QUEUE_ENTRIES = 8
RETRY_ENTRIES = 4
OUTPUT_PLACES = 8
TAG_BUFFER_ENTRIES = 2
HOLD_AGE = 128
STORE_WAIT = 32
PIPELINE_STAGES = 7


@dataclass
class Config:
    line_buffers: int = 20
    wait_entries: int = 64
    l1_latency: int = 24
    decode_latency: int = 3
    sort_entries: int = 32
    hold_age: int = HOLD_AGE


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
    hold_retry: int = 0
    hold_starving: int = 0
    refused_wait: int = 0
    refused_l1: int = 0
    refused_retry: int = 0
    refused_output: int = 0
    drain_empty: int = 0
    intake_refused: int = 0
    decoder_blocked: int = 0


class CycleModel:
    def __init__(self, config, workload):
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
        self.staged = None
        self.hold_age = config.hold_age
        self.drain_reason = None
        self.wait_age = 0
        self.served = False
        self.served_previous = False
        self.store_wait = 0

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
        else:
            self.counters.intake_refused += 1

        if self.inject_retry is not None:
            quad = self.inject_retry
            self.inject_retry = None
            return Slot("retry", quad)
        if popped is None:
            if self.drain_allow:
                self.counters.drain_empty += 1
            else:
                reason = self.drain_reason
                setattr(self.counters, reason, getattr(self.counters, reason) + 1)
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

        # a line store replay takes the port ahead of the write when it has waited STORE_WAIT
        # cycles or when no quad can replay from a buffer, unless every buffer holds a line to write
        blocked = len(unwritten) >= self.config.line_buffers
        natural = slot.kind not in ("empty", "hold")
        if from_store and not blocked and (self.store_wait >= STORE_WAIT or not from_buffer):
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
            self.served |= natural
        if replay is None and from_store and not port_busy:
            replay = from_store[0]

        if replay is None:
            self.counters.idle_slots += 1
            return
        if replay in from_store:
            self.store_wait = 0
        source = self.buffer_for(replay.line)
        data = source.address if source is not None else self.store[replay.line]
        assert data == replay.quad.address, f"cycle {self.cycle}: line {replay.line} holds the wrong block"
        self.waiters.remove(replay)
        slot.replay = replay
        self.served |= natural
        self.release_buffers()

    def release_buffers(self):
        named = {waiter.line for waiter in self.waiters}
        self.buffers = [b for b in self.buffers if not (b.written and b.line not in named)]

    def stage3(self):
        ready_store = any(w.ready is not None and self.buffer_for(w.line) is None for w in self.waiters)
        self.store_wait = self.store_wait + 1 if ready_store else 0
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
        # a block waits in the block register with its line buffer already reserved, as in
        # the RTL, and the decoder takes it in the next cycle
        if self.staged is not None:
            line, address = self.staged
            self.staged = None
            self.buffers.append(LineBuffer(line, address, self.cycle + self.config.decode_latency + 1))
        if self.staged is not None or not self.l1_inflight or self.l1_inflight[0][0] > self.cycle:
            return
        if len(self.buffers) >= self.config.line_buffers:
            written = [b for b in self.buffers if b.written]
            if not written:
                self.counters.decoder_blocked += 1
                return
            # waiters of a released line replay from the line store instead
            self.buffers.remove(written[0])
        _, line, address = self.l1_inflight.pop(0)
        if self.state[line] != "flight" or self.line_address[line] != address:
            return
        self.staged = (line, address)
        self.counters.buffer_peak = max(self.counters.buffer_peak, len(self.buffers) + 1)

    def output(self):
        slot = self.pipeline[6]
        if slot is None:
            return
        if (slot.quad is not None and not slot.free) or slot.replay is not None:
            self.counters.output += 1

    # drain control for the next cycle, decided from registered state

    def plan_drain(self):
        reserve = 1 + sum(1 for slot in self.pipeline[:2] if slot is not None and slot.quad is not None)
        wait_room = len(self.waiters) + reserve <= self.config.wait_entries
        l1_room = len(self.l1_queue) + reserve <= L1_QUEUE_ENTRIES

        # texel_ready is held high, so the output queue itself stays empty
        in_flight = sum(1 for slot in self.pipeline[:6] if slot is not None and slot.kind != "empty")
        output_room = in_flight + 1 <= OUTPUT_PLACES
        room = wait_room and l1_room and output_room

        # a retry frees its own entry, so only a pop needs room in the retry buffer
        if room and self.retry:
            locked = self.locked_lines()
            for quad in self.retry:
                if self.usable_ways(set_index(quad.address), locked):
                    self.retry.remove(quad)
                    self.inject_retry = quad
                    self.drain_allow = False
                    self.drain_reason = "hold_retry"
                    self.counters.holds += 1
                    return

        # the age counts cycles without a served slot while a line or a quad is ready
        complete = [b for b in self.buffers if not b.written and b.complete <= self.cycle]
        ready = [w for w in self.waiters if w.ready is not None]
        if not (complete or ready) or self.served_previous:
            self.wait_age = 0
        else:
            self.wait_age = min(self.wait_age + 1, 2 * self.hold_age)
        self.served_previous = self.served
        self.served = False
        starving = self.wait_age >= self.hold_age

        # one hold already on its way makes the slot that is needed
        coming = any(slot is not None and slot.kind in ("empty", "hold") for slot in self.pipeline[:3])
        if starving and not coming:
            self.drain_allow = False
            self.drain_reason = "hold_starving"
            self.counters.holds += 1
            return
        retry_room = len(self.retry) + reserve <= RETRY_ENTRIES
        self.drain_allow = room and retry_room
        if not wait_room:
            self.drain_reason = "refused_wait"
        elif not l1_room:
            self.drain_reason = "refused_l1"
        elif not output_room:
            self.drain_reason = "refused_output"
        else:
            self.drain_reason = "refused_retry"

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
    # quad streams built as the bench builds them; every window of sort_entries quads
    # is one batch of the lookup at full rate
    TILE_SIZES = (64, 10, 64, 10, 37, 1, 64, 23, 5, 48, 64, 10)
    HISTORY = 12

    def __init__(self, kind, seed=1, batch=32):
        self.kind = kind
        self.random = random.Random(seed)
        self.batch = batch
        self.queue = []
        self.history = []
        self.set_cursor = 0
        self.count = 0
        self.used = set()
        self.tile_left = self.TILE_SIZES[0]
        self.tile_number = 0

    def address(self, hash_value):
        while True:
            upper = self.random.getrandbits(21) << 10
            low = hash_value ^ ((upper >> 10) & 0x3FF) ^ ((upper >> 20) & 0x3FF) ^ ((upper >> 30) & 1)
            address = upper | low
            if address not in self.used and block_hash(address) == hash_value:
                self.used.add(address)
                return address

    def next_set_block(self, partial):
        address = self.address(partial << 6 | self.set_cursor % SETS)
        self.set_cursor += 1
        return address

    def group_size(self):
        draw = self.random.randrange(100)
        return 1 if draw < 60 else 2 if draw < 80 else 3 if draw < 90 else 4

    def exact_window(self, quads, first=-7, last=-3):
        # half as many new blocks as quads, in groups of one to four quads; the other
        # quads hit blocks that were new four to seven windows earlier
        blocks = quads // 2
        fresh = []
        addresses = []
        remaining = quads
        for j in range(blocks):
            count = min(self.group_size(), remaining - (blocks - 1 - j))
            address = self.next_set_block(self.random.randrange(16))
            fresh.append(address)
            addresses += [address] * count
            remaining -= count
        if len(self.history) >= -first:
            pool = [a for window in self.history[first:last] for a in window]
        else:
            pool = fresh
        addresses += [self.random.choice(pool) for _ in range(remaining)]
        self.random.shuffle(addresses)
        self.history = (self.history + [fresh])[-self.HISTORY:]
        return addresses

    def clustered_window(self):
        # new blocks of one quad sort ahead of the hits in one batch and behind them in the next
        hits_last = self.count % 2 == 0
        if len(self.history) >= 5:
            pool = self.history[-5]
        else:
            pool = None
        fresh = []
        addresses = []
        for j in range(self.batch // 2):
            partial = self.random.randrange(8) if hits_last else 8 + self.random.randrange(8)
            fresh.append(self.next_set_block(partial))
            addresses.append(fresh[-1])
            addresses.append(pool[j] if pool else fresh[-1])
        self.random.shuffle(addresses)
        self.history = (self.history + [fresh])[-self.HISTORY:]
        return addresses

    def gap_window(self):
        # a batch whose 16 one-quad new blocks sort ahead of 16 hits, then two all-hit batches
        fresh = []
        if self.count % 3 == 0:
            fresh = [self.next_set_block(self.random.randrange(8)) for _ in range(self.batch // 2)]
            hits = self.batch // 2
        else:
            hits = self.batch
        window = [a for w in self.history[-12:-6] for a in w]
        pool = window if window else fresh or [self.next_set_block(8)]
        addresses = fresh + [self.random.choice(pool) for _ in range(hits)]
        self.history = (self.history + [fresh])[-self.HISTORY:]
        return addresses

    def tile_window(self):
        # the over-bound case: a 64-quad tile holds 32 new blocks in any order, and its hits
        # go to blocks of the tiles two and three before
        addresses = self.exact_window(64, -3, -1)
        return addresses

    def make_window(self):
        if self.kind == "clustered":
            addresses = self.clustered_window()
        elif self.kind == "gaps":
            addresses = self.gap_window()
        elif self.kind == "tiles":
            addresses = self.tile_window()
        else:
            addresses = self.exact_window(self.batch)
        quads = [Quad(address, 0) for address in addresses]
        if self.kind == "unequal":
            for quad in quads:
                self.tile_left -= 1
                if self.tile_left == 0:
                    quad.end_of_batch = True
                    self.tile_number += 1
                    self.tile_left = self.TILE_SIZES[self.tile_number % len(self.TILE_SIZES)]
        else:
            quads[-1].end_of_batch = True
        self.count += 1
        return quads

    def next_quad(self):
        if not self.queue:
            self.queue = self.make_window()
        return self.queue.pop(0)


KINDS = ("workload", "clustered", "unequal", "gaps", "tiles")
LOSSES = ("hold_retry", "hold_starving", "refused_wait", "refused_l1", "refused_retry",
          "refused_output", "drain_empty", "intake_refused", "idle_slots", "decoder_blocked")


def measure(config, kind, warm_cycles=4096, cycles=8192, seed=1):
    model = CycleModel(config, Workload(kind, seed, config.sort_entries))
    for _ in range(warm_cycles):
        model.step()
    start = Counters(**vars(model.counters))
    for _ in range(cycles):
        model.step()
    end = model.counters
    result = {name: getattr(end, name) - getattr(start, name) for name in vars(end)}
    result["rate"] = 1000.0 * min(result["accepted"], result["output"]) / cycles
    result["wait_peak"] = end.wait_peak
    result["buffer_peak"] = end.buffer_peak
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=8192)
    parser.add_argument("--warm", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sort-entries", type=int, default=Config.sort_entries)
    parser.add_argument("--decode-latency", type=int, default=Config.decode_latency)
    parser.add_argument("--hold-age", type=int, default=HOLD_AGE)
    parser.add_argument("--line-buffers", type=int, nargs="+", default=[4, 8, 16, 24])
    parser.add_argument("--wait-entries", type=int, nargs="+", default=[32, 64])
    parser.add_argument("--losses", action="store_true")
    arguments = parser.parse_args()

    print(f"quads per 1,000 cycles, lower of in and out, over {arguments.cycles} cycles after {arguments.warm}")
    print(f"{arguments.sort_entries} sort entries, L1 latency 24, decode latency {arguments.decode_latency}, "
          f"drain hold after {arguments.hold_age} cycles")
    print()
    print(f"{'line buffers':>12} {'wait entries':>12} " + " ".join(f"{kind:>10}" for kind in KINDS))
    for wait_entries in arguments.wait_entries:
        for line_buffers in arguments.line_buffers:
            config = Config(line_buffers, wait_entries, decode_latency=arguments.decode_latency,
                            sort_entries=arguments.sort_entries, hold_age=arguments.hold_age)
            results = [measure(config, kind, arguments.warm, arguments.cycles, arguments.seed) for kind in KINDS]
            print(f"{line_buffers:>12} {wait_entries:>12} " + " ".join(f"{r['rate']:10.1f}" for r in results))
            if arguments.losses:
                for name in LOSSES + ("retries", "wait_peak", "buffer_peak"):
                    print(f"{name:>25} " + " ".join(f"{r[name]:10d}" for r in results))


if __name__ == "__main__":
    main()
