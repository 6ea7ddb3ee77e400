# FEW M5 STRAPS IN THE PORT STRIP
# Sourced after the grid is built. The 5 um strip along the south edge carries every column port
# from its pin on the die edge straight up to the partition's pin, on M3 and M5 at 24 to 48 nm
# pitch. The core grid's M5 straps at 1.8 um, with their M2-to-M5 via stacks on every rail, stood
# over about 23% of those pins in each column (within 50 nm in x; run 32's top, 5_1_grt), so each
# such wire had to leave its track inside the strip among the port buffers. Run 32's top detailed
# route held at 82 violations in a 2 x 6 um window of that strip under u_col0's context pins.
# With every strap taken out of the strip under the partitions (aede404), the top routed clean,
# but the strip's M1 and M2 rails then took their supply only from the channels' straps, 168 um
# apart, and sign-off ir read 14.4% on VDD and 12.8% on VSS at the port buffers in the middle of
# the strip under u_col1 (run 32). The drop along a rail fed at both ends grows with the square of
# its free length, so one VDD and VSS strap pair every TOP_STRIP_STRAP_PITCH um (10.8: 1/6 of the
# straps) leaves (5.4 / 78)^2 of it, about 0.07%, and a gap of twice that pitch about 0.28%. In
# each stretch of that length the pair that stands farthest from the partition's pins on the
# strip's edge stays, unless it stands over a pin and its neighbours stay within twice the pitch;
# of the others, the M5 straps, their M3 and M4 landing pads and the vias from M2 to M6 go. The M1
# and M2 rails, the M6 strap and the M6-to-M7 vias stay. On run 32's top floorplan 46 pairs stay
# (11 of them over a pin, in the densest pin groups), where the 1.8 um straps put about 220 of
# each column's 953 pins within 50 nm of a strap.
set block [ord::get_db_block]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tile_column"} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
if {[llength $spans] != 4} {
  error "strip_straps: [llength $spans] tile_column instances, the top has four"
}

proc in_strip {box spans} {
  foreach span $spans {
    lassign $span x0 x1 y0
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] <= $y0} {
      return 1
    }
  }
  return 0
}

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  if {$via eq "NULL"} {
    return {}
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Straps of one net in the strip under a span: {xMin xMax} of each M5 box, sorted.
proc strip_straps {net span} {
  lassign $span x0 x1 y0
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMin] >= $x0 \
        && [$box xMax] <= $x1 && [$box yMax] <= $y0} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -unique -integer -index 0 $straps]
}

# The x ranges of the partition's pins on its south edge.
proc south_pins {inst} {
  set y0 [[$inst getBBox] yMin]
  set margin [expr {[$::block getDbUnitsPerMicron]}]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] <= $y0 + $margin} {
      lappend pins [list [$box xMin] [$box xMax]]
    }
  }
  return $pins
}

proc clearance {x0 x1 pins} {
  set best 1e12
  foreach pin $pins {
    lassign $pin p0 p1
    set gap [expr {$p0 > $x1 ? $p0 - $x1 : ($x0 > $p1 ? $x0 - $p1 : 0)}]
    if {$gap < $best} {
      set best $gap
    }
  }
  return $best
}

set ::block $block
set pitch [expr {round($::env(TOP_STRIP_STRAP_PITCH) * [$block getDbUnitsPerMicron])}]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
if {$vdd eq "NULL" || $vss eq "NULL"} {
  error "strip_straps: no VDD or VSS net"
}
set kept {}
set clearances {}
set pairs_kept 0
set dropped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tile_column"} {
    continue
  }
  set box [$inst getBBox]
  set span [list [$box xMin] [$box xMax] [$box yMin]]
  set pins [south_pins $inst]
  if {![llength $pins]} {
    error "strip_straps: no pin of [$inst getName] on its south edge"
  }
  set vss_straps [strip_straps $vss $span]
  set windows [dict create]
  foreach strap [strip_straps $vdd $span] {
    lassign $strap a0 a1
    # The VSS strap of the pair is the next one east.
    set partner ""
    foreach other $vss_straps {
      if {[lindex $other 0] >= $a1} {
        set partner $other
        break
      }
    }
    if {$partner eq ""} {
      continue
    }
    set pair [list $a0 [lindex $partner 1]]
    set window [expr {($a0 - [$box xMin]) / $pitch}]
    set score [clearance {*}$pair $pins]
    if {![dict exists $windows $window] || $score > [lindex [dict get $windows $window] 0]} {
      dict set windows $window [list $score $pair]
    }
  }
  if {[dict size $windows] < 2} {
    error "strip_straps: [dict size $windows] strap pairs kept under [$inst getName]"
  }
  # A pair that stands over a pin goes as well where the pairs on either side of it (or the
  # channel's straps at the partition's edge) stay within twice the pitch of each other.
  set picks [lsort -integer -index 0 [lmap {window entry} $windows {
    list [lindex $entry 1 0] [lindex $entry 0] [lindex $entry 1]}]]
  set west [$box xMin]
  for {set k 0} {$k < [llength $picks]} {incr k} {
    lassign [lindex $picks $k] x score pair
    set east [expr {$k + 1 < [llength $picks] ? [lindex $picks [expr {$k + 1}] 0] : [$box xMax]}]
    if {$score == 0 && $east - $west <= 2 * $pitch} {
      incr dropped
      continue
    }
    lappend kept $pair
    lappend clearances $score
    incr pairs_kept
    set west $x
  }
}

proc kept_strap {box kept} {
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach pair $kept {
    if {$centre >= [lindex $pair 0] && $centre <= [lindex $pair 1]} {
      return 1
    }
  }
  return 0
}

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {![in_strip $box $spans] || [kept_strap $box $kept]} {
        continue
      }
      if {[$box isVia]} {
        lassign [via_layers $box] bottom top
        if {$bottom in {M2 M3 M4 M5} && $top in {M3 M4 M5 M6}} {
          lappend doomed $box
        }
      } elseif {[[$box getTechLayer] getName] in {M3 M4 M5}} {
        lappend doomed $box
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  error "strip_straps: no M5 strap found in the strip"
}
set dbu [$block getDbUnitsPerMicron]
puts [format "strip_straps: %d strap pairs kept in the port strip under the partitions, %.3f um or more from\
  a column pin (median %.3f um), %d grid shapes removed" $pairs_kept \
  [expr {[tcl::mathfunc::min {*}$clearances] / double($dbu)}] \
  [expr {[lindex [lsort -integer $clearances] [expr {[llength $clearances] / 2}]] / double($dbu)}] $removed]
puts "strip_straps: [llength [lsearch -all -exact $clearances 0]] kept pairs stand over a column pin, $dropped\
  left out"
