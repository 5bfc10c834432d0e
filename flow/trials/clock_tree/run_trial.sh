#!/bin/bash
# Usage: run_trial.sh VARIANT PLACED_DIR [make variables...]
# Builds the flow's tree (flow/hooks/pre_cts.tcl and post_cts.tcl, with the make variables given,
# such as KUDUS_TRUNK_DEPTH=5) on a copy of PLACED_DIR/3_place.odb and stops after the tree
# (build/flow/results/.../VARIANT/4_tree_only.odb), then probes it at both corners.
set -e
variant=$1
placed=$2
shift 2
root=$(cd "$(dirname "$0")/../../.." && pwd)
results=$root/build/flow/results/asap7/kudus_ddp/$variant
mkdir -p "$results"
cp "$placed/3_place.odb" "$placed/3_place.sdc" "$results/"
cd "$root"
make orfs-do-cts VARIANT="$variant" NUM_CORES=2 KUDUS_STOP_AFTER_TREE=1 "$@" || true
test -f "$results/4_tree_only.odb"
for corner in slow fast; do
  make orfs-run VARIANT="$variant" RUN_SCRIPT="$root/flow/trials/clock_tree/probe.tcl" RUN_LOG_NAME_STEM=probe_$corner \
    KUDUS_CHECK_DB="$results/4_tree_only.odb" KUDUS_CORNER=$corner KUDUS_PROBE_OUT="$results/leaves_$corner.txt"
done
python3 "$root/flow/trials/clock_tree/summarize.py" "$results"
