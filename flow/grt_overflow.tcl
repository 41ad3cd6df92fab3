# =============================================================================
# grt_overflow.tcl : overflow limit on each global route
# =============================================================================

# Total overflow from the last congestion table in a route's output. A
# route whose table is missing counts as failed.
proc efc_route_overflow { output label limit } {
  set totals [regexp -all -inline -line \
    {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $output]
  if { [llength $totals] == 0 } {
    error "Global route, $label: no congestion table in the router's output"
  }
  set overflow [lindex $totals end]
  puts "Global route, $label: $overflow tracks of overflow (limit $limit)"
  if { $overflow > $limit } {
    error "Global route, $label: $overflow tracks of overflow, over the limit of $limit"
  }
  return $overflow
}

# The route itself, with congestion allowed and its output kept
proc efc_global_route { label args } {
  utl::teeStringBegin
  set failed [catch { global_route {*}$args -allow_congestion -verbose } message]
  set output [utl::teeStringEnd]
  if { $failed } {
    error "Global route, $label: $message"
  }
  return [efc_route_overflow $output $label $::env(EFC_GRT_OVERFLOW_LIMIT)]
}
