# =============================================================================
# scan_stitch.tcl : stitch the scan chains by placement
# =============================================================================

set block [ord::get_db_block]

# Shift clock of chain k, in port order
# The SDCs of both modes time scan_in[k] and scan_out[k] on the same clocks.
set chain_clocks {clk_axi clk_dsp clk_dsp clk_core clk_core clk_core clk_core clk_core clk_core clk_core}
set balance_limit 0.10

# =============================================================================
# Clock of every scan flop
# =============================================================================

# The port behind a net, through buffers, inverters and clock gates, with the
# number of inversions on the way; empty where the trace stops.
proc scan_port_behind {net} {
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?inv(lp)?_|__bufinv_} $master]} {
      set input [$inst findITerm A]
      incr inversions
    } elseif {[regexp {__(clk)?buf_|__bufbuf_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
      set input [$inst findITerm A]
    } else {
      return {}
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

set flops {}
set clock_of [dict create]
set falling  [dict create]
set traced   [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set inverted 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set inverted 1
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set net_name [$net getName]
  if {![dict exists $traced $net_name]} {
    dict set traced $net_name [scan_port_behind $net]
  }
  lassign [dict get $traced $net_name] port inversions
  if {$port eq "" || $port ni $chain_clocks} {
    error "scan_stitch: the clock of [$inst getName] comes from no chain clock"
  }
  lappend flops $inst
  dict set clock_of [$inst getName] $port
  dict set falling [$inst getName] [expr {($inversions + $inverted) % 2}]
}
puts "scan_stitch: [llength $flops] scan flip-flops"

# =============================================================================
# Synchronizer pairs
# =============================================================================

# A first stage is stitched straight into its own second stage, so that no
# chain ends on it and its output keeps a single flip-flop load. The second
# stage is found by connection, since synthesis names it after its output.
proc scan_data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clk)?buf_|__bufbuf_|__dlygate|__dlymetal} [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_data_loads [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set partner [dict create]
set second  [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {![string match *sync_stage1* $name]} {
    continue
  }
  set next {}
  foreach iterm [scan_data_loads [[$inst findITerm Q] getNet]] {
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $clock_of [[$iterm getInst] getName]]} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    error "scan_stitch: synchronizer stage $name feeds [llength $next] second stages"
  }
  dict set partner $name [lindex $next 0]
  dict set second [[lindex $next 0] getName] 1
}
puts "scan_stitch: [dict size $partner] synchronizer stages kept in pairs"

# =============================================================================
# Chains by location
# =============================================================================

# Units are single flops or synchronizer pairs, located at their first flop.
set units [dict create]
set placed 0
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $second $name]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $partner $name]} {
    lappend members [dict get $partner $name]
  }
  if {[$inst isPlaced]} {
    incr placed
  }
  lassign [$inst getLocation] x y
  dict lappend units [dict get $clock_of $name] [list $x $y $members]
}
if {$placed == 0} {
  puts "scan_stitch: warning, no flip-flop is placed, chains follow the instance order"
}

# The clock's units are cut into stripes of equal flop count from west to
# east, and each stripe is walked in columns, north on even ones and south on
# odd ones, so that a chain starts and ends at the south end of its stripe,
# the side of the scan ports.
proc scan_order_stripe {stripe} {
  set xs {}
  set ys {}
  foreach unit $stripe {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set x_low  [tcl::mathfunc::min {*}$xs]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set spacing [expr {sqrt(double($width) * $height / [llength $stripe])}]
  set columns [expr {max(2, int(round($width / (2.0 * $spacing))))}]
  incr columns [expr {$columns % 2}]
  set keyed {}
  foreach unit $stripe {
    lassign $unit x y
    set column [expr {min($columns - 1, int(double($x - $x_low) * $columns / $width))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      return [[$bterm getBBox] xMin]
    }
  }
  return ""
}

set chains [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set ports {}
  for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    if {[lindex $chain_clocks $index] eq $clock} {
      lappend ports [list $index [scan_port_x "scan_in\[$index\]"]]
    }
  }
  if {[lsearch -index 1 $ports ""] < 0} {
    set ports [lsort -integer -index 1 $ports]
  }
  if {![dict exists $units $clock]} {
    error "scan_stitch: no scan flip-flop is clocked by $clock"
  }

  set clock_units [lsort -integer -index 0 [dict get $units $clock]]
  set total 0
  foreach unit $clock_units {
    incr total [llength [lindex $unit 2]]
  }
  set count [llength $ports]
  set stripe {}
  set stripe_index 0
  set filled 0
  foreach unit $clock_units {
    lappend stripe $unit
    incr filled [llength [lindex $unit 2]]
    if {$stripe_index < $count - 1 && $filled >= round(double($total) * ($stripe_index + 1) / $count)} {
      dict set chains [lindex $ports $stripe_index 0] [scan_order_stripe $stripe]
      set stripe {}
      incr stripe_index
    }
  }
  dict set chains [lindex $ports $stripe_index 0] [scan_order_stripe $stripe]
}

# =============================================================================
# Stitch
# =============================================================================

# A net that nothing reads is removed with its drivers, and so on back
# through the cells that fed only them.
proc scan_remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set used 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {$used} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      scan_remove_dead $input
    }
  }
}

