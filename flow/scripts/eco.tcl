# TIMING ECO ON THE ROUTED DATABASE
# Run through the flow's 'run' target on ECO_SOURCE (the routed and filled database), writing
# ECO_RESULT. The database is extracted and timed at each corner as sign-off times it. It is
# written with only its supply pins connected when it has no setup, hold, slew or capacitance miss.
# Otherwise repair_design mends slew and capacitance, and repair_timing works on setup and hold
# unless more endpoints than ECO_MAX_ENDPOINTS miss, since that many misses need a change before
# routing and an ECO would reroute much of the block. Only the nets whose pins changed or moved are
# routed again, and fill and supplies are put back. Run 30's routed partition had 251 pins over the
# slew limit at SS where the global route's estimate had none.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set result $::env(RESULTS_DIR)/$::env(ECO_RESULT)

# EXTRACTION
# Extraction runs on the source database in a session of its own, and this session only reads the
# SPEF. Extraction rewrites the wires that it measures and drops the router's patches, so a database
# written after it breaks minimum area and via enclosure wherever a patch had been.
set spef $::env(RESULTS_DIR)/$::env(ECO_SOURCE).spef
set script $::env(OBJECTS_DIR)/eco_extract.tcl
set channel [open $script w]
puts $channel "read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $channel "write_spef $spef"
close $channel
exec {*}$::env(OPENROAD_CMD) -no_splash $script >@ stdout 2>@ stderr

# PARASITICS AND CONSTRAINTS
# The output loads are set before the budgets are measured, and the parasitics are read again
# after them, since a load set after a timing update is not timed until then.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_tns
report_worst_slack -max
report_worst_slack -min

set misses [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
# Setup within SETUP_SLACK_MARGIN (ps) of met, or hold within HOLD_SLACK_MARGIN, counts as a miss
# here, since sign-off's extraction can read a few ps worse than this one.
set setup_ps [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_ps [expr {[sta::worst_slack_cmd min] * 1e12}]
set near [expr {$setup_ps < $::env(SETUP_SLACK_MARGIN) || $hold_ps < $::env(HOLD_SLACK_MARGIN)}]
puts [format "eco: %d endpoints miss setup or hold, %d pins miss slew or capacitance, worst setup %.1f ps, hold %.1f ps" \
  $misses $electrical $setup_ps $hold_ps]
set repair_timing [expr {($misses > 0 || $near) && $misses <= $::env(ECO_MAX_ENDPOINTS)}]

# CLOCK LEAVES
# The tree hook sizes its gate groups on the placement estimate, and a group's routed leaf wire can
# be much slower: in run 59 one BUFx12f (clknet_gate_272) drove 32 left-context registers through
# 9 fF and 4.0 kOhm of M2 and M3 wire, 16 ps at its output and 81.5 ps of clock-pin slew at the
# farthest registers at typical, against the 60 ps limit. When ECO_CLOCK_SLEW is set, each net of
# the tree (clknet_*) with one buffer driving only register and gate clock pins, any of them over
# ECO_CLOCK_SLEW ps at the slow corner on this extraction, is chosen here and split after the
# repairs below: its sinks divide at the median along the longer side of their box, and the half
# whose centre lies farther from the driver moves to a second driver of the same cell on the same
# input net, placed at that centre. The split comes after the repairs, since a repair run after it
# stopped with EST-0104 (inconsistent parasitics state) on run 55's routed partition; no repair
# times the split nets, which sign-off times.
set splits {}
if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne ""} {
  set bound $::env(ECO_CLOCK_SLEW)
  foreach sta_net [get_nets -quiet clknet_*] {
    set drivers [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      continue
    }
    set sinks {}
    set worst 0.0
    set clock_pins_only 1
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction==input"] {
      if {![get_property $pin is_clock]} {
        set clock_pins_only 0
        break
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lappend sinks [sta::sta_to_db_pin $pin]
    }
    if {$clock_pins_only && [llength $sinks] >= 4 && $worst > $bound} {
      lappend splits [list [sta::sta_to_db_net $sta_net] [sta::sta_to_db_inst [get_cells -of_objects $drivers]] \
        $sinks $worst]
    }
  }
}
puts "eco: [llength $splits] clock nets over the clock sink slew bound"

# ROUTER VIOLATIONS LEFT
# The detailed route can end with a few violations that its last iterations do not move (run 32:
# a short and a spacing miss on M3 between two signal nets and the supply straps stood through
# its last iterations). The signal nets that the routing stage's last report names lose their wires and are
# routed again with the nets that the repair changes.
# This stage's own route writes its report to 5_4_eco_drc.rpt, which it removes first, so that the
# routing stage's report stays the input of a stage run again and the final report finds the
# report of the last route (run 55's ECO wrote over the routing stage's report, and a second run of
# the stage read the ECO's markers on nets that its source database does not have).
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set eco_drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete $eco_drc_report
if {![file readable $drc_report]} {
  error "eco: no report of the detailed route at $drc_report"
}
set drc_nets {}
set channel [open $drc_report]
foreach {line name} [regexp -all -inline {net:(\S+)} [read $channel]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: the net $name of $drc_report is not in the database"
  }
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend drc_nets [$net getName]
  }
}
close $channel
set drc_nets [lsort -unique $drc_nets]
puts "eco: the detailed route left violations on [llength $drc_nets] signal nets"

