import random

import pytest

import cycle_model
import etc2
import texture_cache as tc

def test_hash_by_hand():
    # 0x12345678: 0x278 ^ 0x115 ^ 0x123
    assert tc.block_hash(0x12345678) == 0x24E
    assert tc.set_index(0x12345678) == 14
    assert tc.partial_tag(0x12345678) == 9
    assert tc.block_hash(0x40000000) == 0x001
    assert tc.block_hash(0x7FFFFFFF) == 0x3FE
    assert tc.block_hash(0x00100401) == 0x001


def test_tag_word():
    assert tc.tag_word(0x12345678) == 0x248D159
    assert tc.tag_word(0x7FFFFFFF) == 0x3FFFFFF
    assert tc.line_index(14, 3) == 59
    rng = random.Random(3)
    for _ in range(1000):
        address = rng.getrandbits(31)
        assert tc.address_from_tag(tc.tag_word(address), tc.set_index(address)) == address


def test_sort_key():
    assert tc.sort_key(0x12345678, 5) == (0x24E << 6) | 5


def addresses(batch):
    return [quad.address for quad in batch]


def test_idle_batch_timing():
    front = tc.FrontEnd()
    quads = [tc.Quad(address, 0, address == 2) for address in (9, 4, 2)]
    pops = {}
    for edge in range(12):
        offered = quads[edge] if edge < len(quads) else None
        accepted, popped = front.edge(offered)
        if accepted is not None:
            assert accepted.tag == edge
        if popped is not None:
            pops[edge] = popped.address
    # flag accepted at edge 2, closed at edge 4, first pop at edge 5
    assert pops == {5: 2, 6: 4, 7: 9}


def test_batch_runs_past_flag_while_draining():
    flags = [(5, 0), (3, 0), (9, 1), (7, 0), (1, 1), (2, 0), (4, 0), (6, 1)]
    batches = tc.lookup_order([tc.Quad(address, 0, flag) for address, flag in flags])
    assert [addresses(batch) for batch in batches] == [[3, 5, 9], [1, 2, 7], [4, 6]]
    assert [quad.slot for quad in batches[1]] == [1, 2, 0]
    assert [quad.tag for batch in batches for quad in batch] == [1, 0, 2, 4, 5, 3, 6, 7]


def test_full_array_closes_batch():
    batches = tc.lookup_order([tc.Quad(address, 0) for address in range(70)], sort_entries=32)
    assert [len(batch) for batch in batches] == [32, 32, 6]


def test_equal_hash_interleaves_by_slot():
    first = 0x00000401
    second = 0x00100001
    assert tc.block_hash(first) == tc.block_hash(second) == 0
    quads = [tc.Quad(first, 0), tc.Quad(second, 0), tc.Quad(first, 0), tc.Quad(3, 0, True)]
    [batch] = tc.lookup_order(quads)
    assert addresses(batch) == [first, second, first, 3]


def test_port_model_tags_and_texels():
    memory = lambda address: (address * 0x9E3779B97F4A7C15) & (2**64 - 1)
    model = tc.TextureCache(memory)
    index = tc.pack_indices(range(15, -1, -1))
    tags = [model.accept(address, index) for address in range(5)]
    assert tags == [0, 1, 2, 3, 4]
    expected = etc2.decode(memory(3))[::-1]
    model.output(3, expected)
    with pytest.raises(AssertionError):
        model.output(3, expected)
    with pytest.raises(AssertionError):
        model.output(2, expected)


FINAL_SIZES = cycle_model.Config(line_buffers=20, wait_entries=64, l1_latency=24, decode_latency=3,
                                 sort_entries=32, hold_age=128)
WARM_CYCLES = 4096
MEASURED_CYCLES = 8192

# quads in and out, new blocks, wait list peak, free slots without a replay, decoder cycles blocked, rate
FINAL_FIGURES = {
    "workload": (8192, 8192, 4095, 30, 0, 0, 1000.0),
    "clustered": (8192, 8192, 4096, 30, 0, 2176, 1000.0),
    "unequal": (8192, 8192, 4095, 30, 0, 0, 1000.0),
    "gaps": (8192, 8192, 1363, 30, 0, 5626, 1000.0),
    "tiles": (8192, 8192, 4095, 30, 0, 0, 1000.0),
}
ZERO_COUNTS = ("holds", "hold_retry", "hold_starving", "refused_wait", "refused_l1",
               "refused_retry", "refused_output", "drain_empty", "intake_refused", "retries")


def test_model_sizes_are_final():
    assert cycle_model.Config() == FINAL_SIZES
    fixed = {name: getattr(cycle_model, name) for name in ("PIPELINE_STAGES", "L1_QUEUE_ENTRIES", "RETRY_ENTRIES",
                                                            "OUTPUT_PLACES", "TAG_BUFFER_ENTRIES", "STORE_WAIT")}
    assert fixed == {"PIPELINE_STAGES": 7, "L1_QUEUE_ENTRIES": 8, "RETRY_ENTRIES": 4,
                     "OUTPUT_PLACES": 8, "TAG_BUFFER_ENTRIES": 2, "STORE_WAIT": 32}


# the orders at the bound load the line store port and the replay slots fully, so every
# free slot without a replay costs a quad of the rate
@pytest.mark.parametrize("kind", FINAL_FIGURES)
def test_final_sizes_figures(kind):
    result = cycle_model.measure(FINAL_SIZES, kind, warm_cycles=WARM_CYCLES, cycles=MEASURED_CYCLES, seed=1)
    names = ("accepted", "output", "misses", "wait_peak", "idle_slots", "decoder_blocked", "rate")
    expected = dict(zip(names, FINAL_FIGURES[kind])) | dict.fromkeys(ZERO_COUNTS, 0)
    assert {name: result[name] for name in expected} == expected
