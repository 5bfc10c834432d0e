#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build"
RESULTS = BUILD / "flow" / "results" / "asap7" / "kudus_ddp"
LOGS = BUILD / "flow" / "logs" / "asap7" / "kudus_ddp"

COMMON = ["Makefile", "flow/config.mk", "flow/rules/apply_rules.py", "flow/stages.py"]

# Every stage times against the constraints, and the tree stage's check reads both modes' files
CONSTRAINTS = ROOT / "flow" / "constraints"

# name, ORFS steps or a command, outputs, inputs
FLOW_STAGES = [
    ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"],
     ["1_2_yosys.v", "1_synth.odb", "1_synth.sdc"],
     ["rtl/*.sv"]),
    ("floorplan", ["do-floorplan"],
     ["2_floorplan.odb", "2_floorplan.sdc"],
     ["flow/floorplan.tcl", "flow/pdn.tcl", "flow/power/bumps.tcl", "flow/scan/insert_scan.tcl",
      "flow/hooks/post_floorplan.tcl"]),
    ("place", ["do-place"],
     ["3_place.odb", "3_place.sdc"],
     ["flow/hooks/pre_place.tcl", "flow/hooks/post_global_place.tcl", "flow/hooks/post_place.tcl",
      "flow/scan/stitch_scan.tcl"]),
    # The tree stage ends with the working targets' check, and the flow stops when it fails
    ("cts", ["do-cts", "=check-tree-targets"],
     ["4_cts.odb", "4_cts.sdc"],
     ["flow/hooks/pre_cts.tcl", "flow/hooks/post_cts.tcl", "flow/clock/*.tcl",
      "flow/scan/port_buffers.tcl", "flow/scan/reorder_scan.tcl", "tests/signoff/clock_tree.tcl"]),
    ("grt", ["do-5_1_grt"],
     ["5_1_grt.odb", "5_1_grt.sdc"],
     ["flow/hooks/pre_route.tcl", "flow/hooks/post_global_route.tcl", "flow/repair/*.tcl"]),
    # The clock trunk routed alone on a scratch database; the route stage copies its wires in
    ("trunk", ["=trunk-scratch"],
     ["trunk/scratch_routed.odb", "trunk/scratch_drc.rpt"],
     ["flow/trunk/*"]),
    ("route", ["do-5_2_route"],
     ["5_2_route.odb"],
     ["flow/hooks/pre_detail_route.tcl", "flow/hooks/route_trunk.tcl"]),
    ("finish", ["do-5_3_fillcell", "do-5_route", "do-5_route.sdc", "do-finish", "do-gds"],
     ["6_final.odb", "6_final.gds", "6_final.v", "6_final.sdc"],
     ["flow/hooks/pre_final_report.tcl"]),
]

ECO_ROUTE_TRIES = 3


def log(message):
    print(f"stages: {time.strftime('%H:%M:%S')} {message}", flush=True)


def digest_files(digest, patterns):
    for pattern in patterns:
        paths = sorted(glob.glob(str(ROOT / pattern)))
        if not paths:
            sys.exit(f"stages: no input matches {pattern}")
        for path in paths:
            digest.update(f"file {Path(path).relative_to(ROOT)}\n".encode())
            digest.update(Path(path).read_bytes())


# The constraint files and every file that they source, followed to the end. A source line that
# cannot be resolved stops the flow rather than leave a file out of the digest.
def constraint_files(folder=CONSTRAINTS):
    pending = sorted(folder.glob("*.sdc"))
    if not pending:
        sys.exit(f"stages: no constraint file in {folder}")
    found = []
    while pending:
        path = pending.pop(0).resolve()
        if path in found:
            continue
        if not path.is_file():
            sys.exit(f"stages: constraint file {path} not found")
        found.append(path)
        for line in path.read_text().splitlines():
            words = line.split("#", 1)[0].split()
            if not words or words[0] != "source":
                continue
            if len(words) != 2:
                sys.exit(f"stages: cannot read the source line in {path}: {line.strip()}")
            target = words[1].replace("$constraints", str(folder))
            if "$" in target or "[" in target:
                sys.exit(f"stages: cannot resolve the source line in {path}: {line.strip()}")
            target = Path(target)
            pending.append(target if target.is_absolute() else path.parent / target)
    return found


def digest_constraints(digest, folder=CONSTRAINTS):
    for path in constraint_files(folder):
        name = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
        digest.update(f"constraint {name}\n".encode())
        digest.update(path.read_bytes())


