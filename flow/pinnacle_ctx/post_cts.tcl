# SET-UP
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [lindex $::env(CORNERS) 0]
set clock_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach mterm [$clock_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set [expr {[$mterm getIoType] eq "INPUT" ? "clock_in" : "clock_out"}] [$mterm getName]
  }
}

# ARRIVALS
# Late rising arrival (ps) at a pin of the database, at one corner.
proc late_arrival {iterm corner} {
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

proc mean_late_arrival {iterms corner} {
  sta::worst_slack_cmd max
  set times [lsearch -all -inline -not [lmap iterm $iterms {late_arrival $iterm $corner}] ""]
  return [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}]
}

# Clock pins of the top's own registers on a clock net and below it.
proc register_clock_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set output [[$iterm getInst] getFirstOutput]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend found $iterm
      } elseif {![$master isBlock] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# The rising minimum and maximum clock-tree paths (ps) of a block's clock pin, as its view at the
# corner states them. The view is found among the corner's Liberty files by the block's name.
proc view_tree_paths {cell pin corner} {
  set files [lsearch -all -inline $::env([string toupper $corner]_LIB_FILES) */${cell}_*.lib]
  if {[llength $files] != 1} {
    error "post_cts: no single $corner view of $cell in [string toupper $corner]_LIB_FILES"
  }
  set channel [open [lindex $files 0]]
  set text [read $channel]
  close $channel
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list PIN $pin KIND $kind] {pin\("?PIN"?\) \{.*?timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "post_cts: the $corner view of $cell has no $kind clock-tree path on $pin"
    }
    lappend paths $value
  }
  return $paths
}

# BUFFERS
# Outlines of the partitions and SRAMs, which no clock buffer may stand on.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::clock_macro_boxes $macro_boxes
set ::clock_gap [expr {round($::env(MACRO_CLOCK_BUFFER_GAP) * $dbu)}]
set ::clock_buffer_count 0

proc clock_buffer {block master input output feed x y prefix} {
  foreach box $::clock_macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $::clock_gap}]
    set y0 [expr {$y0 - $::clock_gap}]
    set x1 [expr {$x1 + $::clock_gap}]
    set y1 [expr {$y1 + $::clock_gap}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  set name [incr ::clock_buffer_count]
  set buffer [odb::dbInst_create $block $master clkbuf_${prefix}_$name]
  $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_${prefix}_$name]
  $net setSigType CLOCK
  [$buffer findITerm $input] connect $feed
  [$buffer findITerm $output] connect $net
  return $net
}

# Puts stages buffers in front of an input pin, beside its instance.
proc delay_pin {block master input output pin stages} {
  lassign [[$pin getInst] getLocation] x y
  set feed [$pin getNet]
  $pin disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set feed [clock_buffer $block $master $input $output $feed $x $y delay]
  }
  $pin connect $feed
}

proc stages_for {delay stage_delay} {
  return [expr {max(0, int(floor($delay / $stage_delay + 0.5)))}]
}

# Puts stages buffers in front of an input pin that each drive span (database units) of wire: they
# stand alternately span / 2 west and east of the pin's instance.
proc delay_pin_wire {block master input output pin stages span} {
  lassign [[$pin getInst] getLocation] x y
  # Both ends stay inside the core.
  set core [$block getCoreArea]
  set x [expr {max([$core xMin] + $span, min([$core xMax] - $span, $x))}]
  set feed [$pin getNet]
  $pin disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set side [expr {$stage % 2 ? 0.5 : -0.5}]
    set feed [clock_buffer $block $master $input $output $feed [expr {$x + $side * $span}] $y wire]
  }
  $pin connect $feed
}

# Takes the delay and wire stages out from in front of an input pin, and returns how many of each
# there were.
proc clear_chain {pin output} {
  set compact 0
  set wire 0
  while {1} {
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set name [[$driver getInst] getName]
    if {[string match clkbuf_delay_* $name]} {
      incr compact
    } elseif {[string match clkbuf_wire_* $name]} {
      incr wire
    } else {
      break
    }
    if {[llength [$net getITerms]] != 2} {
      error "post_cts: the chain net [$net getName] has other loads"
    }
    set inst [$driver getInst]
    set feed ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set feed [$iterm getNet]
      }
    }
    $pin disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $pin connect $feed
  }
  return [list $compact $wire]
}

