# LOOKUP
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set dbu $::dbu

proc find_macro {path} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $path [string map {/ .} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] macros match $path"
  }
  return [lindex $found 0]
}

proc gcd {a b} {
  return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}

proc lcm {args} {
  set result 1
  foreach value $args {
    set result [expr {$result * $value / [gcd $result $value]}]
  }
  return $result
}

# PLACEMENT GRID
# A partition sits on whole sites and rows, and on the M3 and M5 tracks, so that its pins line up
# with the top's tracks. The seam SRAMs keep their M4 pins on M4 tracks.
set tech [$block getTech]
set site [[lindex [$block getRows] 0] getSite]
set ::partition_grid_x [lcm [$site getWidth] [[$tech findLayer M3] getPitch] [[$tech findLayer M5] getPitch]]
set ::row_height [$site getHeight]
set ::sram_grid_y [lcm [$site getHeight] [[$tech findLayer M4] getPitch]]
set ::origin_x [[$block getCoreArea] xMin]

proc snap {value grid {origin 0}} {
  set value [expr {round($value * $::dbu)}]
  return [expr {double($origin + int(floor(double($value - $origin) / $grid)) * $grid) / $::dbu}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# PARTITIONS
# In a row on the south strip, west to east u_col0 to u_col3, with channels of at most 12 um.
set partitions {}
for {set column 0} {$column < 4} {incr column} {
  lappend partitions [find_macro u_col$column]
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]

set base [expr {ceil($::env(TOP_SOUTH_STRIP) * $dbu / double($::row_height)) * $::row_height / $dbu}]
set x [expr {[snap $::env(TOP_WEST_MARGIN) $::partition_grid_x] + double($::partition_grid_x) / $dbu}]
set channels {}
foreach partition $partitions {
  place $partition $x $base R0
  set east [expr {$x + $partition_width}]
  set x [snap [expr {$east + $::env(TOP_CHANNEL)}] $::partition_grid_x]
  lappend channels [list $east $x]
}
set channels [lrange $channels 0 2]

# PARTITION MARGINS
# Every layer that the abstract obstructs is blocked over the rest of the outline's west and east
# sides. An abstract written before detail routing obstructs only the partition's core, while the
# routed partition has wires out to its outline, and the top's grid had put straps onto them.
# The partitions stand R0 and have no pins on these sides.
set extents {}
foreach obstruction [$partition_master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set west [$obstruction xMin]
  set east [$obstruction xMax]
  if {[dict exists $extents $name]} {
    lassign [dict get $extents $name] known_west known_east
    set west [expr {min($west, $known_west)}]
    set east [expr {max($east, $known_east)}]
  }
  dict set extents $name [list $west $east]
}
foreach partition $partitions {
  set outline [$partition getBBox]
  dict for {name extent} $extents {
    set layer [$tech findLayer $name]
    lassign $extent west east
    if {$west > 0} {
      odb::dbObstruction_create $block $layer [$outline xMin] [$outline yMin] \
        [expr {[$outline xMin] + $west}] [$outline yMax]
    }
    if {$east < [$partition_master getWidth]} {
      odb::dbObstruction_create $block $layer [expr {[$outline xMin] + $east}] [$outline yMin] \
        [$outline xMax] [$outline yMax]
    }
  }
}

# SEAM BUFFERS
# Each pair stands above its channel in the band, seam{b}_w with its pins east and seam{b}_e with
# its pins west, facing the seam logic over the channel.
set band_base [expr {ceil(($base + $partition_height + 2.0) * $dbu / double($::sram_grid_y)) * $::sram_grid_y / $dbu}]
for {set boundary 0} {$boundary < 3} {incr boundary} {
  lassign [lindex $channels $boundary] channel_west channel_east
  set west [find_macro u_seam$boundary.u_ram_w.u_macro]
  set east [find_macro u_seam$boundary.u_ram_e.u_macro]
  set sram_width [expr {double([[$west getMaster] getWidth]) / $dbu}]
  place $west [snap [expr {$channel_west - $sram_width}] [$site getWidth] $::origin_x] $band_base MY
  place $east [snap [expr {$channel_east + [$site getWidth] / $dbu}] [$site getWidth] $::origin_x] $band_base R0
}

# KEEP-OUT
# The process monitor takes the north-east corner, a sixth of the width by a third of the height,
# and gets no cell and no wire of this block. The east sixth below it holds no partition and no
# logic, so the rows stop at the keep-out's west edge over the whole height, and decap goes into
# that strip only when rows are made for it.
set keepout_x [expr {round($die_width * 5.0 / 6.0 * $dbu)}]
set keepout_y [expr {round($die_height * 2.0 / 3.0 * $dbu)}]
set die_ux [$die xMax]
set die_uy [$die yMax]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $keepout_x} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set sites [expr {($keepout_x - [lindex $origin 0]) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
  }
}

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $keepout_x $keepout_y $die_ux $die_uy
  }
}

puts [format "macros: first channel from %.3f um, channel widths %s um, keep-out from (%.1f, %.1f) um" \
  [lindex [lindex $channels 0] 0] [join [lmap channel $channels {format %.2f [expr {[lindex $channel 1] - [lindex $channel 0]}]}] {, }] \
  [expr {double($keepout_x) / $dbu}] [expr {double($keepout_y) / $dbu}]]
