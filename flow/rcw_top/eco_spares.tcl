# Nets are found from the registers that they serve, not by the netlist's generated names, and a step stops
# where the base is not built as the mapping expects, so that a base with other gates is never patched wrongly.
source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)
set base $::env(FLOW_BASE)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach view $partition_views { read_lef [dict get $view lef] }
read_def $base/final.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]
# the libraries' fanout limit, which holds for ties, resets and clock leaves alike
set fanout_limit 8

proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is open" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc expect {inst master} {
  set actual [[$inst getMaster] getName]
  if {$actual ne $master} { error "eco: [$inst getName] is $actual, the mapping expects $master" }
  return $inst
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc is_tie {net} {
  string match sg13g2_tie* [[[driver $net] getMaster] getName]
}

# the unused spare of a kind that lies nearest to the farthest of the cells it joins: every input still on a
# tie cell and the output open
set used {}
proc spare {kind near} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match "spare_*_$kind" [$inst getName]] || [lsearch $::used [$inst getName]] >= 0} continue
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![is_tie $net])} { set free 0 }
      if {[$iterm isOutputSignal] && $net ne "NULL"} { set free 0 }
    }
    if {!$free} continue
    set far [tcl::mathfunc::max {*}[lmap other $near { distance $inst $other }]]
    if {$best eq "" || $far < $best_far} { set best $inst; set best_far $far }
  }
  if {$best eq "" || $best_far > $::spare_reach} { error "eco: no free $kind within $::spare_reach um of [lmap other $near { $other getName }]" }
  lappend ::used [$best getName]
  puts [format "eco: %s, at most %.1f um from %s" [$best getName] $best_far [lmap other $near { $other getName }]]
  return $best
}

# nearest tie cell of a kind with room for one more load
proc tie {master near} {
  set best ""
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set net [driven_net $inst]
    if {$net eq "NULL" || [loads $net] >= $::fanout_limit} continue
    set far [distance $inst $near]
    if {$best eq "" || $far < $best_far} { set best $net; set best_far $far }
  }
  puts [format "eco: tie net %s for %s, %.1f um away" [$best getName] [$near getName] $best_far]
  return $best
}

set touched {}
set added {}
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  dict lappend ::added [$net getName] $inst
  puts "eco: [$inst getName]/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
}

proc output {inst name} {
  set net [odb::dbNet_create $::block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  dict set ::touched $name 1
  dict lappend ::added $name $inst
  return $net
}

# nets of the base design
set quiet_register [cell {u_input_port.quiet$_DFFE_PP1P_}]
set sof_register [cell {u_input_port.error_sof$_DFF_PP0_}]
set sof_term [expect [driver [pin_net [expect [driver [pin_net $sof_register D]] sg13g2_inv_1] A]] sg13g2_a22oi_1]
# the register holds quiet inverted, since the kit's scan flip-flop has a reset and no set
set not_quiet [pin_net $quiet_register Q]
if {[pin_net $sof_term A2] ne $not_quiet} { error "eco: error_sof is not built from the quiet register as expected" }
set stray [pin_net $sof_term A1]

set framing_register [cell {u_reg_file.framing\[0\]$_DFF_PP0_}]
set framing_keep [expect [driver [pin_net [expect [driver [pin_net $framing_register D]] sg13g2_a21o_1] A1]] sg13g2_nand2_1]
if {[pin_net $framing_keep B] ne [pin_net [cell {u_reg_port.hold_wdata\[0\]$_DFFE_PP_}] Q]} {
  error "eco: the clear of FRAMING bit 0 does not take write data bit 0"
}
set framing_clear [pin_net $framing_keep A]
set framing_select [pin_net [expect [driver $framing_clear] sg13g2_nor2b_1] B_N]
set write_data [pin_net [cell {u_reg_port.hold_wdata\[3\]$_DFFE_PP_}] Q]

# the read data registers' terms: bit 3 for FRAMING, bits 8 and 9 for the ID's revision
set read_register(3) [cell {u_reg_file.access_rdata\[3\]$_DFFE_PP_}]
set read_register(8) [cell {u_reg_file.access_rdata\[8\]$_DFFE_PP_}]
set read_register(9) [cell {u_reg_file.access_rdata\[9\]$_DFFE_PP_}]
set read_mux(3) [expect [driver [pin_net [expect [driver [pin_net $read_register(3) D]] sg13g2_o21ai_1] A2]] sg13g2_a221oi_1]
set read_mux(8) [expect [driver [pin_net [expect [driver [pin_net $read_register(8) D]] sg13g2_o21ai_1] A2]] sg13g2_a221oi_1]
set id_term [expect [driver [pin_net $read_mux(8) C1]] sg13g2_nand2_1]
set not_id [pin_net $id_term B]
expect [driver $not_id] sg13g2_inv_1
set read_mux(9) [expect [driver [pin_net [expect [driver [pin_net $read_register(9) D]] sg13g2_inv_1] A]] sg13g2_a22oi_1]

# clock, reset and scan of the new register: the ungated leaf of FRAMING bit 0, a reset leaf of the register
# file with room, and a place in FRAMING's scan chain right after bit 0
set clock_leaf [pin_net $framing_register CLK]
if {[loads $clock_leaf] >= $fanout_limit} { error "eco: clock leaf [$clock_leaf getName] is full" }
set scan_next ""
foreach iterm [[pin_net $framing_register Q] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} { set scan_next [$iterm getInst] }
}
if {$scan_next eq ""} { error "eco: FRAMING bit 0 ends its scan chain" }
set scan_enable [pin_net $scan_next SCE]
if {[loads $scan_enable] >= $fanout_limit} { error "eco: scan enable [$scan_enable getName] is full" }

