#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hesdin_model.py
# Bit-exact reference model of the backprojector block
# ----------------------------------------------------------------------

import sys

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

WINDOW         = 32
VIEW_BEATS     = 263
MATRIX_BEATS   = 6
ORIGIN_BEAT    = 6
SAMPLE_BEAT0   = 7
BLOCK_X        = 8
BLOCK_Y        = 8
BLOCK_Z        = 16
VOXELS         = BLOCK_X * BLOCK_Y * BLOCK_Z
DRAIN_BEATS    = VOXELS // 2
TILES          = 4
TILE_SIDE      = 4

W_MINIMUM      = 1 << 23
RECIPROCAL_ONE = (1 << 47) - 1

IRQ_DONE       = 1 << 0
IRQ_FRAME      = 1 << 1
IRQ_GEOM       = 1 << 2
IRQ_DEPTH      = 1 << 3

MASK16         = (1 << 16) - 1
MASK32         = (1 << 32) - 1
MASK64         = (1 << 64) - 1

# ----------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clamp(value, low, high):
    return max(low, min(high, value))


def sat32(value):
    return clamp(value, -(1 << 31), (1 << 31) - 1)


def sat24(value):
    return clamp(value, -(1 << 23), (1 << 23) - 1)


def usat24(value):
    return min(value, (1 << 24) - 1)

# ----------------------------------------------------------------------
# View encoding
# ----------------------------------------------------------------------

def new_view(matrix, c0, r0, samples):
    return {
        "p":       [[int(matrix[i][j]) for j in range(4)] for i in range(3)],
        "c0":      int(c0),
        "r0":      int(r0),
        "samples": [[int(samples[r][c]) for c in range(WINDOW)] for r in range(WINDOW)],
    }


