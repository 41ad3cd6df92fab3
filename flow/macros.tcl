# =============================================================================
# macros.tcl : bank array and probe table placement
# =============================================================================

source $::env(EFC_SIZES)

set block [ord::get_db_block]

# =============================================================================
# Find the macros
# =============================================================================

set banks {}
set probes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq $efc::bank_master && [string match *u_bank* $name] } {
    lappend banks $inst
  } elseif { $master eq $efc::probe_master && [string match *u_probe* $name] } {
    lappend probes $inst
  } elseif { [[$inst getMaster] getType] eq "BLOCK" } {
    utl::error FLW 510 "Macro $name ($master) has no place in the floorplan"
  }
}
if { [llength $banks] != 8 || [llength $probes] != 1 } {
  utl::error FLW 511 "Expected 8 banks and 1 probe table, found [llength $banks] and [llength $probes]"
}

# Bank d is the disturber index: u_bank<d>, u_bank_<d> or gen_*[d].u_bank
set slot_of_bank {}
foreach inst $banks {
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  if { ![regexp {u_bank_?(\d+)} $plain -> index] && ![regexp {\[(\d+)\][^\[]*u_bank} $plain -> index] } {
    utl::error FLW 512 "No bank index in the instance name $name"
  }
  dict set slot_of_bank $index $inst
}
if { [lsort -integer [dict keys $slot_of_bank]] ne {0 1 2 3 4 5 6 7} } {
  utl::error FLW 513 "Bank indices are not 0 to 7: [dict keys $slot_of_bank]"
}

# =============================================================================
# Bank array
# =============================================================================

# place_macro takes the MXR90 box as unrotated, so the database is set
# directly: the location is the lower-left corner of the oriented box.
proc efc_place { inst x y orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}

# Each slot names its bank, so lane control c sits between banks 2c and
# 2c + 1 in every arrangement.
foreach slot $efc::bank_slots {
  lassign $slot index x y orient
  set inst [dict get $slot_of_bank $index]
  efc_place $inst $x $y $orient
  puts [format "bank %d  %-36s  %9.3f %9.3f  %s" $index [$inst getName] $x $y $orient]
}

# Every bank's port-0 pins must face the band: din0[0] and addr0[8] lie
# nearer the band than dout1[0] lies to the far edge.
lassign $efc::band band_x0 band_y0 band_x1 band_y1
proc efc_pin_centre { inst pin } {
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  return [list $x $y]
}
proc efc_band_distance { point box } {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr { max(0.0, max($x0 * $dbu - $x, $x - $x1 * $dbu)) }]
  set dy [expr { max(0.0, max($y0 * $dbu - $y, $y - $y1 * $dbu)) }]
  return [expr { hypot($dx, $dy) / $dbu }]
}
foreach slot $efc::bank_slots {
  set inst [dict get $slot_of_bank [lindex $slot 0]]
  set near [efc_band_distance [efc_pin_centre $inst {addr0[8]}] $efc::band]
  set far  [efc_band_distance [efc_pin_centre $inst {addr1[8]}] $efc::band]
  if { $near > $far } {
    utl::error FLW 514 "[$inst getName]: port 0 is $near um from the band, port 1 $far um"
  }
}

# =============================================================================
# Probe table
# =============================================================================

set probe [lindex $probes 0]
lassign $efc::probe_slot x y orient
efc_place $probe $x $y $orient
puts [format "probe    %-36s  %9.3f %9.3f  %s" [$probe getName] $x $y $orient]
