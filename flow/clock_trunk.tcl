# =============================================================================
# clock_trunk.tcl : placed clock trunks ahead of the tree builder
# =============================================================================

source [file join [file dirname [info script]] padding.tcl]
source $::env(EFC_SIZES)

set block [ord::get_db_block]

lassign $efc::core core_x0 core_y0 core_x1 core_y1
lassign $efc::spine spine_x0 spine_x1
set bank_height [lindex $efc::bank_size 1]

# Buffer spacing along a trunk, in um. The wire's own delay is small and
# each clkbuf_16 costs 0.4 to 0.5 ns at the slow corner, so the trunks have
# a buffer at the pin and one at the tap. Trial trees with buffers every
# 1,100 um were 0.9 ns slower.
set ::efc_trunk_pitch [expr { [info exists ::env(EFC_TRUNK_PITCH)] ? $::env(EFC_TRUNK_PITCH) : 2500.0 }]

# Builds a buffer chain from the port along the waypoints, moves every sink
# of the port's net to the last buffer's output, and returns that net.
proc efc_build_trunk { block port waypoints } {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set root [[$block findBTerm $port] getNet]
  set sinks {}
  foreach iterm [$root getITerms] {
    lappend sinks $iterm
  }

  # Points at equal spacing along the path, the last one on its end
  set length 0.0
  set segments {}
  foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set span [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    lappend segments [list $x0 $y0 $x1 $y1 $span]
    set length [expr { $length + $span }]
  }
  set count [expr { int(ceil($length / $::efc_trunk_pitch)) + 1 }]
  set step [expr { $length / ($count - 1) }]

  set net $root
  for { set index 0 } { $index < $count } { incr index } {
    set along [expr { $index * $step }]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1 span
      if { $along <= $span || $segment eq [lindex $segments end] } {
        set share [expr { $span > 0 ? min(1.0, $along / $span) : 0.0 }]
        set x [expr { $x0 + $share * ($x1 - $x0) }]
        set y [expr { $y0 + $share * ($y1 - $y0) }]
        break
      }
      set along [expr { $along - $span }]
    }

    set inst [odb::dbInst_create $block $master "${port}_trunk_buf_$index"]
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net

    set name [expr { $index == $count - 1 ? "${port}_tap" : "${port}_trunk_$index" }]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
  }

  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  puts "Clock trunk $port: $count buffers over [format %.0f $length] um, [llength $sinks] sinks on [$net getName]"
  return $net
}

# Mean location of the sinks of a port's net
proc efc_sink_centre { block port } {
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    incr count
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

proc efc_pin_centre { block port } {
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# =============================================================================
# Clock gates
# =============================================================================

# Each gate drives the root of its own subtree (177 flops in a lane). In a
# trial tree the sdlclkp_1 gave that net a 1.6 ns edge and 1.3 ns of delay,
# so every gate is sized up before the tree is built.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1" } {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock gates sized up: $gates"

# =============================================================================
# clk_core: south strip, then up the spine to the array centre
# =============================================================================

# Rows from the south, for the write channel's centre
set bottoms {}
foreach slot $efc::bank_slots {
  lappend bottoms [lindex $slot 3]
}
set bottoms [lsort -real -unique $bottoms]
set row1_y0 [lindex $bottoms 0]
set write_y [expr { ([lindex $bottoms 1] + $bank_height + [lindex $bottoms 2]) / 2.0 }]
set strip_y [expr { ($core_y0 + $row1_y0) / 2.0 }]
set spine_x [expr { ($spine_x0 + $spine_x1) / 2.0 }]

lassign [efc_pin_centre $block clk_core] pin_x pin_y
efc_build_trunk $block clk_core [list \
  [list $pin_x [expr { $core_y0 + 2.0 }]] \
  [list $pin_x $strip_y] \
  [list $spine_x $strip_y] \
  [list $spine_x $write_y]]

# =============================================================================
# clk_axi: up the west strip to its registers
# =============================================================================

# The register port's trunk runs about as far as clk_core's. The rest of
# the match is made after the trees are built (cts.tcl).
lassign [efc_pin_centre $block clk_axi] pin_x pin_y
lassign [efc_sink_centre $block clk_axi] axi_x axi_y
set west_x [expr { $core_x0 + 12.0 }]
efc_build_trunk $block clk_axi [list \
  [list $pin_x [expr { $core_y0 + 2.0 }]] \
  [list $west_x [expr { $core_y0 + 2.0 }]] \
  [list $west_x $axi_y] \
  [list $axi_x $axi_y]]

detailed_placement
