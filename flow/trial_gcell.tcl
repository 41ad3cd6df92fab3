# =============================================================================
# trial_gcell.tcl : trial global route with row 1 and the probe table shifted
# =============================================================================

# A trial, not a flow stage. It reads the clock tree's database, moves the banks
# of row 1 and the probe table by EFC_TRIAL_DY um (standard cells stay where
# they are, so the result is a routing estimate only), optionally sets the
# layer adjustments from EFC_TRIAL_ADJUST (four numbers, met1 to met4), and
# runs the global route with its overflow reported per gcell row.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The placed database's route stops on the unbuilt clock (GRT-0229), so
# the trial starts from the clock tree.
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dy [expr { round($::env(EFC_TRIAL_DY) * $dbu) }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  set top [expr { [$box yMax] / double($dbu) }]
  # Row 1 and the probe table both end at the lowest macro top.
  if { $top < 600.0 } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr { $y + $dy }]
    puts [format "trial: %-40s top %.2f -> %.2f um" [$inst getName] $top \
      [expr { [[$inst getBBox] yMax] / double($dbu) }]]
    $inst setPlacementStatus FIRM
  }
}

if { [info exists ::env(EFC_TRIAL_ADJUST)] && $::env(EFC_TRIAL_ADJUST) ne "" } {
  foreach layer {met1 met2 met3 met4} value $::env(EFC_TRIAL_ADJUST) {
    set_global_routing_layer_adjustment $layer $value
  }
}

set report $::env(REPORTS_DIR)/congestion_trial.rpt
global_route -congestion_report_file $report -allow_congestion -verbose
puts "Congestion report $report"
