# =============================================================================
# views_sdc.tcl : resolved SDC of one mode, written or read back
# =============================================================================

set design   $::env(HANDOFF_DESIGN)
set stem     $::env(HANDOFF_OUT)/$design
set work     $::env(HANDOFF_OUT)/work
set mode     $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)
set corners  $::env(HANDOFF_CORNERS)

# =============================================================================
# Design at every corner
# =============================================================================

# Every corner is loaded, so that the port budgets of the SDC take the
# register nearest the mean clock arrival at all three at once.
read_db $::env(HANDOFF_ODB)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(HANDOFF_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  foreach library $::env(HANDOFF_MACRO_LIBS) {
    read_liberty -corner $corner $library
  }
}
foreach corner $corners {
  read_spef -corner $corner ${stem}_$corner.spef
}

# =============================================================================
# Constraints
# =============================================================================

# Sign-off reads the SDC after the clock tree with this flag alone.
if {$sdc_file ne ""} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  write_sdc -no_timestamp ${stem}_$mode.sdc
  set record $work/sdc_$mode.slack
} else {
  read_sdc ${stem}_$mode.sdc
  set record $work/sdc_${mode}_readback.slack
}

# =============================================================================
# Constraints of the timing model
# =============================================================================

# write_timing_model counts the driving cell of a clock port into every
# arc, so the model's copy of the SDC leaves out the clock ports' drivers.
# The parent times its own clock driver.
if {$sdc_file ne "" && $mode eq $::env(HANDOFF_MODEL_MODE)} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }

  set channel [open ${stem}_$mode.sdc]
  set lines [split [read $channel] "\n"]
  close $channel

  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
      incr dropped
      continue
    }
    lappend kept $line
  }

  set channel [open $::env(HANDOFF_MODEL_SDC) w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "Model constraints: $dropped drivers left out on the clock ports $clock_ports"
}

# =============================================================================
# Worst slacks
# =============================================================================

# Ten endpoints of each kind at each corner stand for the mode's timing.
# The timer's warnings are left out, because the two sessions give them at
# different times.
set channel [open $record w]
foreach corner $corners {
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -scenes $corner -path_delay $side -format end -group_path_count 10 -digits 4
    set report [sta::redirect_string_end]
    puts $channel "$corner $side"
    foreach line [split [string trim $report] "\n"] {
      if {![string match {\[*} $line]} {
        puts $channel $line
      }
    }
  }
}
close $channel
