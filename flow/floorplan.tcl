set block [ord::get_db_block]

# GRID
# A macro's lower edge on a multiple of 2.16 um keeps its M4 pins on the M4 tracks (0.048 um)
# and its edges on the rows (0.27 um). Macro x positions and the core margin use 0.108 um,
# a multiple of the site and of the M1 and M3 pitch.
set grid_x 0.108
set grid_y 2.16

proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] { lappend sorted [lindex $pair 1] }
  return $sorted
}

proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# MACROS
set task_banks {}
set cache_data {}
foreach inst [macros_of fakeram_256x128] {
  if {[string match *task* [$inst getName]]} { lappend task_banks $inst } else { lappend cache_data $inst }
}
set cache_tag [macros_of fakeram_256x64]
set accumulators [macros_of fakeregfile_128x64]

if {[llength $task_banks] != 4 || [llength $cache_data] != 2 || [llength $cache_tag] != 1 || [llength $accumulators] != 2} {
  error "floorplan: expected 4 task banks, 2 cache data, 1 tag and 2 accumulator macros, found\
    [llength $task_banks], [llength $cache_data], [llength $cache_tag] and [llength $accumulators]"
}

set macro_area 0.0
foreach inst [concat $task_banks $cache_data $cache_tag $accumulators] {
  set macro_area [expr {$macro_area + [width_of $inst] * [height_of $inst]}]
}

# OUTLINE
# The core is sized at 50% utilization from the first synthesis of the block. Scan adds the
# difference between SDFHx1 and DFFHQNx1 on every flop, and each cell with five or more signal
# pins is padded by one site on either side. Every scan flop has five signal pins, so the
# flops count among the padded cells too.
set synth_cell_area    10278.0   ;# um2, standard cells after synthesis
set synth_flops        16235
set synth_padded_cells 8527      ;# before scan
set scan_area    [expr {$synth_flops * (0.3645 - 0.2916)}]
set padding_area [expr {($synth_padded_cells + $synth_flops) * 2 * 0.054 * 0.27}]
set target_utilization 0.50
set core_area [expr {($macro_area + $synth_cell_area + $scan_area + $padding_area) / $target_utilization}]

# Die height is 1.4 times its width, and the core keeps a margin on every side for the pins
set aspect 1.4
set margin 2.16
set die_width [expr {(4.8 * $margin + sqrt(23.04 * $margin * $margin - 5.6 * (4 * $margin * $margin - $core_area))) / 2.8}]
set die_width [snap_up $die_width $grid_y]
set die_height [snap_up [expr {$aspect * $die_width}] $grid_y]

set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

puts [format "floorplan: die %.3f x %.3f um, core %.1f um2 for %.1f um2 of macros and %.1f um2 of cells" \
  $die_width $die_height [expr {($core_right - $core_left) * ($core_top - $core_bottom)}] $macro_area \
  [expr {$synth_cell_area + $scan_area + $padding_area}]]

# MACRO PLACEMENT
# Each facing pair has its pins (all on the left edge, M4) in a shared channel: the west
# macro is mirrored (MY) and the east one is not. The channel holds the macro's registers
# and the hold buffers, about five per macro input.
set channel 10.8
set ::placed_macros {}

# Hooks are sourced inside a procedure, so the list of placed macros is global
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend ::placed_macros [list $inst $x $y [expr {$x + [width_of $inst]}] [expr {$y + [height_of $inst]}] $orientation]
}

# Task bank, south edge from the west corner
set x $core_left
foreach {west east} $task_banks {
  put_macro $west $x $core_bottom MY
  set x [snap_up [expr {$x + [width_of $west] + $channel}] $grid_x]
  put_macro $east $x $core_bottom R0
  set x [snap_up [expr {$x + [width_of $east]}] $grid_x]
}
set task_bank_right $x

# Accumulators, south edge east of the task bank
lassign $accumulators accumulator_west accumulator_east
set x [snap_up [expr {$task_bank_right + $channel}] $grid_x]
put_macro $accumulator_west $x $core_bottom MY
set x [snap_up [expr {$x + [width_of $accumulator_west] + $channel}] $grid_x]
put_macro $accumulator_east $x $core_bottom R0
set accumulator_right [expr {$x + [width_of $accumulator_east]}]

