#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tile_cases.py
# View sets and expected contributions for the tile test
# ----------------------------------------------------------------------

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as cases          # noqa: E402
import hesdin_model as model       # noqa: E402

# ----------------------------------------------------------------------
# Record layout
# ----------------------------------------------------------------------

# Entry 0 holds the view count. Each view then takes one header word
# (half, first flag, depth error per tile), the eight broadcast words,
# 1024 samples (row * 32 + column) and 4 x 256 expected contributions
# (tile * 256 + contribution address).

RECORD  = 1 + 8 + 1024 + 1024
ONE     = 1 << 16


def broadcast_words(view, block):
    words = [word for word, _ in model.encode_view(view)][:7]
    words.append(model.to_unsigned(block["ox"], 16)
                 | (model.to_unsigned(block["oy"], 16) << 16)
                 | (model.to_unsigned(block["oz"], 16) << 32)
                 | ((block["k"] & 31) << 48))
    return words


def view_record(view, block, half, first):
    expected = [0] * 1024
    errors = 0
    for tile in range(model.TILES):
        for yl in range(model.TILE_SIDE):
            for xl in range(model.TILE_SIDE):
                column = model.column_setup(view, block, tile, xl, yl)
                if not column["ok"]:
                    errors |= 1 << tile
                for z in range(model.BLOCK_Z):
                    address = (xl << 6) | (yl << 4) | z
                    value = model.voxel_contribution(view["samples"], column, z)
                    expected[tile * 256 + address] = model.to_unsigned(value, 24)

    header = half | (int(first) << 1) | (errors << 4)
    samples = [model.to_unsigned(view["samples"][r][c], 16) for r in range(32) for c in range(32)]
    return [header] + broadcast_words(view, block) + samples + expected


def write_views(path, entries):
    lines = ["%016x" % len(entries)]
    for view, block, half, first in entries:
        lines += ["%016x" % word for word in view_record(view, block, half, first)]
    path.write_text("\n".join(lines) + "\n")
    print("%-28s %3d views" % (path.name, len(entries)))

# ----------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------

def workload_set():
    block = cases.block_of(cases.WORKLOAD_ORIGIN, cases.WORKLOAD_SHIFT)
    views = cases.workload_views()
    return [(view, block, index % 2, index == 0) for index, view in enumerate(views)]

# ----------------------------------------------------------------------
# Window edges, depth, row steps and weights
# ----------------------------------------------------------------------

def scaled_rows(matrix, factor):
    changed = [row[:] for row in matrix]
    changed[1] = [int(round(entry * factor)) for entry in changed[1]]
    return changed


def placed_view(matrix, block, angle, samples=None):
    c0, r0 = cases.centred_window(matrix, block) if fits(matrix, block) else (0, 0)
    if samples is None:
        samples, _ = cases.filtered_window(angle, c0, r0)
    return model.new_view(matrix, c0, r0, samples)


def fits(matrix, block):
    iu_low, iu_high, iv_low, iv_high = cases.footprint(matrix, block)
    return iu_high + 2 - iu_low <= 32 and iv_high + 2 - iv_low <= 32


def tile_footprint(matrix, block, tile):
    view = model.new_view(matrix, 0, 0, [[0] * 32] * 32)
    iu_values = []
    iv_values = []
    for yl in range(model.TILE_SIDE):
        for xl in range(model.TILE_SIDE):
            column = model.column_setup(view, block, tile, xl, yl)
            for z in range(model.BLOCK_Z):
                iu, _, iv, _ = model.voxel_coordinates(column, z)
                iu_values.append(iu)
                iv_values.append(iv)
    return min(iu_values), max(iu_values), min(iv_values), max(iv_values)


def random_samples(generator, low=-32768, high=32767):
    return [[generator.randint(low, high) for _ in range(32)] for _ in range(32)]


