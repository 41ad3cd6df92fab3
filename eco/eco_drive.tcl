# =============================================================================
# eco_drive.tcl : slew and capacitance of the patch's nets, before routing
# =============================================================================

# The patch copies each gate at the size that synthesis gave it, and a new
# load can sit far from its driver: in run r11 each lane_ctrl's new nor2_1
# drove 360 um to its lane control register (3.70 ns of slew at
# ss_100C_1v60), and the probe table's second read port, which the base
# does not read, drove the code_high flops of lanes 4 to 7 over 700 um
# straight from the SRAM pin (up to 273 fF against 27.56 fF).
#
# efc_patch_drive runs the resizer's repair_design on the placement
# estimate with every other net held (dont_touch), and the base's drivers
# of the patch's nets, so that it sizes the new cells and buffers only the
# patch's signal nets, the base's nets that gained a new load among them. Clock nets stay held: the new
# flops' clock leaves belong to the frozen tree. The holds are taken off
# again before the route, since the antenna repair puts diodes on any net.
# `patch_cells` is a dict whose keys are the names of the patch's cells.
# Returns the cells that the repair added.
proc efc_patch_drive { block net_names patch_cells slew_margin cap_margin } {
  set open [dict create]
  foreach name $net_names {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set open [$net getName] 1
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if { ![dict exists $open [$net getName]] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  # Cells of the base that drive an open net are held, so that only the
  # patch's own cells are resized. The loads stay free: the repair cannot
  # put a buffer before a held cell (RSZ-3006), and it moves no load.
  set held_insts {}
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  dict for {name flag} $open {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && ![dict exists $patch_cells [$inst getName]] && ![$inst isDoNotTouch] } {
        $inst setDoNotTouch 1
        lappend held_insts $inst
      }
    }
  }
  puts "ECO drive: [dict size $open] patch nets open, [llength $held_nets] nets and [llength $held_insts] cells held"

  estimate_parasitics -placement
  efc_patch_violations $block [dict keys $open] "before repair"
  efc_macro_buffers $block $open $patch_cells
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length 1000 -verbose

  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  set added {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      lappend added $inst
    }
  }
  puts "ECO drive: [llength $added] cells added by the repair"
  return $added
}

# An SRAM output that gains new loads gets one buffer at its pin for them.
# Left to repair_design, such a net became a ladder of ten buffers 68 um
# apart from the SRAM to each far lane (a trial on run r10's database):
# the resizer holds every segment to the SRAM pin's capacitance limit,
# 27.56 fF, which a wire reaches in about 68 um.
#
# A base cell's output that gains new loads farther than `reach_um` from
# it gets a buffer at its pin for those loads, as the SRAM outputs do: the
# repair holds the base's drivers at their size, and on run r26's base the
# second revision's inverter eco_093, placed by lane 2's write stage 320 um
# from its driver u_lane_ctrl[2].u_lane_ctrl/l2_write[0] (sdfrtp_1), passed
# the placement estimate but reached 130.9 fF against 115.4 fF and 1.685 ns
# of slew at ss_100C_1v60 once routed with twelve antenna diodes.
proc efc_macro_buffers { block open patch_cells { reach_um 250 } } {
  set count 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {name flag} $open {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [dict exists $patch_cells [[$iterm getInst] getName]] } {
        lappend loads $iterm
      }
    }
    if { $driver eq "" || [llength $loads] == 0 } {
      continue
    }
    set inst [$driver getInst]
    set box [$driver getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set macro [[$inst getMaster] isBlock]
    set cell sky130_fd_sc_hd__buf_8
    if { !$macro } {
      if { [dict exists $patch_cells [$inst getName]] } {
        continue
      }
      set far {}
      set longest 0
      foreach iterm $loads {
        set load [[$iterm getInst] getBBox]
        set distance [expr { abs(([$load xMin] + [$load xMax]) / 2.0 / $dbu - $x)
                             + abs(([$load yMin] + [$load yMax]) / 2.0 / $dbu - $y) }]
        if { $distance > $reach_um } {
          lappend far $iterm
          set longest [expr { max($longest, $distance) }]
        }
      }
      set loads $far
      set cell sky130_fd_sc_hd__buf_4
      if { [llength $loads] == 0 } {
        continue
      }
    }
    set pins {}
    foreach iterm $loads {
      lappend pins [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name eco_drive_$count -net_name eco_drive_net_$count
    puts [format "ECO drive: %s eco_drive_%d at (%.2f, %.2f) for %d new loads of %s/%s%s" [string range $cell 17 end] $count $x $y \
      [llength $pins] [[$driver getInst] getName] [[$driver getMTerm] getName] [expr { $macro ? "" : [format ", the farthest %.0f um away" $longest] }]]
    incr count
  }
  return $count
}

# Pins of the given nets over the slew or capacitance limit on the current
# parasitics, printed with their figures; returns the count.
proc efc_patch_violations { block net_names label } {
  set text ""
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set pins [dict create]
  foreach name $net_names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      dict set pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
    }
  }
  set count 0
  foreach line [split $text "\n"] {
    if { [string match "*(VIOLATED)*" $line] && [dict exists $pins [string map {\\ {}} [lindex $line 0]]] } {
      puts "ECO drive ($label): $line"
      incr count
    }
  }
  puts "ECO drive ($label): $count pins of the patch's nets over a limit"
  return $count
}
