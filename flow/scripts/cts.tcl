# CLOCK WIRES
# The tree is routed on the middle layers, so it is estimated on CLOCK_WIRE_LAYER. The platform's
# clock wire has over twice the resistance of M5, which makes the builder add levels.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# MACRO CLOCK PINS
# The builder would put the macros on a tree of their own, clocked well apart from the registers
# that read and write them. Their clock pins leave the net here, and the hook after the tree feeds
# each from the register tree. MACRO_CLOCK_CELLS, where set, names the macros that leave (a
# hardened block stays a sink of the tree); otherwise every macro does.
set macro_patterns [expr {[info exists ::env(MACRO_CLOCK_CELLS)] ? $::env(MACRO_CLOCK_CELLS) : "*"}]
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    foreach pattern $macro_patterns {
      if {[string match $pattern [$master getName]]} {
        lappend macro_masters [$master getName]
        break
      }
    }
  }
}

set ::macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ni $macro_masters} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"

# GATED BRANCHES
# The builder treats each clock gate as a macro sink, gives the registers behind it an H-tree of
# their own and delays the gate until those registers line up with the rest. Its H-tree puts two
# levels and dummy loads under a gate of 32 registers, and a branch point 110 um away from a few
# registers that stand apart from their group, whose wire then breaks the clock slew limit. So
# where CLOCK_GATE_LEAF_SINKS is set, every gate that clocks registers alone gets a tree of its
# own: one buffer for each group of at most that many registers within CLOCK_GATE_LEAF_SPAN um
# (half perimeter), at the group's centre, and a branch buffer at their centre that drives them,
# through a repeater every CLOCK_GATE_REPEAT_SPAN um. No group and no wire of the tree crosses an
# SRAM: a wire that must pass a stack of them goes round its end through buffers.
# One branch buffer that fed 18 groups on both sides of the CDEF stack had a wire of 352 ps at
# the fast corner once globally routed. The hook after the tree lines the gated registers up with
# the others.
proc buffer_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}] [$mterm getName]
    }
  }
  return [list $input $output]
}

# Macro outlines with a margin, as {x0 y0 x1 y1} in database units.
proc macro_boxes {block margin} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $boxes
}

# True when the box {x0 y0 x1 y1} (corners in any order) overlaps a macro.
proc over_macro {x0 y0 x1 y1} {
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set bottom [expr {min($y0, $y1)}]
  set top [expr {max($y0, $y1)}]
  foreach box $::clock_macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$left < $mx1 && $right > $mx0 && $bottom < $my1 && $top > $my0} {
      return 1
    }
  }
  return 0
}

