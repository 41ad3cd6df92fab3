# =============================================================================
# antenna_names.tcl : antenna repair on a database whose diodes are not
# numbered without gaps
# =============================================================================

# The antenna repair of this OpenROAD names the diodes it inserts
# ANTENNA_<n>, as the base's flow left them. The base's ECO stage takes
# diodes out of a buffer chain's nets (its fifth round, flow/eco_size.tcl),
# which leaves gaps in the numbers: run r28's final database holds 4,981
# diodes numbered up to ANTENNA_5058. A repair on that database stopped
# with a segmentation fault in RepairAntennas::setDiodeLoc (dbInst::getBBox)
# twice in the functional ECO's route, and once in a session that ran the
# repair alone on the final database with a ratio margin of 80%. The same
# session on run r26's final database, whose 4,968 diodes are numbered 1 to
# 4,968, and on run r28's with its diodes renamed first, inserted its
# diodes without stopping (both sessions were ended in the legalisation
# after the insertion). The cause read from this is a new diode's name
# that is taken already, which the source of the repair was not at hand to
# confirm.
#
# The names are changed only where no detailed route follows in the same
# session. Renaming the base's diodes round each repair, after a detailed
# route had run (commit ea4ff5c), made the next detailed route find 88 of
# the base's diodes, which had not moved, and one new diode without an
# access point (DRT-1231, run r28's second revision, second session): the
# router keeps its own copy of the design between routes and does not
# follow a rename.
#
# efc_hold_antenna_names, called before the session's first route,
# renames every ANTENNA_<n> of the block to EFC_HELD_ANTENNA_<n>;
# efc_release_antenna_names, called after its last detailed route, renames
# the diodes that the repairs put in meanwhile (ANTENNA_<n>) to
# <prefix>_<k>, k counting on from the highest one in the block, and
# names the held ones back. The diodes that were there keep their names,
# so a compare of two databases by instance name sees only the new ones.

proc efc_hold_antenna_names { } {
  set block [ord::get_db_block]
  set held 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp {^ANTENNA_[0-9]+$} $name] } {
      $inst rename "EFC_HELD_$name"
      incr held
    }
  }
  puts "efc_hold_antenna_names: $held diodes held under other names"
  return $held
}

# Returns the number of new diodes
proc efc_release_antenna_names { prefix } {
  set block [ord::get_db_block]
  set next 0
  set new {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp {^ANTENNA_[0-9]+$} $name] } {
      lappend new $inst
    } elseif { [string match "EFC_HELD_ANTENNA_*" $name] } {
      lappend held $inst
    } elseif { [regexp "^${prefix}_(\[0-9\]+)\$" $name -> k] && $k >= $next } {
      set next [expr { $k + 1 }]
    }
  }
  foreach inst $new {
    while { [$block findInst "${prefix}_$next"] ne "NULL" } {
      incr next
    }
    $inst rename "${prefix}_$next"
    incr next
  }
  foreach inst $held {
    $inst rename [string range [$inst getName] [string length "EFC_HELD_"] end]
  }
  puts "efc_release_antenna_names: [llength $held] diodes named back, [llength $new] new ones named ${prefix}_<n>"
  return [llength $new]
}
