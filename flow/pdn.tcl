# =============================================================================
# pdn.tcl : met1 rails, met4 and met5 straps, SRAM ring taps
# =============================================================================

source $::env(EFC_SIZES)

# =============================================================================
# Supply connections
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# No met4 strap runs over a channel or strip. The few rows there take
# buffers only, fed through the met1 rails from the band, and a strap's via
# stacks would close a met3 track at every row. The obstructions are removed
# again after the grid (pdn_post.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met4 [[ord::get_db_tech] findLayer met4]
foreach area $efc::routing_spaces {
  lassign $area x0 y0 x1 y1
  odb::dbObstruction_create $block $met4 [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
}

# met5 straps cross the macros.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# =============================================================================
# SRAM rings
# =============================================================================

# The rings' met4 sides (vccd1 and vssd1) take vias from every met5 strap
# that crosses them.
# Turned a quarter, a bank's met4 ring sides run parallel to the met5
# straps and take no via (PDN-0233), so the rotated arrangement is routed
# as a trial with its banks' rings left unconnected.
if { $efc::arrangement eq "rotated" } {
  define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [list $efc::probe_master] -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
} else {
  define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [list $efc::bank_master $efc::probe_master] \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
}
add_pdn_connect -grid sram -layers {met4 met5}
