set level $::env(CHECK_LEVEL)
set sdc $::env(CHECK_SDC)
set reference $::env(CHECK_REFERENCE)

foreach library $::env(CHECK_LIBERTY) { read_liberty $library }
read_verilog $::env(CHECK_NETLIST)
link_design $level
read_spef $::env(CHECK_SPEF)

# the mode's own SDC on the built tree, through the sign-off helper
if {$::env(CHECK_ROLE) eq "reference"} {
  set ::env(SIGNOFF_ROLE) $::env(CHECK_CORNER)
  set clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set file [open $reference.next w]
  puts $file [format "setup %.6f hold %.6f" [sta::worst_slack -max] [sta::worst_slack -min]]
  close $file
  file rename -force $reference.next $reference
  exit 0
}

# the written SDC alone, which must time the layout exactly as the mode's own SDC did
set result $::env(CHECK_OUT)
file delete -force $result
puts "sdc: begin"
read_sdc $sdc
puts "sdc: end"

set file [open $reference]
set expected [gets $file]
close $file
if {![regexp {^setup (\S+) hold (\S+)$} $expected -> expected_setup expected_hold]} {
  error "no slack in $reference"
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
# The helper can pick another register near the mean clock arrival in this timer than the one that the written SDC
# names (seen at the top's clk_core, where it moved the worst setup slack by 0.4 ps), so 2 ps are allowed.
set verdict PASS
if {abs($setup - $expected_setup) > 0.002 || abs($hold - $expected_hold) > 0.002} { set verdict FAIL }
set line [format "%s %s: %d clocks, setup %.4f (%.4f), hold %.4f (%.4f) %s" $level [file tail $sdc] \
  [llength [all_clocks]] $setup $expected_setup $hold $expected_hold $verdict]
puts $line
if {$verdict ne "PASS"} { exit 1 }
set file [open $result w]
puts $file $line
close $file
