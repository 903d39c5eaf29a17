#!/usr/bin/env python3
"""Which DRC windows two or more sign-off runs of one layout have in common.

Each sign-off run of the drc check cuts its windows out of the GDS as
drc/windowN.gds in its output folder. Window files of two runs differ byte for
byte even where they hold the same window, so a window is known here by its
shapes: the sorted list of (layer, datatype, box) of every shape in the file,
hashed. Two runs of one layout that drew the same window give the same hash.

    $PYTHON_EXE scripts/drc_windows.py OUT1 OUT2 [OUT3 ...]

OUT is a sign-off output folder (the one that holds drc/). The script prints
the windows of each run, those that each pair shares, and the windows of all
runs together. It exits 1 when a folder has no window files, when a file cannot
be read, or when two files of one run hold the same shapes.
"""
import glob
import hashlib
import os
import sys

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("drc_windows: the klayout module is missing (run with $PYTHON_EXE)")


def window_key(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        raise ValueError(f"{path}: no top cell")
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        it = top.begin_shapes_rec(index)
        while not it.at_end():
            box = it.shape().bbox().transformed(it.trans())
            shapes.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
            it.next()
    if not shapes:
        raise ValueError(f"{path}: no shapes")
    shapes.sort()
    return hashlib.sha256(repr(shapes).encode()).hexdigest()


def run_windows(folder):
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        raise ValueError(f"{folder}: no drc/window*.gds")
    keys = {}
    for path in files:
        key = window_key(path)
        if key in keys:
            raise ValueError(f"{path} holds the same shapes as {keys[key]}")
        keys[key] = path
    return keys


def main(argv):
    if len(argv) < 2:
        print(__doc__.strip().splitlines()[0], file=sys.stderr)
        print("usage: drc_windows.py OUT1 OUT2 [OUT3 ...]", file=sys.stderr)
        return 1
    runs = {}
    try:
        for folder in argv:
            runs[folder] = run_windows(folder)
    except (ValueError, RuntimeError, OSError) as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        return 1
    for folder, keys in runs.items():
        print(f"windows {len(keys):5d}  {folder}")
    names = list(runs)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            common = len(set(runs[first]) & set(runs[second]))
            print(f"common  {common:5d}  {first} and {second}")
    union = set().union(*(set(keys) for keys in runs.values()))
    print(f"all     {len(union):5d}  different windows in the {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
