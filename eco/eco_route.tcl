# =============================================================================
# eco_route.tcl : place and route the functional ECO incrementally
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EFC_ECO_BASE).odb $::env(EFC_ECO_BASE).sdc
set block [ord::get_db_block]

# The base's diodes are held under other names until the last detailed
# route is done, so that the antenna repair's new names are free
# (flow/antenna_names.tcl): a base whose ECO stage took diodes out (run
# r28) has gaps in their numbers, and the repair stopped on a name that
# was taken.
source [file join [file dirname [info script]] .. flow antenna_names.tcl]
efc_hold_antenna_names

set ::eco_mark [clock milliseconds]
set ::eco_times {}
proc eco_time { label } {
  set now [clock milliseconds]
  set seconds [expr { ($now - $::eco_mark) / 1000.0 }]
  lappend ::eco_times [list $label $seconds]
  puts [format "ECO step %-24s %8.1f s" $label $seconds]
  set ::eco_mark $now
}

# Every cell as the base left it
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
eco_time "load base"

# =============================================================================
# Edits inside the incremental global route
# =============================================================================

source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] .. flow global_route.tcl]
remove_fillers
global_route -start_incremental
eco_time "incremental start"

source $::env(EFC_ECO_EDITS)
global_connect
eco_time "edits"

# Every cell of the base is locked until the antenna repair is done, so
# that legalisation and the repair's diodes move only new cells.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
eco_time "legalise"

# Slew and capacitance of the patch's nets on the placement estimate
# (eco/eco_drive.tcl), with a margin of 30% for the routed wires; the
# repair's buffers and resized cells are legalised with the base still
# locked.
source [file join [file dirname [info script]] eco_drive.tcl]
set patch_cells [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    dict set patch_cells [$inst getName] 1
  }
}
set drive_cells [efc_patch_drive $block $eco_nets $patch_cells 30 30]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set drive_nets $eco_nets
foreach inst $drive_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" } {
      lappend drive_nets [[$iterm getNet] getName]
    }
  }
}
efc_patch_violations $block [lsort -unique $drive_nets] "after repair"
eco_time "drive"

# Wires of the nets whose pins changed, and of the nets of the cells
# within 3 um of a new, moved or rewired cell (flow/eco_drt.tcl). Run r11
# widened this to every cell on a changed net, as the base's ECO stage
# does for its rebuffered nets, and routed 4,342 nets again, whose antenna
# repair then put in 236 diodes; a pin left without access by the
# narrower clearing is routed round by the next session (DRT-1231).
source [file join [file dirname [info script]] .. flow eco_drt.tcl]
source [file join [file dirname [info script]] eco_access.tcl]
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation] } {
    lappend changed_insts $inst
  }
}
set seeds $changed_insts
foreach name $eco_cells {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [lsearch -exact $seeds $inst] < 0 } {
    lappend seeds $inst
  }
}
set destroyed [efc_unroute_around $block $seeds 3.0 $changed_insts]
foreach name [lsort -unique $drive_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: [llength $seeds] cells new, moved or rewired, $destroyed nets to route again"
efc_clear_no_access $block

# The base's global route ends without overflow, and the stock stop on
# overflow applies here too (GRT-0232).
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
eco_time "global route"

# =============================================================================
# Detailed route and antennas
# =============================================================================

efc_detailed_route $block $::env(REPORTS_DIR)/eco_drc.rpt
eco_time "detailed route"

# Rerouted long nets can break the antenna rule again. Repair and route
# repeat, at most four times, while any net is over; congestion is allowed
# in the repair's own incremental route, whose guides the detailed route
# otherwise refused there (DRT-0352, run r08). Each repair runs one
# iteration, as the repair asks after a detailed route (GRT-0121): in run
# r11 five iterations in one pass put in 236 diodes for 16 nets. The held
# diode names are given back after the last detailed route.
for { set pass 1 } { $pass <= 4 } { incr pass } {
  if { [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$pass.log] == 0 } {
    break
  }
  repair_antennas -iterations 1 -ratio_margin 30 -allow_congestion
  efc_detailed_route $block $::env(REPORTS_DIR)/eco_antenna_drc_$pass.rpt
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
efc_release_antenna_names ANTENNA_ECO
eco_time "antennas"

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# =============================================================================
# Fill and write
# =============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_time "fill"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
eco_time "write database"

set stream [open $::env(REPORTS_DIR)/eco_steps.txt w]
foreach entry $::eco_times {
  puts $stream [join $entry "\t"]
}
close $stream
