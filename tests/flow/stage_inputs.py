#!/usr/bin/env python3
import hashlib
import shutil
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import stages  # noqa: E402

failures = []


# The runner's first digest, which every stage's digest chains from, with the given constraints
def digest_of(folder):
    stages.CONSTRAINTS = folder
    runner = stages.Runner("stage_inputs", "stage_inputs_eco", 1, "5")
    return runner.digest.hexdigest()


scratch_build = Path(tempfile.mkdtemp())
(scratch_build / "platform").mkdir()
(scratch_build / "platform" / "rules.stamp").write_text("rules\n")
stages.BUILD = scratch_build
stages.tool_versions = lambda: "tools"


# FILES READ BY THE STAGES
names = {path.name for path in stages.constraint_files()}
for name in ("flow.sdc", "func.sdc", "shift.sdc", "sdc.tcl"):
    if name not in names:
        failures.append(f"{name} is not among the stage inputs")

# A CHANGED BUDGET CHANGES THE DIGEST
with tempfile.TemporaryDirectory() as scratch:
    copy = Path(scratch) / "constraints"
    shutil.copytree(stages.CONSTRAINTS, copy)
    before = digest_of(copy)
    func = copy / "func.sdc"
    func.write_text(func.read_text() + "set_input_delay 100 -clock core_clk [get_ports toe_tvalid]\n")
    if digest_of(copy) == before:
        failures.append("a change to func.sdc left the digest as it was")

    # AN UNRESOLVED SOURCE LINE STOPS THE FLOW
    func.write_text(func.read_text() + "source $elsewhere/extra.sdc\n")
    try:
        digest_of(copy)
        failures.append("an unresolved source line was passed over")
    except SystemExit:
        pass

shutil.rmtree(scratch_build)
for failure in failures:
    print(f"stage_inputs: FAIL {failure}")
if failures:
    sys.exit(1)
print("stage_inputs: PASS")
