# The channel blockages only steer the global placer. The legalizer takes any blockage as
# hard, so they go before the cells in the channels are legalized.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

source $::env(KUDUS_FLOW)/scan/stitch_scan.tcl

# Port and repair buffers of this step join the supply nets
global_connect
estimate_parasitics -placement
