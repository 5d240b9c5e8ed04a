#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py
# Test input and expected result generator
# ----------------------------------------------------------------------

import math
import random
import sys
from pathlib import Path

import numpy as np

import hesdin_model as model

# ----------------------------------------------------------------------
# Scan geometry
# ----------------------------------------------------------------------
#
# Circular orbit about the z axis, lengths in voxels:
#   source to isocentre     2400
#   source to detector      4800
#   detector pixel          2 voxels, so the focal length is 2400 pixels
#                           and one voxel near the isocentre projects to
#                           about one pixel
#   views                   32, equally spaced over one rotation
#
# Voxel and detector coordinates are centred on the axis. For view angle
# t the source sits at 2400 * (cos t, sin t, 0) and the matrix is
#
#   P0 = 2400 * (-sin t,  cos t, 0, 0)
#   P1 = 2400 * ( 0,      0,     1, 0)
#   P2 =        (-cos t, -sin t, 0, 2400)
#
# in Q16.16, so P02 = P22 = 0 and P03 = P13 = 0. Each window origin puts
# the block footprint's bounding box in the middle of the 32 x 32 window.

SOURCE_TO_CENTRE   = 2400
SOURCE_TO_DETECTOR = 4800
PIXEL              = 2
FOCAL_PIXELS       = SOURCE_TO_DETECTOR // PIXEL
WORKLOAD_VIEWS     = 32
WORKLOAD_ORIGIN    = (12, -20, -8)
CENTRED_ORIGIN     = (-4, -4, -8)
WORKLOAD_SHIFT     = 11
DETECTOR_HALF      = 192
SAMPLE_SCALE       = 9000.0
ONE                = 1 << 16

# ----------------------------------------------------------------------
# Phantom
# ----------------------------------------------------------------------
#
# Ellipsoids as (centre, semi-axes, rotation about z in degrees, density).
# The wire and the two small spheres lie across the workload block at
# x 12..19, y -20..-13, z -8..7.

PHANTOM = [
    ((0.0, 0.0, 0.0),      (110.0, 85.0, 140.0), 0.0,   1.00),
    ((-40.0, 25.0, 10.0),  (18.0, 28.0, 35.0),   30.0, -0.60),
    ((35.0, 30.0, -20.0),  (22.0, 22.0, 22.0),   0.0,   0.50),
    ((15.0, -17.0, 1.0),   (6.0, 6.0, 6.0),      0.0,   0.70),
    ((18.0, -14.0, 0.0),   (2.0, 2.0, 60.0),     0.0,   1.50),
    ((10.0, -22.0, 6.0),   (4.0, 5.0, 3.0),      20.0, -0.50),
    ((-10.0, -45.0, 0.0),  (30.0, 10.0, 50.0),   -15.0, 0.25),
]

# ----------------------------------------------------------------------
# Projection data
# ----------------------------------------------------------------------

def line_integrals(angle, rows):
    cos_t = math.cos(angle)
    sin_t = math.sin(angle)
    source = np.array([SOURCE_TO_CENTRE * cos_t, SOURCE_TO_CENTRE * sin_t, 0.0])
    centre = -(SOURCE_TO_DETECTOR - SOURCE_TO_CENTRE) * np.array([cos_t, sin_t, 0.0])
    lateral = np.array([-sin_t, cos_t, 0.0])
    axial = np.array([0.0, 0.0, 1.0])

    columns = np.arange(-DETECTOR_HALF, DETECTOR_HALF + 1, dtype=float)
    row_grid, column_grid = np.meshgrid(np.asarray(rows, dtype=float), columns, indexing="ij")
    points = (centre
              + (PIXEL * column_grid)[..., None] * lateral
              + (PIXEL * row_grid)[..., None] * axial)
    direction = points - source
    direction /= np.linalg.norm(direction, axis=-1, keepdims=True)

    total = np.zeros(row_grid.shape)
    for position, axes, rotation, density in PHANTOM:
        phi = math.radians(rotation)
        turn = np.array([[math.cos(phi), math.sin(phi), 0.0],
                         [-math.sin(phi), math.cos(phi), 0.0],
                         [0.0, 0.0, 1.0]])
        scale = 1.0 / np.array(axes)
        start = (turn @ (source - np.array(position))) * scale
        step = (direction @ turn.T) * scale

        a = np.sum(step * step, axis=-1)
        b = 2.0 * (step @ start)
        c = start @ start - 1.0
        discriminant = np.maximum(b * b - 4.0 * a * c, 0.0)
        total += density * np.sqrt(discriminant) / a
    return total


def ramp_kernel():
    offsets = np.arange(-2 * DETECTOR_HALF, 2 * DETECTOR_HALF + 1)
    kernel = np.zeros(offsets.shape)
    kernel[offsets == 0] = 0.25
    odd = offsets % 2 == 1
    kernel[odd] = -1.0 / (math.pi * offsets[odd]) ** 2
    return kernel


