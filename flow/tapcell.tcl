# =============================================================================
# tapcell.tcl : well taps, with rows cut around the macros
# =============================================================================

# The west and east strips are routing space only. Their row pieces, 19 um
# beside the macro halo, are cut off from the band's straps by the bank
# columns, so they are dropped (PDN-0179).
set halo 2.0
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 25

# Rows shorter than the tap pitch get no tap and must not remain
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] < 14.0 * $dbu } {
    incr short
    puts "Short row [$row getName]: [expr { [$box dx] / double($dbu) }] um"
  }
}
puts "Rows shorter than 14 um: $short"
if { $short > 0 } {
  utl::error FLW 530 "$short rows are shorter than 14 um: move the macros"
}
