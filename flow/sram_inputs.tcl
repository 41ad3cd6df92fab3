# =============================================================================
# sram_inputs.tcl : a buffer beside each SRAM input over its slew limit
# =============================================================================

# A scripted ECO on the ECO stage's routed database. The SRAM data, address
# and control inputs are held to 0.5 ns (the views and both SDCs). Their
# LEF gives each a gate area of 0.06 um2 (flow/sram_views.py), so the
# antenna repair puts diodes at the pin end of every long net into them:
# in run r38d the net into u_probe/u_sram/din0[4] ran 1,080 um with 88
# diodes, and each ECO round's repair of its slew was undone by the next
# route's diodes (20 to 24 SRAM inputs at 0.50 to 1.40 ns before rounds 2
# to 4). Here each such input gets a buffer at the pin, which drives only
# the pin, so that the long wire and its diodes load the buffer's input
# instead, whose limit is the library's. Those paths had 3 ns or more of
# setup slack at ss_100C_1v60 in run r38d.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EFC_ECO_IN).odb 5_3_routed.sdc

set ::clock_tree_built 1
set ::efc_scan_free 1
read_sdc $::env(EFC_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(EFC_ECO_IN).$corner.spef
}

# An input counts from 70% of the SRAM pins' limit: in trial t38s, with
# 90%, u_bank[7].u_bank/u_sram/din0[24] read 0.409 ns on the flow's
# extraction before the buffers and 0.521 ns on sign-off's after them,
# once the nets round the new buffers were routed again.
set limit_ns 0.5
set from_ns [expr { 0.7 * $limit_ns }]
set buffer_cell sky130_fd_sc_hd__buf_4

# The macro inputs to buffer, clock pins aside, with their worst slew
proc efc_sram_inputs_over { block from_ns } {
  set found {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm isClocked] } {
        continue
      }
      if { [[$iterm getNet] getSigType] ne "SIGNAL" } {
        continue
      }
      set pin [get_pins -quiet [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
      if { $pin eq "" } {
        error "SRAM inputs: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set slew [get_property $pin slew_max]
      if { $slew ne "" && $slew > $from_ns } {
        lappend found [list [get_full_name $pin] $slew]
      }
    }
  }
  return $found
}

set over [efc_sram_inputs_over $block $from_ns]
puts "SRAM inputs: [llength $over] over [format %.3f $from_ns] ns"
if { [llength $over] == 0 } {
  puts "SRAM inputs: clean"
  orfs_write_db $::env(RESULTS_DIR)/$::env(EFC_ECO_OUT).odb
  exit
}

source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route.tcl]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set nets {}
set index 0
foreach entry $over {
  lassign $entry pin_name slew
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set name eco_sram_in_$index
  lappend nets [get_full_name $net]
  insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [list $pin] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  lappend nets ${name}_net
  puts [format "SRAM inputs: %s at %.3f ns gets %s at (%.2f, %.2f)" $pin_name $slew $name $x $y]
  incr index
}

# Only the new buffers move in legalisation, with a site of room either side
set locked {}
set placed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { [dict exists $before [$inst getName]] && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend placed [$inst getName]
  }
}
set_placement_padding -instances [get_cells $placed] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of the new buffers and of every cell beside them are routed
# again, as in the ECO rounds (flow/eco_drt.tcl)
source [file join [file dirname [info script]] eco_drt.tcl]
set changed_insts {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend changed_insts $inst
  }
}
set seeds [efc_route_seeds $changed_insts]
set count [efc_unroute_around $block $seeds 3.0 $changed_insts]
puts "SRAM inputs: [llength $changed_insts] buffers, $count nets to route again"
efc_clear_no_access $block
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_5_sram_inputs_congestion.rpt
efc_detailed_route $block $::env(REPORTS_DIR)/5_5_sram_inputs_drc.rpt

for { set pass 1 } { $pass <= 3 } { incr pass } {
  if { [check_antennas -report_file $::env(REPORTS_DIR)/5_5_sram_inputs_antennas_${pass}.log] == 0 } {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
  efc_detailed_route $block $::env(REPORTS_DIR)/5_5_sram_inputs_antenna_drc_${pass}.rpt
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_sram_inputs_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(EFC_ECO_OUT).odb
