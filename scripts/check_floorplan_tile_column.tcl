# PIN GROUPS
# The port groups along the south edge in pipeline order, the seam pins at the north corners and
# clock, control and scan pins in the middle of the north edge.
set third [expr {[$die dx] / 3}]
set west_third [list [$die xMin] [expr {[$die xMin] + $third}]]
set middle_third [list [expr {[$die xMin] + $third}] [expr {[$die xMin] + 2 * $third}]]
set east_third [list [expr {[$die xMin] + 2 * $third}] [$die xMax]]

check_groups {
  context south {ctx_*}
  row_write south {rw_*}
  cdef_read south {cdef_*}
  restoration_read south {lr_*}
  seam_west north {seam_w_*}
  control north {core_clk core_rst_n cfg_* seq_* err_event* scan_* test_mode}
  seam_east north {seam_e_*}
} [list seam_west $west_third control $middle_third seam_east $east_third]

# SCAN CHAINS
set inputs {}
foreach {clock first count} $::env(SCAN_CHAINS) {
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend inputs [expr {$first + $chain}]
  }
}
report [expr {[llength $inputs] == 8}] scan:setting "SCAN_CHAINS gives [llength $inputs] chains, the plan 8"
check_chains $inputs