# A buf_4 between two nets, placed inside the core next to the port
proc scan_port_buffer {block name bterm input output} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set port_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 5000, [$port_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 5000, [$port_box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set report {}
set lengths [dict create]
foreach index [lsort -integer [dict keys $chains]] {
  set members {}
  foreach unit [dict get $chains $index] {
    lappend members {*}[lindex $unit 2]
  }

  # Falling-edge flops shift first
  set head {}
  set tail {}
  foreach inst $members {
    if {[dict get $falling [$inst getName]]} {
      lappend head $inst
    } else {
      lappend tail $inst
    }
  }
  set members [concat $head $tail]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }

  # Port buffering ran before the chains existed, so each scan port gets
  # its buffer here, at the port.
  set previous [odb::dbNet_create $block "scan_in_net_$index"]
  scan_port_buffer $block "scan_in_buffer_$index" $scan_in $port_net $previous

  set position 0
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set scan_enable [$inst findITerm SCE]
    if {[$scan_enable getNet] eq "NULL"} {
      $scan_enable connect $scan_en_net
    } elseif {[scan_port_behind [$scan_enable getNet]] ne {scan_en 0}} {
      error "scan_stitch: the scan enable of [$inst getName] does not come from scan_en"
    }
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
      $output connect $previous
    }
    lappend report [list $index $position [$inst getName]]
    incr position
  }
  dict set lengths $index [llength $members]

  # The RTL ties scan_out low until the chain exists. The port moves to the
  # last flop, and the tie logic left without loads is removed.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
  }
  set port_net [odb::dbNet_create $block "scan_out_net_$index"]
  $scan_out connect $port_net
  scan_port_buffer $block "scan_out_buffer_$index" $scan_out $previous $port_net
  if {$tie_net ne "NULL"} {
    scan_remove_dead $tie_net
  }
}

# =============================================================================
# Balance and chain file
# =============================================================================

foreach clock [lsort -unique $chain_clocks] {
  set sizes {}
  dict for {index length} $lengths {
    if {[lindex $chain_clocks $index] eq $clock} {
      lappend sizes $length
    }
  }
  set longest  [tcl::mathfunc::max {*}$sizes]
  set shortest [tcl::mathfunc::min {*}$sizes]
  puts "scan_stitch: $clock chains of $sizes flops"
  if {$longest - $shortest > $balance_limit * $longest} {
    error "scan_stitch: $clock chains differ by more than [expr {int($balance_limit * 100)}]%"
  }
}

set folder [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}]
set chain_file [file join $folder scan_chains.txt]
set stream [open $chain_file w]
puts $stream "# Scan chains of [$block getName], each from scan_in to scan_out in shift order"
dict for {index length} $lengths {
  puts $stream [format "chain %d clock %s flops %d in scan_in\[%d\] out scan_out\[%d\]" \
    $index [lindex $chain_clocks $index] $length $index $index]
}
foreach row $report {
  puts $stream "flop [join $row { }]"
}
close $stream
puts "scan_stitch: [llength $report] flip-flops in [dict size $lengths] chains, written to $chain_file"
