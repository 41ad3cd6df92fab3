# =============================================================================
# eco_drt.tcl : detailed routing of an ECO on a routed database
# =============================================================================

# An ECO's detailed route on a routed database can stop with DRT-1231 (a
# pin without an access point) on a pin whose own cell did not change, as
# the sign-off tool's notes on ECOs report: every try of run r07's first
# ECO round stopped so on one flop's reset pin, whose net repair_design had
# buffered anew. The wires of other nets around such a pin are what leave it
# no access, so two steps answer it:
#  - efc_route_seeds widens the cells whose neighbours' nets are routed
#    again from the changed cells to every cell on a changed cell's nets,
#    since a sink of a rebuffered net needs a new connection too;
#  - efc_detailed_route catches DRT-1231, routes again the nets of the cells
#    around the pin that it names, and runs the router again, at most
#    `tries` times. Any other error, or DRT-1231 after the last try, stops
#    the stage.

source [file join [file dirname [info script]] eco_neighbours.tcl]

# The changed cells and every standard cell on their signal nets
proc efc_route_seeds { insts } {
  set seeds [dict create]
  foreach inst $insts {
    dict set seeds [$inst getName] $inst
  }
  dict for {name net} [efc_nets_of $insts] {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if { ![[$other getMaster] isBlock] } {
        dict set seeds [$other getName] $other
      }
    }
  }
  return [dict values $seeds]
}

# Destroys the wires of the signal nets of the given cells and of the cells
# within margin_um of them. Returns the number of nets.
proc efc_unroute_around { block insts margin_um } {
  set touched [efc_neighbours $block $insts $margin_um]
  set nets [efc_nets_of [dict values $touched]]
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# The router's iteration limit is the flow's (DETAILED_ROUTE_END_ITERATION).
proc efc_detailed_route { block report tries } {
  set route_args [list -output_drc $report -verbose 1]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  for { set try 1 } { $try <= $tries } { incr try } {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$route_args } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      puts "ECO detailed route: done in try $try"
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if { [llength $pins] == 0 } {
      error "ECO detailed route stopped: $message"
    }
    set insts {}
    foreach { match pin } $pins {
      set inst [$block findInst [string range $pin 0 [expr { [string last "/" $pin] - 1 }]]]
      if { $inst eq "NULL" } {
        error "ECO detailed route: no instance for pin $pin"
      }
      lappend insts $inst
    }
    set count [efc_unroute_around $block $insts 5.0]
    puts "ECO detailed route: try $try stopped on [expr { [llength $pins] / 2 }] pins without access (DRT-1231), $count nets around them to route again"
  }
  error "ECO detailed route: DRT-1231 after $tries tries"
}
