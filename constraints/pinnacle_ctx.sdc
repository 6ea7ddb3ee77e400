# MODE SELECTION
# Times are in ps and capacitances in fF. The mode files set sdc_mode to func or shift, and the
# flow reads this file alone (flow mode).
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set ::shift_mode [expr {$sdc_mode eq "shift"}]

proc ports_of {direction patterns} {
  set found {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

# CLOCKS
create_clock -name core_clk -period [expr {$::shift_mode ? 10000 : 1000}] [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name apb_pclk -period [expr {$::shift_mode ? 10000 : 5000}] [get_ports apb_pclk]
set_clock_uncertainty -setup 150 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# MODE
if {$sdc_mode eq "func"} {
  # Scan is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off in functional operation, so both reset synchronizers are in use.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$::shift_mode} {
  # Shift holds scan enable.
  set_case_analysis 1 [get_ports scan_en]
  # Shift runs in test mode, with the reset synchronizers bypassed.
  set_case_analysis 1 [get_ports test_mode]
}

# TEST PINS IN THE FLOW
if {$sdc_mode eq "flow"} {
  # scan_en and test_mode are left free here so that shift paths get hold repair. Both hold still
  # through capture and change only at the 10 ns shift clock, so their paths are bounded by the
  # shift period. The bound names the ports, so it also takes over from the crossing bounds below
  # on their paths into the other clock's registers.
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The seam SRAM views are typical only, so they take 10% each way.
set sram_cells [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
# A lower early factor on their checks would shorten the hold requirement, so both take 10% more.
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# PORT BUDGETS
# Each budget counts from the mean clock arrival at the registers of its clock.
source /opt/signoff/sdc.tcl
set ::core_side [at_mean_arrival core_clk]
set ::apb_side [at_mean_arrival apb_pclk]

proc budget {clock direction func_ps patterns} {
  set ports [ports_of $direction $patterns]
  set delay [expr {$::shift_mode ? 3000 : $func_ps}]
  set reference [expr {$clock eq "apb_pclk" ? $::apb_side : $::core_side}]
  set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  $command {*}$reference -max $delay $ports
  $command {*}$reference -min 0 -add_delay $ports
}

# Column ports.
budget core_clk input 400 {col*_ctx_*}
budget core_clk output 400 {col*_ctx_*}
budget core_clk input 450 {col*_rw_*}
budget core_clk output 450 {col*_rw_*}
budget core_clk input 500 {col*_cdef_* col*_lr_*}
budget core_clk output 500 {col*_cdef_* col*_lr_*}

# APB, apart from its clock and reset.
budget apb_pclk input 2000 {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}
budget apb_pclk output 2000 {apb_prdata* apb_pready apb_pslverr}

# Scan chains: the columns' and the top's core chain on core_clk, the top's APB chain on apb_pclk.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 33} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
budget core_clk input 500 $core_scan_in
budget core_clk output 500 $core_scan_out
set_input_delay {*}$::apb_side -max [expr {$::shift_mode ? 3000 : 500}] [get_ports {scan_in[33]}]
set_input_delay {*}$::apb_side -min 0 -add_delay [get_ports {scan_in[33]}]
set_output_delay {*}$::apb_side -max [expr {$::shift_mode ? 3000 : 500}] [get_ports {scan_out[33]}]
set_output_delay {*}$::apb_side -min 0 -add_delay [get_ports {scan_out[33]}]

# scan_en and test_mode reach registers of both clocks, and are timed against core_clk.
budget core_clk input 500 {scan_en test_mode}

# ASYNCHRONOUS RESETS
# Both resets enter asynchronously and are synchronized in their own domain, so in func they are
# bounded by one period of that domain and have no hold check. Through the test bypass they reach
# every register of their domain, which only shift uses, so the flow and shift bound them by the
# shift period.
set reset_bound [expr {$sdc_mode eq "func" ? 1000 : 10000}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on the asynchronous core reset.
set_false_path -hold -from [get_ports core_rst_n]
# The APB reset, bounded by one APB period in func.
set reset_bound [expr {$sdc_mode eq "func" ? 5000 : 10000}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports apb_presetn]
# No hold check on the asynchronous APB reset.
set_false_path -hold -from [get_ports apb_presetn]

# CLOCK CROSSINGS
# Configuration and status cross by a four-phase handshake over two-flop synchronizers, with the
# data held in its source register. Request and data must settle within one core_clk period, so
# that the captured data is stable a cycle before the synchronized request can select it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# The destination's synchronizer sets when the crossing is sampled, so it has no hold check.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Status and acknowledge back to the APB side, bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# No hold check on the crossing back, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# PARTITION RESET BYPASS IN THE FLOW
# Each partition's timing model keeps the arcs of test mode under "when : test_mode": there the
# reset pin bypasses the partition's reset register, reaches every register, and reaches the ready
# outputs of four ports through logic alone. In func and shift the case analysis of test_mode picks
# each mode's arcs. The flow mode leaves test_mode free, so it would time those shift-only arcs at
# the functional period (on run 30's views: 576 ps from core_rst_n to cdef_req_ready, and a setup
# check of 505 ps at core_rst_n against -174 ps in func), and the flow's repairs would work on them.
if {$sdc_mode eq "flow" && [llength [get_lib_cells -quiet */tile_column]]} {
  set bypass_ready {ctx_req_ready rw_ready cdef_req_ready lr_req_ready}
  # The bypass to the ready outputs is a shift path, bounded by the shift period as shift times it.
  set_max_delay 10000 -through [get_pins u_col*/core_rst_n] \
    -through [get_pins [lmap ready $bypass_ready {string cat u_col*/ $ready}]]
  # The setup check at core_rst_n is test mode's, bounded alike; func times the functional one.
  set_max_delay 10000 -to [get_pins u_col*/core_rst_n]
}
