# =============================================================================
# blockages.tcl : soft placement blockages outside the read channels
# =============================================================================

source $::env(EFC_SIZES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lassign $efc::core core_x0 core_y0 core_x1 core_y1
lassign $efc::spine spine_x0 spine_x1
lassign $efc::bank_size bank_width bank_height
lassign $efc::probe_slot probe_x probe_y
set west_x0 [expr { $spine_x0 - $bank_width }]
set gap_x0 [expr { $probe_x + [lindex $efc::probe_size 0] }]
set east_x1 [expr { $spine_x1 + $bank_width }]

# Bank rows from the south
set rows {}
foreach slot $efc::bank_slots {
  lassign $slot column row x y orient
  if { $column eq "west" } {
    lappend rows [list $row $y [expr { $y + $bank_height }]]
  }
}
set rows [lsort -integer -index 0 $rows]
lassign [lindex $rows 0] - row1_y0 row1_y1
lassign [lindex $rows 1] - row2_y0 row2_y1
lassign [lindex $rows 2] - row3_y0 row3_y1
lassign [lindex $rows 3] - row4_y0 row4_y1

# Soft blockages keep the global placer out and still take repair buffers.
# The lanes and lane controls then stay in the read channels, beside both
# of their buses' pins, and the band gap, the spine, the write channel and
# the strips are left to the buses that run round the banks.
set mouth 30.0
set areas [list \
  [list $gap_x0 $core_y0 $west_x0 $core_y1] \
  [list $spine_x0 $core_y0 $spine_x1 $core_y1] \
  [list $west_x0 $row2_y1 $east_x1 $row3_y0] \
  [list $west_x0 $core_y0 $east_x1 $row1_y0] \
  [list $west_x0 $row4_y1 $east_x1 $core_y1] \
  [list $east_x1 $core_y0 $core_x1 $core_y1] \
  [list $west_x0 $row1_y1 [expr { $west_x0 + $mouth }] $row2_y0] \
  [list $west_x0 $row3_y1 [expr { $west_x0 + $mouth }] $row4_y0] \
  [list [expr { $spine_x0 - $mouth }] $row1_y1 $spine_x0 $row2_y0] \
  [list [expr { $spine_x0 - $mouth }] $row3_y1 $spine_x0 $row4_y0] \
  [list $spine_x1 $row1_y1 [expr { $spine_x1 + $mouth }] $row2_y0] \
  [list $spine_x1 $row3_y1 [expr { $spine_x1 + $mouth }] $row4_y0]]

foreach area $areas {
  lassign $area x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  $blockage setSoft
}
puts "Soft placement blockages: [llength $areas]"