RAMP = ramp_kernel()


def filtered_window(angle, c0, r0):
    rows = np.arange(r0, r0 + model.WINDOW)
    columns = np.arange(-DETECTOR_HALF, DETECTOR_HALF + 1)
    projection = line_integrals(angle, rows)

    # Cosine weighting, then Ram-Lak along each detector row
    distance = np.sqrt(FOCAL_PIXELS ** 2 + columns[None, :] ** 2 + rows[:, None] ** 2)
    projection *= FOCAL_PIXELS / distance
    centre = 2 * DETECTOR_HALF
    filtered = np.array([np.convolve(row, RAMP)[centre:centre + len(columns)] for row in projection])

    first = c0 + DETECTOR_HALF
    assert 0 <= first and first + model.WINDOW <= len(columns), "window off the detector"
    window = np.rint(SAMPLE_SCALE * filtered[:, first:first + model.WINDOW])
    clipped = int(np.sum(np.abs(window) > 32767))
    window = np.clip(window, -32768, 32767).astype(int)
    return window.tolist(), clipped

# ----------------------------------------------------------------------
# Matrices and windows
# ----------------------------------------------------------------------

def q16(value):
    return int(round(value * ONE))


def orbit_matrix(angle):
    cos_t = math.cos(angle)
    sin_t = math.sin(angle)
    return [
        [q16(-FOCAL_PIXELS * sin_t), q16(FOCAL_PIXELS * cos_t), 0, 0],
        [0, 0, q16(FOCAL_PIXELS), 0],
        [q16(-cos_t), q16(-sin_t), 0, q16(SOURCE_TO_CENTRE)],
    ]


def translated(matrix, dx, dy):
    moved = [row[:] for row in matrix]
    for row in moved:
        row[3] += dx * row[0] + dy * row[1]
    return moved


def block_of(origin, shift):
    return {"ox": origin[0], "oy": origin[1], "oz": origin[2], "k": shift}


def all_columns(view, block):
    for tile in range(model.TILES):
        for yl in range(model.TILE_SIDE):
            for xl in range(model.TILE_SIDE):
                yield tile, xl, yl, model.column_setup(view, block, tile, xl, yl)


def footprint(matrix, block, c0=0, r0=0):
    view = model.new_view(matrix, c0, r0, [[0] * model.WINDOW] * model.WINDOW)
    iu_values = []
    iv_values = []
    for _, _, _, column in all_columns(view, block):
        if not column["ok"]:
            continue
        for z in range(model.BLOCK_Z):
            iu, _, iv, _ = model.voxel_coordinates(column, z)
            iu_values.append(iu)
            iv_values.append(iv)
    return min(iu_values), max(iu_values), min(iv_values), max(iv_values)


def centred_window(matrix, block):
    iu_low, iu_high, iv_low, iv_high = footprint(matrix, block)
    width = iu_high + 2 - iu_low
    height = iv_high + 2 - iv_low
    assert width <= model.WINDOW and height <= model.WINDOW, "footprint wider than the window"
    return iu_low - (model.WINDOW - width) // 2, iv_low - (model.WINDOW - height) // 2


def random_window(generator):
    return [[generator.randint(-32768, 32767) for _ in range(model.WINDOW)]
            for _ in range(model.WINDOW)]


def orbit_view(angle, block, data_angle=None):
    matrix = orbit_matrix(angle)
    c0, r0 = centred_window(matrix, block)
    samples, clipped = filtered_window(angle if data_angle is None else data_angle, c0, r0)
    return model.new_view(matrix, c0, r0, samples), clipped


def workload_angle(index):
    return 2.0 * math.pi * index / WORKLOAD_VIEWS

# ----------------------------------------------------------------------
# Stream framing
# ----------------------------------------------------------------------

def with_last(words, last_index):
    return [(word, index == last_index) for index, word in enumerate(words)]


def early_beats(view, length):
    words = [word for word, _ in model.encode_view(view)][:length]
    return with_last(words, length - 1)


def late_beats(view, extra):
    words = [word for word, _ in model.encode_view(view)]
    words += words[model.SAMPLE_BEAT0:model.SAMPLE_BEAT0 + extra]
    return with_last(words, len(words) - 1)

# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(name, stream, origin, shift, views):
    registers = dict(block_of(origin, shift), views=views)
    beats = model.flatten_stream(stream)
    drain, status, counts = model.run_block(beats, registers)
    assert counts["beats"] == len(beats), "%s: stream longer than its views" % name

    write_lines(CASE_DIR / (name + ".fp.hex"),
                ["%017x" % ((int(last) << 64) | data) for data, last in beats])
    write_lines(CASE_DIR / (name + ".dr.hex"), ["%016x" % beat for beat in drain])

    config = [
        (model.to_unsigned(origin[1], 16) << 16) | model.to_unsigned(origin[0], 16),
        model.to_unsigned(origin[2], 16),
        views,
        shift,
        status,
        counts["accepted"],
        counts["discarded"],
        len(beats),
    ]
    write_lines(CASE_DIR / (name + ".cfg.hex"), ["%08x" % value for value in config])

    print("%-14s views %3d  accepted %3d  discarded %d  beats %6d  irq %x"
          % (name, views, counts["accepted"], counts["discarded"], len(beats), status))
    return drain, status, counts

# ----------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------

def workload_views():
    block = block_of(WORKLOAD_ORIGIN, WORKLOAD_SHIFT)
    views = []
    clipped = 0
    for index in range(WORKLOAD_VIEWS):
        view, count = orbit_view(workload_angle(index), block)
        views.append(view)
        clipped += count
    assert clipped == 0, "workload samples clipped"
    return views


def make_workload(views):
    stream = [model.encode_view(view) for view in views]
    _, status, _ = write_case("workload", stream, WORKLOAD_ORIGIN, WORKLOAD_SHIFT, len(views))
    assert status == model.IRQ_DONE


def workload_statistics(views):
    block = block_of(WORKLOAD_ORIGIN, WORKLOAD_SHIFT)
    dv_values = []
    wt_values = []
    iu_values = []
    iv_values = []
    reads = 0
    distinct = 0
    columns = 0
    hits = {entries: 0 for entries in (4, 8, 16)}

    for half, view in enumerate(views):
        for tile in range(model.TILES):
            recent = {entries: [] for entries in hits}
            for yl in range(model.TILE_SIDE):
                for xl in range(model.TILE_SIDE):
                    column = model.column_setup(view, block, tile, xl, yl)
                    dv_values.append(column["dv"])
                    wt_values.append(column["wt"])
                    words = set()
                    columns += 1
                    for z in range(model.BLOCK_Z):
                        iu, _, iv, _ = model.voxel_coordinates(column, z)
                        iu_values.append(iu)
                        iv_values.append(iv)
                        for word in model.neighbourhood_reads(iu, iv):
                            reads += 1
                            words.add(word)
                            for entries, buffer in recent.items():
                                if word in buffer:
                                    hits[entries] += 1
                                    buffer.remove(word)
                                buffer.append(word)
                                del buffer[:-entries]
                    distinct += len(words)

    print("workload dv    %d .. %d (%.4f .. %.4f rows per voxel)"
          % (min(dv_values), max(dv_values), min(dv_values) / ONE, max(dv_values) / ONE))
    print("workload wt    %d .. %d (%.4f .. %.4f)"
          % (min(wt_values), max(wt_values), min(wt_values) / ONE, max(wt_values) / ONE))
    print("workload iu    %d .. %d   iv %d .. %d"
          % (min(iu_values), max(iu_values), min(iv_values), max(iv_values)))
    print("workload reads per column %.2f, distinct words per column %.2f"
          % (reads / columns, distinct / columns))
    for entries, count in hits.items():
        print("workload LRU reuse hits with %2d entries: %.1f%% of reads"
              % (entries, 100.0 * count / reads))

# ----------------------------------------------------------------------
# Window edges
# ----------------------------------------------------------------------

def edge_coverage(views, block):
    seen = set()
    for view in views:
        for _, _, _, column in all_columns(view, block):
            if not column["ok"]:
                continue
            iu0, _, _, _ = model.voxel_coordinates(column, 0)
            if iu0 < -1 or iu0 > 31:
                seen.add("column outside")
            for z in range(model.BLOCK_Z):
                iu, _, iv, _ = model.voxel_coordinates(column, z)
                for name, value in (("iu", iu), ("iv", iv)):
                    if value in (-1, 31):
                        seen.add("%s=%d" % (name, value))
                    elif value < -1:
                        seen.add("%s<-1" % name)
                    elif value > 31:
                        seen.add("%s>31" % name)
    return seen


