# =============================================================================
# scan_replace.tcl : swap every flip-flop for its scan twin
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan twin of each flip-flop family
set scan_twins {
  dfxtp  sdfxtp
  dfxbp  sdfxbp
  dfrtp  sdfrtp
  dfrtn  sdfrtn
  dfrbp  sdfrbp
  dfstp  sdfstp
  dfsbp  sdfsbp
  dfbbp  sdfbbp
  dfbbn  sdfbbn
  edfxtp sedfxtp
  edfxbp sedfxbp
}

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan_replace: the scan_en port has no net"
}

# Swap
# The twins have SCD and SCE beside the pins of the plain cell, which
# dbInst::swapMaster refuses. Each flop is therefore rebuilt under its own
# name, with its connections copied pin by pin.
set replaced [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} $master_name -> family size]} {
    continue
  }
  if {![dict exists $scan_twins $family]} {
    continue
  }
  set twin_name sky130_fd_sc_hd__[dict get $scan_twins $family]_$size
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_replace: [$inst getName] ($master_name) has no scan twin $twin_name"
  }

  set name       [$inst getName]
  set module     [$inst getModule]
  set status     [$inst getPlacementStatus]
  set location   [$inst getLocation]
  set orient     [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_inst setPlacementStatus $status
  }

  dict incr replaced "$master_name -> $twin_name"
}

# Report
set total 0
dict for {swap count} $replaced {
  puts [format "scan_replace: %6d  %s" $count $swap]
  incr total $count
}
puts "scan_replace: $total flip-flops replaced"
if {$total == 0} {
  error "scan_replace: no flip-flop found to replace"
}