# SGL cache, hanging from the north edge at the east corner. The tag macro stands back to
# back with the west data macro and faces the core.
lassign $cache_data data_west data_east
set tag [lindex $cache_tag 0]
set data_y [expr {$core_bottom + [snap_down [expr {$core_top - $core_bottom - [height_of $data_east]}] $grid_y]}]
set tag_y [expr {$core_bottom + [snap_down [expr {$core_top - $core_bottom - [height_of $tag]}] $grid_y]}]
set x [snap_down [expr {$core_right - [width_of $data_east]}] $grid_x]
put_macro $data_east $x $data_y R0
set x [snap_down [expr {$x - $channel - [width_of $data_west]}] $grid_x]
put_macro $data_west $x $data_y MY
set x [snap_down [expr {$x - [width_of $tag]}] $grid_x]
put_macro $tag $x $tag_y R0
set cache_left $x
set cache_bottom $data_y

set placed $::placed_macros
foreach entry $placed { [lindex $entry 0] setPlacementStatus FIRM }

# PLACEMENT BLOCKAGES
# The channels stay at low density so that the placer leaves room there for the macro
# registers and the hold buffers, which are added later.
proc channel_blockage {left right bottom top} {
  create_blockage -region [list $left $bottom $right $top] -max_density 30
}

set pairs {}
foreach {west east} [lrange $placed 0 3] { lappend pairs $west $east }
lappend pairs [lindex $placed 4] [lindex $placed 5] [lindex $placed 7] [lindex $placed 6]
foreach {west east} $pairs {
  lassign $west - - west_bottom west_right west_top
  lassign $east - east_left east_bottom - east_top
  channel_blockage $west_right $east_left [expr {max($west_bottom, $east_bottom)}] [expr {min($west_top, $east_top)}]
}

# The slivers above the hanging macros are too thin for useful rows
foreach entry [lrange $placed 6 8] {
  lassign $entry - left - right top
  if {$core_top - $top > 1e-6} {
    create_blockage -region [list [expr {$left - 1.08}] $top [expr {$right + 1.08}] $core_top]
  }
}

# PINS
# Pins are spread evenly over their part of an edge, in name order so that every bus keeps
# its bit order: M4 on the west and east edges, M5 on the north and south edges.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names side from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set count [llength $names]
  if {$count == 0} { error "floorplan: no pins for the $side edge between $from and $to" }
  set step [expr {($to - $from) / double($count)}]
  if {$step < 0.096} { error "floorplan: $count pins do not fit between $from and $to on the $side edge" }
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $side {
      west  { set layer M4 ; set location [list 0 $position] ; set size {0.240 0.024} }
      east  { set layer M4 ; set location [list $die_width $position] ; set size {0.240 0.024} }
      south { set layer M5 ; set location [list $position 0] ; set size {0.024 0.240} }
      north { set layer M5 ; set location [list $position $die_height] ; set size {0.024 0.240} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set pin_keepout 5.0
suppress_message PPL 70

# TOE stream over the middle 60% of the west edge
spread_pins [ports_matching {toe_*}] west [expr {0.2 * $die_height}] [expr {0.8 * $die_height}]

# AXI4 write master on the east edge below the SGL cache
spread_pins [ports_matching {dma_*}] east [expr {$core_bottom + $pin_keepout}] [expr {$cache_bottom - $pin_keepout}]

# North edge west of the cache: CSR and the phase input first, then SGL and events next to the cache
set north_cache [ports_matching {sgl_* evt_*}]
set north_csr [ports_matching {csr_* reg_clk_phase}]
set north_left [expr {$core_left + $pin_keepout}]
set north_right [expr {$cache_left - $pin_keepout}]
set north_split [expr {$north_left + ($north_right - $north_left) * [llength $north_csr] / double([llength $north_csr] + [llength $north_cache])}]
spread_pins $north_csr north $north_left $north_split
spread_pins $north_cache north $north_split $north_right

# Clock, resets and test on the south edge east of the accumulators
set south_ports [ports_matching {core_clk core_rst_n reg_rst_n scan_en test_mode scan_in* scan_out*}]
spread_pins $south_ports south [expr {$accumulator_right + $pin_keepout}] [expr {$core_right - $pin_keepout}]

unsuppress_message PPL 70

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} { error "floorplan: ports without a side: [lrange $unplaced 0 9]" }