# LEAF GROUPS
# In the band's narrow strip the builder's leaves reached their registers over wires up to 100 um
# long, and a few registers hung on higher nets, which put 58 clock pins over 60 ps of slew at the
# typical corner. Every register now takes its clock from a group buffer fed from its old net, so
# all gain the same stage.
proc split_groups {points limit span} {
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $limit && $width + $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1] $limit $span] \
    [split_groups [lrange $sorted $half end] $limit $span]]
}

set leaf_limit $::env(CLOCK_LEAF_SINKS)
set leaf_span [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks]} {
    lappend leaf_nets [list $net $sinks]
  }
}
set group_count 0
foreach entry $leaf_nets {
  lassign $entry net sinks
  foreach group [split_groups $sinks $leaf_limit $leaf_span] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group])}]
    foreach point $group {
      [lindex $point 0] disconnect
    }
    set leaf [clock_buffer $block $clock_master $clock_in $clock_out $net $x $y group]
    foreach point $group {
      [lindex $point 0] connect $leaf
    }
    incr group_count
  }
}
puts "clock_tree: registers of [llength $leaf_nets] nets of the builder's trees on $group_count group buffers"

# PARTITION TREE
# A repeated wire runs from the clock port to the band's foot over the middle of the partitions and
# splits there, and again over the middle of each pair, so that every partition pin is the same
# way from the port.
if {![info exists ::partition_clock_pins]} {
  error "post_cts: the hook before the tree did not run"
}
set span [expr {$::env(CLOCK_TRUNK_SPAN) * $dbu}]

# Runs a repeated wire from the net feed at (x0, y0) to (x1, y1), first along y, and returns the
# net at its end, driven by a buffer there.
proc clock_wire {block master input output feed x0 y0 x1 y1 span} {
  set down [expr {abs($y1 - $y0)}]
  set length [expr {$down + abs($x1 - $x0)}]
  set stages [expr {max(1, int(ceil($length / double($span))))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {$length * $stage / double($stages)}]
    if {$distance <= $down} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $distance}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $down)}]
      set y $y1
    }
    set feed [clock_buffer $block $master $input $output $feed $x $y trunk]
  }
  return $feed
}

# Splits {iterm x y} pins at the middle of their span, down to one pin a branch, and returns
# {iterm buffer} of the tap in front of each pin.
proc clock_branch {block master input output feed x y pins trunk_y span} {
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] iterm pin_x pin_y
    set net [clock_wire $block $master $input $output $feed $x $y $pin_x $trunk_y $span]
    $iterm connect $net
    return [list [list $iterm [[$net getFirstOutput] getInst]]]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set net [clock_wire $block $master $input $output $feed $x $y $middle $trunk_y $span]
  lappend ::clock_splits $net
  set sorted [lsort -real -index 1 $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [clock_branch $block $master $input $output $net $middle $trunk_y [lrange $sorted 0 $half-1] $trunk_y $span] \
    [clock_branch $block $master $input $output $net $middle $trunk_y [lrange $sorted $half end] $trunk_y $span]]
}

# The builder buffers the long wire from the port to its root. The root moves to the first split,
# from where those buffers would carry the clock back to the port and out again (267 ps in one),
# so they are taken out first.
proc strip_buffers {net} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {![$iterm isInputSignal] || [string match clkbuf_* [$inst getName]] || ![llength $cell]
          || ![[lindex $cell 0] is_buffer]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
      break
    }
  }
  return $removed
}

