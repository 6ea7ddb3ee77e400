# OUTLINE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
report [expr {abs($die_width - 3 * $die_height) < 0.01}] outline:ratio [format "%.3f x %.3f um" $die_width $die_height]

set partitions {}
for {set column 0} {$column < 4} {incr column} {
  lappend partitions [$::block findInst u_col$column]
}

# PARTITIONS AND CHANNELS
# West to east in a row on the south strip, with plain channels of at most 12 um.
set previous ""
foreach partition $partitions {
  set box [$partition getBBox]
  report [expr {[$partition getOrient] eq "R0"}] partition:orientation "[$partition getName] [$partition getOrient]"
  report [expr {abs([um [$box yMin]] - 5.0) < 0.5}] partition:south_strip \
    [format "%s at %.2f um above the south edge" [$partition getName] [um [$box yMin]]]
  if {$previous ne ""} {
    set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    report [expr {$channel > 0 && $channel <= 12.0}] channel:width \
      [format "%s to %s %.3f um" [$previous getName] [$partition getName] $channel]
  }
  set previous $partition
}

# KEEP-OUT
# No row, cell, macro, wire or grid shape of the block in the north-east corner, and no partition
# or logic in the east sixth below it, where only taps, decap and fill may stand.
set keepout [list [expr {round([$die xMax] - [$die dx] / 6.0)}] [expr {round([$die yMax] - [$die dy] / 3.0)}] [$die xMax] [$die yMax]]
lassign $keepout keep_lx keep_ly keep_ux keep_uy

set inside {}
set east_logic {}
set placed 0
foreach inst [$::block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  incr placed
  set box [$inst getBBox]
  if {[overlaps {*}$keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend inside [$inst getName]
  }
  set master [[$inst getMaster] getName]
  if {[$box xMax] > $keep_lx && ![regexp -nocase {^(FILLER|DECAP|TAPCELL)} $master]} {
    lappend east_logic [$inst getName]
  }
}
report [expr {![llength $inside]}] keepout:instances "[llength $inside] of $placed placed instances [lrange $inside 0 3]"
report [expr {![llength $east_logic]}] keepout:east_sixth "[llength $east_logic] cells other than taps, decap and fill [lrange $east_logic 0 3]"

set rows 0
foreach row [$::block getRows] {
  set box [$row getBBox]
  if {[overlaps {*}$keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr rows
  }
}
report [expr {$rows == 0}] keepout:rows "$rows rows"

set shapes 0
foreach net [$::block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[overlaps {*}$keepout [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
        incr shapes
      }
    }
  }
}
report [expr {$shapes == 0}] keepout:grid "$shapes grid strap and via shapes"

if {[reached final]} {
  set shapes 0
  foreach net [$::block getNets] {
    foreach shape [wire_shapes $net] {
      if {[overlaps {*}$keepout {*}[lrange $shape 1 4]]} {
        incr shapes
      }
    }
  }
  report [expr {$shapes == 0}] keepout:wires "$shapes signal wire and via shapes"
} else {
  skip keepout:wires "no signal wire before routing"
}

# SEAM BUFFERS
# Each pair above its channel, the west macro with its pins east and the east one with its
# pins west.
for {set boundary 0} {$boundary < 3} {incr boundary} {
  set channel_lx [[[lindex $partitions $boundary] getBBox] xMax]
  set channel_ux [[[lindex $partitions [expr {$boundary + 1}]] getBBox] xMin]
  foreach {side orientation} {w MY e R0} {
    set sram [$::block findInst u_seam$boundary.u_ram_$side.u_macro]
    if {$sram eq "NULL"} {
      report 0 seam:place "no u_seam$boundary.u_ram_$side.u_macro"
      continue
    }
    set box [$sram getBBox]
    set facing [expr {$side eq "w" ? [$box xMax] <= $channel_ux && [$box xMax] >= $channel_lx - 2000 : [$box xMin] >= $channel_lx && [$box xMin] <= $channel_ux + 2000}]
    report [expr {[$sram getOrient] eq $orientation && $facing}] seam:place \
      [format "%s %s at %.1f to %.1f um, channel %.1f to %.1f um" [$sram getName] [$sram getOrient] \
        [um [$box xMin]] [um [$box xMax]] [um $channel_lx] [um $channel_ux]]
  }
}

# PINS
# Each column's ports straight below its partition's pins, its scan pins above it, the rest on
# the west edge in the band.
if {![reached place]} {
  skip pins "pins are placed in the placement stage"
  skip scan "chains are stitched in the placement stage"
  return
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}

set partition_top [[[lindex $partitions 0] getBBox] yMax]
for {set column 0} {$column < 4} {incr column} {
  set partition [lindex $partitions $column]
  lassign [$partition getLocation] origin_x origin_y
  set misplaced {}
  set count 0
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {![string match col${column}_* $name]} {
      continue
    }
    incr count
    set inner [string range $name [string length col${column}_] end]
    set mterm [[$partition getMaster] findMTerm $inner]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set inner_x [expr {$origin_x + ([$shape xMin] + [$shape xMax]) / 2}]
    lassign [pin_side $bterm] side x y
    lassign [pin_centre $bterm] - - layer
    if {$side ne "south" || abs($x - $inner_x) > 1 || $layer ne [[$shape getTechLayer] getName]} {
      lappend misplaced $name
    }
  }
  report [expr {$count > 0 && ![llength $misplaced]}] pins:column$column "$count ports, [llength $misplaced] not below their partition pin [lrange $misplaced 0 3]"

  set misplaced {}
  set box [$partition getBBox]
  for {set bit [expr {8 * $column}]} {$bit < 8 * $column + 8} {incr bit} {
    foreach direction {scan_in scan_out} {
      set bterm [$::block findBTerm "$direction\[$bit\]"]
      lassign [pin_side $bterm] side x y
      if {$side ne "north" || $x < [$box xMin] || $x > [$box xMax]} {
        lappend misplaced [$bterm getName]
      }
    }
  }
  report [expr {![llength $misplaced]}] pins:scan$column "[llength $misplaced] scan pins not above u_col$column [lrange $misplaced 0 3]"
}

