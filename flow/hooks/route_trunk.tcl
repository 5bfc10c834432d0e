# DETAILED ROUTING
# The trunk guides and pin guides (pre_detail_route.tcl), then the trunk wires of the scratch
# route (the trunk stage, flow/trunk) copied in as FIXED, so that the router routes every other net
# around them. A trunk net that the scratch route left with a violation other than one against its
# own obstructions keeps its guides and is routed here with the rest.
source $::env(KUDUS_FLOW)/hooks/pre_detail_route.tcl
set ::env(KUDUS_SCRATCH_WORK) [file join $::env(RESULTS_DIR) trunk]
set ::env(KUDUS_SCRATCH_KEEP_OBSTRUCTED) 1
source $::env(KUDUS_FLOW)/trunk/copy_wires.tcl