set partition_taps {}
set root_taps {}
set ::clock_splits {}
foreach clock_net_name [lsort -unique [lmap entry $::partition_clock_pins {lindex $entry 2}]] {
  set root [$block findNet $clock_net_name]
  set removed [strip_buffers $root]
  set bterm [lindex [$root getBTerms] 0]
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set root_sinks [lsearch -all -inline -not [lmap iterm [$root getITerms] \
    {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]

  set pins {}
  foreach entry $::partition_clock_pins {
    lassign $entry inst_name mterm_name net_name
    if {$net_name eq $clock_net_name} {
      set iterm [[$block findInst $inst_name] findITerm $mterm_name]
      set box [$iterm getBBox]
      lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
    }
  }
  set trunk_y [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] + $::clock_gap}]
  set start_x [expr {$port_x + $::clock_gap}]
  set feed [clock_buffer $block $clock_master $clock_in $clock_out $root $start_x $port_y trunk]
  lappend partition_taps {*}[clock_branch $block $clock_master $clock_in $clock_out $feed $start_x $port_y \
    $pins $trunk_y $span]

  # The builder's roots hang on the first split, the latest point that they share with every
  # partition.
  set up [lindex $::clock_splits 0]
  foreach iterm $root_sinks {
    $iterm disconnect
    $iterm connect $up
    lappend root_taps [list $iterm [register_clock_pins [[[$iterm getInst] getFirstOutput] getNet]]]
  }
  puts "clock_tree: $clock_net_name, [llength $pins] partitions, [llength $root_sinks] roots of the builder's tree\
    on [$up getName], $removed wire buffers taken out"
}

# BALANCE
# The partition pins are lined up with the latest one. Then the mean of the top's registers behind
# each root comes CLOCK_TOP_OFFSET ps after the middle of the partitions' registers, which is the
# pin's arrival plus the middle of the view's clock-tree paths, at the first corner. The second
# round uses the stage delay that the first one measured.
set_propagated_clock [all_clocks]
set stage_delay 17.0 ;# ps, a BUFx12f stage at the slow corner, measured again below
set tree_paths [view_tree_paths tile_column core_clk $corner]
set partition_middle [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0}]
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set partition_arrivals [lmap tap $partition_taps {late_arrival [lindex $tap 0] $corner}]
  set partition_arrival [tcl::mathfunc::max {*}$partition_arrivals]
  set wanted [expr {$partition_arrival + $partition_middle + $::env(CLOCK_TOP_OFFSET)}]
  set means [lmap tap $root_taps {mean_late_arrival [lindex $tap 1] $corner}]
  set early [expr {$wanted - [tcl::mathfunc::max {*}$means]}]
  set partition_delay [expr {$early < 0 ? -$early : 0.0}]
  set wanted [expr {$wanted + $partition_delay}]
  set moves {}
  foreach tap $partition_taps arrival $partition_arrivals {
    lassign $tap iterm buffer
    lappend moves [list [$buffer findITerm $clock_in] \
      [stages_for [expr {$partition_arrival + $partition_delay - $arrival}] $stage_delay]]
  }
  foreach tap $root_taps mean $means {
    lassign $tap input registers
    lappend moves [list $input [stages_for [expr {$wanted - $mean}] $stage_delay] $registers $mean]
    puts [format "clock_balance: round %d, partitions' pins %.1f to %.1f ps, their registers from %.1f ps,\
      %d registers at %.1f ps against %.1f" $round [tcl::mathfunc::min {*}$partition_arrivals] \
      $partition_arrival [expr {$partition_arrival + [lindex $tree_paths 0]}] [llength $registers] $mean $wanted]
  }
  set added 0
  set measured {}
  foreach move $moves {
    lassign $move input stages registers before
    if {$stages > 0} {
      delay_pin $block $clock_master $clock_in $clock_out $input $stages
      incr added $stages
      if {[llength $registers]} {
        lappend measured [list $registers $before $stages]
      }
    }
  }
  puts "clock_balance: round $round, $added buffers"
  if {$round == 1 && [llength $measured]} {
    estimate_parasitics -placement
    set step 0.0
    set count 0
    foreach entry $measured {
      lassign $entry registers before stages
      set step [expr {$step + [mean_late_arrival $registers $corner] - $before}]
      incr count $stages
    }
    set stage_delay [expr {$step / $count}]
    puts [format "clock_balance: %.1f ps a stage" $stage_delay]
  }
}
set earliest_register [expr {$partition_arrival + $partition_delay + [lindex $tree_paths 0]}]

