# The flow repairs against the functional constraints with scan_en left free, so that the shift paths
# between scan flops get hold repair too. test_mode stays at 0: left free, it would send core_clk through
# the test mux onto the register domain and time the CSR block and its ports at 943 ps.
set ::scan_en_free 1

# ORFS first reads a copy of this file from its results folder, so look beside SDC_FILE as well.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/func.sdc] && [info exists ::env(SDC_FILE)]} {
    set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}
source $constraints/func.sdc

# scan_en changes only in shift mode, where core_clk runs at 10 ns, so here its paths need only settle
# within 9 ns, and the shift mode's own constraints time them at that period. A maximum delay rather
# than a multicycle path, because scan_en reaches both clocks and a multicycle counts the capture
# clock's cycles. Their hold checks stay as the clocks give them.
set_max_delay 9000 -from [get_ports scan_en]
