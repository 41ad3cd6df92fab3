# =============================================================================
# eco_drt.tcl : detailed routing of an ECO on a routed database
# =============================================================================

# An ECO's detailed route on a routed database can stop with DRT-1231 (a
# pin without an access point) on a pin whose own cell did not change, as
# the sign-off tool's notes on ECOs report: every try of run r07's first
# ECO round stopped so on one flop's reset pin, whose net repair_design had
# buffered anew, and the functional ECO stopped on the same pin. The wires
# of other nets around such a pin are what leave it no access, so:
#  - efc_route_seeds widens the cells whose neighbours' nets are routed
#    again from the changed cells to every cell on a changed cell's nets,
#    since a sink of a rebuffered net needs a new connection too;
#  - efc_detailed_route, on DRT-1231, appends the pins that it names to the
#    file EFC_NO_ACCESS and stops the session. The stage's recipe then runs
#    the session again, at most four times in all, and efc_clear_no_access
#    routes again, before the detailed route, the nets of the cells within
#    5 um of every pin in that file. A second detailed_route in the same
#    session is no answer: in run r08's trial it kept 2,278 shorts that no
#    iteration changed, as if the stopped route's shapes had stayed.

source [file join [file dirname [info script]] eco_neighbours.tcl]

# The changed cells and every standard cell on their signal nets, clock
# nets aside: a new sink on a clock leaf needs no new connection at the
# leaf's other sinks.
proc efc_route_seeds { insts } {
  set seeds [dict create]
  foreach inst $insts {
    dict set seeds [$inst getName] $inst
  }
  dict for {name net} [efc_nets_of $insts] {
    if { [$net getSigType] eq "CLOCK" } {
      continue
    }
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
# within margin_um of them. Clock nets are routed again only where one of
# `changed` (the cells that changed) is on them: in runs r08c and r08d a
# clock net reached through a clock gate among the seeds was routed again,
# and the incremental global route disabled the clock root's non-default
# rule (GRT-0273) and had not ended after 24 minutes. Returns the number
# of nets.
proc efc_unroute_around { block insts margin_um { changed {} } } {
  set touched [efc_neighbours $block $insts $margin_um]
  set nets [efc_nets_of [dict values $touched]]
  set own [efc_nets_of $changed]
  dict for {name net} $nets {
    if { [$net getSigType] eq "CLOCK" && ![dict exists $own $name] } {
      dict unset nets $name
    }
  }
  set clocks {}
  foreach net [dict values $nets] {
    if { [$net getSigType] eq "CLOCK" } {
      lappend clocks [$net getName]
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: clock nets routed again: [expr { [llength $clocks] ? [join $clocks] : "none" }]"
  return [dict size $nets]
}

# Routes again the nets around the pins that an earlier session of the
# stage found without access. Returns the number of pins.
proc efc_clear_no_access { block } {
  if { ![info exists ::env(EFC_NO_ACCESS)] || ![file exists $::env(EFC_NO_ACCESS)] } {
    return 0
  }
  set stream [open $::env(EFC_NO_ACCESS)]
  set pins [lsort -unique [split [string trim [read $stream]] "\n"]]
  close $stream
  set insts {}
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr { [string last "/" $pin] - 1 }]]]
    if { $inst eq "NULL" } {
      error "ECO: no instance for pin $pin of $::env(EFC_NO_ACCESS)"
    }
    lappend insts $inst
  }
  set count [efc_unroute_around $block $insts 5.0]
  puts "ECO: [llength $pins] pins found without access before, $count nets around them to route again"
  return [llength $pins]
}

# The router's iteration limit is the flow's (DETAILED_ROUTE_END_ITERATION).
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
    puts $stream $pin
  }
  close $stream
  error "ECO detailed route stopped on [expr { [llength $pins] / 2 }] pins without access (DRT-1231), listed in $::env(EFC_NO_ACCESS) for the next session"
}
