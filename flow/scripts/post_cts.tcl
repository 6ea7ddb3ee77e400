# CLOCK PARASITICS
# The tree is lined up on the parasitics of a global route of the whole partition when
# CLOCK_BALANCE_ROUTED is 1, and on placement estimates otherwise. On placement estimates, the
# branches came 0 to 60 ps later once globally routed, and two gated branches in the congested
# CDEF channel 212 ps later (run 24). The route is kept up to date after each change of the tree.
set ::clock_balance_routed [expr {[info exists ::env(CLOCK_BALANCE_ROUTED)] && $::env(CLOCK_BALANCE_ROUTED)}]
set ::clock_route_open 0

proc clock_parasitics {} {
  if {!$::clock_balance_routed} {
    estimate_parasitics -placement
    return
  }
  if {$::clock_route_open} {
    global_route -end_incremental -allow_congestion
  } else {
    set_global_routing_layer_adjustment $::env(CLOCK_BALANCE_LAYERS) $::env(GRT_LAYER_ADJUSTMENT)
    global_route -congestion_iterations 30 -allow_congestion
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
  set ::clock_route_open 1
}

proc clock_route_close {} {
  if {$::clock_route_open} {
    global_route -end_incremental -allow_congestion
    set ::clock_route_open 0
  }
}

# CLOCK BALANCE
# The builder was given only the clock roots, so the registers behind the gates (one or two
# buffers and the gate below the builder's leaves) come later than the ungated ones. Each gate and
# each leaf buffer of ungated registers gets as many buffers in front of its clock pin as bring
# the mean arrival of its registers to that of the latest group, at the first corner. Buffers
# that all groups below one buffer of the tree need are placed once, in front of that buffer.

# Late rising arrival (ps) of a register clock pin at the corner.
proc arrival {iterm corner} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set late ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> scene] && $scene eq $corner} {
      set time [$path arrival]
      if {$late eq "" || $time > $late} {
        set late $time
      }
    }
  }
  $paths finish
  return [expr {$late eq "" ? "" : $late * 1e12}]
}

# Register clock pins below a net, through buffers and gates.
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend found $iterm
      } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

proc mean_arrival {iterms corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set time [arrival $iterm $corner]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# GROUPS
# A group is entered at the clock pin of a gate, or at the input of a builder's buffer whose net
# clocks ungated registers.
proc balance_groups {block} {
  set groups {}
  foreach name $::gated_branches {
    set gate [$block findInst $name]
    lappend groups [list [$gate findITerm CLK] [registers_below [[$gate getFirstOutput] getNet]]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      set sink_master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$sink_master isSequential] && ![$sink_master isBlock] \
        && ![string match ICG* [$sink_master getName]]} {
        lappend registers $iterm
      }
    }
    set driver [$net getFirstOutput]
    if {![llength $registers] || $driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]] || [string match clkbuf_gate_* [$driver_inst getName]]} {
      continue
    }
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend groups [list $iterm $registers]
      }
    }
  }
  return $groups
}

proc insert_chain {block master buffer_in buffer_out pin stages index} {
  lassign [[$pin getInst] getLocation] x y
  set feed [$pin getNet]
  $pin disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr index
    set buffer [odb::dbInst_create $block $master clkbuf_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_delay_$index]
    $net setSigType CLOCK
    [$buffer findITerm $buffer_in] connect $feed
    [$buffer findITerm $buffer_out] connect $net
    set feed $net
  }
  $pin connect $feed
  return $index
}

# Delays that every group below a net of the tree shares move up in front of the buffer that
# drives the net, where the registers of those groups share them, so that on-chip variation on
# them counts on neither side of a hold check between the groups. It returns the smallest number
# of stages below the net and records in ::chain_stages the stages for each pin.
proc shared_stages {net planned tree_cell top} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $planned $iterm]} {
      lappend children [list $iterm [dict get $planned $iterm]]
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[[$inst getMaster] getName] eq $tree_cell && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set below [shared_stages [$output getNet] $planned $tree_cell 0]
      if {$below ne ""} {
        lappend children [list $iterm $below]
      }
    }
  }
  if {![llength $children]} {
    return ""
  }
  set shared [expr {$top ? 0 : [tcl::mathfunc::min {*}[lmap child $children {lindex $child 1}]]}]
  foreach child $children {
    dict set ::chain_stages [lindex $child 0] [expr {[lindex $child 1] - $shared}]
  }
  return $shared
}

