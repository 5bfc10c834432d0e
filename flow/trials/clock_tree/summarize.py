#!/usr/bin/env python3
import statistics
import sys
from pathlib import Path


def kind(name, master):
    if name == "u_clock.u_divider_gate.u_icg":
        return "divider"
    if master.startswith("ICG"):
        return "gate"
    if name.startswith("clkbuf_macro"):
        return "macro"
    if name.startswith("clkleaf_reg"):
        return "register clock"
    if name.startswith("clkleaf"):
        return "free"
    return "other"


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


folder = Path(sys.argv[1])
for corner in ("slow", "fast"):
    rows = [line.split() for line in (folder / f"leaves_{corner}.txt").read_text().splitlines()]
    if not rows:
        sys.exit(f"summarize: no leaves in {folder}/leaves_{corner}.txt")
    means = [float(row[4]) for row in rows]
    print(f"{corner}: {len(rows)} leaf drivers, register arrival {min(float(r[5]) for r in rows):.1f} to "
          f"{max(float(r[6]) for r in rows):.1f} ps, leaf means p1 {quantile(means, 0.01):.1f} "
          f"p50 {quantile(means, 0.5):.1f} p99 {quantile(means, 0.99):.1f} ps")
    groups = {}
    for row in rows:
        groups.setdefault(kind(row[0], row[1]), []).append(row)
    for group, members in sorted(groups.items()):
        inputs = [float(r[3]) for r in members]
        stages = [float(r[4]) - float(r[3]) for r in members]
        print(f"  {group:15s} {len(members):4d}  input {min(inputs):6.1f} to {max(inputs):6.1f}  "
              f"registers {min(float(r[5]) for r in members):6.1f} to {max(float(r[6]) for r in members):6.1f}  "
              f"stage {min(stages):5.1f} to {max(stages):5.1f} (mean {statistics.mean(stages):5.1f})")
