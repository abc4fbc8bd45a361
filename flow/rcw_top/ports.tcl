# A Liberty model of the top lumps the wire of an input port's net into the port's pin capacitance, which
# the driving cell outside then sees whole. Where the first cell lies far from its port, as it does for the
# east-edge inputs of the spine, the model and the layout then disagree by more than the hold uncertainty.
# So the buffer that an input port drives alone, whether buffer_ports or the timing-driven global placement
# inserted it, moves to the core edge at its port, and the port's net is kept from being buffered again or
# having its buffer removed; the buffer itself may still be resized.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
  set port [$bterm getBBox]
  set x [expr {([$port xMin] + [$port xMax]) / 2}]
  set y [expr {([$port yMin] + [$port yMax]) / 2}]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr moved
}
puts "place: $moved input buffers moved to their ports, their port nets kept"
