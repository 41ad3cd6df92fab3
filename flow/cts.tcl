# =============================================================================
# cts.tcl : clk_axi delay match and timing repair after the tree
# =============================================================================

# The SDC counts port budgets from the clock arrival once the tree exists,
# so it is read again here. SDC_FILE is not passed to this stage.
set ::clock_tree_built 1
set ::efc_scan_free 1
read_sdc $::env(EFC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean rising arrival at the register clock pins of a clock, slow corner
proc efc_mean_latency { clock } {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if { [get_property [$pin instance] is_memory] } {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if { $path ne "NULL" } {
      set total [expr { $total + [$path arrival] }]
      incr count
    }
  }
  return [expr { $total / $count * 1e9 }]
}

# =============================================================================
# clk_axi delay match
# =============================================================================

# clk_axi is timed with clk_core as one synchronous pair, but its tree is
# far smaller than the one under clk_core's tap. Buffers between its trunk
# and its tree bring its mean arrival to within a quarter of a stage of
# clk_core's, one at a time so that each step is measured.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_net [$block findNet clk_axi_tap]
set driver [$trunk_net getFirstOutput]
set location [[$driver getInst] getLocation]

set core_mean [efc_mean_latency clk_core]
set axi_mean [efc_mean_latency clk_axi]
puts [format "clk_core mean arrival %.3f ns, clk_axi %.3f ns before the match" $core_mean $axi_mean]

set added 0
while { $core_mean - $axi_mean > 0.15 && $added < 24 } {
  set inst [odb::dbInst_create $block $master "clk_axi_match_$added"]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clk_axi_match_$added"]
  $net setSigType CLOCK
  $driver disconnect
  $driver connect $net
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $trunk_net
  set driver [$inst findITerm X]
  incr added

  estimate_parasitics -placement
  set axi_mean [efc_mean_latency clk_axi]
}
puts [format "clk_axi match: %d buffers, clk_core mean %.3f ns, clk_axi %.3f ns" $added $core_mean $axi_mean]

# =============================================================================
# Timing repair
# =============================================================================

source [file join [file dirname [info script]] padding.tcl]
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
