#!/usr/bin/env python3
# ----------------------------------------------------------------------
# source_list.py
# RTL file list of one level for the flow
# ----------------------------------------------------------------------

import glob
import json
import os
import sys


def main():
    project, level, *folders = sys.argv[1:]

    # A folder given with a leading minus is left out: the RTL of a
    # hardened block, which the parent reads as its Liberty cell.
    skipped = [folder[1:] for folder in folders if folder.startswith("-")]
    folders = [folder for folder in folders if not folder.startswith("-")]
    description = os.path.join(project, "designs", f"{level}.json")

    if os.path.exists(description):
        with open(description) as handle:
            patterns = json.load(handle)["files"]
    else:
        patterns = [os.path.join(folder, "*.sv") for folder in folders]

    files = []
    for pattern in patterns:
        for path in sorted(glob.glob(os.path.join(project, pattern))):
            relative = os.path.relpath(path, project)
            if any(relative.startswith(folder + "/") for folder in skipped):
                continue
            if path not in files:
                files.append(path)
    print(" ".join(files))


if __name__ == "__main__":
    main()