# The port groups of all columns along the south edge, each column in pipeline order.
set groups {}
for {set column 0} {$column < 4} {incr column} {
  foreach {group prefix} {context ctx row_write rw cdef_read cdef restoration_read lr} {
    lappend groups column${column}_$group south [list col${column}_${prefix}_*]
  }
}
check_groups $groups

set misplaced {}
foreach pattern {apb_* core_clk core_rst_n scan_en test_mode scan_in\[32\] scan_in\[33\] scan_out\[32\] scan_out\[33\]} {
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lassign [pin_side $bterm] side x y
      if {$side ne "west" || $y < $partition_top} {
        lappend misplaced [$bterm getName]
      }
    }
  }
}
report [expr {![llength $misplaced]}] pins:west "[llength $misplaced] APB, clock, reset and test pins off the west edge of the band [lrange $misplaced 0 3]"

# SCAN CHAINS
# The top's own chains, one a clock, are traced through its flops. The columns' chains pass
# through the top to the partition pins.
set inputs {}
foreach {clock first count} $::env(SCAN_CHAINS) {
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend inputs [expr {$first + $chain}]
  }
}
report [expr {$inputs eq {32 33}}] scan:setting "SCAN_CHAINS gives chains $inputs, the plan 32 and 33"
check_chains $inputs 0

set unlinked {}
for {set bit 0} {$bit < 32} {incr bit} {
  set column [expr {$bit / 8}]
  set inner [expr {$bit % 8}]
  set partition [lindex $partitions $column]
  foreach {top_port inner_pin} [list "scan_in\[$bit\]" "scan_in\[$inner\]" "scan_out\[$bit\]" "scan_out\[$inner\]"] {
    set net [[$::block findBTerm $top_port] getNet]
    set iterm [$partition findITerm $inner_pin]
    set inner_net [$iterm getNet]
    set linked [expr {$net ne "NULL" && $inner_net ne "NULL" && ($net eq $inner_net || [buffered $net $inner_net])}]
    if {!$linked} {
      lappend unlinked $top_port
    }
  }
}
report [expr {![llength $unlinked]}] scan:columns "[llength $unlinked] of 64 column scan ports not joined to their partition [lrange $unlinked 0 3]"
