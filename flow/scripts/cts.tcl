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
# where CLOCK_GATE_LEAF_SINKS is set, every gate that clocks registers alone gets one buffer for
# each group of at most that many registers within CLOCK_GATE_LEAF_SPAN um (half perimeter), at the
# group's centre. A gate with more than one group drives a buffer at their centre, which drives the
# group buffers. The hook after the tree lines the gated registers up with the others.
proc buffer_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}] [$mterm getName]
    }
  }
  return [list $input $output]
}

proc place_buffer {block master name x y} {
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

# Splits {iterm x y} sinks across the longer side of their box until each group fits.
proc split_sinks {sinks limit span} {
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

set ::gated_branches {}
set clock_nets {}
if {[info exists ::env(CLOCK_GATE_LEAF_SINKS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit $::env(CLOCK_GATE_LEAF_SINKS)
  set span [expr {$::env(CLOCK_GATE_LEAF_SPAN) * $dbu}]
  set repeat [expr {$::env(CLOCK_GATE_REPEAT_SPAN) * $dbu}]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  lassign [buffer_pins $master] buffer_in buffer_out
  set count 0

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
    set groups [split_sinks $sinks $limit $span]
    set leaves {}
    foreach group $groups {
      incr count
      lassign [centre_of $group] x y
      set buffer [place_buffer $block $master clkbuf_gate_$count $x $y]
      set leaf [odb::dbNet_create $block clknet_gate_$count]
      $leaf setSigType CLOCK
      [$buffer findITerm $buffer_out] connect $leaf
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      lappend leaves [list $buffer $x $y]
    }

    # BRANCH BUFFER
    set feed $net
    if {[llength $leaves] > 1} {
      incr count
      lassign [centre_of $leaves] x y
      set branch [place_buffer $block $master clkbuf_gate_$count $x $y]
      set feed [odb::dbNet_create $block clknet_gate_$count]
      $feed setSigType CLOCK
      [$branch findITerm $buffer_in] connect $net
      [$branch findITerm $buffer_out] connect $feed
    }
    # A group buffer farther than CLOCK_GATE_REPEAT_SPAN um from the branch buffer is fed
    # through a repeater halfway, which keeps the slew at its input within the limit.
    foreach leaf $leaves {
      lassign $leaf buffer leaf_x leaf_y
      set leaf_feed $feed
      if {[llength $leaves] > 1 && abs($leaf_x - $x) + abs($leaf_y - $y) > $repeat} {
        incr count
        set repeater [place_buffer $block $master clkbuf_gate_$count \
          [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]]
        set leaf_feed [odb::dbNet_create $block clknet_gate_$count]
        $leaf_feed setSigType CLOCK
        [$repeater findITerm $buffer_in] connect $feed
        [$repeater findITerm $buffer_out] connect $leaf_feed
      }
      [$buffer findITerm $buffer_in] connect $leaf_feed
    }

    # The gate moves beside the buffer that it drives. Left where the placer put it, near its
    # enable logic, it drove a long clock wire, and its registers came up to 248 ps after its
    # clock pin at the slow corner.
    set driven [expr {[llength $leaves] > 1 ? $branch : [lindex $leaves 0 0]}]
    lassign [$driven getLocation] x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
    lappend ::gated_branches [$gate getName]
  }
  puts "cts: [llength $::gated_branches] clock gates drive $count buffers of their own"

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
        [$buffer findITerm $buffer_in] connect $feed
        [$buffer findITerm $buffer_out] connect $net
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
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [lsort -unique $clock_nets] \
    -macro_clustering_max_diameter $::env(CLOCK_GATE_LEAF_SPAN)]
}
