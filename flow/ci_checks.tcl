# =============================================================================
# ci_checks.tcl : constraint, macro and supply checks after global placement
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(EFC_SIZES)

set ::efc_failures 0
proc efc_fail { message } {
  puts "CHECK-FAIL: $message"
  incr ::efc_failures
}

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# =============================================================================
# Constraints
# =============================================================================

# The committed SDC is read as written, so that a name that matches nothing
# shows as an STA warning in this log (the flow's own copy has dropped it).
# The check reads the SDC as sign-off does in functional mode, with the scan
# controls held by case analysis. Left free, as the flow's copy has them,
# every scan-enable pin would be an unclocked endpoint.
source [file join [file dirname [info script]] session.tcl]
set ::efc_scan_free 0
puts "EFC-BEGIN read_sdc $::env(EFC_SDC_FILE)"
read_sdc $::env(EFC_SDC_FILE)
puts "EFC-END read_sdc"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set setup_file $::env(REPORTS_DIR)/ci_check_setup.rpt
check_setup -verbose > $setup_file
set stream [open $setup_file]
set setup_text [read $stream]
close $stream
puts $setup_text
source [file join [file dirname [info script]] ci_setup.tcl]
foreach message [efc_unconstrained_messages $setup_text] {
  efc_fail "check_setup: $message"
}

# =============================================================================
# Macros
# =============================================================================

# The side strips of the central arrangement are 21 um; a bank's far-end
# pins need at least 14 um of strip beside them.
lassign $efc::core core_x0 core_y0 core_x1 core_y1
set keepout [expr { round(14.0 * $dbu) }]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  lappend macros $inst
  if { ![$inst isPlaced] } {
    efc_fail "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    efc_fail "macro $name is off the manufacturing grid at [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]"
  }
  set margins [list \
    [expr { [$box xMin] - round($core_x0 * $dbu) }] \
    [expr { [$box yMin] - round($core_y0 * $dbu) }] \
    [expr { round($core_x1 * $dbu) - [$box xMax] }] \
    [expr { round($core_y1 * $dbu) - [$box yMax] }]]
  set nearest [tcl::mathfunc::min {*}$margins]
  if { $nearest < 0 } {
    efc_fail "macro $name lies outside the core"
  } elseif { $nearest < $keepout } {
    efc_fail "macro $name is [expr { $nearest / double($dbu) }] um from the core edge"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set box_i [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set box_j [[lindex $macros $j] getBBox]
    if { [$box_i xMin] < [$box_j xMax] && [$box_j xMin] < [$box_i xMax]
         && [$box_i yMin] < [$box_j yMax] && [$box_j yMin] < [$box_i yMax] } {
      efc_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"

# =============================================================================
# Supplies
# =============================================================================

# Cells added by placement and repair get their supplies from the grid's
# connection rules, as every later stage of the flow does.
global_connect

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open_pins
      if { $open_pins <= 20 } {
        efc_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
    }
  }
}
if { $open_pins > 20 } {
  efc_fail "[expr { $open_pins - 20 }] more supply pins have no net"
}

# Cells are not legalized yet, so the grid is checked with its fixed
# instances (macros and taps) only.
foreach net { VDD VSS } {
  if { [catch { check_power_grid -net $net -floorplanning \
      -error_file $::env(REPORTS_DIR)/ci_power_grid_$net.rpt } message] } {
    efc_fail "check_power_grid on $net: $message"
  }
}

# =============================================================================
# Timing at placement
# =============================================================================

set timing_file $::env(REPORTS_DIR)/ci_place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $timing_file
# The chains are stitched after the placer's last buffering, so scan_out
# nets are unbuffered here until the resize step.
puts "Setup at global placement (worst of both corners, the slow one binds):"
report_worst_slack -max -digits 3
report_tns -max -digits 3

puts "Checks failed: $::efc_failures"
