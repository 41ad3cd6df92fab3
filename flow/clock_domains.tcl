# =============================================================================
# clock_domains.tcl : the clock that reaches each clock pin, by its source
# =============================================================================
#
# A register's clock is named by the port at the root of its clock network
# and by the enable nets of the clock gates on the way, read from the
# database alone: buffers and delay cells are passed through, a gate
# (dlclkp, sdlclkp) adds the net at the root of the buffers that drive its
# GATE pin, an inverter adds "inverted", and the walk ends at a port or at
# any other driver. A gate's copies share its enable, and a buffer that a
# repair puts on the enable leaves its root, so neither changes the name.
# The clock tree stage names every clock pin before the trunk and the gate
# copies (flow/clock_trunk.tcl) and again after its own edits, and each
# ECO round before and after its edits, and both stop on any difference
# (flow/cts.tcl, flow/eco.tcl), since a pin moved to another tree or gate
# changes what the block does.

# Cells that pass a clock unchanged, and their input pin
proc efc_clock_pass_pin { master_name } {
  if { [regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} $master_name] } {
    return A
  }
  return ""
}

# The root net of the buffer tree that drives a net: the first net upwards
# whose driver is not a buffer
proc efc_buffer_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    set pin [efc_clock_pass_pin [[$inst getMaster] getName]]
    if { $pin eq "" } {
      return $net
    }
    set input [[$inst findITerm $pin] getNet]
    if { $input eq "NULL" } {
      return $net
    }
    set net $input
  }
  error "clock domains: buffer tree deeper than 64 above [$net getName]"
}

# The name of the clock on a net, as described above
proc efc_clock_name { net } {
  set name {}
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return [concat {unconnected} $name]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set ports [$net getBTerms]
      if { [llength $ports] == 0 } {
        return [concat [list "undriven [$net getName]"] $name]
      }
      return [concat [list [[lindex $ports 0] getName]] $name]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set pin [efc_clock_pass_pin $master_name]
    if { $pin ne "" } {
      set net [[$inst findITerm $pin] getNet]
    } elseif { [regexp {__s?dlclkp_} $master_name] } {
      set enable [[$inst findITerm GATE] getNet]
      lappend name [expr { $enable eq "NULL" ? "gate unconnected" : "gate [[efc_buffer_root $enable] getName]" }]
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {__(clkinv|inv)_} $master_name] } {
      lappend name inverted
      set net [[$inst findITerm A] getNet]
    } else {
      return [concat [list "[$inst getName]/[[$driver getMTerm] getName]"] $name]
    }
  }
  error "clock domains: clock network deeper than 64 above [$net getName]"
}

# Every clock pin of a register, latch or macro (clock gates left out), as
# a dict of pin name to clock name
proc efc_clock_names { block } {
  set names [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if { [regexp {__s?dlclkp_} $master_name] } {
      continue
    }
    if { [$master isBlock] } {
      set pins {clk0 clk1}
    } else {
      set pins {CLK GATE_N GATE}
      if { [regexp {__(dlx|dlr)} $master_name] == 0 } {
        set pins {CLK}
      }
    }
    foreach pin_name $pins {
      set iterm [$inst findITerm $pin_name]
      if { $iterm eq "NULL" } {
        continue
      }
      dict set names "[$inst getName]/$pin_name" [efc_clock_name [$iterm getNet]]
    }
  }
  return $names
}

# The pins whose clock differs between two such dicts, one line each
proc efc_clock_name_changes { before after } {
  set changes {}
  dict for {pin name} $before {
    if { ![dict exists $after $pin] } {
      lappend changes "$pin: removed (was [join $name {, }])"
    } elseif { [dict get $after $pin] ne $name } {
      lappend changes "$pin: [join $name {, }] before, [join [dict get $after $pin] {, }] after"
    }
  }
  dict for {pin name} $after {
    if { ![dict exists $before $pin] } {
      lappend changes "$pin: added ([join $name {, }])"
    }
  }
  return $changes
}
