source $::env(FLOW_DIR)/scripts/port_buffers.tcl

# OUTPUT PORT BUFFERS
# buffer_ports gives the top's outputs the kit's hold cells, and the output budgets count about
# 40 ps for the buffer. In run 59 colN_rw_ready missed setup by 16.4 ps at SS behind HB2xp67
# (58 ps); with every such buffer taken as BUFx4f on run 59's routed top in a scratch session,
# setup at the outputs was met and output hold stayed above +51 ps. Output ports need no hold
# delay, so each output buffer takes PORT_OUTPUT_BUFFER_CELL.
set output_master [[ord::get_db] findMaster $::env(PORT_OUTPUT_BUFFER_CELL)]
if {$output_master eq "NULL"} {
  error "port_buffers: no cell $::env(PORT_OUTPUT_BUFFER_CELL)"
}
set swapped 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^output[0-9]+$} [$inst getName]] \
      && [string match HB* [[$inst getMaster] getName]]} {
      $inst swapMaster $output_master
      incr swapped
    }
  }
}
puts "port_buffers: $swapped output buffers take $::env(PORT_OUTPUT_BUFFER_CELL)"