def make_edges():
    block = block_of(CENTRED_ORIGIN, WORKLOAD_SHIFT)
    angles = [workload_angle(index) + 0.05 for index in (3, 9, 14, 27)]
    matrices = [orbit_matrix(angle) for angle in angles]

    # Low edges, high edges, geometry flag, then fully outside
    low = footprint(matrices[0], block)
    high = footprint(matrices[1], block)
    outside = footprint(matrices[3], block)
    windows = [
        (low[0] + 2, low[2] + 2),
        (high[1] - 32, high[3] - 32),
        centred_window(matrices[2], block),
        (outside[1] + 6, outside[3] - 12),
    ]
    matrices[2][0][2] = q16(0.75)
    matrices[2][2][2] = -q16(0.003)

    views = []
    for angle, matrix, (c0, r0) in zip(angles, matrices, windows):
        samples, _ = filtered_window(angle, c0, r0)
        views.append(model.new_view(matrix, c0, r0, samples))

    seen = edge_coverage(views[:2], block)
    wanted = {"iu=-1", "iu=31", "iv=-1", "iv=31", "iu<-1", "iu>31", "iv<-1", "iv>31", "column outside"}
    assert wanted <= seen, "edges case misses %s" % sorted(wanted - seen)
    assert footprint(matrices[3], block, *windows[3])[1] < -1, "last edges view reaches the window"

    stream = [model.encode_view(view) for view in views]
    _, status, _ = write_case("edges", stream, CENTRED_ORIGIN, WORKLOAD_SHIFT, len(views))
    assert status == model.IRQ_DONE | model.IRQ_GEOM

# ----------------------------------------------------------------------
# View boundary
# ----------------------------------------------------------------------

def make_boundary():
    block = block_of(WORKLOAD_ORIGIN, WORKLOAD_SHIFT)
    angle = workload_angle(3)
    matrix = orbit_matrix(angle)
    c0, r0 = centred_window(matrix, block)

    # Each view is the previous one moved by (3, 3), so tile column (0, 0)
    # lands on the words of the previous view's last column (3, 3)
    views = []
    for step in range(3):
        samples, _ = filtered_window(angle + step * math.pi / 2, c0, r0)
        views.append(model.new_view(translated(matrix, 3 * step, 3 * step), c0, r0, samples))

    for earlier, later in zip(views, views[1:]):
        for tile in range(model.TILES):
            last = model.column_setup(earlier, block, tile, 3, 3)
            first = model.column_setup(later, block, tile, 0, 0)
            assert all(last[key] == first[key] for key in ("ok", "u", "v0", "dv"))
            changed = 0
            for z in range(model.BLOCK_Z):
                iu, _, iv, _ = model.voxel_coordinates(first, z)
                for row, word_column in model.neighbourhood_reads(iu, iv):
                    if (model.word_value(earlier["samples"], row, word_column)
                            != model.word_value(later["samples"], row, word_column)):
                        changed += 1
            assert changed > 0, "boundary words carry equal data"

    stream = [model.encode_view(view) for view in views]
    _, status, _ = write_case("boundary", stream, WORKLOAD_ORIGIN, WORKLOAD_SHIFT, len(views))
    assert status == model.IRQ_DONE

# ----------------------------------------------------------------------
# View boundary at a row step near zero
# ----------------------------------------------------------------------

BOUNDARY_FLAT_SEED = 5531


def level_matrix():
    # W = 256 everywhere and 0.004 rows per voxel, so every voxel of a
    # column reads the same two words
    depth = q16(256)
    return [
        [q16(1.3 * 256), q16(0.4 * 256), 0, q16(0.37 * 256)],
        [q16(0.3 * 256), q16(1.1 * 256), q16(0.004 * 256), q16(0.45 * 256)],
        [0, 0, 0, depth],
    ]


def shared_window(matrices, block):
    bounds = [footprint(matrix, block) for matrix in matrices]
    iu_low = min(bound[0] for bound in bounds)
    iu_high = max(bound[1] for bound in bounds)
    iv_low = min(bound[2] for bound in bounds)
    iv_high = max(bound[3] for bound in bounds)
    width = iu_high + 2 - iu_low
    height = iv_high + 2 - iv_low
    assert width <= model.WINDOW and height <= model.WINDOW, "footprints wider than the window"
    return iu_low - (model.WINDOW - width) // 2, iv_low - (model.WINDOW - height) // 2


def make_boundary_flat():
    generator = random.Random(BOUNDARY_FLAT_SEED)
    block = block_of(CENTRED_ORIGIN, WORKLOAD_SHIFT)

    # Each view is the previous one moved by (3, 3) with new samples, so
    # every voxel of column (0, 0) reads the two words that every voxel of
    # column (3, 3) read in the view before, in all four tiles. Those words
    # are still in the reuse buffer when the next view starts.
    matrices = [translated(level_matrix(), 3 * step, 3 * step) for step in range(3)]
    c0, r0 = shared_window(matrices, block)
    views = [model.new_view(matrix, c0, r0, random_window(generator)) for matrix in matrices]

    for earlier, later in zip(views, views[1:]):
        for tile in range(model.TILES):
            last = model.column_setup(earlier, block, tile, 3, 3)
            first = model.column_setup(later, block, tile, 0, 0)
            reads = set()
            for column in (last, first):
                for z in range(model.BLOCK_Z):
                    iu, _, iv, _ = model.voxel_coordinates(column, z)
                    reads.add(tuple(model.neighbourhood_reads(iu, iv)))
            assert len(reads) == 1 and len(reads.pop()) == 2, "flat boundary words differ"

            # Words of the earlier view must change every contribution
            changed = sum(model.voxel_contribution(later["samples"], first, z)
                          != model.voxel_contribution(earlier["samples"], first, z)
                          for z in range(model.BLOCK_Z))
            assert changed == model.BLOCK_Z, "flat boundary words carry equal data"

    stream = [model.encode_view(view) for view in views]
    _, status, _ = write_case("boundary_flat", stream, CENTRED_ORIGIN, WORKLOAD_SHIFT, len(views))
    assert status == model.IRQ_DONE