def encode_view(view):
    entries = [view["p"][i][j] for i in range(3) for j in range(4)]
    words = []

    for beat in range(MATRIX_BEATS):
        low = to_unsigned(entries[2 * beat], 32)
        high = to_unsigned(entries[2 * beat + 1], 32)
        words.append(low | (high << 32))

    words.append(to_unsigned(view["c0"], 16) | (to_unsigned(view["r0"], 16) << 16))

    for column in range(WINDOW):
        for group in range(WINDOW // 4):
            word = 0
            for i in range(4):
                word |= to_unsigned(view["samples"][4 * group + i][column], 16) << (16 * i)
            words.append(word)

    return [(word, index == VIEW_BEATS - 1) for index, word in enumerate(words)]


def decode_view(beats):
    words = [data for data, _ in beats]
    entries = []
    for beat in range(MATRIX_BEATS):
        entries.append(to_signed(words[beat], 32))
        entries.append(to_signed(words[beat] >> 32, 32))
    matrix = [entries[4 * i:4 * i + 4] for i in range(3)]

    c0 = to_signed(words[ORIGIN_BEAT], 16)
    r0 = to_signed(words[ORIGIN_BEAT] >> 16, 16)

    samples = [[0] * WINDOW for _ in range(WINDOW)]
    for j in range(VIEW_BEATS - SAMPLE_BEAT0):
        column = j // 8
        for i in range(4):
            row = 4 * (j % 8) + i
            samples[row][column] = to_signed(words[SAMPLE_BEAT0 + j] >> (16 * i), 16)

    return new_view(matrix, c0, r0, samples)

# ----------------------------------------------------------------------
# Column setup
# ----------------------------------------------------------------------

def column_position(tile, xl, yl):
    return TILE_SIDE * (tile % 2) + xl, TILE_SIDE * (tile // 2) + yl


def column_setup(view, block, tile, xl, yl):
    p = view["p"]
    x, y = column_position(tile, xl, yl)
    big_x = block["ox"] + x
    big_y = block["oy"] + y
    z0 = block["oz"]
    k = block["k"]

    # P02 and P22 are left out on purpose
    wq = p[2][0] * big_x + p[2][1] * big_y + p[2][3]
    aq = p[0][0] * big_x + p[0][1] * big_y + p[0][3]
    bq = p[1][0] * big_x + p[1][1] * big_y + p[1][2] * z0 + p[1][3]

    result = {"ok": False, "u": 0, "v0": 0, "dv": 0, "wt": 0,
              "e": None, "s": None, "m": None, "R": None, "an": None, "bn": None,
              "wq": wq, "x": x, "y": y}
    if wq < W_MINIMUM:
        return result

    # Normalize depth
    e = wq.bit_length() - 1
    s = e - 23
    m = wq >> s

    # Window-relative numerators
    an = sat32((aq >> s) - view["c0"] * m)
    bn = sat32((bq >> s) - view["r0"] * m)

    # Reciprocal and products
    r = RECIPROCAL_ONE // m
    u = (an * r) >> 31
    v0 = (bn * r) >> 31
    dv = sat24((p[1][2] * r) >> (31 + s))

    if 2 * k - 2 * e >= 0:
        wt = (1 << 24) - 1
    else:
        wt = usat24((r * r) >> (2 * e - 2 * k))

    result.update(ok=True, u=u, v0=v0, dv=dv, wt=wt, e=e, s=s, m=m, R=r, an=an, bn=bn)
    return result

# ----------------------------------------------------------------------
# Voxel interpolation
# ----------------------------------------------------------------------

def window_sample(samples, row, column):
    if 0 <= row < WINDOW and 0 <= column < WINDOW:
        return samples[row][column]
    return 0


def split_coordinate(value):
    return value >> 16, (value >> 8) & 255


def voxel_coordinates(column, z):
    v = column["v0"] + z * column["dv"]
    iu, fu = split_coordinate(column["u"])
    iv, fv = split_coordinate(v)
    return iu, fu, iv, fv


def bilinear(a, b, c, d, fu, fv):
    h0 = a * (256 - fu) + b * fu
    h1 = c * (256 - fu) + d * fu
    n = h0 * (256 - fv) + h1 * fv
    return (n + (1 << 15)) >> 16


def weight(i, wt):
    return (i * wt + (1 << 15)) >> 16


def interpolate(samples, iu, fu, iv, fv):
    a = window_sample(samples, iv, iu)
    b = window_sample(samples, iv, iu + 1)
    c = window_sample(samples, iv + 1, iu)
    d = window_sample(samples, iv + 1, iu + 1)
    return bilinear(a, b, c, d, fu, fv)


def voxel_contribution(samples, column, z):
    if not column["ok"]:
        return 0
    iu, fu, iv, fv = voxel_coordinates(column, z)
    return weight(interpolate(samples, iu, fu, iv, fv), column["wt"])

# ----------------------------------------------------------------------
# Footprint word reads
# ----------------------------------------------------------------------

def word_value(samples, row, column):
    low = samples[row][column]
    high = samples[row][column + 1] if column + 1 < WINDOW else 0
    return low, high


def neighbourhood_reads(iu, iv):
    if iu < -1 or iu > WINDOW - 1 or iv < -1 or iv > WINDOW - 1:
        return []
    return [(row, max(iu, 0)) for row in (iv, iv + 1) if 0 <= row < WINDOW]


def interpolate_by_words(samples, iu, fu, iv, fv):
    pairs = {}
    for row, word_column in neighbourhood_reads(iu, iv):
        low, high = word_value(samples, row, word_column)

        # Column -1 is outside, so word 0's low half becomes the right sample
        pairs[row] = (0, low) if iu == -1 else (low, high)

    a, b = pairs.get(iv, (0, 0))
    c, d = pairs.get(iv + 1, (0, 0))
    return bilinear(a, b, c, d, fu, fv)

# ----------------------------------------------------------------------
# Block run
# ----------------------------------------------------------------------

def voxel_index(x, y, z):
    return z + BLOCK_Z * x + BLOCK_Z * BLOCK_X * y


def flatten_stream(stream):
    beats = []
    for item in stream:
        if isinstance(item, tuple):
            beats.append(item)
        else:
            beats.extend(item)
    return beats


def frame_views(beats, count):
    views = []
    position = 0
    while len(views) < count:
        start = position
        while position < len(beats) and not beats[position][1]:
            position += 1
        if position == len(beats):
            raise ValueError("stream ends inside view %d" % len(views))
        position += 1
        views.append(beats[start:position])
    return views, position


def accumulate_view(accumulator, view, block, first):
    depth_error = False
    for tile in range(TILES):
        for yl in range(TILE_SIDE):
            for xl in range(TILE_SIDE):
                column = column_setup(view, block, tile, xl, yl)
                if not column["ok"]:
                    depth_error = True
                for z in range(BLOCK_Z):
                    contribution = voxel_contribution(view["samples"], column, z)
                    index = voxel_index(column["x"], column["y"], z)
                    if first:
                        accumulator[index] = contribution
                    else:
                        accumulator[index] = sat32(accumulator[index] + contribution)
    return depth_error


def drain_beats(accumulator):
    beats = []
    for beat in range(DRAIN_BEATS):
        low = to_unsigned(accumulator[2 * beat], 32)
        high = to_unsigned(accumulator[2 * beat + 1], 32)
        beats.append(low | (high << 32))
    return beats


def run_block(stream, registers):
    beats = flatten_stream(stream)
    block = {name: registers[name] for name in ("ox", "oy", "oz", "k")}
    framed, consumed = frame_views(beats, registers["views"])

    accumulator = [0] * VOXELS
    accepted = 0
    discarded = 0
    status = 0

    for view_beats in framed:
        if len(view_beats) != VIEW_BEATS:
            discarded += 1
            status |= IRQ_FRAME
            continue

        view = decode_view(view_beats)
        if view["p"][0][2] != 0 or view["p"][2][2] != 0:
            status |= IRQ_GEOM

        if accumulate_view(accumulator, view, block, accepted == 0):
            status |= IRQ_DEPTH
        accepted += 1

    status |= IRQ_DONE
    counts = {"accepted": accepted, "discarded": discarded, "beats": consumed}
    return drain_beats(accumulator), status, counts

# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

def flat_view(p03=0, p13=0, p12=0, p23=256 << 16, c0=0, r0=0, samples=None):
    matrix = [[0, 0, 0, p03], [0, 0, p12, p13], [0, 0, 0, p23]]
    if samples is None:
        samples = [[0] * WINDOW for _ in range(WINDOW)]
    return new_view(matrix, c0, r0, samples)


def selftest():
    failures = []

    def check(name, got, expected):
        state = "pass" if got == expected else "FAIL"
        print("%-44s %s  got %s expected %s" % (name, state, got, expected))
        if got != expected:
            failures.append(name)

    block = {"ox": 0, "oy": 0, "oz": 0, "k": 8}

    # Setup at W = 256
    view = flat_view(p03=10 << 24, p13=(21 << 24) // 4, p12=3 << 24, c0=2, r0=1)
    column = column_setup(view, block, 0, 0, 0)
    check("setup W=256 e s m R", (column["e"], column["s"], column["m"], column["R"]),
          (24, 1, 1 << 23, (1 << 24) - 1))
    check("setup W=256 u truncates 8.0", column["u"], 524287)
    check("setup W=256 v0 truncates 4.25", column["v0"], 278527)
    check("setup W=256 dv truncates 3.0", column["dv"], 196607)
    check("setup W=256 k=8 wt", column["wt"], 65535)
    check("setup W=256 k=12 wt", column_setup(view, dict(block, k=12), 0, 0, 0)["wt"], 16777214)
    check("setup W=256 k=13 wt saturates", column_setup(view, dict(block, k=13), 0, 0, 0)["wt"], 16777215)

    # Floor of a negative column
    view = flat_view(p03=-(10 << 24), c0=2)
    check("setup negative u floors", column_setup(view, block, 0, 0, 0)["u"], -786432)

    # Depth threshold
    check("setup W just below 128", column_setup(flat_view(p23=W_MINIMUM - 1), block, 0, 0, 0)["ok"], False)
    column = column_setup(flat_view(p23=W_MINIMUM), block, 0, 0, 0)
    check("setup W exactly 128", (column["ok"], column["e"], column["R"]), (True, 23, (1 << 24) - 1))

    # Interpolation rounds half up
    samples = [[0] * WINDOW for _ in range(WINDOW)]
    samples[0][0] = -3
    samples[0][1] = -2
    column = {"ok": True, "u": 0x8000, "v0": 0, "dv": 0, "wt": 49152}
    check("interpolate -2.5 rounds to -2", interpolate(samples, 0, 128, 0, 0), -2)
    check("weight -1.5 rounds to -1", voxel_contribution(samples, column, 0), -1)
    check("weight -0.5 rounds to 0", weight(-2, 16384), 0)
    check("invalid column gives 0", voxel_contribution(samples, dict(column, ok=False), 0), 0)

    # Column -1 uses word 0's low half
    samples = [[0] * WINDOW for _ in range(WINDOW)]
    samples[0][0] = 1000
    check("iu=-1 by formula", interpolate(samples, -1, 128, 0, 0), 500)
    check("iu=-1 by word reads", interpolate_by_words(samples, -1, 128, 0, 0), 500)
    check("iu=-1 reads word (0,0) only", neighbourhood_reads(-1, -1), [(0, 0)])
    check("iu=-2 reads nothing", neighbourhood_reads(-2, 5), [])

    # Accumulator saturation
    check("sat32 positive", sat32((1 << 31) - 10 + 100), (1 << 31) - 1)
    check("sat32 negative", sat32(-(1 << 31) + 10 - 100), -(1 << 31))

    # Drain packing
    accumulator = [n - 3 for n in range(VOXELS)]
    check("drain beat 0 packing", drain_beats(accumulator)[0], 0xFFFFFFFEFFFFFFFD)
    check("voxel index of (1,2,3)", voxel_index(1, 2, 3), 3 + 16 + 256)

    # Framing
    samples = [[(r * 7 - c * 5) * 11 for c in range(WINDOW)] for r in range(WINDOW)]
    good = encode_view(flat_view(p03=16 << 24, p13=8 << 24, p12=1 << 24, samples=samples))
    early = [(data, index == 4) for index, (data, _) in enumerate(good[:5])]
    registers = {"ox": -4, "oy": -4, "oz": 0, "k": 8, "views": 2}
    drain, status, counts = run_block([early, good], registers)
    check("early view then good view counts", (counts["accepted"], counts["discarded"], counts["beats"]),
          (1, 1, 5 + VIEW_BEATS))
    check("early view then good view status", status, IRQ_DONE | IRQ_FRAME)
    check("good view drains nonzero", any(drain), True)
    drain, status, counts = run_block([early, early], registers)
    check("all discarded drains zeros", any(drain), False)

    # Word reads agree with the formula
    mismatches = 0
    for iu in range(-3, 34):
        for iv in range(-3, 34):
            for fu, fv in ((0, 0), (1, 255), (128, 77), (255, 1)):
                if interpolate(samples, iu, fu, iv, fv) != interpolate_by_words(samples, iu, fu, iv, fv):
                    mismatches += 1
    check("word reads match formula everywhere", mismatches, 0)

    print("selftest: %d failures" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    print("usage: hesdin_model.py --selftest")
    sys.exit(2)
