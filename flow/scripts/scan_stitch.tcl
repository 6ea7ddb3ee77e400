# SCAN CHAINS
# SCAN_CHAINS lists, for each clock, the first scan port index and the number of chains. The
# flops of a clock are cut into equal vertical slices, one a chain, and each chain runs down the
# west half of its slice and back up the east half, so both its ends lie near the north edge.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block

proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : ""}]
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && ($input eq "" || [[$iterm getMTerm] getName] eq $input)} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst axis} {
  set box [$inst getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

# Rows of flops in bands about four cell rows high, alternately west to east and east to west.
proc serpentine {flops downward} {
  set band [expr {int(1.08 * $::dbu)}]
  set keyed {}
  foreach flop $flops {
    set level [expr {[centre $flop y] / $band}]
    if {$downward} {
      set level [expr {-$level}]
    }
    set x [centre $flop x]
    lappend keyed [list $level [expr {$level % 2 ? -$x : $x}] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# No chain may end on the first stage of a synchronizer, whose output is not yet settled.
proc settled_end {chain} {
  set last [lindex $chain end]
  if {[llength $chain] > 1 && [string match *stage1* [$last getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend flops_by_clock [clock_root [[$inst findITerm CLK] getNet]] $inst
}

foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set keyed {}
  foreach flop [dict get $flops_by_clock $clock] {
    lappend keyed [list [centre $flop x] $flop]
  }
  set flops {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend flops [lindex $item 1]
  }
  dict unset flops_by_clock $clock

  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set slice [lrange $flops $start $end]
    set half [expr {[llength $slice] / 2}]
    set order [concat [serpentine [lrange $slice 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $slice $half end] 0]]
    set order [settled_end $order]

    set index [expr {$first + $chain}]
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
    }

    # The scan output leaves its tie cell for the last flop of the chain.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
      set iterms [$old_net getITerms]
      set tie [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
      if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
    puts "scan_stitch: chain $index on $clock, [llength $order] flops"
  }
}

if {[dict size $flops_by_clock]} {
  error "scan_stitch: scan flops on clocks without chains: [dict keys $flops_by_clock]"
}
