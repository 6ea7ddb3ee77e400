# NO M5 STRAPS IN THE PORT STRIP
# Sourced after the grid is built. The 5 um strip along the south edge carries every column port
# from its pin on the die edge straight up to the partition's pin, on M3 and M5 at 24 to 48 nm
# pitch. The core grid's M5 straps at 1.8 um, with their M2-to-M5 via stacks on every rail, stood
# over about 23% of those pins in each column (within 50 nm in x; run 32's top, 5_1_grt), so each
# such wire had to leave its track inside the strip among the port buffers. Run 32's top detailed
# route held at 82 violations in a 2 x 6 um window of that strip under u_col0's context pins.
# The straps serve the band's and the channels' cells; under the partitions the strip's rails
# take their supply from the M5 straps of the channels and the band's edges instead. This removes
# the M5 straps, their M3 and M4 landing pads and the vias from M2 to M6 that lie in the strip
# under a partition; the M1 and M2 rails, the M6 strap and the M6-to-M7 vias stay.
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

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {![in_strip $box $spans]} {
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
puts "strip_straps: $removed grid shapes removed from the port strip under the partitions"