# error_lost = stray & quiet, next to the input port's quiet register
set lost_gate [spare mux2_2 [list $quiet_register $sof_term]]
set error_lost [output $lost_gate eco_error_lost]
rewire $lost_gate S $not_quiet
rewire $lost_gate A0 $stray

# the sticky bit next to the read data register of bit 3:
# lost <= error_lost | (lost & !(framing_clear & write_data[3]))
set lost_register [spare sdfrbpq_1 $read_register(3)]
set lost [output $lost_register eco_framing_lost]
set keep_gate [spare nand2_2 $lost_register]
set next_gate [spare a21oi_2 $lost_register]
set next_inverter [spare inv_2 $lost_register]
set keep [output $keep_gate eco_lost_keep]
set next_n [output $next_gate eco_lost_next_n]
set next [output $next_inverter eco_lost_next]
rewire $keep_gate A $framing_clear
rewire $keep_gate B $write_data
rewire $next_gate A1 $lost
rewire $next_gate A2 $keep
rewire $next_gate B1 $error_lost
rewire $next_inverter A $next_n
rewire $lost_register D $next

set reset ""
foreach inst [$block getInsts] {
  if {![string match {u_reg_file.*} [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"} continue
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || [is_tie $net] || [loads $net] >= $fanout_limit} continue
  set far [distance [driver $net] $lost_register]
  if {$reset eq "" || $far < $reset_far} { set reset $net; set reset_far $far }
}
rewire $lost_register RESET_B $reset
rewire $lost_register CLK $clock_leaf
rewire $lost_register SCE $scan_enable
rewire $lost_register SCD [pin_net $framing_register Q]
rewire $scan_next SCD $lost

# the chain's new length, from its scan input port to its scan output port, through the buffers beside them
proc chain_port {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  return ""
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
}

proc scan_before {net} {
  while {[chain_port $net] eq ""} {
    set inst [driver $net]
    if {[$inst findITerm SCD] ne "NULL"} { return [list flop $inst] }
    set net [first_input $inst]
  }
  return [list port [chain_port $net]]
}

proc scan_after {net {depth 0}} {
  if {[chain_port $net] ne ""} { return [list port [chain_port $net]] }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
  }
  if {$depth < 4} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
      set found [scan_after [driven_net $inst] [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return {}
}

set length 1
lassign [scan_before [pin_net $lost_register SCD]] kind step
while {$kind eq "flop"} {
  incr length
  lassign [scan_before [pin_net $step SCD]] kind step
}
set first $step
lassign [scan_after $lost] kind step
while {$kind eq "flop"} {
  incr length
  lassign [scan_after [pin_net $step Q]] kind step
}
if {$kind ne "port"} { error "eco: the chain through FRAMING.lost does not reach a scan output" }
puts "eco: the chain from $first to $step holds $length flip-flops with FRAMING.lost"

# read data bit 3: FRAMING's select passes lost, every other address the old term
set other_terms [pin_net $read_mux(3) C1]
set read_gate(3) [spare mux2_2 [list $read_mux(3) [driver $other_terms] [driver $framing_select] $lost_register]]
rewire $read_mux(3) C1 [output $read_gate(3) eco_read_data_3]
rewire $read_gate(3) S $framing_select
rewire $read_gate(3) A0 $other_terms
rewire $read_gate(3) A1 $lost

# read data bits 8 and 9: the ID's revision 0x01 becomes 0x02
rewire $id_term B [tie sg13g2_tiehi $id_term]
set other_terms [pin_net $read_mux(9) A1]
set read_gate(9) [spare mux2_2 [list $read_mux(9) [driver $other_terms] [driver $not_id]]]
rewire $read_mux(9) A1 [output $read_gate(9) eco_read_data_9]
rewire $read_gate(9) S $not_id
rewire $read_gate(9) A0 [tie sg13g2_tiehi $read_gate(9)]
rewire $read_gate(9) A1 $other_terms

# COMMIT's wait takes the register port's core-side reset, which its acknowledge register already has
set commit_register [cell {u_reg_file.commit_wait$_DFFE_PP0P_}]
set port_reset [pin_net [cell {u_reg_port.ack_core$_DFFE_PN0P_}] RESET_B]
if {$port_reset eq [pin_net $commit_register RESET_B]} { error "eco: COMMIT's wait already has the register port's reset" }
if {[loads $port_reset] >= $fanout_limit} { error "eco: reset net [$port_reset getName] is full" }
rewire $commit_register RESET_B $port_reset

# Antenna load. On the base, the inverter pair that carries u_write_addr's wr_samples[500] to partition 3's
# wr_samples[116] has a net of 1.4 mm that climbs to TopMetal2 and back, so that at TopMetal1 the second
# inverter's input holds two TopMetal1 wires but not its driver: a cumulative ratio of 194.0 on TopMetal1 by the
# strict antenna deck (scripts/antenna_strict.sh) and the router's check, and of 235 by another measurement of
# the same GDS, against the limit of 200. TopVia1 and the layers above stay as the base has them, so the net keeps
# every wire and gains the input of the nearest free spare inverter (0.48 um2 of gate against the gate's 0.24),
# by a branch that the route stage lays on Metal2 to Metal5; the spare's output stays open. The net is found
# from the partition pin that it serves.
set branches {}
proc antenna_load {gate pin} {
  set net [pin_net $gate $pin]
  set load [spare inv_2 [list $gate]]
  set tie_net [pin_net $load A]
  [$load findITerm A] disconnect
  [$load findITerm A] connect $net
  dict set ::touched [$tie_net getName] 1
  lappend ::branches [list [$net getName] [$gate getName] $pin [$load getName] A]
  puts "eco: [$load getName]/A from [$tie_net getName] to [$net getName], a branch from [$gate getName]/$pin"
}
set antenna_gate [expect [driver [pin_net [cell u_part3] {wr_samples[116]}]] sg13g2_inv_1]
set antenna_driver [expect [driver [pin_net $antenna_gate A]] sg13g2_inv_2]
if {[[pin_net $antenna_driver A] getName] ne {u_write_addr.wr_samples\[500\]}} {
  error "eco: partition 3's wr_samples\[116\] is not driven from u_write_addr's wr_samples\[500\] by an inverter pair"
}
antenna_load $antenna_gate A
set record [open $build/eco_branches.txt w]
foreach branch $branches { puts $record $branch }
close $record

# the touched nets lose their wires; a net's reach is the farthest that a pin of the change lies from the
# nearest other pin of the net, which the spares' reach bounds
set spans [open $build/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set pins [lmap iterm [$net getITerms] { $iterm getInst }]
  set reach 0.0
  foreach pin [expr {[dict exists $added $name] ? [dict get $added $name] : {}}] {
    set nearest ""
    foreach other $pins {
      if {$other eq $pin} continue
      set far [distance $pin $other]
      if {$nearest eq "" || $far < $nearest} { set nearest $far }
    }
    if {$nearest ne "" && $nearest > $reach} { set reach $nearest }
  }
  puts $spans [format "%s %d %.1f" $name [llength $pins] $reach]
  if {$reach > $spare_reach} { error [format "eco: net %s reaches %.1f um, beyond the spares' reach" $name $reach] }
}
close $spans
puts "eco: [dict size $touched] nets to route again, [llength $used] spares used"

set record [open $build/eco_spares.txt w]
foreach name $used {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $record [format "%s %s %.2f %.2f" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $record

write_def $build/9_eco_patched.def
