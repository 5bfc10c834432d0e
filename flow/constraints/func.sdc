source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk] ;# ps

# The register clock comes out of the clock gate that passes every second core pulse. Its rising
# edges are core_clk edges 1, 3, 5 and it is high for the first half of each of those core cycles.
create_generated_clock -name reg_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clock.u_divider_gate.u_icg/GCLK]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the divider gate's test enable is low, so reg_clk carries only the divided pulses.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have only a typical view, so their delays carry twice the margin.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs] ;# fF

proc set_port_budget {outside budget pattern} {
    set inputs [get_ports -filter "direction == input" $pattern]
    set outputs [get_ports -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# CORE CLOCK PORTS
set outside [at_mean_arrival core_clk]
set_port_budget $outside 613 toe_*
set_port_budget $outside 377 dma_*
set_port_budget $outside 470 sgl_*
set_port_budget $outside 470 evt_*
set_port_budget $outside 471.5 {reg_clk_phase core_rst_n}
set_port_budget $outside 471.5 {scan_in* scan_out* test_mode scan_en}

# REGISTER CLOCK PORTS
set outside [at_mean_arrival reg_clk]
set_port_budget $outside 849 csr_*
set_port_budget $outside 943 reg_rst_n
