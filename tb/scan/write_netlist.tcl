read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# CHAIN TRACE
# A chain is followed from its scan input through SI and QN to its scan output, across the
# buffers and inverters that repair put in between, and at the top through the scan pins of each
# partition, whose own chain lengths come from the partition's table.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Every stop reached from a net through buffers alone, each as {kind object inversions}: a flop's
# SI pin, a scan output, or a partition's scan input.
proc scan_stops {net} {
  set stops {}
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item current inversions
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend stops [list out [$bterm getName] $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend stops [list flop $inst $inversions]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> port]} {
          lappend stops [list block [list $inst $port] $inversions]
        } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
          set step [expr {$inversions + [is_inverter $inst]}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] $step]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $stops
}

set partition_chains {}
if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
  set table [open $::env(SCAN_PARTITION_CHAINS)]
  while {[gets $table line] >= 0} {
    lassign $line index length polarity
    dict set partition_chains $index [list $length $polarity]
  }
  close $table
}

set chain_table {}
set chain_flops {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set polarity 0
  set flops {}
  set end ""
  while {$net ne "NULL"} {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      puts "write_netlist: chain $index has [llength $stops] successors after $length flops"
      break
    }
    lassign [lindex $stops 0] kind object inversions
    set polarity [expr {($polarity + $inversions) % 2}]
    if {$kind eq "out"} {
      set end $object
      break
    }
    if {$kind eq "flop"} {
      lappend flops $object
      incr length
      set polarity [expr {1 - $polarity}]
      set net [[$object findITerm QN] getNet]
    } else {
      lassign $object inst port
      if {![dict exists $partition_chains $port]} {
        error "write_netlist: no length for chain $port of [$inst getName]"
      }
      lassign [dict get $partition_chains $port] part_length part_polarity
      incr length $part_length
      set polarity [expr {($polarity + $part_polarity) % 2}]
      set net [[$inst findITerm "scan_out\[$port\]"] getNet]
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    error "write_netlist: chain $index ends at '$end' after $length flops"
  }
  lappend chain_table [list $index $length $polarity]
  dict set chain_flops $index $flops
}

set table [open $::env(SCAN_CHAIN_TABLE) w]
foreach row [lsort -integer -index 0 $chain_table] {
  puts $table $row
  puts "write_netlist: chain [lindex $row 0], [lindex $row 1] flops, inverted [lindex $row 2]"
}
close $table

# CUT CHAIN
# For the check that the bench fails: the flops a third and two thirds along the chain swap their
# SI nets, so the chain skips the flops between them. The chain table above is left as it was.
if {[info exists ::env(SCAN_CUT)]} {
  set index $::env(SCAN_CUT)
  set flops [expr {[dict exists $chain_flops $index] ? [dict get $chain_flops $index] : {}}]
  if {[llength $flops] < 3} {
    error "write_netlist: chain $index has no flops of its own to cut"
  }
  set first [[lindex $flops [expr {[llength $flops] / 3}]] findITerm SI]
  set second [[lindex $flops [expr {2 * [llength $flops] / 3}]] findITerm SI]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  puts "write_netlist: chain $index cut between [[$first getInst] getName] and [[$second getInst] getName]"
}

# NETLIST
# Taps, fill and decap have no signal pins and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
