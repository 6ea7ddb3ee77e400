# PARTITION SIZE
set db [ord::get_db]
set partition [$db findMaster tile_column]
if {$partition eq "NULL"} {
  error "outline: no tile_column view"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# DIE
# A 3:1 die, as tall as the south strip, a partition and the band. The four partitions and their
# channels must fit west of the keep-out, which takes the east sixth of the width.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set die_height [expr {ceil(($::env(TOP_SOUTH_STRIP) + $partition_height + $::env(TOP_NORTH_BAND)) / $row_height) * $row_height}]
set die_width [expr {3 * $die_height}]
set row_used [expr {$::env(TOP_WEST_MARGIN) + 4 * $partition_width + 3 * $::env(TOP_CHANNEL)}]
if {$row_used > 5.0 / 6.0 * $die_width} {
  error [format "outline: partitions take %.1f um of the %.1f um west of the keep-out" $row_used [expr {5.0 / 6.0 * $die_width}]]
}

set margin $::env(CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "outline: partition %.3f x %.3f um, die %.3f x %.3f um, partitions and channels %.1f um of %.1f um" \
  $partition_width $partition_height $die_width $die_height $row_used [expr {5.0 / 6.0 * $die_width}]]
