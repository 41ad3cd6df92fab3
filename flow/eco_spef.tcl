# =============================================================================
# eco_spef.tcl : parasitics of the routed database for the ECO, per corner
# =============================================================================

# extract_parasitics drops the router's patches from the database, so it
# runs in a session of its own that writes only the SPEF files.
#
# Each corner of the flow is extracted with the kit's rules for its own
# process corner (the slow corner with the maximum rules, the fast corner
# with the minimum rules), and the contacts and vias carry the kit's
# resistance per cut, which the technology LEF leaves out. Until run r08
# one extraction with the platform's typical rules served every corner,
# and the ECO's setup slack at ss_100C_1v60 read about 0.12 ns better
# than sign-off's on the same database (run r08's record, section 3).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EFC_ECO_IN).odb 5_3_routed.sdc

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rules [dict create slow max fast min typical nom]
set cuts [dict create mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38]

set tech [ord::get_db_tech]
dict for {layer ohms} $cuts {
  [$tech findLayer $layer] setResistance $ohms
}

set index 0
foreach corner $::env(CORNERS) {
  if { ![dict exists $rules $corner] } {
    error "no extraction rules for corner $corner"
  }
  set file $rules_dir/rules.openrcx.sky130A.[dict get $rules $corner].calibre
  if { ![file exists $file] } {
    error "extraction rules $file are missing"
  }
  set spef $::env(RESULTS_DIR)/$::env(EFC_ECO_IN).$corner.spef
  file delete $spef
  define_process_corner -ext_model_index 0 X$index
  extract_parasitics -ext_model_file $file
  write_spef $spef
  if { ![file exists $spef] || [file size $spef] == 0 } {
    error "no parasitics written for corner $corner"
  }
  puts "ECO extraction: corner $corner with [file tail $file], [file size $spef] bytes"
  incr index
}
