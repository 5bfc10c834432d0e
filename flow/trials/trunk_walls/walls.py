#!/usr/bin/env python3
"""Wall rectangles around clock trunk pin windows (trial). Reads the dump that walls.tcl writes and
writes a Tcl file that makes the walls as routing obstructions. With --rows the walls keep to the
trunk cell's own row (the second form, run a2c). All figures are in database units."""
import bisect
import sys
from collections import defaultdict

REACH = 82          # the via stack's reach, as in the manufacturability report
THICK = {"M2": 36, "M3": 36, "M4": 48}
PIN_GAP = (45, 18)  # the gap that an M2 wall leaves at another net's pin, in x and y
MIN_PIECE = 9       # wall pieces narrower than this are dropped
BIN = 2000
ROW_WALL = 26    # M3 wall height, centred on the row edge
TRACK_BAND = 30  # the M2 and M4 walls leave this much of the row free at each edge


def grow(box, dx, dy=None):
    dy = dx if dy is None else dy
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, cut):
    if not overlaps(box, cut):
        return [box]
    x0, y0, x1, y1 = box
    pieces = []
    if cut[1] > y0:
        pieces.append((x0, y0, x1, cut[1]))
    if cut[3] < y1:
        pieces.append((x0, cut[3], x1, y1))
    my0, my1 = max(y0, cut[1]), min(y1, cut[3])
    if cut[0] > x0:
        pieces.append((x0, my0, cut[0], my1))
    if cut[2] < x1:
        pieces.append((cut[2], my0, x1, my1))
    return pieces


class Bins:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box):
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                self.bins[(bx, by)].append(box)

    def near(self, box):
        found = set()
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                found.update(self.bins.get((bx, by), ()))
        return found


def main(source, target, rows_mode):
    spacing = {}
    tracks = []
    straps = []
    trunk = []
    others = []
    die = None
    for line in open(source):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "L":
            spacing[words[1]] = int(words[3])
        elif kind == "X":
            tracks = sorted(int(word) for word in words[1:])
        elif kind == "D":
            die = tuple(int(word) for word in words[1:5])
        elif kind == "S":
            straps.append(tuple(int(word) for word in words[1:5]))
        elif kind in ("T", "P"):
            net, macro = int(words[1]), words[2] == "1"
            box = tuple(int(word) for word in words[3:7])
            row = tuple(int(word) for word in words[7:9]) if len(words) == 9 else None
            if rows_mode and row is None:
                sys.exit(f"walls.py: no cell row in: {line.strip()}")
            (trunk if kind == "T" else others).append((net, macro, box, row))
        else:
            sys.exit(f"walls.py: unparsed line: {line.strip()}")
    if not tracks or die is None or not trunk or set(spacing) != {"M2", "M3", "M4", "M5"}:
        sys.exit("walls.py: the dump lacks tracks, die, trunk pins or layers")

    m5_half = 12
    m5_keep = m5_half + spacing["M5"]
    windows = [grow(box, REACH) for _, _, box, _ in trunk]
    walled = []
    no_track = 0
    for window, (_, _, _, row) in zip(windows, trunk):
        low = bisect.bisect_left(tracks, window[0] + 24)
        high = bisect.bisect_right(tracks, window[2] - 24)
        free = False
        for centre in tracks[low:high]:
            if not any(s[1] < window[3] and window[1] < s[3] and s[0] - m5_keep < centre < s[2] + m5_keep
                       for s in straps):
                free = True
                break
        if free:
            walled.append((window, row))
        else:
            no_track += 1

    keep = {layer: Bins() for layer in THICK}
    for _, macro, box, _ in others:
        if macro:
            keep["M4"].add(grow(box, spacing["M4"] * 2))
            keep["M3"].add(grow(box, spacing["M3"] * 2))
        else:
            keep["M2"].add(grow(box, *PIN_GAP))
    walls = {layer: [] for layer in THICK}
    if rows_mode:
        # A trunk pin's own region: the window's width, and in height the row inside the M3 walls
        m3_half = ROW_WALL // 2
        inner = spacing["M3"] + m3_half + 5
        regions = []
        for window, (_, _, _, row) in zip(windows, trunk):
            regions.append((window[0], max(window[1], row[0] + inner), window[2], min(window[3], row[1] - inner)))
        for region in regions:
            for layer in ("M2", "M4"):
                keep[layer].add(grow(region, spacing[layer]))
            keep["M3"].add(grow(region, spacing["M3"], 0))

        for window, row in walled:
            x0, y0, x1, y1 = window
            for layer in ("M2", "M4"):
                s, t = spacing[layer], THICK[layer]
                walls[layer].append((x0 - s - t, row[0] + TRACK_BAND, x0 - s, row[1] - TRACK_BAND))
                walls[layer].append((x1 + s, row[0] + TRACK_BAND, x1 + s + t, row[1] - TRACK_BAND))
            s = spacing["M3"]
            left, right = x0 - s - THICK["M2"], x1 + s + THICK["M2"]
            bottom = max(row[0] + m3_half, y0 - s)
            top = min(row[1] - m3_half, y1 + s)
            walls["M3"].append((left, bottom - ROW_WALL, right, bottom))
            walls["M3"].append((left, top, right, top + ROW_WALL))
    else:
        for window in windows:
            for layer in THICK:
                keep[layer].add(grow(window, spacing[layer]))

        for window, _ in walled:
            x0, y0, x1, y1 = window
            for layer in ("M2", "M4"):
                s, t = spacing[layer], THICK[layer]
                walls[layer].append((x0 - s - t, y0 - s - t, x0 - s, y1 + s + t))
                walls[layer].append((x1 + s, y0 - s - t, x1 + s + t, y1 + s + t))
            s, t = spacing["M3"], THICK["M3"]
            walls["M3"].append((x0 - s - t, y0 - s - t, x1 + s + t, y0 - s))
            walls["M3"].append((x0 - s - t, y1 + s, x1 + s + t, y1 + s + t))

    pieces = {layer: [] for layer in THICK}
    for layer, boxes in walls.items():
        for box in boxes:
            box = (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
            if box[2] - box[0] < MIN_PIECE or box[3] - box[1] < MIN_PIECE:
                continue
            parts = [box]
            for cut in keep[layer].near(box):
                parts = [piece for part in parts for piece in subtract(part, cut)]
                if not parts:
                    break
            pieces[layer].extend(p for p in parts if p[2] - p[0] >= MIN_PIECE and p[3] - p[1] >= MIN_PIECE)

    with open(target, "w") as out:
        out.write("# Generated by walls.py from the trunk pin dump; routing obstructions around trunk pin windows\n")
        for layer, boxes in pieces.items():
            out.write(f"set walls_layer [$walls_tech findLayer {layer}]\n")
            for box in sorted(set(boxes)):
                out.write("odb::dbObstruction_create $walls_block $walls_layer %d %d %d %d\n" % box)
            out.write(f"incr walls_made {len(set(boxes))}\n")
    print(f"walls.py: {len(windows)} trunk pin windows, {len(walled)} walled, {no_track} with no free M5 track; "
          + ", ".join(f"{layer} {len(set(boxes))} pieces" for layer, boxes in pieces.items()))


if __name__ == "__main__":
    arguments = [argument for argument in sys.argv[1:] if argument != "--rows"]
    if len(arguments) != 2:
        sys.exit("usage: walls.py [--rows] DUMP OUT")
    main(arguments[0], arguments[1], "--rows" in sys.argv[1:])