# ----------------------------------------------------------------------
# Framing errors
# ----------------------------------------------------------------------

def make_discard_first(views):
    stream = [
        early_beats(views[7], 151),
        model.encode_view(views[0]),
        model.encode_view(views[16]),
        late_beats(views[24], 4),
    ]
    _, status, counts = write_case("discard_first", stream, WORKLOAD_ORIGIN, WORKLOAD_SHIFT, 4)
    assert (counts["accepted"], counts["discarded"]) == (2, 2)
    assert status == model.IRQ_DONE | model.IRQ_FRAME


def make_all_discarded(views):
    stream = [
        early_beats(views[3], 1),
        early_beats(views[4], model.VIEW_BEATS - 1),
        late_beats(views[5], 1),
    ]
    drain, status, _ = write_case("all_discarded", stream, WORKLOAD_ORIGIN, WORKLOAD_SHIFT, 3)
    assert not any(drain)
    assert status == model.IRQ_DONE | model.IRQ_FRAME

# ----------------------------------------------------------------------
# Depth limit
# ----------------------------------------------------------------------

def depth_matrices():
    # W = 136 + 2x + 2y + y / 65536 around the centred block, so column
    # (x=-1, y=-3) has Wq = 2^23 - 1 and column (x=-2, y=-2) has Wq = 2^23
    p20 = 2 * ONE
    p21 = 2 * ONE + 1
    p23 = (1 << 23) - 1 + p20 + 3 * p21
    near = [
        [16 * p20 + 128 * ONE, 16 * p21 - 128 * ONE, 0, 16 * p23],
        [16 * p20, 16 * p21, 128 * ONE, 16 * p23],
        [p20, p21, 0, p23],
    ]

    # W = 400 + 150x + 7y, negative at the west side of the block
    p20 = 150 * ONE
    p21 = 7 * ONE
    p23 = 400 * ONE
    spread = [
        [16 * p20, 16 * p21 + 300 * ONE, 0, 16 * p23],
        [16 * p20, 16 * p21, 200 * ONE, 16 * p23],
        [p20, p21, 0, p23],
    ]
    return near, spread


def make_depth():
    block = block_of(CENTRED_ORIGIN, WORKLOAD_SHIFT)
    first, _ = orbit_view(workload_angle(5), block)
    near, spread = depth_matrices()

    views = [first]
    for index, matrix in enumerate((near, spread)):
        samples, _ = filtered_window(workload_angle(12 + 7 * index), 0, 0)
        views.append(model.new_view(matrix, 0, 0, samples))

    depths = [column["wq"] for _, _, _, column in all_columns(views[1], block)]
    assert (1 << 23) - 1 in depths and (1 << 23) in depths
    invalid = sum(not column["ok"] for view in views[1:] for _, _, _, column in all_columns(view, block))
    assert 0 < invalid < 2 * 64

    stream = [model.encode_view(view) for view in views]
    _, status, _ = write_case("depth", stream, CENTRED_ORIGIN, WORKLOAD_SHIFT, len(views))
    assert status == model.IRQ_DONE | model.IRQ_DEPTH

# ----------------------------------------------------------------------
# Accumulator saturation
# ----------------------------------------------------------------------

SATURATE_VIEWS = 260
SATURATE_SHIFT = 31


def make_saturate():
    block = block_of(CENTRED_ORIGIN, SATURATE_SHIFT)
    matrix = orbit_matrix(workload_angle(2))
    c0, r0 = centred_window(matrix, block)
    samples = [[32767] * model.WINDOW for _ in range(model.WINDOW)]
    view = model.new_view(matrix, c0, r0, samples)

    iu_low, iu_high, iv_low, iv_high = footprint(matrix, block, c0, r0)
    assert 0 <= iu_low and iu_high <= 30 and 0 <= iv_low and iv_high <= 30

    beats = model.encode_view(view)
    drain, status, _ = write_case("saturate", [beats] * SATURATE_VIEWS, CENTRED_ORIGIN,
                                  SATURATE_SHIFT, SATURATE_VIEWS)
    assert all(beat == 0x7FFFFFFF7FFFFFFF for beat in drain)
    assert status == model.IRQ_DONE

# ----------------------------------------------------------------------
# Far block origin
# ----------------------------------------------------------------------

