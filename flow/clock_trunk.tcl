# =============================================================================
# clock_trunk.tcl : placed clock trunks ahead of the tree builder
# =============================================================================

source [file join [file dirname [info script]] padding.tcl]
source $::env(EFC_SIZES)

# The clock of every clock pin before the stage's edits, compared after
# them (flow/cts.tcl)
source [file join [file dirname [info script]] clock_domains.tcl]
set ::efc_clock_names_before [efc_clock_names [ord::get_db_block]]

set block [ord::get_db_block]

lassign $efc::core core_x0 core_y0 core_x1 core_y1

# Buffer spacing along a trunk, in um. Each clkbuf_16 costs 0.45 to 0.65 ns
# at the slow corner, so the trunks have a buffer at the pin and one at the
# tap. On the central trunk (2,106 um) a third buffer made the trunk 0.29 ns
# slower.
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
# so every gate is sized up and moved to the centre of its registers, where
# its subtree is shortest.
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
  if { ![string match "sky130_fd_sc_hd__sdlclkp_*" [[$inst getMaster] getName]] } {
    continue
  }
  $inst swapMaster $gate_master
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm getInst] eq $inst } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr count
  }
  if { $count > 0 } {
    $inst setLocation [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]
  }
  incr gates
}
puts "Clock gates sized up and moved to their registers: $gates"

# Clones of each gate as leaf drivers, where the run asks for them
set ::efc_gate_clones [expr { [info exists ::env(EFC_GATE_CLONES)] && $::env(EFC_GATE_CLONES) }]
if { $::efc_gate_clones } {
  source [file join [file dirname [info script]] clock_gates.tcl]
}

# =============================================================================
# clk_core: along the south strip, then up to the tap
# =============================================================================

# The pin is at the south-west corner, as the interface fixes, and the
# route to the tap at the centre of the band's logic comes from the plan.
set route [list [list [lindex [efc_pin_centre $block clk_core] 0] [expr { $core_y0 + 2.0 }]]]
set strip_y [lindex $efc::clock_route 0 1]
lappend route [list [lindex $route 0 0] $strip_y]
lappend route {*}$efc::clock_route
efc_build_trunk $block clk_core $route

# =============================================================================
# clk_axi: to the centre of its registers
# =============================================================================

# The register port's trunk runs towards its registers near the north edge.
# The rest of the match is made after the trees are built (cts.tcl).
lassign [efc_pin_centre $block clk_axi] pin_x pin_y
lassign [efc_sink_centre $block clk_axi] axi_x axi_y
lassign [lindex $efc::clock_route 0] gap_x strip_y
set rise_y [lindex $efc::clock_route 1 1]
efc_build_trunk $block clk_axi [list \
  [list $pin_x [expr { $core_y0 + 2.0 }]] \
  [list $pin_x $strip_y] \
  [list $gap_x $strip_y] \
  [list $gap_x $rise_y] \
  [list $axi_x $rise_y] \
  [list $axi_x $axi_y]]

detailed_placement

# =============================================================================
# Tree builder settings
# =============================================================================

# The builder works below the taps, the clk_dsp port and every clock gate,
# and leaves the trunks as placed. Leaves are clkbuf_16 with at most 24
# sinks within 80 um: 24 flop clock pins (43 fF) and about 35 fF of wire give
# 105 ps at the typical corner, against the 150 ps limit. A buffer every
# 400 um keeps the far leaves within four levels of the tap.
set clock_nets [list clk_core_tap clk_axi_tap [[[$block findBTerm clk_dsp] getNet] getName]]
foreach inst [$block getInsts] {
  if { !$::efc_gate_clones && [string match "sky130_fd_sc_hd__sdlclkp_*" [[$inst getMaster] getName]] } {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 24 -sink_clustering_max_diameter 80 \
  -distance_between_buffers 400 \
  -buf_list sky130_fd_sc_hd__clkbuf_16 -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -clk_nets [join $clock_nets " "]]

# The gate copies and SRAM clock pins form the builder's macro tree, four
# levels deep below the tap with its default clusters of 4 sinks. Larger
# clusters make it shallower.
if { $::efc_gate_clones && [info exists ::env(EFC_MACRO_CLUSTER)] && $::env(EFC_MACRO_CLUSTER) ne "" } {
  lassign $::env(EFC_MACRO_CLUSTER) size diameter
  lappend ::env(CTS_ARGS) -macro_clustering_size $size -macro_clustering_max_diameter $diameter
}
puts "Tree builder nets: [llength $clock_nets]"
