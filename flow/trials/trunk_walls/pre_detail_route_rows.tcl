# Trial hook for detailed routing: the walls of walls.tcl in the cell's row first, then the global
# route again so that its guides see them, then the release hook (trunk guides and pin guides).
# Not part of the flow; see the run record Pin window walls.
source $::env(KUDUS_FLOW)/hooks/pre_route.tcl
set ::walls_rows 1
source [file join [file dirname [info script]] walls.tcl]
global_route -congestion_iterations 30 -verbose
source $::env(KUDUS_FLOW)/hooks/pre_detail_route.tcl
