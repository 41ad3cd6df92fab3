# =============================================================================
# eco_chains.tcl : chain ends at registers near their clock's mean arrival
# =============================================================================

# The first and last flop of a scan chain are port registers: scan_in[k]
# reaches the first one's SCD, and the last one drives scan_out[k]. Sign-off
# holds every port register within the port-skew limit of the mean clock
# arrival at all registers of its clock. In run r08's first round the
# clk_core chains 3, 4, 7, 8 and 9 began or ended on lane read registers
# behind the lanes' clock gates, up to 0.706 ns after the mean against 0.5
# ns, while the mean itself sits in the free registers. A chain end outside
# the window moves one place: the member of the same chain nearest to it
# whose clock arrives inside the window takes its place at the end. Only
# scan connections change (SCD pins and the scan port buffers), so the
# function in functional mode is unchanged; the chain record is written
# again from the netlist.

# A buffer that repair put on a scan net: one input A, one output X
proc efc_is_buffer { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $name] && [$inst findITerm A] ne "NULL"
                 && [$inst findITerm X] ne "NULL" }]
}

# The SCD pins and scan_out buffer inputs that a net reaches, through buffers
proc efc_scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SCD" || [string match "scan_out_buffer_*" [$inst getName]] } {
      lappend loads $iterm
    } elseif { $pin eq "A" && [efc_is_buffer $inst] } {
      lappend loads {*}[efc_scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $loads
}

# Registers of a chain in shift order, traced from the scan-in port's
# buffer through SCD pins (and any repair buffers between) to the scan-out
# port's buffer
proc efc_chain_trace { block index } {
  set buffer [$block findInst "scan_in_buffer_$index"]
  if { $buffer eq "NULL" } {
    error "ECO chains: no scan_in_buffer_$index"
  }
  set net [[$buffer findITerm X] getNet]
  set order {}
  set seen [dict create]
  while { 1 } {
    set loads [efc_scan_loads $net]
    if { [llength $loads] != 1 } {
      error "ECO chains: chain $index reaches [llength $loads] scan loads from net [$net getName]"
    }
    set next [[lindex $loads 0] getInst]
    if { [$next getName] eq "scan_out_buffer_$index" } {
      break
    }
    if { [string match "scan_out_buffer_*" [$next getName]] } {
      error "ECO chains: chain $index ends at [$next getName]"
    }
    if { [dict exists $seen [$next getName]] } {
      error "ECO chains: chain $index loops at [$next getName]"
    }
    dict set seen [$next getName] 1
    lappend order $next
    set net [[$next findITerm Q] getNet]
  }
  return $order
}

proc efc_register_mean { clock_name } {
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet -of_objects [all_registers -clock [get_clocks $clock_name] -cells]] {
    if { [get_property $pin is_clock]
         && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
      incr count
    }
  }
  return [expr { $sum / max(1, $count) }]
}

proc efc_inst_arrival { inst } {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if { [get_property $pin is_clock] } {
      return [get_property $pin arrival_max_rise]
    }
  }
  error "ECO chains: [$inst getName] has no clock pin"
}

# A flop whose Q feeds another flop's D directly, or whose D comes straight
# from a flop's Q, is a synchronizer stage and keeps its place.
proc efc_is_sync_stage { inst } {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "D" } {
      return 1
    }
  }
  set d [$inst findITerm D]
  if { $d ne "NULL" && [$d getNet] ne "NULL" } {
    foreach iterm [[$d getNet] getITerms] {
      if { [[$iterm getMTerm] getName] eq "Q" } {
        return 1
      }
    }
  }
  return 0
}

