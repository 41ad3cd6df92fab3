# =============================================================================
# pins.tcl : port placement by edge, and the pin order file
# =============================================================================

source $::env(EFC_SIZES)

set block [ord::get_db_block]
lassign $efc::core core_x0 core_y0 core_x1 core_y1

# =============================================================================
# Helpers
# =============================================================================

# Ports matching the patterns, in pattern order, bits ascending
proc efc_ports { block patterns } {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $ports $name] < 0 } {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list [regsub {\[\d+\]$} $name ""] $bit $name]
      }
    }
    foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $matched]] {
      lappend ports [lindex $entry 2]
    }
  }
  return $ports
}

# Places the ports evenly from start to stop along one edge, on the layer's
# tracks, and adds them to ::efc_pin_order
proc efc_place_edge { edge layer ports start stop { width_factor 2.0 } } {
  lassign $efc::die die_x0 die_y0 die_x1 die_y1
  set layer_obj [[ord::get_db_tech] findLayer $layer]
  set width  [expr { $width_factor * [$layer_obj getWidth] / 1000.0 }]
  set length [expr { max(1.0, 2.0 * [$layer_obj getArea] / $width) }]
  set pitch  [expr { [$layer_obj getPitch] / 1000.0 }]
  set offset [expr { $pitch / 2.0 }]
  set count  [llength $ports]
  set step   [expr { $count > 1 ? ($stop - $start) / ($count - 1) : 0.0 }]

  set order [expr { [info exists ::efc_edge_count($edge)] ? $::efc_edge_count($edge) : 0 }]
  set index 0
  foreach port $ports {
    set along [expr { $start + $index * $step }]
    set along [expr { $offset + round(($along - $offset) / $pitch) * $pitch }]
    set inset [expr { $length / 2.0 }]
    switch $edge {
      west  { set location [list $inset $along] }
      east  { set location [list [expr { $die_x1 - $inset }] $along] }
      south { set location [list $along $inset] }
      north { set location [list $along [expr { $die_y1 - $inset }]] }
    }
    set size [expr { $edge in {west east} ? [list $length $width] : [list $width $length] }]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary

    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    lappend ::efc_pin_order [list $edge $order $layer $x $y $port]
    incr order
    incr index
  }
  set ::efc_edge_count($edge) $order
}

set ::efc_pin_order {}
array unset ::efc_edge_count

# =============================================================================
# West edge: report streams, line 0 southmost
# =============================================================================

set stream_ports {}
for { set line 0 } { $line < 8 } { incr line } {
  set low [expr { 8 * $line }]
  for { set bit $low } { $bit < $low + 8 } { incr bit } {
    lappend stream_ports "rpt_tdata\\\[$bit\\\]"
  }
  lappend stream_ports "rpt_tvalid\\\[$line\\\]" "rpt_tlast\\\[$line\\\]" \
    "rpt_tready\\\[$line\\\]"

  # The DSP clock and its reset enter between lines 3 and 4, at the middle
  # of the FIFO write sides. The strobe goes with them towards round control.
  if { $line == 3 } {
    lappend stream_ports clk_dsp rst_dsp_n probe_strobe
  }
}
set stream_ports [efc_ports $block $stream_ports]

# In the central arrangement the edge is open only at the mouths of the
# channels and the north strip, so the ports are shared among those spans
# by length. They are drawn at the layer's own width, so that one may stand
# on every track.
set span_total 0.0
foreach span $efc::west_pins {
  set span_total [expr { $span_total + [lindex $span 1] - [lindex $span 0] }]
}
set placed 0
set covered 0.0
foreach span $efc::west_pins {
  lassign $span start stop
  set covered [expr { $covered + $stop - $start }]
  set share [expr { round([llength $stream_ports] * $covered / $span_total) - $placed }]
  set ports [lrange $stream_ports $placed [expr { $placed + $share - 1 }]]
  efc_place_edge west met3 $ports $start $stop 1.0
  incr placed $share
}

# =============================================================================
# North edge: register port over the band
# =============================================================================

set axi_ports [efc_ports $block {
  s_axil_awaddr* s_axil_awvalid s_axil_awready
  s_axil_wdata* s_axil_wvalid s_axil_wready
  s_axil_bresp* s_axil_bvalid s_axil_bready
  s_axil_araddr* s_axil_arvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid s_axil_rready
  irq_round_done rst_axi_n
}]
lassign $efc::north_pins north_start north_stop
efc_place_edge north met2 $axi_ports $north_start $north_stop

# =============================================================================
# South-west corner: core and register clocks, core reset
# =============================================================================

efc_place_edge south met2 [efc_ports $block {clk_core clk_axi rst_core_n}] 20.0 40.0

# =============================================================================
# South edge: scan, each chain's input beside its output
# =============================================================================

set scan_ports [efc_ports $block {scan_en scan_mode}]
foreach port [efc_ports $block {scan_in*}] {
  lappend scan_ports $port [string map {scan_in scan_out} $port]
}
lassign $efc::south_pins south_start south_stop
efc_place_edge south met2 $scan_ports $south_start $south_stop

# =============================================================================
# Checks and hand-off
# =============================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 501 "Ports without a place in pins.tcl: $unplaced"
}

set order_file [open $::env(RESULTS_DIR)/gianyar_efc_pins.txt w]
puts $order_file [format "%-6s %5s %-5s %10s %10s  %s" edge order layer x_um y_um port]
foreach entry $::efc_pin_order {
  lassign $entry edge order layer x y port
  puts $order_file [format "%-6s %5d %-5s %10.3f %10.3f  %s" $edge $order $layer $x $y $port]
}
close $order_file
puts "Pin order written to $::env(RESULTS_DIR)/gianyar_efc_pins.txt"
