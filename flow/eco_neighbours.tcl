# =============================================================================
# eco_neighbours.tcl : cells that abut the cells an ECO changed
# =============================================================================

# On a routed database the router can stop on the pin of a cell beside a
# new or moved one, which the old wires around it leave without an access
# point (DRT-1231), as the sign-off tool's notes on ECOs report; run r07's
# first ECO round stopped so. The nets of such neighbours are routed again
# with those of the changed cells. Cells are bucketed in 20 um squares, and
# a neighbour is any standard cell whose outline lies within margin_um of a
# changed cell's outline. Returns a dict of name to instance, the changed
# cells included.
proc efc_neighbours { block insts margin_um } {
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr { 20.0 * $dbu }]
  set margin [expr { round($margin_um * $dbu) }]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    for { set i [expr { int([$box xMin] / $bucket) }] } { $i <= int([$box xMax] / $bucket) } { incr i } {
      for { set j [expr { int([$box yMin] / $bucket) }] } { $j <= int([$box yMax] / $bucket) } { incr j } {
        dict lappend grid "$i,$j" $inst
      }
    }
  }
  set touched [dict create]
  foreach inst $insts {
    dict set touched [$inst getName] $inst
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $margin }]
    set y0 [expr { [$box yMin] - $margin }]
    set x1 [expr { [$box xMax] + $margin }]
    set y1 [expr { [$box yMax] + $margin }]
    for { set i [expr { int($x0 / $bucket) }] } { $i <= int($x1 / $bucket) } { incr i } {
      for { set j [expr { int($y0 / $bucket) }] } { $j <= int($y1 / $bucket) } { incr j } {
        if { ![dict exists $grid "$i,$j"] } {
          continue
        }
        foreach other [dict get $grid "$i,$j"] {
          set other_box [$other getBBox]
          if { [$other_box xMax] >= $x0 && [$other_box xMin] <= $x1
               && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1 } {
            dict set touched [$other getName] $other
          }
        }
      }
    }
  }
  return $touched
}

# Signal nets of the given instances, as a dict of name to net
proc efc_nets_of { insts } {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
