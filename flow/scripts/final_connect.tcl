# SUPPLY PINS OF DO-NOT-TOUCH CELLS
# Sourced by the finish stage before its own global_connect and the final database. That
# global_connect, like the ECO stage's, skips every cell marked do-not-touch (ODB-0383): the clock
# tree's buffers, whose supply pins stayed on no net (run 30: 1,882 pins of 941 cells, run 32:
# 1,850 of 925), which sign-off's grid check reports and which leave the static drop uncounted.
# The marks are lifted for the connection and put back. A level's own hook before the final report
# is named by LEVEL_PRE_FINAL_REPORT_TCL and sourced after it.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Every supply pin must now be on a net.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  error "final_connect: $open supply pins on no net after global_connect"
}
puts "final_connect: supply pins of [llength $held] do-not-touch cells connected, none left open"

if {[info exists ::env(LEVEL_PRE_FINAL_REPORT_TCL)] && $::env(LEVEL_PRE_FINAL_REPORT_TCL) ne ""} {
  source $::env(LEVEL_PRE_FINAL_REPORT_TCL)
}
