# =============================================================================
# views_readback.tcl : abstract LEF and timing model read on a parent
# =============================================================================

set design $::env(HANDOFF_DESIGN)
set stem   $::env(HANDOFF_OUT)/$design
set work   $::env(HANDOFF_OUT)/work
set corner $::env(HANDOFF_CORNER)
set ports  $::env(HANDOFF_PORTS)

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $stem.lef
read_liberty ${stem}_$corner.lib

set results {}
proc result {ok text} {
  lappend ::results [list [expr {$ok ? "pass" : "FAIL"}] $text]
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$stem.lef holds no macro $design"
}
set model [get_lib_cells -quiet ${design}_$corner/$design]
if {[llength $model] != 1} {
  error "${stem}_$corner.lib holds no cell $design in a library ${design}_$corner"
}
set arc_sets [llength [[lindex $model 0] timing_arc_sets]]
result [expr {$arc_sets > 0}] "model $design: $arc_sets timing arc sets"

# =============================================================================
# Parent
# =============================================================================

# Every signal pin of the LEF becomes a port of the parent, a bus where
# the pins are bits of one.
set widths [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set bit -1
  regexp {^(.+)\[(\d+)\]$} $name -> name bit
  dict set directions $name [string tolower [$mterm getIoType]]
  if {![dict exists $widths $name] || $bit > [dict get $widths $name]} {
    dict set widths $name $bit
  }
}

set declarations {}
set connections {}
foreach name [lsort [dict keys $widths]] {
  set top [dict get $widths $name]
  set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name"
  lappend connections "    .$name\($name\)"
}

set parent_file $work/${design}_parent.v
set channel [open $parent_file w]
puts $channel "module ${design}_parent ("
puts $channel "[join $declarations ",\n"]\n);\n"
puts $channel "  $design u_block ("
puts $channel "[join $connections ",\n"]\n  );\n"
puts $channel "endmodule"
close $channel

read_verilog $parent_file
link_design ${design}_parent

# =============================================================================
# Constraints
# =============================================================================

# The block's own clocks, from the hand-off SDC, reach it through the
# parent's ports of the same name. They are propagated, because with ideal
# clocks the timer moves the block's checks earlier by the latency of the
# model's clock tree arcs, which its setup and hold times already hold.
set channel [open $::env(HANDOFF_CLOCK_SDC)]
foreach line [split [read $channel] "\n"] {
  if {[string match "create_clock *" $line]} {
    eval $line
  }
}
close $channel

set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set_input_delay  0 -clock $clock -add_delay [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# =============================================================================
# Paths through the block
# =============================================================================

foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[[get_pins u_block/[$mterm getName]] liberty_port] eq "NULL"} {
    lappend unmodelled [$mterm getName]
  }
}
if {[info exists unmodelled]} {
  result 0 "LEF pins without a Liberty pin: $unmodelled"
} else {
  result 1 "every LEF signal pin has a Liberty pin"
}

# An input must end a setup and a hold path at the block's pin, and an
# output must carry a path that starts at one of the block's clock pins.
foreach port $ports {
  set pin [get_pins -quiet u_block/$port]
  if {[llength $pin] != 1} {
    result 0 "$port: no such pin on u_block"
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    report_checks -to $pin -path_delay min_max -format full_clock -digits 3
    foreach side {max min} {
      set found 0
      foreach end [find_timing_paths -to $pin -path_delay $side -group_path_count 10] {
        if {[$end is_check]} {
          incr found
        }
      }
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      result [expr {$found > 0}] "$port: $found $check paths end at the block pin"
    }
  } else {
    report_checks -through $pin -path_delay max -format full_clock -digits 3
    set found 0
    foreach end [find_timing_paths -through $pin -path_delay max -group_path_count 10] {
      set start [[[$end path] start_path] pin]
      if {[string match "u_block/*" [get_full_name $start]]} {
        incr found
      }
    }
    result [expr {$found > 0}] "$port: $found paths from a block clock pin"
  }
}

# =============================================================================
# Result
# =============================================================================

set failed 0
set channel [open $work/readback_$corner.txt w]
puts $channel "Read-back of [file tail $stem.lef] and [file tail ${stem}_$corner.lib]"
foreach entry $results {
  lassign $entry verdict text
  puts $channel [format "  %-4s  %s" $verdict $text]
  puts [format "%-4s  %s" $verdict $text]
  if {$verdict ne "pass"} {
    incr failed
  }
}
close $channel

if {$failed} {
  error "$failed read-back checks failed, see $work/readback_$corner.txt"
}
