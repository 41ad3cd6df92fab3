# =============================================================================
# eco_clock.tcl : clock-pin slew and port-register skew on the routed tree
# =============================================================================

# Both repairs put one buffer on the clock pin of a single register
# (insert_buffer -load_pins), so that no other sink of the tree moves.
# They run with the routed wires' parasitics loaded. Every inserted buffer
# is named eco_clock_<n> and sits at its register; legalisation places it.

# Clock pin of a register: the one whose pin is a clock in Liberty
proc efc_clock_pin { inst_name } {
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name]] {
    if { [get_property $pin is_clock] } {
      return $pin
    }
  }
  return ""
}

proc efc_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

# Registers on paths from the input ports and to the output ports that are
# timed on the clock, as a dict of instance name to clock pin: setup checks
# at data pins, and paths to outputs, with the set_max_delay bounds of the
# asynchronous resets left out. These are the registers whose clock arrival
# the port budgets count from.
proc efc_port_registers { clock_name } {
  set registers [dict create]
  set clock [get_clocks $clock_name]
  set sources {}
  foreach other [all_clocks] {
    foreach source [get_property $other sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if { [lsearch -exact $sources [get_full_name $port]] < 0 } {
      lappend inputs $port
    }
  }
  # Path objects last only until the next timing query, so each search is
  # read out into names before any property is asked for.
  set ends {}
  foreach port $inputs {
    foreach path_end [find_timing_paths -from $port -group_path_count 100000 \
                        -endpoint_path_count 1 -path_delay max] {
      set target [$path_end target_clk]
      if { $target ne "NULL" && [get_full_name $target] eq $clock_name
           && [$path_end check_role] eq "setup" && ![$path_end is_path_delay] } {
        lappend ends [get_full_name [$path_end pin]]
      }
    }
  }
  foreach end [lsort -unique $ends] {
    set inst [get_full_name [get_cells -of_objects [get_pins $end]]]
    set pin [efc_clock_pin $inst]
    if { $pin ne "" } {
      dict set registers $inst $pin
    }
  }

  # A path to an output starts at the clock's source: its register is the
  # first register clock pin on the way.
  set paths {}
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 \
                      -endpoint_path_count 1 -path_delay max] {
    if { [$path_end is_path_delay] } {
      continue
    }
    set names {}
    foreach step [[$path_end path] pins] {
      lappend names [get_full_name $step]
    }
    lappend paths [lreverse $names]
  }
  foreach names $paths {
    set pin ""
    foreach name $names {
      set step [get_pins -quiet $name]
      if { $step ne "" && [get_property $step is_register_clock] } {
        set pin $step
        break
      }
    }
    if { $pin eq "" } {
      continue
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_full_name $clock]
    }
    if { [lsearch -exact $clocks $clock_name] >= 0 } {
      dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }
  return $registers
}