FAR_ORIGIN = (-32768, 32760, -32768)
FAR_SEED   = 9203


def far_matrix(row_step=169):
    # W = 130 everywhere, with X, Y and Z0 near the ends of their range.
    # P01 carries fraction bits down to bit 0, and with Y near 2^15 a change
    # of its bit 1 moves u by about two fraction steps. P11 cancels P12 * Z0, and c0 brings
    # 130 * X back into the window.
    return [
        [q16(130), ONE + 0x2B57, 0, q16(20.5)],
        [0, q16(row_step), q16(row_step), q16(1.7)],
        [0, 0, 0, q16(130)],
    ]


def make_far_origin():
    generator = random.Random(FAR_SEED)
    block = block_of(FAR_ORIGIN, WORKLOAD_SHIFT)

    # Two views inside the window, then numerators saturated high and low
    # by the window origin, and a row step of 200 rows per voxel, beyond
    # the range of dv
    settings = [
        (far_matrix(), -32475, -12),
        (far_matrix(), -32477, -11),
        (far_matrix(), -32768, -12),
        (far_matrix(), 32767, 32767),
        (far_matrix(26000), -32475, -12),
    ]
    views = [model.new_view(matrix, c0, r0, random_window(generator)) for matrix, c0, r0 in settings]

    for view in views[:2]:
        iu_low, iu_high, iv_low, iv_high = footprint(view["p"], block, view["c0"], view["r0"])
        assert 0 <= iu_low and iu_high <= 30 and 0 <= iv_low and iv_high <= 30, "far origin footprint"
    saturated = {"an high": 0, "an low": 0, "bn low": 0, "dv": 0}
    for view in views[2:]:
        for _, _, _, column in all_columns(view, block):
            assert column["ok"], "far origin column nearer than W = 128"
            saturated["an high"] += column["an"] == INT32_MAX
            saturated["an low"] += column["an"] == INT32_MIN
            saturated["bn low"] += column["bn"] == INT32_MIN
            saturated["dv"] += column["dv"] == (1 << 23) - 1
    assert all(saturated.values()), "far origin saturations %s" % saturated

    stream = [model.encode_view(view) for view in views]
    _, status, _ = write_case("far_origin", stream, FAR_ORIGIN, WORKLOAD_SHIFT, len(views))
    assert status == model.IRQ_DONE

# ----------------------------------------------------------------------
# Bank contention
# ----------------------------------------------------------------------

CONTENTION_ORIGIN = (0, 0, 0)
CONTENTION_SEED   = 4117


def contention_matrices():
    # W = 688 - 40x - 40y, so tile 3 sees the nearest columns, with row
    # steps up to 3.1 rows per voxel, while tile 0 steps about 0.6 rows.
    # Tile 3 needs a new word on nearly every voxel and the others on far
    # fewer, so bank conflicts hold tile 3 back and it finishes each view
    # well after the others. Every tile reads the first window columns,
    # which the feeder writes first.
    slope = q16(40)
    near_tile3 = [
        [0, 0, 0, q16(0.3 * 128)],
        [0, 0, q16(400), 0],
        [-slope, -slope, 0, q16(688)],
    ]

    # W = 256 everywhere, one window column per voxel column in x and
    # 2.3 rows per voxel in z, so all four tiles read the same banks in an
    # irregular order and the request queues fill up
    depth = q16(256)
    level = [
        [depth, 0, 0, 0],
        [0, 0, q16(2.3 * 256), q16(0.25 * 256)],
        [0, 0, 0, depth],
    ]
    return near_tile3, level


def make_contention():
    generator = random.Random(CONTENTION_SEED)
    block = block_of(CONTENTION_ORIGIN, WORKLOAD_SHIFT)
    near_tile3, level = contention_matrices()

    views = []
    for index in range(4):
        views.append(model.new_view(near_tile3, 0, -1 - index, random_window(generator)))
    for index in range(4):
        views.append(model.new_view(level, -4 - index, 0, random_window(generator)))

    for view in views:
        for _, _, _, column in all_columns(view, block):
            assert column["ok"], "contention case has a column nearer than W = 128"

    stream = [model.encode_view(view) for view in views]
    _, status, _ = write_case("contention", stream, CONTENTION_ORIGIN, WORKLOAD_SHIFT, len(views))
    assert status == model.IRQ_DONE

# ----------------------------------------------------------------------
# Column setup vectors
# ----------------------------------------------------------------------

SETUP_FIELDS = [
    ("p00", 32), ("p01", 32), ("p03", 32), ("p10", 32), ("p11", 32), ("p12", 32), ("p13", 32),
    ("p20", 32), ("p21", 32), ("p23", 32), ("c0", 16), ("r0", 16), ("ox", 16), ("oy", 16),
    ("oz", 16), ("k", 8), ("tile", 4), ("xl", 4), ("yl", 4),
]
RESULT_FIELDS = [("ok", 4), ("u", 25), ("v0", 25), ("dv", 24), ("wt", 24)]

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
INT16_MIN = -(1 << 15)
INT16_MAX = (1 << 15) - 1