if {!$repair_timing && $electrical == 0 && ![llength $drc_nets] && ![llength $splits]} {
  puts "eco: the database is written unchanged"
  # The cells that the tree and the repairs added get their supply pins here as on the repaired
  # path (run 30: 1,882 supply pins on no net when this stage wrote its source unchanged).
  global_connect
  write_db $result.odb
  write_sdc -no_timestamp $result.sdc
  exit 0
}
if {$misses > $::env(ECO_MAX_ENDPOINTS)} {
  puts "eco: more than $::env(ECO_MAX_ENDPOINTS) endpoints miss, so timing is not repaired here"
}

# PIN PLACES BEFORE THE REPAIR
# A net's signature holds each pin with its cell's footprint, place and orientation. The kit's
# three threshold-voltage libraries draw each cell alike but for the implant layer, so a cell that
# the repair only swaps to another threshold voltage keeps its nets' wires. In a scratch ECO on
# run 30's partition 294 of the 360 cells that the repair changed were such swaps.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_signature $net]
  }
}
set cells_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ESTIMATES FOR THE NETS THAT THE REPAIR CHANGES
# The repair times each net that it makes or changes on the session's estimate. With only the SPEF
# read there is none, and it timed them on wire-load models (EST-0027): on run 32 it drove 43 to
# 53 fF of wire from HB1xp67 buffers (final report -499.0 ps), and with the hold cells kept out
# (run 35) its new and resized nets still came out slow, the worst a driver upsized from BUFx10 to
# BUFx16f whose 39 fF, 192 um wire was routed again as 54 fF, 289 um with three times the vias
# (-194.3 ps). The incremental global route had no route to start from, gave the changed nets no
# new guides, and the detailed router routed them on the routing stage's old ones.
# So the block is routed globally here as the routing stage routes it, with its reserve, every net
# is estimated from that route, and the SPEF is read over the estimate: a net that the repair
# leaves alone keeps its extracted parasitics, and one that it makes or changes is estimated from
# its own global route, made again incrementally, whose guides the detailed router then follows.
# Extraction read signal wires 12 to 17% heavier than the global route's estimate (median over
# 12,437 nets of run 30's partition, runs/partition_route.rst), so the estimate takes the layers'
# capacitance at ECO_WIRE_CAP_SCALE times the kit's figures; resistance and vias keep the kit's.
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_LAYER_ADJUSTMENT)
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_estimate.rpt
rename set_layer_rc kit_set_layer_rc
proc set_layer_rc {args} {
  set index [lsearch -exact $args -capacitance]
  if {$index >= 0 && [lsearch -exact $args -via] < 0} {
    lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $::env(ECO_WIRE_CAP_SCALE)}]
  }
  kit_set_layer_rc {*}$args
}
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_layer_rc {}
rename kit_set_layer_rc set_layer_rc
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "eco: SPEF read over the global route's estimate"
report_worst_slack -max
report_worst_slack -min

