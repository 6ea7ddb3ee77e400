# Run through the flow's 'run' target: CHECK_ODB names the database, CHECK_STAGE the flow stage
# that wrote it, and the flow's settings come from its environment. Every failed item is printed,
# and the run exits 1 if there is any.
set failures 0
proc report {ok item detail} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
}

# STAGE
# Pins are placed and chains stitched in the placement stage, and signal wires are drawn in
# routing. An item that needs a later stage than the database's is printed as not checked.
set ::stages {floorplan place final}
set ::stage $::env(CHECK_STAGE)
if {$::stage ni $::stages} {
  error "check_floorplan: CHECK_STAGE $::stage is none of $::stages"
}
set ::skipped 0
proc reached {stage} {
  return [expr {[lsearch $::stages $::stage] >= [lsearch $::stages $stage]}]
}
proc skip {item detail} {
  incr ::skipped
  puts [format "%-4s %-28s %s" -- $item "not checked at $::stage, $detail"]
}

read_db $::env(CHECK_ODB)
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set design [$::block getName]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set core [$::block getCoreArea]
set die [$::block getDieArea]

# UTILIZATION
# Standard cells without fill and decap, taps included, plus macros over the core.
set used 0.0
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
# The target holds for the routed partition. A placed one must leave room for the growth to
# routing that the core was sized for (ROUTED_GROWTH), so it lies between the target over that
# growth and the target.
if {[info exists ::env(TARGET_UTILIZATION)]} {
  set target $::env(TARGET_UTILIZATION)
  set routed 0
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    report [expr {abs($utilization - $target) <= 1.0}] utilization [format "%.2f%% against %s%% within a point" $utilization $target]
  } else {
    set lowest [expr {$target / $::env(ROUTED_GROWTH)}]
    report [expr {$utilization >= $lowest && $utilization <= $target + 1.0}] utilization \
      [format "%.2f%% placed, against %.1f%% to %.1f%% before the growth to routing" $utilization $lowest [expr {$target + 1.0}]]
  }
} else {
  puts [format "     %-28s %.2f%%, no target at this level" utilization $utilization]
}

# ROUTING LAYERS
# The top signal layer is the specification's, from the level's limits.
set limits_file $::env(PROJECT_DIR)/signoff/$design.limits.toml
set limits [read [open $limits_file]]
if {![regexp {top_layer\s*=\s*"(M[0-9]+)"} $limits -> top_layer]} {
  error "check_floorplan: no top_layer in $limits_file"
}
proc layer_number {name} {
  return [string range $name 1 end]
}
report [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] routing:top_layer \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), specification $top_layer"
report [expr {$::env(MIN_ROUTING_LAYER) eq "M2"}] routing:bottom_layer \
  "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER), M1 carries the rails only"

if {[reached place]} {
  set high_pins {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[layer_number $layer] > [layer_number $top_layer] || [layer_number $layer] < 2} {
          lappend high_pins "[$bterm getName] ($layer)"
        }
      }
    }
  }
  report [expr {![llength $high_pins]}] routing:pin_layers "[llength $high_pins] signal pins outside M2 to $top_layer [lrange $high_pins 0 4]"
} else {
  skip routing:pin_layers "pins are placed in the placement stage"
}

# The routed shapes of a net as {layer xMin yMin xMax yMax}, with the layer empty for a via.
set ::wire_paths [odb::dbWirePathItr]
set ::wire_path [odb::dbWirePath]
set ::wire_path_shape [odb::dbWirePathShape]
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $::wire_paths begin $wire
  while {[$::wire_paths getNextPath $::wire_path]} {
    while {[$::wire_paths getNextShape $::wire_path_shape]} {
      set shape [$::wire_path_shape cget -shape]
      set layer [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}]
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Signal wires on M2 to the top layer, grid shapes up to the top supply layer. A partition without
# a supply layer of its own keeps its grid under its top layer too.
set supply_layer $top_layer
regexp {top_supply_layer\s*=\s*"(M[0-9]+)"} $limits -> supply_layer
# A final database without a routed net fails rather than passes.
if {[reached final]} {
  set outside_wires {}
  set routed_nets 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes [wire_shapes $net]
    if {[llength $shapes]} {
      incr routed_nets
    }
    foreach shape $shapes {
      set layer [lindex $shape 0]
      if {$layer ne "" && ([layer_number $layer] > [layer_number $top_layer] || [layer_number $layer] < 2)} {
        dict incr outside_wires $layer
      }
    }
  }
  report [expr {$routed_nets > 0 && ![dict size $outside_wires]}] routing:wires \
    "signal wire shapes outside M2 to $top_layer on $routed_nets routed nets: [expr {[dict size $outside_wires] ? $outside_wires : 0}]"
} else {
  skip routing:wires "no signal wire before routing"
}

set high_grid {}
foreach net [$::block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
      if {$layer ne "" && [layer_number $layer] > [layer_number $supply_layer]} {
        dict incr high_grid $layer
      }
    }
  }
}
report [expr {![dict size $high_grid]}] routing:grid "grid shapes above $supply_layer: [expr {[dict size $high_grid] ? $high_grid : 0}]"

