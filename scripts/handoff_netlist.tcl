source flow/kit.tcl
set build $::env(FLOW_BUILD)
read_db $build/final.odb
set block [ord::get_db_block]

# fill, decap, tap and antenna cells, by their class in the LEF
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} { incr removed }
}
puts [format "netlist: %d of %d instances are physical cells (%s)" $removed [llength [$block getInsts]] [join [lsort $physical] {, }]]
write_verilog -remove_cells $physical $::env(HANDOFF_OUT)
