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

# Banks 2k and 2k+1 face one read channel and share one lane control:
# pairs 0 and 1 use the channel between rows 1 and 2 (west, east), pairs
# 2 and 3 the channel between rows 3 and 4.
foreach slot $efc::bank_slots {
  lassign $slot column row x y orient
  set pair [expr { ($row > 2 ? 2 : 0) + ($column eq "east" ? 1 : 0) }]
  set index [expr { 2 * $pair + (($row - 1) % 2) }]
  set inst [dict get $slot_of_bank $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "bank %d  %-36s  %-4s row %d  %9.3f %9.3f  %s" $index [$inst getName] \
    $column $row $x $y $orient]
}

# =============================================================================
# Probe table
# =============================================================================

set probe [lindex $probes 0]
lassign $efc::probe_slot x y orient
place_macro -macro_name [$probe getName] -location [list $x $y] -orientation $orient -exact
$probe setPlacementStatus FIRM
puts [format "probe    %-36s  west band    %9.3f %9.3f  %s" [$probe getName] $x $y $orient]
