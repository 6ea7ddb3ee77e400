# PLACED TIMING AND AREA
# Run through the flow's 'run' target with REPORT_STAGE naming the database, for example
# 3_3_place_gp. Setup is read at the slow corner with the SDC's derates and uncertainty.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_summary.txt
set out [open $report_file w]

# AREA
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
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
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# TIMING
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]

puts $out "stage        $::env(REPORT_STAGE)"
puts $out [format "setup_wns_ps %.1f" [sta::time_sta_ui $setup_wns]]
puts $out [format "setup_tns_ps %.1f" [sta::time_sta_ui $setup_tns]]
puts $out [format "hold_wns_ps  %.1f" [sta::time_sta_ui $hold_wns]]
puts $out "cells        $cells"
puts $out "taps         $taps"
puts $out [format "slvt_pct     %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $out [format "cell_area    %.1f" $cell_area]
puts $out [format "macro_area   %.1f" $macro_area]
puts $out [format "core_area    %.1f" $core_area]
puts $out [format "utilization  %.2f" $utilization]
close $out

# The level's run table gets a row for every report.
set table $::env(WORK_HOME)/runs.tsv
set new [expr {![file exists $table]}]
set rows [open $table a]
if {$new} {
  puts $rows "date\tstage\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\tcells\tcell_area_um2\tutilization_pct\tslvt_pct"
}
puts $rows [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%.2f\t%.1f" \
  [clock format [clock seconds] -format "%Y-%m-%d %H:%M" -gmt 1] $::env(REPORT_STAGE) \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] \
  $cells $cell_area $utilization [expr {100.0 * $slvt / max($cells, 1)}]]
close $rows

set paths_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_setup_paths.txt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $paths_file
report_checks -corner slow -path_delay max -group_path_count 200 -format end >> $paths_file
puts [exec cat $report_file]
