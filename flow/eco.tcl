# =============================================================================
# eco.tcl : repair round on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EFC_ECO_IN).odb 5_3_routed.sdc

set ::clock_tree_built 1
set ::efc_scan_free 1
read_sdc $::env(EFC_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set round $::env(EFC_ECO_ROUND)
set dbu [$block getDbUnitsPerMicron]

# Every corner's delays from the routed wires, extracted by eco_spef.tcl
# under the instance names that the router left
proc efc_read_parasitics { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(EFC_ECO_IN).spef
  }
}

# Antenna violations count only where the database is routed in detail,
# which it is before the repair and not in the global-route estimate after.
proc efc_violations { label { antennas -1 } } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "ECO round %s, %s: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, fanout %d, antenna nets %s" \
    $::env(EFC_ECO_ROUND) $label $setup $hold $slew $capacitance $fanout \
    [expr { $antennas < 0 ? "not counted" : $antennas }]]
  return [expr { ($setup < 0.0) + ($hold < 0.0) + $slew + $capacitance + $fanout + max($antennas, 0) }]
}

efc_read_parasitics
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 5 -format end

# An instance that shares its name with a net makes the written netlist
# illegal Verilog. The flow's own buffers once did so, so any such
# instance is renamed here, before the final netlist is written.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] ne "NULL" } {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "ECO: $renamed instances renamed apart from their nets"

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${round}_antennas_before.log]
if { [efc_violations "before" $antenna_nets] == 0 } {
  puts "ECO: clean"
  orfs_write_db $::env(RESULTS_DIR)/$::env(EFC_ECO_OUT).odb
  exit
}

# =============================================================================
# Repair
# =============================================================================

# Every cell as it stands, so that the nets of new, resized and moved cells
# can be found and rerouted afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route.tcl]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental

# A resized or new cell can leave a neighbour's pin without an access
# point once it abuts it (DRT-1231 in run r07's first ECO round, on a flop's
# reset pin). Holding the registers with set_dont_touch stops repair_design
# where it buffers ahead of a register's input (RSZ-3006), so legalisation
# below keeps a site free beside every cell that it places instead.
repair_design -verbose
repair_timing -setup -setup_margin 0.02 -verbose
repair_timing -hold -hold_margin 0.02 -verbose

# Only new and resized cells move in legalisation, each with a site of
# space on either side so that it leaves its neighbours' pins reachable
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    lappend placed [$inst getName]
  }
}
if { [llength $placed] > 0 } {
  set_placement_padding -instances [get_cells $placed] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if { ![dict exists $before $name] || [dict get $before $name] ne $now } {
    lappend changed_insts $inst
  }
}
set changed [llength $changed_insts]

# The nets of the cells that abut a changed cell are routed again too
source [file join [file dirname [info script]] eco_neighbours.tcl]
set touched [efc_neighbours $block $changed_insts 3.0]
set nets [efc_nets_of [dict values $touched]]
foreach net [dict values $nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO round $round: $changed cells new, resized or moved, [expr { [dict size $touched] - $changed }] neighbours, [dict size $nets] nets to route again"

# The stock stop on overflow applies here too (GRT-0232).
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_${round}_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${round}_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rule again
repair_antennas -iterations 5 -ratio_margin 30
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${round}_antenna_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${round}_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
efc_violations "after, global-route estimate"
orfs_write_db $::env(RESULTS_DIR)/$::env(EFC_ECO_OUT).odb
