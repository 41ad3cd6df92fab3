# =============================================================================
# eco_access.tcl : pins without access in the functional ECO's route
# =============================================================================

# The functional ECO's versions of efc_detailed_route and
# efc_clear_no_access (flow/eco_drt.tcl, sourced first, whose procedures
# these replace in the ECO route's session only; that file is an input of
# the base's ECO stage and stays as the base was built with it).
#
# The route stage's antenna repair puts in diodes, and the detailed route
# after it can stop on a new diode's pin without access (DRT-1231). The
# next session starts again from the base's database, where that diode
# does not exist yet, so a pin name alone leaves it nothing to clear: on
# run r28's database the second session stopped on ANTENNA_ECO_63/DIODE
# ("no instance for pin"). Each pin is therefore listed with the centre
# of its shapes in database units, and a pin whose cell is missing is
# answered by the cells under that point.

proc efc_detailed_route { block report } {
  set route_args [list -output_drc $report -verbose 1]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$route_args } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    return
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if { [llength $pins] == 0 || ![info exists ::env(EFC_NO_ACCESS)] } {
    error "ECO detailed route stopped: $message"
  }
  set stream [open $::env(EFC_NO_ACCESS) a]
  foreach { match pin } $pins {
    set place ""
    set slash [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst ne "NULL" } {
      set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
      if { $iterm ne "NULL" } {
        lassign [$iterm getAvgXY] found x y
        if { $found } {
          set place " $x $y"
        }
      }
    }
    puts $stream "$pin$place"
  }
  close $stream
  error "ECO detailed route stopped on [expr { [llength $pins] / 2 }] pins without access (DRT-1231), listed in $::env(EFC_NO_ACCESS) for the next session"
}

# Cells whose outline comes within margin_um of the point (x, y), given in
# database units. The point of a diode that is not yet in the session may
# lie in a gap, the fillers being out.
proc efc_cells_at { block x y margin_um } {
  set margin [expr { round($margin_um * [$block getDbUnitsPerMicron]) }]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMin] - $margin <= $x && $x <= [$box xMax] + $margin
         && [$box yMin] - $margin <= $y && $y <= [$box yMax] + $margin } {
      lappend found $inst
    }
  }
  return $found
}

proc efc_clear_no_access { block } {
  if { ![info exists ::env(EFC_NO_ACCESS)] || ![file exists $::env(EFC_NO_ACCESS)] } {
    return 0
  }
  set stream [open $::env(EFC_NO_ACCESS)]
  set lines [lsort -unique [split [string trim [read $stream]] "\n"]]
  close $stream
  set insts {}
  set pins {}
  foreach line $lines {
    lassign [split $line " "] pin x y
    lappend pins $pin
    set inst [$block findInst [string range $pin 0 [expr { [string last "/" $pin] - 1 }]]]
    if { $inst ne "NULL" } {
      lappend insts $inst
      continue
    }
    if { $y eq "" } {
      error "ECO: no instance for pin $pin of $::env(EFC_NO_ACCESS), and no place given"
    }
    set here [efc_cells_at $block $x $y 3.0]
    if { [llength $here] == 0 } {
      error "ECO: no instance for pin $pin of $::env(EFC_NO_ACCESS), and no cell within 3 um of ($x, $y)"
    }
    puts "ECO: pin $pin is not in this session; the cells within 3 um of ($x, $y) stand for it: [lmap inst $here { $inst getName }]"
    lappend insts {*}$here
  }
  set count [efc_unroute_around $block $insts 5.0]
  puts "ECO: [llength [lsort -unique $pins]] pins found without access before, $count nets around them to route again"
  return [llength [lsort -unique $pins]]
}
