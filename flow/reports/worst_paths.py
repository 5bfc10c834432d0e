#!/usr/bin/env python3
"""Short excerpt of sign-off's worst setup and hold path of each mode: the clock edges, the clock
pins of both ends, the endpoint's data pin and the slack sums; the clock tree and data cells
between them are left out."""
import argparse
import re
import sys
from pathlib import Path

PATHS = (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold"))
KEEP = re.compile(r"clock core_clk \((rise|fall) edge\)|\(in\)$|/(CLK|clk) \(|data arrival time|"
                  r"data required time|clock uncertainty|reconvergence|library (setup|hold) time|slack \(")


def excerpt(report):
    lines = report.read_text().splitlines()
    ends = [i for i, line in enumerate(lines) if "slack (" in line]
    if not ends or not lines[0].startswith("Startpoint"):
        raise ValueError(f"{report}: no path found")
    path = lines[:ends[0] + 1]
    endpoint = path[2].split()[1]
    kept = []
    for line in path:
        header = line.startswith(("Startpoint", "Endpoint", "Path Type")) or line.startswith("    ")\
            and line.strip().startswith("(")
        data_pin = f"{endpoint}/" in line and " (" in line
        if (header or KEEP.search(line) or data_pin) and "source latency" not in line:
            if not kept or kept[-1] != line:
                kept.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=Path, help="sign-off's timing folder (build/signoff/<out>/timing)")
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()
    out = [arguments.title, ""]
    for mode, corner, check in PATHS:
        report = arguments.timing / mode / corner / f"{check}.rpt"
        out.append(f"== {mode}, {corner}, {check} ({mode}/{corner}/{check}.rpt)")
        out.extend(excerpt(report))
        out.append("")
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
