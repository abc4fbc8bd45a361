# A Liberty model of the top lumps the wire of an input port's net into the port's pin capacitance, which the
# driving cell outside then sees whole, while the layout's timing sees a resistive line. Where the first cell
# lies far from its port, as it does for the Doppler request inputs on the east edge and the scan inputs of
# the spine's chains on the west edge (1.0 to 2.8 mm after global placement), the model and the layout then
# disagree by more than the hold uncertainty. So the buffer that such an input drives alone moves to the core
# edge at its port, an antenna diode goes beside it on the port's net (the net climbs to the upper metals at
# the die edge with no diffusion on it below them), and the port's net is kept from being buffered again or
# having its buffer removed; the buffer itself may still be resized. Inputs whose lone buffer already lies
# within port_buffer_reach of the port keep their placement. The place stage runs this once after the ports are
# buffered and once after its incremental placement, which may pull a buffer towards its loads; an input that the
# first pass moved has its diode on the net and is not taken again.
set block [ord::get_db_block]
set core [$block getCoreArea]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set reach [expr {round($port_buffer_reach * [$block getDbUnitsPerMicron])}]
set moved {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match "sg13g2_buf_*" [$master getName]]} continue
  set port [$bterm getBBox]
  set x [expr {([$port xMin] + [$port xMax]) / 2}]
  set y [expr {([$port yMin] + [$port yMax]) / 2}]
  set box [$inst getBBox]
  if {abs([$box xMin] - $x) + abs([$box yMin] - $y) <= $reach} continue
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set diode [odb::dbInst_create $block $diode_master port_antenna_[string map {[ _ ] {}} [$bterm getName]]]
  set dx [expr {$x == [$core xMin] ? $x + [$master getWidth] : max([$core xMin], $x - [$diode_master getWidth])}]
  $diode setLocation $dx $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  $net setDoNotTouch 1
  lappend moved [$bterm getName]
}
global_connect
puts "place: [llength $moved] input buffers moved to their ports with a diode each, their port nets kept: [lsort -dictionary $moved]"