# BALANCE AT THE FAST CORNER
# The chains above meet the partitions at the slow corner only. A BUFx12f beside the next one
# takes about 0.6 of its slow delay at the fast corner, and the partitions' trees, where wire
# counts for more, about 0.66, so the top's registers came early at the fast corner: on run 36's
# routed top, with late arrivals at sign-off, 9 ps before the partitions' middle at SS and 29 ps at
# FF, which was the hold miss on the partitions' inputs. A stage that drives CLOCK_WIRE_STAGE_SPAN
# um of wire scales closer to one, since a wire's delay is the same at every corner. Each root's
# chain is rebuilt from both kinds of stage, so that the mean of its registers meets the
# partitions' middle at both corners. Each kind's delay at each corner is measured on a trial of
# four stages in front of every root.
set fast [lindex $::env(CORNERS) end]
set fast_paths [view_tree_paths tile_column core_clk $fast]
set fast_middle [expr {([lindex $fast_paths 0] + [lindex $fast_paths 1]) / 2.0}]
set span [expr {round($::env(CLOCK_WIRE_STAGE_SPAN) * $dbu)}]

proc balance_targets {partition_taps corner middle offset} {
  set arrivals [lmap tap $partition_taps {late_arrival [lindex $tap 0] $corner}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] + $middle + $offset}]
}

proc chain_means {root_taps corners} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  foreach tap $root_taps {
    lappend means [lmap c $corners {mean_late_arrival [lindex $tap 1] $c}]
  }
  return $means
}

set corners [list $corner $fast]
set trial 4
# Delay (ps) that trial stages of one kind added at each corner, on average over the roots.
proc stage_delays {before after trial} {
  set sums {0.0 0.0}
  foreach b $before a $after {
    foreach i {0 1} {
      lset sums $i [expr {[lindex $sums $i] + ([lindex $a $i] - [lindex $b $i]) / double($trial)}]
    }
  }
  return [lmap sum $sums {expr {$sum / [llength $before]}}]
}
set before [chain_means $root_taps $corners]
foreach tap $root_taps {
  delay_pin_wire $block $clock_master $clock_in $clock_out [lindex $tap 0] $trial $span
}
set middle_step [chain_means $root_taps $corners]
foreach tap $root_taps {
  delay_pin $block $clock_master $clock_in $clock_out [lindex $tap 0] $trial
}
set after [chain_means $root_taps $corners]
lassign [stage_delays $before $middle_step $trial] wire_slow wire_fast
lassign [stage_delays $middle_step $after $trial] compact_slow compact_fast
set wanted_pair [list [balance_targets $partition_taps $corner $partition_middle $::env(CLOCK_TOP_OFFSET)] \
  [balance_targets $partition_taps $fast $fast_middle $::env(CLOCK_TOP_OFFSET)]]
puts [format "clock_balance: a wire stage %.1f ps slow, %.1f ps fast; a compact stage %.1f ps slow, %.1f ps fast" \
  $wire_slow $wire_fast $compact_slow $compact_fast]
