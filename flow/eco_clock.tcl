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
