# =============================================================================
# eco_provision.tcl : free area, clock leaves and chains beside lanes
# =============================================================================

# Settings come from the environment: ECO_ODB, ECO_CHAINS, ECO_MIN_FREE_UM2,
# ECO_WINDOW_UM, ECO_MAX_LEAF_FANOUT, ECO_LANES.
proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set odb_file    [setting ECO_ODB ""]
set chain_file  [setting ECO_CHAINS ""]
set min_free    [setting ECO_MIN_FREE_UM2 500.0]
set window      [setting ECO_WINDOW_UM 20.0]
set max_fanout  [setting ECO_MAX_LEAF_FANOUT 24]
set lanes       [setting ECO_LANES 8]

foreach file [list $odb_file $chain_file] {
  if { $file eq "" || ![file exists $file] } {
    puts "ERROR missing input '$file'"
    exit 2
  }
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flops on record in the chain file
set chained [dict create]
set handle [open $chain_file]
while { [gets $handle line] >= 0 } {
  set fields [regexp -all -inline {\S+} $line]
  if { [lindex $fields 0] eq "flop" } {
    dict set chained [lindex $fields 3] [lrange $fields 1 2]
  }
}
close $handle

proc is_filler { master } {
  return [regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]
}

set failed 0
set results {}

for { set lane 0 } { $lane < $lanes } { incr lane } {
  set prefix "u_lane\\\[$lane\\\].u_lane/write_data"
  set flops {}
  foreach inst [$block getInsts] {
    if { [string first $prefix [$inst getName]] == 0 } {
      lappend flops $inst
    }
  }
  if { [llength $flops] == 0 } {
    puts "ERROR lane $lane: no write_data flops found"
    exit 2
  }

  # Window round the write stage
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $flops {
    set box [$inst getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  set margin [expr { round($window * $dbu) }]
  set x0 [expr { $x0 - $margin }]
  set y0 [expr { $y0 - $margin }]
  set x1 [expr { $x1 + $margin }]
  set y1 [expr { $y1 + $margin }]

  # Row area in the window less the cells other than fill, decap and taps
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr { max($x0, [$box xMin]) }]
    set right [expr { min($x1, [$box xMax]) }]
    set bottom [expr { max($y0, [$box yMin]) }]
    set top [expr { min($y1, [$box yMax]) }]
    if { $right > $left && $top > $bottom } {
      set row_area [expr { $row_area + double($right - $left) * ($top - $bottom) }]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [is_filler $master] } {
      continue
    }
    set box [$inst getBBox]
    set left [expr { max($x0, [$box xMin]) }]
    set right [expr { min($x1, [$box xMax]) }]
    set bottom [expr { max($y0, [$box yMin]) }]
    set top [expr { min($y1, [$box yMax]) }]
    if { $right > $left && $top > $bottom } {
      set used [expr { $used + double($right - $left) * ($top - $bottom) }]
    }
  }
  set free [expr { ($row_area - $used) / ($dbu * $dbu) }]

  # Clock leaves of the write stage and their fanout
  set leaves [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        set sinks 0
        foreach load [$net getITerms] {
          if { [$load isInputSignal] } {
            incr sinks
          }
        }
        dict set leaves [$driver getName] $sinks
      }
    }
  }
  set room 0
  dict for {leaf sinks} $leaves {
    if { $sinks < $max_fanout } {
      incr room
    }
  }

  # Chain record of the write stage
  set missing 0
  foreach inst $flops {
    if { ![dict exists $chained [$inst getName]] } {
      incr missing
    }
  }

  set verdict PASS
  set notes {}
  if { $free < $min_free } {
    set verdict FAIL
    lappend notes "free area below $min_free um2"
  }
  if { $room == 0 } {
    set verdict FAIL
    lappend notes "no clock leaf below $max_fanout sinks"
  }
  if { $missing > 0 } {
    set verdict FAIL
    lappend notes "$missing write_data flops not in the chain record"
  }
  if { $verdict eq "FAIL" } {
    incr failed
  }
  set leaf_text [join [lmap {leaf sinks} $leaves {format "%s:%d" $leaf $sinks}] " "]
  puts [format "%s lane %d  free %8.1f um2 within %.0f um of %d write_data flops  leaves %s  %s" \
    $verdict $lane $free $window [llength $flops] $leaf_text [join $notes ", "]]
}

puts "eco_provision: [expr { $lanes - $failed }] passed, $failed failed"
exit [expr { $failed ? 1 : 0 }]
