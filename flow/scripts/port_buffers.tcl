# PORT BUFFERS AT THEIR PINS
# The port budgets of the specification count a port's buffer at its pin, with 5 fF of load. The
# global placer pulls each port buffer to its loads instead: in run 29 the buffer of
# seq_frame_start stood 125 um from its pin on the north edge, so the top's driver drove that wire
# (78.5 ps at SS on global-route parasitics), and 149 of 1,271 port buffers stood more than 15 um
# from their pins. Before the placement's repair, each port buffer that stands more than
# PORT_BUFFER_SPAN um from its pin moves to the core's edge beside the pin. The repair then buffers
# the wire between the buffer and its loads, and detailed placement legalizes the buffer there.
# A moved input buffer drives that wire, so it takes PORT_BUFFER_CELL in its cell's threshold
# voltage; an output buffer keeps its cell, since it drives the pin alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {$::env(PORT_BUFFER_SPAN) * $dbu}]
set core [$block getCoreArea]
set moved 0
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  # buffer_ports names its buffers inputN and outputN.
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    continue
  }
  incr ports
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
  if {$distance <= $span} {
    continue
  }
  set new_x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set new_y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  if {[$bterm getIoType] eq "INPUT"} {
    regsub {^BUFx[0-9a-z]+_} [$master getName] "$::env(PORT_BUFFER_CELL)_" strong
    set strong_master [[ord::get_db] findMaster $strong]
    if {$strong_master eq "NULL"} {
      error "port_buffers: no cell $strong"
    }
    $inst swapMaster $strong_master
    set width [$strong_master getWidth]
    set new_x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  }
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "port_buffers: $moved of $ports port buffers moved to their pins (more than $::env(PORT_BUFFER_SPAN) um away)"
