# =============================================================================
# cts.tcl : clk_axi delay match and timing repair after the tree
# =============================================================================

# The SDC counts port budgets from the clock arrival once the tree exists,
# so it is read again here. SDC_FILE is not passed to this stage.
set ::clock_tree_built 1
set ::efc_scan_free 1
read_sdc $::env(EFC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::efc_gate_clones [expr { [info exists ::env(EFC_GATE_CLONES)] && $::env(EFC_GATE_CLONES) }]

# The clock of every clock pin before the trunk and the gate copies
# (flow/clock_trunk.tcl); the tree and the edits below must leave each one
# on the same clock and gate
source [file join [file dirname [info script]] clock_domains.tcl]
if { ![info exists ::efc_clock_names_before] } {
  set ::efc_clock_names_before [efc_clock_names [ord::get_db_block]]
}
set clock_names_before $::efc_clock_names_before

# Mean rising arrival at the register clock pins of a clock, slow corner
proc efc_mean_latency { clock } {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if { [get_property [$pin instance] is_memory] } {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if { $path ne "NULL" } {
      set total [expr { $total + [$path arrival] }]
      incr count
    }
  }
  return [expr { $total / $count * 1e9 }]
}

# =============================================================================
# Register tree root
# =============================================================================

# The tree builder splits the tap into a tree for the clock gates and SRAM
# clock pins and one for the registers, whose root is a buffer with a
# single load (0.25 ns at ss_100C_1v60). That buffer is removed, so the register tree starts at the
# tap.
set block [ord::get_db_block]
set regs_net [$block findNet clk_core_tap_regs]
if { $regs_net ne "NULL" } {
  set root [[$regs_net getFirstOutput] getInst]
  set loads [lsearch -all -inline -not [lmap iterm [$regs_net getITerms] { expr { [$iterm isOutputSignal] ? "" : $iterm } }] ""]
  if { [llength $loads] == 1 && [regexp {__clkbuf_} [[$root getMaster] getName]] } {
    set input_net [[$root findITerm A] getNet]
    set load [lindex $loads 0]
    $load disconnect
    odb::dbInst_destroy $root
    odb::dbNet_destroy $regs_net
    $load connect $input_net
    puts "Register tree root buffer removed"
  }
}

# =============================================================================
# Trunk tap buffer
# =============================================================================

# The buffer at the end of clk_core's trunk drives only the roots of the
# tree builder's two trees, so it adds a stage (0.62 ns at ss_100C_1v60 with
# the trunk's 0.64 ns edge) and no drive that the roots need. With cloned
# gates it is removed and the trunk's wire ends at the roots.
if { $::efc_gate_clones } {
  set tap_net [$block findNet clk_core_tap]
  set tap_buffer [[$tap_net getFirstOutput] getInst]
  set trunk_net [[$tap_buffer findITerm A] getNet]
  set trunk_driver [$trunk_net getFirstOutput]
  odb::dbInst_destroy $tap_buffer
  $trunk_driver disconnect
  odb::dbNet_destroy $trunk_net
  $trunk_driver connect $tap_net
  puts "Trunk tap buffer removed: [[$trunk_driver getInst] getName] drives [$tap_net getName]"
  estimate_parasitics -placement
}

# =============================================================================
# Gated branches
# =============================================================================

# The tree builder balances a gated branch against the free registers only
# coarsely: in trial trees the lanes' registers arrived up to 1.1 ns before
# the band's. The procedures below measure each branch and the tree's taps.
proc efc_gate_of { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match "*sdlclkp*" $master] } {
      return $inst
    }
    if { ![regexp {__(clk)?buf_|__clkdlybuf} $master] } {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}

