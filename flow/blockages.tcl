# =============================================================================
# blockages.tcl : soft placement blockages over the routing spaces
# =============================================================================

source $::env(EFC_SIZES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Soft blockages keep the global placer out of the channels and strips
# beside the banks and still take repair buffers, such as those at the
# dout1 pins. The spaces are left to the buses between the band and the
# banks' far pins.
foreach area $efc::routing_spaces {
  lassign $area x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  $blockage setSoft
}
puts "Soft placement blockages: [llength $efc::routing_spaces]"
