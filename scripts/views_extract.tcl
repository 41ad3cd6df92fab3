# =============================================================================
# views_extract.tcl : parasitics of the final layout, one SPEF per corner
# =============================================================================

set design  $::env(HANDOFF_DESIGN)
set stem    $::env(HANDOFF_OUT)/$design
set corners $::env(HANDOFF_CORNERS)
set rules   $::env(HANDOFF_RCX)

read_db $::env(HANDOFF_ODB)

# Each corner is extracted with the kit's rules for its process corner
# (maximum at the slow corner, nominal at the typical one, minimum at the
# fast one). The technology LEF gives contacts and vias no resistance, so
# the kit's figure per cut is set first.
set process [dict create ss max tt nom ff min]
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set index 0
foreach corner $corners {
  set tag [dict get $process [string range $corner 0 1]]
  set file [lsearch -inline -glob $rules "*.$tag.calibre"]
  if {$file eq "" || ![file exists $file]} {
    error "no extraction rules ($tag) for corner $corner among: $rules"
  }
  set spef ${stem}_$corner.spef
  file delete $spef
  define_process_corner -ext_model_index 0 X$index
  extract_parasitics -ext_model_file $file
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics extracted for $corner, the database may not be routed"
  }
  puts "Extracted $corner with [file tail $file]"
  incr index
}
