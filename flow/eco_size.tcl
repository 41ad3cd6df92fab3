# =============================================================================
# eco_size.tcl : sizing on the routed wires' parasitics
# =============================================================================

# The resizer re-estimates every net that it touches and does not read the
# extracted wires (EST-0027), so after detailed routing it misjudges both
# slew and setup: in run r08's first round its setup repair resized one
# cell on the worst path and read +0.265 ns where sign-off read -0.294 ns,
# and its slew repair on the placement estimate left a bank's din0[12] net,
# routed 2.7 mm round its macro, at 474 fF on a buf_2. A master swap keeps
# each net's extracted parasitics in OpenSTA (swapping u_arbiter/_1446_
# from nand2_2 to nand2_4 on r08's final database moved the worst path from
# -0.294 to +0.068 ns, with the same count of unannotated drivers), so the
# procedures here only swap a cell for a larger one of its family, and judge
# each swap by the timer on the extraction.

# Larger masters of a cell's family (sky130_fd_sc_hd__nand2_1 -> _2, _4),
# in order of size, without the flow's dont-use cells
proc efc_larger_sizes { master_name } {
  if { ![regexp {^(.*)_([0-9]+)$} $master_name match base size] } {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet "*/${base}_*"] {
    set name [get_name $cell]
    if { ![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name match n] || $n <= $size } {
      continue
    }
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set banned 1
      }
    }
    if { !$banned && [[ord::get_db] findMaster $name] ne "NULL" } {
      lappend sizes [list $n $name]
    }
  }
  set names {}
  foreach entry [lsort -unique -integer -index 0 $sizes] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# A cell whose output drives a clock net belongs to the clock tree, which
