# ----------------------------------------------------------------------
# column_setup_vectors.py
# Builds the column setup unit test vectors per view
# ----------------------------------------------------------------------

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import hesdin_model as model  # noqa: E402

# ----------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------

MATRIX_NAMES = ["p00", "p01", "p03", "p10", "p11", "p12", "p13", "p20", "p21", "p23"]
ORIGIN_NAMES = ["c0", "r0", "ox", "oy", "oz"]
RESULT_NAMES = ["ok", "u", "v0", "dv", "wt"]
RESULT_BITS  = [1, 25, 25, 24, 24]

# Committed vector line: matrix, c0 r0 ox oy oz, k, tile_id xl yl, results
CASE_FIELDS = ([(name, 32) for name in MATRIX_NAMES] + [(name, 16) for name in ORIGIN_NAMES]
               + [("k", 5), ("tile", 2), ("xl", 2), ("yl", 2)]
               + list(zip(RESULT_NAMES, RESULT_BITS)))
SIGNED_FIELDS = set(MATRIX_NAMES + ORIGIN_NAMES + ["u", "v0", "dv"])

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

# ----------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------

def read_cases(path):
    """Group consecutive vectors of one view and tile into one record."""
    records = []
    for line in path.read_text().split("\n"):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != len(CASE_FIELDS):
            sys.exit(f"{path}: line has {len(words)} fields, expected {len(CASE_FIELDS)}")
        vector = {}
        for (name, bits), word in zip(CASE_FIELDS, words):
            value = int(word, 16)
            vector[name] = model.to_signed(value, bits) if name in SIGNED_FIELDS else value
        view = {name: vector[name] for name in MATRIX_NAMES + ORIGIN_NAMES + ["k"]}
        column = 4 * vector["yl"] + vector["xl"]
        if (not records or records[-1]["view"] != view or records[-1]["tile"] != vector["tile"]
                or column in records[-1]["columns"]):
            records.append({"view": view, "tile": vector["tile"], "columns": {}})
        records[-1]["columns"][column] = [vector[name] for name in RESULT_NAMES]
    return records

# ----------------------------------------------------------------------
# Random views checked against the model
# ----------------------------------------------------------------------

def model_columns(view, tile):
    matrix = [[view["p00"], view["p01"], 0, view["p03"]],
              [view["p10"], view["p11"], view["p12"], view["p13"]],
              [view["p20"], view["p21"], 0, view["p23"]]]
    samples = [[0] * model.WINDOW for _ in range(model.WINDOW)]
    model_view = model.new_view(matrix, view["c0"], view["r0"], samples)
    block = {"ox": view["ox"], "oy": view["oy"], "oz": view["oz"], "k": view["k"]}
    columns = {}
    for column in range(16):
        result = model.column_setup(model_view, block, tile, column % 4, column // 4)
        columns[column] = [int(result[name]) for name in RESULT_NAMES]
    return columns


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def unrestricted_view(rng):
    view = {name: rng.randint(INT32_MIN, INT32_MAX) for name in MATRIX_NAMES}
    for name in ORIGIN_NAMES:
        view[name] = rng.randint(-(1 << 15), (1 << 15) - 1)
    view["k"] = rng.randint(0, 31)
    return view


def orbit_view(rng):
    """A view whose window lands near the tile's columns."""
    while True:
        view = {name: rng.randint(-300, 300) for name in ORIGIN_NAMES}
        depth = rng.uniform(100.0, 6000.0)
        slope_x = rng.uniform(-0.9, 0.9)
        slope_y = rng.uniform(-0.9, 0.9)
        centre_x = view["ox"] + 4
        centre_y = view["oy"] + 4
        view["p20"] = round(slope_x * 65536)
        view["p21"] = round(slope_y * 65536)
        view["p23"] = round(depth * 65536) - view["p20"] * centre_x - view["p21"] * centre_y
        column = view["c0"] + rng.uniform(-6.0, 38.0)
        row = view["r0"] + rng.uniform(-6.0, 38.0)
        view["p00"] = round((column * slope_x + rng.uniform(-3.0, 3.0) * depth) * 65536 / 8)
        view["p01"] = round((column * slope_y + rng.uniform(-3.0, 3.0) * depth) * 65536 / 8)
        view["p03"] = round(column * depth * 65536) - view["p00"] * centre_x - view["p01"] * centre_y
        view["p10"] = round(row * slope_x * 65536)
        view["p11"] = round(row * slope_y * 65536)
        view["p12"] = round(rng.uniform(-2.5, 2.5) * depth * 65536 / 64)
        view["p13"] = (round(row * depth * 65536) - view["p10"] * centre_x
                       - view["p11"] * centre_y - view["p12"] * view["oz"])
        view["k"] = rng.randint(5, 14)
        if all(fits(view[name], 32) for name in MATRIX_NAMES):
            return view


def threshold_view(rng):
    """Depth crossing 2^23 inside the tile, with the weight near saturation."""
    view = {name: 0 for name in MATRIX_NAMES + ORIGIN_NAMES}
    view["p20"] = rng.randint(-3, 3)
    view["p21"] = rng.randint(-3, 3)
    shift = rng.randint(0, 7)
    view["p23"] = (1 << (23 + shift)) + rng.randint(-12, 12)
    view["p03"] = rng.randint(INT32_MIN, INT32_MAX)
    view["p12"] = rng.randint(INT32_MIN, INT32_MAX)
    view["p13"] = rng.randint(INT32_MIN, INT32_MAX)
    view["k"] = min(31, shift + rng.choice([0, 1, 11, 12, 13]))
    return view

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def record_words(record):
    view = record["view"]
    words = [record["tile"]]
    words += [view[name] & 0xFFFFFFFF for name in MATRIX_NAMES]
    words += [view[name] & 0xFFFF for name in ORIGIN_NAMES]
    words.append(view["k"])
    words.append(sum(1 << column for column in record["columns"]))
    for column in range(16):
        values = record["columns"].get(column, [0] * len(RESULT_NAMES))
        words += [value & ((1 << bits) - 1) for value, bits in zip(values, RESULT_BITS)]
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases" / "column_setup.hex"))
    parser.add_argument("--random-views", type=int, default=160)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    records = read_cases(pathlib.Path(arguments.cases))
    committed = sum(len(record["columns"]) for record in records)

    rng = random.Random(arguments.seed)
    makers = [orbit_view, orbit_view, unrestricted_view, threshold_view]
    for index in range(arguments.random_views):
        tile = index % 4
        view = makers[index % len(makers)](rng)
        records.append({"view": view, "tile": tile, "columns": model_columns(view, tile)})

    # tile_id is static in a tile, so the bench changes it only between groups
    records.sort(key=lambda record: record["tile"])

    with open(arguments.output, "w") as handle:
        handle.write(f"// generated by column_setup_vectors.py from {arguments.cases}\n")
        handle.write(f"// {committed} committed vectors, {arguments.random_views} model views\n")
        handle.write(f"{len(records):016x}\n")
        for record in records:
            handle.write(" ".join(f"{word:016x}" for word in record_words(record)) + "\n")
    print(f"{len(records)} views, {committed} committed vectors, "
          f"{16 * arguments.random_views} model columns")


if __name__ == "__main__":
    main()
