# PIN GROUPS
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set dbu $::dbu

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc macro_span {path} {
  foreach inst [$::block getInsts] {
    if {[string map {/ .} [$inst getName]] eq $path} {
      set box [$inst getBBox]
      return [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box xMax]) / $::dbu}]]
    }
  }
  error "pins: no macro $path"
}

set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set middle [expr {($die_lx + $die_ux) / 2}]
set corner_span 30

# SOUTH EDGE
# The port groups follow the pipelines west to east, each below the logic that serves it: the
# context port beside the context bank, the row write port below the CDEF bank E with the gather
# buffers above it, and each read port below its banks' channel.
lassign [macro_span u_cdef.u_ram_e0_lo.u_macro] cdef_e cdef_e_east
lassign [macro_span u_cdef.u_ram_o0_lo.u_macro] cdef_o
lassign [macro_span u_lr.u_ram_e0_lo.u_macro] stripe_e
set cdef_channel [expr {($cdef_e_east + $cdef_o) / 2}]

set south [list \
  {ctx_*} $die_lx $cdef_e \
  {rw_*} $cdef_e $cdef_channel \
  {cdef_*} $cdef_channel $stripe_e \
  {lr_*} $stripe_e $die_ux]

# NORTH EDGE
# Seam pins face the top's seam buffers at the two corners; clock, control and scan sit in the
# middle, where the top's clock trunk comes down.
set north [list \
  {seam_w_*} $die_lx [expr {$die_lx + $corner_span}] \
  {seam_e_*} [expr {$die_ux - $corner_span}] $die_ux \
  {core_clk core_rst_n cfg_* seq_* err_event* scan_* test_mode} \
    [expr {$middle - $corner_span / 2}] [expr {$middle + $corner_span / 2}]]

set placed {}
foreach {edge groups} [list bottom $south top $north] {
  foreach {patterns low high} $groups {
    set names [ports_matching $patterns]
    if {![llength $names]} {
      error "pins: no port matches $patterns"
    }
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $low $high] -pin_names $names
    lappend placed {*}$names
  }
}

set missing {}
foreach name [ports_matching *] {
  if {$name ni $placed} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "pins: no group for [join $missing]"
}
