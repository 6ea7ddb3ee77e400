# Run through the flow's 'run' target of the partition: UTILIZATION_ODB names the database, and
# TARGET_UTILIZATION comes from the flow's settings. A copy of the placed partition without two of
# its 256x64 SRAMs was seen to fail at 48.15%.
set window 1.0
set target $::env(TARGET_UTILIZATION)
set input $::env(UTILIZATION_ODB)
if {![file readable $input]} {
  error "check_utilization: $input is missing"
}
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Standard cells without fill and decap, taps included, and macros, over the core.
set cell_area 0.0
set macro_area 0.0
set left_out_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set left_out_area [expr {$left_out_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0} {
  error "check_utilization: [$block getName] has no core area"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set ok [expr {abs($utilization - $target) <= $window}]
puts [format "%-4s utilization %s: %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2; fill and decap %.1f um2 not counted), target %s%% within %.1f point" \
  [expr {$ok ? "ok" : "FAIL"}] [$block getName] $utilization $cell_area $macro_area $core_area \
  $left_out_area $target $window]
exit [expr {$ok ? 0 : 1}]
