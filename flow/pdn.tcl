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

# met4 straps stop at the macros, which block met4, and so stay in the band,
# the spine, the channels and the strips. met5 straps cross the macros.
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
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [list $efc::bank_master $efc::probe_master] \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
