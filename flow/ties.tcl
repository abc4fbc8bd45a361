# Constants: a tie cell beside each compact cluster of at most eight loads, and no buffer tree on a constant.
# Synthesis gives each level one tie cell of each polarity, and a repair that meets the fanout limit of 8 on such
# a net builds a tree of buffers from it (1,389 of them at the top of release 1.1), or spreads ties that a merge
# leaves at a few loads each. Here every tie net is cut by recursive halving of its loads, across the longer side
# of their spread, into the fewest clusters of eight or fewer, and each cluster gets its own tie cell at its
# centre. Nets with a port stay as they are. The repairs after this keep the ties (keep_tie_cells, a hook that
# holds the router's own option).
set tie_fanout 8

proc tie_clusters {loads count} {
  if {$count <= 1} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set lower [expr {$count / 2}]
  set cut [expr {round([llength $loads] * double($lower) / $count)}]
  concat [tie_clusters [lrange $sorted 0 $cut-1] $lower] \
    [tie_clusters [lrange $sorted $cut end] [expr {$count - $lower}]]
}

proc tie_constants {fanout {ties {}}} {
  set block [ord::get_db_block]
  if {![llength $ties]} {
    foreach inst [$block getInsts] {
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { lappend ties $inst }
    }
  }
  set made 0
  set removed 0
  set loads_total 0
  foreach tie $ties {
    set output ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![$inst isPlaced]} { error "ties: [$inst getName] is not placed" }
      set box [$inst getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $loads]} continue
    # a tie cell that already serves one cluster stays
    if {[llength $loads] <= $fanout && [string match tie_* [$tie getName]]} continue
    incr loads_total [llength $loads]
    set master [$tie getMaster]
    set pin [[$output getMTerm] getName]
    set count [expr {([llength $loads] + $fanout - 1) / $fanout}]
    foreach cluster [tie_clusters $loads $count] {
      set x 0
      set y 0
      foreach load $cluster {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set name tie_[incr made]
      while {[$block findInst $name] ne "NULL"} { set name tie_[incr made] }
      set cell [odb::dbInst_create $block $master $name]
      set cluster_net [odb::dbNet_create $block ${name}_net]
      [$cell findITerm $pin] connect $cluster_net
      $cell setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
      $cell setPlacementStatus PLACED
      foreach load $cluster {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $cluster_net
      }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
  puts "ties: $loads_total constant loads on $removed tie nets, now $made tie cells of at most $fanout loads"
  return $made
}

# tie_clusters 0 leaves the constants to the repairs, as up to release 1.1 (trials T28 and T29)
if {![info exists tie_clusters] || $tie_clusters} {
  tie_constants $tie_fanout
  keep_tie_cells
}
