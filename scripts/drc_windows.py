"""List the windows that a sign-off drc run drew, with their markers.

Usage: python drc_windows.py RUN_FOLDER [RUN_FOLDER ...]

For each run folder (the --out of a sign-off run, or its drc/ folder) it
prints one line a window: its number, its box in um, and the markers that
the deck wrote for it, judged or not. A window whose GDS or report cannot
be read fails the script.
"""
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


# The clip keeps every shape that touches the window whole, and the die's
# boundary, so the window is taken as the median of the drawn layers' box
# edges, which a few long rails or a lone shape do not move.
BOUNDARY_LAYER = 235


def median(values):
    values = sorted(values)
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2


def window_box(gds):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        if not shapes.is_empty():
            boxes.append(shapes.bbox().to_dtype(layout.dbu))
    if not boxes:
        raise ValueError("no drawn shapes")
    return (median([box.left for box in boxes]), median([box.bottom for box in boxes]),
            median([box.right for box in boxes]), median([box.top for box in boxes]))


def marker_count(lyrdb):
    tree = ElementTree.parse(lyrdb)
    return len(tree.getroot().findall("./items/item"))


def main(folders):
    status = 0
    for folder in folders:
        drc = folder if os.path.basename(folder.rstrip("/")) == "drc" else os.path.join(folder, "drc")
        windows = sorted(glob.glob(os.path.join(drc, "window*.gds")),
                         key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        if not windows:
            print(f"FAIL {drc}: no windows")
            status = 1
            continue
        total = 0
        for gds in windows:
            number = re.search(r"window(\d+)\.gds$", gds).group(1)
            report = gds[:-4] + ".lyrdb"
            try:
                left, bottom, right, top = window_box(gds)
                markers = marker_count(report)
            except Exception as error:
                print(f"FAIL {drc}: window {number}: {error}")
                status = 1
                continue
            total += markers
            print(f"{drc} window {number}: ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}) um, {markers} markers")
        print(f"{drc}: {len(windows)} windows, {total} markers")
    return status


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
