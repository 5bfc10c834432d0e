source $::env(KUDUS_RULES)/padding.tcl
source $::env(KUDUS_RULES)/clock_routing.tcl
