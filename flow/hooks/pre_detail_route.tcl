source $::env(KUDUS_FLOW)/hooks/pre_route.tcl
source $::env(KUDUS_FLOW)/clock/trunk_guides.tcl
