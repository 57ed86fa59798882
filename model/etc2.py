MODIFIERS = (
    (2, 8),
    (5, 17),
    (9, 29),
    (13, 42),
    (18, 60),
    (24, 80),
    (33, 106),
    (47, 183),
)

DISTANCES = (3, 6, 11, 16, 23, 32, 41, 64)

MODES = ("individual", "differential", "t", "h", "planar")


def bits(block, high, low):
    return (block >> low) & ((1 << (high - low + 1)) - 1)


def clamp(value):
    return 0 if value < 0 else 255 if value > 255 else value


def extend(value, width):
    return (value << (8 - width)) | (value >> (2 * width - 8))


def pack(red, green, blue):
    return 0xFF000000 | (blue << 16) | (green << 8) | red


def texel_index(block, x, y):
    # pixel indices are numbered down the columns, most significant bits in 31:16
    j = 4 * x + y
    return (bits(block, 16 + j, 16 + j) << 1) | bits(block, j, j)


def signed3(value):
    return value - 8 if value & 4 else value


def mode(block):
    if not bits(block, 33, 33):
        return "individual"
    if not 0 <= bits(block, 63, 59) + signed3(bits(block, 58, 56)) <= 31:
        return "t"
    if not 0 <= bits(block, 55, 51) + signed3(bits(block, 50, 48)) <= 31:
        return "h"
    if not 0 <= bits(block, 47, 43) + signed3(bits(block, 42, 40)) <= 31:
        return "planar"
    return "differential"


def decode_subblocks(block, differential):
    if differential:
        base = []
        for high in (63, 55, 47):
            first = bits(block, high, high - 4)
            second = first + signed3(bits(block, high - 5, high - 7))
            base.append((extend(first, 5), extend(second, 5)))
    else:
        base = [(extend(bits(block, high, high - 3), 4), extend(bits(block, high - 4, high - 7), 4))
                for high in (63, 55, 47)]
    colors = [tuple(channel[0] for channel in base), tuple(channel[1] for channel in base)]
    tables = (bits(block, 39, 37), bits(block, 36, 34))
    flip = bits(block, 32, 32)

    texels = []
    for y in range(4):
        for x in range(4):
            sub = (y >= 2) if flip else (x >= 2)
            small, large = MODIFIERS[tables[sub]]
            index = texel_index(block, x, y)
            offset = (small, large, -small, -large)[index]
            texels.append(pack(*(clamp(c + offset) for c in colors[sub])))
    return texels


def paint_texels(block, paint):
    texels = []
    for y in range(4):
        for x in range(4):
            texels.append(pack(*paint[texel_index(block, x, y)]))
    return texels


def decode_t(block):
    first = (extend((bits(block, 60, 59) << 2) | bits(block, 57, 56), 4),
             extend(bits(block, 55, 52), 4),
             extend(bits(block, 51, 48), 4))
    second = tuple(extend(bits(block, high, high - 3), 4) for high in (47, 43, 39))
    distance = DISTANCES[(bits(block, 35, 34) << 1) | bits(block, 32, 32)]
    paint = (
        first,
        tuple(clamp(c + distance) for c in second),
        second,
        tuple(clamp(c - distance) for c in second),
    )
    return paint_texels(block, paint)


def decode_h(block):
    first4 = (bits(block, 62, 59),
              (bits(block, 58, 56) << 1) | bits(block, 52, 52),
              (bits(block, 51, 51) << 3) | bits(block, 49, 47))
    second4 = (bits(block, 46, 43), bits(block, 42, 39), bits(block, 38, 35))
    first = tuple(extend(c, 4) for c in first4)
    second = tuple(extend(c, 4) for c in second4)

    # the order of the two base colours supplies the low bit of the distance index
    order = int((first4[0] << 8 | first4[1] << 4 | first4[2]) >= (second4[0] << 8 | second4[1] << 4 | second4[2]))
    distance = DISTANCES[(bits(block, 34, 34) << 2) | (bits(block, 32, 32) << 1) | order]
    paint = (
        tuple(clamp(c + distance) for c in first),
        tuple(clamp(c - distance) for c in first),
        tuple(clamp(c + distance) for c in second),
        tuple(clamp(c - distance) for c in second),
    )
    return paint_texels(block, paint)


def decode_planar(block):
    origin = (extend(bits(block, 62, 57), 6),
              extend((bits(block, 56, 56) << 6) | bits(block, 54, 49), 7),
              extend((bits(block, 48, 48) << 5) | (bits(block, 44, 43) << 3) | bits(block, 41, 39), 6))
    horizontal = (extend((bits(block, 38, 34) << 1) | bits(block, 32, 32), 6),
                  extend(bits(block, 31, 25), 7),
                  extend(bits(block, 24, 19), 6))
    vertical = (extend(bits(block, 18, 13), 6),
                extend(bits(block, 12, 6), 7),
                extend(bits(block, 5, 0), 6))

    texels = []
    for y in range(4):
        for x in range(4):
            texels.append(pack(*(clamp((x * (h - o) + y * (v - o) + 4 * o + 2) >> 2)
                                 for o, h, v in zip(origin, horizontal, vertical))))
    return texels


def decode(block):
    kind = mode(block)
    if kind == "individual":
        return decode_subblocks(block, False)
    if kind == "differential":
        return decode_subblocks(block, True)
    if kind == "t":
        return decode_t(block)
    if kind == "h":
        return decode_h(block)
    return decode_planar(block)


def block_bytes(block):
    return block.to_bytes(8, "big")
