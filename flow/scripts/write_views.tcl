# PARTITION VIEWS
# Run through the flow's 'run' target once for each corner, with CORNERS naming that corner only:
# with several corners loaded, every view gets the slow corner's clock to output. VIEW_SOURCE is
# the database, VIEW_DIR the folder for the LEF and Liberty views. A routed database is read with
# its extracted parasitics (VIEW_SOURCE.spef) and its built tree, a placed one with placement
# estimates and ideal clocks.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "write_views: one corner a session, not $view_corner"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
set routed [file exists $spef]
# A globally routed database has its tree, so its views can carry the clock latency before the
# detailed route exists, which lets the top start its tree early.
set global_routed [string match 5_1_grt* $::env(VIEW_SOURCE)]
if {$routed} {
  read_spef $spef
}
if {$routed || $global_routed} {
  set ::clock_tree_built 1
}

# The views take the functional mode without the input driver, which write_timing_model would
# count into every arc.
set sdc_mode func
set partition_view 1
source $::env(SDC_FILE)
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} elseif {$global_routed} {
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The top balances its tree against the latency inside the view.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
write_timing_model -scene $view_corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