proc efc_port_spread { registers } {
  set arrivals {}
  dict for {inst pin} $registers {
    lappend arrivals [efc_arrival $pin]
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set worst 0.0
  foreach arrival $arrivals {
    set worst [expr { max($worst, abs($arrival - $mean)) }]
  }
  return [list $mean $worst [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set ::efc_clock_buffers 0

# One buffer between the register's clock pin and its net, placed at the
# register. Returns the buffer's instance.
proc efc_clock_pin_buffer { pin cell } {
  set block [ord::get_db_block]
  set name "eco_clock_$::efc_clock_buffers"
  incr ::efc_clock_buffers
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name \
    -net_name "${name}_net" -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  return [$driver getInst]
}

# Register clock pins (the SRAMs' aside) whose slew at the slow corner is over the limit get a buffer
# of their own. At the slow corner the clock-pin slew runs about 1.6 times
# that at the typical corner (run r07: 388 ps against 247 ps on the worst
# pin; 1.58 in run r23b), so a limit of 150 ps at typical is about 235 ps
# here; the caller's limit leaves room for the detailed route of the new
# net (flow/eco.tcl).
proc efc_clock_slew_repair { limit_ns cell } {
  set repaired 0
  foreach clock [all_clocks] {
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock -cells]] {
      if { ![get_property $pin is_clock]
           || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew > $limit_ns } {
        set inst [efc_clock_pin_buffer $pin $cell]
        puts [format "ECO clock slew: %s %.3f ns, buffer %s" [get_full_name $pin] $slew [$inst getName]]
        incr repaired
      }
    }
  }
  return $repaired
}

# Port registers of a clock that arrive more than `window_ns` before the
# mean arrival at all its registers get a delay buffer on their clock pin:
# the candidate cell whose arrival comes closest to the mean, from the
# shortest delay up. Late port registers are reported; the chain ends
# among them are moved by efc_chain_end_repair before this runs.
proc efc_port_skew_repair { clock_name mean window_ns cells } {
  set registers [efc_port_registers $clock_name]
  if { [dict size $registers] == 0 } {
    return 0
  }
  set worst 0.0
  dict for {name pin} $registers {
    set worst [expr { max($worst, abs([efc_arrival $pin] - $mean)) }]
  }
  puts [format "ECO port skew %s before: %d registers, mean of all registers %.3f ns, farthest %.3f ns from it" \
    $clock_name [dict size $registers] $mean $worst]
  set repaired 0
  dict for {name pin} $registers {
    set arrival [efc_arrival $pin]
    if { $arrival > $mean + $window_ns } {
      puts [format "ECO port skew %s: %s at %.3f ns is late, left" $clock_name $name $arrival]
      continue
    }
    if { $arrival >= $mean - $window_ns } {
      continue
    }
    set inst ""
    set best ""
    foreach cell $cells {
      if { $inst eq "" } {
        set inst [efc_clock_pin_buffer $pin $cell]
      } else {
        $inst swapMaster [[ord::get_db] findMaster $cell]
      }
      set now [efc_arrival $pin]
      if { $best eq "" || abs($now - $mean) < abs([lindex $best 1] - $mean) } {
        set best [list $cell $now]
      }
      if { $now >= $mean } {
        break
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    puts [format "ECO port skew %s: %s from %.3f to %.3f ns by %s" $clock_name $name \
      $arrival [efc_arrival $pin] [lindex $best 0]]
    incr repaired
  }
  set worst 0.0
  dict for {name pin} $registers {
    set worst [expr { max($worst, abs([efc_arrival $pin] - $mean)) }]
  }
  puts [format "ECO port skew %s after: farthest %.3f ns from the mean" $clock_name $worst]
  return $repaired
}

# The buffer above the clock's latest register that drives other tree
# cells with an edge over the limit on the routed wires gets a copy of the same
# cell beside it, fed from the same net, which takes half its loads: those
# on the far side of the median along the loads' longer spread. In runs r28
# and r29 the latest registers hung below clkbuf_4_9__f_clk_core_tap_regs,
# whose 19 leaves saw a 0.765 ns edge at ss_100C_1v60 against 0.34 to
# 0.63 ns at its 15 peers (floorplan document, section 5.4). A clkbuf_16
# of this tree takes 0.8 ns at ss_100C_1v60 on such a load, so a copy
# makes every sink below the two buffers up to 0.4 ns earlier (clock tree
# stage's estimate), and a split can set a new earliest sink. Each split
# is therefore judged: the routed arrivals plus the change that the
# placement estimate gives for the split, and a split is kept only if the
# latest sink gets earlier and the register skew does not grow; else it
# is taken back and the splits end. At most `most` splits are made. Each
# copy is named eco_clock_split_<n>; legalisation places it. The caller
# reads the routed parasitics again afterwards. Returns the buffers split,
# whose nets are routed again with the copies'.
set ::efc_clock_splits 0

proc efc_clock_sink_arrivals { clock_name } {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    dict set arrivals [get_full_name $pin] [list [efc_arrival $pin] \
      [get_property [get_cells -of_objects $pin] is_memory] $pin]
  }
  return $arrivals
}

# {latest register, its name, latest sink, register skew} of routed
# arrivals plus the estimate's change
proc efc_clock_predicted { routed before after } {
  set register ""
  set latest ""
  set first ""
  dict for {name entry} $routed {
    set time [expr { [lindex $entry 0] + [lindex [dict get $after $name] 0] - [lindex [dict get $before $name] 0] }]
    set latest [expr { $latest eq "" ? $time : max($latest, $time) }]
    if { ![lindex $entry 1] } {
      set first [expr { $first eq "" ? $time : min($first, $time) }]
      if { $register eq "" || $time > [lindex $register 0] } {
        set register [list $time $name]
      }
    }
  }
  return [list {*}$register $latest [expr { [lindex $register 0] - $first }]]
}

# An antenna diode on a net is no load of the tree: it stays on its net.
proc efc_is_diode { iterm } {
  return [string match "sky130_fd_sc_hd__diode_*" [[[$iterm getInst] getMaster] getName]]
}

# Distribution buffers: a clkbuf whose clock net drives only tree cells
# (buffers and gate copies; antenna diodes aside), four or more, with the
# worst edge at their inputs
proc efc_distribution_edges { block } {
  set edges [dict create]
  foreach inst [$block getInsts] {
    if { ![string match "sky130_fd_sc_hd__clkbuf_*" [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    set loads {}
    set inner 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [efc_is_diode $iterm] } {
        continue
      }
      if { ![regexp {^sky130_fd_sc_hd__(clkbuf|sdlclkp)_} [[[$iterm getInst] getMaster] getName]] } {
        set inner 0
        break
      }
      lappend loads $iterm
    }
    if { !$inner || [llength $loads] < 4 } {
      continue
    }
    set edge 0.0
    foreach iterm $loads {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { [llength $pin] != 1 } {
        error "ECO clock split: no timing pin for [[$iterm getInst] getName]"
      }
      set edge [expr { max($edge, [get_property $pin slew_max]) }]
    }
    dict set edges [$inst getName] $edge
  }
  return $edges
}

# The first distribution buffer over the limit on the way from a sink to
# the clock's source
proc efc_split_candidate { block sink edges limit_ns } {
  set iterm [sta::sta_to_db_pin $sink]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [dict exists $edges [$inst getName]] && [dict get $edges [$inst getName]] > $limit_ns } {
      return $inst
    }
    set iterm [$inst findITerm A]
    if { $iterm eq "NULL" } {
      set iterm [$inst findITerm CLK]
    }
    if { $iterm eq "NULL" } {
      return ""
    }
  }
  return ""
}

proc efc_clock_split { clock_name limit_ns most } {
  set block [ord::get_db_block]
  set edges [efc_distribution_edges $block]
  set routed [efc_clock_sink_arrivals $clock_name]
  estimate_parasitics -placement
  set estimate [efc_clock_sink_arrivals $clock_name]
  set now [efc_clock_predicted $routed $estimate $estimate]
  puts [format "ECO clock split %s: latest register %s at %.3f ns, latest sink %.3f ns, register skew %.3f ns (routed, late arrivals)" \
    $clock_name [lindex $now 1] [lindex $now 0] [lindex $now 2] [lindex $now 3]]
  set split {}
  while { [llength $split] < $most } {
    # The SRAM clock pins keep their feeds, whose taps were chosen for
    # their arrival (floorplan document, section 5.4): once one of them is
    # the latest sink, a split no longer lowers the insertion delay.
    if { [lindex $now 2] > [lindex $now 0] } {
      puts "ECO clock split $clock_name: an SRAM clock pin is the latest sink"
      break
    }
    set sink [lindex [dict get $routed [lindex $now 1]] 2]
    set inst [efc_split_candidate $block $sink $edges $limit_ns]
    if { $inst eq "" } {
      puts "ECO clock split $clock_name: no buffer over [format %.3f $limit_ns] ns above the latest register"
      break
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { ![$iterm isOutputSignal] && ![efc_is_diode $iterm] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set loads [lsort -integer -index $axis $loads]
    set moved [lrange $loads [expr { [llength $loads] / 2 }] end]
    set name "eco_clock_split_$::efc_clock_splits"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    set own_net [[$inst findITerm X] getNet]
    foreach load $moved {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    estimate_parasitics -placement
    set after [efc_clock_sink_arrivals $clock_name]
    set next [efc_clock_predicted $routed $estimate $after]
    set line [format "%s (%d loads, %.3f ns edge) split, %d loads to %s: latest register %s at %.3f ns, latest sink %.3f ns, register skew %.3f ns" \
      [$inst getName] [llength $loads] [dict get $edges [$inst getName]] [llength $moved] $name \
      [lindex $next 1] [lindex $next 0] [lindex $next 2] [lindex $next 3]]
    if { [lindex $next 0] >= [lindex $now 0] || [lindex $next 2] > max([lindex $now 0], [lindex $now 2])
         || [lindex $next 3] > [lindex $now 3] } {
      foreach load $moved {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $own_net
      }
      odb::dbInst_destroy $copy
      odb::dbNet_destroy $copy_net
      estimate_parasitics -placement
      puts "ECO clock split $clock_name: $line; taken back"
      break
    }
    puts "ECO clock split $clock_name: $line; kept"
    incr ::efc_clock_splits
    lappend split $inst
    set now $next
  }
  return $split
}
