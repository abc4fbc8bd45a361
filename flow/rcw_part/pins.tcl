# every pin on the south edge, which faces the spine: inputs on the western half, outputs on the eastern half,
# each interface in the order of its data flow (write path west, read path east)
set pin_groups {
  {wr_samples*}                                          0.02 0.20
  {wr_valid wr_width* wr_bank* wr_addr* wr_offset* wr_pad wr_flush wr_frame_end} 0.20 0.28
  {bist_enable bist_write bist_read bist_addr* bist_pattern bist_compare test_mode test_scan_en test_scan_in*} 0.29 0.36
  {rst_n}                                                0.37 0.37
  {rd_*}                                                 0.38 0.46
  {clk_core}                                             0.49 0.49
  {wr_almost_full wr_done bist_fail* test_scan_out*}     0.53 0.60
  {rsp_valid rsp_data*}                                  0.62 0.98
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return [lsort -dictionary -unique $names]
}

set placed {}
foreach {patterns from to} $pin_groups {
  set names [port_names $patterns]
  set count [llength $names]
  set start [expr {$core_left + $from * $core_width}]
  set step [expr {$count > 1 ? ($to - $from) * $core_width / ($count - 1) : 0}]
  foreach name $names {
    if {$name in $placed} continue
    set x [snap [expr {$start + [lsearch -exact $names $name] * $step}] 0.48]
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {$x + 0.24}] 0] -force_to_die_boundary
    lappend placed $name
  }
}

set ports [lmap port [all_inputs] {get_full_name $port}]
lappend ports {*}[lmap port [all_outputs] {get_full_name $port}]
set missing [lmap name $ports { expr {$name in $placed ? [continue] : $name} }]
if {[llength $missing]} { error "pins without a place: $missing" }