# REPAIR
# The kit's hold cells (HB1xp67 to HB4xp67) are for hold alone: slew, capacitance and setup repair
# may not buffer with them, and the hold repair gets them back. The setup repair removes no buffer:
# a removed buffer joins two routed nets into one to be routed again, and on run 32's routed
# partition the repair of a68e39c stopped with a segmentation fault after buffer removals, where the
# same repair without them finished in a scratch session on the same database. The same repair on
# placement estimates in place of the global route's stopped with a segmentation fault at its
# first move, with or without buffer removal.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set_dont_use $hold_cells
repair_design_helper
if {$repair_timing} {
  repair_timing_helper -setup -skip_buffer_removal

  # The hold cells are dont-use while the setup repair runs, yet on run 56's top it turned five
  # slew buffers (BUFx3) into HB3xp67 cells, one of which then drove 21 loads at 458 ps of slew, and
  # the final report read -332 ps of setup where the extraction had read -34 ps before the repair.
  # A cell that the setup repair turned into a hold cell takes its former cell again.
  set reverted 0
  foreach sta_inst [get_cells *] {
    if {![string match HB* [get_property $sta_inst ref_name]]} {
      continue
    }
    set name [[sta::sta_to_db_inst $sta_inst] getName]
    if {![dict exists $masters_before $name] || [string match HB* [dict get $masters_before $name]]} {
      continue
    }
    sta::replace_cell_cmd $sta_inst [lindex [get_lib_cells */[dict get $masters_before $name]] 0]
    incr reverted
  }
  puts [format "eco: %d cells that the setup repair made hold cells take their former cells, setup %.1f ps" \
    $reverted [expr {[sta::worst_slack_cmd max] * 1e12}]]
  unset_dont_use $hold_cells
  repair_timing_helper -hold

  # The hold repair keeps each fix clear of setup misses. On run 47's routed partition it left
  # scan_in[0] into its chain's first flop at -25.6 ps, a path with +237 ps of setup slack, after
  # about 250 buffers that did not touch the path; a pass without that guard mended it. Over every
  # endpoint such a pass also takes paths whose setup is tight: on run 56's routed top (a scratch
  # run of this stage) it took setup from -32.4 ps to -79.2 ps. So the pass without the guard
  # takes one endpoint at a time, and only those that still miss hold with at least
  # ECO_HOLD_SETUP_ROOM ps of setup slack. The others are listed and left to sign-off.
  if {[sta::worst_slack_cmd min] < 0} {
    set setup_before [sta::worst_slack_cmd max]
    set tns_before [sta::total_negative_slack_cmd max]
    set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
    # A path end lives only until the timer's next update, so the endpoint pins are taken first.
    # get_property gives slacks in the constraints' unit, ps.
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
      lappend pins [$path pin]
    }
    set repaired 0
    set left 0
    foreach pin $pins {
      set hold_slack [get_property $pin slack_min]
      if {$hold_slack >= 0} {
        continue
      }
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack < $::env(ECO_HOLD_SETUP_ROOM)} {
        puts [format "eco: hold %.1f ps left at %s, setup slack %.1f ps" $hold_slack [get_full_name $pin] $setup_slack]
        incr left
        continue
      }
      rsz::repair_hold_pin $pin 0.0 $hold_margin 1 0.2 100
      incr repaired
    }
    puts [format "eco: hold pass without the setup guard on %d endpoints (%d left): setup %.1f ps to %.1f ps, TNS %.2f ns to %.2f ns" \
      $repaired $left [expr {$setup_before * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}] \
      [expr {$tns_before * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  }
}
# SPLIT OF THE CLOCK NETS CHOSEN ABOVE
set count 0
foreach split $splits {
  lassign $split net driver sinks worst
  if {$net eq "NULL" || $driver eq "NULL" || "NULL" in $sinks} {
    error "eco: a clock net over the bound, its driver or a sink has no database object"
  }
  set net_name [$net getName]
  set driver_name [$driver getName]
  set master [$driver getMaster]
  set input_net "NULL"
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  if {$input_net eq "NULL"} {
    error "eco: the clock buffer $driver_name has no input net"
  }
  set placed {}
  set x_low 1e12
  set x_high -1e12
  set y_low 1e12
  set y_high -1e12
  foreach iterm $sinks {
    if {[$iterm getNet] ne $net} {
      error "eco: a clock pin of $net_name is no longer on it after the repairs"
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend placed [list $iterm $x $y]
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set axis [expr {$x_high - $x_low >= $y_high - $y_low ? 1 : 2}]
  set placed [lsort -integer -index $axis $placed]
  set half [expr {[llength $placed] / 2}]
  set parts [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]]
  set driver_box [$driver getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set centres {}
  set distances {}
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach entry $part {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set centre_x [expr {$sum_x / [llength $part]}]
    set centre_y [expr {$sum_y / [llength $part]}]
    lappend centres [list $centre_x $centre_y]
    lappend distances [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
  }
  set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
  incr count
  set new_inst [odb::dbInst_create $block $master "eco_clkbuf_$count"]
  set new_net [odb::dbNet_create $block "eco_clknet_$count"]
  $new_net setSigType CLOCK
  foreach iterm [$new_inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $new_net
    }
  }
  foreach entry [lindex $parts $far] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  lassign [lindex $centres $far] centre_x centre_y
  $new_inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
  $new_inst setPlacementStatus PLACED
  puts [format "eco: clock net %s (%d sinks, %.1f ps at SS) split, %d sinks to eco_clkbuf_%d" \
    $net_name [llength $sinks] $worst [llength [lindex $parts $far]] $count]
}
puts "eco: $count clock nets split"

# LEGALIZATION OF THE NEW AND RESIZED CELLS
# Every cell that the repair left as it was (same footprint, place and orientation) is LOCKED
# while the placer legalizes, so that only the cells that the repair added, resized or moved can
# move, and it is PLACED again afterwards. In run 47's ECO, with every cell free, 1,708 cells
# changed, 5,245 nets were routed again with their row neighbours' nets, and the router had 6,620
# violations left after five iterations; how many of those cells the legalizer alone had moved was
# not counted.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[dict get $cells_before $name] eq [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells held in place while the placer legalizes"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NEIGHBOURS OF THE CHANGED CELLS
# In run 44 the ECO's router stopped twice with DRT-1231 on a scan-enable pin of a flop that the
# repair had not touched, and each retry cost a full router run. A cell that the repair adds,
# resizes or moves can take the access points of its neighbours' pins, so the signal nets of every
# cell within 0.5 um of a changed cell in its row lose their wires as well, and the router finds
# new access to their pins in its first run. Clock nets keep their wires. On run 45's placement,
# 20 cells moved by one site gave 97 such nets.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set shape [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $shape} {
    lappend changed_cells $inst
  }
}
set bucket_width 5000
set buckets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isPad]} {
    continue
  }
  set box [$inst getBBox]
  for {set column [expr {[$box xMin] / $bucket_width}]} {$column <= [$box xMax] / $bucket_width} {incr column} {
    dict lappend buckets [$box yMin],$column $inst
  }
}
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set reach 500
set neighbour_nets {}
foreach inst $changed_cells {
  set box [$inst getBBox]
  set low [expr {[$box xMin] - $reach}]
  set high [expr {[$box xMax] + $reach}]
  for {set column [expr {$low / $bucket_width}]} {$column <= $high / $bucket_width} {incr column} {
    if {![dict exists $buckets [$box yMin],$column]} {
      continue
    }
    foreach other [dict get $buckets [$box yMin],$column] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $low || [$other_box xMin] > $high || $other eq $inst} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        dict set neighbour_nets [$net getName] $net
      }
    }
  }
}
set drc_nets_in [llength $drc_nets]
dict for {name net} $neighbour_nets {
  if {![clock_net $net]} {
    lappend drc_nets $name
  }
}
set drc_nets [lsort -unique $drc_nets]
puts "eco: [llength $changed_cells] cells changed, [expr {[llength $drc_nets] - $drc_nets_in}] nets of their row neighbours routed again"