def extreme_samples():
    return [[32767 if (r + c) % 2 else -32768 for c in range(32)] for r in range(32)]


def edge_set(generator):
    block = cases.block_of(cases.CENTRED_ORIGIN, cases.WORKLOAD_SHIFT)
    entries = []

    # Low and high window edges, then a view that misses the window
    for index, side in ((3, "low"), (9, "high"), (27, "outside")):
        angle = cases.workload_angle(index) + 0.05
        matrix = cases.orbit_matrix(angle)
        iu_low, iu_high, iv_low, iv_high = cases.footprint(matrix, block)
        if side == "low":
            c0, r0 = iu_low + 2, iv_low + 2
        elif side == "high":
            c0, r0 = iu_high - 32, iv_high - 32
        else:
            c0, r0 = iu_high + 6, iv_high - 12
        samples, _ = cases.filtered_window(angle, c0, r0)
        entries.append((model.new_view(matrix, c0, r0, samples), block))

    # Window edges placed on each tile's own footprint, so that every tile
    # sees iu = -1, iu = 31, iv = -1 and iv = 31
    angle = cases.workload_angle(17) + 0.05
    matrix = cases.orbit_matrix(angle)
    for tile in range(model.TILES):
        iu_low, iu_high, iv_low, iv_high = tile_footprint(matrix, block, tile)
        for c0, r0 in ((iu_low + 1, iv_low + 1), (iu_high - 31, iv_high - 31)):
            entries.append((model.new_view(matrix, c0, r0, random_samples(generator)), block))

    # Nonzero P02 and P22 are ignored
    angle = cases.workload_angle(14) + 0.05
    matrix = cases.orbit_matrix(angle)
    c0, r0 = cases.centred_window(matrix, block)
    matrix[0][2] = cases.q16(0.75)
    matrix[2][2] = -cases.q16(0.003)
    entries.append((model.new_view(matrix, c0, r0, random_samples(generator)), block))

    # Depth limit and columns behind the source
    for index, matrix in enumerate(cases.depth_matrices()):
        samples, _ = cases.filtered_window(cases.workload_angle(12 + 7 * index), 0, 0)
        entries.append((model.new_view(matrix, 0, 0, samples), block))

    # Row steps: negative, almost zero, large and small
    for index, factor in ((5, -1.0), (6, 0.02), (7, 2.6), (8, 0.45), (10, -1.7)):
        angle = cases.workload_angle(index)
        matrix = scaled_rows(cases.orbit_matrix(angle), factor)
        entries.append((placed_view(matrix, block, angle, random_samples(generator)), block))

    # Weight saturation with extreme samples, and a tiny weight
    matrix = cases.orbit_matrix(cases.workload_angle(2))
    entries.append((placed_view(matrix, block, 0.0, extreme_samples()), dict(block, k=31)))
    matrix = cases.orbit_matrix(cases.workload_angle(20))
    entries.append((placed_view(matrix, block, 0.0, extreme_samples()), dict(block, k=6)))

    # Random geometry near the orbit, then fully random matrices
    for _ in range(4):
        angle = generator.uniform(0.0, 2.0 * math.pi)
        matrix = cases.orbit_matrix(angle)
        for row in matrix:
            for column in (0, 1, 3):
                row[column] += generator.randint(-ONE * 40, ONE * 40)
        matrix[1][2] = int(matrix[1][2] * generator.uniform(-2.0, 2.0))
        view = placed_view(matrix, block, angle, random_samples(generator))
        view["c0"] += generator.randint(-6, 6)
        view["r0"] += generator.randint(-6, 6)
        origin = {"ox": generator.randint(-8, 2), "oy": generator.randint(-8, 2),
                  "oz": generator.randint(-12, -4), "k": generator.randint(8, 13)}
        entries.append((view, origin))

    for _ in range(2):
        matrix = [[generator.randint(-(1 << 31), (1 << 31) - 1) for _ in range(4)] for _ in range(3)]
        matrix[2][3] = generator.randint(1 << 24, (1 << 31) - 1)
        origin = {"ox": generator.randint(-32768, 32767), "oy": generator.randint(-32768, 32767),
                  "oz": generator.randint(-32768, 32767), "k": generator.randint(0, 31)}
        view = model.new_view(matrix, generator.randint(-32768, 32767), generator.randint(-32768, 32767),
                              random_samples(generator))
        entries.append((view, origin))

    return [(view, origin, index % 2, index == 0) for index, (view, origin) in enumerate(entries)]

