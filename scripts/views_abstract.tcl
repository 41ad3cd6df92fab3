# =============================================================================
# views_abstract.tcl : abstract LEF and netlist of the final layout
# =============================================================================

set design $::env(HANDOFF_DESIGN)
set stem   $::env(HANDOFF_OUT)/$design

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# =============================================================================
# Grid pins
# =============================================================================

# The grid's own pins are on met5 only. Its met4 and met5 straps are all
# made pins of their nets here, so that a parent can connect on either
# layer. The database is not written back.
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue

  set existing {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
      set layer [$box getTechLayer]
      set key [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[lindex $key 0] ni {met4 met5} || $key in $existing} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}[lrange $key 1 end]
      $bpin setPlacementStatus FIRM
      lappend existing $key
      incr added
    }
  }
}
puts "Grid straps added as pins: $added"

write_abstract_lef -bloat_occupied_layers $stem.lef

# =============================================================================
# Netlist
# =============================================================================

# Fill, tap and decap cells have supply pins only and no Liberty view.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "Left out of the netlist: [lsort $physical]"

write_verilog -remove_cells $physical $stem.v
