# =============================================================================
# test_clock_domains.tcl : the clock tree step's clock check finds a moved pin
# =============================================================================
#
# On a placed database: the clock names of every clock pin, read twice with
# nothing changed, must agree; then one clk_dsp register's clock pin is
# moved onto the clk_core port net, and the check must report exactly that
# pin. Run by tests/test_clock_domains.sh.
source [file join [file dirname [info script]] .. flow clock_domains.tcl]
read_db $::env(TEST_ODB)
set block [ord::get_db_block]
set before [efc_clock_names $block]
set changes [efc_clock_name_changes $before [efc_clock_names $block]]
if { [llength $changes] != 0 } {
  puts "FAIL clock domains: [llength $changes] changes with nothing moved"
  exit 1
}
set counts [dict create]
dict for {pin name} $before {
  dict incr counts [lindex $name 0]
}
puts "clock pins by source: $counts"
foreach clock {clk_core clk_dsp clk_axi} {
  if { ![dict exists $counts $clock] } {
    puts "FAIL clock domains: no clock pin found on $clock"
    exit 1
  }
}
set victim ""
dict for {pin name} $before {
  if { $name eq "clk_dsp" } {
    set victim $pin
    break
  }
}
if { $victim eq "" } {
  puts "FAIL clock domains: no ungated clk_dsp register"
  exit 1
}
set inst [$block findInst [file dirname $victim]]
set iterm [$inst findITerm [file tail $victim]]
$iterm disconnect
$iterm connect [$block findNet clk_core]
set changes [efc_clock_name_changes $before [efc_clock_names $block]]
puts "planted: $victim moved to clk_core"
foreach line $changes {
  puts "  found: $line"
}
if { [llength $changes] != 1
     || ![string equal -length [string length "$victim:"] "$victim:" [lindex $changes 0]] } {
  puts "FAIL clock domains: the planted move was not found alone"
  exit 1
}
puts "PASS clock domains: [dict size $before] clock pins agree, the planted move is found"
exit 0
