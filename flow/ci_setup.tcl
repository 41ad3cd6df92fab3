# =============================================================================
# ci_setup.tcl : unconstrained endpoints in a check_setup report
# =============================================================================

# OpenSTA writes "There is 1 unconstrained endpoint." for one and "There are
# N unconstrained endpoints." for more, so both forms are matched.
proc efc_unconstrained_messages { setup_text } {
  set messages {}
  foreach line [split $setup_text "\n"] {
    if { [regexp {^Warning: (There (is|are) \d+ unconstrained endpoints?\..*)} $line -> message] } {
      lappend messages $message
    }
  }
  return $messages
}
