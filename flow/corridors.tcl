# =============================================================================
# corridors.tcl : buffers that take nets round the banks
# =============================================================================

# The banks block met1 to met4, so a net whose pins lie in two channels of
# one bank column must go round the bank through the band gap (west column)
# or the spine (east column). The global router's detours reach only a few
# gcells past a net's box, and nets with every pin inside a column's width
# were laid over the banks. Each load group in another channel than its
# driver is therefore moved onto a buffer placed in the column's corridor,
# beside that channel, so that every connection has an L-shaped route
# through a channel and a corridor.

source $::env(EFC_SIZES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

lassign $efc::spine spine_x0 spine_x1
lassign $efc::bank_size bank_width bank_height
lassign $efc::probe_slot probe_x probe_y
lassign $efc::core core_x0 core_y0 core_x1 core_y1
set west_x0 [expr { $spine_x0 - $bank_width }]
set east_x1 [expr { $spine_x1 + $bank_width }]
set gap_x0 [expr { $probe_x + [lindex $efc::probe_size 0] }]

set ::efc_columns [list [list west $west_x0 $spine_x0 [expr { ($gap_x0 + $west_x0) / 2.0 }]] \
  [list east $spine_x1 $east_x1 [expr { ($spine_x0 + $spine_x1) / 2.0 }]]]

# Channel spans from the south: strip, channel A, write channel, channel B,
# strip, each with its centre line
set bottoms {}
foreach slot $efc::bank_slots {
  lappend bottoms [lindex $slot 3]
}
set bottoms [lsort -real -unique $bottoms]
set edges [list $core_y0]
foreach bottom $bottoms {
  lappend edges $bottom [expr { $bottom + $bank_height }]
}
lappend edges $core_y1
set ::efc_channels {}
foreach {y0 y1} $edges {
  lappend ::efc_channels [list $y0 $y1]
}

# Channel and column of a point, or an empty list outside the bank columns.
# A point on a bank's long edge belongs to the channel that the edge faces.
proc efc_zone { x y } {
  foreach column $::efc_columns {
    lassign $column name x0 x1 corridor
    if { $x < $x0 || $x > $x1 } {
      continue
    }
    set index 0
    foreach channel $::efc_channels {
      lassign $channel y0 y1
      if { $y >= $y0 - 3.0 && $y <= $y1 + 3.0 } {
        return [list $name $index]
      }
      incr index
    }
    return {}
  }
  return {}
}

proc efc_pin_zone { iterm dbu } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [efc_zone [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

set buffers 0
set nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
    continue
  }
  set driver ""
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      continue
    }
    set zone [efc_pin_zone $iterm $dbu]
    if { $zone ne "" } {
      dict lappend groups $zone $iterm
    }
  }
  if { $driver eq "" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver_zone [efc_pin_zone $driver $dbu]
  set channels [lsort -unique [lmap zone [dict keys $groups] { lindex $zone 1 }]]
  if { $driver_zone ne "" } {
    set channels [lsort -unique [concat $channels [lindex $driver_zone 1]]]
  }
  if { [llength $channels] < 2 } {
    continue
  }

  incr nets
  dict for {zone loads} $groups {
    if { $zone eq $driver_zone } {
      continue
    }
    lassign $zone column channel
    set corridor [lindex [lsearch -inline -index 0 $::efc_columns $column] 3]
    lassign [lindex $::efc_channels $channel] y0 y1
    set y [expr { ($y0 + $y1) / 2.0 }]

    set inst [odb::dbInst_create $block $master "corridor_buf_$buffers"]
    $inst setLocation [expr { round($corridor * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "corridor_$buffers"]
    foreach load $loads {
      $load disconnect
      $load connect $branch
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $branch
    incr buffers
  }
}
puts "Corridor buffers: $buffers on $nets nets"
