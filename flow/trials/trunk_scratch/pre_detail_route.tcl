# Trial hook for detailed routing: the release hook (trunk guides and pin guides), then the trunk
# wires of the scratch route copied in as FIXED (copy_wires.tcl). Not part of the flow; see the
# run record Trunk scratch route.
source $::env(KUDUS_FLOW)/hooks/pre_detail_route.tcl
source [file join [file dirname [info script]] copy_wires.tcl]