def setup_vector(matrix, c0, r0, origin, k, tile, xl, yl):
    return {
        "p00": matrix[0][0], "p01": matrix[0][1], "p03": matrix[0][3],
        "p10": matrix[1][0], "p11": matrix[1][1], "p12": matrix[1][2], "p13": matrix[1][3],
        "p20": matrix[2][0], "p21": matrix[2][1], "p23": matrix[2][3],
        "c0": c0, "r0": r0, "ox": origin[0], "oy": origin[1], "oz": origin[2],
        "k": k, "tile": tile, "xl": xl, "yl": yl,
    }


def evaluate_vector(vector):
    matrix = [
        [vector["p00"], vector["p01"], 0, vector["p03"]],
        [vector["p10"], vector["p11"], vector["p12"], vector["p13"]],
        [vector["p20"], vector["p21"], 0, vector["p23"]],
    ]
    view = model.new_view(matrix, vector["c0"], vector["r0"], [[0] * model.WINDOW] * model.WINDOW)
    block = {"ox": vector["ox"], "oy": vector["oy"], "oz": vector["oz"], "k": vector["k"]}
    return model.column_setup(view, block, vector["tile"], vector["xl"], vector["yl"])


def format_vector(vector, column):
    fields = ["%0*x" % ((bits + 3) // 4, model.to_unsigned(vector[name], bits))
              for name, bits in SETUP_FIELDS]
    for name, bits in RESULT_FIELDS:
        value = int(column[name])
        fields.append("%0*x" % ((bits + 3) // 4, model.to_unsigned(value, bits)))
    return " ".join(fields)


def fits32(matrix):
    return all(INT32_MIN <= value <= INT32_MAX for row in matrix for value in row)


def flat_matrix(p03, p13, p12, p23):
    return [[0, 0, 0, p03], [0, 0, p12, p13], [0, 0, 0, p23]]


def edge_vectors():
    vectors = []
    zero = (0, 0, 0)

    # Hand-checked W = 256 column
    base = flat_matrix(10 << 24, (21 << 24) // 4, 3 << 24, 256 << 16)
    for k in (0, 8, 11, 12, 13, 31):
        vectors.append(setup_vector(base, 2, 1, zero, k, 0, 0, 0))

    # Depth thresholds and exponent steps
    for wq in ((1 << 23) - 1, 1 << 23, (1 << 23) + 1, (1 << 24) - 1, 1 << 24, (1 << 24) + 1,
               (1 << 31) - 1, 0, -1, INT32_MIN):
        vectors.append(setup_vector(flat_matrix(wq // 2, -(wq // 7), 1 << 20, wq),
                                    -3, 4, zero, 11, 1, 2, 3))

    # Largest depth the inputs allow
    big = [[INT32_MAX, INT32_MIN, 0, INT32_MAX],
           [INT32_MIN, INT32_MAX, INT32_MAX, INT32_MIN],
           [INT32_MAX, INT32_MAX, 0, INT32_MAX]]
    for k in (0, 23, 24, 31):
        vectors.append(setup_vector(big, INT16_MIN, INT16_MAX, (INT16_MAX, INT16_MAX, INT16_MIN), k, 3, 3, 3))

    # Numerator and row step saturation at W = 128
    for c0, r0, p03, p13, p12 in ((INT16_MIN, INT16_MIN, INT32_MAX, INT32_MAX, INT32_MAX),
                                  (INT16_MAX, INT16_MAX, INT32_MIN, INT32_MIN, INT32_MIN),
                                  (-256, 256, INT32_MAX, INT32_MIN, -(1 << 24)),
                                  (0, 0, 0, 0, (1 << 23) - 1)):
        vectors.append(setup_vector(flat_matrix(p03, p13, p12, 1 << 23), c0, r0, zero, 11, 0, 1, 0))

    # Block origin extremes on the orbit
    for origin in ((INT16_MIN, INT16_MIN, INT16_MIN), (INT16_MAX, INT16_MAX, INT16_MAX),
                   (INT16_MIN, INT16_MAX, 0), (-2401, 0, 0), (-2390, 0, -8)):
        vectors.append(setup_vector(orbit_matrix(0.0), -16, -16, origin, 11, 2, 1, 1))

    # Weight threshold at e = 24
    for k in (11, 12, 13):
        vectors.append(setup_vector(flat_matrix(0, 0, 0, (1 << 24) + 12345), 0, 0, zero, k, 0, 0, 0))

    # Workload columns, one per tile corner
    block = block_of(WORKLOAD_ORIGIN, WORKLOAD_SHIFT)
    matrix = orbit_matrix(workload_angle(5))
    c0, r0 = centred_window(matrix, block)
    for tile in range(model.TILES):
        for xl, yl in ((0, 0), (3, 0), (0, 3), (3, 3)):
            vectors.append(setup_vector(matrix, c0, r0, WORKLOAD_ORIGIN, WORKLOAD_SHIFT, tile, xl, yl))

    # Depth view around W = 128, every column of tile 0
    near, _ = depth_matrices()
    for yl in range(4):
        for xl in range(4):
            vectors.append(setup_vector(near, 0, 0, CENTRED_ORIGIN, WORKLOAD_SHIFT, 0, xl, yl))
    return vectors


def random_orbit_vector(generator):
    while True:
        angle = generator.uniform(0.0, 2.0 * math.pi)
        distance = generator.uniform(150.0, 3000.0)
        focal = generator.uniform(100.0, 3000.0)
        shift_u = generator.uniform(-40.0, 40.0)
        shift_v = generator.uniform(-40.0, 40.0)
        cos_t = math.cos(angle)
        sin_t = math.sin(angle)
        depth = [-cos_t, -sin_t, 0.0, distance]
        matrix = [
            [q16(-focal * sin_t + shift_u * depth[0]), q16(focal * cos_t + shift_u * depth[1]), 0,
             q16(shift_u * distance)],
            [q16(shift_v * depth[0]), q16(shift_v * depth[1]), q16(focal), q16(shift_v * distance)],
            [q16(value) for value in depth],
        ]
        if fits32(matrix):
            break
    origin = tuple(generator.randint(-300, 300) for _ in range(3))
    c0 = int(shift_u) + generator.randint(-60, 20)
    r0 = int(shift_v) + generator.randint(-60, 20)
    return setup_vector(matrix, c0, r0, origin, generator.randint(0, 31),
                        generator.randint(0, 3), generator.randint(0, 3), generator.randint(0, 3))


def random_vectors(generator):
    vectors = []

    # Orbit geometry with random scale
    for _ in range(80):
        vectors.append(random_orbit_vector(generator))

    # Depth near the limit
    for _ in range(40):
        vector = random_orbit_vector(generator)
        vector["p20"] = generator.randint(-(1 << 18), 1 << 18)
        vector["p21"] = generator.randint(-(1 << 18), 1 << 18)
        x, y = model.column_position(vector["tile"], vector["xl"], vector["yl"])
        target = (1 << 23) + generator.randint(-(1 << 12), 1 << 12)
        vector["p23"] = target - vector["p20"] * (vector["ox"] + x) - vector["p21"] * (vector["oy"] + y)
        vectors.append(vector)

    # Unrestricted inputs
    for _ in range(80):
        vector = {}
        for name, bits in SETUP_FIELDS[:-4]:
            vector[name] = model.to_signed(generator.getrandbits(bits), bits)
        vector["k"] = generator.randint(0, 31)
        for name in ("tile", "xl", "yl"):
            vector[name] = generator.randint(0, 3)
        if generator.random() < 0.5:
            vector["p23"] = abs(vector["p23"])
            vector["p20"] >>= generator.randint(0, 24)
            vector["p21"] >>= generator.randint(0, 24)
            vector["ox"] >>= generator.randint(0, 15)
            vector["oy"] >>= generator.randint(0, 15)
        vectors.append(vector)
    return vectors


def make_setup_vectors():
    generator = random.Random(20240613)
    vectors = edge_vectors() + random_vectors(generator)
    lines = []
    tally = {"ok": 0, "numerator saturated": 0, "dv saturated": 0, "wt saturated": 0, "wt zero": 0}
    for vector in vectors:
        column = evaluate_vector(vector)
        lines.append(format_vector(vector, column))
        if not column["ok"]:
            continue
        tally["ok"] += 1
        if {column["an"], column["bn"]} & {INT32_MIN, INT32_MAX}:
            tally["numerator saturated"] += 1
        if column["dv"] in (-(1 << 23), (1 << 23) - 1):
            tally["dv saturated"] += 1
        if column["wt"] == (1 << 24) - 1:
            tally["wt saturated"] += 1
        if column["wt"] == 0:
            tally["wt zero"] += 1
    write_lines(CASE_DIR / "column_setup.hex", lines)
    print("column_setup   vectors %d  " % len(lines)
          + "  ".join("%s %d" % (name, count) for name, count in tally.items()))

# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    views = workload_views()
    make_workload(views)
    make_edges()
    make_boundary()
    make_boundary_flat()
    make_discard_first(views)
    make_all_discarded(views)
    make_depth()
    make_saturate()
    make_far_origin()
    make_contention()
    make_setup_vectors()
    if "--stats" in sys.argv[1:]:
        workload_statistics(views)


if __name__ == "__main__":
    main()