if {[info exists ::gated_branches] && [llength $::gated_branches]} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  lassign [buffer_pins $master] buffer_in buffer_out
  set corner [lindex $::env(CORNERS) 0]

  set_propagated_clock [all_clocks]
  clock_parasitics
  set stage_delay 17.0 ;# ps, a BUFx12f stage at the slow corner, measured again below
  set index 0

  # Within a gate's branch, every group buffer is delayed to within CLOCK_GATE_SKEW ps of the latest
  # one, whose way from the gate is longest. Lined up exactly, the branches took 1,900 buffers. Delays that all group buffers below a buffer of the branch need go in front
  # of that buffer. The gate is then delayed as a whole with the others.
  set chains {}
  foreach name $::gated_branches {
    set gate [$block findInst $name]
    set leaves {}
    set nets [list [[$gate getFirstOutput] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} {
          continue
        }
        set below [[[$iterm getInst] getFirstOutput] getNet]
        set registers {}
        foreach sink [$below getITerms] {
          if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
            lappend registers $sink
          }
        }
        if {[llength $registers]} {
          lappend leaves [list $iterm [mean_arrival $registers $corner]]
        } else {
          lappend nets $below
        }
      }
    }
    if {[llength $leaves] < 2} {
      continue
    }
    set latest [expr {[tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]] - $::env(CLOCK_GATE_SKEW)}]
    set planned {}
    foreach leaf $leaves {
      set stages [expr {int(floor(($latest - [lindex $leaf 1]) / $stage_delay + 0.5))}]
      dict set planned [lindex $leaf 0] [expr {max($stages, 0)}]
    }
    set ::chain_stages {}
    shared_stages [[$gate getFirstOutput] getNet] $planned [$master getName] 1
    dict for {pin stages} $::chain_stages {
      if {$stages > 0} {
        lappend chains [list $pin $stages]
      }
    }
  }
  set added 0
  foreach chain $chains {
    set index [insert_chain $block $master $buffer_in $buffer_out {*}$chain $index]
    incr added [lindex $chain 1]
  }
  clock_parasitics
  puts "clock_balance: $added buffers in front of group buffers within the gates' branches"

  # Two rounds: the first with an estimated stage delay, the second with the one it measured.
  for {set round 1} {$round <= 2} {incr round} {
    set groups [balance_groups $block]
    set means {}
    foreach group $groups {
      lappend means [mean_arrival [lindex $group 1] $corner]
    }
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}[lsearch -all -inline -not $means ""]]
    }
    set ranked {}
    foreach group $groups mean $means {
      set pin [lindex $group 0]
      lappend ranked [list $mean [[$pin getInst] getName] [llength [lindex $group 1]]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 [lsearch -all -inline -not -index 0 $ranked ""]] 0 4] {
      puts [format "clock_balance: %.1f ps behind %s (%d registers)" {*}$entry]
    }
    set planned {}
    set delayed {}
    foreach group $groups mean $means {
      if {$mean eq ""} {
        continue
      }
      set stages [expr {int(floor(($target - $mean) / $stage_delay + 0.5))}]
      dict set planned [lindex $group 0] [expr {max($stages, 0)}]
      if {$stages > 0} {
        lappend delayed [list [lindex $group 1] $mean $stages]
      }
    }
    set ::chain_stages $planned
    if {$round == 1} {
      set ::chain_stages {}
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          shared_stages [[$block findBTerm [get_full_name $source]] getNet] $planned [$master getName] 1
        }
      }
    }
    set added 0
    dict for {pin stages} $::chain_stages {
      if {$stages > 0} {
        set index [insert_chain $block $master $buffer_in $buffer_out $pin $stages $index]
        incr added $stages
      }
    }
    puts [format "clock_balance: round %d, %d groups, latest %.1f ps, %d buffers in front of %d groups" \
      $round [llength $groups] $target $added [llength $delayed]]
    clock_parasitics
    if {$round == 1 && [llength $delayed]} {
      set step_sum 0.0
      set step_count 0
      foreach entry $delayed {
        lassign $entry registers before stages
        set after [mean_arrival $registers $corner]
        set step_sum [expr {$step_sum + ($after - $before)}]
        incr step_count $stages
      }
      set stage_delay [expr {$step_sum / $step_count}]
      puts [format "clock_balance: %.1f ps for each buffer in front of a group" $stage_delay]
    }
  }
}

# MACRO CLOCK PINS
# Each macro clock pin that the hook before the tree took off gets a tree buffer of its own beside
# the pin. The buffer hangs on the net that feeds the leaf nearest to the macro, a leaf being a net
# of the tree below the macro's old net that clocks registers. The macro is then clocked a little
# ahead of the registers around it, which cuts the hold buffers on its inputs (an SRAM input
# holds for 55 ps), while its outputs, 240 ps after the clock, keep their margin. On a leaf the
# macro came 60 ps after the registers, and its data inputs took chains of ten hold buffers.
set block [ord::get_db_block]

set ::registers {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} {
    dict set ::registers [$inst getId] 1
  }
}

proc is_tree_cell {master} {
  set cells [get_lib_cells -quiet */[$master getName]]
  if {![llength $cells]} {
    return 0
  }
  set cell [lindex $cells 0]
  return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $::registers [$inst getId]]} {
        set clocks_registers 1
      } elseif {[is_tree_cell [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$clocks_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return $net
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [[$iterm getInst] getBBox]]
    }
  }
  return ""
}

