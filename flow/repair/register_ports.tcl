# SHIFT MODE AT THE REGISTER PORTS
# The shift mode launches the register ports at core_clk's mean arrival, which at FF is 29 ps
# before the register domain's clock (run c8: csr_araddr into u_csr.read_word, -12.6 ps in shift,
# met in func). For repair their minimum input delay is 35 ps lower than the func SDC's, so that
# the func view covers both modes. The caller names the written SDC in register_ports_sdc.
set register_handle [open $::register_ports_sdc]
set register_constraints [read $register_handle]
close $register_handle
if {![regexp {clocks \{reg_clk\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{csr_} \
      $register_constraints match register_reference]} {
  error "register_ports: no reg_clk reference pin for the csr ports in $::register_ports_sdc"
}
set register_ports [get_ports -filter "direction == input" {csr_* reg_rst_n}]
set_input_delay -35 -clock reg_clk -min -add_delay -reference_pin [get_pins $register_reference] $register_ports
puts "register_ports: [llength $register_ports] ports at -35 ps minimum input delay against $register_reference"
