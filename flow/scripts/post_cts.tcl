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

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now. SDC_FILE is
# unset in this stage, so the flow passes the constraints as CONSTRAINTS_SDC.
set ::clock_tree_built 1
uplevel #0 [list source $::env(CONSTRAINTS_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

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