# the sizing leaves alone: in runs r08c to r08e, with it free, the
# incremental global route after the ECO stopped on the clock root
# (GRT-0273) and had not ended after 24 minutes.
proc efc_is_clock_cell { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc efc_swap { inst master_name } {
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# Pins that break the slew or capacitance limit, from the timer's report
proc efc_electrical_pins { } {
  set text ""
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if { [string match "*(VIOLATED)*" $line] } {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

# The cell that drives a pin's net; empty for a port
proc efc_driver_inst { pin_name } {
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  }
  return ""
}

# Drivers of nets over the slew limit (tightened to `slew_ns`, for the gap
# to sign-off's slow-corner extraction) or the capacitance limit are swapped
# for the next larger size, pass by pass. Returns the instances swapped.
proc efc_electrical_size { slew_ns passes } {
  set_max_transition $slew_ns [current_design]
  set swapped [dict create]
  set stuck [dict create]
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set pins [efc_electrical_pins]
    set drivers [dict create]
    foreach pin $pins {
      set inst [efc_driver_inst $pin]
      if { $inst ne "" } {
        dict set drivers [$inst getName] $inst
      }
    }
    set count 0
    dict for {name inst} $drivers {
      set larger [efc_larger_sizes [[$inst getMaster] getName]]
      if { [efc_is_clock_cell $inst] } {
        dict set stuck $name "[[$inst getMaster] getName], clock tree"
        continue
      }
      if { [[$inst getMaster] isBlock] || [llength $larger] == 0 } {
        dict set stuck $name [[$inst getMaster] getName]
        continue
      }
      puts "ECO sizing: $name [[$inst getMaster] getName] -> [lindex $larger 0]"
      efc_swap $inst [lindex $larger 0]
      dict set swapped $name $inst
      incr count
    }
    puts "ECO sizing, electrical pass $pass: [llength $pins] pins over, $count drivers made larger"
    if { $count == 0 } {
      break
    }
  }
  dict for {name master} $stuck {
    puts "ECO sizing: $name ($master) left as it is"
  }
  set_max_transition 1.50 [current_design]
  return [dict values $swapped]
}

# Cells on the paths to endpoints under `target_ns` of setup slack are tried
# one size larger, from the launching register on; a swap stays if the endpoint gains 5 ps
# and the worst slack of the design does not fall. Returns the instances
# swapped.
proc efc_setup_size { target_ns passes } {
  set swapped [dict create]
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 \
                        -endpoint_path_count 1 -slack_max $target_ns] {
      set names {}
      foreach pin [[$path_end path] pins] {
        lappend names [get_full_name $pin]
      }
      lappend paths [list [get_full_name [$path_end pin]] $names]
    }
    if { [llength $paths] == 0 } {
      break
    }
    set count 0
    foreach path $paths {
      lassign $path endpoint names
      set slack [get_property [get_pins $endpoint] slack_max]
      # The data path starts after the launching register's clock pin; the
      # clock tree before it is left alone.
      set cells {}
      set data 0
      foreach name [lreverse $names] {
        set pin [get_pins -quiet $name]
        if { $pin eq "" } {
          set data 1
          continue
        }
        if { !$data } {
          set data [get_property $pin is_register_clock]
          continue
        }
        if { [get_property $pin direction] ne "output" } {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if { [[$inst getMaster] isBlock] || [efc_is_clock_cell $inst] || [lsearch -exact $cells $inst] >= 0 } {
          continue
        }
        lappend cells $inst
      }
      foreach inst $cells {
        if { $slack >= $target_ns } {
          break
        }
        set larger [efc_larger_sizes [[$inst getMaster] getName]]
        if { [llength $larger] == 0 } {
          continue
        }
        set old [[$inst getMaster] getName]
        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        efc_swap $inst [lindex $larger 0]
        set now [get_property [get_pins $endpoint] slack_max]
        if { $now > $slack + 0.005 && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= min($worst, $now) - 0.001 } {
          set slack $now
          puts "ECO sizing: [$inst getName] $old -> [lindex $larger 0]"
          dict set swapped [$inst getName] $inst
          incr count
        } else {
          efc_swap $inst $old
        }
      }
    }
    puts [format "ECO sizing, setup pass %d: %d endpoints under %.2f ns, %d cells made larger, worst slack %.3f ns" \
      $pass [llength $paths] $target_ns $count [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if { $count == 0 } {
      break
    }
  }
  return [dict values $swapped]
}

# A hold delay cell on a path to an endpoint under `target_ns` of setup
# slack is tried as a faster cell of the same pins (the faster delay cells,
# then buf_2), fastest first. A swap stays if the endpoint gains 5 ps of
# setup, its hold slack at every corner stays at `hold_margin_ns` or more,
# and the worst setup and hold slack of the design do not fall. In run r09
# the chain heads that the first round moved to registers near the clock's
# mean kept the hold cells put in for the lane read registers before them:
# scan_in[3] reached its new head through a dlygate4sd3_1 of 1.21 ns at
# ss_100C_1v60 and missed setup by 0.261 ns in the functional mode.
# Returns the instances swapped.
proc efc_delay_cell_swap { target_ns hold_margin_ns } {
  set faster {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__dlygate4sd1_1
    sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1}
  set swapped [dict create]
  set tried [dict create]
  # The paths are read out as pin names first: a swap to another cell
  # rebuilds the timing graph's edges there, and a path object kept across
  # it crashed the session (run r10's first try).
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $target_ns] {
    set names {}
    foreach pin [[$path_end path] pins] {
      if { [get_property $pin direction] eq "output" } {
        lappend names [get_full_name $pin]
      }
    }
    lappend paths [list [get_full_name [$path_end pin]] $names]
  }
  foreach path $paths {
    lassign $path endpoint names
    foreach name $names {
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set old [[$inst getMaster] getName]
      set rank [lsearch -exact $faster $old]
      if { $rank <= 0 || [dict exists $tried [$inst getName]] || [efc_is_clock_cell $inst] } {
        continue
      }
      dict set tried [$inst getName] 1
      set slack [get_property [get_pins $endpoint] slack_max]
      set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
      foreach candidate [lrange $faster 0 [expr { $rank - 1 }]] {
        efc_swap $inst $candidate
        set now [get_property [get_pins $endpoint] slack_max]
        set hold [get_property [get_pins $endpoint] slack_min]
        set design_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set design_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        if { $now > $slack + 0.005 && $hold >= $hold_margin_ns
             && $design_setup >= min($worst_setup, $now) - 0.001
             && $design_hold >= min($worst_hold, $hold_margin_ns) } {
          puts [format "ECO delay cell: %s %s -> %s, endpoint %s setup %.3f -> %.3f ns, hold %.3f ns" \
            [$inst getName] $old $candidate $endpoint $slack $now $hold]
          dict set swapped [$inst getName] $inst
          break
        }
        efc_swap $inst $old
      }
    }
  }
  puts "ECO delay cells: [dict size $swapped] made faster"
  return [dict values $swapped]
}

# A macro output pin over its capacitance limit after sizing, where no
# driver can be made larger, gets a buffer at the pin for all its loads.
# Run r10's second round left bank 1's SRAM dout1[4] at 29.37 fF against
# 27.56 fF at ss_100C_1v60: its net runs to a lane repair buffer in the
# band with an antenna diode beside it. Given `limit_pf`, the pins are
# those whose load is over that capacitance instead (efc_macro_pins_over):
# run r13's third round buffered dout1[4], and the route of the nets
# around the new buffer took dout1[12] of the same macro to 28.40 fF.
# Returns the buffers inserted.
proc efc_macro_pin_buffers { buffer_cell { limit_pf {} } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted {}
  if { $limit_pf ne "" } {
    set pins [efc_macro_pins_over $limit_pf]
  } else {
    set pins [efc_electrical_pins]
  }
  foreach pin_name $pins {
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" || [get_property $pin direction] ne "output" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set name eco_pin_buffer_[llength $inserted]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    puts "ECO sizing: $buffer_cell $name at ($x, $y) after $pin_name"
    lappend inserted $name
  }
  return $inserted
}

# Macro output pins whose net's total capacitance (wire and pins) at any
# corner is over `limit_pf`, from the timer. Its limit report missed bank
# 1's dout1[12] at 28.40 fF on run r13's database in the ECO session (its
# worst capacitance slack, -0.84 fF, was negative all the same), so the
# net's capacitance is read here directly.
proc efc_macro_pins_over { limit_pf } {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set net [get_nets [string map {\\ {}} [[$iterm getNet] getName]]]
      set worst 0.0
      foreach corner $::env(CORNERS) {
        set worst [expr { max($worst, 1e12 * [$net capacitance [sta::find_scene $corner] max]) }]
      }
      if { $worst > $limit_pf } {
        set pin_name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        puts [format "ECO sizing: %s drives %.2f fF, over %.2f fF" $pin_name [expr { $worst * 1000 }] [expr { $limit_pf * 1000 }]]
        lappend pins $pin_name
      }
    }
  }
  return $pins
}

