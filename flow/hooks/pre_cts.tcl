source $::env(KUDUS_RULES)/padding.tcl

# The tree runs on M5 to M7, whose resistance is far below the platform's clock estimate
set_wire_rc -clock -layer M5