set determinant [expr {$compact_slow * $wire_fast - $compact_fast * $wire_slow}]
if {$determinant <= 0.05 * $compact_slow * $wire_slow} {
  error "post_cts: wire stages scale like compact ones ($wire_slow, $wire_fast ps against $compact_slow, $compact_fast ps)"
}
foreach tap $root_taps mean $after {
  lassign $tap input registers
  lassign [clear_chain $input $clock_out] compact wire
  set error_slow [expr {[lindex $wanted_pair 0] - [lindex $mean 0]}]
  set error_fast [expr {[lindex $wanted_pair 1] - [lindex $mean 1]}]
  set more_compact [expr {($error_slow * $wire_fast - $error_fast * $wire_slow) / $determinant}]
  set more_wire [expr {($compact_slow * $error_fast - $compact_fast * $error_slow) / $determinant}]
  set compact [expr {$compact + $more_compact}]
  set wire [expr {$wire + $more_wire}]
  # Where the two corners ask for more than the wire stages' ratio, or less than the compact
  # stages', one kind alone comes closest to both in the least-squares sense.
  if {$compact < 0 || $wire < 0} {
    set kind [expr {$compact < 0 ? "wire" : "compact"}]
    set slow_step [set ${kind}_slow]
    set fast_step [set ${kind}_fast]
    set need_slow [expr {$error_slow + $compact_slow * ($compact - $more_compact) + $wire_slow * ($wire - $more_wire)}]
    set need_fast [expr {$error_fast + $compact_fast * ($compact - $more_compact) + $wire_fast * ($wire - $more_wire)}]
    set count [expr {($need_slow * $slow_step + $need_fast * $fast_step) / ($slow_step ** 2 + $fast_step ** 2)}]
    set compact [expr {$kind eq "compact" ? $count : 0}]
    set wire [expr {$kind eq "wire" ? $count : 0}]
    puts "clock_balance: only $kind stages for [llength $registers] registers"
  }
  set compact [expr {max(0, round($compact))}]
  set wire [expr {max(0, round($wire))}]
  delay_pin_wire $block $clock_master $clock_in $clock_out $input $wire $span
  delay_pin $block $clock_master $clock_in $clock_out $input $compact
  puts [format "clock_balance: %d registers from %.1f, %.1f ps against %.1f, %.1f at the two corners,\
    on %d compact and %d wire stages" [llength $registers] {*}$mean {*}$wanted_pair $compact $wire]
}
# A last round trims each chain by a few stages of either kind, with the measured step of each,
# to the nearest fit at both corners: a rebuilt chain lands up to about 25 ps from its estimate.
set rebuilt [chain_means $root_taps $corners]
foreach tap $root_taps mean $rebuilt {
  lassign $tap input registers
  lassign [clear_chain $input $clock_out] compact wire
  set error_slow [expr {[lindex $wanted_pair 0] - [lindex $mean 0]}]
  set error_fast [expr {[lindex $wanted_pair 1] - [lindex $mean 1]}]
  set best {}
  for {set more_compact -3} {$more_compact <= 3} {incr more_compact} {
    for {set more_wire -2} {$more_wire <= 2} {incr more_wire} {
      if {$compact + $more_compact < 0 || $wire + $more_wire < 0} {
        continue
      }
      set miss [expr {max(abs($error_slow - $more_compact * $compact_slow - $more_wire * $wire_slow),
                          abs($error_fast - $more_compact * $compact_fast - $more_wire * $wire_fast))}]
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $more_compact $more_wire]
      }
    }
  }
  lassign $best miss more_compact more_wire
  delay_pin_wire $block $clock_master $clock_in $clock_out $input [expr {$wire + $more_wire}] $span
  delay_pin $block $clock_master $clock_in $clock_out $input [expr {$compact + $more_compact}]
}
set final [chain_means $root_taps $corners]
foreach tap $root_taps mean $final {
  puts [format "clock_balance: %d registers at %.1f, %.1f ps against %.1f, %.1f" [llength [lindex $tap 1]] \
    {*}$mean {*}$wanted_pair]
}

# SEAM SRAMS
# Each seam SRAM is clocked CLOCK_SRAM_LEAD ps ahead of the partitions' earliest registers, because
# its write port is driven by the partitions' seam registers, which are among their earliest, and
# needs 55 ps of hold. Its buffer hangs on the tree net that reaches it closest to that time,
# reckoning 0.5 ps a um of wire, and a chain makes up the rest.
set sram_wanted [expr {$earliest_register - $::env(CLOCK_SRAM_LEAD)}]
estimate_parasitics -placement
sta::worst_slack_cmd max
set candidates {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [string match clknet_trunk_* [$net getName]]
      || [[[$driver getInst] getMaster] getName] ne [$clock_master getName]} {
    continue
  }
  set arrival [late_arrival $driver $corner]
  if {$arrival ne ""} {
    lappend candidates [list $net $arrival {*}[[$driver getInst] getLocation]]
  }
}

