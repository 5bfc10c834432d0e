# TRUNK WIRE COPY
# Copies the wires of the trunk scratch route (route_scratch.tcl) into the loaded block as FIXED
# wires, so that the detailed route of the block keeps them and routes every other net around
# them. A net named in any marker of the scratch route's violation report is left out and keeps
# its guides for the ordinary route; with KUDUS_SCRATCH_KEEP_OBSTRUCTED=1 markers against an
# obstruction leave no net out. Each copied net's shapes are compared with the scratch wire's; a
# difference stops the run. Inputs: KUDUS_SCRATCH_WORK (folder with scratch_routed.odb and
# scratch_drc.rpt).
source [file join [file dirname [info script]] trunk_nets.tcl]

proc copy_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
        lappend shapes [list via $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach object [list $iterator $path $path_shape] { $object -delete }
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} continue
    lappend shapes [list patch {*}[lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]]
  }
  return [lsort $shapes]
}

# A block via of the scratch database, made again in the target block under the same name
proc copy_block_via {block via} {
  set found [$block findVia [$via getName]]
  if {$found ne "NULL"} { return $found }
  set made [odb::dbVia_create $block [$via getName]]
  if {[$via hasParams]} {
    $made setViaParams [$via getViaParams]
  } else {
    set tech [$block getTech]
    foreach box [$via getBoxes] {
      odb::dbBox_create $made [$tech findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $made
}

# The layer rule of a non-default rule, found in the target block (or its technology) by the
# rule's name and the layer's
proc copy_rule {block layer_rule} {
  set rule [$layer_rule getNonDefaultRule]
  set name [$rule getName]
  set found [$block findNonDefaultRule $name]
  if {$found eq "NULL"} { set found [[$block getTech] findNonDefaultRule $name] }
  if {$found eq "NULL"} { error "copy_wires: no non-default rule $name" }
  set target [$found getLayerRule [[$block getTech] findLayer [[$layer_rule getLayer] getName]]]
  if {$target eq "NULL"} { error "copy_wires: rule $name has no layer [[$layer_rule getLayer] getName]" }
  return [list $target]
}

proc copy_wire {source target} {
  set block [$target getBlock]
  set tech [$block getTech]
  set wire [$target getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set wire [odb::dbWire_create $target]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin [$source getWire]
  $encoder begin $wire
  set map [dict create]
  set fixed FIXED
  # The decoder's getRect takes references that the Tcl binding cannot pass; the offsets of each
  # area patch are read from the raw wire data, in the order that the decoder meets them (as in the
  # manufacturability report).
  set source_wire [$source getWire]
  set rects {}
  for {set index 0} {$index < [$source_wire length]} {incr index} {
    if {([$source_wire getOpcode $index] & 31) != 14} continue
    lappend rects [lmap step {0 1 2 3} {$source_wire getData [expr {$index + $step}]}]
  }
  set rect_index 0
  # A path's non-default rule comes as an opcode after the path's own, so each new path waits for
  # the next opcode before it is encoded
  set pending {}
  while {1} {
    set opcode [$decoder next]
    if {[llength $pending]} {
      set rule {}
      if {$opcode == $::odb::dbWireDecoder_RULE} { set rule [copy_rule $block [$decoder getRule]] }
      lassign $pending kind junction layer
      switch -- $kind {
        path { $encoder newPath $layer $fixed {*}$rule }
        junction { $encoder newPath $junction $fixed {*}$rule }
        short { $encoder newPathShort $junction $layer $fixed {*}$rule }
        vwire { $encoder newPathVirtualWire $junction $layer $fixed {*}$rule }
      }
      set pending {}
      if {$opcode == $::odb::dbWireDecoder_RULE} continue
    }
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH {
        set pending [list path {} [$tech findLayer [[$decoder getLayer] getName]]]
      } $::odb::dbWireDecoder_JUNCTION {
        set pending [list junction [dict get $map [$decoder getJunctionValue]] {}]
      } $::odb::dbWireDecoder_SHORT {
        set pending [list short [dict get $map [$decoder getJunctionValue]] [$tech findLayer [[$decoder getLayer] getName]]]
      } $::odb::dbWireDecoder_VWIRE {
        set pending [list vwire [dict get $map [$decoder getJunctionValue]] [$tech findLayer [[$decoder getLayer] getName]]]
      } $::odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        dict set map [$decoder getJunctionId] [$encoder addPoint $x $y]
      } $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y ext
        dict set map [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
      } $::odb::dbWireDecoder_VIA {
        dict set map [$decoder getJunctionId] [$encoder addVia [copy_block_via $block [$decoder getVia]]]
      } $::odb::dbWireDecoder_TECH_VIA {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        if {$via eq "NULL"} { error "copy_wires: no tech via [[$decoder getTechVia] getName]" }
        dict set map [$decoder getJunctionId] [$encoder addTechVia $via]
      } $::odb::dbWireDecoder_RECT {
        lassign [lindex $rects $rect_index] x1 y1 x2 y2
        incr rect_index
        dict set map [$decoder getJunctionId] [$encoder addRect $x1 $y1 $x2 $y2]
      } $::odb::dbWireDecoder_ITERM - $::odb::dbWireDecoder_BTERM {
      } default {
        error "copy_wires: opcode $opcode of [$source getName] is not handled"
      }
  }
  $encoder end
  if {$rect_index != [llength $rects]} { error "copy_wires: the patches of [$source getName] do not decode" }
  $decoder -delete
  $encoder -delete
  return $wire
}

set copy_work $::env(KUDUS_SCRATCH_WORK)
set copy_block [ord::get_db_block]
set copy_db [odb::dbDatabase_create]
odb::read_db $copy_db [file join $copy_work scratch_routed.odb]
set scratch_block [[$copy_db getChip] getBlock]

set report [file join $copy_work scratch_drc.rpt]
if {![file isfile $report]} { error "copy_wires: no report $report" }
# With KUDUS_SCRATCH_KEEP_OBSTRUCTED=1 (second rule), a marker against an obstruction leaves no
# net out: it names no shape of the block, where the obstructions are gone.
set keep_obstructed [expr {[info exists ::env(KUDUS_SCRATCH_KEEP_OBSTRUCTED)] && $::env(KUDUS_SCRATCH_KEEP_OBSTRUCTED)}]
set marked [dict create]
set handle [open $report]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} continue
  set tokens [regexp -all -inline {\S+} $line]
  if {$keep_obstructed && "obstruction:" in $tokens} continue
  foreach token $tokens {
    if {[string match net:* $token]} { dict set marked [string range $token 4 end] 1 }
  }
}
close $handle

set copied 0
set left_marked 0
set left_moved 0
set left_open 0
set listing [open [file join $copy_work copied_nets.txt] w]
# With KUDUS_SCRATCH_UNROUTED_ONLY=1 (the ECO's routing) only trunk nets without a wire are copied:
# those whose wires the ECO removed get the scratch route's wires back, as long as their pins
# have not moved (the tree's cells are FIRM and a threshold swap keeps the pins)
set unrouted_only [expr {[info exists ::env(KUDUS_SCRATCH_UNROUTED_ONLY)] && $::env(KUDUS_SCRATCH_UNROUTED_ONLY)}]
set kept 0
foreach net [trunk_nets $copy_block] {
  set name [$net getName]
  if {$unrouted_only && [$net getWire] ne "NULL"} {
    incr kept
    continue
  }
  set source [$scratch_block findNet $name]
  if {$source eq "NULL" || [$source getWire] eq "NULL"} {
    puts $listing "open [$net getId] $name"
    incr left_open
    continue
  }
  # A net whose pins stand elsewhere than in the scratch database (a cell moved or changed since)
  # keeps its guides
  set moved 0
  foreach iterm [$net getITerms] {
    set other [$scratch_block findInst [[$iterm getInst] getName]]
    set other_pin [expr {$other eq "NULL" ? "NULL" : [$other findITerm [[$iterm getMTerm] getName]]}]
    if {$other_pin eq "NULL"} { set moved 1; break }
    set box [$iterm getBBox]
    set other_box [$other_pin getBBox]
    if {[$box xMin] != [$other_box xMin] || [$box yMin] != [$other_box yMin] || \
        [$box xMax] != [$other_box xMax] || [$box yMax] != [$other_box yMax]} { set moved 1; break }
  }
  if {$moved} {
    puts $listing "moved [$net getId] $name"
    incr left_moved
    continue
  }
  if {[dict exists $marked $name]} {
    puts $listing "marked [$net getId] $name"
    incr left_marked
    continue
  }
  puts $listing "copied [$net getId] $name"
  set wire [copy_wire $source $net]
  if {[copy_shapes $wire] ne [copy_shapes [$source getWire]]} { error "copy_wires: the shapes of $name differ after the copy" }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  $decoder next
  if {[$decoder getWireType] ne "FIXED"} { error "copy_wires: $name is not FIXED after the copy" }
  $decoder -delete
  incr copied
}
close $listing
puts "copy_wires: $copied trunk nets copied as FIXED, $left_marked left out for router markers, $left_moved with moved pins, $left_open without a scratch wire[expr {$unrouted_only ? ", $kept kept their wires" : ""}]"