def tool_versions():
    versions = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        result = subprocess.run(command, capture_output=True, text=True, check=False)
        versions.append(result.stdout.strip())
    return "\n".join(versions)


class Runner:
    def __init__(self, variant, eco_variant, cores, eco_margin):
        self.variant = variant
        self.eco_variant = eco_variant
        self.cores = cores
        self.eco_margin = eco_margin
        self.stamps = BUILD / "flow" / "stamps"
        self.stamps.mkdir(parents=True, exist_ok=True)
        self.digest = hashlib.sha256()
        self.digest.update(f"threads {cores}\n".encode())
        self.digest.update(tool_versions().encode())
        digest_files(self.digest, COMMON)
        digest_constraints(self.digest, CONSTRAINTS)
        rules = BUILD / "platform" / "rules.stamp"
        if not rules.is_file():
            sys.exit("stages: no platform copy; run make platform first")
        self.digest.update(rules.read_bytes())

    def stamp_path(self, variant, name):
        return self.stamps / f"{variant}.{name}"

    def make(self, variant, *arguments):
        command = ["make", "--no-print-directory", f"VARIANT={variant}", f"NUM_CORES={self.cores}",
                   *arguments]
        return subprocess.run(command, cwd=ROOT, check=False).returncode

    # A stage is reused when its stamp holds the digest of its inputs' content, chained to the
    # stage before, and its outputs exist. File dates play no part, so a new checkout over an old
    # build/ goes on from the first stage whose inputs differ.
    def stage(self, variant, name, inputs, outputs, action):
        digest_files(self.digest, inputs)
        self.digest.update(f"stage {name}\n".encode())
        value = self.digest.hexdigest()
        stamp = self.stamp_path(variant, name)
        present = all(Path(path).is_file() for path in outputs)
        if present and stamp.is_file() and stamp.read_text().strip() == value:
            log(f"{variant} {name}: inputs unchanged, reused")
            return
        stamp.unlink(missing_ok=True)
        log(f"{variant} {name}: started")
        start = time.time()
        action()
        missing = [path for path in outputs if not Path(path).is_file()]
        if missing:
            sys.exit(f"stages: {variant} {name} wrote no {', '.join(map(str, missing))}")
        stamp.write_text(value + "\n")
        minutes = (time.time() - start) / 60
        log(f"{variant} {name}: done in {minutes:.1f} min")
        with (BUILD / "flow" / "stage_times.txt").open("a") as times:
            times.write(f"{variant} {name} {minutes:.1f} min {value[:12]}\n")

    def orfs_steps(self, variant, steps):
        def action():
            for step in steps:
                # A step that starts with '=' is a target of the project's Makefile
                target = step[1:] if step.startswith("=") else f"orfs-{step}"
                if self.make(variant, target) != 0:
                    sys.exit(f"stages: {variant} {target} failed")
        return action

    def flow(self, last):
        results = RESULTS / self.variant
        results.mkdir(parents=True, exist_ok=True)
        for name, steps, outputs, inputs in FLOW_STAGES:
            self.stage(self.variant, name, inputs, [results / output for output in outputs],
                       self.orfs_steps(self.variant, steps))
            if name == last:
                return

    def eco(self):
        results = RESULTS / self.variant
        eco_results = RESULTS / self.eco_variant
        parasitics = BUILD / "signoff" / f"{self.variant}_extraction" / "parasitics"

        def extract():
            command = ["signoff", "run", "signoff/kudus_ddp.toml", "-D", f"variant={self.variant}",
                       "--only", "parasitics", "-j", str(self.cores), "--out", str(parasitics.parent)]
            if subprocess.run(command, cwd=ROOT, check=False).returncode != 0:
                sys.exit("stages: parasitics failed")
        final = str((results / "6_final.odb").relative_to(ROOT))
        self.stage(self.variant, "parasitics", ["signoff/kudus_ddp.toml", final],
                   [parasitics / "SS.spef", parasitics / "FF.spef"], extract)

        # The SPEF's content stands in for the layout it was extracted from
        digest_files(self.digest, [str((parasitics / "SS.spef").relative_to(ROOT))])

        def edit():
            shutil.rmtree(eco_results, ignore_errors=True)
            eco_results.mkdir(parents=True)
            for pattern in ("1_*", "2_*", "3_*", "4_*", "5_1_grt.*", "5_2_route.odb"):
                for path in results.glob(pattern):
                    shutil.copy2(path, eco_results)
            # The trunk stage's wires, which the ECO's routing copies back onto trunk nets it clears
            shutil.copytree(results / "trunk", eco_results / "trunk")
            (eco_results / "eco_clear_nets.txt").write_text("")
            if self.make(self.eco_variant, "orfs-run", f"RUN_SCRIPT={ROOT}/flow/eco/routed_eco.tcl",
                         "RUN_LOG_NAME_STEM=5_2_eco_edit",
                         f"KUDUS_ECO_SPEF={parasitics / 'SS.spef'}",
                         f"KUDUS_ECO_HOLD_MARGIN={self.eco_margin}") != 0:
                sys.exit("stages: ECO edit failed")
        self.stage(self.eco_variant, "eco_edit",
                   ["flow/eco/*.tcl", "flow/clock/*.tcl", "flow/repair/*.tcl", "flow/scan/port_buffers.tcl",
                    "flow/hooks/pre_route.tcl"],
                   [eco_results / "5_2_eco_placed.odb"], edit)

        def route():
            for attempt in range(1, ECO_ROUTE_TRIES + 1):
                status = self.make(self.eco_variant, "orfs-run", f"RUN_SCRIPT={ROOT}/flow/eco/eco_route.tcl",
                                   f"RUN_LOG_NAME_STEM=5_2_eco_route_{attempt}")
                if status == 0:
                    return
                log_text = (LOGS / self.eco_variant / f"5_2_eco_route_{attempt}.log").read_text(errors="replace")
                pins = re.findall(r"DRT-1231\] Pin (\S+) does not have access point", log_text)
                if not pins:
                    sys.exit(f"stages: ECO routing failed on attempt {attempt}, not with DRT-1231")
                with (eco_results / "eco_clear_nets.txt").open("a") as clear:
                    clear.write("".join(f"{pin}\n" for pin in pins))
                    if attempt == ECO_ROUTE_TRIES - 1:
                        clear.write("all\n")
                log(f"{self.eco_variant} eco_route: attempt {attempt} stopped with DRT-1231 on {', '.join(pins)}")
            sys.exit(f"stages: ECO routing failed {ECO_ROUTE_TRIES} times")
        self.stage(self.eco_variant, "eco_route", ["flow/eco/eco_route.tcl", "flow/trunk/*"],
                   [eco_results / "5_2_route.odb"], route)

        # An edit that changed nothing leaves eco_unchanged: the round's final files are the
        # previous round's
        finish_steps = self.orfs_steps(self.eco_variant, FLOW_STAGES[-1][1])

        def finish():
            if (eco_results / "eco_unchanged").is_file():
                for path in results.glob("6_final.*"):
                    shutil.copy2(path, eco_results)
                log(f"{self.eco_variant} eco_finish: nothing changed, final files of {self.variant} taken")
                return
            finish_steps()
        self.stage(self.eco_variant, "eco_finish", [], [eco_results / output for output in
                   ("6_final.odb", "6_final.gds", "6_final.v", "6_final.sdc")], finish)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", default="base")
    parser.add_argument("--eco-variant", default=None)
    parser.add_argument("--eco-only", action="store_true", help="take the routed database of --variant as it is")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--through", default="eco", choices=[stage[0] for stage in FLOW_STAGES] + ["eco"])
    parser.add_argument("--eco-margin", default="5", help="hold margin of the ECO's repair, ps")
    parser.add_argument("--eco-rounds", type=int, default=2,
                        help="ECO rounds; round k > 1 mends round k-1's result in ECO_VARIANT + k")
    arguments = parser.parse_args()

    eco_variant = arguments.eco_variant or f"{arguments.variant}_eco"
    runner = Runner(arguments.variant, eco_variant, arguments.threads, arguments.eco_margin)
    flow_names = [stage[0] for stage in FLOW_STAGES]
    if not arguments.eco_only:
        runner.flow(arguments.through if arguments.through in flow_names else "finish")
    if arguments.through == "eco":
        # A later round reads sign-off's extraction of the previous round's routed result, which
        # the previous edit could only estimate for the nets it changed (run c12: +0.66 ps
        # estimated, -3.5 ps routed, closed by capture clock swaps without routing)
        runner.eco()
        for number in range(2, arguments.eco_rounds + 1):
            runner.variant, runner.eco_variant = runner.eco_variant, f"{eco_variant}{number}"
            runner.eco()
    log("all stages done")


if __name__ == "__main__":
    main()