proc efc_branch_latency { block } {
  sta::worst_slack_cmd max
  set sums [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    if { [get_property [$pin instance] is_memory] } {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if { $path eq "NULL" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set gate [efc_gate_of $iterm]
    set key [expr { $gate eq "" ? "free" : [$gate getName] }]
    dict update sums $key entry {
      lassign [expr { [info exists entry] ? $entry : {0.0 0} }] total count
      set entry [list [expr { $total + [$path arrival] * 1e9 }] [expr { $count + 1 }]]
    }
  }
  set means [dict create]
  dict for {key entry} $sums {
    lassign $entry total count
    dict set means $key [expr { $total / $count }]
  }
  return $means
}

# Arrival at the output of every clock buffer of the core tree, with the
# buffer's location, as candidate taps for the gates
proc efc_tree_taps { block } {
  sta::worst_slack_cmd max
  set taps {}
  set todo [list [$block findNet clk_core_tap]]
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" } {
      set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if { $pin ne "NULL" && $pin ne "" } {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if { $path ne "NULL" } {
          lassign [$driver getAvgXY] found x y
          lappend taps [list $net [expr { [$path arrival] * 1e9 }] $x $y]
        }
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      # A gate's feed buffer is a branch of its own, not a tap for others
      if { [regexp {__clkbuf_} [[$inst getMaster] getName]]
           && ![string match "clk_gate_feed_*" [$inst getName]]
           && ![string match "clk_sram_feed_*" [$inst getName]]
           && ![string match "clk_gate_rep_*" [$inst getName]]
           && ![string match "clk_sram_relay_*" [$inst getName]] } {
        set output [[$inst findITerm X] getNet]
        if { $output ne "NULL" } {
          lappend todo $output
        }
      }
    }
  }
  return $taps
}

# Arrival at a gate's clock pin
proc efc_pin_arrival { inst pin_name } {
  set pin [sta::find_pin "[$inst getName]/$pin_name"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr { [$path arrival] * 1e9 }]
}

# A gated branch is balanced by the point where its gate taps the core
# tree, not by chains of buffers ahead of the gate: each gate is moved to
# the tree net within reach whose arrival, plus the gate and its own
# subtree, comes nearest the mean of the free registers. Run r06 joined the
# gates' clock pins to the tree nets directly, which hung up to 587 um of
# wire and 29 gates on one net of the register tree (0.68 pF, 1.0 ns slew
# at ss_100C_1v60), and so slowed every branch below that net. A moved gate
# is therefore fed by one clkbuf_8 of its own, placed at the tap net's
# driver, so that the tap net carries only that buffer's input.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { 600.0 * $dbu }]

# A point on the line from (x0, y0) towards (x1, y1), at most limit from
# (x1, y1)
proc efc_toward { x0 y0 x1 y1 limit } {
  set dx [expr { $x0 - $x1 }]
  set dy [expr { $y0 - $y1 }]
  set d [expr { abs($dx) + abs($dy) }]
  if { $d <= $limit } {
    return [list $x0 $y0]
  }
  set f [expr { double($limit) / $d }]
  return [list [expr { int($x1 + $f * $dx) }] [expr { int($y1 + $f * $dy) }]]
}

# A gate copy and its leaf buffer. The leaf's first place is the centre of
# its registers, kept as the cluster's centre.
array set ::efc_cluster {}
proc efc_copy_leaf { inst } {
  set output [$inst findITerm GCLK]
  if { $output eq "NULL" } {
    set output [$inst findITerm X]
  }
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm getInst] ne $inst } {
      set leaf [$iterm getInst]
      if { [string match "clk_gate_rep_*" [$leaf getName]] } {
        return [efc_copy_leaf $leaf]
      }
      if { ![info exists ::efc_cluster([$leaf getName])] } {
        set ::efc_cluster([$leaf getName]) [$leaf getLocation]
      }
      return $leaf
    }
  }
  return ""
}

# A copy moves to the driver of its tap net. Where its leaf lies more than
# 250 um away, a clkbuf_16 beside the copy drives the wire to the leaf: an
# sdlclkp_4 driving that wire itself took 0.97 ns from its clock pin to
# the registers at 193 um and 1.49 ns at 590 um (run r21's tree), and the
# later copies set the insertion delay. Moving the leaf towards the copy
# instead (run r22a) or the copy and leaf together towards the tap (run
# r22b) hung the wire on the tap net, which slowed every branch below it.
proc efc_place_copy { inst driver_location } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set leaf [efc_copy_leaf $inst]
  lassign $::efc_cluster([$leaf getName]) cx cy
  lassign $driver_location dx dy
  $inst setLocation $dx $dy
  efc_copy_repeater $inst [expr { abs($cx - $dx) + abs($cy - $dy) > 250 * $dbu }]
}

