set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $platform/lef/$sram.lef

set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C}
}

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
# decap cells first, for the Activ density that the rows need (doc/physical.rst, section Fill)
set fillers {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

set_thread_count $::env(THREADS)

# the router's own options, as procedures that the layout scripts call by name
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }

# block views, read once for every stage
proc read_views {{blocks {}} {corners {slow fast}}} {
  global tech_lef cell_lef sram_lef corner_libs platform
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach block $blocks { read_lef [dict get $block lef] }

  define_corners {*}$corners
  foreach corner $corners {
    set names [dict get $corner_libs $corner]
    foreach name $names { read_liberty -corner $corner $platform/lib/$name.lib }
    foreach block $blocks { read_liberty -corner $corner [dict get $block $corner] }
  }
}

# wire values and extraction rules
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
}

proc open_stage {database sdc {blocks {}}} {
  global dont_use
  read_views $blocks
  read_db $database
  read_sdc $sdc
  set_wire_values
  set_dont_use $dont_use
}

proc save_stage {prefix} {
  write_db $prefix.odb
  write_def $prefix.def
  write_verilog $prefix.v
}

# tracks on the cells' grid, 0.48 across and 0.42 along the rows
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# worst setup and hold of each corner
proc report_corners {} {
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    foreach {check delay} {setup max hold min} {
      with_output_to_variable text { report_checks -path_delay $delay -scenes $corner -format slack_only }
      set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
      set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
      puts [format "timing: %s %s worst slack %.3f" $corner $check $worst]
    }
  }
}

# hold repair against a margin
# The repair pads ends that meet its margin narrowly for coupling and variation as well, which no sign-off check
# asks for (about 300 to 800 cells at the top's ECO, 120 at the partition's). So the margin goes into the clocks'
# hold uncertainty for the repair, the constraints' own uncertainty plus the margin, and the repair aims just under
# zero, where it pads nothing beyond that.
proc repair_hold {margin args} {
  global design
  set file [open constraints/$design.sdc]
  set text [read $file]
  close $file
  if {![regexp {set_clock_uncertainty -hold ([0-9.]+)} $text -> base]} {
    error "repair_hold: no hold uncertainty in constraints/$design.sdc"
  }
  set clocks [all_clocks]
  set_clock_uncertainty -hold [expr {$base + $margin}] $clocks
  repair_timing -hold -hold_margin -0.001 {*}$args
  set_clock_uncertainty -hold $base $clocks
}

# gcells over their adjusted capacity in a congestion report of global_route: {x0 y0 x1 y1 congestion} in dbu
proc read_congestion {path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $path]
  set cells {}
  set congestion ""
  while {[gets $file line] >= 0} {
    if {[regexp {congestion:([0-9]+)} $line -> value]} { set congestion $value }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      if {$congestion eq ""} { error "read_congestion: a box without congestion in $path" }
      lappend cells [list {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] $congestion]
      set congestion ""
    }
  }
  close $file
  return $cells
}

# congestion of the gcells whose centres lie within a distance (dbu) of a point
proc congestion_near {cells x y distance} {
  set sum 0
  foreach cell $cells {
    lassign $cell x0 y0 x1 y1 value
    if {abs(($x0 + $x1) / 2 - $x) <= $distance && abs(($y0 + $y1) / 2 - $y) <= $distance} { incr sum $value }
  }
  return $sum
}

# TopMetal1 and TopMetal2 over a partition (flow/partition_straps.txt): kind (pins, top, fill) -> layer,
# direction, first, step and width in um, in the partition's own frame, and for the fill its inset from the outline
proc read_partition_straps {path} {
  set straps {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    set fields [expr {[lindex $line 0] eq "fill" ? 7 : 6}]
    if {[llength $line] != $fields || [lindex $line 0] ni {pins top fill} || [lindex $line 2] ni {vertical horizontal}} {
      error "straps: can't read the line '$line' of $path"
    }
    lassign $line kind layer direction first step width inset
    if {[dict exists $straps $kind]} { error "straps: $path gives $kind twice" }
    dict set straps $kind [dict create layer $layer direction $direction first $first step $step width $width]
    if {$kind eq "fill"} { dict set straps $kind inset $inset }
  }
  close $handle
  foreach kind {pins top fill} {
    if {![dict exists $straps $kind]} { error "straps: $path gives no $kind" }
  }
  return $straps
}

# each shape of one kind over a partition instance: its centre, and its rectangle clipped to the instance (dbu)
proc partition_straps {inst spec dbu} {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} { error "straps: [$inst getName] is placed $orient" }
  set vertical [expr {[dict get $spec direction] eq "vertical"}]
  set first [expr {round([dict get $spec first] * $dbu)}]
  set step [expr {round([dict get $spec step] * $dbu)}]
  set half [expr {round([dict get $spec width] * $dbu) / 2}]
  set low [expr {$vertical ? [$box xMin] : [$box yMin]}]
  set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
  set mirrored [expr {$vertical ? $orient in {MY R180} : $orient in {MX R180}}]
  set straps {}
  for {set centre $first} {$centre - $half < $high - $low} {incr centre $step} {
    set a [expr {max(0, $centre - $half)}]
    set b [expr {min($high - $low, $centre + $half)}]
    if {$b <= $a} continue
    if {$mirrored} {
      lassign [list [expr {$high - $centre}] [expr {$high - $b}] [expr {$high - $a}]] middle from to
    } else {
      lassign [list [expr {$low + $centre}] [expr {$low + $a}] [expr {$low + $b}]] middle from to
    }
    if {$vertical} {
      lappend straps [list $middle [list $from [$box yMin] $to [$box yMax]]]
    } else {
      lappend straps [list $middle [list [$box xMin] $from [$box xMax] $to]]
    }
  }
  return $straps
}

# Beside a supply wire wider than the limit, the deck asks for more space than the router knows over long runs, so
# each such wire gets routing blockages of the difference along both long sides, for as long as routing lasts (the
# route stage and the ECO's routes): the level's own supply wires, and at the top the partitions' TopMetal1 supply
# straps (flow/partition_straps.txt), which the sign-off extraction also sees beside the top's routes over them.
# The partitions' abstracts already hold the space beside their TopMetal2 fill. Returns the blockages.
proc wide_supply_blockages {block wide_spacing} {
  set blockages {}
  set sides_of {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        lappend sides_of [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set part_pins [dict get [read_partition_straps flow/partition_straps.txt] pins]
  set pin_layer [[ord::get_db_tech] findLayer [dict get $part_pins layer]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rcw_part"} continue
    foreach strap [partition_straps $inst $part_pins [$block getDbUnitsPerMicron]] {
      lappend sides_of [list $pin_layer {*}[lindex $strap 1]]
    }
  }
  foreach shape $sides_of {
    lassign $shape layer x0 y0 x1 y1
    if {![dict exists $wide_spacing [$layer getName]]} continue
    lassign [dict get $wide_spacing [$layer getName]] wide space
    if {min($x1 - $x0, $y1 - $y0) <= round($wide * 1e3)} continue
    set margin [expr {round($space * 1e3) - [$layer getSpacing]}]
    if {$x1 - $x0 >= $y1 - $y0} {
      set sides [list [list $x0 $y1 $x1 [expr {$y1 + $margin}]] [list $x0 [expr {$y0 - $margin}] $x1 $y0]]
    } else {
      set sides [list [list $x1 $y0 [expr {$x1 + $margin}] $y1] [list [expr {$x0 - $margin}] $y0 $x0 $y1]]
    }
    foreach side $sides {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$side]
    }
  }
  return $blockages
}