# A standard-cell driver that sizing left over the slew or capacitance
# limit at its largest size gets a buffer at its output pin for all the
# net's loads, so that it drives only the short net to the buffer. In run
# r25 the scan flip-flop u_arbiter/probe_addr0[4] (sedfxtp_4) drove 12
# antenna diodes, two repair buffers beside the probe table and a scan
# input, and every one of the four rounds left it at 1.54 ns against
# 1.50 ns at ss_100C_1v60 (350.9 fF against its own limit of 350.7 fF at
# sign-off). The pins are judged at the tightened limit of the sizing
# (`slew_ns`); clock-tree cells and macros are left alone. Returns the
# buffers inserted.
proc efc_stuck_driver_buffers { buffer_cell slew_ns round } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_max_transition $slew_ns [current_design]
  set drivers [dict create]
  foreach pin_name [efc_electrical_pins] {
    set inst [efc_driver_inst $pin_name]
    if { $inst eq "" || [[$inst getMaster] isBlock] || [efc_is_clock_cell $inst] } {
      continue
    }
    if { [llength [efc_larger_sizes [[$inst getMaster] getName]]] == 0 } {
      dict set drivers [$inst getName] $inst
    }
  }
  set inserted {}
  dict for {name inst} $drivers {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set box [$iterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      set pin_name [string map {\\ {}} "$name/[[$iterm getMTerm] getName]"]
      set buffer eco_drive_buffer_${round}_[llength $inserted]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_pins $pin_name]] \
        -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
      puts "ECO sizing: $buffer_cell $buffer at ($x, $y) after $pin_name"
      lappend inserted $buffer
    }
  }
  set_max_transition 1.50 [current_design]
  return $inserted
}

