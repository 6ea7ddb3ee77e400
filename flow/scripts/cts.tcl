# CLOCK WIRES
# The tree is routed on the middle layers, so it is estimated on CLOCK_WIRE_LAYER. The platform's
# clock wire has over twice the resistance of M5, which makes the builder add levels.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# MACRO CLOCK PINS
# The builder would put the macros on a tree of their own, clocked well apart from the registers
# that read and write them. Their clock pins leave the net here, and the hook after the tree feeds
# each from the register tree. MACRO_CLOCK_CELLS, where set, names the macros that leave (a
# hardened block stays a sink of the tree); otherwise every macro does.
set macro_patterns [expr {[info exists ::env(MACRO_CLOCK_CELLS)] ? $::env(MACRO_CLOCK_CELLS) : "*"}]
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    foreach pattern $macro_patterns {
      if {[string match $pattern [$master getName]]} {
        lappend macro_masters [$master getName]
        break
      }
    }
  }
}

set ::macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ni $macro_masters} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"
