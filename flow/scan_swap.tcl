source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/$::env(FLOW_FROM).odb constraints/$design.sdc $partition_views

# every flop becomes its scan twin under the same name
# The chains are stitched by location after the first placement. Until then each flop shifts its own output,
# which keeps the data path as synthesized while test_scan_en is low.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm test_scan_en] getNet]
set twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
  if {![dict exists $pins Q]} {
    set net [odb::dbNet_create $block ${name}_q]
    [$scan findITerm Q] connect $net
    dict set pins Q $net
  }
  [$scan findITerm SCD] connect [dict get $pins Q]
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops replaced"

set left [llength [lmap inst [$block getInsts] {
  expr {[dict exists $twins [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
if {$left} { error "$left flops have no scan twin" }

save_stage $build/$::env(FLOW_TO)
