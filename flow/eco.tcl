# =============================================================================
# eco.tcl : last timing repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_3_routed.sdc

set ::clock_tree_built 1
set ::efc_scan_free 1
read_sdc $::env(EFC_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Timing from the routed wires, extracted by eco_spef.tcl under the
# instance names that the router left
read_spef $::env(RESULTS_DIR)/5_3_routed.spef
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: worst setup slack %.3f ns, worst hold slack %.3f ns on the routed wires" $setup $hold]
report_tns -digits 3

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

if { $setup >= 0.0 && $hold >= 0.0 } {
  puts "ECO: no violation on the routed database, nothing changed"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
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
remove_fillers
global_route -start_incremental
repair_timing -setup_margin 0.02 -hold_margin 0.02 -verbose
detailed_placement
check_placement -verbose

set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if { ![dict exists $before $name] || [dict get $before $name] ne $now } {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells new, resized or moved, [dict size $nets] nets to route again"

global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