# MACROS
# Unrotated or mirrored about the vertical axis, on the placement grid, with the pin edge facing
# free core area rather than the core boundary or another macro.
set site [[lindex [$::block getRows] 0] getSite]
set macros {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc overlaps {a_lx a_ly a_ux a_uy b_lx b_ly b_ux b_uy} {
  return [expr {$a_lx < $b_ux && $b_lx < $a_ux && $a_ly < $b_uy && $b_ly < $a_uy}]
}
set clearance [expr {round(2.0 * $::dbu)}]
set faults [dict create orientation {} grid {} inside_core {} pins_face_logic {}]
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  if {$orientation ni {R0 MY}} {
    dict lappend faults orientation "$name $orientation"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    dict lappend faults grid [format "%s (%.3f, %.3f)" $name [um [$box xMin]] [um [$box yMin]]]
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    dict lappend faults inside_core $name
  }

  # The strip in front of the pin edge must be free core area.
  if {$orientation eq "MY"} {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
  } else {
    set front [list [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]]
  }
  set blocked [expr {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [overlaps {*}$front [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
      set blocked 1
    }
  }
  if {$blocked} {
    dict lappend faults pins_face_logic $name
  }
}
dict for {item names} $faults {
  report [expr {![llength $names]}] macro:$item "[llength $names] of [llength $macros] macros fail [lrange $names 0 3]"
}

# PINS
# Each pin's edge, and the order of the groups along an edge.
proc pin_side {bterm} {
  set die [$::block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
                      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set side south
  set best [dict get $distances south]
  dict for {name distance} $distances {
    if {$distance < $best} {
      set side $name
      set best $distance
    }
  }
  return [list $side $x $y]
}

# Each group is {name side patterns}; the groups of one side are given in order, west to east for
# the south and north edges, south to north for the west and east edges.
proc check_groups {groups {span_check {}}} {
  set previous_side ""
  set previous_high -1
  foreach {group side patterns} $groups {
    set low ""
    set high ""
    set wrong {}
    set count 0
    foreach bterm [$::block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      incr count
      lassign [pin_side $bterm] pin_side x y
      if {$pin_side ne $side} {
        lappend wrong "[$bterm getName] ($pin_side)"
      }
      set along [expr {$side in {south north} ? $x : $y}]
      set low [expr {$low eq "" ? $along : min($low, $along)}]
      set high [expr {$high eq "" ? $along : max($high, $along)}]
    }
    if {!$count} {
      report 0 pins:$group "no port matches $patterns"
      continue
    }
    report [expr {![llength $wrong]}] pins:$group:side "$count pins on the $side edge [lrange $wrong 0 3]"
    if {$side eq $previous_side} {
      report [expr {$low >= $previous_high}] pins:$group:order \
        [format "from %.1f um, after the previous group ending at %.1f um" [um $low] [um $previous_high]]
    }
    if {[dict exists $span_check $group]} {
      lassign [dict get $span_check $group] span_low span_high
      report [expr {$low >= $span_low && $high <= $span_high}] pins:$group:span \
        [format "%.1f to %.1f um, inside %.1f to %.1f um" [um $low] [um $high] [um $span_low] [um $span_high]]
    }
    set previous_side $side
    set previous_high $high
  }
}

# SCAN CHAINS
# Each chain is followed from its scan input through SI and QN to a scan output, across the
# buffers that repair put in between.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The next stop of a chain after a net, breadth first through at most depth buffers: a flop's
# SI pin or a scan output.
proc scan_stop {net depth} {
  set frontier [list $net]
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list out [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

# True when net to is reached from net from, or from from to, through buffers alone.
proc buffered {from to {depth 6}} {
  foreach {start goal} [list $from $to $to $from] {
    set frontier [list $start]
    for {set step 0} {$step < $depth} {incr step} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || ![is_buffer $inst]} {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              if {[$output getNet] eq $goal} {
                return 1
              }
              lappend next [$output getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return 0
}

# The clock gate above a register's clock pin, through the tree's buffers, or "" for the ungated
# tree.
proc clock_gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc trace_chains {inputs} {
  set lengths {}
  set seen 0
  set ::scan_gate_changes 0
  foreach index $inputs {
    set bterm [$::block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set end ""
    set previous_gate ""
    while {$net ne "NULL" && $length <= 100000} {
      set stop [scan_stop $net 20]
      if {![llength $stop]} {
        break
      }
      lassign $stop kind object
      if {$kind eq "out"} {
        set end $object
        break
      }
      incr length
      set gate [clock_gate_above $object]
      if {$length > 1 && $gate ne $previous_gate} {
        incr ::scan_gate_changes
      }
      set previous_gate $gate
      set net [[$object findITerm QN] getNet]
    }
    lappend lengths [list $index $length $end]
    incr seen $length
  }
  return [list $seen $lengths]
}

proc check_chains {inputs {balanced 1}} {
  set flops 0
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  lassign [trace_chains $inputs] seen lengths
  set complete 0
  set sizes {}
  foreach item $lengths {
    lassign $item index length end
    if {$end eq "scan_out\[$index\]" && $length > 0} {
      incr complete
      lappend sizes $length
    }
  }
  report [expr {$complete == [llength $inputs]}] scan:chains "$complete of [llength $inputs] chains reach their scan output"
  report [expr {$seen == $flops}] scan:flops "$seen of $flops scan flops on a chain"
  if {$balanced && [llength $sizes]} {
    set spread [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]}]
    report [expr {$spread <= 1}] scan:balance "chain lengths [lsort -integer -unique $sizes]"
  }

  # Chains in clock order enter and leave each gate's registers once, and a chain's cut can split
  # one run in two, so a chain changes clock gate at most twice a gate and twice a chain.
  set gates 0
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
    }
  }
  set bound [expr {2 * $gates + 2 * [llength $inputs]}]
  report [expr {$::scan_gate_changes <= $bound}] scan:clock_order \
    "$::scan_gate_changes changes of clock gate along the chains, at most $bound for $gates gates"
}

# LEVEL
source $::env(PROJECT_DIR)/scripts/check_floorplan_$design.tcl

puts "check_floorplan: $design at $::stage, $::skipped not checked, $::failures failed"
exit [expr {$::failures ? 1 : 0}]