# A point on a macro, or within the buffer gap of one, moves to the nearest point beside it.
proc off_macro {x y} {
  set gap $::clock_macro_gap
  foreach box $::clock_macro_boxes {
    lassign $box mx0 my0 mx1 my1
    set mx0 [expr {$mx0 - $gap}]
    set my0 [expr {$my0 - $gap}]
    set mx1 [expr {$mx1 + $gap}]
    set my1 [expr {$my1 + $gap}]
    if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
      set moves [list [list [expr {$x - $mx0}] $mx0 $y] [list [expr {$mx1 - $x}] $mx1 $y] \
        [list [expr {$y - $my0}] $x $my0] [list [expr {$my1 - $y}] $x $my1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc place_buffer {block master name x y} {
  lassign [off_macro $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centre_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc points_box {points} {
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Splits {object x y} points across the longer side of their box until each part has at most
# limit points within span (half perimeter) and no macro inside its box.
proc split_points {points limit span {clear 1}} {
  lassign [points_box $points] x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {[llength $points] == 1 || ([llength $points] <= $limit && $width + $height <= $span \
    && !($clear && [over_macro $x0 $y0 $x1 $y1]))} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit $span $clear] \
    [split_points [lrange $sorted $half end] $limit $span $clear]]
}

# Stops on a wire from (x0, y0) to (x1, y1) that keeps off the macros: none where the box of the
# two ends is clear, else the two corners of the shortest way round that turns twice at a macro's
# edge, else the corner of an L that is clear.
proc way_round {x0 y0 x1 y1} {
  if {![over_macro $x0 $y0 $x1 $y1]} {
    return {}
  }
  set best ""
  set levels_x [list $x0 $x1]
  set levels_y [list $y0 $y1]
  foreach box $::clock_macro_boxes {
    lassign $box mx0 my0 mx1 my1
    lappend levels_x [expr {$mx0 - 1}] [expr {$mx1 + 1}]
    lappend levels_y [expr {$my0 - 1}] [expr {$my1 + 1}]
  }
  foreach y $levels_y {
    if {![over_macro $x0 $y0 $x0 $y] && ![over_macro $x0 $y $x1 $y] && ![over_macro $x1 $y $x1 $y1]} {
      set length [expr {abs($y - $y0) + abs($x1 - $x0) + abs($y1 - $y)}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length [list [list $x0 $y] [list $x1 $y]]]
      }
    }
  }
  foreach x $levels_x {
    if {![over_macro $x0 $y0 $x $y0] && ![over_macro $x $y0 $x $y1] && ![over_macro $x $y1 $x1 $y1]} {
      set length [expr {abs($x - $x0) + abs($y1 - $y0) + abs($x1 - $x)}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length [list [list $x $y0] [list $x $y1]]]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  # A corner at either end of the wire needs no buffer of its own.
  set stops {}
  foreach stop [lindex $best 1] {
    lassign $stop x y
    if {!(abs($x - $x0) < 1 && abs($y - $y0) < 1) && !(abs($x - $x1) < 1 && abs($y - $y1) < 1)} {
      lappend stops $stop
    }
  }
  return $stops
}

# Feeds the input pin (x1, y1) from the net of a driver at (x0, y0): through a buffer at each
# stop round a macro, and a repeater on every stretch longer than the repeat span.
proc feed_pin {block master pin feed x0 y0 x1 y1} {
  global gate_buffer_count buffer_in buffer_out
  set round [way_round $x0 $y0 $x1 $y1]
  if {[llength $round]} {
    incr ::clock_detours
  }
  set stops [concat $round [list [list $x1 $y1]]]
  set from_x $x0
  set from_y $y0
  foreach stop $stops {
    lassign $stop to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set pieces [expr {int(ceil($length / double($::clock_repeat_span)))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      if {$piece == $pieces && $stop eq [lindex $stops end]} {
        break
      }
      set share [expr {double($piece) / $pieces}]
      set x [expr {$from_x + $share * ($to_x - $from_x)}]
      set y [expr {$from_y + $share * ($to_y - $from_y)}]
      if {$piece == $pieces} {
        lassign $stop x y
      }
      incr gate_buffer_count
      set repeater [place_buffer $block $master clkbuf_gate_$gate_buffer_count $x $y]
      set net [odb::dbNet_create $block clknet_gate_$gate_buffer_count]
      $net setSigType CLOCK
      [$repeater findITerm $buffer_in] connect $feed
      [$repeater findITerm $buffer_out] connect $net
      set feed $net
    }
    set from_x $to_x
    set from_y $to_y
  }
  $pin connect $feed
}

# Hangs {iterm x y} buffer inputs on a branch buffer at their centre, and returns {iterm x y} of its
# input, or the node itself if only one is given. Nodes on different sides of an SRAM first hang
# on a buffer for each side, so that the wire round the SRAM delays only its own side, and the
# hook after the tree can delay the near side in front of that side's buffer.
proc hang_on_buffer {block master nodes} {
  global gate_buffer_count buffer_in buffer_out
  lassign [centre_of $nodes] x y
  incr gate_buffer_count
  set buffer [place_buffer $block $master clkbuf_gate_$gate_buffer_count $x $y]
  set net [odb::dbNet_create $block clknet_gate_$gate_buffer_count]
  $net setSigType CLOCK
  [$buffer findITerm $buffer_out] connect $net
  lassign [$buffer getLocation] buffer_x buffer_y
  foreach node $nodes {
    lassign $node pin pin_x pin_y
    feed_pin $block $master $pin $net $buffer_x $buffer_y $pin_x $pin_y
  }
  return [list [$buffer findITerm $buffer_in] $buffer_x $buffer_y]
}

proc build_branch {block master nodes} {
  if {[llength $nodes] == 1} {
    return [lindex $nodes 0]
  }
  return [hang_on_buffer $block $master $nodes]
}

# Splits {object x y} points into sides with no macro inside the box of a side, then joins sides
# whose joint box is still clear of macros.
proc region_sides {points} {
  set sides [split_points $points [llength $points] 1e12]
  set joined 1
  while {$joined} {
    set joined 0
    for {set first 0} {$first < [llength $sides] && !$joined} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $sides] && !$joined} {incr second} {
        set both [concat [lindex $sides $first] [lindex $sides $second]]
        if {![over_macro {*}[points_box $both]]} {
          set sides [lreplace [lreplace $sides $second $second] $first $first $both]
          set joined 1
        }
      }
    }
  }
  return [lsort -integer -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $sides]
}

# A copy of a clock gate, on the same clock, enable and scan enable nets, driving a net of its own.
proc clone_gate {block gate index} {
  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block "[$gate getName]_clone${index}_gclk"]
  $net setSigType CLOCK
  [$clone getFirstOutput] connect $net
  $clone setPlacementStatus PLACED
  return $clone
}

set ::gated_branches {}
set clock_nets {}
if {[info exists ::env(CLOCK_GATE_LEAF_SINKS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit $::env(CLOCK_GATE_LEAF_SINKS)
  set span [expr {$::env(CLOCK_GATE_LEAF_SPAN) * $dbu}]
  set repeat [expr {$::env(CLOCK_GATE_REPEAT_SPAN) * $dbu}]
  set ::clock_repeat_span $repeat
    # Registers stand right beside the SRAMs' pins, so groups are kept off the macros' own
  # outlines, and only buffers keep the gap. With the gap in both, 713 of 1,077 groups had fewer
  # than eight registers.
  set ::clock_macro_boxes [macro_boxes $block 0]
  set ::clock_macro_gap [expr {round($::env(MACRO_CLOCK_BUFFER_GAP) * $dbu)}]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  lassign [buffer_pins $master] ::buffer_in ::buffer_out
  set ::gate_buffer_count 0
  set ::clock_detours 0
  set ::clock_gate_clones 0

  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set net [[$gate getFirstOutput] getNet]
    set sinks {}
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_of_sink [[$iterm getInst] getMaster]
      if {![$master_of_sink isSequential] || [$master_of_sink isBlock] \
        || [string match ICG* [$master_of_sink getName]]} {
        set registers_only 0
        break
      }
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
    if {!$registers_only || ![llength $sinks]} {
      lappend clock_nets [$net getName]
      continue
    }

    # GROUP BUFFERS
    set leaves {}
    foreach group [split_points $sinks $limit $span] {
      incr ::gate_buffer_count
      lassign [centre_of $group] x y
      set buffer [place_buffer $block $master clkbuf_gate_$::gate_buffer_count $x $y]
      set leaf [odb::dbNet_create $block clknet_gate_$::gate_buffer_count]
      $leaf setSigType CLOCK
      [$buffer findITerm $::buffer_out] connect $leaf
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      lassign [$buffer getLocation] x y
      lappend leaves [list [$buffer findITerm $::buffer_in] $x $y]
    }

    # BRANCHES
    # A gate whose registers lie on different sides of an SRAM is copied, one gate a side, each
    # fed by the tree builder. A single gate in the CDEF channel drove six branch wires up and
    # down the channel to registers in the south strip and above the stack, and two of them came
    # 212 ps late at the slow corner once globally routed round the channel's congested mouth.
    # Each gate moves beside the buffer at the root of its branch. Left where the placer put it,
    # near its enable logic, it drove a long clock wire, and its registers came up to 248 ps after
    # its clock pin at the slow corner.
    set side_index 0
    foreach side [region_sides $leaves] {
      set side_gate $gate
      set side_net $net
      if {$side_index > 0} {
        set side_gate [clone_gate $block $gate $side_index]
        set side_net [[$side_gate getFirstOutput] getNet]
        incr ::clock_gate_clones
      }
      lassign [build_branch $block $master $side] root x y
      $root connect $side_net
      lassign [off_macro [expr {$x - [[$gate getMaster] getWidth]}] $y] x y
      $side_gate setLocation [expr {round($x)}] [expr {round($y)}]
      lappend ::gated_branches [$side_gate getName]
      incr side_index
    }
  }
  set count $::gate_buffer_count
  puts "cts: [llength $::gated_branches] clock gates, $::clock_gate_clones of them copies, drive $count\
    buffers of their own, $::clock_detours wires round SRAMs"

  # CLOCK ROOTS
  # The builder puts its first buffer at the centre of the sinks, so the port's driver (the SDC's
  # BUFx4) drove about 140 um of wire, with a slew of 97 ps at the pin at the slow corner. A buffer
  # beside each clock port, and a repeater every CLOCK_GATE_REPEAT_SPAN um towards the core's
  # centre, carry the clock there.
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      set root [$bterm getNet]
      lassign [$bterm getFirstPinLocation] found pin_x pin_y
      set sinks [lsearch -all -inline -not [lmap iterm [$root getITerms] \
        {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
      set distance [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
      set stages [expr {1 + int($distance / $repeat)}]
      set feed $root
      for {set stage 0} {$stage < $stages} {incr stage} {
        set share [expr {double($stage) / $stages}]
        incr count
        set buffer [place_buffer $block $master clkbuf_root_$count \
          [expr {$pin_x + $share * ($centre_x - $pin_x)}] [expr {$pin_y + $share * ($centre_y - $pin_y)}]]
        set net [odb::dbNet_create $block clknet_root_$count]
        $net setSigType CLOCK
        [$buffer findITerm $::buffer_in] connect $feed
        [$buffer findITerm $::buffer_out] connect $net
        set feed $net
      }
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $feed
      }
      lappend clock_nets [$feed getName]
    }
  }

  # The builder then takes only the clock roots and the gated nets left to it. Without the list
  # it would build a tree again below every buffer placed here. It clusters the gates, as macro
  # sinks, up to 94 um across by default, and the leaf wire to such a cluster gave a gate's clock
  # pin 71 ps of slew at the slow corner, so their clusters keep to the groups' span.
  # Its upper levels drove up to 129 ps of wire on the global route (run 26), so their wires are
  # cut at the repeat span too.
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [lsort -unique $clock_nets] \
    -macro_clustering_max_diameter $::env(CLOCK_GATE_LEAF_SPAN) \
    -distance_between_buffers $::env(CLOCK_GATE_REPEAT_SPAN)]
}

# RAIL ENDS
# A row that ends beside an SRAM keeps up to 1.8 um of rail past its last strap stack, and a tree
# buffer placed there drew 80 uA along that stub (run 36: 0.55% VSS drop at sign-off, against
# 0.4%). The hook after the tree moves the tree's buffers out of such stubs before they are
# legalized. A stub begins CLOCK_RAIL_END_MARGIN um past the last stack of either supply, and this
# returns each as {x0 y0 x1 y1 side} in database units, side being the row's end (west or east).
proc rail_end_stubs {block margin_um} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set straps {VDD {} VSS {}}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        dict lappend straps $supply [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set stubs {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set firsts {}
    set lasts {}
    foreach supply {VDD VSS} {
      set xs {}
      foreach strap [dict get $straps $supply] {
        lassign $strap x strap_y0 strap_y1
        if {$x >= $x0 && $x <= $x1 && $strap_y0 <= $y0 && $strap_y1 >= $y1} {
          lappend xs $x
        }
      }
      if {[llength $xs]} {
        lappend firsts [tcl::mathfunc::min {*}$xs]
        lappend lasts [tcl::mathfunc::max {*}$xs]
      }
    }
    if {[llength $lasts] < 2} {
      continue
    }
    set west [expr {[tcl::mathfunc::max {*}$firsts] - $margin}]
    set east [expr {[tcl::mathfunc::min {*}$lasts] + $margin}]
    if {$west > $x0} {
      lappend stubs [list $x0 $y0 $west $y1 west]
    }
    if {$east < $x1} {
      lappend stubs [list $east $y0 $x1 $y1 east]
    }
  }
  return $stubs
}
