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

# The clock of every clock pin before the round's edits, which must leave
# each one on the same clock and gate (flow/clock_domains.tcl)
source [file join [file dirname [info script]] clock_domains.tcl]
set clock_names_before [efc_clock_names $block]

# Each corner's delays from the routed wires, extracted by eco_spef.tcl
# with that corner's rules under the instance names that the router left
proc efc_read_parasitics { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(EFC_ECO_IN).$corner.spef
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
# From the fourth round on, an SRAM output within 10% of its limit is
# work for the round too (below).
source [file join [file dirname [info script]] eco_size.tcl]
set near_pins [expr { $round > 3 ? [llength [efc_macro_pins_over 0.0248]] : 0 }]
if { [efc_violations "before" $antenna_nets] + $near_pins == 0 } {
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

# The clock tree's non-default rules are taken off before the incremental
# global route. With them, the incremental route of runs r08c to r08f
# disabled the clock root's rule (GRT-0273) and had not ended after 24
# minutes; the sign-off tool's notes report a like stop on a clock net
# (GRT-0183) that went away so. The routed wires of those nets stay as
# they are.
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "ECO: non-default rule taken off $ndr_nets nets"
global_route -start_incremental

# Clock pins, on the routed wires' delays: a buffer of its own for each
# register clock pin whose slew breaks the limit (flow/eco_clock.tcl). At
# 0.200 ns the first round of run r23b buffered register clock pins of
# 0.200 to 0.209 ns at ss_100C_1v60 whose slew at tt_025C_1v80 was 0.129 to
# 0.131 ns (ratio 1.58; no pin of that routed tree was over 0.133 ns at tt),
# and the buffers made those registers the latest of the tree (3.576 ns,
# against 3.469 ns before). 0.225 ns is 0.142 ns at tt by that ratio, 8 ps
# under the limit of 150 ps.
source [file join [file dirname [info script]] eco_clock.tcl]
# The distribution buffer above clk_core's latest register, where the edge
# at its loads is over 0.60 ns at ss (its peers lay at 0.34 to 0.63 ns and
# it at 0.765 ns in runs r28 and r29), gets a copy that takes half its
# loads, while that makes the latest register earlier without growing the
# skew, at most four times (flow/eco_clock.tcl). On run r32's routed
# database (before this stage; late arrivals at ss_100C_1v60, routed
# wires plus the placement estimate's change), one split takes the latest
# register from 3.648 to 3.556 ns and the register skew from 0.572 to
# 0.480 ns, after which an SRAM clock pin (3.606 ns) is the latest sink.
# The routed parasitics are read again afterwards. The split runs in the
# first round only, which estimates from placement anyway: in a later
# round the estimate left the resizer's parasitics at odds with the
# extraction, and the round stopped (EST-0104, run r32's second round).
set split {}
if { $round == 1 } {
  set split [efc_clock_split clk_core 0.60 4]
  efc_read_parasitics
}
efc_clock_slew_repair 0.225 sky130_fd_sc_hd__clkbuf_2

# Port registers within the port-skew limit of their clock's mean arrival
# at all registers (3% of the period or 0.5 ns, whichever is larger), with
# 0.15 ns to spare: a chain end outside gives way to a chain member inside
# (flow/eco_chains.tcl), and an early port register that is no chain end
# gets delay on its clock pin. In run r07 the lane read registers at the
# ends of five clk_core chains arrived up to 0.69 ns after the mean.
source [file join [file dirname [info script]] eco_chains.tcl]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set chain_clocks {}
set stream [open $chain_file]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^chain ([0-9]+) clock (\S+)} $line match index clock] } {
    lappend chain_clocks $clock
  }
}
close $stream
set rewired [concat $split [efc_chain_end_repair $block $chain_clocks 0.35]]
efc_chain_write $block $chain_clocks $chain_file
set delay_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set limit [expr { max(0.5, 0.03 * [get_property $clock period]) }]
  efc_port_skew_repair $name [efc_register_mean $name] [expr { $limit - 0.15 }] $delay_cells
}

