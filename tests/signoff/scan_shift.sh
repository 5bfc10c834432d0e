#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
database=${1:-$root/build/flow/results/asap7/kudus_ddp/base/6_final.odb}
work=${KUDUS_SCAN_WORK:-$root/build/signoff/scan_shift}

fail() {
  echo "scan_shift: FAIL: $*" >&2
  exit 1
}

# INPUTS
for tool in openroad iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "no database $database"
[ -d "$cells" ] || fail "no ASAP7 cell models in $cells"
for model in "$root"/models/fakeram_256x128.v "$root"/models/fakeram_256x64.v "$root"/models/fakeregfile_128x64.v; do
  [ -f "$model" ] || fail "no macro model $model"
done
rm -rf "$work"
mkdir -p "$work/cells"

# CHAINS AND NETLIST
# Each chain is traced in the database from scan_in[i] to scan_out[i], through buffers and
# inverters, from SI to QN of every flop. Every scan flop must lie on exactly one chain and the
# chains must be balanced to within one flop.
cat > "$work/trace.tcl" <<'EOF'
set chains 8
read_db $::env(KUDUS_SCAN_DB)
set block [ord::get_db_block]

proc passes {master} { regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName] }

# The chain elements reached from a net: {flop INST PARITY} or {port NAME PARITY}
proc reached {net} {
  set found {}
  set stack [list [list $net 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net parity
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[passes $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend stack [list $output [expr {$parity ^ [string match *INV* [$master getName]]}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $parity] }
    }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}
if {$flops < $chains} { error "trace: only $flops scan flops" }

set on_chain [dict create]
set table {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { error "trace: scan_in\[$chain\] is missing or open" }
  set net [$scan_in getNet]
  set length 0
  set parity 0
  while {1} {
    set next [reached $net]
    if {[llength $next] != 1} {
      error "trace: chain $chain breaks after $length flops at net [$net getName]: [llength $next] chain elements follow ([lmap item $next {lindex $item 0}])"
    }
    lassign [lindex $next 0] kind target path_parity
    set parity [expr {$parity ^ $path_parity}]
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} { error "trace: chain $chain ends on $target" }
      break
    }
    set name [$target getName]
    if {[dict exists $on_chain $name]} { error "trace: $name is on chain [dict get $on_chain $name] and chain $chain" }
    dict set on_chain $name $chain
    incr length
    set parity [expr {$parity ^ 1}]
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} { error "trace: chain $chain ends on $name, whose QN is open" }
  }
  lappend table [list $chain $length $parity]
  puts "trace: chain $chain has $length flops, [expr {$parity ? {odd} : {even}}] inversions"
}

set lengths [lmap row $table {lindex $row 1}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "trace: $flops scan flops, [dict size $on_chain] on chains, lengths $shortest to $longest"
if {[dict size $on_chain] != $flops} { error "trace: [expr {$flops - [dict size $on_chain]}] scan flops are on no chain" }
if {$longest - $shortest > 1} { error "trace: chains differ by [expr {$longest - $shortest}] flops" }

set file [open $::env(KUDUS_SCAN_TABLE) w]
foreach row $table { puts $file [join $row " "] }
close $file

set file [open $::env(KUDUS_SCAN_MASTERS) w]
foreach inst [$block getInsts] { puts $file [[$inst getMaster] getName] }
close $file

# Verilog keeps nets and instances in one name space, and the database does not
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
if {$renamed} { puts "trace: $renamed nets share their name with an instance and were renamed for simulation" }

write_verilog $::env(KUDUS_SCAN_NETLIST)
EOF

KUDUS_SCAN_DB=$database KUDUS_SCAN_TABLE=$work/chains.txt KUDUS_SCAN_NETLIST=$work/netlist_raw.v KUDUS_SCAN_MASTERS=$work/masters.txt \
  openroad -exit -no_splash -no_init -threads 1 "$work/trace.tcl" > "$work/trace.log" 2>&1 \
  || { tail -20 "$work/trace.log"; fail "chain trace failed"; }
grep '^trace:' "$work/trace.log"
[ "$(wc -l < "$work/chains.txt")" -eq 8 ] || fail "the trace wrote no table of eight chains"
{ echo '`timescale 1ns/10ps'; cat "$work/netlist_raw.v"; } > "$work/netlist.v"

# CELL MODELS
# The platform ships RVT models only, so the LVT and SLVT ones are renamed copies. The flops get
# 20 ps from clock to output: the clock tree is zero delay in simulation, and a flop clocked a
# few delta cycles late would otherwise take its neighbour's new value.
for file in "$cells"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$file" .v)
  for threshold in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.02 (\2, /' \
        "$file" > "$work/cells/${name}_$threshold.v"
  done
done
grep -q 'buf #0.02 (QN, ' "$work/cells/"asap7sc7p5t_SEQ_RVT_*_L.v || fail "the flop output delay was not applied to the models"

# Physical cells carry no function; any other master without a model stops the build
defined=$(cat "$work/cells/"*.v "$root"/models/fakeram_256x128.v "$root"/models/fakeram_256x64.v "$root"/models/fakeregfile_128x64.v \
  | sed -n 's/^\s*module\s\+\([A-Za-z0-9_]\+\).*/\1/p' | sort -u)
used=$(sort -u "$work/masters.txt")
: > "$work/cells/physical.v"
for master in $(comm -23 <(echo "$used") <(echo "$defined")); do
  case $master in
    TAPCELL*|FILLER*|DECAP*) echo "module $master; endmodule" >> "$work/cells/physical.v" ;;
    *) fail "no simulation model for $master" ;;
  esac
done

# BUILD AND RUN
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "$root/tests/signoff/scan_shift_tb.sv" "$work/netlist.v" \
  "$root"/models/fakeram_256x128.v "$root"/models/fakeram_256x64.v "$root"/models/fakeregfile_128x64.v \
  "$work"/cells/*.v > "$work/build.log" 2>&1 || { grep -v 'sorry: ifnone' "$work/build.log" | tail -30; fail "the bench did not build"; }
if grep -v 'sorry: ifnone' "$work/build.log" | grep -q -i 'error'; then
  grep -i error "$work/build.log" | head
  fail "the bench build reported errors"
fi

status=0
vvp -n "$work/scan_shift.vvp" "+chains=$work/chains.txt" > "$work/run.log" 2>&1 || status=$?
grep -E '^(scan_shift_tb:|FATAL)' "$work/run.log" || true
[ "$status" -eq 0 ] || fail "simulation exited with status $status (log $work/run.log)"
grep -q '^scan_shift_tb: passed' "$work/run.log" || fail "scan shift did not pass (log $work/run.log)"
echo "scan_shift: passed on $(basename "$database")"