if {![info exists ::macro_clock_pins]} {
  error "post_cts: the hook before the tree did not run"
}
set dbu [$block getDbUnitsPerMicron]
set macro_clock_count 0
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set [expr {[$mterm getIoType] eq "INPUT" ? "buffer_in" : "buffer_out"}] [$mterm getName]
  }
}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name mterm_name net_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  lassign [centre [$iterm getBBox]] pin_x pin_y

  set best ""
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    set place [driver_centre $leaf]
    if {$place eq ""} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf of $net_name for $inst_name"
  }
  set macro_box [[$block findInst $inst_name] getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  incr macro_clock_count
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$macro_clock_count]
  $buffer setLocation [expr {$edge + $side * round($::env(MACRO_CLOCK_BUFFER_GAP) * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$macro_clock_count]
  $net setSigType CLOCK
  set feed [driver_input $best]
  [$buffer findITerm $buffer_in] connect $feed
  [$buffer findITerm $buffer_out] connect $net
  $iterm connect $net
  puts [format "post_cts: %s from %s, which feeds %s %.1f um away" $inst_name [$feed getName] \
    [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Where the registers were balanced, each macro then comes MACRO_CLOCK_LEAD ps ahead of their
# mean arrival. A macro that is late moves up the tree a net at a time, and one that is early
# gets a chain of its own. Fed below a leaf's chain, the macros came 13 to 33 ps after the
# registers' mean at the slow corner, and their inputs took 1,500 more hold buffers. A late
# macro takes its clock through a tap buffer beside the driver of the net, because its wire
# hung on a net shared by several leaves put one leaf 57 ps after the registers' mean.
if {[info exists target] && [llength $::macro_clock_pins]} {
  set wanted [expr {$target - $::env(MACRO_CLOCK_LEAD)}]
  set tap_count 0
  for {set step 0} {$step < 8} {incr step} {
    clock_parasitics
    sta::worst_slack_cmd max
    set moved 0
    foreach entry $::macro_clock_pins {
      lassign $entry inst_name mterm_name
      set iterm [[$block findInst $inst_name] findITerm $mterm_name]
      set macro_buffer [[[$iterm getNet] getFirstOutput] getInst]
      set feed [[$macro_buffer findITerm $buffer_in] getNet]
      if {[arrival $iterm $corner] <= $wanted + $stage_delay / 2 || [$feed getFirstOutput] eq "NULL"} {
        continue
      }
      set tap [[$feed getFirstOutput] getInst]
      if {![string match clkbuf_tap_* [$tap getName]]} {
        set tap [odb::dbInst_create $block $master clkbuf_tap_[incr tap_count]]
        set tap_net [odb::dbNet_create $block clknet_tap_$tap_count]
        $tap_net setSigType CLOCK
        [$tap findITerm $buffer_out] connect $tap_net
        [$macro_buffer findITerm $buffer_in] disconnect
        [$macro_buffer findITerm $buffer_in] connect $tap_net
      } else {
        set feed [[$tap findITerm $buffer_in] getNet]
        [$tap findITerm $buffer_in] disconnect
      }
      set higher [driver_input $feed]
      [$tap findITerm $buffer_in] connect $higher
      $tap setLocation {*}[[[$higher getFirstOutput] getInst] getLocation]
      $tap setPlacementStatus PLACED
      incr moved
    }
    if {!$moved} {
      break
    }
  }
  set chains {}
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name mterm_name
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    set stages [expr {int(floor(($wanted - [arrival $iterm $corner]) / $stage_delay + 0.5))}]
    if {$stages > 0} {
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      lappend chains [list [$buffer findITerm $buffer_in] $stages]
    }
  }
  foreach chain $chains {
    set index [insert_chain $block $master $buffer_in $buffer_out {*}$chain $index]
  }
  puts "post_cts: macros moved up the tree in $step rounds, [llength $chains] delayed"
}

clock_route_close

# RAIL ENDS
# Each tree buffer that stands over a stub of rail past its row's last strap stack moves 0.5 um
# inside the stub's inner edge (flow/scripts/cts.tcl), and is legalized with the others.
set stubs [rail_end_stubs $block $::env(CLOCK_RAIL_END_MARGIN)]
set rail_end_step [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach stub $stubs {
    lassign $stub x0 y0 x1 y1 side
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [expr {[$box xMax] - [$box xMin]}]
    $inst setLocation [expr {$side eq "east" ? $x0 - $width - $rail_end_step : $x1 + $rail_end_step}] $y
    $inst setPlacementStatus PLACED
    incr moved
    break
  }
}
puts "post_cts: [llength $stubs] rail stubs past the last strap stacks, $moved tree buffers moved off them"

# The buffers placed above stand on other cells until they are legalized.
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now. SDC_FILE is
# unset in this stage, so the flow passes the constraints as CONSTRAINTS_SDC.
set ::clock_tree_built 1
uplevel #0 [list source $::env(CONSTRAINTS_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# The repair leaves the clock tree alone. Left free, it swapped eight tree buffers to SLVT, and the
# registers' skew read 68 ps at the slow corner against 39 ps before the repair.
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 1
  }
}

# A small level can need more hold buffers than the repair's default share of its instances.
set buffer_share {}
if {[info exists ::env(MAX_BUFFER_PERCENT)]} {
  set buffer_share [list -max_buffer_percent $::env(MAX_BUFFER_PERCENT)]
}
repair_timing_helper {*}$buffer_share
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