# Slew and capacitance on the placement estimate of every net, where the
# resizer can buffer (in run r08's first round this alone took the slew
# misses from 703 pins to 174 at sign-off), then sizing on the extraction
# (flow/eco_size.tcl) for what that estimate misses, with the slew limit
# tightened to 1.3 ns and the setup target at 0.2 ns for what the route
# after the round changes (run r09: +0.074 ns on the extraction before
# its route, -0.459 ns at sign-off after it), and hold repair last.
#
# The placement estimate serves the first round only. A later round starts
# from a database already repaired on its extraction, where the estimate
# asks for buffers that the extraction does not: in run r09 the first
# round left 4 slew and 2 capacitance pins at sign-off, and its setup miss
# (-0.459 ns) is one for sizing on the new wires.
if { $round == 1 } {
  estimate_parasitics -placement
  efc_violations "placement estimate"
  repair_design -slew_margin 20 -cap_margin 20 -verbose
}
efc_read_parasitics
efc_violations "extracted wires, new nets on the placement estimate"
source [file join [file dirname [info script]] eco_size.tcl]
efc_electrical_size 1.30 6
# From the second round to the fourth, a driver left over the limit at its
# largest size gets a buffer (flow/eco_size.tcl); the first round's repair
# on the placement estimate and sizing come first. From the fifth, a pin
# still over that is driven by a chain of buffers gets the chain moved onto
# the way from its source to the pin instead (run r27: rounds 3 and 4 had
# buffered such a chain's last buffer in place twice).
set ::efc_moved {}
if { $round > 1 && $round < 5 } {
  efc_stuck_driver_buffers sky130_fd_sc_hd__buf_8 1.30 $round
} elseif { $round >= 5 } {
  efc_buffer_chains_on_path 1.30
}
# From the third round on, a macro output pin that sizing left over its
# limit gets a buffer at the pin (flow/eco_size.tcl); from the fourth, so
# does one within 10% of the SRAM outputs' limit of 27.56 fF, since the
# route of the nets around a new buffer moved another pin of the same
# macro over (run r13). The first two rounds move and resize the loads of
# such pins, and are kept as runs r09 and r10 ran them, the third as run
# r13 ran it.
if { $round == 3 } {
  efc_macro_pin_buffers sky130_fd_sc_hd__buf_4
} elseif { $round > 3 } {
  efc_macro_pin_buffers sky130_fd_sc_hd__buf_4 0.0248
}
# Hold delay cells are judged from the second round on, once the wires
# of the chains moved in the first round are routed and extracted.
if { $round > 1 } {
  efc_delay_cell_swap 0.20 0.05
}
efc_setup_size 0.20 4
repair_timing -hold -hold_margin 0.05 -verbose
efc_violations "repaired"

# Only new and resized cells move in legalisation, each with a site of
# space on either side so that it leaves its neighbours' pins reachable.
# Tie cells (conb_1) are not locked either: the detailed route's antenna
# diodes may abut one, against its padding (padding.tcl), and the padding
# check then stops the stage (u_probe/u_sram_169 beside ANTENNA_4258 in
# run r23b), so legalisation may move such a cell by a site.
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
       && [lsearch -exact $::efc_moved $inst] < 0
       && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"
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
foreach inst $rewired {
  if { [lsearch -exact $changed_insts $inst] < 0 } {
    lappend changed_insts $inst
  }
}
set changed [llength $changed_insts]

set clock_changes [efc_clock_name_changes $clock_names_before [efc_clock_names $block]]
if { [llength $clock_changes] > 0 } {
  foreach line $clock_changes {
    puts "ECO: clock changed: $line"
  }
  error "ECO round $round: [llength $clock_changes] clock pins moved to another clock or gate"
}
puts "ECO round $round: clock pins on their own clock and gate: [dict size $clock_names_before]"

# The nets of the changed cells, of every cell on those nets and of the
# cells beside them are routed again
source [file join [file dirname [info script]] eco_drt.tcl]
set seeds [efc_route_seeds $changed_insts]
set nets [efc_unroute_around $block $seeds 3.0 $changed_insts]
puts "ECO round $round: $changed cells new, resized or moved, [llength $seeds] cells on their nets, $nets nets to route again"
efc_clear_no_access $block

# The incremental route allows congestion: with the stock stop it did not
# end in runs r08c to r08g (the last one without the non-default rules),
# and with congestion allowed it ended at once (GRT-0115) in run r08. The
# detailed route clears what overflow is left, and its violation count
# is the measure.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_${round}_congestion.rpt
efc_detailed_route $block $::env(REPORTS_DIR)/5_4_eco_${round}_drc.rpt

# Rerouted long nets can break the antenna rule again. A repair and route
# left 2 nets over the ratio in run r08's first round, so they repeat, at
# most three times, while any net is over.
for { set pass 1 } { $pass <= 3 } { incr pass } {
  if { [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${round}_antennas_${pass}.log] == 0 } {
    break
  }
  # Congestion allowed as in the incremental route above: without it, the
  # repair's own incremental route left guides that the detailed route
  # refused (DRT-0352, run r08's final round).
  repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
  efc_detailed_route $block $::env(REPORTS_DIR)/5_4_eco_${round}_antenna_drc_${pass}.rpt
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${round}_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
efc_violations "after, global-route estimate"
orfs_write_db $::env(RESULTS_DIR)/$::env(EFC_ECO_OUT).odb
