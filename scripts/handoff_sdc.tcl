source flow/kit.tcl
set level $::env(FLOW_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set build $::env(FLOW_BUILD)
set result $::env(HANDOFF_OUT)
file delete -force $result

set blocks {}
if {$level eq "rcw_top"} {
  set part_build $::env(FLOW_PART_BUILD)
  set blocks [list [dict create lef $part_build/rcw_part.lef $corner $part_build/rcw_part_$corner.lib]]
}
read_views $blocks [list $corner]
read_db $build/final.odb
read_spef $::env(HANDOFF_SPEF)

# The port delays refer to the register nearest the mean clock arrival of this corner, so the SDC is read on the
# built tree with the corner's parasitics, as the sign-off command reads it.
set ::env(SIGNOFF_ROLE) $corner
set clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 $result.next
file rename -force $result.next $result
