# LOOKUP
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set dbu $::dbu
set ::die [$block getDieArea]
set die $::die

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# The pin of a partition port in top coordinates, with its layer and size, and the partition
# edge it lies on.
proc partition_pin {inst port} {
  set mterm [[$inst getMaster] findMTerm $port]
  if {$mterm eq "NULL"} {
    error "pins: [$inst getName] has no pin $port"
  }
  set box [[lindex [$mterm getMPins] 0] getGeometry]
  set shape [lindex $box 0]
  set master [$inst getMaster]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set edge [expr {$y < [$master getHeight] / 2 ? "south" : "north"}]
  lassign [$inst getLocation] origin_x origin_y
  return [list [expr {$origin_x + $x}] $edge [[$shape getTechLayer] getName] \
    [expr {[$shape xMax] - [$shape xMin]}]]
}

# Places a top port on a horizontal die edge at x, on the partition pin's layer and width.
proc place_on_edge {port x edge layer width} {
  set depth [expr {round(0.5 * $::dbu)}]
  set y [expr {$edge eq "south" ? [$::die yMin] + $depth / 2 : [$::die yMax] - $depth / 2}]
  place_pin -pin_name $port -layer $layer \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -pin_size [list [expr {double($width) / $::dbu}] [expr {double($depth) / $::dbu}]]
}

# COLUMN PORTS
# Each column's ports stand on the south edge straight below its partition's pins, in the same
# order, so that the port buffers in the south strip sit on straight wires.
set placed {}
for {set column 0} {$column < 4} {incr column} {
  set inst [$block findInst u_col$column]
  foreach port [ports_matching "col${column}_*"] {
    set inner [string range $port [string length "col${column}_"] end]
    lassign [partition_pin $inst $inner] x edge layer width
    if {$edge ne "south"} {
      error "pins: u_col$column/$inner is not on the partition's south edge"
    }
    place_on_edge $port $x south $layer $width
    lappend placed $port
  }

  # Scan pins on the north edge above the partition.
  for {set bit 0} {$bit < 8} {incr bit} {
    foreach direction {scan_in scan_out} {
      set port "$direction\[[expr {8 * $column + $bit}]\]"
      lassign [partition_pin $inst "$direction\[$bit\]"] x edge layer width
      place_on_edge $port $x north $layer $width
      lappend placed $port
    }
  }
}

# WEST EDGE
# APB, clocks, resets and the test pins enter on the west edge within the band above the
# partitions, next to the register file and the clock root.
set partition_top [[[$block findInst u_col0] getBBox] yMax]
set west {}
foreach port [ports_matching *] {
  if {$port ni $placed} {
    lappend west $port
  }
}
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {double($partition_top) / $dbu + 2}] \
  [expr {double([$die yMax]) / $dbu - 2}]] -pin_names $west
puts "pins: [llength $placed] ports below and above the partitions, [llength $west] on the west edge"
