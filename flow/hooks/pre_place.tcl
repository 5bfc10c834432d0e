# Padding lives only in the session, so every placing step reads it again
source $::env(KUDUS_RULES)/padding.tcl