# ----------------------------------------------------------------------
# View boundary on one half
# ----------------------------------------------------------------------

def boundary_set():
    block = cases.block_of(cases.WORKLOAD_ORIGIN, cases.WORKLOAD_SHIFT)
    angle = cases.workload_angle(3)
    matrix = cases.orbit_matrix(angle)
    c0, r0 = cases.centred_window(matrix, block)

    # Each view moves the last column's words onto the next view's first
    # column. The first four views share half 0, so only the flush keeps
    # the earlier samples out; the rest alternate and overlap.
    views = []
    for step in range(8):
        samples, _ = cases.filtered_window(angle + step * math.pi / 2, c0, r0)
        moved = cases.translated(matrix, 3 * (step % 3), 3 * (step % 3))
        views.append(model.new_view(moved, c0, r0, samples))

    # With a row step near zero every voxel of a column reads the same two
    # words, so the next view's first column would hit them without a flush.
    flat = scaled_rows(matrix, 0.02)
    for step in range(4):
        samples, _ = cases.filtered_window(angle + 0.3 * step, c0, r0)
        moved = cases.translated(flat, 3 * step, 3 * step)
        views.append(model.new_view(moved, c0, r0, samples))

    halves = [0, 0, 0, 0, 1, 0, 1, 0, 1, 1, 1, 0]
    return [(view, block, halves[index], index == 0) for index, view in enumerate(views)]

# ----------------------------------------------------------------------
# Full read rate
# ----------------------------------------------------------------------

def rate_set(generator):
    # W = 256, one window column per voxel column in x and exactly 2 rows
    # per voxel in z, starting at row 0.25. Every voxel then reads one new
    # even row on port 0 and one new odd row on port 1, and rows 0 to 31
    # are all inside the window.
    block = cases.block_of((0, 0, 0), cases.WORKLOAD_SHIFT)
    depth = cases.q16(256)
    matrix = [
        [depth, 0, 0, cases.q16(0.5 * 256)],
        [0, 0, cases.q16(2 * 256), cases.q16(0.25 * 256)],
        [0, 0, 0, depth],
    ]
    views = [model.new_view(matrix, -4, 0, random_samples(generator)) for _ in range(4)]

    for view in views:
        for tile in range(model.TILES):
            last_reads = None
            for yl in range(model.TILE_SIDE):
                for xl in range(model.TILE_SIDE):
                    column = model.column_setup(view, block, tile, xl, yl)
                    for z in range(model.BLOCK_Z):
                        iu, _, iv, _ = model.voxel_coordinates(column, z)
                        reads = model.neighbourhood_reads(iu, iv)
                        assert len(reads) == 2 and reads[0][0] % 2 == 0, "rate view misses a read"
                        assert last_reads is None or not set(reads) & set(last_reads), "rate view reuses a word"
                        last_reads = reads
    return [(view, block, index % 2, index == 0) for index, view in enumerate(views)]

# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    folder = Path(arguments.output)
    folder.mkdir(parents=True, exist_ok=True)
    generator = random.Random(arguments.seed)

    write_views(folder / "workload.hex", workload_set())
    write_views(folder / "edges.hex", edge_set(generator))
    write_views(folder / "boundary.hex", boundary_set())
    write_views(folder / "rate.hex", rate_set(generator))


if __name__ == "__main__":
    main()
