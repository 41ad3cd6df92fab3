# =============================================================================
# clock_gates.tcl : clock gate clones at their register clusters
# =============================================================================

# A gate that drives a whole lane (177 registers) needs a feed buffer, the
# gate and two levels of its own tree below its tap, so its registers are
# the latest of clk_core. Here each gate is cloned until every copy drives
# at most EFC_GATE_FANOUT registers within one cluster, each through a leaf
# buffer of its own. The clones share the gate's CLK, GATE and SCE nets, so
# the logic is unchanged (sign-off proves clock gates as enables).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout [expr { [info exists ::env(EFC_GATE_FANOUT)] ? $::env(EFC_GATE_FANOUT) : 20 }]

proc efc_sink_point { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Halves a list of sinks along its longer side until each part fits
proc efc_split_sinks { sinks limit } {
  if { [llength $sinks] <= $limit } {
    return [list $sinks]
  }
  set points [lmap iterm $sinks { list $iterm {*}[efc_sink_point $iterm] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lmap point [lsort -integer -index $index $points] { lindex $point 0 }]

  # Parts are whole multiples of the limit where possible
  set count [expr { int(ceil([llength $sinks] / double($limit))) }]
  set half [expr { int(ceil($count / 2.0)) * [llength $sinks] / $count }]
  return [concat \
    [efc_split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [efc_split_sinks [lrange $sorted $half end] $limit]]
}

proc efc_centre { sinks } {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [efc_sink_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $sinks] }] [expr { $sum_y / [llength $sinks] }]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match "sky130_fd_sc_hd__sdlclkp_*" [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not [lmap iterm [$output getITerms] {
    expr { [$iterm getInst] eq $gate ? "" : $iterm } }] ""]
  set parts [efc_split_sinks $sinks $fanout]

  $gate setLocation {*}[efc_centre [lindex $parts 0]]
  foreach part [lrange $parts 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] "clk_gate_clone_$clones"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "clk_gate_clone_net_$clones"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[efc_centre $part]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "Clock gates cloned: [llength $gates] gates, $clones clones, at most $fanout registers each"

# Each copy drives one clkbuf_16 placed with it, and the leaf buffer drives
# the registers. An sdlclkp_4 meets the 150 ps clock-pin slew limit at
# tt_025C_1v80 only up to about 48 fF, or 8 registers with their wire (run
# r20).
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set leaves 0
foreach inst [$block getInsts] {
  if { ![string match "sky130_fd_sc_hd__sdlclkp_*" [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  set leaf [odb::dbInst_create $block $leaf_master "clk_gate_leaf_$leaves"]
  set gate_net [odb::dbNet_create $block "clk_gate_leaf_net_$leaves"]
  $gate_net setSigType CLOCK
  $output disconnect
  $output connect $gate_net
  [$leaf findITerm A] connect $gate_net
  [$leaf findITerm X] connect $net
  $leaf setLocation {*}[$inst getLocation]
  $leaf setPlacementStatus PLACED
  incr leaves
}
puts "Leaf buffers behind gate copies: $leaves"