# The net whose reach (ps) at the point (x, y) comes closest to the limit without passing it, as
# {net reach}.
proc reaching_net {candidates x y limit stage_delay dbu} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    set reach [expr {$arrival + $stage_delay + 0.5 * (abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
    if {$reach <= $limit && (![llength $best] || $reach > [lindex $best 1])} {
      set best [list $net $reach]
    }
  }
  return $best
}

set sram_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name mterm_name net_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [reaching_net $candidates $x $y $sram_wanted $stage_delay $dbu] best reach
  if {$best eq ""} {
    error "post_cts: no net of the tree reaches $inst_name by $sram_wanted ps"
  }
  set macro_box [[$block findInst $inst_name] getBBox]
  set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  set net [clock_buffer $block $clock_master $clock_in $clock_out $best \
    [expr {$edge + $side * $::clock_gap}] $y macro]
  $iterm connect $net
  lappend sram_pins [list $iterm [[[$net getFirstOutput] getInst] findITerm $clock_in] $x $y $sram_wanted $reach]
}

# An SRAM that came late takes a net that reaches it that much earlier.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moved 0
  set again {}
  foreach entry $sram_pins {
    lassign $entry iterm input x y limit reach
    set arrival [late_arrival $iterm $corner]
    if {$arrival > $sram_wanted + $stage_delay / 2} {
      set limit [expr {$limit - ($arrival - $sram_wanted)}]
      lassign [reaching_net $candidates $x $y $limit $stage_delay $dbu] best reach
      if {$best ne ""} {
        $input disconnect
        $input connect $best
        incr moved
      }
    }
    lappend again [list $iterm $input $x $y $limit $reach]
  }
  set sram_pins $again
  if {!$moved} {
    break
  }
}
set ::macro_clock_pins {}
estimate_parasitics -placement
sta::worst_slack_cmd max
set added 0
foreach entry $sram_pins {
  lassign $entry iterm input
  set stages [stages_for [expr {$sram_wanted - [late_arrival $iterm $corner]}] $stage_delay]
  delay_pin $block $clock_master $clock_in $clock_out $input $stages
  incr added $stages
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set sram_arrivals [lmap entry $sram_pins {late_arrival [lindex $entry 0] $corner}]
puts [format "clock_balance: %d SRAMs at %.1f to %.1f ps against %.1f, %d buffers" [llength $sram_pins] \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] $sram_wanted $added]

# EARLY CAPTURE
# The partitions' earliest registers lead the top's mean by about 70 ps, so a register that takes a
# partition output through little logic (an error event, a last flag) can miss hold. Such a
# register moves up the tree by one net, if that gains at most 60 ps and its setup keeps 30 ps.
# This is done once, because each move loads the net above, and a second round found more
# registers short of hold than the first.
set partitions [lmap entry $::partition_clock_pins {lindex $entry 0}]
set margin $::env(HOLD_SLACK_MARGIN)
estimate_parasitics -placement
sta::worst_slack_cmd max
set registers {}
foreach scene $::env(CORNERS) {
  foreach path_end [find_timing_paths -path_delay min -corner $scene -from [get_cells $partitions] \
    -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set inst [[sta::sta_to_db_pin [get_property $path_end endpoint]] getInst]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict set registers [$inst getName] $inst
    }
  }
}
set moved 0
dict for {name inst} $registers {
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq ""} {
    continue
  }
  set driver [[[$clock_pin getNet] getFirstOutput] getInst]
  set above [$driver findITerm $clock_in]
  if {[[$driver getMaster] getName] ne [$clock_master getName] || $above eq "NULL"} {
    continue
  }
  set gain [expr {[late_arrival $clock_pin $corner] - [late_arrival $above $corner]}]
  set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_cells $name] -corner $corner] 0] slack]
  if {$setup eq "" || $setup < $gain + 30 || $gain > 60} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [$above getNet]
  incr moved
}
puts "clock_balance: [dict size $registers] registers short of hold from a partition, $moved moved up"

# ELECTRICAL REPAIR
# scan_en, test_mode, the resets and the gate enables run along the whole band, and in run 18 a
# gate's scan enable read 527 ps of slew on the routed layout. Their buffer trees from placement
# are repaired again here with a margin for routing. No fanout limit is set: with one of 24, and
# the slew margin at placement as well, the repair strung 12 buffers in a row on a seam SRAM's
# write select, which then missed setup by 45 ps.
estimate_parasitics -placement
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)

