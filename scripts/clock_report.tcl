# =============================================================================
# clock_report.tcl : clock insertion delay and skew at one corner
# =============================================================================

# =============================================================================
# Settings
# =============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root     [file normalize [file join [file dirname [info script]] ..]]
set odb      [setting CLOCK_ODB      $root/build/flow/base/results/sky130hd/gianyar_efc/base/6_final.odb]
set corner   [setting CLOCK_CORNER   tt_025C_1v80]
set spef     [setting CLOCK_SPEF     ""]
set estimate [setting CLOCK_ESTIMATE 0]
set sdc      [setting CLOCK_SDC      $root/constraints/gianyar_efc_func.sdc]
set views    [setting CLOCK_VIEWS    $root/build/views]
set out      [setting CLOCK_OUT      $root/build/clock]

set insertion_max [setting CLOCK_INSERTION_MAX 3.5]
set skew_max      [setting CLOCK_SKEW_MAX      0.6]
set match_max     [setting CLOCK_MATCH_MAX     0.6]

set platform  $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
# The kit's extraction rules for the corner's process (maximum at the slow
# corner, minimum at the fast one), as the ECO stage extracts
set rules_for [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
if {![dict exists $rules_for $corner]} {
  error "no extraction rules for corner $corner"
}
set rules     $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules_for $corner].calibre
set sram_libs [lsort [glob -nocomplain $views/*.lib]]

# =============================================================================
# Inputs
# =============================================================================

set inputs [list $odb $cell_lib $sdc]
if {$spef ne ""} {
  lappend inputs $spef
} elseif {!$estimate} {
  lappend inputs $rules
}
foreach file $inputs {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}
if {[llength $sram_libs] == 0} {
  error "missing input: no SRAM Liberty views in $views"
}
foreach limit {insertion_max skew_max match_max} {
  if {![string is double -strict [set $limit]]} {
    error "$limit is not a number: [set $limit]"
  }
}
file mkdir $out

# =============================================================================
# Design and constraints
# =============================================================================

# The database carries the LEF views of the cells and the SRAMs, so only
# Liberty is read. The SRAMs' typical view stands in at every corner.
read_db $odb
read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc $sdc

foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "[get_name $clock] is not propagated after reading $sdc"
  }
}

# =============================================================================
# Parasitics
# =============================================================================

# Clock nets without wires mean a placed database, which only the estimate
# can time.
proc unrouted_clock_nets {} {
  set found {}
  foreach net [sta::find_all_clk_nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend found [$net getName]
    }
  }
  return $found
}

if {$spef ne ""} {
  read_spef $spef
  set source "read from $spef"
} elseif {$estimate} {
  estimate_parasitics -placement
  set source "estimated from placement (estimate_parasitics -placement, setRC.tcl)"
} else {
  set unrouted [unrouted_clock_nets]
  if {[llength $unrouted]} {
    error "[llength $unrouted] clock nets have no wires (first [lindex $unrouted 0]): the database is not routed, use the estimate"
  }
  # The technology LEF gives contacts and vias no resistance: the kit's
  # figure per cut is set before extraction.
  dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set extracted $out/$corner.spef
  write_spef $extracted
  read_spef $extracted
  set source "extracted (extract_parasitics with [file tail $rules]), kept as [file tail $extracted]"
}

# Dummy clock loads drive nothing and stay unannotated, so only nets that
# reach a clock pin are judged.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} continue
  set pin [sta::get_port_pin_error pin $pin]
  if {[sta::is_clock $pin] && [$pin net] ne "NULL"} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] clock net drivers have no parasitics (first [lindex $unannotated 0])"
}

# =============================================================================
# Latency at each sink
# =============================================================================

# The edge that the pin's setup check is taken on, else rise
proc active_edge {vertex} {
  set found rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $found
}

# {clock nanoseconds} for every clock at the pin. The latency is taken
# midway between the early and the late arrival, which cancels the SDC's
# symmetric derates, and counts from the source edge that causes it.
proc pin_latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e9}]
      if {$side eq "min"} {
        if {![dict exists $early $clock] || $time < [dict get $early $clock]} {
          dict set early $clock $time
        }
      } elseif {![dict exists $late $clock] || $time > [dict get $late $clock]} {
        dict set late $clock $time
      }
    }
    $paths finish
  }
  set found {}
  dict for {clock time} $late {
    if {[dict exists $early $clock]} {
      dict set found $clock [expr {([dict get $early $clock] + $time) / 2.0}]
    }
  }
  return $found
}

# Arrivals are found on demand only, so the full search runs first.
sta::worst_slack_cmd max

# =============================================================================
# Sinks by clock and class
# =============================================================================

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set classes {register gate sram}
array set class_title {register "registers" gate "clock gates" sram "SRAM clk0/clk1"}
array set unclocked {register 0 gate 0 sram 0}

# Sink clock pins
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  set class [expr {[get_property [$pin instance] is_memory] ? "sram" : "register"}]
  lappend sink_pins [list $class $pin]
}
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sink_pins [list gate $pin]
    }
  }
}

# Latencies by clock and class
foreach clock $clocks {
  foreach class $classes {
    set latency($clock,$class) {}
  }
}
foreach sink $sink_pins {
  lassign $sink class pin
  set times [pin_latencies $pin]
  if {![dict size $times]} {
    incr unclocked($class)
    continue
  }
  dict for {clock time} $times {
    lappend latency($clock,$class) [list $time [get_full_name $pin]]
  }
}

# =============================================================================
# Figures
# =============================================================================

proc summary {entries} {
  if {![llength $entries]} {
    return {}
  }
  set sorted [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $sorted {
    set total [expr {$total + [lindex $entry 0]}]
  }
  return [dict create count [llength $sorted] \
    min [lindex $sorted 0 0] min_pin [lindex $sorted 0 1] \
    max [lindex $sorted end 0] max_pin [lindex $sorted end 1] \
    mean [expr {$total / [llength $sorted]}]]
}

foreach clock $clocks {
  foreach class $classes {
    set figure($clock,$class) [summary $latency($clock,$class)]
  }
  set figure($clock,all) [summary [concat {*}[lmap class $classes {set latency($clock,$class)}]]]
}

# report_clock_skew -clocks fails in this OpenSTA build (it reads an unset
# variable), so every clock is reported and the text is split by clock.
proc sta_skews {side} {
  sta::redirect_string_begin
  report_clock_skew -$side -digits 3
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp "^\\s*(-?\[0-9.\]+) $side skew" $line -> value]} {
      dict set found $clock $value
    }
  }
  return $found
}
set sta_setup [sta_skews setup]
set sta_hold  [sta_skews hold]

# =============================================================================
# Checks
# =============================================================================

set checks {}
proc judge {name passed text} {
  global checks corner
  lappend checks "[expr {$passed ? "PASS" : "FAIL"}] $name $corner: $text"
}

# Sinks and limits
foreach clock $clocks {
  set count [expr {[dict size $figure($clock,all)] ? [dict get $figure($clock,all) count] : 0}]
  judge "$clock sinks" [expr {$count > 0}] "$count sinks"
}

if {"clk_core" ni $clocks || ![dict size $figure(clk_core,all)]} {
  judge "clk_core insertion" 0 "not measured, clk_core has no sinks"
} else {
  set value [dict get $figure(clk_core,all) max]
  judge "clk_core insertion" [expr {$value <= $insertion_max}] \
    [format "max %.3f ns over every sink, limit %.3f ns" $value $insertion_max]
}

if {"clk_core" ni $clocks || ![dict size $figure(clk_core,register)]} {
  judge "clk_core skew" 0 "not measured, clk_core has no register sinks"
} else {
  set value [expr {[dict get $figure(clk_core,register) max] - [dict get $figure(clk_core,register) min]}]
  judge "clk_core skew" [expr {$value <= $skew_max}] \
    [format "%.3f ns max minus min over registers, limit %.3f ns" $value $skew_max]
}

if {"clk_core" ni $clocks || "clk_axi" ni $clocks
    || ![dict size $figure(clk_core,register)] || ![dict size $figure(clk_axi,register)]} {
  judge "clk_axi match" 0 "not measured, clk_core or clk_axi has no register sinks"
} else {
  set axi  [dict get $figure(clk_axi,register) mean]
  set core [dict get $figure(clk_core,register) mean]
  set value [expr {$axi - $core}]
  judge "clk_axi match" [expr {abs($value) <= $match_max}] \
    [format "mean %.3f ns against clk_core %.3f ns, %+.3f ns, limit %.3f ns" $axi $core $value $match_max]
}

# =============================================================================
# Report
# =============================================================================

proc number {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format "%.3f" $value]
}

# Table
set header [format "%-9s %-13s %-15s %6s %7s %7s %7s %7s %9s %9s" \
  clock corner sinks count min_ns mean_ns max_ns skew_ns sta_setup sta_hold]
set rows {}
foreach clock $clocks {
  foreach class $classes {
    set entry $figure($clock,$class)
    if {![dict size $entry]} {
      if {$class eq "register"} {
        lappend rows [format "%-9s %-13s %-15s %6d %7s %7s %7s %7s %9s %9s" \
          $clock $corner $class_title($class) 0 - - - - - -]
      }
      continue
    }
    set skew ""
    set setup ""
    set hold ""
    if {$class eq "register"} {
      set skew [expr {[dict get $entry max] - [dict get $entry min]}]
      set setup [expr {[dict exists $sta_setup $clock] ? [dict get $sta_setup $clock] : ""}]
      set hold  [expr {[dict exists $sta_hold $clock] ? [dict get $sta_hold $clock] : ""}]
    }
    lappend rows [format "%-9s %-13s %-15s %6d %7s %7s %7s %7s %9s %9s" \
      $clock $corner $class_title($class) [dict get $entry count] \
      [number [dict get $entry min]] [number [dict get $entry mean]] [number [dict get $entry max]] \
      [number $skew] [number $setup] [number $hold]]
  }
}

set file [open $out/$corner.table w]
puts $file $header
puts $file [join $rows "\n"]
close $file

# Corner report
set lines [list "Clock tree at $corner" ""]
lappend lines [format "%-11s %s" Database $odb]
lappend lines [format "%-11s %s" Parasitics $source]
lappend lines [format "%-11s %s" SDC $sdc]
lappend lines [format "%-11s %s" Liberty [join [lmap lib [concat $cell_lib $sram_libs] {file tail $lib}] ", "]]
lappend lines "" $header {*}$rows ""
lappend lines "Latency is the propagated arrival at the sink's active edge from the clock port, midway"
lappend lines "between early and late. skew_ns is max minus min over register sinks and is the figure"
lappend lines "judged. sta_setup and sta_hold are report_clock_skew's figures, which take derated late"
lappend lines "and early latencies of launch and capture pairs only, and add uncertainty less CRPR."
lappend lines "Every latency includes the delay of the SDC's driving cell into the clock port's net."
lappend lines ""
foreach class $classes {
  if {$unclocked($class)} {
    lappend lines "$unclocked($class) $class_title($class) clock pins are reached by no clock."
  }
}
foreach clock $clocks {
  set entry $figure($clock,register)
  if {[dict size $entry]} {
    lappend lines [format "%-9s earliest register %7.3f ns  %s" $clock [dict get $entry min] [dict get $entry min_pin]]
    lappend lines [format "%-9s latest register   %7.3f ns  %s" $clock [dict get $entry max] [dict get $entry max_pin]]
  }
}
foreach clock $clocks {
  foreach entry [lsort -index 1 $latency($clock,sram)] {
    lappend lines [format "%-9s SRAM pin          %7.3f ns  %s" $clock {*}$entry]
  }
}
lappend lines "" {*}$checks

set file [open $out/$corner.rpt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

exit [expr {[llength [lsearch -all $checks "FAIL *"]] ? 1 : 0}]
