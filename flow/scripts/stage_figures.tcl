# STAGE FIGURES
# Writes REPORTS_DIR/STAGE_summary.txt and a row of WORK_HOME/route_runs.tsv for the loaded
# design, whose parasitics the caller has set, with the global router's overflow and the detailed
# router's violation count that the caller gives. Cell area leaves out fill, decap and taps, and
# utilization counts cells with taps, and macros, over the core.
proc stage_figures {stage overflow violations} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # AREA
  set cells 0
  set slvt 0
  set cell_area 0.0
  set tap_area 0.0
  set fill_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  # WIRES
  # The detailed router's own total, from its log and from the ECO's where the ECO routed again.
  # The database's wire length is not read here: this build's dbWire getLength returns a pointer
  # to the number, not the number, which stopped run 30's final report.
  set wire_length -
  if {![regexp {^[1-4]_|^5_1_} $stage]} {
    foreach log {5_2_route.log 5_4_eco.log} {
      set path $::env(LOG_DIR)/$log
      if {![file exists $path]} {
        continue
      }
      set channel [open $path]
      foreach {line value} [regexp -all -inline -line {^Total wire length = ([0-9.]+) um\.$} [read $channel]] {
        set wire_length $value
      }
      close $channel
    }
    if {$wire_length eq "-"} {
      error "stage_figures: no total wire length in the detailed router's log"
    }
  }

  # TIMING
  set figures [list stage $stage]
  foreach corner $::env(CORNERS) {
    lappend figures setup_wns_${corner}_ps [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    lappend figures setup_tns_${corner}_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
    lappend figures hold_wns_${corner}_ps [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    lappend figures hold_tns_${corner}_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]
  }
  lappend figures cells $cells cell_area_um2 $cell_area tap_area_um2 $tap_area \
    fill_area_um2 $fill_area macro_area_um2 $macro_area core_area_um2 $core_area \
    utilization_pct $utilization slvt_pct [expr {100.0 * $slvt / max($cells, 1)}] \
    wire_length_um $wire_length overflow $overflow router_violations $violations

  set out [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  foreach {name value} $figures {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.2f $value]
    }
    puts $out [format "%-22s %s" $name $value]
  }
  close $out
  puts [exec cat $::env(REPORTS_DIR)/${stage}_summary.txt]

  # RUN TABLE
  set table $::env(WORK_HOME)/route_runs.tsv
  set new [expr {![file exists $table]}]
  set rows [open $table a]
  if {$new} {
    puts $rows [join [concat date [dict keys $figures]] "\t"]
  }
  set values [list [clock format [clock seconds] -format "%Y-%m-%d %H:%M" -gmt 1]]
  foreach value [dict values $figures] {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.1f $value]
    }
    lappend values $value
  }
  puts $rows [join $values "\t"]
  close $rows

  # WORST PATHS
  set paths $::env(REPORTS_DIR)/${stage}_paths.txt
  set channel [open $paths w]
  close $channel
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      report_checks -scenes $corner -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout input_pins} -digits 1 >> $paths
      report_checks -scenes $corner -path_delay $delay -group_path_count 100 -format end >> $paths
    }
  }
}
