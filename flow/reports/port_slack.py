#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

GROUPS = [
    ("``toe_``", "func", lambda port: port.startswith("toe_")),
    ("``dma_``", "func", lambda port: port.startswith("dma_")),
    ("``sgl_``", "func", lambda port: port.startswith("sgl_")),
    ("``evt_``", "func", lambda port: port.startswith("evt_")),
    ("``csr_``", "func", lambda port: port.startswith("csr_")),
    ("core_rst_n", "func", lambda port: port == "core_rst_n"),
    ("reg_rst_n", "func", lambda port: port == "reg_rst_n"),
    ("``scan_``, scan_en (shift mode)", "shift", lambda port: port.startswith("scan_")),
]

# column: (delay, check, corner, side)
COLUMNS = [
    ("max", "setup", "SS", "input"),
    ("max", "output setup", "SS", "output"),
    ("min", "hold", "FF", "input"),
    ("min", "output hold", "FF", "output"),
]


# Sign-off keeps the worst path of each endpoint, so an input whose register's worst path starts
# inside the block does not appear
def read_slacks(path):
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"port_slack: unexpected slack line in {path}: {line}")
        _, delay, check, _, slack, endpoint, startpoint = fields
        rows.append((delay, check, float(slack) * 1000.0, endpoint, startpoint))
    if not rows:
        sys.exit(f"port_slack: no slack lines in {path}")
    return rows


def bare(name):
    return name.split("/")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=Path, help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--run", required=True, help="run name for the table title")
    arguments = parser.parse_args()

    tables = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            path = arguments.timing / mode / corner / "sta.tsv"
            if not path.is_file():
                sys.exit(f"port_slack: no {path}")
            tables[mode, corner] = read_slacks(path)

    print(f".. list-table:: Worst slack at the ports, sign-off STA on run {arguments.run} (ps)")
    print("   :header-rows: 1")
    print("   :widths: 16 21 21 21 21")
    print()
    print("   * - ports")
    print("     - setup at SS, inputs")
    print("     - setup at SS, outputs")
    print("     - hold at FF, inputs")
    print("     - hold at FF, outputs")
    for label, mode, member in GROUPS:
        cells = []
        for delay, check, corner, side in COLUMNS:
            worst = None
            for row_delay, row_check, slack, endpoint, startpoint in tables[mode, corner]:
                if row_delay != delay or row_check != check:
                    continue
                port = bare(startpoint) if side == "input" else bare(endpoint)
                if not member(port):
                    continue
                if worst is None or slack < worst[0]:
                    worst = (slack, port)
            if worst is None:
                cells.append("")
            elif label in ("core_rst_n", "reg_rst_n"):
                cells.append(f"{worst[0]:+,.1f}")
            else:
                cells.append(f"{worst[0]:+,.1f} ({worst[1]})")
        print(f"   * - {label}")
        for cell in cells:
            print(f"     - {cell}".rstrip())


if __name__ == "__main__":
    main()
