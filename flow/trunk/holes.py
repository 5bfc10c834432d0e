#!/usr/bin/env python3
"""Routing obstructions for the trunk scratch route. Reads the dump that route_scratch.tcl
writes (die box, layers, trunk pin boxes with their net's id) and writes a Tcl file that covers M2
to M4 with obstructions everywhere except holes at the trunk pins. Figures in DBU.

A hole is the pin's box grown by the via stack's reach (0.082 um, as in the manufacturability
report) and then by a clearance, meant as what the layer's rules demand from a wide obstruction,
so that a wire that keeps it lies inside the pin window. The clearances come from the kit's
technology LEF: on M2 (horizontal) the end-of-line keep-out reaches 0.031 um ahead of a line end
and the spacing is 0.018 um beside it, on M3 (vertical) the same turned, and on M4 the spacing
table asks 0.072 um next to metal wider than 0.025 um, which every obstruction is. A first run with
the plain spacing (0.018, 0.018, 0.024) left 4,667 violations after its first iteration, 2,207 of
them on M4.

With --exclusive (the second form) holes of different nets do not touch: where two of them would
overlap or come closer than the layer's spacing, each is cut back to its own side of the midline
between the two pin boxes, across the axis on which the boxes lie further apart, and half the
spacing short of it. In the first form (run t3) the holes formed a connected region wherever trunk
pins stand close, and 14,123 of the scratch route's 18,626 trunk shapes outside their own windows
reached into another trunk net's window.

The free area is cut into horizontal slabs at every hole edge; the gaps between holes in a slab
become obstructions, and equal gaps of neighbouring slabs are merged."""
import sys
from collections import defaultdict

REACH = 82
CLEARANCE = {"M2": (31, 18), "M3": (18, 31), "M4": (72, 72)}  # (x, y)
SPACING = {"M2": 18, "M3": 18, "M4": 24}
BIN = 2000


def exclusive(holes, pins, nets, spacing):
    """Cut each hole back from every hole of another net that it overlaps or nears."""
    bins = defaultdict(list)
    for index, hole in enumerate(holes):
        for bx in range(hole[0] // BIN, hole[2] // BIN + 1):
            for by in range(hole[1] // BIN, hole[3] // BIN + 1):
                bins[(bx, by)].append(index)
    cut = [list(hole) for hole in holes]
    half = (spacing + 1) // 2
    for index, hole in enumerate(holes):
        near = set()
        for bx in range((hole[0] - spacing) // BIN, (hole[2] + spacing) // BIN + 1):
            for by in range((hole[1] - spacing) // BIN, (hole[3] + spacing) // BIN + 1):
                near.update(bins.get((bx, by), ()))
        pin = pins[index]
        for other in near:
            if nets[other] == nets[index]:
                continue
            o = holes[other]
            if not (hole[0] < o[2] + spacing and o[0] < hole[2] + spacing
                    and hole[1] < o[3] + spacing and o[1] < hole[3] + spacing):
                continue
            q = pins[other]
            gap_x = max(q[0] - pin[2], pin[0] - q[2])
            gap_y = max(q[1] - pin[3], pin[1] - q[3])
            if gap_x >= gap_y:
                if q[0] >= pin[2]:
                    middle = (pin[2] + q[0]) // 2
                    cut[index][2] = min(cut[index][2], middle - half)
                else:
                    middle = (q[2] + pin[0] + 1) // 2
                    cut[index][0] = max(cut[index][0], middle + half)
            else:
                if q[1] >= pin[3]:
                    middle = (pin[3] + q[1]) // 2
                    cut[index][3] = min(cut[index][3], middle - half)
                else:
                    middle = (q[3] + pin[1] + 1) // 2
                    cut[index][1] = max(cut[index][1], middle + half)
    return [tuple(box) for box in cut if box[0] < box[2] and box[1] < box[3]]


def main(arguments):
    form_exclusive = "--exclusive" in arguments
    # With --tight (the third form) a hole is the pin window itself, with no clearance. Run t3
    # showed that the router keeps no clearance from an obstruction on these layers (4,286 shapes
    # up to 72 nm past their window inside their hole), so a wire that stays in the hole stays in
    # the window.
    form_tight = "--tight" in arguments
    arguments = [a for a in arguments if a not in ("--exclusive", "--tight")]
    if len(arguments) != 2:
        raise SystemExit("usage: holes.py [--exclusive] [--tight] DUMP OUT")
    clearance = {name: (0, 0) for name in CLEARANCE} if form_tight else CLEARANCE
    dump_path, out_path = arguments
    layers = []
    pins = []
    nets = []
    die = None
    with open(dump_path) as handle:
        for line in handle:
            field = line.split()
            if field[0] == "D":
                die = tuple(int(v) for v in field[1:5])
            elif field[0] == "L":
                layers.append(field[1])
            elif field[0] == "P":
                nets.append(int(field[1]))
                pins.append(tuple(int(v) for v in field[2:6]))
            else:
                raise SystemExit(f"holes.py: unparsed line {line!r}")
    if die is None or not layers or not pins:
        raise SystemExit("holes.py: the dump lacks the die, the layers or the pins")
    total = 0
    with open(out_path, "w") as out:
        out.write("# generated by holes.py%s%s from %s\n" % (" --exclusive" if form_exclusive else "",
                                                      " --tight" if form_tight else "", dump_path))
        for name in layers:
            grow_x = REACH + clearance[name][0]
            grow_y = REACH + clearance[name][1]
            holes = [(max(die[0], x0 - grow_x), max(die[1], y0 - grow_y),
                      min(die[2], x1 + grow_x), min(die[3], y1 + grow_y)) for x0, y0, x1, y1 in pins]
            if form_exclusive:
                holes = exclusive(holes, pins, nets, SPACING[name])
            ys = sorted({die[1], die[3]} | {h[1] for h in holes} | {h[3] for h in holes})
            holes.sort(key=lambda h: h[1])
            open_pieces = {}  # (x0, x1) -> y where the piece began
            active = []
            next_hole = 0
            rects = []
            for low, high in zip(ys, ys[1:]):
                active = [h for h in active if h[3] > low]
                while next_hole < len(holes) and holes[next_hole][1] <= low:
                    if holes[next_hole][3] > low:
                        active.append(holes[next_hole])
                    next_hole += 1
                spans = sorted((h[0], h[2]) for h in active)
                gaps = []
                cursor = die[0]
                for x0, x1 in spans:
                    if x0 > cursor:
                        gaps.append((cursor, x0))
                    cursor = max(cursor, x1)
                if cursor < die[2]:
                    gaps.append((cursor, die[2]))
                gap_set = set(gaps)
                for key in list(open_pieces):
                    if key not in gap_set:
                        rects.append((key[0], open_pieces.pop(key), key[1], low))
                for key in gaps:
                    open_pieces.setdefault(key, low)
            for key, start in open_pieces.items():
                rects.append((key[0], start, key[1], die[3]))
            for x0, y0, x1, y1 in rects:
                out.write(f"holes_obstruct {name} {x0} {y0} {x1} {y1}\n")
            total += len(rects)
            print(f"holes.py: {name} {len(rects)} obstructions around {len(holes)} holes")
    print(f"holes.py: {total} obstructions written")


if __name__ == "__main__":
    main(sys.argv[1:])
