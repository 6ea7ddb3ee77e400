# FINAL TIMING
# Run through the flow's 'run' target with REPORT_STAGE naming the database, for example 6_final.
# Each corner reads the extracted parasitics under its own name, and the constraints are read
# after them with the tree built, so that the port budgets count from the registers' mean clock
# arrival on the final wires, as sign-off reads them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# The output loads are set before the budgets are measured, and a load set after a timing update
# is not timed correctly until the parasitics are read again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
}

# ROUTER COUNTS
# The global router prints its overflow in the last line of each congestion table, and the
# detailed router writes one entry a violation into its report.
set overflow -
set channel [open $::env(LOG_DIR)/5_1_grt.log]
foreach {line value} [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} [read $channel]] {
  set overflow $value
}
close $channel
# The last route's report: the ECO stage's when it routed, else the routing stage's.
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if {![file exists $drc_report]} {
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

source $::env(FLOW_DIR)/scripts/stage_figures.tcl
stage_figures $::env(REPORT_STAGE) $overflow $violations
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
