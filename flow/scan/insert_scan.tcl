# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold. Both have only QN, and with
# SE low SDFH stores D exactly as DFFHQN does, so the logic keeps its polarity. SI and SE
# are left open here and are connected when the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master_name - drive threshold]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
        && ![string match ICG* $master_name] && ![string match SDFH* $master_name]} {
      lappend unscanned "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} { error "insert_scan: no SDFHx${drive}_ASAP7_75t_$threshold for [$inst getName]" }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

if {[llength $unscanned]} {
  error "insert_scan: [llength $unscanned] registers have no scan twin: [lrange $unscanned 0 9]"
}
if {$swapped == 0} { error "insert_scan: no DFFHQN flop found" }
puts "insert_scan: $swapped flops swapped to SDFH"
