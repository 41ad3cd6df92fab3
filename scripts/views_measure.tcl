# =============================================================================
# views_measure.tcl : port timing of the block itself at one corner
# =============================================================================

set design $::env(HANDOFF_DESIGN)
set stem   $::env(HANDOFF_OUT)/$design
set work   $::env(HANDOFF_OUT)/work
set corner $::env(HANDOFF_CORNER)
set ports  $::env(HANDOFF_PORTS)

read_db $::env(HANDOFF_ODB)
read_liberty $::env(HANDOFF_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach library $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $library
}
read_spef ${stem}_$corner.spef

# =============================================================================
# Constraints
# =============================================================================

# The model's arcs count from an edge at the clock port or at the input
# port, and leave out the SDC's clock uncertainty and derates. The block is
# timed the same way, from the model's SDC less those lines and less its
# port delays. The port delays are left out rather than replaced, because
# OpenSTA fails some time after a delay with a reference pin is replaced.
set channel [open $::env(HANDOFF_MODEL_SDC)]
set lines [split [read $channel] "\n"]
close $channel

set kept {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} \
         $line -> direction clock port]} {
    if {![info exists port_clock($port)]} {
      set port_clock($port) $clock
    }
    continue
  }
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]} {
    set port_load($port) $load
  }
  if {[regexp {^set_(clock_uncertainty|timing_derate) } $line]} continue
  lappend kept $line
}

set measure_sdc $work/measure_$corner.sdc
set channel [open $measure_sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $measure_sdc

foreach clock [all_clocks] {
  set clock_port([get_name $clock]) [get_full_name [lindex [get_property $clock sources] 0]]
}

foreach port $ports {
  if {![info exists port_clock($port)]} {
    error "$port has no port delay in $::env(HANDOFF_MODEL_SDC)"
  }
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $port_clock($port) $object
  } else {
    set_output_delay 0 -clock $port_clock($port) $object
  }
}

# =============================================================================
# Input ports: setup and hold
# =============================================================================

# As in the model, a setup figure is the data delay from the port less the
# capture clock's latency plus the register's setup time, and a hold
# figure the latency plus the hold time less the data delay. Each is the
# worst over the registers of one clock and edge.
set rows {}
foreach port $ports {
  set object [get_ports $port]
  if {[get_property $object direction] ne "input"} continue
  foreach data {rise fall} {
    foreach side {max min} {
      array unset worst
      foreach end [find_timing_paths -${data}_from $object -path_delay $side \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_check] || [$end target_clk] eq "NULL"} continue
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set key [list $clock_port([get_name [$end target_clk]]) $edge]
        set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        if {$side eq "max"} {
          set figure [expr {$delay - [$end target_clk_delay] + [$end margin]}]
        } else {
          set figure [expr {[$end target_clk_delay] + [$end margin] - $delay}]
        }
        if {![info exists worst($key)] || $figure > $worst($key)} {
          set worst($key) $figure
        }
      }
      foreach key [lsort [array names worst]] {
        lassign $key related edge
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        lappend rows [list $port $check $related $edge $data [expr {$worst($key) * 1e9}] ""]
      }
    }
  }
}

# =============================================================================
# Output ports: clock to output
# =============================================================================

# The latest arrival at the port after each launching clock edge, with the
# SDC's load on the port
sta::worst_slack_cmd max
foreach port $ports {
  set object [get_ports $port]
  if {[get_property $object direction] ne "output"} continue
  set vertex [lindex [[sta::get_port_pin_error port $object] vertices] 0]
  foreach data {rise fall} {
    array unset worst
    set paths [$vertex path_iterator $data max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
      if {![info exists clock_port($clock)]} continue
      set launch [expr {$mark eq "^" ? "rise" : "fall"}]
      set key [list $clock_port($clock) $launch]
      set figure [expr {[$path arrival] - [[sta::find_clock $clock] time $launch]}]
      if {![info exists worst($key)] || $figure > $worst($key)} {
        set worst($key) $figure
      }
    }
    $paths finish
    foreach key [lsort [array names worst]] {
      lassign $key related edge
      set load [expr {[info exists port_load($port)] ? $port_load($port) : 0.0}]
      lappend rows [list $port output $related $edge $data [expr {$worst($key) * 1e9}] $load]
    }
  }
}

# =============================================================================
# Table
# =============================================================================

set channel [open $work/measure_$corner.tsv w]
puts $channel [join {port check related edge data ns load_pf} "\t"]
foreach row $rows {
  lassign $row port check related edge data value load
  puts $channel [join [list $port $check $related $edge $data [format %.5f $value] $load] "\t"]
}
close $channel
puts "[llength $rows] figures for [llength $ports] ports"
