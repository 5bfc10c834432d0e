#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLATFORM = "asap7"
TECH_LEF = "lef/asap7_tech_1x_201209.lef"

# RULES
RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4
RESERVED_PHASE = 0  # reserved track within each group of four, counted from the die origin
CLOCK_LAYERS = ("M5", "M7")
PADDED_PINS = 5
PADDING_SITES = 1


def fail(message):
    sys.exit(f"apply_rules: {message}")


def tree_digest(source):
    digest = hashlib.sha256()
    digest.update(Path(__file__).read_bytes())
    for path in sorted(source.rglob("*")):
        relative = path.relative_to(source).as_posix()
        if path.is_symlink():
            digest.update(f"link {relative} {os.readlink(path)}\n".encode())
        elif path.is_file():
            digest.update(f"file {relative} {path.stat().st_size}\n".encode())
            with path.open("rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    digest.update(block)
    return digest.hexdigest()


def lef_layers(tech_lef):
    layers = {}
    name = None
    in_table = False
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name = words[1]
            layers[name] = {"spacing_table": []}
            in_table = False
        elif name is None:
            continue
        elif words[0] == "END" and words[1:2] == [name]:
            name = None
        elif words[0] == "DIRECTION":
            layers[name]["direction"] = words[1].lower()
        elif words[0] in ("WIDTH", "SPACING", "PITCH") and not in_table and len(words) >= 3:
            layers[name].setdefault(words[0].lower(), Decimal(words[1]))
        elif words[0] == "SPACINGTABLE":
            in_table = True
        elif in_table and words[0] == "WIDTH":
            layers[name]["spacing_table"].append([Decimal(words[1]), Decimal(words[2])])
            if words[-1] == ";":
                in_table = False
    return layers


# TRACKS
def split_tracks(text, layers):
    reserved = {}
    lines = []
    for line in text.splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks" or words[1] not in RESERVED_LAYERS:
            lines.append(line)
            continue
        layer = words[1]
        if layer in reserved:
            fail(f"more than one make_tracks line for {layer}")
        options = dict(zip(words[2::2], (Decimal(value) for value in words[3::2])))
        axis = "y" if layers[layer]["direction"] == "horizontal" else "x"
        offset = options[f"-{axis}_offset"]
        pitch = options[f"-{axis}_pitch"]
        if pitch != layers[layer]["pitch"]:
            fail(f"{layer} track pitch {pitch} differs from the LEF pitch {layers[layer]['pitch']}")
        group = pitch * RESERVED_EVERY
        reserved[layer] = {
            "direction": layers[layer]["direction"],
            "axis": axis,
            "offset": offset + pitch * RESERVED_PHASE,
            "pitch": group,
            "track_pitch": pitch,
            "width": layers[layer]["width"],
            "spacing_table": layers[layer]["spacing_table"],
        }
        for phase in range(RESERVED_EVERY):
            if phase == RESERVED_PHASE:
                continue
            kept = dict(options)
            kept[f"-{axis}_offset"] = offset + pitch * phase
            kept[f"-{axis}_pitch"] = group
            arguments = " ".join(f"{key} {value:.3f}" for key, value in kept.items())
            lines.append(f"make_tracks {layer} {arguments}")
    missing = set(RESERVED_LAYERS) - set(reserved)
    if missing:
        fail(f"no make_tracks line for {' '.join(sorted(missing))}")
    return "\n".join(lines) + "\n", reserved


def write_reserved(reserved, folder):
    table = {
        layer: {
            key: (str(value) if isinstance(value, Decimal) else value)
            for key, value in entry.items()
            if key != "spacing_table"
        }
        | {"spacing_table": [[str(width), str(space)] for width, space in entry["spacing_table"]]}
        for layer, entry in reserved.items()
    }
    (folder / "reserved_tracks.json").write_text(json.dumps(table, indent=2) + "\n")

    lines = ["namespace eval ::reserved_tracks {", "    variable layers {}"]
    for layer, entry in reserved.items():
        rows = " ".join(f"{{{width} {space}}}" for width, space in entry["spacing_table"])
        lines += [
            f"    lappend layers {layer}",
            f"    variable {layer} [dict create axis {entry['axis']} offset {entry['offset']} "
            f"pitch {entry['pitch']} width {entry['width']} spacing {{{rows}}}]",
        ]
    lines.append("}")
    lines.append(RESERVED_PROCS)
    (folder / "reserved_tracks.tcl").write_text("\n".join(lines))


RESERVED_PROCS = r"""
# Centre lines in microns across the die: y for a horizontal layer, x for a vertical one
proc ::reserved_tracks::positions {layer} {
    set entry [set ::reserved_tracks::$layer]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set unit [$block getDbUnitsPerMicron]
    if {[dict get $entry axis] eq "y"} {
        set low [expr {[$die yMin] / double($unit)}]
        set high [expr {[$die yMax] / double($unit)}]
    } else {
        set low [expr {[$die xMin] / double($unit)}]
        set high [expr {[$die xMax] / double($unit)}]
    }
    set half [expr {[dict get $entry width] / 2.0}]
    set found {}
    for {set index 0} {1} {incr index} {
        set centre [expr {$low + [dict get $entry offset] + $index * [dict get $entry pitch]}]
        if {$centre + $half > $high} break
        lappend found [format %.3f $centre]
    }
    return $found
}

# Spacing that a shape of this width (across the track) keeps from a reserved wire
proc ::reserved_tracks::spacing {layer width} {
    set needed 0
    foreach row [dict get [set ::reserved_tracks::$layer] spacing] {
        lassign $row above space
        if {$width >= $above - 1e-6} { set needed $space }
    }
    return $needed
}

# 1 if a shape spanning low..high across the tracks of this layer leaves every reserved wire free
proc ::reserved_tracks::clear {layer low high} {
    set entry [set ::reserved_tracks::$layer]
    set half [expr {[dict get $entry width] / 2.0}]
    set keep [expr {$half + [spacing $layer [expr {$high - $low}]]}]
    foreach centre [positions $layer] {
        if {$high > $centre - $keep + 1e-6 && $low < $centre + $keep - 1e-6} { return 0 }
    }
    return 1
}

# Special wires and routing blockages that lie on a reserved track; returns their count
proc ::reserved_tracks::check_special {} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set found 0
    set boxes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] { lappend boxes [list [$net getName] $box] }
        }
    }
    foreach obstruction [$block getObstructions] { lappend boxes [list obstruction [$obstruction getBBox]] }
    foreach item $boxes {
        lassign $item owner box
        set shapes {}
        if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            lassign [$box getViaXY] x y
            foreach via_box [$via getBoxes] {
                lappend shapes [list [$via_box getTechLayer] [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                    [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
            }
        } else {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $shapes {
            lassign $shape layer x_min y_min x_max y_max
            if {$layer eq "NULL" || [$layer getName] ni $::reserved_tracks::layers} continue
            set name [$layer getName]
            if {[dict get [set ::reserved_tracks::$name] axis] eq "y"} {
                set low [expr {$y_min / $unit}]
                set high [expr {$y_max / $unit}]
            } else {
                set low [expr {$x_min / $unit}]
                set high [expr {$x_max / $unit}]
            }
            if {![clear $name $low $high]} {
                incr found
                if {$found <= 20} { puts "reserved track: $owner $name [format {%.3f %.3f} $low $high]" }
            }
        }
    }
    return $found
}
"""


# PADDING
def count_signal_pins(lef):
    cells = {}
    macro = None
    pin = None
    use = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
            cells[macro] = {"class": None, "pins": []}
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None and cells[macro]["class"] is None:
            cells[macro]["class"] = words[1]
        elif words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin is not None:
            use = words[1]
        elif words[0] == "END" and len(words) == 2:
            if words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    cells[macro]["pins"].append(pin)
                pin = None
            elif words[1] == macro:
                macro = None
    return {name: cell["pins"] for name, cell in cells.items() if cell["class"] == "CORE"}


def write_padding(source, folder):
    padded = {}
    for lef in sorted((source / "lef").glob("*.lef")):
        for name, pins in count_signal_pins(lef).items():
            if len(pins) >= PADDED_PINS:
                padded[name] = len(pins)
    if not any(name.startswith("SDFH") for name in padded):
        fail("no scan flop reached the padding pin count; the LEF parse is wrong")
    names = "\n".join(f"    {name}" for name in sorted(padded))
    text = f"""# {len(padded)} masters with {PADDED_PINS} or more signal pins, scan flops included
set padded_masters {{
{names}
}}

# Only masters of the libraries that this session loaded
set present {{}}
foreach library [[ord::get_db] getLibs] {{
    foreach master [$library getMasters] {{
        if {{[$master getName] in $padded_masters}} {{ lappend present [$master getName] }}
    }}
}}
if {{![llength $present]}} {{
    error "padding.tcl: none of the padded masters is loaded"
}}
set_placement_padding -masters $present -left {PADDING_SITES} -right {PADDING_SITES}
"""
    (folder / "padding.tcl").write_text(text)
    return padded


# CLOCK LAYERS
def write_clock_routing(folder):
    low, high = CLOCK_LAYERS
    text = f"""# The global router applies the clock range only to clock nets that drive no register clock pin, so the
# nets from the last buffer level to the flops and macros keep the signal range. The range is kept in the
# block, and detailed routing follows the guides that it gives. Below M5 a trunk net only gets guides in
# the gcells of its pins, for the via stacks down to them.
set_routing_layers -clock {low}-{high}
"""
    (folder / "clock_routing.tcl").write_text(text)


# PLATFORM
def set_config(text, variable, value):
    pattern = re.compile(rf"^(export\s+{variable}\s*\?=\s*)\S+\s*$", re.M)
    if not pattern.search(text):
        fail(f"config.mk has no '{variable} ?=' line")
    return pattern.sub(lambda match: match.group(1) + value, text)


def build(source, folder):
    shutil.copytree(source, folder / PLATFORM, symlinks=True)
    platform = folder / PLATFORM
    layers = lef_layers(platform / TECH_LEF)

    tracks = platform / "openRoad" / "make_tracks.tcl"
    text, reserved = split_tracks(tracks.read_text(), layers)
    tracks.unlink()
    tracks.write_text(text)
    write_reserved(reserved, folder)

    # The floorplan's fastroute.tcl stores the clock range in the block; the hook sets it again after the tree.
    config = platform / "config.mk"
    text = set_config(config.read_text(), "MIN_CLK_ROUTING_LAYER", CLOCK_LAYERS[0])
    config.unlink()
    config.write_text(text)
    write_clock_routing(folder)

    padded = write_padding(platform, folder)
    return reserved, padded


def main():
    parser = argparse.ArgumentParser(description="Copy the ASAP7 platform and apply the block's layout rules.")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", default=str(ROOT / "build" / "platform"))
    parser.add_argument("--force", action="store_true", help="rebuild even when the stamp matches")
    arguments = parser.parse_args()

    source = Path(arguments.flow_home) / "platforms" / PLATFORM
    out = Path(arguments.out)
    stamp = out / "rules.stamp"
    if not (source / TECH_LEF).is_file():
        fail(f"no {PLATFORM} platform at {source}")
    if out.resolve().is_relative_to(Path(arguments.flow_home).resolve()):
        fail("the output folder lies inside FLOW_HOME")

    digest = tree_digest(source)
    outputs = [out / PLATFORM / "config.mk", out / "reserved_tracks.tcl", out / "reserved_tracks.json",
               out / "padding.tcl", out / "clock_routing.tcl"]
    if (not arguments.force and stamp.is_file() and stamp.read_text().split()[:1] == [digest]
            and all(path.is_file() for path in outputs)):
        print(f"apply_rules: up to date ({digest[:12]})")
        return

    # Build beside the old copy and swap, so an interrupted run leaves no half-edited platform
    out.parent.mkdir(parents=True, exist_ok=True)
    staging = out.parent / f".{out.name}.{os.getpid()}"
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir()
    reserved, padded = build(source, staging)
    (staging / "rules.stamp").write_text(f"{digest} {source}\n")
    retired = out.parent / f".{out.name}.old.{os.getpid()}"
    if out.exists():
        out.rename(retired)
    staging.rename(out)
    shutil.rmtree(retired, ignore_errors=True)

    for layer, entry in reserved.items():
        print(f"apply_rules: {layer} reserved {entry['axis']} = {entry['offset']} + {entry['pitch']} k from the die origin")
    print(f"apply_rules: {len(padded)} padded masters")
    print(f"apply_rules: wrote {out} ({digest[:12]})")


if __name__ == "__main__":
    main()