# From the fifth round on, a pin over the slew limit (tightened to
# `slew_ns`) whose net is driven by a chain of buffers, each driving the
# next alone, gets the chain put back on its way: the buffers move to even
# steps on the line from the chain's source (the first driver that is no
# such buffer) to the mean of the pin's non-diode loads, and the antenna
# diodes on the chain's nets are taken out, for the antenna repair after
# the route to put back where the new wires need them. In run r27 the
# placement-estimate repair of round 1 put a buf_16 for bank 4's
# din0[31] 600 um north of its source while the pin lies 300 um south
# of it; rounds 3 and 4 then buffered that buffer in place (buf_16, buf_8),
# and the antenna repairs hung 88 diodes on the last net: 1.843 ns at
# ss_100C_1v60 at sign-off. The moved buffers are listed in ::efc_moved,
# for legalisation. Returns the buffers moved.
proc efc_buffer_chains_on_path { slew_ns } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_max_transition $slew_ns [current_design]
  set pins [efc_electrical_pins]
  set_max_transition 1.50 [current_design]
  set moved {}
  set done [dict create]
  foreach pin_name $pins {
    set inst [efc_driver_inst $pin_name]
    if { $inst eq "" || [dict exists $done [$inst getName]] } {
      continue
    }
    # The chain, from the pin's driver back to its source
    set chain {}
    set source ""
    set current $inst
    while { 1 } {
      if { ![string match "sky130_fd_sc_hd__buf_*" [[$current getMaster] getName]] || [efc_is_clock_cell $current]
           || ([llength $chain] > 0 && [efc_signal_loads [[$current findITerm X] getNet]] != 1) } {
        set source $current
        break
      }
      set chain [linsert $chain 0 $current]
      set net [[$current findITerm A] getNet]
      set driver ""
      if { $net ne "NULL" } {
        foreach iterm [$net getITerms] {
          if { [$iterm isOutputSignal] } {
            set driver [$iterm getInst]
          }
        }
      }
      if { $driver eq "" } {
        break
      }
      set current $driver
    }
    if { [llength $chain] < 2 || $source eq "" } {
      continue
    }
    # The mean of the pin's non-diode loads
    set last_net [[[lindex $chain end] findITerm X] getNet]
    set sx 0.0
    set sy 0.0
    set n 0
    foreach iterm [$last_net getITerms] {
      if { [$iterm isOutputSignal] || [string match "*diode*" [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      set box [$iterm getBBox]
      set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2.0 }]
      set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2.0 }]
      incr n
    }
    if { $n == 0 } {
      continue
    }
    set tx [expr { $sx / $n }]
    set ty [expr { $sy / $n }]
    lassign [$source getLocation] x0 y0
    set steps [expr { [llength $chain] + 1 }]
    set k 1
    foreach buffer $chain {
      dict set done [$buffer getName] 1
      set x [expr { round($x0 + ($tx - $x0) * $k / $steps) }]
      set y [expr { round($y0 + ($ty - $y0) * $k / $steps) }]
      lassign [$buffer getLocation] bx by
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "ECO chain: %s %s from (%.1f, %.1f) to (%.1f, %.1f), step %d of %d from %s to %s" \
        [$buffer getName] [[$buffer getMaster] getName] [expr { $bx / double($dbu) }] [expr { $by / double($dbu) }] \
        [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $k $steps [$source getName] $pin_name]
      lappend moved $buffer
      incr k
    }
    # Diodes on the chain's nets
    set diodes 0
    foreach buffer $chain {
      foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        set load [$iterm getInst]
        if { [string match "*diode*" [[$load getMaster] getName]] } {
          odb::dbInst_destroy $load
          incr diodes
        }
      }
    }
    puts "ECO chain: $diodes antenna diodes taken off the chain's nets"
  }
  set ::efc_moved $moved
  return $moved
}

# Loads of a net other than antenna diodes
proc efc_signal_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && ![string match "*diode*" [[[$iterm getInst] getMaster] getName]] } {
      incr count
    }
  }
  return $count
}
