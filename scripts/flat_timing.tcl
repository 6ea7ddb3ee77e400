# Run in sta through the flow's 'run' target of the top (OPENROAD_EXE set to sta), once for each mode
# and corner. FLAT_TOP and FLAT_PARTITION name the --out folders of full sign-off runs of the two
# levels. A partition SPEF cut short was seen to stop the run with a syntax error (exit 1).
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(DESIGN_NAME)
set partition tile_column
set spef_name [dict get {slow SS fast FF} $corner]
set top_run $::env(FLAT_TOP)
set partition_run $::env(FLAT_PARTITION)

foreach file [list $top_run/layout/final.v $partition_run/layout/final.v \
                   $top_run/parasitics/$spef_name.spef $partition_run/parasitics/$spef_name.spef] {
  if {![file readable $file]} {
    error "flat_timing: $file is missing"
  }
}

# LIBRARIES
# The corner's cells and SRAMs of both levels. The partition's timing view is left out, so that
# its instances link to its netlist.
set libraries {}
foreach file $::env([string toupper $corner]_LIB_FILES) {
  if {![string match $partition* [file tail $file]]} {
    lappend libraries $file
  }
}
foreach name {fakeram_256x64 fakeram7_64x256} {
  lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/$name.lib
}
source [file join [file dirname [info script]] timing_inputs.tcl]
read_libraries $libraries $::env(OBJECTS_DIR)/liberty

# NETLISTS
read_verilog $top_run/layout/final.v
read_verilog $partition_run/layout/final.v
link_design $top

set copies [get_cells * -filter "ref_name == $partition"]
if {[llength $copies] != 4} {
  error "flat_timing: [llength $copies] instances of $partition in $top, the floorplan has 4"
}

# PARASITICS
read_parasitics $top_run/parasitics/$spef_name.spef verilog
foreach copy $copies {
  read_parasitics $partition_run/parasitics/$spef_name.spef verilog -path [get_full_name $copy]
}
report_parasitic_annotation

# CONSTRAINTS
# The clocks are propagated through the built tree at both levels. Before the tree, FLAT_CLOCKS
# set to ideal keeps them ideal, since an unbuffered clock net gives meaningless slack.
set ideal [expr {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal"}]
if {!$ideal} {
  set ::clock_tree_built 1
}
source $::env(PROJECT_DIR)/constraints/${top}_$mode.sdc
foreach clock [all_clocks] {
  if {!$ideal && ![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
puts "flat_timing: $top $mode $corner, clocks [expr {$ideal ? "ideal" : "propagated"}]"

# SLACK
# A driver with loads and without its parasitics fails the run, since its paths would be timed
# without wire.
set failures 0
set unannotated [unannotated_drivers]
if {$unannotated} {
  puts "FAIL flat $mode $corner parasitics: $unannotated drivers with loads lack parasitics"
  incr failures
}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {$worst > 1e29} {
    puts "FAIL flat $mode $corner $check: no constrained path"
    incr failures
    continue
  }
  set worst_ps [sta::time_sta_ui $worst]
  set ok [expr {$worst_ps >= 0.0}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s flat %-5s %-4s %-5s worst %8.1f ps  total %10.1f ps" \
    [expr {$ok ? "ok" : "FAIL"}] $mode $corner $check $worst_ps [sta::time_sta_ui $total]]
  report_checks -path_delay $side -group_path_count 1 -sort_by_slack -fields {slew capacitance} -digits 1
}

# ENDPOINTS BY LEVEL
# Worst slack at the registers, SRAMs and outputs of each partition copy and of the top, for a
# comparison with each level's own sign-off. Hold inside a partition reads a few ps worse here.
set groups {}
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach sram [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
  lappend endpoints {*}[get_pins -of_objects $sram -filter "direction == input"]
}
set copy_names [lmap copy $copies {get_full_name $copy}]
foreach pin $endpoints {
  set level [lindex [split [get_full_name $pin] /] 0]
  if {$level ni $copy_names} {
    set level $top
  }
  dict lappend groups $level $pin
}
dict for {level pins} $groups {
  set figures {}
  foreach side {max min} {
    set slacks [lmap path [find_timing_paths -path_delay $side -to $pins] {$path slack}]
    lappend figures [expr {[llength $slacks] ? [format %.1f [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]] : "none"}]
  }
  puts [format "     flat %-5s %-4s %-12s setup %8s ps  hold %8s ps  (%d endpoints)" $mode $corner $level {*}$figures [llength $pins]]
}

puts "flat_timing: $top $mode $corner, $failures failed"
exit [expr {$failures ? 1 : 0}]
