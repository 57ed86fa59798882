import random
from collections import Counter
from pathlib import Path

import pytest
import texture2ddecoder

import etc2
from make_vectors import block_in_mode, vector_blocks


def reference(block):
    # the reference takes the block as stored in memory and returns BGRA rows
    pixels = texture2ddecoder.decode_etc2(etc2.block_bytes(block), 4, 4)
    texels = []
    for n in range(16):
        blue, green, red, alpha = pixels[4 * n:4 * n + 4]
        texels.append((alpha << 24) | (blue << 16) | (green << 8) | red)
    return texels


def test_random_blocks():
    rng = random.Random(7)
    seen = Counter()
    for _ in range(4000):
        block = rng.getrandbits(64)
        seen[etc2.mode(block)] += 1
        assert etc2.decode(block) == reference(block), f"block {block:016x}"
    assert set(seen) == set(etc2.MODES), seen


@pytest.mark.parametrize("kind", etc2.MODES)
def test_forced_mode(kind):
    rng = random.Random(kind)
    for _ in range(300):
        block = block_in_mode(kind, rng)
        assert etc2.mode(block) == kind, f"block {block:016x}"
        assert etc2.decode(block) == reference(block), f"block {block:016x}"


def test_texel_numbering():
    # individual mode, every base colour 0x88, table 0; pixel index bits run down the columns
    block = (0x888888 << 40) | (1 << 4) | (1 << 17)
    texels = etc2.decode(block)
    assert texels[1] == 0xFF909090
    assert texels[4] == 0xFF868686
    assert all(texel == 0xFF8A8A8A for n, texel in enumerate(texels) if n not in (1, 4))


def test_vector_file_matches_model():
    path = Path(etc2.__file__).resolve().parent.parent / "tb/vectors/etc2_blocks.hex"
    with open(path) as vectors:
        rows = [line.split() for line in vectors if not line.startswith("//")]
    assert [int(row[0], 16) for row in rows] == vector_blocks()
    for row in rows:
        block = int(row[0], 16)
        assert [int(value, 16) for value in row[1:]] == etc2.decode(block)
    assert {etc2.mode(int(row[0], 16)) for row in rows} == set(etc2.MODES)