# ROUTING OF THE CHANGED NETS
set reroute {}
foreach name $drc_nets {
  dict set reroute $name 1
}
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net] \
    && ![dict exists $reroute $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets routed again"
# The incremental global route may end over the reserve that the routing stage holds back for the
# detailed router, which here routes only these nets among finished wires (run 32 at a261006:
# GRT-0116 on 1,072 nets); its guides are taken all the same and the router's own count decides.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# PIN ACCESS
# The router can stop with DRT-1231 on a pin that it finds no access point for, on a net that the
# repair did not touch (a flop's scan enable in a scratch run on run 30's partition). The nets of
# the pins that its log names lose their wires too, and the router runs again, up to three times.
proc access_failures {log} {
  set pins {}
  set channel [open $log]
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} \
    [read $channel]] {
    lappend pins $pin
  }
  close $channel
  return [lsort -unique $pins]
}

set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set attempt 0
while {[catch {detailed_route -output_drc $eco_drc_report \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1} message]} {
  if {![string match *DRT-1231* $message] || [incr attempt] > 3} {
    error $message
  }
  set pins [access_failures $log]
  if {![llength $pins]} {
    error "eco: DRT-1231 with no pin named in $log"
  }
  set nets 0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr nets
    }
  }
  puts "eco: DRT-1231 on [llength $pins] pins, $nets more nets routed again (attempt $attempt)"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $result.odb
write_sdc -no_timestamp $result.sdc
