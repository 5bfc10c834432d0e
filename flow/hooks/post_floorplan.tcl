source $::env(KUDUS_FLOW)/scan/insert_scan.tcl
