# =============================================================================
# blockages.tcl : soft placement blockages at the channel mouths
# =============================================================================

source $::env(EFC_SIZES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Length of each blockage along its channel, from the channel's end
set mouth 30.0

# Channel spans between the bank rows, from the slots
set rows {}
foreach slot $efc::bank_slots {
  lassign $slot column row x y orient
  if { $column eq "west" } {
    lappend rows [list $row $y [expr { $y + [lindex $efc::bank_size 1] }]]
  }
}
set rows [lsort -integer -index 0 $rows]
set channels {}
for { set i 0 } { $i < 3 } { incr i } {
  lappend channels [list [lindex $rows $i 2] [lindex $rows [expr { $i + 1 }] 1]]
}

lassign $efc::spine spine_x0 spine_x1
set bank_width [lindex $efc::bank_size 0]
set west_x0 [expr { $spine_x0 - $bank_width }]
set east_x1 [expr { $spine_x1 + $bank_width }]

# Soft blockages keep the global placer away and still take repair buffers.
set count 0
foreach channel $channels {
  lassign $channel y0 y1
  foreach span [list \
      [list $west_x0 [expr { $west_x0 + $mouth }]] \
      [list [expr { $spine_x0 - $mouth }] [expr { $spine_x1 + $mouth }]] \
      [list [expr { $east_x1 - $mouth }] $east_x1]] {
    lassign $span x0 x1
    set blockage [odb::dbBlockage_create $block \
      [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
    $blockage setSoft
    incr count
  }
}
puts "Soft blockages at channel mouths: $count"