proc efc_distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# Moves `member` to the head (where = 0) or tail (where = end) of `order`.
# The nets that feed the scan pins rotate, buffers and all: at the head,
# the member takes the scan-in net, the old head takes the member's output
# and the member's successor takes its predecessor's; at the tail, the
# member takes the old tail's output, the scan-out buffer the member's, and
# the member's successor its predecessor's. Returns the instances whose
# pins changed.
proc efc_chain_move { block index order member where } {
  set position [lsearch -exact $order $member]
  set after [lindex $order [expr { $position + 1 }]]
  set member_feed [[$member findITerm SCD] getNet]
  set after_feed [[$after findITerm SCD] getNet]
  if { $where == 0 } {
    set head [lindex $order 0]
    set targets [list [$member findITerm SCD] [$head findITerm SCD] [$after findITerm SCD]]
    set feeds [list [[$head findITerm SCD] getNet] $after_feed $member_feed]
    set touched [list $member $head $after]
  } else {
    set out [$block findInst "scan_out_buffer_$index"]
    set targets [list [$member findITerm SCD] [$out findITerm A] [$after findITerm SCD]]
    set feeds [list [[$out findITerm A] getNet] $after_feed $member_feed]
    set touched [list $member $out $after]
  }
  foreach iterm $targets {
    $iterm disconnect
  }
  foreach iterm $targets net $feeds {
    $iterm connect $net
  }
  return $touched
}

# For each chain, listed with its clock: returns the instances whose scan
# pins changed. `window_ns` is how far from the mean a chain end may arrive.
proc efc_chain_end_repair { block chain_clocks window_ns } {
  set touched {}
  set means [dict create]
  for { set index 0 } { $index < [llength $chain_clocks] } { incr index } {
    set clock [lindex $chain_clocks $index]
    if { ![dict exists $means $clock] } {
      dict set means $clock [efc_register_mean $clock]
    }
    set mean [dict get $means $clock]
    foreach where { 0 end } {
      set order [efc_chain_trace $block $index]
      set end [lindex $order $where]
      # Falling-edge flops shift first: a chain that starts on one keeps
      # its head.
      if { [$end findITerm CLK] eq "NULL" } {
        continue
      }
      set arrival [efc_inst_arrival $end]
      if { abs($arrival - $mean) <= $window_ns } {
        continue
      }
      set best ""
      foreach candidate [lrange $order 1 end-1] {
        if { [efc_is_sync_stage $candidate] || [$candidate findITerm CLK] eq "NULL" } {
          continue
        }
        if { abs([efc_inst_arrival $candidate] - $mean) > $window_ns - 0.1 } {
          continue
        }
        set distance [efc_distance $candidate $end]
        if { $best eq "" || $distance < [lindex $best 1] } {
          set best [list $candidate $distance]
        }
      }
      if { $best eq "" } {
        puts [format "ECO chains: chain %d %s %s at %.3f ns (mean %.3f ns): no member in the window" \
          $index [expr { $where == 0 ? "head" : "tail" }] [$end getName] $arrival $mean]
        continue
      }
      set member [lindex $best 0]
      lappend touched {*}[efc_chain_move $block $index $order $member $where]
      puts [format "ECO chains: chain %d %s %s at %.3f ns (mean %.3f ns) gives way to %s at %.3f ns, %.1f um away" \
        $index [expr { $where == 0 ? "head" : "tail" }] [$end getName] $arrival $mean \
        [$member getName] [efc_inst_arrival $member] [expr { [lindex $best 1] / 1000.0 }]]
    }
  }
  return $touched
}

# The chain record in the stitch's format, from the netlist
proc efc_chain_write { block chain_clocks file } {
  set stream [open $file w]
  puts $stream "# Scan chains of [$block getName], each from scan_in to scan_out in shift order"
  set rows {}
  for { set index 0 } { $index < [llength $chain_clocks] } { incr index } {
    set order [efc_chain_trace $block $index]
    puts $stream [format "chain %d clock %s flops %d in scan_in\[%d\] out scan_out\[%d\]" \
      $index [lindex $chain_clocks $index] [llength $order] $index $index]
    set position 0
    foreach inst $order {
      lappend rows "flop $index $position [$inst getName]"
      incr position
    }
  }
  puts $stream [join $rows "\n"]
  close $stream
}