# A clkbuf_16 beside a copy that drives the wire to a far leaf
set ::efc_reps 0
proc efc_copy_repeater { inst wanted } {
  set block [ord::get_db_block]
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  set rep ""
  foreach iterm [$net getITerms] {
    if { [string match "clk_gate_rep_*" [[$iterm getInst] getName]] } {
      set rep [$iterm getInst]
    }
  }
  if { $wanted && $rep eq "" } {
    set rep [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] "clk_gate_rep_$::efc_reps"]
    set rep_net [odb::dbNet_create $block "clk_gate_rep_net_$::efc_reps"]
    $rep_net setSigType CLOCK
    incr ::efc_reps
    $output disconnect
    $output connect $rep_net
    [$rep findITerm A] connect $rep_net
    [$rep findITerm X] connect $net
    $rep setPlacementStatus PLACED
  } elseif { !$wanted && $rep ne "" } {
    set leaf_net [[$rep findITerm X] getNet]
    odb::dbInst_destroy $rep
    $output disconnect
    odb::dbNet_destroy $net
    $output connect $leaf_net
    set rep ""
  }
  if { $rep ne "" } {
    # 20 um from the copy towards the leaf, so that the copy's wire is
    # never of zero length
    lassign [$inst getLocation] x y
    lassign $::efc_cluster([[efc_copy_leaf $inst] getName]) cx cy
    $rep setLocation {*}[efc_toward $cx $cy $x $y [expr { 20 * [$block getDbUnitsPerMicron] }]]
  }
}
set iso_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
# First estimate of the feed buffer's delay at ss_100C_1v60, for a gate
# that has none yet; later rounds measure it
set iso_delay 0.30
set moved 0
set feeds 0
for { set round 0 } { $round < 4 } { incr round } {
  set means [efc_branch_latency $block]
  set free [dict get $means free]
  set taps [efc_tree_taps $block]
  set changed 0
  dict for {gate mean} $means {
    if { $gate eq "free" || abs($free - $mean) <= 0.10 } {
      continue
    }
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    # The pin that joins the tree: the feed buffer's input where there is one
    set feed_inst ""
    set feed_driver [[$clock_pin getNet] getFirstOutput]
    if { $feed_driver ne "NULL" && [string match "clk_gate_feed_*" [[$feed_driver getInst] getName]] } {
      set feed_inst [$feed_driver getInst]
      set join_pin [$feed_inst findITerm A]
      set own [efc_pin_arrival $feed_inst A]
      set extra 0.0
    } else {
      set join_pin $clock_pin
      set own [efc_pin_arrival $inst CLK]
      set extra $iso_delay
    }
    lassign [$clock_pin getAvgXY] found gate_x gate_y

    # A gate copy drives only its leaf buffer, so it needs no feed buffer:
    # the copy itself moves to the tap net's driver, and its reach counts
    # from its leaf.
    if { $::efc_gate_clones } {
      set join_pin $clock_pin
      set own [efc_pin_arrival $inst CLK]
      set extra 0.0
      set leaf [efc_copy_leaf $inst]
      lassign $::efc_cluster([$leaf getName]) gate_x gate_y
    }
    set below [expr { $mean - $own }]
    set best [$join_pin getNet]
    set best_error [expr { abs($free - $mean) }]
    foreach tap $taps {
      lassign $tap net arrival x y
      if { abs($x - $gate_x) + abs($y - $gate_y) > $reach } {
        continue
      }
      set error [expr { abs($arrival + $extra + $below - $free) }]
      if { $error < $best_error - 0.02 } {
        set best $net
        set best_error $error
      }
    }
    if { $best eq [$join_pin getNet] } {
      continue
    }
    set driver_location [[[$best getFirstOutput] getInst] getLocation]
    if { $::efc_gate_clones } {
      $clock_pin disconnect
      $clock_pin connect $best
      efc_place_copy $inst $driver_location
      incr moved
      incr changed
      continue
    }
    if { $feed_inst eq "" } {
      set feed_inst [odb::dbInst_create $block $iso_master "clk_gate_feed_$feeds"]
      set feed_net [odb::dbNet_create $block "clk_gate_feed_net_$feeds"]
      $feed_net setSigType CLOCK
      $clock_pin disconnect
      $clock_pin connect $feed_net
      [$feed_inst findITerm X] connect $feed_net
      set join_pin [$feed_inst findITerm A]
      incr feeds
    } else {
      $join_pin disconnect
    }
    $join_pin connect $best
    $feed_inst setLocation {*}$driver_location
    $feed_inst setPlacementStatus PLACED
    incr moved
    incr changed
  }
  if { $changed == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Early branches with cloned gates. The tree's taps come in levels about
# 0.55 ns apart at ss_100C_1v60 (near lane 2, 2.12 ns and then 2.66 to
# 2.78 ns), so a copy can be left 0.2 to 0.25 ns before the free registers'
# mean with no tap nearer: in run r23b the lane-2 copies on the 2.12 ns net
# (2.94 ns at their leaves, estimated) set the early end of the skew once
# routed (2.836 ns against 3.469 ns, extracted). Such a copy, more than
# 0.10 ns early after the rounds above, keeps its tap net and is fed
# through one clkbuf_8 at the net's driver where that brings its branch
# nearer the mean; the feed's delay is then measured and a feed that left
# the branch further from the mean is taken out again.
if { $::efc_gate_clones } {
  # A clkbuf_8 feed beside the tap net's driver, driving one copy's clock
  # pin, added 0.224 ns to its branch at ss_100C_1v60 in the trial that
  # measured it (placement estimate)
  set early_feed_delay 0.22
  set means [efc_branch_latency $block]
  set free [dict get $means free]
  set early_feeds {}
  dict for {gate mean} $means {
    if { $gate eq "free" || $free - $mean <= 0.10 } {
      continue
    }
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    set tap_net [$clock_pin getNet]
    set tap_driver [$tap_net getFirstOutput]
    if { $tap_driver eq "NULL" || [string match "clk_gate_feed_*" [[$tap_driver getInst] getName]]
         || abs($mean + $early_feed_delay - $free) >= $free - $mean - 0.02 } {
      continue
    }
    set feed_inst [odb::dbInst_create $block $iso_master "clk_gate_feed_$feeds"]
    set feed_net [odb::dbNet_create $block "clk_gate_feed_net_$feeds"]
    $feed_net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $feed_net
    [$feed_inst findITerm X] connect $feed_net
    [$feed_inst findITerm A] connect $tap_net
    $feed_inst setLocation {*}[[$tap_driver getInst] getLocation]
    $feed_inst setPlacementStatus PLACED
    incr feeds
    lappend early_feeds [list $gate $mean $feed_inst $tap_net]
  }
  estimate_parasitics -placement
  set means [efc_branch_latency $block]
  set free [dict get $means free]
  set kept 0
  foreach entry $early_feeds {
    lassign $entry gate before feed_inst tap_net
    set after [dict get $means $gate]
    if { abs($after - $free) < abs($before - $free) } {
      incr kept
      puts [format "Early branch %s fed: %.3f ns before, %.3f ns after, free registers %.3f ns" $gate $before $after $free]
      continue
    }
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set feed_net [$clock_pin getNet]
    odb::dbInst_destroy $feed_inst
    $clock_pin disconnect
    odb::dbNet_destroy $feed_net
    $clock_pin connect $tap_net
    incr feeds -1
    puts [format "Early branch %s not fed: %.3f ns fed against %.3f ns, free registers %.3f ns" $gate $after $before $free]
  }
  if { $kept < [llength $early_feeds] } {
    estimate_parasitics -placement
  }
}
set spread [lmap {gate mean} [efc_branch_latency $block] { format %.3f $mean }]
puts "Gated branches: $moved moves to new taps, $feeds feed buffers, branch means [lsort -real $spread] ns"
puts "Gate copy repeaters made: $::efc_reps"

# =============================================================================
# SRAM clock pins
# =============================================================================

# With cloned gates the builder's macro tree is built for the 104 copies
# and the SRAM clock pins. Once the copies have moved to the register tree,
# it is a sparse tree four levels deep whose leaves reach SRAM pins up to
# 800 um away, and the pins arrive up to 0.3 ns after the latest register
# (run r19); routed, two pins that kept such leaves arrived at 3.975 ns
# (run r20). So every SRAM clock pin gets a clkbuf_16 of its own, at most
# 250 um from the pin, fed from the inner tree net within 1,000 um whose
# arrival plus the feed's delay comes nearest the free registers' mean. The
# delay is first taken as 0.45 ns and then measured, and a pin is fed again
# from another net while it arrives more than 0.10 ns after that mean or
# 0.15 ns before it, for at most four rounds.

# A tree net that reaches register or SRAM clock pins itself: a leaf, which
# an SRAM feed would slow and whose edge it would spoil
proc efc_drives_sinks { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { ![regexp {__clkbuf_|__sdlclkp_} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

if { $::efc_gate_clones } {
  # The port-1 clock pins lie at the banks' outer edges, up to 800 um from
  # the nearest inner tree net
  set sram_reach [expr { 1000.0 * $dbu }]
  set sram_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set sram_feeds 0
  # Feed delay (buffer and wire) by pin, first estimated, then measured
  array set feed_delay {}
  for { set round 0 } { $round < 4 } { incr round } {
    set free [dict get [efc_branch_latency $block] free]
    set taps [efc_tree_taps $block]
    set changed 0
    foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
      if { ![get_property [$pin instance] is_memory] } {
        continue
      }
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if { $path eq "NULL" } {
        continue
      }
      set arrival [expr { [$path arrival] * 1e9 }]
      set iterm [sta::sta_to_db_pin $pin]
      set name [sta::get_full_name $pin]
      set feed_driver [[$iterm getNet] getFirstOutput]
      set feed_inst ""
      if { $feed_driver ne "NULL" && [string match "clk_sram_feed_*" [[$feed_driver getInst] getName]] } {
        set feed_inst [$feed_driver getInst]
        set feed_delay($name) [expr { $arrival - [efc_pin_arrival $feed_inst A] }]
        if { $arrival <= $free + 0.10 && $arrival >= $free - 0.15 } {
          continue
        }
      } else {
        # Every SRAM pin is fed: the macro tree's leaves that the pins
        # would otherwise keep run up to 1,200 um, and in run r20 two such
        # pins arrived 0.7 ns after the estimate once routed
        set feed_delay($name) 0.45
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set best ""
      set best_error 1e9
      foreach tap $taps {
        lassign $tap net tap_arrival x y
        if { abs($x - $pin_x) + abs($y - $pin_y) > $sram_reach || [efc_drives_sinks $net] } {
          continue
        }
        if { $feed_inst ne "" && [[$net getFirstOutput] getInst] eq $feed_inst } {
          continue
        }
        set error [expr { abs($tap_arrival + $feed_delay($name) - $free) }]
        if { $error < $best_error } {
          set best $net
          set best_error $error
        }
      }
      if { $best eq "" } {
        continue
      }
      if { $feed_inst eq "" } {
        set feed_inst [odb::dbInst_create $block $sram_master "clk_sram_feed_$sram_feeds"]
        set feed_net [odb::dbNet_create $block "clk_sram_feed_net_$sram_feeds"]
        $feed_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $feed_net
        [$feed_inst findITerm X] connect $feed_net
        incr sram_feeds
      } elseif { [[$feed_inst findITerm A] getNet] eq $best } {
        continue
      } else {
        [$feed_inst findITerm A] disconnect
      }
      [$feed_inst findITerm A] connect $best
      lassign [[[$best getFirstOutput] getInst] getLocation] bx by
      $feed_inst setLocation {*}[efc_toward $bx $by $pin_x $pin_y [expr { 250 * $dbu }]]
      $feed_inst setPlacementStatus PLACED
      incr changed
    }
    estimate_parasitics -placement
    if { $changed == 0 } {
      break
    }
  }
  puts "SRAM clock pins fed from the register tree: $sram_feeds"

  # A pin that found no tree net within reach gets a relay: a clkbuf_16
  # beside the driver of a tree net within 1,400 um, which drives the long
  # wire to a feed 250 um from the pin. The tap net then carries only the
  # relay's input, and the pin's edge is the feed's. In trial r24g the east
  # port-1 pins of banks 1 and 3 were relayed from a level-2 net: 0.087 and
  # 0.082 ns at tt_025C_1v80 and 3.044 ns at ss_100C_1v60, estimated, with
  # the registers unchanged and no global-route overflow.
  set relay_reach [expr { 1400.0 * $dbu }]
  set relays 0
  set taps [efc_tree_taps $block]
  set free [dict get [efc_branch_latency $block] free]
  foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    if { ![get_property [$pin instance] is_memory] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver ne "NULL" && [string match "clk_sram_feed_*" [[$driver getInst] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_error 1e9
    foreach tap $taps {
      lassign $tap net tap_arrival x y
      if { abs($x - $pin_x) + abs($y - $pin_y) > $relay_reach || [efc_drives_sinks $net] } {
        continue
      }
      # First estimates at ss_100C_1v60: the relay with its long wire
      # 0.40 ns, the feed 0.45 ns
      set error [expr { abs($tap_arrival + 0.85 - $free) }]
      if { $error < $best_error } {
        set best $net
        set best_error $error
      }
    }
    if { $best eq "" } {
      continue
    }
    set relay [odb::dbInst_create $block $sram_master "clk_sram_relay_$relays"]
    set relay_net [odb::dbNet_create $block "clk_sram_relay_net_$relays"]
    $relay_net setSigType CLOCK
    incr relays
    set feed_inst [odb::dbInst_create $block $sram_master "clk_sram_feed_$sram_feeds"]
    set feed_net [odb::dbNet_create $block "clk_sram_feed_net_$sram_feeds"]
    $feed_net setSigType CLOCK
    incr sram_feeds
    $iterm disconnect
    $iterm connect $feed_net
    [$feed_inst findITerm X] connect $feed_net
    [$feed_inst findITerm A] connect $relay_net
    [$relay findITerm X] connect $relay_net
    [$relay findITerm A] connect $best
    set relay_location [[[$best getFirstOutput] getInst] getLocation]
    $relay setLocation {*}$relay_location
    $relay setPlacementStatus PLACED
    lassign $relay_location bx by
    $feed_inst setLocation {*}[efc_toward $bx $by $pin_x $pin_y [expr { 250 * $dbu }]]
    $feed_inst setPlacementStatus PLACED
    puts "SRAM clock pin [sta::get_full_name $pin] relayed from [$best getName]"
  }
  if { $relays > 0 } {
    estimate_parasitics -placement
  }
  puts "SRAM clock relays: $relays"
  # Any pin still without a feed is warned. Before the relays, the east
  # port-1 pins of banks 1 and 3 (nearest inner tree net 1,061 um away)
  # kept the macro tree's leaf 784 and 742 um away, with 0.258 ns of slew
  # at tt_025C_1v80, extracted (run r23b); a reach of 1,150 um instead hung
  # 811 um of feed wire on a level-4 net and made its registers the latest
  # (3.548 ns at ss_100C_1v60, trial r24e), and feeds 300 um from their pins
  # left 108 tracks of global-route overflow (run r25's first start).
  foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    if { ![get_property [$pin instance] is_memory] } {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if { $driver eq "NULL" || ![string match "clk_sram_feed_*" [[$driver getInst] getName]] } {
      puts "WARNING: SRAM clock pin [sta::get_full_name $pin] has no feed"
    }
  }
}

# =============================================================================
# Tree buffers left without loads
# =============================================================================

# Moving every gate copy off a leaf of the builder's macro tree leaves that
# leaf driving nothing. Such buffers are removed, up the tree.
if { $::efc_gate_clones } {
  set removed 0
  set found 1
  while { $found } {
    set idle {}
    foreach inst [$block getInsts] {
      if { ![regexp {__clkbuf_} [[$inst getMaster] getName]] } {
        continue
      }
      set input [[$inst findITerm A] getNet]
      if { $input eq "NULL" || [$input getSigType] ne "CLOCK" } {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if { $output eq "NULL" || [llength [$output getITerms]] == 1 } {
        lappend idle $inst
      }
    }
    foreach inst $idle {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if { $output ne "NULL" } {
        odb::dbNet_destroy $output
      }
    }
    incr removed [llength $idle]
    set found [llength $idle]
  }
  puts "Clock buffers without loads removed: $removed"
}

# =============================================================================
# Registers on inner tree nets
# =============================================================================

# The tree builder hangs a few registers on nets that feed the next level
# (in a trial with cloned gates, three clk_core registers 0.4 ns before the
# rest). With cloned gates, each is moved to the nearest leaf net of its
# own buffer tree. In run r33 the nearest leaf of any tree took a clk_dsp
# register of the stream FIFO onto a clk_core leaf, which sign-off's
# equivalence found after the route.
if { $::efc_gate_clones } {
  set leaves {}
  set strays {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { [$net getSigType] ne "CLOCK" || $driver eq "NULL"
         || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || [string match "clk_gate_feed_*" [$inst getName]] } {
        continue
      }
      if { [regexp {__clkbuf_} [[$inst getMaster] getName]] } {
        incr buffers
      } elseif { [[$iterm getMTerm] getName] eq "CLK" && ![regexp {__sdlclkp_} [[$inst getMaster] getName]] } {
        lappend registers $iterm
      }
    }
    if { $buffers == 0 && [llength $registers] > 0 } {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $x $y [efc_buffer_root $net]]
    } elseif { $buffers > 1 } {
      lappend strays {*}$registers
    }
  }
  set moved 0
  foreach iterm $strays {
    lassign [$iterm getAvgXY] found x y
    set root [efc_buffer_root [$iterm getNet]]
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y leaf_root
      if { $leaf_root ne $root } {
        continue
      }
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      puts "Register [[$iterm getInst] getName] kept on [[$iterm getNet] getName]: no leaf of its own tree"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
  puts "Registers moved from inner tree nets to leaves: $moved of [llength $strays]"
  estimate_parasitics -placement
}

# =============================================================================
# clk_axi delay match
# =============================================================================

# clk_axi is timed with clk_core as one synchronous pair, but its tree is
# far smaller than the one under clk_core's tap. Buffers between its trunk
# and its tree bring its mean arrival to within half the 0.6 ns limit of
# clk_core's, one at a time so that each step is measured.
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_net [$block findNet clk_axi_tap]
set driver [$trunk_net getFirstOutput]
set location [[$driver getInst] getLocation]

set core_mean [efc_mean_latency clk_core]
set axi_mean [efc_mean_latency clk_axi]
puts [format "clk_core mean arrival %.3f ns, clk_axi %.3f ns before the match" $core_mean $axi_mean]

set added 0
while { $core_mean - $axi_mean > 0.30 && $added < 8 } {
  set inst [odb::dbInst_create $block $master "clk_axi_match_buf_$added"]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clk_axi_match_$added"]
  $net setSigType CLOCK
  $driver disconnect
  $driver connect $net
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $trunk_net
  set driver [$inst findITerm X]
  incr added

  estimate_parasitics -placement
  set axi_mean [efc_mean_latency clk_axi]
}
puts [format "clk_axi match: %d buffers, clk_core mean %.3f ns, clk_axi %.3f ns" $added $core_mean $axi_mean]

# =============================================================================
# Clock of every clock pin
# =============================================================================

set clock_changes [efc_clock_name_changes $clock_names_before [efc_clock_names $block]]
if { [llength $clock_changes] > 0 } {
  foreach line $clock_changes {
    puts "Clock changed: $line"
  }
  error "clock tree step: [llength $clock_changes] clock pins moved to another clock or gate"
}
puts "Clock pins on their own clock and gate: [dict size $clock_names_before]"

# =============================================================================
# Timing repair
# =============================================================================

source [file join [file dirname [info script]] padding.tcl]
# Trial r33b: room around the gate copies, their repeaters and feeds
set_placement_padding -masters {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8} -left 4 -right 4
detailed_placement
source [file join [file dirname [info script]] padding.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
