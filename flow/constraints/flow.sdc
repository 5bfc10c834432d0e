# The flow repairs against the functional constraints. scan_en stays at 0 here as in the func mode:
# left free, its 943 ps input budget drove setup repair and an 8.5 ns hold miss on the scan enable
# tree (runs c1 and c3), while the shift mode times it at its own 10 ns period. The scan flops' SI
# pins keep their hold checks with scan_en at 0, so the shift paths still get hold repair.

# ORFS first reads a copy of this file from its results folder, so look beside SDC_FILE as well.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/func.sdc] && [info exists ::env(SDC_FILE)]} {
    set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}
source $constraints/func.sdc
