# SCAN FLOP SWAP
# Every plain flop becomes the scan flop of the same drive and flavour, with scan_en on SE and its
# functional input kept on D. SDFH has only QN, as DFFHQN has, so no output changes polarity. SI
# is left open here and the chains are stitched by location after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set enable_net [$enable_port getNet]

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name] && ![string match SDFH* $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

puts "scan_swap: $swapped flops swapped to scan flops"
if {[llength $others]} {
  error "scan_swap: sequential cells without a scan twin: [join $others {, }]"
}
