source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/5_global.odb constraints/$design.sdc $partition_views
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]
}

# clock domain of a flop: the input port that its clock comes from, through buffers and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[[$iterm getMTerm] getName] in {A CLK} && [$iterm isInputSignal]} { set next [$iterm getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

# flops by clock domain, each as {instance x y branch}, where the branch is the net at its clock pin: the output
# of its clock gate, or the clock's own net for flops without a gate
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_source $clock_net]
  if {$clock eq ""} { error "scan: no clock port found for [$inst getName]" }
  dict lappend domains $clock [list $inst {*}[center_of [$inst getBBox]] [$clock_net getName]]
}
dict for {clock flops} $domains {
  if {![dict exists $scan_chains $clock]} { error "scan: [llength $flops] flops on $clock, which has no chains" }
}

# chains of equal length by recursive cuts across the flops, each cut on one of the given axes
proc split_flops {flops count axes} {
  if {$count == 1} { return [list $flops] }
  set axis [lindex $axes 0]
  if {[llength $axes] > 1} {
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? "x" : "y"}]
  }
  set sorted [lsort -real -index [expr {$axis eq "x" ? 1 : 2}] $flops]
  set lower [expr {$count / 2}]
  set cut [expr {round([llength $flops] * double($lower) / $count)}]
  concat [split_flops [lrange $sorted 0 $cut-1] $lower $axes] \
    [split_flops [lrange $sorted $cut end] [expr {$count - $lower}] $axes]
}

# compact clusters: the flops halved across the longer side of their spread until a part holds eight flops or
# fewer and spans no more than the given width (um) on either side
proc bisect_flops {flops span} {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $flops] <= 8 && max($width, $height) <= $span} { return [list $flops] }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $flops]
  set cut [expr {[llength $sorted] / 2}]
  concat [bisect_flops [lrange $sorted 0 $cut-1] $span] [bisect_flops [lrange $sorted $cut end] $span]
}

# nearest neighbour through a list of flops from a point; returns the order and the last point
proc nearest_path {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    lassign $flop inst x y
    set flops [lreplace $flops $best $best]
  }
  list $order $x $y
}

# A shift path between two clock branches (the trees behind two clock gates, or a gate's tree and the free one)
# keeps the 5% derates on the clock paths below the point where the branches part, since only the common path is
# credited back, and routing changes the branches' balance. In release 1.1 nearly every shift path in the
# response buffer crossed between its entries' gates, and the hold repair padded about 3,000 of them. So the
# flops of each branch are cut into compact clusters of up to eight, the size of the tree's leaves, within
# scan_cluster_span, and the chain takes one cluster whole before it moves to the nearest next one. Where a
# branch's flops lie close together, the chain crosses between branches at most once in eight flops; where they
# are scattered it crosses more, and wires stay short.
proc order_chain {flops x y} {
  set branches {}
  foreach flop $flops { dict lappend branches [lindex $flop 3] $flop }
  set clusters {}
  dict for {branch members} $branches {
    lappend clusters {*}[bisect_flops $members $::scan_cluster_span]
  }
  set order {}
  while {[llength $clusters]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach cluster $clusters {
      foreach flop $cluster {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    lassign [nearest_path [lindex $clusters $best] $x $y] path x y
    lappend order {*}$path
    set clusters [lreplace $clusters $best $best]
  }
  return $order
}

proc port_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  center_of [$bterm getBBox]
}

# the chain's output port keeps the buffer that drove it from the tie cell, or gets one beside the last flop
proc drive_port {name net x y} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $name] getNet]
  set driver [driver_of $port_net]
  if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    return $old
  }
  if {$driver ne ""} { $driver disconnect }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] [string map {[ _ ] {}} $name]_buffer]
  $buffer setLocation [expr {round($x * 1e3)}] [expr {round($y * 1e3)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  return ""
}

# cells left with nothing to drive once the ties are taken off the chain outputs
proc sweep {net} {
  if {$net eq "" || $net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} return
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "" : [$input getNet]}]
    odb::dbInst_destroy $inst
    sweep $upstream
  }
  odb::dbNet_destroy $net
}

set swept {}
dict for {clock flops} $domains {
  lassign [dict get $scan_chains $clock] first last
  set count [expr {$last - $first + 1}]
  set chains [split_flops $flops $count $scan_cut]

  # chains go to the ports in the order in which these lie along their edge
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports [list $bit {*}[port_place test_scan_in\[$bit\]]]
  }
  set xs [lmap port $ports { lindex $port 1 }]
  set ys [lmap port $ports { lindex $port 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ports [lsort -real -index $axis $ports]
  set centers {}
  set index 0
  foreach chain $chains {
    set sum 0.0
    foreach flop $chain { set sum [expr {$sum + [lindex $flop $axis]}] }
    lappend centers [list $index [expr {$sum / [llength $chain]}]]
    incr index
  }
  set centers [lsort -real -index 1 $centers]

  foreach port $ports center $centers {
    lassign $port bit x y
    set chain [order_chain [lindex $chains [lindex $center 0]] $x $y]

    # A synchronizer's first stage must not drive the chain output, so a later flop takes its place at the end.
    set tail [expr {[llength $chain] - 1}]
    while {$tail > 0 && [string match $sync_first_stage [[lindex $chain $tail 0] getName]]} { incr tail -1 }
    if {$tail != [llength $chain] - 1} {
      set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
    }

    set net [[$block findBTerm test_scan_in\[$bit\]] getNet]
    set length 0.0
    lassign [port_place test_scan_in\[$bit\]] last_x last_y
    foreach flop $chain {
      lassign $flop inst x y
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set net [[$inst findITerm Q] getNet]
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
      set last_x $x
      set last_y $y
    }
    lassign [port_place test_scan_out\[$bit\]] x y
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    lappend swept [drive_port test_scan_out\[$bit\] $net $last_x $last_y]
    set crossings 0
    foreach previous [lrange $chain 0 end-1] flop [lrange $chain 1 end] {
      if {[lindex $previous 3] ne [lindex $flop 3]} { incr crossings }
    }
    puts [format "scan: chain %d on %s, %d flops, %.0f um, %d crossings between clock branches, ends on %s" $bit \
      $clock [llength $chain] $length $crossings [[lindex $chain end 0] getName]]
  }
}
foreach net [lsort -unique $swept] { sweep $net }

save_stage $build/5_stitch
