# CELL AND MACRO AREA
set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set macro_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr macro_count [$master getName]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  # Each plain flop becomes its scan twin after the floorplan.
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + [master_area $twin] - $area}]
  }
}

# CORE AREA
set routed_area [expr {($cell_area + $scan_area) * $::env(ROUTED_GROWTH)}]
set ::core_area [expr {($routed_area + $macro_area) / ($::env(TARGET_UTILIZATION) / 100.0)}]
set core_area $::core_area

# CORE HEIGHT
# The bank shape is the macro with the most instances.
set bank_master [$db findMaster [lindex [lsort -stride 2 -index 1 -integer -decreasing $macro_count] 0]]
set macro_height [expr {double([$bank_master getHeight]) / $dbu}]

# The stripe banks stand four macros high above the port strip. The top's outline is 3:1 with four
# partitions and three channels in its west five sixths, which bounds the width for a given height.
set ::margin $::env(CORE_MARGIN)
set margin $::margin
set stack_height [expr {$::env(PORT_STRIP) + 4 * $macro_height + $::env(MACRO_CHANNEL)}]

proc top_room {height} {
  set top_height [expr {$height + 2 * $::margin + $::env(TOP_SOUTH_STRIP) + $::env(TOP_NORTH_BAND)}]
  set width [expr {$::core_area / $height + 2 * $::margin}]
  set used [expr {$::env(TOP_WEST_MARGIN) + 4 * $width + 3 * $::env(TOP_CHANNEL)}]
  return [expr {2.5 * $top_height - $used}]
}

set low $stack_height
set high [expr {4 * $stack_height}]
if {[top_room $low] < 0} {
  for {set step 0} {$step < 60} {incr step} {
    set middle [expr {($low + $high) / 2}]
    if {[top_room $middle] < 0} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set low $high
}

# GRID
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_height [expr {ceil($low / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "core_size: cells %.1f um2, scan %.1f um2, routed estimate %.1f um2, macros %.1f um2" \
  $cell_area $scan_area $routed_area $macro_area]
puts [format "core_size: core %.3f x %.3f um (%.0f um2), stack height %.1f um, die %s" \
  $core_width $core_height [expr {$core_width * $core_height}] $stack_height $::env(DIE_AREA)]