# SETUP REPAIR
# Port budgets count from the registers' mean clock arrival, which exists only now.
detailed_placement
set ::clock_tree_built 1
uplevel #0 [list source $::env(CONSTRAINTS_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# The clock tree stays as built.
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 1
  }
}

# PORT BUFFERS INTO THE PARTITIONS
# A top input that reaches a partition pin through buffers alone has only the port buffer, a hold
# cell, to trade: the setup repair speeds such a path only by taking a faster cell, which costs
# about 1 ps of hold at FF for each 1.7 ps of setup at SS. On the scratch top of this offset the
# repair took col3_lr_rsp_ready's HB3xp67 (24.5 ps at FF) to HB1xp67 (10.9 ps), and hold there read
# -11.4 ps at FF routed with 48.9 ps of setup at SS. So each buffer of such a chain that the repair
# resizes takes its former cell again where the partition pin is left with less than
# PORT_HOLD_ROOM ps of hold slack on this estimate, which read hold 16 ps better than the routed
# top in run 59.
proc partition_input_chains {block} {
  set chains {}
  foreach entry $::partition_clock_pins {
    foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set buffers {}
      while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          set buffers {}
          break
        }
        set inst [$driver getInst]
        set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        if {![llength $cell] || ![[lindex $cell 0] is_buffer]} {
          set buffers {}
          break
        }
        lappend buffers $inst
        set net [[lindex [lsearch -all -inline -not [lmap input [$inst getITerms] \
          {expr {[$input isInputSignal] ? $input : ""}}] ""] 0] getNet]
      }
      if {[llength $buffers] && $net ne "NULL" && [llength [$net getBTerms]]} {
        lappend chains [list $iterm $buffers]
      }
    }
  }
  return $chains
}
set port_masters {}
foreach chain [partition_input_chains $block] {
  foreach inst [lindex $chain 1] {
    dict set port_masters [$inst getName] [[$inst getMaster] getName]
  }
}
repair_timing_helper -setup
set restored 0
set resized 0
foreach chain [partition_input_chains $block] {
  lassign $chain iterm buffers
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  foreach inst $buffers {
    set name [$inst getName]
    if {![dict exists $port_masters $name] || [dict get $port_masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr resized
    if {[get_property $pin slack_min] < $::env(PORT_HOLD_ROOM)} {
      sta::replace_cell_cmd [get_cells $name] [lindex [get_lib_cells */[dict get $port_masters $name]] 0]
      incr restored
    }
  }
}
puts [format "post_cts: %d port buffers into the partitions resized by the setup repair, %d take their former cells, setup %.1f ps, hold %.1f ps" \
  $resized $restored [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# HOLD REPAIR
# The nets that carry a top port through buffers to a partition pin alone are kept from the hold
# repair. Such a path runs on the partition's own input budget, and run 16 misses hold there at
# the fast corner by up to 46 ps, as it does alone. Padded at the top, these inputs took 2,219
# hold buffers in the 5 um south strip, and global routing overflowed there. The setup repair
# runs first, since it stops on a net that may not be touched (ODB-0373).
set port_nets {}
foreach entry $::partition_clock_pins {
  foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set chain {}
    while {$net ne "NULL" && [llength [lsearch -all [lmap load [$net getITerms] {$load isInputSignal}] 1]] == 1} {
      lappend chain $net
      if {[llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} {
        break
      }
      set driver [[$net getFirstOutput] getInst]
      set cell [get_lib_cells -quiet */[[$driver getMaster] getName]]
      if {![llength $cell] || ![[lindex $cell 0] is_buffer]} {
        set chain {}
        break
      }
      set net [[lindex [lsearch -all -inline -not [lmap input [$driver getITerms] \
        {expr {[$input isInputSignal] ? $input : ""}}] ""] 0] getNet]
    }
    if {[llength $chain] && [llength [[lindex $chain end] getBTerms]]} {
      foreach held $chain {
        if {![$held isDoNotTouch]} {
          $held setDoNotTouch 1
          lappend port_nets $held
        }
      }
    }
  }
}
puts "post_cts: [llength $port_nets] nets from ports into the partitions kept from the hold repair"
repair_timing_helper -hold
foreach net $port_nets {
  $net setDoNotTouch 0
}

# RESULT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
