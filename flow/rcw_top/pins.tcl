# ports by edge and interface; a group is spread between two shares of its edge's span
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return [lsort -dictionary -unique $names]
}

# two layers alternate along an edge, so that neighbouring pins are 0.42 um apart and 0.84 um on one layer
proc place_group {patterns edge from to layers} {
  global placed
  set names [port_names $patterns]
  lassign $edge side low high fixed
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) * ($high - $low) / ($count - 1) : 0}]
  set start [expr {$low + $from * ($high - $low)}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$side in {west east}} {
      set location [list $fixed [expr {[snap [expr {$along - 0.21}] 0.42] + 0.21}]]
    } else {
      set location [list [expr {[snap [expr {$along - 0.24}] 0.48] + 0.24}] $fixed]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed $name
    incr index
  }
}

set placed {}
set west_edge [list west [expr {$spine_bottom + 10}] [expr {$spine_top - 10}] 0]
set east_edge [list east [expr {$spine_bottom + 10}] [expr {$spine_top - 10}] $die_width]
set channel_middle [expr {$west + $part_width + ($east - $west - $part_width) / 2}]
set north_edge [list north [expr {$channel_middle - 40}] [expr {$channel_middle + 40}] $die_height]
set horizontal {Metal3 Metal5}
set vertical {Metal2 Metal4}

# range FFT and test inputs on the west edge, the FFT bits of the northern partitions uppermost
place_group {test_mode test_scan_en test_mbist test_scan_in*} $west_edge 0.00 0.15 $horizontal
place_group {fft_data*} $west_edge 0.18 1.00 $horizontal
place_group {fft_valid fft_ready fft_sof fft_eoc} $west_edge 0.16 0.17 $horizontal

# Doppler engine and test outputs on the east edge
place_group {test_scan_out* test_mbist_done test_mbist_fail} $east_edge 0.00 0.30 $horizontal
place_group {dop_req_valid dop_req_ready dop_req_bin* dop_req_release dop_valid dop_ready dop_last} $east_edge 0.32 0.38 $horizontal
place_group {dop_data*} $east_edge 0.40 1.00 $horizontal

# register port, clocks and resets on the north edge, above the channel between the columns
place_group {cfg_req cfg_write cfg_addr* cfg_wdata*} $north_edge 0.00 0.45 $vertical
place_group {clk_cfg rst_cfg_n clk_core rst_core_n} $north_edge 0.47 0.53 $vertical
place_group {cfg_ack cfg_rdata*} $north_edge 0.55 1.00 $vertical

set ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
set missing [lmap name $ports { expr {$name in $placed ? [continue] : $name} }]
if {[llength $missing]} { error "pins without a place: $missing" }
