# Run in openroad: SLVT_INPUT names a database (.odb) or a netlist (.v) of one level. A netlist
# with a cell of an unknown flavour (BUFx2_ASAP7_75t_XL) was seen to stop with an error (exit 1).
set limit 35.0
set input $::env(SLVT_INPUT)
if {![file readable $input]} {
  error "check_slvt: $input is missing"
}

# CELL NAMES
# Every standard cell of the level with its master, macros and hardened blocks apart.
set masters {}
if {[file extension $input] eq ".odb"} {
  read_db $input
  set design [[ord::get_db_block] getName]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      lappend masters [$master getName]
    }
  }
} else {
  set design ""
  set channel [open $input]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> name] && $design eq ""} {
      set design $name
    }
    if {[regexp {^\s*(\S+_ASAP7_75t_\S*)\s+\S+\s*\(} $line -> master]} {
      lappend masters $master
    }
  }
  close $channel
}

# FLAVOURS
# Fill, decap and taps are left out. The flavour is the suffix of the kit's cell name.
set counts [dict create L 0 R 0 SL 0]
foreach master $masters {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    error "check_slvt: $master is no LVT, RVT or SLVT cell of the kit"
  }
  dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  error "check_slvt: no standard cell in $input"
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
set ok [expr {$share <= $limit}]
puts [format "%-4s slvt %s: %d cells, SLVT %d (%.2f%%), LVT %d, RVT %d, limit %.0f%%" \
  [expr {$ok ? "ok" : "FAIL"}] $design $cells [dict get $counts SL] $share \
  [dict get $counts L] [dict get $counts R] $limit]
exit [expr {$ok ? 0 : 1}]
