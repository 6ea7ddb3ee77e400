# Run through the flow's 'run' target of a level, once for each mode and corner: CLOCK_ODB names
# the database and CLOCK_SPEF the corner's parasitics, which are estimated from placement when it
# is empty. CLOCK_SDC replaces the level's mode file. An SDC that limited core_clk's clock paths to
# 60 ps was seen to fail on the placed partition.
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set design $::env(DESIGN_NAME)
set sdc $::env(PROJECT_DIR)/constraints/${design}_$mode.sdc
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
  set sdc $::env(CLOCK_SDC)
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach file [concat $::env(CLOCK_ODB) $sdc $spef] {
  if {![file readable $file]} {
    error "clock_report: $file is missing"
  }
}

# LIBRARIES AND LAYOUT
set libraries $::env([string toupper $corner]_LIB_FILES)
source [file join [file dirname [info script]] timing_inputs.tcl]
read_libraries $libraries $::env(OBJECTS_DIR)/liberty
read_db $::env(CLOCK_ODB)

if {$spef ne ""} {
  read_parasitics $spef db
  set parasitics "from [file tail $spef]"
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CONSTRAINTS
# Each clock-path slew limit that the SDC sets is recorded on its way to the timer.
set ::clock_path_limits {}
rename ::set_max_transition ::clock_report_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lassign [lsearch -all -inline -not -glob $args -*] slew objects
    foreach object $objects {
      if {[catch {get_name $object} name]} {
        set name $object
      }
      dict set ::clock_path_limits $name $slew
    }
  }
  uplevel 1 [list ::clock_report_set_max_transition {*}$args]
}

set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
puts "clock_report: $design $mode $corner, parasitics $parasitics, SDC [file tail $sdc]"

# INTERNAL LATENCY OF HARDENED BLOCKS
# The rising clock-tree path of each clock pin of a block's timing view, as its Liberty file
# states it: {cell {pin {min max}}}.
proc tree_paths {files} {
  set found {}
  foreach file $files {
    if {[file extension $file] ne ".lib"} {
      continue
    }
    set channel [open $file]
    set cell ""
    set pin ""
    set kind ""
    set rising 0
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        continue
      }
      if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        set kind ""
        continue
      }
      if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
        continue
      }
      if {$kind ne "" && [regexp {^\s*cell_rise\s*\(} $line]} {
        set rising 1
        continue
      }
      if {$kind ne "" && $rising && [regexp {values\s*\(\s*"([^"]*)"} $line -> value]} {
        if {![string is double -strict $value]} {
          error "clock_report: $file gives $cell/$pin a $kind clock-tree path as a table ($value)"
        }
        dict set found $cell $pin $kind $value
        set kind ""
        set rising 0
      }
    }
    close $channel
  }
  return $found
}
set tree_paths [tree_paths $libraries]

# SINKS
# Clock pins of registers, SRAMs and hardened blocks. A clock gate passes the clock on, so it is
# part of the tree and no sink.
set sinks {}
set tree_pins {}
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
  lappend tree_pins $pin
  if {[get_property $pin direction] ne "input" || ![get_property $pin is_register_clock]} {
    continue
  }
  set instance [get_cells -of_objects $pin]
  if {[llength [get_pins -of_objects $instance -filter "direction == output && is_clock == 1"]]} {
    continue
  }
  set master [get_property $instance ref_name]
  if {[dict exists $tree_paths $master]} {
    set kind block
  } elseif {[get_property [get_lib_cells -of_objects $instance] is_memory]} {
    set kind sram
  } else {
    set kind register
  }
  lappend sinks [list $pin $kind $master]
}
foreach clock [all_clocks] {
  lappend tree_pins {*}[get_property $clock sources]
}

# INSERTION DELAY
# Late rising arrival at each sink, with the SDC's derates. A block's sink adds the maximum
# clock-tree path of its view.
set latencies {}
set counts {}
set unclocked {}
foreach sink $sinks {
  lassign $sink pin kind master
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set internal 0.0
  if {$kind eq "block"} {
    set paths [dict get $tree_paths $master]
    set pin_name [get_property $pin lib_pin_name]
    if {[dict exists $paths $pin_name max]} {
      set internal [dict get $paths $pin_name max]
    }
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    dict lappend latencies $name [list $kind [expr {$arrival + $internal}] [get_full_name $pin]]
    dict incr counts "$name $kind"
  }
}

proc summary {entries} {
  set values [lmap entry $entries {lindex $entry 1}]
  set sorted [lsort -real -index 1 $entries]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "min %7.1f  max %7.1f  mean %7.1f  skew %7.1f ps  (min at %s, max at %s)" \
    [lindex $low 1] [lindex $high 1] $mean [expr {[lindex $high 1] - [lindex $low 1]}] \
    [lindex $low 2] [lindex $high 2]]
}

dict for {clock entries} $latencies {
  set own [lsearch -all -inline -not -index 0 $entries block]
  set described {}
  foreach {kind label} {register registers sram SRAMs block "hardened blocks"} {
    if {[dict exists $counts "$clock $kind"]} {
      lappend described "[dict get $counts "$clock $kind"] $label"
    }
  }
  puts [format "     latency %-5s %-4s %-9s sinks: %s" $mode $corner $clock [join $described ", "]]
  if {[llength $own]} {
    puts [format "     latency %-5s %-4s %-9s registers and SRAMs  %s" $mode $corner $clock [summary $own]]
  }
  if {[llength $own] != [llength $entries]} {
    puts [format "     latency %-5s %-4s %-9s with blocks' views   %s" $mode $corner $clock [summary $entries]]
  }
}
if {[llength $unclocked]} {
  puts "     latency $mode $corner: [llength $unclocked] sinks get no rising clock edge [lrange $unclocked 0 3]"
}
foreach {master paths} $tree_paths {
  dict for {pin values} $paths {
    puts "     latency $mode $corner: $master/$pin clock-tree path of its view, [join [lmap {kind value} $values {format "%s %.1f ps" $kind $value}] {, }], the maximum added to the pin's arrival"
  }
}

# CLOCK-PATH SLEW
# Every pin and port of each clock's tree, from the source to the sinks.
set failures 0
set worst {}
set over {}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew [get_full_name $pin]]
    }
    if {[dict exists $::clock_path_limits $name] && $slew > [dict get $::clock_path_limits $name]} {
      dict lappend over $name "[get_full_name $pin] [format %.1f $slew]"
    }
  }
}
if {![dict size $worst]} {
  error "clock_report: no clock reaches a pin in $mode"
}
dict for {clock figures} $worst {
  lassign $figures slew pin
  if {[dict exists $::clock_path_limits $clock]} {
    set limit [dict get $::clock_path_limits $clock]
    set count [expr {[dict exists $over $clock] ? [llength [dict get $over $clock]] : 0}]
    set ok [expr {$count == 0}]
    if {!$ok} {
      incr failures
    }
    puts [format "%-4s slew    %-5s %-4s %-9s worst %6.1f ps at %s, limit %s ps, %d pins over %s" \
      [expr {$ok ? "ok" : "FAIL"}] $mode $corner $clock $slew $pin $limit $count \
      [expr {$count ? [lrange [dict get $over $clock] 0 3] : ""}]]
  } else {
    puts [format "     slew    %-5s %-4s %-9s worst %6.1f ps at %s, no clock-path limit in the SDC" \
      $mode $corner $clock $slew $pin]
  }
}

puts "clock_report: $design $mode $corner, $failures failed"
exit [expr {$failures ? 1 : 0}]
