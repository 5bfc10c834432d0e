set slvt_limit 0.32
set utilization_target 0.50

if {![info exists ::env(KUDUS_CHECK_DB)] || $::env(KUDUS_CHECK_DB) eq ""} { error "cell_mix: KUDUS_CHECK_DB is not set" }
if {![file isfile $::env(KUDUS_CHECK_DB)]} { error "cell_mix: no file $::env(KUDUS_CHECK_DB)" }
read_db $::env(KUDUS_CHECK_DB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# COUNT
# Standard cells are the CORE masters other than taps, fill and decap; macros (BLOCK) are apart.
# Every such cell must name its threshold by the kit's suffix, so an unknown name stops the check.
set counts [dict create L 0 SL 0 R 0 SRAM 0]
set areas [dict create L 0.0 SL 0.0 R 0.0 SRAM 0.0]
set left_out [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr left_out macro
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr left_out [string tolower [lindex [regexp -inline {^(TAPCELL|FILLER|DECAP)} $name] 1]]
    continue
  }
  if {![string match CORE* [$master getType]]} { error "cell_mix: [$inst getName] is a [$master getType] master ($name)" }
  if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name - threshold]} { error "cell_mix: $name names no threshold" }
  dict incr counts $threshold
  dict set areas $threshold [expr {[dict get $areas $threshold] + $area}]
  set cell_area [expr {$cell_area + $area}]
}

set total 0
dict for {threshold count} $counts { incr total $count }
if {$total == 0} { error "cell_mix: no standard cell in $::env(KUDUS_CHECK_DB)" }

puts "cell_mix: [file tail $::env(KUDUS_CHECK_DB)]"
puts [format "cell_mix: %d standard cells (%s), left out: %s" $total \
  [join [lmap {threshold count} $counts {format "%s %d" $threshold $count}] {, }] \
  [join [lmap {kind count} $left_out {format "%s %d" $kind $count}] {, }]]
dict for {threshold count} $counts {
  puts [format "cell_mix:   %-4s %6d cells %6.2f%%   %10.1f um2 %6.2f%%" $threshold $count \
    [expr {100.0 * $count / $total}] [dict get $areas $threshold] [expr {100.0 * [dict get $areas $threshold] / $cell_area}]]
}

# UTILIZATION
# The flow's figure: every instance's area (the taps too) over the core area, as report_design_area
# gives it. The floorplan's own figure counts the padding sites of the padded cells as well.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
set padded_masters {}
if {[info exists ::env(KUDUS_RULES)] && [file isfile $::env(KUDUS_RULES)/padding.tcl]} {
  source $::env(KUDUS_RULES)/padding.tcl
}
set design_area 0.0
set padding_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set design_area [expr {$design_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
  if {[$master getName] in $padded_masters} {
    set site [[lindex [$block getRows] 0] getSite]
    set padding_area [expr {$padding_area + 2.0 * [$site getWidth] * [$master getHeight] / $unit / $unit}]
  }
}
report_design_area
puts [format "cell_mix: utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% at the floorplan" \
  [expr {100.0 * $design_area / $core_area}] [expr {$design_area - $macro_area}] $macro_area $core_area [expr {100 * $utilization_target}]]
if {[llength $padded_masters]} {
  puts [format "cell_mix: utilization with padding %.1f%% (%.0f um2 of padding sites)" \
    [expr {100.0 * ($design_area + $padding_area) / $core_area}] $padding_area]
} else {
  puts "cell_mix: no padding list read, so the utilization with padding is not given"
}

# VERDICT
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "cell_mix: SLVT share %.2f%% of standard cells, limit %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
  puts "FAIL: SLVT cells exceed the limit"
  exit 1
}
puts "cell_mix: passed"
