# Trial hook for detailed routing: the release hook, then M2 to M4 walls around every clock trunk
# pin window (walls.tcl). Not part of the flow; see the run record Pin window walls.
source $::env(KUDUS_FLOW)/hooks/pre_detail_route.tcl
source [file join [file dirname [info script]] walls.tcl]
