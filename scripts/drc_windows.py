"""Count the distinct windows that one or more drc draws of the sign-off command ran on.

Each draw leaves its clipped windows as drc/window*.gds in its run folder. A window is known by
the centre of the smallest-box layer with the most shapes in its clip, rounded to 1 um, and the
union over the folders given is printed. Reads only; judges nothing.

    $PYTHON_EXE scripts/drc_windows.py LEVEL RUN_FOLDER/drc [RUN_FOLDER/drc ...]
"""
import glob
import os
import sys

import klayout.db as db


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    best = None
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < 20 and box.height() < 20 and (best is None or region.count() > best[0]):
            best = (region.count(), box)
    if best is None:
        return None
    centre = best[1].center()
    return (round(centre.x), round(centre.y))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    level, folders = sys.argv[1], sys.argv[2:]
    union = set()
    for folder in folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            sys.exit(f"drc_windows: no window clips in {folder}")
        centres = [window_centre(path) for path in files]
        if None in centres:
            sys.exit(f"drc_windows: a clip in {folder} has no window-sized layer")
        print(f"{folder}: {len(set(centres))} windows")
        union |= set(centres)
    print(f"{level}: {len(union)} distinct windows over {len(folders)} draws")


if __name__ == "__main__":
    main()
