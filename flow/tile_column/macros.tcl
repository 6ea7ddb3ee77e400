# MACRO LOOKUP
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set dbu $::dbu

# A path may hold * for generate scopes, and must match exactly one macro.
proc find_macro {path} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $path [string map {/ .} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] macros match $path"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set channel $::env(MACRO_CHANNEL)

set context [find_macro u_ctx.u_bank.u_ram.u_macro]
lassign [size_of $context] context_width context_height
lassign [size_of [find_macro u_cdef.u_ram_e0_lo.u_macro]] bank_width bank_height

# PLACEMENT GRID
# Macros sit on whole sites and rows, and their M4 pins on M4 tracks, so the vertical grid is the
# least common multiple of the row height and the M4 pitch.
proc gcd {a b} {
  return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[[$block getTech] findLayer M4] getPitch]
set ::grid_x $site_width
set ::grid_y [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]
set ::origin_x [$core xMin]

# A position is taken west to the next site, and each macro's x is worked out from the snapped x
# of its east neighbour, so that macros laid out westward never overlap.
proc snap_x {x} {
  set x [expr {round($x * $::dbu)}]
  return [expr {double($::origin_x + int(floor(double($x - $::origin_x) / $::grid_x)) * $::grid_x) / $::dbu}]
}

proc on_grid {x y} {
  set y [expr {round(double(round($y * $::dbu)) / $::grid_y) * $::grid_y}]
  return [list [snap_x $x] [expr {double($y) / $::dbu}]]
}

# Pins stay on M4 along a vertical edge, on the west in R0 and on the east in MY.
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [on_grid $x $y] -orientation $orientation -exact
}

# The pair of a bank is stacked lo below hi.
set bank_pitch [expr {ceil($bank_height * $::dbu / $::grid_y) * $::grid_y / $::dbu}]
set base [expr {$core_ly + $::env(PORT_STRIP)}]

# CONTEXT BANK
# At the west edge above the context port, mirrored so that its pins face the merge logic.
place $context $core_lx $base MY

# STRIPE BANKS
# Bank O on the east edge with its pins west, bank E one channel west of it with its pins east.
set stripe_o [snap_x [expr {$core_ux - $bank_width}]]
set stripe_e [snap_x [expr {$stripe_o - $channel - $bank_width}]]
set level 0
foreach group {0 1} {
  foreach half {lo hi} {
    set y [expr {$base + $level * $bank_pitch}]
    place [find_macro u_lr.*u_ram_e${group}_${half}.u_macro] $stripe_e $y MY
    place [find_macro u_lr.*u_ram_o${group}_${half}.u_macro] $stripe_o $y R0
    incr level
  }
}

# CDEF BANKS
# Bank O backs onto the stripe bank E, and bank E faces it across one channel. The context logic
# takes what is left between the context bank and the CDEF bank E.
set cdef_o [snap_x [expr {$stripe_e - $bank_width}]]
set cdef_e [snap_x [expr {$cdef_o - $channel - $bank_width}]]
set level 0
foreach half {lo hi} {
  set y [expr {$base + $level * $bank_pitch}]
  place [find_macro u_cdef.u_ram_e0_${half}.u_macro] $cdef_e $y MY
  place [find_macro u_cdef.u_ram_o0_${half}.u_macro] $cdef_o $y R0
  incr level
}

set context_room [expr {$cdef_e - $core_lx - $context_width}]
if {$context_room < $channel} {
  error [format "macros: %.1f um between the context and CDEF banks, less than a channel" $context_room]
}
puts [format "macros: context logic %.1f um wide, channels %.1f um, base %.2f um" $context_room $channel $base]
