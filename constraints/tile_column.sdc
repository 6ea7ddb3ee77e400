# MODE SELECTION
# Times are in ps and capacitances in fF. The mode files set sdc_mode to func or shift. The flow
# reads this file alone (flow mode), and so do the partition's timing views, which set
# partition_view as well.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {![info exists partition_view]} {
  set partition_view 0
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

# CORE CLOCK
create_clock -name core_clk -period [expr {$::shift_mode ? 10000 : 1000}] [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
if {$sdc_mode eq "func"} {
  # Scan is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off in functional operation.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$::shift_mode} {
  # Shift holds scan enable.
  set_case_analysis 1 [get_ports scan_en]
  # Shift runs in test mode, with the reset register bypassed.
  set_case_analysis 1 [get_ports test_mode]
}

# TEST PINS IN THE FLOW
if {$sdc_mode eq "flow"} {
  # scan_en and test_mode are left free here so that shift paths get hold repair. Both hold still
  # through capture and change only at the 10 ns shift clock, and so does core_rst_n where test
  # mode bypasses its register, so their setup is timed over ten cycles. The functional path of
  # core_rst_n, into its one register, is timed in the func mode.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode core_rst_n}]
  # Their hold check stays at the launch edge, as for any other input.
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode core_rst_n}]
}

# DRIVERS AND LOADS
# The timing views are written without the driver, because write_timing_model would count it
# into every arc.
if {!$partition_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
# A lower early factor on their checks would shorten the hold requirement, so both take 10% more.
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# PORT BUDGETS
# Each budget counts from the mean clock arrival at the registers. A port that the top buffers
# takes the top's budget, its port buffer at 5 fF from SS Liberty (30 ps in, 40 ps out) and
# 30 ps of clock skew between the levels.
source /opt/signoff/sdc.tcl
set ::port_clock [at_mean_arrival core_clk]

proc budget {direction func_ps shift_ps patterns} {
  set ports [ports_of $direction $patterns]
  set delay [expr {$::shift_mode ? $shift_ps : $func_ps}]
  if {$direction eq "input"} {
    set_input_delay {*}$::port_clock -max $delay $ports
    set_input_delay {*}$::port_clock -min 0 $ports
  } else {
    set_output_delay {*}$::port_clock -max $delay $ports
    set_output_delay {*}$::port_clock -min 0 $ports
  }
}

# Context port: 400 ps at the top.
budget input 460 3060 {ctx_*}
budget output 470 3070 {ctx_*}

# Row write port: 450 ps at the top, rw_ready included.
budget input 510 3060 {rw_*}
budget output 520 3070 {rw_*}

# CDEF and restoration read ports: 500 ps at the top.
budget input 560 3060 {cdef_* lr_*}
budget output 570 3070 {cdef_* lr_*}

# Seam requests leave 500 ps for the top's request mux and the seam SRAM's setup of 55 ps.
budget output 500 3070 {seam_*}
# Seam read data comes 240 ps after the seam SRAM's clock, with the wire from above the channel.
budget input 600 3060 {seam_*_rd_data*}
# Seam flow control comes from registers of the top.
budget input 500 3060 {seam_*_wr_ready seam_*_rd_open}

# Control and reset come from registers of the top, and reach the east column across the die.
budget input 500 3060 {cfg_* seq_go seq_frame_start core_rst_n}
budget output 500 3070 {seq_row_done err_event*}

# Test pins are the top's own pins: 500 ps there in func, 3.0 ns in shift.
budget input 560 3060 {scan_en test_mode scan_in*}
budget output 570 3070 {scan_out*}
