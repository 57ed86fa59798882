from dataclasses import dataclass

import etc2

SETS = 64
WAYS = 4
TAG_COUNT = 4096


def block_hash(address):
    return ((address & 0x3FF) ^ ((address >> 10) & 0x3FF) ^ ((address >> 20) & 0x3FF) ^ ((address >> 30) & 1))


def set_index(address):
    return block_hash(address) & 0x3F


def partial_tag(address):
    return block_hash(address) >> 6


def tag_word(address):
    return (1 << 25) | (address >> 6)


def address_from_tag(word, set_number):
    high = word & 0x1FFFFFF
    address = high << 6
    low = set_number ^ ((address >> 10) & 0x3F) ^ ((address >> 20) & 0x3F) ^ ((address >> 30) & 1)
    return address | low


def line_index(set_number, way):
    return (set_number << 2) | way


def sort_key(address, slot):
    return (block_hash(address) << 6) | slot


def unpack_indices(texel_index):
    return [(texel_index >> (4 * i)) & 0xF for i in range(16)]


def pack_indices(indices):
    value = 0
    for i, n in enumerate(indices):
        value |= (n & 0xF) << (4 * i)
    return value


@dataclass
class Quad:
    address: int
    texel_index: int
    end_of_batch: bool = False
    tag: int = -1
    slot: int = -1
    batch: int = -1
    accepted_edge: int = -1

    @property
    def key(self):
        return sort_key(self.address, self.slot)


class TextureCache:
    def __init__(self, memory):
        self.memory = memory
        self.accepted = 0
        self.outstanding = {}

    def texels(self, address, texel_index):
        decoded = etc2.decode(self.memory(address))
        return [decoded[n] for n in unpack_indices(texel_index)]

    def accept(self, address, texel_index, end_of_batch=False):
        tag = self.accepted % TAG_COUNT
        if tag in self.outstanding:
            raise AssertionError(f"quad tag {tag} outstanding twice")
        self.outstanding[tag] = self.texels(address, texel_index)
        self.accepted += 1
        return tag

    def output(self, tag, texels):
        if tag not in self.outstanding:
            raise AssertionError(f"quad tag {tag} was not outstanding")
        expected = self.outstanding.pop(tag)
        if list(texels) != expected:
            raise AssertionError(f"quad tag {tag} texels differ")

    def reset(self):
        self.accepted = 0
        self.outstanding.clear()


class FrontEnd:
    # a quad accepted at edge E is inserted from edge E+2, and a close at that edge
    # already includes it
    INTAKE_ENTRIES = 2

    def __init__(self, sort_entries=64):
        self.sort_entries = sort_entries
        self.intake = []
        self.filling = []
        self.draining = []
        self.accepted = 0
        self.closed = 0
        self.edges = 0

    def empty(self):
        return not (self.filling or self.draining or self.intake)

    def insert(self):
        quad = self.intake.pop(0)
        quad.slot = len(self.filling)
        self.filling.append(quad)

    def edge(self, offered=None, drain_allow=True, intake_enable=True):
        popped = None
        if drain_allow and self.draining:
            popped = min(self.draining, key=lambda quad: quad.key)
            self.draining.remove(popped)

        # a quad that meets a full array is inserted into the new one after the swap
        arriving = bool(self.intake) and self.intake[0].accepted_edge + 2 <= self.edges
        if arriving and len(self.filling) < self.sort_entries:
            self.insert()
            arriving = False

        closing = len(self.filling) == self.sort_entries
        closing |= any(quad.end_of_batch for quad in self.filling)
        closing |= not intake_enable and bool(self.filling)
        if closing and not self.draining:
            for quad in self.filling:
                quad.batch = self.closed
            self.closed += 1
            self.draining, self.filling = self.filling, []
            if arriving:
                self.insert()

        accepted = None
        if offered is not None and intake_enable and len(self.intake) < self.INTAKE_ENTRIES:
            accepted = offered
            accepted.tag = self.accepted % TAG_COUNT
            accepted.accepted_edge = self.edges
            self.accepted += 1
            self.intake.append(accepted)
        self.edges += 1
        return accepted, popped


def lookup_order(quads, sort_entries=64, gaps=None):
    # intake is disabled once the stream is in, to close a last batch without a flag
    front = FrontEnd(sort_entries)
    gaps = gaps or {}
    pending = list(quads)
    position = 0
    idle = gaps.get(0, 0)
    batches = []

    while pending or not front.empty():
        offered = None
        if pending and idle == 0:
            offered = pending[0]
        elif idle:
            idle -= 1

        accepted, popped = front.edge(offered, intake_enable=bool(pending or front.intake))
        if accepted is not None:
            pending.pop(0)
            position += 1
            idle = gaps.get(position, 0)
        if popped is not None:
            if popped.batch == len(batches):
                batches.append([])
            batches[-1].append(popped)
    return batches
